Integration notes
=================

The MLSE margin monitor is delivered as one hardened top level,
``mlse_monitor``, that contains eight placements of the lane partition
``mlse_lane``. The chip places the top as a hard block of
803.58 x 267.86 um and connects its signal pins, its supply straps and its
bumps. The figures below come from the final layout V13 of the top and the
partition built with it in ``make signoff`` MS7 (commit b2fc811), unless a
row names another run.

Outline and partitions
----------------------

The partitions stand in two rows of four columns. Lane ``i`` is placed in
column ``i / 2``, with the even lanes in the south row. Column 0 is mirrored,
so that its west pins face the band of top logic between columns 0 and 1,
which also holds the keep-out. Channels are 9.98 um between columns and
9.99 um between rows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lanes
     - Orientation
     - Lower left corner (um)
   * - ``u_lane0``, ``u_lane1``
     - 0, 1
     - MY
     - (5.010, 4.992), (5.010, 138.912)
   * - ``u_lane2``, ``u_lane3``
     - 2, 3
     - R0
     - (335.184, 4.992), (335.184, 138.912)
   * - ``u_lane4``, ``u_lane5``
     - 4, 5
     - R0
     - (492.960, 4.992), (492.960, 138.912)
   * - ``u_lane6``, ``u_lane7``
     - 6, 7
     - R0
     - (650.736, 4.992), (650.736, 138.912)

Each partition is 147.798 x 123.930 um and routes on M1 to M5.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``lane_data``, ``lane_valid``, ``lane_ready`` of lanes 0 and 1
     - south
     - M5
     - x 111.6 to 114.0 and 117.9 to 120.4
   * - the same of lanes 2 and 3
     - south
     - M5
     - x 361.3 to 363.7 and 367.6 to 370.0
   * - the same of lanes 4 and 5
     - south
     - M5
     - x 519.0 to 521.5 and 525.4 to 527.9
   * - the same of lanes 6 and 7
     - south
     - M5
     - x 676.8 to 679.3 and 683.2 to 685.6
   * - ``s_axi_*``, ``irq``
     - west
     - M6
     - y 112.0 to 155.8
   * - ``s_axi_aclk``, ``s_axi_aresetn``, ``clk``, ``rst_n``, ``scan_en``,
       ``test_mode``
     - north
     - M5
     - x 266.4 to 268.8, in that order
   * - ``scan_in``, ``scan_out``
     - north
     - M5
     - x 154.8 to 648.3

The lane ports are placed in lane order from west to east. The 26 pins of
a lane lie within about 2.4 um, under the column of that lane.

Keep-out
--------

The keep-out is a square of 103.728 um from (215.952, 82.032) to
(319.680, 185.760). It covers 5.00% of the outline and is centred on the long
axis at a third of the width. It is reserved for the thermal and process
monitor of the chip. The top places no cell in it and carries a routing
obstruction over it on all layers from M1 to M7. Only the M8 and M9 supply
straps cross it.

Supply
------

The supply pins are the M9 straps of the top. There are 160 straps of
1.5 um for each of ``VDD`` and ``VSS``. They alternate every 2.5 um across
the whole width and run the full height of the core. The drop runs of the top
model each bump as feed points on the M9 straps under its 16 um pad, at a
50 um pitch for each rail. The chip must therefore give at least that bump
density over the block.

The static drop limit of 3% of 0.70 V is shared between the levels,
because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Result
     - Run
   * - ``mlse_lane``
     - 1%
     - 0.966% on ``VDD``, 0.936% on ``VSS``
     - S18
   * - ``mlse_monitor``, project drop check, 80.6 mW of each partition
       drawn at its fed crossings
     - 2%
     - 0.56% on ``VDD``, 0.64% on ``VSS``
     - ``make top-check-drop`` on V13 in MS7
   * - ``mlse_monitor``, sign-off model, each partition joined at one
       node
     - 2%
     - 2.61% on ``VDD``, 2.52% on ``VSS`` (open, a row of the sign-off
       command)
     - S-top10 on V13

Clocks
------

``clk`` carries the 800 MHz core clock. ``s_axi_aclk`` carries the 400 MHz
AXI clock, which must be divided by two from the same source and rise with a
rising edge of ``clk`` at the pins. The constraints of the top declare it
as a clock generated from ``clk`` at its port, with no latency of its own.
Each crossing between the domains is a timed path without a synchronizer,
and sign-off times it with the two edges aligned at the pins. Any skew
between the pins is therefore taken from the slack of those paths, beyond the
uncertainty that the constraints hold back (35 ps for setup, 8 ps for hold).
In scan shift both pins carry one 100 MHz scan clock.

The skew that the crossings allow, with late meaning ``s_axi_aclk`` after
``clk``, comes from the worst path of each check in each direction in the
flat timing of V14, the final layout of ``make signoff`` MS8, which repeats
the stage figures of V13. Its sign-off run S-top11 reads the same worst setup
and hold slack (+9.6 ps at SS, +5.6 ps at FF), but lists one path per
endpoint, and two of these paths lie behind a worse path of one clock at
their endpoint, so the figures come from the flat timing's report by clock
pair (``tests/flat_timing.sh``, ``runs/mlse_monitor/clock_crossings_v14.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Early (ps)
     - Late (ps)
     - Paths that bound it
   * - SS
     - 59.1
     - 11.2
     - early: setup from ``clk`` to ``axi_clk`` (59.1 ps); late: setup from
       ``axi_clk`` to ``clk`` (11.2 ps)
   * - FF
     - 12.8
     - 24.4
     - early: hold from ``axi_clk`` to ``clk`` (12.8 ps); late: hold from
       ``clk`` to ``axi_clk`` (24.4 ps)

The chip must therefore hold ``s_axi_aclk`` within 12.8 ps before and
11.2 ps after ``clk`` at the pins at every corner. This is smaller than a
chip clock tree can be relied on to hold between two pins across corners, so
both pins need one source and matched routes, timed against these figures in
the chip's own clock tree analysis.

Both pins expect an ideal clock edge. The insertion delay inside the block
runs from the pin to the registers. The clock pins of the partitions are
balanced 40 ps after the mean arrival at the core registers of the top at SS.
The ECO stage moves single partitions and registers from there. The table
gives the arrivals of V13, extracted after the ECO stage (``vt_balance.txt``
in the flow reports).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - ``clk``
     - 5,540 core registers of the top (734.0 to 1,033.4 ps at SS)
     - 795.7
     - 441.0
   * - ``clk``
     - registers of the eight partitions, with 352.6 ps (SS) and 224.8 ps
       (FF) inside the partition from its timing view
     - 823.2 to 946.1
     - 489.4 to 544.2
   * - ``axi_clk``
     - 1,384 AXI registers
     - 816.5
     - 439.1

The port budgets count from the mean clock arrival at the registers of the
block, which the written SDC names as the reference pin of each delay. A lane
input is therefore due 440 ps after the clock edge as it reaches the
registers of the block, not after the edge at ``clk``. Each port is
constrained with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block (max, min)
   * - ``lane_data``, ``lane_valid`` in, ``lane_ready`` out
     - ``clk``
     - 440 ps, 0
   * - ``s_axi_*`` in and out, ``irq`` out
     - ``axi_clk``
     - 1,250 ps, 0
   * - ``scan_in`` in, ``scan_out`` out, functional mode
     - ``clk``
     - 625 ps, 0
   * - all ports but the resets, shift mode
     - scan clock
     - 5,000 ps, 0

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both
are active low. A falling pin asserts the reset of its domain at once. The
release is taken through a two-stage synchronizer on the clock of that
domain. All other registers reset synchronously at their next clock edge.
The partitions and the result registers take the core reset through a
register stage, so they leave reset one core edge after the rest of the
core logic.
Both clocks must therefore run while a reset is held. The testbench holds
each reset for at least four core cycles. The pins are constrained to reach
their synchronizers within one period of the domain clock (1,250 ps for
``rst_n`` and 2,500 ps for ``s_axi_aresetn``) and have no hold check.

No order between the two resets is required. A reset of one domain alone
creates no command in the other. No port accepts a transfer while the logic
behind it is in reset (``lane_ready`` is low in a core reset, and the AXI
ready outputs are low in an AXI reset). A core reset alone returns all lanes
to idle and keeps the AXI configuration. An AXI reset alone clears the
configuration and the interrupt state, while running captures finish with
the copies they hold. The full outcome of each case is given in the
interface specification, section Resets of one domain.

In test mode (``test_mode`` high) each reset pin drives the registers of its
domain directly, bypassing the synchronizer.

Scan
----

The block has 36 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 3
belong to the top. Chain ``4 + 4i + c`` runs through chain ``c`` of lane
``i``. ``scan_en`` is the shift enable and the test enable of the clock
gates. Each scan flop has an inverted output, and a chain therefore inverts
once for each flop. The final netlist of V13 contains 66,968 scan flops, with
1,382 on chain 0 and 1,867 on chain 35. These counts come from
``tests/scan_shift.sh`` in MS7, which flushed all chains of the placed and
the final netlist.

Views
-----

``make handoff`` writes these files into ``build/handoff``. Each is written
by ``scripts/handoff.sh`` from the final stage of its level. The part for the
top is refused when the top was built on partition views other than the ones
handed off.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mlse_monitor.gds``, ``mlse_lane.gds``
     - layout of each level (the partition's GDS is merged into the top's)
   * - ``mlse_lane.lef``
     - the partition's abstract: pins, M5 supply straps, obstructions on
       M1 to M5
   * - ``mlse_lane_SS.lib``, ``mlse_lane_TT.lib``, ``mlse_lane_FF.lib``
     - the partition's timing views
   * - ``mlse_monitor.v``, ``mlse_lane.v``
     - final netlists
   * - ``mlse_monitor_{SS,TT,FF}.spef``, ``mlse_lane_{SS,TT,FF}.spef``
     - parasitics of each level
   * - ``mlse_monitor_{func,shift}.sdc``, ``mlse_lane_{func,shift}.sdc``
     - constraints of each mode, with every port delay resolved

.. list-table::
   :header-rows: 1

   * - Corner
     - Process, voltage, temperature
     - Used for
   * - SS
     - slow, 0.63 V, 100 C
     - setup
   * - TT
     - typical, 0.70 V, 25 C
     - power and drop
   * - FF
     - fast, 0.77 V, 0 C
     - hold

No abstract of the top is built, because the chip takes the GDS and netlist
of the top.

Checks of the abstracts
-----------------------

``make check-lane-lef`` compares the LEF of the partition with its routed
database. It checks the outline and the name, direction and shapes of each
pin. It also checks the supply pins against the M5 straps and each routed
shape against the LEF obstructions, and it checks that no layer above M5 is
blocked. The check passes on the partition of MS7 (``make check-lane-lef``
in MS7). The 234 signal pins and the 38 straps of each supply match, and all
shapes on M1 to M5 lie inside the obstructions.

``make check-abstract`` times the routed top twice in the functional mode.
One run uses the Liberty views of the partitions, and the other is flat, with
their netlists and parasitics. The slack at each partition pin is compared
between the two. In the view an input is judged at its check, and in the
flat netlist on the paths through its loads inside the partition. An output
is judged on the paths through its loads in the top. Path slacks come from
path searches, which remove clock reconvergence pessimism path by path. The
slack that OpenSTA keeps on a pin that is not an endpoint does not remove
it. That slack read ``u_lane7/rst_n`` 24.4 ps worse in setup and 10.3 ps
better in hold than its worst paths at FF. A view passes when no pin reads
more than 1 ps better in the view than flat, for setup or hold.

The views are characterized for a clock pin slew of 5 ps on early paths and
140 ps on late paths. The clock tree of V10 reaches the eight clock pins
with 9.8 ps (``u_lane3`` at FF) to 55.1 ps (``u_lane6`` at SS). The views
had a fast edge of 60 ps before, which read single pins of ``u_lane3`` up to
4.3 ps better than flat timing. The views must be characterized again for a
top whose tree gives the clock pin of a partition a slew outside this range.

The table gives the check of the partition's views of MS7 against the
hand-off of V13, run by ``scripts/check_abstract_timing.sh`` in ``make
signoff`` MS7. All classes pass, and no pin reads better in the view than
flat.

.. list-table::
   :header-rows: 1

   * - Pins
     - Corner
     - Setup, view and flat (ps)
     - Hold, view and flat (ps)
     - View worse than flat by at least (ps)
   * - Sample inputs
     - SS
     - 16.9, 24.0
     - 50.6, 58.6
     - 2.8 (``u_lane3/smp_data[3]`` setup)
   * - Sample inputs
     - FF
     - 272.0, 276.9
     - 27.1, 34.8
     - 2.2 (``u_lane3/smp_data[1]`` setup)
   * - Sample ready
     - SS
     - 311.3, 325.8
     - 210.4, 218.3
     - 2.8 (``u_lane3/smp_ready`` hold)
   * - Sample ready
     - FF
     - 545.7, 555.4
     - 119.7, 125.2
     - 2.2 (``u_lane3/smp_ready`` hold)
   * - Configuration and capture inputs
     - SS
     - 70.5, 76.8
     - 76.3, 88.1
     - 2.8 (``u_lane3/cfg_ref[20]`` setup)
   * - Configuration and capture inputs
     - FF
     - 517.3, 523.0
     - 28.3, 36.0
     - 2.1 (``u_lane3/cfg_ref[107]`` setup)
   * - Readout outputs
     - SS
     - 82.3, 90.6
     - 57.7, 65.5
     - 1.8 (``u_lane3/rd_data[11]`` hold)
   * - Readout outputs
     - FF
     - 498.5, 504.1
     - 28.5, 30.8
     - 1.7 (``u_lane3/rd_data[11]`` hold)
   * - Reset
     - SS
     - 226.6, 229.4
     - 193.8, 203.2
     - 2.9 (``u_lane3/rst_n`` setup)
   * - Reset
     - FF
     - 709.4, 711.7
     - 80.5, 88.7
     - 2.2 (``u_lane3/rst_n`` setup)

Estimates
---------

These figures rest on models that are not signed off:

- The histogram macro ``fakeregfile_64x64`` has only a typical view. The
  constraints of the partition derate it by 10% at all corners. All paths
  through a macro are therefore estimates.
- Power is counted at 3 mW a macro, which gives 24 mW of the 34 mW planned
  for a partition. The sign-off run of the partition measures 80.7 mW on the
  workload (S13), of which 59.6 mW is in the macros, from the same typical
  view. The drop figures of the top above count each partition at its
  sign-off power.
- The kit has one set of extraction rules. The SPEF files of the three
  corners of a level therefore hold the same extraction.
