Top eighth pass
===============

This pass runs on a new machine, so both levels were built again from the
checkout. It takes the RTL of commit aabc611 (column stages and the
two-level result store read) through placement, the tree and the global
route, and fixes in the flow what the P8 trial of the seventh pass showed.

Lane rebuild and sign-off (S6)
------------------------------

S6 built the lane from a clean checkout (release clone, commit f47af05,
eight threads), with the views of ``flow/mlse_lane/views.tcl`` as changed
in commit aabc611, and ran its sign-off with ``--record`` (three threads).
The verdict is SIGNOFF OPEN on the mutant row alone, with the same figures
as S3 to S5 to the last digit: setup +43.044 ps, hold +7.511 ps, power
80.595 mW, die area 18,317 um2 against the goal of 18,320 um2. The mutant
row was tried again as asked: 25 of 30 caught, the same five survivors.

The new views give the partition's clock tree latency as 349.9 ps at SS,
268.3 ps at TT and 223.4 ps at FF (the views of S5 gave 338.1 ps at SS).

S7 built the lane again with commit 37b7d5b (experiment clone, four
threads), whose flow constraints close the sample ports with 100 ps more
setup and 30 ps more hold than the sign-off budgets, and 160 ps of input
slew, for the reasons given under the global route below. Its sign-off
run (``--record``) is again SIGNOFF OPEN on the mutant row alone (25 of
30): setup +83.7 ps, hold +7.4 ps, drop 0.82%, power 80.678 mW, cell area
7,413.1 um2 (S6: 7,343.1 um2), die area 18,317 um2. Its view asks at
``smp_valid`` for 313.1 ps of setup at SS and 73.9 ps of hold at FF with
160 ps of slew, against 350.4 ps and 118.6 ps in S6's view.

Placement (P9)
--------------

P9 is an experiment clone of the head on four threads. Its first runs
took the partition's views from the lane's placement, which is enough to
judge the top's placement but not its tree (those views carry the lane's
unbuffered clock, 1,191.7 ps of latency).

- The reset of column 3 ran from the column's test multiplexer, placed
  beside the partitions at x = 648.8 um, through five wire buffers and
  four buffers that timing-driven placement had put at x = 327 to 547 um,
  and back: 670 ps from the multiplexer to ``u_lane7/rst_n``. Global
  placement with timing repair inserts real buffers, and the column
  register query counted them as levels of logic, so it moved the
  multiplexer and left the buffers. Buffers now move with their register
  (commit 7809269). The reset paths left the list of worst endpoints.
- The result store's read word missed by 165.5 ps at placement on
  ``read_word[28]``: the entries and first-level words stood north of the
  keep-out, and the read select, the second-level select and the read
  word south of it beside the AXI slave, so the path went round the
  keep-out twice through six detour buffers. Those registers and the
  second-level multiplexer now move to the first-level words (commit
  f877919), and placement read -52.6 ps on ``lane_ready[7]``, which the
  tree stage takes up by moving the mask gates.

Tree and global route with the routed partition (C15, C16, R10)
---------------------------------------------------------------

The release clone ran the tree of commit 7809269 (C15) and then placement,
tree and global route of commit f877919 (C16, R10) with S6's views.

- The useful skew no longer runs away (commit f47af05). C15 clocked 146
  and 160 registers later in its two rounds and moved the core registers'
  mean arrival at SS from 863.0 to 873.5 ps; P8 had clocked 3,715 later
  and moved the mean to about 1,100 ps.
- After the tree, C15 read setup -71.2 ps and hold -7.7 ps on the
  placement estimate, and C16 -78.8 ps and -11.6 ps (P8: -326.8 ps and
  -2.7 ps). The core registers' clock still spreads from 676 to 1,127 ps
  at SS in C16.
- R10's global route has no overflow (12.7% of the routing resource on
  M2 to M7). Before its repair it read -140.8 ps and -34.7 ps, after it
  -97.8 ps and -7.2 ps, short of the 40 ps and 25 ps margins, so the
  stage stopped before detailed routing as written.

R10's worst endpoints:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - ``lane_valid[7]`` to ``u_lane7`` (setup, SS)
     - -97.8
   * - ``lane_valid[5]`` to ``u_lane5`` (setup, SS)
     - -72.5
   * - ``gen_scheduler[7]`` ``cap_stop`` to ``u_lane7`` (setup, SS)
     - -68.1
   * - ``u_readout_engine.raw_data[6]`` to ``s_axi_rdata[6]`` (hold, FF)
     - -7.2

The sample inputs miss because the top and the partition time them
against different clock paths. The partition closes them with a 540 ps
budget and +43.0 ps to spare. At the top, the budget counts from a core
register whose clock arrives at 855.6 ps (late, derated by 1.05), and the
partition's clock pin is reached at 441.0 ps (early, derated by 0.95):
the 5% derates on these two unshared paths cost about 66 ps. The pin
also sees 156 ps of slew against 15 ps in the partition's own run. The
capture control registers beside the partitions' pins miss for the same
reason: they are clocked at 1,036 ps on the core tree against 470 ps at
the partition's pin.

Column clocks, scan enable and the reset root (C17 to C21, R11, R13)
--------------------------------------------------------------------

C17 clocked the column registers and the capture control registers from
their column's partition leaf. That leaf arrives about 350 ps before the
partitions' registers, so the reset into ``cap_clear`` missed by 446.2 ps
and the column words missed hold into the result store by 115.7 ps. C18
gave those registers a leaf of their own, delayed by a buffer chain to the
partitions' registers (the column's clock pins plus the view's latency).
The column reset into ``u_lane7/rst_n`` then met with +135.5 ps, but the
capture control registers beside each partition's pin sat 440 ps of clock
wire from that leaf (``cap_enable`` of ``u_lane6`` at -270.2 ps), and
the scan enable, timed at 0 ps against the core clock, missed its dwell
gates by 162.7 ps behind six hold buffers.

Commit 7fd8248 keeps the column registers alone on the delayed leaf and
times the scan enable one scan period (10 ns) ahead of the edge that uses
it, as its tests drive it. C19 and R11 took that with S6's lane: after
the tree the column reset read +105.2 ps, and R11's global route read
-104.3 ps (TNS -522.2 ps, against R10's -1,002.7 ps) and hold -6.5 ps,
with the sample inputs alone beyond -10 ps.

C20 (S7's lane, commit 37b7d5b) showed the reset synchronizer's test
bypass and buffers left in the band: from the synchronizer in the middle
channel the reset went round the keep-out to the bypass and back to the
tree's root, and ``lane_ready[1]`` missed by 250.0 ps after the tree.
Commit 9c1255b moves that chain (9 cells) beside the synchronizer.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane
     - After the tree, setup / hold (ps)
     - Global route, setup / hold (ps)
     - Worst setup endpoint at the global route
   * - C16, R10
     - S6
     - -78.8 / -11.6
     - -97.8 / -7.2
     - ``lane_valid[7]``
   * - C19, R11
     - S6
     - -121.2 / -5.4
     - -104.3 / -6.5
     - ``lane_valid[7]``
   * - C21, R13
     - S7
     - -32.5 / -6.2
     - -25.9 / -12.5
     - ``lane_valid[7]``

R13's global route has no overflow. Three setup endpoints miss: the sample
inputs ``lane_valid[7]`` (-25.9 ps), ``lane_data[168]`` (-24.2 ps) and
``lane_valid[6]`` (-4.6 ps), all in the east column, with a setup TNS of
-57.2 ps. Hold misses on the AXI read data (``raw_data`` to
``s_axi_rdata``, -9.6 ps at FF) and in the result store, -12.5 ps worst,
TNS -138.5 ps. The stage stops before detailed routing, as written.

The layout picture of R13's placement is ``mlse_monitor/place_layout_t13.png``.

Detailed routing past R13 (D6), and the global route met (R14, R15)
-------------------------------------------------------------------

D6 is a trial: detailed routing of R13's global route, run by hand past
the missed condition, as D5 was in the seventh pass. It converged from 61
markers after the fifth iteration to 25 after the sixth and ended at one
marker after 20 iterations (an M4 spacing to the keep-out's obstruction at
x = 215.9 um), in 32 minutes on eight threads. The post-route stage
extracted it, and on the flow's constraints it read:

.. list-table::
   :header-rows: 1

   * - Endpoint (check)
     - Global route R13 (ps)
     - Extracted D6 (ps)
   * - Worst setup, SS
     - -25.9 (``lane_valid[7]``)
     - -118.5 (``gen_column[3].reset_n``)
   * - ``u_lane7/smp_valid`` (setup, SS)
     - -25.9
     - -86.5
   * - Worst hold, FF
     - -12.5
     - -36.7 (``scan_out[34]``)
   * - ``s_axi_rdata`` (hold, FF)
     - -9.6
     - -12.4

The estimate still reads 60 to 90 ps better than extraction on the
partitions' inputs, more than the 40 ps setup margin taken from D4. The
stage's rip-up round on the one marker then stopped (checkConnectivity
break on ``s_axi_wdata[1]``), so D6 has no threshold swap, final stage or
GDS.

R14 ran the route stage of commit 408a62f on R13's tree in the experiment
clone. Its second repair round on the updated global routes took hold from
-12.5 ps to +10.2 ps with 99 buffers, and left setup at -25.9 ps on
``u_lane7/smp_valid``, which sizing cannot reach. R15 (commit 70fd0c7,
experiment clone, four threads) also balances the partitions' registers
40 ps after the core registers at SS. Its global route has no overflow
and meets the flow's condition for detailed routing for the first time on
the present RTL: setup +2.7 ps (``lane_valid[7]``) and hold +9.7 ps, with
no negative slack left. Its detailed routing was started. It had not ended
when this record was written. D6 shows that the margins must still grow
by about 60 ps on the partitions' inputs before extraction meets.
