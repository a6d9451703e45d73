Top seventh pass
================

The sixth pass routed the top to GDS (V1) and ran its first full sign-off
(S-top1). Its timing moved by about 100 ps between the global routes and
extraction, and the post-route repair then routed the whole top again and
lost another 100 ps. This pass measures that spread, sets the flow's wire
values and margins from it, and rebuilds the top without a repair after
detailed routing.

Estimate against extraction (X1)
--------------------------------

X1 reads D4's routed database, the last one before any post-route change,
three ways: with the placement estimate, with a new global route of the
same netlist (``5_1_grt.odb``) and with its extraction. The scripts are
``scripts/compare_estimates.tcl`` for the paths and
``scripts/wire_lengths.tcl``, ``scripts/spef_totals.py`` and
``scripts/fit_wire_rc.py`` for the wire values
(``mlse_monitor/wire_fit_d4.txt``).

Per micron, the extraction agrees with the platform's layer values within
about 10%: signal wires read 8% more capacitance (63% of it coupling) and
M2 and M3 less resistance. The clock wires are the exception. The flow
estimated them as M5 (19.3 ohm/um), but the router laid them on M3 to M7,
and with their vias they read 32.9 ohm/um. One leaf of a dwell register's
gated clock, 107 um across, was routed over 177 um, 100 um of it on M3.

.. list-table::
   :header-rows: 1

   * - Endpoint (check)
     - Placement, platform values
     - Global route, platform values
     - Placement, fitted values
     - Global route, fitted values
     - Extracted
   * - ``u_lane7/cap_enable`` (setup, SS)
     - +12.7
     - -30.4
     - -12.7
     - -87.0
     - -133.1
   * - ``u_result_store.read_word[10]`` (setup, SS)
     - -25.4
     - -14.5
     - -82.3
     - -26.9
     - -113.5
   * - dwell register ``q[3]`` scan input (hold, FF)
     - +14.1
     - -30.4
     - -9.6
     - -17.2
     - -108.9
   * - Worst setup, SS
     - -72.8
     - -30.4
     - -148.7
     - -87.0
     - -133.1
   * - Worst hold, FF
     - +8.5
     - -31.4
     - -58.4
     - -25.2
     - -108.9

All figures are in ps, on the flow's constraints with the scan enable free.
On the ``cap_enable`` path the global route had the data 53 ps early (long
wires of three BUFx3 stages) and the partition's clock 50 ps late (its
long clock wires lie on M6 and M7 once routed). The hold miss at the dwell
register is its capture clock, 150 ps later extracted than placed, on the
long gated branch above.

Commit 40a743e takes the fitted values (``flow/mlse_monitor/wire_rc.tcl``,
sourced by every stage that estimates), cuts clock wires at 60 um in the
tree stage, repairs on the global routes with margins of 40 ps for setup
and 25 ps for hold, starts detailed routing only with both met, and drops
the repair and full reroute after detailed routing. What timing is left
after routing is taken by the threshold swap, which moves no wire.

Tree with the fitted values (C13, C14)
--------------------------------------

C13 also set sink clusters of 25 um and 12 registers, against the result
store's leaves that spanned up to 66 by 63 um on V1 and read 85 to 136 ps
of clock slew at TT. Its core registers' clock then spread from 440 to
948 ps at SS after the builder (V1's tree: 412 to 745 ps), with 3,903 hold
misses down to -236 ps. It was stopped. C14, with the default clusters,
spread from 474 to 1,020 ps: the fitted clock values, not the clusters,
make the spread, and the useful-skew step clocked 374 registers later with
864 buffers (V1: 182 and 322). Hold repair after the tree added 6,138
buffers (0.3% of the area) and left setup +2.3 ps and
hold -5.3 ps on the placement estimate.

Global route, detailed route and threshold swap (R9, D5, V2)
------------------------------------------------------------

R9 is the route stage of commit 40a743e on C14 (release clone, eight
threads). Its global route had no overflow. Before its repair, setup read
-106.8 ps and hold -44.5 ps; after it, -41.8 ps and -23.7 ps, on the
return words from ``u_lane4`` and ``u_lane6``. That misses the bar of
+40 ps and +25 ps that the stage now sets before detailed routing, and the
stage stopped as written. To learn what detailed routing and the swap make
of such a layout, the stage's outputs were stamped by hand and the flow
went on (D5, V2); D5 and V2 are therefore trials, not flow results.

- D5, detailed routing: 6,689 markers after the first iteration, 0 after
  the twelfth, 1 in the reports of iterations 13 to 20 and 0 in the
  stage's final report; 80 minutes at eight threads.
- Extracted, on the flow's constraints: setup -129.6 ps (the result
  store's read word) and hold -47.6 ps (a dwell register behind its gate,
  where the gated branch's coupling moved the capture clock).
- V2, the threshold swap of commit d892763 on D5: 316 cells to SLVT,
  15 taken back for hold; setup -67.8 ps and hold -47.6 ps after it. In
  the shift mode setup is met and hold is +11.2 ps.
- The wells check of the project (``make top-check-wells``) on V2's GDS:
  PASS, 0 of 6,074 n-well islands without a tap, 21,304 taps inside the
  partitions.

The picture is ``mlse_monitor/final_layout_v2.png``. A full sign-off run
on V2 (S-top2) was started; the machine was replaced before it ended, and
it left no report. V2 is on the RTL before commit aabc611.

The column stages in placement (P8)
-----------------------------------

P8 is a trial of the RTL of commit aabc611 through placement and the tree
(experiment clone, four threads). Synthesis gave 18,528 cells and 7,243
flops. At placement, setup read -181.8 ps (``lane_ready[7]``) and the
column words -36 ps; the floorplan drop read 1.05% and 1.07% at 34 mW a
partition, 2.50% and 2.54% at 80.6 mW.

After the tree, the useful-skew step clocked 3,715 registers later with
11,429 buffers, and setup read -326.8 ps from
``gen_column[3].reset_n`` to ``u_lane7/rst_n``: the test-mode multiplexer
stood beside the partitions, but its net ran through a buffer chain west
to x = 339 um and back. The port inputs ``lane_valid[7]`` missed by
272 ps, since the core registers' mean clock arrival had moved to about
1,100 ps against 418 ps at the partition's clock pin: the useful skew had
also delayed the register that the port budgets take as reference. Hold
was -2.7 ps. P8 was stopped there; the next section's runs take it on.
