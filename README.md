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

The design is **not signed off**. The lane partition is routed, streamed to
GDS and has its hand-off views; its full sign-off run passes every check but
the mutant bar, which stays open because the sign-off command's bounded
proof leaves five survivors undecided (listed in `signoff/pending`). Two
rebuilds of the lane from a clean checkout (S4, and S5 on a new machine)
gave the same figures as S3 to the last digit. The top level is placed, has
its clock trees, and its global route after the trees converges with no
overflow (R7, `runs/top_fifth_pass.rst`); its detailed routing (D1) did not
converge, with about 2,300 router markers left after eight iterations, and
was stopped. Padding every cell by a site (commit bd1e085) eased the
crowded column where its markers sat, and the route stage of that commit
(R8) reads -10.2 ps of setup and -22.0 ps of hold on its global routes; its
detailed routing had just started, so the top has no GDS or sign-off run
yet.

## Targets and results

Each figure names the run that gave it; the runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits. S3 is the lane's full
sign-off run (stages of commit 24a2641) and S4 its rebuild from a clean
checkout, S5 its rebuild and sign-off run on a new machine (commit 9872fbc),
L3 the lane's placement in the same pass as S3, T8 and C11 the top's
placement and clock tree run of commits 1aaa4eb and 0df5561 (release
clone, eight threads), R7 the route stage after them (commit e9c437e), T10,
C12 and R8 the placement, tree and route stage of commit bd1e085 (twelve
threads), T6 and "top C7" the
top's placement and tree of the fourth pass, G7 the top's best global route
of an earlier pass (no layer adjustment), T1 the top's first placement
(commit 68258b4), and "bench" the sign-off command's bench check of both
levels in CI.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns | lane +43.0 ps after routing; top +3.5 ps in the functional mode after its clock trees and repair, on estimated parasitics (C12), and -10.2 ps on the global routes with the flow's constraints (R8; open) | S3, S4, S5, top C12, R8 |
| Hold at FF | met | lane +7.5 ps (worst of all corners); top -6.1 ps after its clock trees (C12), -22.0 ps on the global routes (R8; open) | S3, S4, S5, top C12, R8 |
| Uncertainty | 35 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes | S3, CI |
| Lane port delays | 440 ps | in the top's SDC; early sign-off passes | CI |
| AXI and `irq` delays | 1.25 ns against the AXI clock | in the top's SDC; early sign-off passes | CI |
| Modes | functional and scan shift | both signed off at the lane; top timed in both after its clock trees (shift met) | S3, S5, top C12 |
| SLVT share | at most 32% | lane 18.3% of placed instances, top 9.8% | L3, T1 |
| Starting utilization, partition | 50% | 50.0% | L3 |
| Channels between partitions | at most 10 um | 9.99 um between rows, 9.98 um between columns | `make top-check-floorplan` |
| Keep-out | about 5% of the outline | 103.73 um square, 5.00% | `make top-check-floorplan` |
| Static drop, partition | 1% (its share of 3%) | 0.82% | S3, S4, S5 |
| Static drop, top | 2% (its share of 3%) | 1.23% on the floorplan grid with the bump model, planned power (estimate) | top drop stage of N1 and T6 |
| Updates a lane a cycle | 4 | 4.0 at both levels | bench |
| Dropped updates | 0 | 0 | bench |
| Update latency after the survivor exit | at most 6 cycles | 4 | `tests/lane_latency.sh` |
| Withdrawn macro in any netlist | none | none | `make check-withdrawn` |
| Scan shift through every chain | every chain flushes | lane 8 of 8 on the final netlists of S3 and S5; top 36 of 36 on its placed netlist (T5) | `tests/scan_shift.sh` |
| Flat timing across the hierarchy | met | not run: the top has no final netlist | open |
| DRC, LVS of the lane | clean | clean, no marker beyond a stock block's | S3, S4, S5 |
| Lane size | about 26,000 cells | 47,148 synthesized; planned size corrected to 48,000 | L3 |
| Top size | about 14,000 cells | 17,771 synthesized | T1 |
| Outline | 3:1 | 803.58 x 267.86 um, 215,247 um2 | `make top-check-floorplan` |

Macro timing and power rest on the macro's typical-only abstract view, so
those figures are estimates. The lane's sign-off power is 80.6 mW on the
workload (S3), against the 34 mW planned.

## Status

The RTL is frozen as of commit 91c109d; the specification's RTL freeze
section gives the outline that the lane's 50% starting utilization sets,
803.58 x 267.86 um (215,247 um2).

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the
rebank note (`doc/rebank.rst`) and the integration notes
(`doc/integration.rst`); the RTL of both levels; the reference model, the
generated cases and both self-checking testbenches, whose coverage and
mutants the sign-off command judges in CI; the lane's flow to GDS, its
post-route repair stage, its views and its sign-off (open only on the
command's own row); the top's flow through its clock trees and global route; the top's
floorplan check in CI.

Open:

- the lane's mutant bar (25 of 30 caught, bar 26), a row of the command's
  own in `signoff/pending`;
- the top's detailed routing. The fifth pass (`runs/top_fifth_pass.rst`)
  gave `scan_en` a buffer tree by location in place of a 70-buffer slew
  repair chain, bounded the reset pins' test-mode bypass paths as the shift
  mode does, moved placement to a density of 0.2 and added useful skew to
  the tree stage. The global route after the trees then converges in 11
  extra iterations with no overflow (R7), and the route stage reads setup
  -66.7 ps and hold -61.5 ps on those routes, both on the readout's
  `return_data` registers (the far partitions' words arrive late, the near
  ones' early). Detailed routing D1 (twelve threads) went from 20,666
  markers to 2,316 in eight iterations, losing under a tenth an iteration
  from the fifth on, and was stopped. A second run that writes the marker
  report after every iteration (D2) put 2,299 of the 2,318 markers left
  after seven iterations in two 20 um windows of the band's east column
  beyond the strip's mouths, whose rows the unpadded legalization had
  filled to 80%. Commit bd1e085 pads every cell by a site on either side,
  as the lane's flow does: after its trees those windows are 60% and 65%
  filled (71% and 72% without), and its route stage R8 converged with no
  overflow and reads setup -10.2 ps and hold -22.0 ps on the global
  routes. Its detailed routing had just started when this record was
  written. Post-route repair, GDS, hand-off views and the top's sign-off run
  have not run on the top;
- the top's timing: -10.2 ps setup and -22.0 ps hold on the global routes
  of R8 (the result store's read word, the register file's AXI-domain
  registers, `return_data`), left to the post-route repair; hold -6.1 ps
  after the trees of commit bd1e085 (C12);
- flat timing across the hierarchy and the scan shift simulation of the
  top's final netlist, which need the routed top;
- the model check of a 1+0.9D target whose rounding gives two symbol pairs
  the same level (listed in `signoff/pending`);
- a full `make signoff` run: the target exists and runs both levels and the
  project's checks, but stops at the top's routing.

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
