# MLSE margin monitor

The MLSE margin monitor watches the eight lanes of an octal 212 Gb/s PAM4
receiver. Each lane's equalized samples are decoded again by four Viterbi
engines, and the gap between the winning and the runner-up path metric of
every decision is binned into a histogram, so that software can read how close
each symbol pair of the lane comes to a decision error. The block is built in
ASAP7 at 800 MHz: a top level, `mlse_monitor`, with an AXI4-Lite register
file, capture schedulers and a readout engine, and eight placements of one
hardened lane partition, `mlse_lane`, each with eight `fakeregfile_64x64`
macros.

![Routed lane partition, eight macros along the north edge](runs/mlse_lane/final_layout_small.png)
![Routed top (V1): eight partitions, the band around the keep-out](runs/mlse_monitor/final_layout_v1_small.png)

The design is **not signed off**. The lane partition is routed, streamed to
GDS and has its hand-off views; its full sign-off run passes every check but
the mutant bar, which stays open because the sign-off command's bounded
proof leaves five survivors undecided (listed in `signoff/pending`). The
latest lane run, S7 at commit 37b7d5b, closes its sample ports with flow
budgets tighter than its sign-off budgets and reads setup +83.7 ps and
hold +7.4 ps. The top was last routed to GDS and signed off (S-top1, FAIL)
on V1, the RTL before commit aabc611. With the present RTL (column stages
for the partitions' reset, read request and returned words, and a
two-level result store read) the top reaches its global route without
overflow and meets the flow's condition for detailed routing (R15: setup
+2.7 ps, hold +9.7 ps). A trial detailed route of the run before it (D6)
ended at one router marker, and its extraction read setup -118.5 ps and
hold -36.7 ps, so the estimates still read 60 to 90 ps better than
extraction on the partitions' inputs. No layout of the present RTL has a
GDS yet. The runs of this pass are in `runs/top_eighth_pass.rst`.

## Targets and results

Each figure names the run that gave it; the runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits. S7 is the lane's latest
build and full sign-off run (commit 37b7d5b, experiment clone, four
threads), S6 the lane's rebuild and sign-off run on a new machine before
the sample budgets changed (commit f47af05), S3 to S5 its earlier full
sign-off runs, L3 the lane's placement in the pass of S3. For the top,
R15 is the global route of the present RTL (commit 70fd0c7, experiment
clone, four threads, the lane of S7), R13 the one before it (commit
9c1255b, release clone, eight threads) and D6 a trial detailed route of
R13 with its extraction, V1 the final layout of the earlier RTL
(commit a5e12b2) and S-top1 its full sign-off run (signoff 1.6d), T1 the
top's first placement (commit 68258b4), and "bench" the sign-off command's
bench check of both levels in CI.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns | lane +83.7 ps after routing (S7; +43.0 ps in S3 to S6); top of the present RTL +2.7 ps on the global routes (R15), -118.5 ps extracted on the trial route of R13 (D6, open); earlier RTL: -29.1 ps in sign-off on V1, flat across the hierarchy -82.7 ps (open) | S7, top R15, D6, S-top1, flat V1 |
| Hold at FF | met | lane +7.4 ps (worst of all corners); top of the present RTL +9.7 ps on the global routes (R15), -36.7 ps extracted on D6 (open); earlier RTL: -15.8 ps in sign-off on V1, flat -44.5 ps in the functional mode (open) | S7, top R15, D6, S-top1, flat V1 |
| Uncertainty | 35 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes | S3, CI |
| Lane port delays | 440 ps | in the top's SDC; early sign-off passes | CI |
| AXI and `irq` delays | 1.25 ns against the AXI clock | in the top's SDC; early sign-off passes | CI |
| Modes | functional and scan shift | both signed off at the lane; top timed in both in sign-off on V1, shift setup met, shift hold -15.8 ps at FF (open) | S7, top S-top1 |
| SLVT share | at most 32% | lane 18.3% of placed instances, top 9.8% | L3, T1 |
| Starting utilization, partition | 50% | 50.0% | L3 |
| Channels between partitions | at most 10 um | 9.99 um between rows, 9.98 um between columns | `make top-check-floorplan` |
| Keep-out | about 5% of the outline | 103.73 um square, 5.00% | `make top-check-floorplan` |
| Static drop, partition | 1% (its share of 3%) | 0.82% | S3 to S7 |
| Static drop, top | 2% (its share of 3%) | sign-off reads 3.03% on VDD and 2.84% on VSS on V1, with each partition joined at one node (open, a row of the command in `signoff/pending`); the project's own check with each partition's 80.6 mW drawn at its feed crossings reads 0.53% on VDD and 0.59% on VSS on the present floorplan grid | S-top1; `make top-check-drop` on the floorplan |
| Updates a lane a cycle | 4 | 4.0 at both levels | bench |
| Dropped updates | 0 | 0 | bench |
| Update latency after the survivor exit | at most 6 cycles | 4 | `tests/lane_latency.sh` |
| Withdrawn macro in any netlist | none | none | `make check-withdrawn` |
| Scan shift through every chain | every chain flushes | lane 8 of 8 on the final netlists of S3 and S5; top 36 of 36 on its final netlist (V1), 66,517 scan flops | `tests/scan_shift.sh` |
| Flat timing across the hierarchy | met | run on V1 (earlier RTL): 8 of 12 mode and corner checks pass; functional setup at SS -82.7 ps, hold at TT -19.0 ps and at FF -44.5 ps, shift hold at FF -13.5 ps (open); the flat session now takes the port budgets' reference register from the session with the partition's views, and has not run on the present RTL, which is not yet routed | `tests/flat_timing.sh`, V1 |
| DRC, LVS of the lane | clean | clean, no marker beyond a stock block's | S3, S4, S5 |
| DRC, LVS of the top | clean | 0 router markers (E3); in sign-off, DRC and the routing rules fail (24,817 V1 enclosures, 18,171 M2 minimum areas, 7,191 corner spacings, read as V1's lost router patches) and LVS fails on 7 shapes missing from the GDS and 3,032 n-wells without a tap (open) | S-top1 |
| Lane size | about 26,000 cells | 47,148 synthesized; planned size corrected to 48,000 | L3 |
| Top size | about 14,000 cells | 18,528 synthesized at the present RTL (17,771 at T1) | R13 |
| Outline | 3:1 | 803.58 x 267.86 um, 215,247 um2 | `make top-check-floorplan` |

Macro timing and power rest on the macro's typical-only abstract view, so
those figures are estimates. The lane's sign-off power is 80.6 mW on the
workload (S3), against the 34 mW planned.

## Status

The RTL was frozen at commit 91c109d, with the outline that the lane's 50%
starting utilization sets, 803.58 x 267.86 um (215,247 um2). The top's RTL
changed once since, at commit aabc611, as the specification's RTL freeze
section lists with the reports that called for each change: a register
stage per partition column for the core reset, the read request and the
returned words, and the result store's read in two registered levels.

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the
rebank note (`doc/rebank.rst`) and the integration notes
(`doc/integration.rst`); the RTL of both levels; the reference model, the
generated cases and both self-checking testbenches, whose coverage and
mutants the sign-off command judges in CI; the lane's flow to GDS, its
post-route repair stage, its views and its sign-off (open only on the
command's own row, S7); the top's flow through global routing on the
present RTL, and to GDS with hand-off views and a full sign-off run on the
earlier RTL (V1, S-top1); the project's own checks that stand in for two
sign-off items that cannot judge a partition at the top, static drop
(`make top-check-drop`) and n-well taps (`make top-check-wells`); the
top's floorplan check in CI.

Open:

- the lane's mutant bar (25 of 30 caught, bar 26), a row of the command's
  own in `signoff/pending`, tried again in S6 and S7 with the same result;
- the top of the present RTL has no GDS. Its global route (R15) meets the
  flow's condition for detailed routing (setup +2.7 ps, hold +9.7 ps), but
  the trial route D6 of the run before it read 60 to 90 ps worse once
  extracted (setup -118.5 ps, hold -36.7 ps), more than the 40 ps setup
  margin, and its rip-up round stopped on a connectivity break. The sample
  inputs lose
  about 66 ps to the 5% derates on the top's clock paths to the reference
  register (about 870 ps at SS) and to the partition's clock pin (about
  470 ps), which the partition does not see; the lane's flow closes them
  with 100 ps of margin since S7 (R11 read -104.3 ps with S6's lane);
- the top's clock tree: its core registers' clock spreads from about 700
  to 1,030 ps at SS, and the insertion delay sets the derate cost above;
- every sign-off row of the top (`signoff/pending`) still holds the
  figures of S-top1 on V1, the earlier RTL: timing, slew, clock slew and
  port-register skew, DRC and routing rules (V1 had lost the router's
  patches), LVS, static drop (a row of the command: it joins each
  partition's pins at one node) and n-well taps (also the command's);
- flat timing across the hierarchy, last run on V1: 8 of 12 checks pass;
- the model check of a 1+0.9D target whose rounding gives two symbol pairs
  the same level (listed in `signoff/pending`);
- a full `make signoff` run from a clean checkout, which has not been run.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants) on both
levels, the lane's flow through placement with the floorplan, scan and
withdrawn-macro checks, the early sign-off of both levels, and the project's
own tests, and ends with a line that counts its steps. `make` builds the hand-off views of both
levels (GDS, LEF, Liberty, netlists, SPEF and SDC), `make lane-signoff` and
`make top-signoff` run each level's full sign-off, and `make signoff` rebuilds
both levels from the checkout, runs both sign-off runs and the project's
own checks (`scripts/signoff.sh`). `make lane-place` and `make top-place` stop
at placement.

The project needs these tools on the path: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The setup step copies that platform to
`build/platform/` without the withdrawn `fakeregfile_128x64`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `tb/` | testbenches of both levels and the macro model |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | the project's own tests, and generated cases in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by level and stage |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, rebank note, integration notes |
| `runs/` | the table of runs and their records |
