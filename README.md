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

![Routed top (V13): eight partitions and the band around the keep-out](runs/mlse_monitor/final_layout_ms7_small.png)

The design is **not signed off**. `make signoff` MS7 rebuilt the top from
its floorplan at commit b2fc811, kept the partition's stages of MS6 by their
content hashes (their inputs were unchanged), and ran every step (16 of 16
passed):

- the lane partition is signed off: its sign-off run S18 reads SIGNOFF
  PASS (28 checks), on the same layout as MS2 to MS6;
- the top's sign-off run S-top10 on V13 reads SIGNOFF OPEN: 28 checks
  pass, among them timing at every corner and mode, slew, clocks, DRC,
  routing rules, LVS with its n-well taps, the levels check and the locked
  limits. One row of the sign-off command's own stays open in
  `signoff/pending`: static drop, 2.61% on VDD and 2.52% on VSS in the
  command's model, which joins each partition at one node in the middle of
  its supply straps. The project's drop check, which stands in for it,
  reads 0.56% and 0.64% on V13;
- flat timing across the hierarchy passes all 12 mode and corner checks,
  the partition's views pass the check against flat timing in all 10
  classes, and the scan shift flushes every chain of both final netlists.

`make signoff` MS8 repeated MS7 at commit 6104fa5 (the same RTL and
scripts) from an empty build folder on a new machine, 16 of 16 steps. Every
stage figure of both levels equals MS7's, and the top's V14 equals V13. Its
sign-off runs read SIGNOFF OPEN at both levels: the partition's S19 on its
mutant row alone (25 of 30, where S18 read 26), and the top's S-top11 on the
drop row and on the levels row, which follows S19.

Release 1.0 is not tagged. A release run admits no open row, and the top's
drop row is open. The last release run of the top, S-rel-top1 on V12, read
SIGNOFF FAIL on that row, on the n-well row that V13 mends and on the
levels check; the partition's release runs read SIGNOFF FAIL on its mutant
row in some runs (S-rel3 to S-rel6, 25 of 30).

## Targets and results

Each figure names the run that gave it; the runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits and records. MS7 is
`make signoff` in a clean clone at commit b2fc811. The figures below come
from MS7 unless a row names another run: S18 is its partition sign-off run,
V13 its top layout and S-top10 the top's sign-off run, both run with
`--record`. This README's commit differs from b2fc811 only in documents,
tests, the pending list and run records. "bench" is the sign-off command's bench check
of both levels.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns | lane +49.9 ps; top +9.6 ps in sign-off, +9.6 ps flat across the hierarchy | S18, S-top10, flat V13 |
| Hold at every corner | met | lane +8.7 ps (worst corner, FF); top +5.6 ps (FF), shift +11.5 ps (SS); flat +5.6 ps (functional, FF) | S18, S-top10, flat V13 |
| Modes | functional and scan shift | both met at both levels in sign-off and in flat timing (12 of 12 mode and corner checks) | S18, S-top10, flat V13 |
| Uncertainty | 35 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes | S18, S-top10 |
| Lane port delays | 440 ps | in the top's SDC; sign-off's constrained check passes | S-top10 |
| AXI and `irq` delays | 1.25 ns against the AXI clock | in the top's SDC; sign-off's constrained check passes | S-top10 |
| Slew | 320 ps | lane met; top met, worst 317.6 ps at SS (`wire11726/A`, a clock net) | S18, S-top10 |
| Clock slew and port-register skew | 60 ps at TT; 5% of the period | lane 48.6 ps, port skew 46.4 ps against 62.5 ps; top 46.6 ps, port skew 25.4 ps in `clk` (limit 62.5 ps) and 44.8 ps in `axi_clk` (limit 125 ps) at SS | S18, S-top10 |
| SLVT share | at most 32% | lane 18.3%, top 5.3% of instances | `scripts/check_cells.py` in MS7 |
| Starting utilization, partition | 50% | 50.0% | L3 |
| Channels between partitions | at most 10 um | 9.99 um between rows, 9.98 um between columns | `make top-check-floorplan` in MS7 |
| Keep-out | about 5% of the outline | 103.73 um square, 5.00% | `make top-check-floorplan` in MS7 |
| Static drop, partition | 1% (its share of 3%) | 0.966% on VDD, 0.936% on VSS | S18 |
| Static drop, top | 2% (its share of 3%) | sign-off's model 2.61% on VDD and 2.52% on VSS, with each partition joined at one node (open, a row of the command's own); the project's check with each partition's 80.6 mW drawn at its fed crossings 0.56% and 0.64% | S-top10, `make top-check-drop` in MS7 |
| Updates a lane a cycle | 4 | 4.0 at both levels | bench |
| Dropped updates | 0 | 0 | bench |
| Update latency after the survivor exit | at most 6 cycles | 4 with four engines; 4 with three and with six | `tests/lane_latency.sh` in MS7, bench; `tests/lane_engines.sh` at e03af0a |
| Withdrawn macro in any netlist | none | none in 159 files of both levels | `make check-withdrawn-all` in MS7 |
| Reset at power-up | every register reset before use | the top's testbench from a random initial state passes at 8 of 8 seeds; sign-off's gate simulation passes (14 of 14) | `tests/top_power_up.sh` in MS7, S-top10 |
| Scan shift through every chain | every chain flushes | lane 8 of 8; top 36 of 36 chains on V13's placed and final netlists (72 of 72) | `tests/scan_shift.sh` in MS7 |
| DRC, LVS of the lane | clean | clean in its own sampled DRC and traced LVS | S18 |
| DRC, LVS of the top | clean | DRC clean in sign-off's sampled windows (438 of 2,187); routing rules, traced wires and n-well taps pass (0 untapped) | S-top10 |
| Lane size | about 26,000 cells | 47,148 synthesized; planned size corrected to 48,000 | S18 |
| Top size | about 14,000 cells | 18,632 synthesized | S-top10 |
| Outline | 3:1 | 803.58 x 267.86 um, 215,247 um2 (goal 215,250); lane 18,317 um2 (goal 18,320) | `make top-check-floorplan` in MS7, S18 |

Macro timing and power rest on the macro's typical-only abstract view, so
those figures are estimates. The lane's sign-off power is 80.7 mW on the
workload (S18), against the 34 mW planned, and the top's 651.4 mW (S-top10).

## Status

The RTL was frozen at commit 91c109d, with the outline that the lane's 50%
starting utilization sets. The top's RTL changed three times since, as the
specification's RTL freeze section lists with the reports that called for
each change: at commit aabc611 (a register stage per partition column for
the core reset, the read request and the returned words, and the result
store's read in two registered levels), at commit 0791f91 (the partitions'
reset also taken straight from the synchronizer), and at commit e66e86a
(the result store's reset from a register of its own beside the store).

Closed:

- the specification, the interface, the design review, the rebank note and
  the integration notes (`doc/`), each read once against the project's
  writing style; the interface's rules at the ports and the notes' allowed
  skew between the clock pins (12.8 ps early, 11.2 ps late, from the flat
  timing's report by clock pair on V14) as of commit e5f47b8;
- the RTL of both levels, the reference model, the generated cases and both
  self-checking testbenches, whose coverage and mutants the sign-off
  command judges;
- the update latency at three and six engines, measured by the latency
  bench from `tests/lane_engines.sh`;
- the lane partition: signed off (S13 to S18 and the release run S-rel2,
  all SIGNOFF PASS, one layout); S19 in MS8 reads SIGNOFF OPEN on the same
  layout, on the mutant row alone;
- both levels from the checkout to GDS and hand-off views in one
  `make signoff` (MS6 from an empty build folder, 16 of 16 steps; MS7 with
  the partition kept, 16 of 16), both sign-off runs recorded in
  `runs/signoff.csv`;
- the top on V13: every timing, slew, clock, DRC, routing, LVS (n-well taps
  included), levels and limits item of sign-off (S-top10), flat timing at
  all 12 mode and corner checks, the scan shift of all 36 chains, the gate
  simulation;
- the partition's timing views against flat timing: 10 of 10 classes on
  V13 (`scripts/check_abstract_timing.sh` in MS7);
- the project's drop check, which stands in for the command's drop row
  (`make top-check-drop`), and its n-well check (`make top-check-wells`),
  which stood in for the command's n-well row until V13;
- the hand-off views (`make handoff`) and the partition's LEF check.

Open:

- static drop at the top, a row of the command's own in `signoff/pending`:
  the command joins each partition at one node in the middle of its supply
  straps, and most of its 2.61% lies on the partition's own straps between
  that node and the top's via stacks. Three grids were read on V13's
  floorplan (2.50%, 1.92% and 2.18% on VDD), and none leaves margin at the
  final layout. While the row stands, the top reads SIGNOFF OPEN and cannot
  pass a release run;
- release 1.0, for that reason;
- the partition's mutant bar, a row of the command's own in
  `signoff/pending`: 26 of 30 in the full sign-off runs with six jobs up to
  S18, 25 of 30 in S19, in the mutant group alone in `make ci` and in the
  release runs S-rel3 to S-rel6, as its bounded proof decides one more
  survivor or not. Where it reads 25, the top's levels row is open too
  (S-top11);
- the worst slew on V13 is 317.6 ps against 320 ps, on a clock net that the
  ECO stage's slew repair leaves alone;
- the reference model's check of a 1+0.9D target whose rounding gives two
  symbol pairs the same level (`signoff/pending`).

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
