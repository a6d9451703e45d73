Top eleventh pass
=================

This pass finds why V8's flow and sign-off disagreed on two port items,
mends the partition's macro vias that held the top's DRC, and starts the
first full ``make signoff`` from a clean checkout. The top runs are on RTL
0791f91; the partition is S8's layout, rebuilt.

The constraints read before the parasitics (V8, V9)
---------------------------------------------------

S-top7 had read ``scan_out[12]`` at -1.9 ps and ``s_axi_wstrb[3]`` in
shift hold at -1.8 ps on V8, where the flow's own extracted timing had
read +24.0 ps and +14.8 ps. Both are port paths, whose budgets count from
one reference register: the register nearest the mean clock arrival of
the core registers (``at_mean_arrival``, evaluated when the constraints
are read). The route, ECO, threshold-swap and stage-timing sessions read
the constraints before the extracted parasitics, so the reference was
picked on the placement estimate of the clock arrivals; sign-off reads its
constraints after the parasitics and picked a register whose extracted
arrival is 16.6 ps earlier than the flow's. Read after the parasitics
(commit 7cc92a5), the flow reads the two items at -2.3 ps and -6.5 ps on
V8, as sign-off does within a few picoseconds, and repairs them.

V9 is V8's third ECO round run again with the scripts of commit 7cc92a5
(experiment clone, eight threads). The round removed 9 buffers and clocked
the two capture enables earlier, as in V8. The vt stage read setup
-56.0 ps and took it to +4.9 ps with 29 swaps.

S-v9 is a sign-off run of V9's slack, clock and electrical groups
(``--only``, six jobs):

.. list-table::
   :header-rows: 1

   * - Item
     - S-top7 on V8
     - S-v9 on V9
   * - setup, functional, SS
     - +5.0 ps
     - +4.864 ps
   * - ``scan_out[12]``, SS
     - -1.9 ps
     - +26.0 ps
   * - shift hold, SS (``s_axi_wstrb[3]``)
     - -1.8 ps
     - +10.1 ps
   * - hold, FF
     - +5.0 ps
     - +5.169 ps
   * - slack items passed
     - 34 of 36
     - 36 of 36
   * - electrical
     - pass
     - pass
   * - clocks
     - every item passes
     - every item passes (worst register clock slew 47.6 ps at TT)

The flow's extracted figures on V9 equal sign-off's. The clock row of
``signoff/pending``, which the then pending list still held, was removed
(commit 59134ec). The S-v9 reports were on the experiment machine, which
was replaced; the figures above are those its run printed.

The partition's macro vias (M4.W.3)
-----------------------------------

Every one of the 759 M4.W.3 findings of S-top3 to S-top6 lay on the M4
shape of a via from a histogram macro's M4 rail to the partition's M5
straps. The power grid generator arrays the kit's VIA45 (24 nm tall on
M4) but draws the array's M4 shape over the whole overlap with the
macro's 96 nm rail, an even multiple of M4's minimum width. Commit
df75312 adds a step after the grid generator (``odd_height_m4_vias`` in
the partition's grid script): it makes a copy of the via
(``_M4odd``) whose M4 shape is 72 nm tall, an odd multiple, inside the
rail, and points every such via instance at it (592 instances on S8's
floorplan). The partition's own sign-off samples DRC windows and does not
see these shapes; the top's full DRC is the check, in the run below.

The same commit fixes each level's layout thread count in the Makefile
(partition four, top eight), since a layout repeats exactly only at a
fixed count, and ``make signoff`` runs the partition's sign-off beside the
top's layout.

Full make signoff from a clean checkout (MS1, MS2)
--------------------------------------------------

MS1 was ``make signoff`` in a clean clone of commit 7cc92a5 with an empty
build folder. The partition took 68 minutes to its views and reproduced
S8's layout: the same timing to 0.001 ps, with the macro vias changed as
above. Its sign-off, with ``--record``, read SIGNOFF PASS for
``mlse_lane``: 28 checks passed; the mutant group caught 26 of 30 (three
proved equivalent; survivors 4, 8, 17 and 25), so nothing failed under
the pending mutant row; DRC passed in the windows it samples (39 of 195);
drop 0.966% on VDD and 0.936% on VSS; setup +83.7 ps and hold +7.4 ps;
80.678 mW; die 18,317 um2. The top reached its global route with no
overflow at setup +11.4 ps and hold +10.1 ps (flow constraints), with
6,671 hold buffers from the tree stage and 114 from the route stage (R17:
9,424 and 95); it was in detailed routing when the machine was shut down,
which ended the run. Its records in ``runs/signoff.csv`` were lost with
that machine.

MS2 is the same command on the next machine, a clean clone of commit
78a9264 (whose stage inputs equal 7cc92a5's) with an empty build folder.
On this machine the partition's layout is not MS1's, at the same scripts
and thread count: cell area 7,406.2 against 7,413.1 um2, wire 286,257
against 286,427 um, setup +49.9 ps against +83.7 ps. The partition's
sign-off again reads SIGNOFF PASS (below). The top's global route then
read setup -21.9 ps, on ``lane_valid[7]`` into ``u_lane7/smp_valid``
through one input buffer:

.. code-block:: text

                        851.9  851.9   clock network delay (propagated)
                        440.0 1291.9 ^ input external delay
     1   25.7   24.2   22.2 1320.8 ^ input11919/Y (BUFx12f_ASAP7_75t_SL)
                 69.7   21.5 1342.3 ^ u_lane7/smp_valid (mlse_lane)
                        433.6 1683.6   clock network delay (propagated)
                       -328.2 1320.4   library setup time
                              -21.9   slack (VIOLATED)

The stage's bar for detailed routing was 20 ps, so MS2 stopped there.
Only the partition's clock arrival moves such a path, and the ECO stage's
first round delays a partition's clock for it (E7 delayed both east
columns), so commit 0ee4124 sets the bar at 25 ps. MS3 is ``make
signoff`` at commit 51a786b in the same clone and build folder: the stamped
stages were kept and the route stage ran again from its input.

The partition's sign-off runs of this pass are S11 (MS1), S12 (MS2), S13
(MS3) and S14 (MS4). S12 and S13 read SIGNOFF PASS for ``mlse_lane`` with
27 checks passed (the locked limits were not beside the clone, so the lock
check had nothing to compare; ``signoff lock`` in the checkout passes),
and S14 with 28, the lock compared. Each caught 26 of 30 mutants with
three proved equivalent. The figures of S13
(``runs/mlse_lane/signoff_ms3.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - S10 (S8's layout)
     - S13 (MS2's layout)
   * - setup, SS
     - +83.7 ps
     - +49.9 ps (``smp_valid`` to a beat buffer's clock gate)
   * - hold, FF
     - +7.4 ps
     - +8.7 ps
   * - drop, VDD and VSS
     - 0.97%
     - 0.966% and 0.936%
   * - power
     - 80.68 mW
     - 80.66 mW
   * - mutants
     - 25 of 30 (row open)
     - 26 of 30
   * - die area
     - 18,317 um2
     - 18,317 um2 (goal 18,320)
   * - verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

The top of MS3 (V10)
--------------------

With the new bar the route stage went on from the same global routes
(-21.9 ps). Detailed routing (D10, 23 minutes at eight threads) left one
marker after its 20 iterations. The ECO stage (E8, 48 minutes) ran its
three rounds on the extraction, each routing the touched nets again with
no marker left:

.. list-table::
   :header-rows: 1

   * - Round
     - Clock changes
     - Repair
     - Nets routed again
   * - 1
     - 27 clock delay buffers (partitions and registers)
     - 29 slew buffers, 45 cells resized (31 threshold swaps), 23 hold
       buffers; setup -161.5 to +4.6 ps in its own session
     - 214
   * - 2
     - 40 clock leaves split by 78 buffers, 2 clock delay buffers
     - setup on 57 endpoints to +4.3 ps, 5 hold buffers
     - 156
   * - 3
     - 9 idle buffers removed, no register moved
     - 31 cells new or changed
     - 54

The vt stage read setup -9.1 ps and hold +5.4 ps with the sign-off
constraints, and 6 swaps took setup to +10.3 ps with none taken back. The
final stage read setup +10.35 ps and hold +5.43 ps in the functional mode,
and hold +5.98 ps in shift (``runs/mlse_monitor/final_layout_ms3.png``).

Sign-off and project checks (MS4)
---------------------------------

``make signoff`` now runs the top's sign-off (seven jobs) beside the drop
solve (four threads) and the other project checks (two threads), which read
only the layouts (commit 0e39ab9). MS4 ran it at commit 92db40b in MS3's
clone and build folder, with the locked limits beside the clone, so that
both sign-off runs compared them. The layout stages were all stamped and
kept.

S-top8, the top's sign-off run on V10 (seven jobs, ``--record``, the
partition's report of S14), ends SIGNOFF FAIL with 26 checks passed
(``runs/mlse_monitor/signoff_s_top8.txt``):

- ``slack``: all 36 items pass; setup +10.3 ps at SS on the result store's
  read select, hold +5.4 ps at FF and +6.1 ps in shift at SS, the output
  ``scan_out[12]`` +55.1 ps of setup at SS and ``scan_out[18]`` +16.6 ps of
  hold at FF;
- ``clocks``: every item passes, register clock slew 49.3 ps at TT, port
  skew 35.6 ps in ``clk`` and 25.0 ps in ``axi_clk`` at SS;
- ``drc``: passes in its sampled windows (438 of 2,187), so the macro via
  fix holds and the pending row, removed before the run (commit 51a786b),
  is gone; ``routing`` passes;
- ``levels``: passes, since the partition's S14 is SIGNOFF PASS;
- ``lock``: the locked limits compared, both unchanged;
- ``electrical``: one pin over the slew limit in both modes at SS,
  ``wire13787/A`` at 349.3 ps (below);
- ``ir`` and ``lvs``: the command's own rows, 2.61% and 2.52% on its
  one-node model of the partitions, and 3,224 n-wells without a tap.

``make signoff`` ended with 15 steps passed and 1 failed, the top's
sign-off.

The project checks of MS4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on V10
   * - flat timing across the hierarchy (``runs/mlse_monitor/flat_timing_v10.txt``)
     - 12 of 12 mode and corner checks pass; setup +9.7 ps at SS, hold
       +5.4 ps at FF (functional), +6.0 ps at FF (shift)
   * - scan shift (``runs/mlse_monitor/scan_shift_v10.txt``)
     - 36 of 36 chains on the placed and final netlists (72 of 72), 66,967
       flops; the partition 8 of 8
   * - static drop, each partition's 80.6 mW at its fed crossings
       (``runs/mlse_monitor/drop_spread_v10.txt``)
     - 0.64% on VDD and 0.59% on VSS, in 35 minutes
   * - n-well taps
     - 0 of 6,074 islands untapped
   * - floorplans, cell counts, partition LEF, withdrawn macro (300 files),
       hand-off views
     - pass; SLVT 18.3% of the partition's instances and 15.6% of the top's
   * - project tests (model checks, X collisions, engine counts, latency,
       four-state and power-up benches)
     - pass, the 1+0.9D model case a listed miss
   * - partition views against flat timing
       (``runs/mlse_monitor/abstract_timing_v10.txt``)
     - 1 of 10 classes passes, the rest listed misses (below)

The views read the worst of every class as flat timing does or more
pessimistic, except setup of the reset pins (273.1 ps in the view against
264.8 ps flat at SS). Single pins of the sample, control and readout
classes read 1.0 to 4.3 ps better in the view than flat, against the 3 ps
margin of the view script, and ``u_lane7/rst_n`` setup 14.3 ps at SS and
23.0 ps at FF (V7: 42.7 and 26.9 ps). A trace of that pin's worst setup
path at SS, from the column register ``gen_column[3].reset_n`` through the
partition's input buffer to a beat buffer's clock gate, reads 285.9 ps in
the view and 286.0 ps flat, with the same 42.9 ps of reconvergence credit,
so the check's difference comes from another path through the pin, which
was not traced.

The slew pin
------------

The one slew miss, ``wire13787/A`` at 349.3 ps, is read alike by the flow's
final report and by sign-off. Its net was changed in the ECO stage's last
round, whose repair read it on wire loads (EST-0027). A trial of the vt
stage that gives the net's driver (a BUFx2 with LVT) its SLVT twin, on a
copy of V10's ECO database, read 329.7 ps: still over, so it was not
committed. On the same extracted wire, a BUFx3 in its place reads 308.0 ps,
a BUFx4 289.6 ps and a BUFx6f 270.8 ps (sta on V10's final netlist with
its SS parasitics, the cell replaced in the session). The driver needs a larger size with the net routed again, in the
ECO stage's last round, and the top's last stages and both sign-off runs
again.

Not run
-------

The release run of the sign-off command on the top was not made, because
the top's sign-off is not clean. The partition's release run S-rel2 (six
jobs, the locked limits beside the clone) reads SIGNOFF PASS with 29
checks passed (``runs/mlse_lane/signoff_release_ms3.txt``); S-rel1, the same
run without the locked limits beside the clone, read SIGNOFF PASS with the
lock check not applicable.
