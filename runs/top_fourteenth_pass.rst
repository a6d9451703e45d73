Top fourteenth pass
===================

This pass changes the top's tap master and two rules of the ECO stage, and
runs ``make signoff`` again (MS7) at commit b2fc811.

The changes
-----------

S-top9 read 3,224 n-wells without a tap, all inside the partitions. The
sign-off command takes the masters that the top's database places, and
counts a well as tapped only by a cell of those masters whose class is a
well tap (its export log lists them). The partition's taps are
``TAPCELL_ASAP7_75t_R`` and the top's were ``TAPCELL_ASAP7_75t_L``, so the
partitions' taps were not counted. The top's floorplan now places
``TAPCELL_ASAP7_75t_R`` too, at the same places.

S-top9 read the port-register skew in ``clk`` at 62.497 ps against 62.5 ps,
on the core reset synchronizer's second stage. The ECO stage skipped skew
buffers in front of a late port register, and this register had none: it was
late on the tree itself. The first three rounds now move such a register's
clock pin up its own tree (``advance_clock``), as far as its inputs' setup
slack less 10 ps allows and no further than 30% of the limit before the
mean.

The fourth round's slew repair gives a driver at its largest size the next
faster threshold.

MS7
---

MS7 ran in a clean clone of b2fc811. The build folder held the partition,
the platform copy and the top's synthesis of MS6, whose inputs were
unchanged, so ``make`` kept them by their content hashes, and every other
top stage ran anew. The partition's sign-off run S18 reads SIGNOFF PASS (28
checks) with MS6's figures (setup +49.85 ps, hold +8.7 ps, 80.664 mW,
mutants 26 of 30 with three survivors proved equivalent).

The top of MS7 (V13) equals V12 up to the detailed route (global route
setup -21.8 ps, hold +10.2 ps in both). The ECO stage took 81 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - V12 setup, hold (ps)
     - V13 setup, hold (ps)
     - Notes on V13
   * - ECO round 1, before
     - -127.1, -14.3
     - -127.1, -14.3
     - four late port registers moved up their trees, by 51.6 to 62.4 ps
   * - ECO round 2, before
     - -30.8, +0.3
     - -38.9, +0.3
     - 13 clock leaves split by 20 buffers
   * - ECO round 3, before
     - -23.7, -9.3
     - -23.6, -9.1
     - ``store_rst_n`` clocked 58.5 ps earlier, one dwell register moved
       up its tree by 29.1 ps
   * - ECO round 4, before
     - +6.4, +1.1
     - +9.7, +3.9
     - 18 drivers resized for slew, one of them to SLVT; 3 pins left over
       304 ps
   * - vt stage
     - +6.2, +5.0
     - +9.6, +5.6
     - no swap
   * - final (flow report)
     - +6.2, +6.0
     - +9.6, +5.6
     - SS and FF, extracted

Excerpt: ``runs/mlse_monitor/final_timing_v13.txt``; layout picture:
``runs/mlse_monitor/final_layout_ms7.png``.

Sign-off and the project's checks
---------------------------------

MS7 counted 16 steps passed and 0 failed. S-top10, the top's sign-off run on
V13 (seven jobs, ``--record``), reads SIGNOFF OPEN: 28 checks pass, lvs
among them with 0 n-wells untapped, and only the command's drop row stays
open, at S-top9's figures.

.. list-table::
   :header-rows: 1

   * - Item
     - S-top9 (V12)
     - S-top10 (V13)
   * - Setup, functional, SS
     - +6.2 ps
     - +9.6 ps
   * - Hold, functional, FF
     - +6.0 ps
     - +5.6 ps
   * - Hold, shift, SS
     - +11.0 ps
     - +11.5 ps
   * - Worst slew, SS
     - 317.6 ps
     - 317.6 ps
   * - Register clock slew, TT
     - 46.6 ps
     - 46.6 ps
   * - Port-register skew, SS, ``clk`` and ``axi_clk``
     - 62.497 ps, 78.5 ps
     - 25.4 ps, 44.8 ps
   * - n-wells without a tap
     - 3,224 (open)
     - 0
   * - Static drop, VDD and VSS
     - 2.61%, 2.52% (open)
     - 2.61%, 2.52% (open)
   * - Top power, workload, TT
     - 651.4 mW
     - 651.4 mW
   * - Verdict
     - OPEN, drop and n-wells
     - OPEN, drop

The worst slew stays on ``wire11726/A`` at 317.6 ps. Its net is a clock net,
which the fourth round's slew repair leaves alone. The driver that the round
gave SLVT, ``place7605``, drives other pins.

The project's checks on V13: flat timing passes 12 of 12 mode and corner
checks (setup +9.6 ps at SS, hold +5.6 ps at FF), the partition's views
pass the check against flat timing in 10 of 10 classes (views 1.7 to 2.9 ps
worse), the drop check with each partition's current drawn at its fed
crossings reads 0.56% on VDD and 0.64% on VSS, the n-well check finds 0 of
6,074 islands untapped, and the scan shift flushes the partition's 8 chains
and the top's 36 chains on the placed and final netlists (72 of 72). SLVT is
5.3% of the top's instances, and no netlist of 159 files names the withdrawn
macro. Excerpts: ``runs/mlse_monitor/signoff_ms7.txt`` and
``runs/mlse_lane/signoff_ms7.txt``.

The drop row
------------

The solver's own network on V13's floorplan grid (the drop stage's
``write_pg_spice``, solved with ngspice) shows where the command's 17.5 mV
at ``u_lane6`` lies. The partition's node is tied to the middle of each of
its 36 full-height M5 straps, which take about 3 mA each. From there 8.2 mV
fall on the 1.36 um of strap down to the nearest via stack (2.9 ohm), 3.1 mV
in the M5 to M8 stack, 0.1 mV on M8 and 5.3 mV on M9 from the bump.

Three grids were read with the drop stage on that floorplan, at 80.6 mW a
partition. The two trials ran the drop stage on edited copies of
``flow/mlse_monitor/pdn.tcl``: the first with ``-max_rows 24`` on the
partitions' M5 to M8 connection, the second with the regular M8 pairs moved
half a pitch and a second M8 stripe set of 0.48 um straps, 0.1 um apart, on
each partition row's middle. The copies are not committed.


.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - V13: 1.8 um M8 pairs centred on each partition row, 8-row stacks
     - 2.50%
     - 2.54%
   * - the same with 24-row stacks at every partition crossing
     - 1.92%
     - 1.81%
   * - a 0.48 um pair on each partition's middle row, the 1.8 um pairs
       half a pitch away
     - 2.18%
     - 2.09%

The final layout reads 0.11% more on VDD than its floorplan grid (2.61%
against 2.50%), so the best grid leaves under 0.1% of margin, and stacks of
that height took the M6 tracks that raised global-route overflow from 803
to 1,231 in F2. The row stays open as the command's own, with the project's
drop check standing in.

Release run
-----------

S-rel6 is the release run of the partition on MS7's layout, four jobs, after
``make signoff`` ended. It reads SIGNOFF FAIL on the mutant row alone (25 of
30, two survivors proved equivalent, as in S-rel3 to S-rel5), and the other
28 checks pass. The top's release run was not repeated: its drop row is
open, and a release run admits no open row.

What is left
------------

- The command's drop row at the top. It holds the top at SIGNOFF OPEN and
  fails its release run.
- The partition's mutant row, which a release run fails in some runs.
- Release 1.0, which waits for both.
