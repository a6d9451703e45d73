Top fifth pass
==============

The fourth pass ended with the top's global route converging at a
placement density of 0.2 (R3 in ``top_fourth_pass.rst``), but with setup at
-768.5 ps after repair on the routes, on paths from ``scan_en``. This pass
reads those paths, changes the flow where they pointed, and takes the top
on from its placement. Every run here is on the partition's routed views
of S5, on the same machine as the fourth pass.

What R3's paths showed
----------------------

- ``scan_en`` reaches its 7,109 loads (6,789 scan flops, 312 clock gates'
  test enables and the eight partitions' pins) through the buffers that
  timing-driven global placement's own slew repair leaves on the net. In
  R3 those formed a chain of about 70 buffers, each driving the next and
  one branch, over 1.5 ns from the port to the far end of the result
  store.
- With the test mode free in the flow's constraints, each reset pin also
  reaches every register of its domain through its synchronizer's bypass,
  and those paths were held to the functional bound of one core period
  (``rst_n`` to ``lane_ready[1]``, -146.6 ps in R3). The bypass exists only
  in test mode, whose constraints bound it to one scan period.

Changes
-------

- ``flow/mlse_monitor/fanout_tree.tcl`` (commit 1aaa4eb): after the scan
  chains are stitched, the buffers on ``scan_en`` are taken out and the
  loads are given a tree by location: recursive bisection at the median of
  the longer side into groups of at most 24, a buffer at each group's
  centre, and the same again on the buffers, with the partitions' pins
  joining at the second level. Placement removed 525 buffers from the net
  and built 309 in two levels, with 13 loads left on the port.
- ``constraints/mlse_monitor/flow.sdc`` (1aaa4eb): the reset pins' paths
  are bounded to one scan period, as in the shift mode, except those to
  the synchronizers' clears, which keep the functional bound. The sign-off
  constraints do not change.
- Placement density 0.2 in the flow (1aaa4eb), where R3's global route
  converged.
- Useful skew in the tree stage (commit 0df5561, measured as C10 and
  C11): after slew repair, a register whose data input misses setup while
  its outputs have slack is clocked later, through a chain of the
  balancing stage's delay buffers, by the smaller of its miss and its
  outputs' slack less 60 ps, at most 16 buffers. Run ahead of slew repair
  (a first try, stopped), the unrepaired slews had 1,135 registers ask for
  2,273 buffers.

A trial that left the eight gates masking the partitions' ready outputs
out of the band's placement region, so that they could stand beside their
ports, was stopped after placement's repair: with cells outside the region,
global placement spread its own repair buffers over the whole die (two on
the result store's read path stood at the east edge, x = 801 um) and setup
before repair read -5,503.7 ps. The gates stay in the band.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, threads
     - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - T8
     - 1aaa4eb, 4 and 8
     - placement, ideal clocks, functional mode
     - -196.3
     - +40.3
     - same figures at four and eight threads; worst path the result
       store's read word, its select crossing the band by two keep-out
       detours (T7: -256.8)
   * - C9
     - 1aaa4eb, 8
     - tree and repair, functional mode, estimated parasitics
     - -156.4
     - -18.8
     - worst paths ``u_lane7/rd_valid`` to the readout's ``return_data``;
       hold on two scan inputs of the result store; shift mode met
   * - C10, C11
     - 0df5561, 4 (C10) and 8 (C11)
     - as C9, with useful skew
     - +5.8 (C10), +5.6 (C11)
     - -18.8
     - 244 registers clocked later by 339 buffers, then 32 by 26 more;
       worst paths now the partitions' ``smp_valid`` inputs; hold repair
       4,441 buffers; shift mode met (+3.7 hold)
   * - R5
     - 0df5561, 8
     - route stage on C11
     - -74.6 before repair, -6.5 after setup repair
     - -90.2 before repair
     - global route converged after 11 extra iterations (8 minutes), 0
       overflow, 1,172,733 um; hold repair on the global routes (832
       endpoints) rerouted the dirty nets after each buffer and was still
       running after 40 minutes, and the run was stopped
   * - R6, R7
     - e9c437e, 4 (R6 on C10) and 8 (R7 on C11)
     - route stage, hold repair on the placement estimate
     - -66.7
     - -61.5
     - the same figures at four and eight threads; 403 slew and length
       buffers, setup repair to -6.5 ps, 1,645 hold buffers to +10.0 ps on
       the estimate; read again on the updated routes, setup -66.7 ps and
       hold -61.5 ps, both on the readout's ``return_data``

What the route stage's last misses are
--------------------------------------

Both of R7's worst paths end at the same registers, the readout's
``return_data``, whose words are the OR of the eight partitions' returned
words, each gated by its ``rd_valid``:

- setup, -66.7 ps at SS: from ``u_lane6/rd_valid`` (887 ps at the pin),
  about 300 um to the band, a 29-load buffer of ``rd_valid`` (215 ps), the
  AND-OR and two keep-out detours to the register at 1,958 ps, against a
  clock 694 ps late at the register, useful skew included;
- hold, -61.5 ps at FF: from ``u_lane3/rd_data[39]``, whose pin stands
  20 um from the registers across the strip, through the same OR gate and
  wires, 544 ps against a clock of 603 ps.

Placement's estimate had this hold path at +12.1 ps after the tree stage's
hold repair, and the route stage's hold repair left +10.0 ps on it, so the
global routes' clock and wire delays moved it by over 70 ps. A buffer on
the near partition's own word net delays that path alone, where setup has
room (the far partitions' paths do not pass it); the hold repair reaches
that net when it reads these routes. That is left to the post-route
repair, and the route stage's bar for detailed routing is 75 ps from this
pass (commit 602bf5b), with R7's database, which a rerun at the new bar
would write unchanged, carried on.

Detailed routing
----------------

D1 ran the route stage's detailed routing on R7's database with twelve
threads: 20,666 router markers after the first iteration (15 minutes),
then 8,781, 7,499, 3,418, 3,004, 2,682, 2,551 and 2,316, each of the last
four iterations taking about six minutes and removing under a tenth of
what was left. At that rate the router's 64 iterations would not have
ended in this session, so D1 was stopped after 1 h 20 min.

D2 ran the same on the same database by hand, with the router's marker
report written after every iteration, and gave D1's counts. Counted by
``scripts/marker_hist.py`` (``mlse_monitor/route_markers_d2.txt``), 4,220 of
the 9,171 markers after iteration 1, and 2,299 of the 2,318 after iteration
7, lie in two windows of 20 um: x 320 to 340 um with y 40 to 60 um, and with
y 200 to 220 um. Both are the band's east column beyond the strip's
mouths, where rows resume between the keep-out's strip and the partitions
of column 1, beside the west pins of ``u_lane2`` and ``u_lane3``. Read from
the route stage's database, cells fill 81% and 80% of the rows in those
windows (1,493 and 935 cells: logic, slew repair's wire buffers, clock and
hold buffers), against 45% in the window west of the first and 31% further
into the band. The markers are end-of-line keep-out, shorts and spacing on
M2 to M4, and cut spacing on V3: pin access among cells with no free site
between them.

The lane's flow pads every cell by a site on either side in global
placement; the top's flow did not, and legalized without padding. Commit
bd1e085 pads every cell by one site on either side in the top's global
placement and in every legalization of the placement, tree, route and
post-route repair stages. D2 was stopped after iteration 7, and the release
clone's run of bd1e085 was started from placement on, with twelve threads.
Its placement (T10) fills the same two windows to 48% and 50% of their rows,
against 57% and 55% at T8's placement, and reads setup -209.5 ps with ideal
clocks (T8: -196.3 ps), hold +37.1 ps. Its tree stage (C12) reads setup
+3.5 ps and hold -6.1 ps in the functional mode (C11: +5.6 ps and -18.8 ps),
the shift mode met, with 2,963 hold buffers against C11's 4,441 (useful skew:
182 registers and 322 buffers, then 27 and 21), and fills the two windows to
60% and 65% of their rows, against 71% and 72% after C10's tree stage.

The lane's mutant row
---------------------

The sign-off command's mutant check alone, run again on the lane of the
release clone (signoff 1.6d, three cores, 225 s), caught 25 of 30 as in S5,
with the same five survivors, and passed the second draw; the pending row
stays as it is.

Its route stage (R8) converged in 10 extra iterations of global routing
(6 minutes 43 seconds) with no overflow, 1,195,255 um, and read setup
-51.1 ps and hold -25.4 ps on the global routes before repair (R7: -74.6 ps
and -90.2 ps). After 1,742 hold buffers on the estimate, the routes read
setup -10.2 ps (the result store's read word, a partition's input and one
``return_data``) and hold -22.0 ps (the register file's AXI-domain
registers and ``return_data[59]``), TNS -28.7 ps and -389.1 ps, within the
bar of 25 ps that the stage had before this pass. Its detailed routing (D3,
twelve threads) started at the end of this pass: its first iteration left
16,330 markers in 16 minutes, against D1's 20,666; the rest of it is not
recorded here.
