Lane second pass
================

The second pass took the lane from the power grid to sign-off again, with
the fixes that run S1 called for. All runs are on the RTL of commit 91c109d.

Grid and feed points (L3)
-------------------------

Sign-off's deck reads the step from a 0.12 um strap to a 0.6 um one over the
macro row as a bend (four ``M5.AUX.3`` markers in S1). Every M5 strap now has
one width, 0.216 um, along its whole length. The floorplan drop runs of the
candidates, fed every 10 um as before, were::

    0.12 um, no widening   VDD 3.83 mV (0.547%)   VSS 3.73 mV (0.533%)
    0.216 um               VDD 2.41 mV (0.344%)   VSS 2.41 mV (0.344%)
    0.312 um               VDD 2.34 mV (0.334%)   VSS 2.26 mV (0.323%)

0.216 um gives two thirds of the old drop for 11% of the M5 tracks. The
feed points now lie exactly in the rows of the top's M8 straps (VDD at
3.175 um plus multiples of 9.565 um, VSS at 5.975 um), where the top's vias
land, instead of every 10 um::

    VDD  worst 2.90 mV (0.414%), 458 feed points, limit 7.00 mV
    VSS  worst 2.36 mV (0.337%), 470 feed points, limit 7.00 mV

The scan stitch now also removes the four buffers that synthesis put between
the tie cell and the ``scan_out`` ports, which were left without a load once
the ports were joined to the chains. Placement gave +141.7 ps of setup and
+11.3 ps of hold with ideal clocks, 50% utilization and 18.3% SLVT.

Clock tree (C5, C6)
-------------------

C5 stopped on a script error: the clock net repair had put a
``BUFx12f_ASAP7_75t_SL`` between the clock pin and the tree, which the list
of tree buffer cells did not hold, so no tree was found. Any ``BUFx*`` cell
now counts. C6 moves each macro clock buffer up the tree for at most six
rounds instead of three. Register clock arrival at SS, before repair::

    gated: 4643 regs, min 294 p10 324 median 337 p90 370 max 382
    free:  2823 regs, min 344 p10 347 median 351 p90 355 max 360

The macros came out 14 to 99 ps early at SS and -13 to +40 ps at FF, a wider
spread than C4's, because some buffers climbed onto long trunk wires. Hold
repair after the tree inserted 6,592 buffers (4,450 in C4), and setup was
+26.9 ps on placement parasitics.

Routing and post-route repair (R5, E1, E2)
------------------------------------------

Global routing had no overflow (M2 42.4%, M3 35.4%, M4 24.1%, M5 4.9%) and
read -20.0 ps of setup, on the clock gate enables behind ``cap_stop`` and
``smp_valid``: these ports count from the mean register arrival (391 ps),
and the gates are clocked at 253 ps. Detailed routing took 27 minutes and
ended with no violations. With the extracted parasitics written and read
back, setup was +13.8 ps and hold -2.3 ps on one macro input.

E1 tried the hold round on S1's database as an incremental route: 320
buffers were added, each kept one site from its neighbours, and the wires of
the 2,717 nets on the buffers and their neighbours were removed. Detailed
routing then ran into 1.4 million violations and 4,385 broken nets and
crashed after 21 minutes::

    Completing 100% with 1407281 violations.
    Error: checkConnectivity break, net _00008_
    Segmentation fault

The post-route stage (``flow/mlse_lane/eco.tcl``) therefore repairs setup
and hold on the extracted parasitics with margins of 10 and 8 ps, places the
new cells and routes the block again in full. On R5 (run E2) it added 17
cells and routed clean in 29 minutes.

Sign-off (S2)
-------------

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 9 pins over; worst _75101_/A 0.3253 ns (at most 0.32)
    PASS  slack, drc, lvs, ir, equiv, gatesim, crossings, routing, power and the rest
    OPEN  mutants      25 of 30 caught
    SIGNOFF FAIL mlse_lane (not signed off): 24 passed; failed: drc, slack, electrical; open: mutants

drc and slack fail only on the pending rows that nothing falls under any
more. Nine pins are 5 ps over the slew limit at SS, all sinks of one net
(``net2807``, 64 loads on a ``BUFx5``).

Slew repair (E3, E4) and sign-off (S3)
--------------------------------------

E3 added ``repair_design`` to the post-route stage. It found one violation
only, because it estimates the nets that it repairs, while the extracted
parasitics gave 350 ps on 33 sinks of ``net2807``. It was stopped before its
route. E4 then sizes up the buffer of every net that still misses the limit
on the extracted parasitics, until its sinks are 5% inside::

    eco: net net2807 driven by BUFx16f_ASAP7_75t_L, worst sink slew 298.7 ps

(the line as printed in a trial on R5's database). E4 added 19 cells and
routed clean. Sign-off of E4 (S3)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN mlse_lane (not signed off): 27 passed; open: mutants

Only the mutant bar stays open, on the command's own row in
``signoff/pending``. The figures of S3 are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S2
     - S3
   * - Setup, func, SS (ps)
     - +105.9
     - +37.7
     - +43.0
   * - Hold, worst corner (ps)
     - -13.6 (41 endpoints)
     - +4.7
     - +7.5
   * - M5.AUX.3 markers
     - 4
     - 0
     - 0
   * - Slew over 0.32 ns at SS
     - 0
     - 9 pins, worst 0.3253 ns
     - 0, worst 0.257 ns
   * - Static drop, VDD
     - 0.83%
     - 0.82%
     - 0.82%
   * - Power (mW)
     - 80.5
     - 80.6
     - 80.6
   * - Cell area (um2)
     - 7,193
     - 7,343
     - 7,343
   * - Wire length (um)
     - 283,076
     - 285,790
     - 285,820
