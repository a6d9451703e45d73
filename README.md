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
![Routed top (V7): eight partitions, the band around the keep-out](runs/mlse_monitor/final_layout_v7_small.png)

The design is **not signed off**. The lane partition is routed, streamed to
GDS and has its hand-off views. Its full sign-off run S10 (commit c0d7868,
S8's layout) passes every check but the mutant bar, a row of the command's
own in `signoff/pending`: the command's bounded proof decides survivor 31
in some runs and not in others (26 or 25 of 30, bar 26). S10 reads setup
+83.7 ps and hold +7.4 ps.

The top was built again in this pass with S8's partition (R17 to V8,
`runs/top_tenth_pass.rst`). V7 is its layout of record (scripts of commit
b7260e2 for its last stages). It meets setup and hold in flat timing
across the hierarchy at every corner and mode (12 of 12). Its full
sign-off run S-top6 ends SIGNOFF FAIL:

- every timing and slew item passes (setup +4.5 ps at SS, hold +3.2 ps);
- it failed on the pending rows of those items, which nothing failed
  under any more and which are now removed;
- one register clock pin failed: the core reset synchronizer's output
  stage read 187 ps of clock slew at TT. The third ECO round had moved its
  clock to the far end of a 150 um clock net, and commit 26ca2a5 narrows
  that move.

What holds the top is that clock pin, the partition's macro-via DRC (759
M4.W.3 findings), and the command's own rows for static drop, n-well taps
and the levels check, which follows the partition's mutant row. V8 is the
same round run again with the narrower move, and it leaves the
synchronizer in place. In its partial sign-off S-top7, every clock item
and the electrical group pass, and two slack items that passed on V7 miss
by 1.9 and 1.8 ps.

## Targets and results

Each figure names the run that gave it; the runs are listed in
[runs/runs.rst](runs/runs.rst) with their commits. S10 is the lane's latest
full sign-off run (commit c0d7868) on S8's layout (commit 5dbd734,
experiment clone, four threads), S3 to S9 its earlier ones, L3 the lane's
placement in the pass of S3. For the top, V7 is the latest final layout of
RTL 0791f91 (experiment clone, eight threads): R17 built with the scripts
of commit 8482063, detailed route D9, the ECO stage E7's first two rounds
(commits 33bcc22 and c0d7868) and its third round and the threshold swap
with those of commit b7260e2; the flow constraints had no setup
uncertainty at the partitions' pins until commit 43bf120, which the third
round used. S-top6 is V7's full sign-off run (signoff 1.6d, ten jobs, the
partition of S8 and its report S10), and S-top5 that of V5, the layout
before E7's third round. V8 is that round run again with the scripts of
commit 26ca2a5, and S-top7 its sign-off run of the slack, clock and
electrical groups. V3 is the final layout of RTL aabc611 and S-top3
its sign-off run, V4 the first of RTL 0791f91, V1 and S-top1 those of the
earlier RTL (commit a5e12b2), T1 the top's first placement (commit
68258b4), and "bench" the sign-off command's bench check of both levels in
CI.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 1.25 ns | lane +83.7 ps after routing (S7 to S10); top of RTL 0791f91 +4.5 ps at SS, every corner and mode met (S-top6) in sign-off, +6.8 ps flat (V7); V5 had missed by 42.6 ps on a scheduler's capture stop into `u_lane6` (S-top5) | S10, S-top6, flat V7, S-top5 |
| Hold at every corner | met | lane +7.4 ps (worst of all corners); top +3.2 ps (shift at SS; functional +5.2 ps at FF), every corner and mode met (S-top6) in sign-off, met at every corner and mode flat (worst +9.5 ps, shift FF; V7) | S10, S-top6, flat V7 |
| Uncertainty | 35 ps setup, 8 ps hold | in every SDC; sign-off's sdc check passes | S-top3, CI |
| Lane port delays | 440 ps | in the top's SDC; sign-off's constrained check passes | S-top3 |
| AXI and `irq` delays | 1.25 ns against the AXI clock | in the top's SDC; sign-off's constrained check passes | S-top3 |
| Modes | functional and scan shift | both signed off at the lane; top: both met in flat timing on V7, sign-off above | S10, flat V7, S-top6 |
| SLVT share | at most 32% | lane 18.3% of placed instances, top 9.8% | L3, T1 |
| Starting utilization, partition | 50% | 50.0% | L3 |
| Channels between partitions | at most 10 um | 9.99 um between rows, 9.98 um between columns | `make top-check-floorplan` |
| Keep-out | about 5% of the outline | 103.73 um square, 5.00% | `make top-check-floorplan` |
| Static drop, partition | 1% (its share of 3%) | 0.97% with the VIA45 arrays at the macros (S9, S10; 0.82% in S3 to S7) | S10 |
| Static drop, top | 2% (its share of 3%) | sign-off reads 2.61% on VDD and 2.52% on VSS with each partition joined at one node (open, a row of the command in `signoff/pending`); the project's own check with each partition's 80.6 mW drawn at its feed crossings reads 0.61% and 0.59% on V4's final database, and failed on V7's, where ngspice passed its 600 s limit with the machine loaded | S-top6; `make top-check-drop` on V7 and V4 |
| Updates a lane a cycle | 4 | 4.0 at both levels | bench |
| Dropped updates | 0 | 0 | bench |
| Update latency after the survivor exit | at most 6 cycles | 4 | `tests/lane_latency.sh` |
| Withdrawn macro in any netlist | none | none | `make check-withdrawn` |
| Reset at power-up | every register reset before use | the top's testbench from a random initial state passes at 8 of 8 seeds since commit 0791f91 (4 of 8 before); sign-off's gate simulation passes on V5 and V7 (14 of 14) and failed on V3 | `tests/top_power_up.sh`, S-top5, S-top6 |
| Scan shift through every chain | every chain flushes | lane 8 of 8 on the final netlists of S3 and S5; top 36 of 36 on V7's placed and final netlists (72 of 72) | `tests/scan_shift.sh` |
| Flat timing across the hierarchy | met | 12 of 12 mode and corner checks pass on V7 (setup +6.8 ps at SS, hold +9.5 ps in shift at FF); 11 of 12 on V4 and V3, 8 on V1 | `tests/flat_timing.sh`, V7 |
| DRC, LVS of the lane | clean | clean, no marker beyond a stock block's, in the lane's own sampled DRC | S3 to S10 |
| DRC, LVS of the top | clean | V7: 0 router markers (D9, E7); routing rules and the traced wires pass; DRC reads 759 M4.W.3 findings, all on the partition's macro vias, whose M4 shapes the power grid generator still draws 96 nm tall with the kit's VIA45 (open, needs the partition rebuilt); LVS the n-well taps, a row of the command (the project's wells check passes on V7: 0 of 6,074 islands untapped) | S-top6, S-top5 |
| Clock slew and port-register skew | 60 ps at TT; 5% of the period | every clock item passes on V5 and on V8; on V7 all but one register clock pin (the reset synchronizer's output stage, 187 ps at TT, above), with port-register skew passing (V4: 234 of 7,243 register clock pins over 60 ps, one port register 72.4 ps late) | S-top5, S-top6, S-top7 |
| Lane size | about 26,000 cells | 47,148 synthesized; planned size corrected to 48,000 | L3 |
| Top size | about 14,000 cells | 18,576 synthesized at RTL 0791f91 (R17; 18,528 at aabc611, 17,771 at T1) | R17 |
| Outline | 3:1 | 803.58 x 267.86 um, 215,247 um2 | `make top-check-floorplan` |

Macro timing and power rest on the macro's typical-only abstract view, so
those figures are estimates. The lane's sign-off power is 80.6 mW on the
workload (S3), against the 34 mW planned.

## Status

The RTL was frozen at commit 91c109d, with the outline that the lane's 50%
starting utilization sets, 803.58 x 267.86 um (215,247 um2). The top's RTL
changed twice since, as the specification's RTL freeze section lists with
the reports that called for each change: at commit aabc611 (a register
stage per partition column for the core reset, the read request and the
returned words, and the result store's read in two registered levels), and
at commit 0791f91 (the partitions' reset also taken straight from the
synchronizer, so that they are reset at power-up).

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the
rebank note (`doc/rebank.rst`) and the integration notes
(`doc/integration.rst`); the RTL of both levels; the reference model, the
generated cases and both self-checking testbenches, whose coverage and
mutants the sign-off command judges in CI; the lane's flow to GDS, its
post-route repair stage, its views and its sign-off (open only on the
command's own row, S10); the top's flow to GDS with a three-round ECO stage
on the extracted layout; on V7, the top's timing, slew and clock items in
sign-off (S-top6), flat timing at every corner and mode, the scan shift
through all 36 chains of the final netlist, the gate simulation, the
routing rules and the traced wires; the project's own checks that stand in
for two sign-off items that cannot judge a partition at the top, static
drop (`make top-check-drop`) and n-well taps (`make top-check-wells`,
PASS on V7); the top's floorplan check in CI.

Open:

- the lane's mutant bar, a row of the command's own in `signoff/pending`:
  25 or 26 of 30 caught (bar 26), as its bounded proof decides survivor 31
  or runs out of time (S9, S10 and a run of the group alone);
- the top's DRC: 759 M4.W.3 findings on the partition's macro vias, whose
  M4 shapes the power grid generator draws 96 nm tall even with the kit's
  VIA45 (S8's partition, S-top5 and S-top6). The partition's macro grid
  must draw them at an odd multiple of the minimum width, and both levels
  be built again;
- static drop at the top and n-well taps, rows of the command; the
  project's drop check timed out in ngspice (600 s) on V7 with the machine
  loaded, and passed on V4's final database (0.61% and 0.59%);
- the partition's timing views against flat timing on V7: the worst of
  each class agrees or is pessimistic, but single pins read 0.9 to 4.5 ps
  better in the view than flat, and `u_lane7/rst_n` setup 42.7 ps better
  at SS (9 of 10 items of `scripts/check_abstract_timing.sh` fail, listed);
- V7's last stages were run by hand from the scripts of their commits,
  with stage stamps written for databases that those scripts give, and its
  first stages used the flow constraints before commit 43bf120; a full
  `make signoff` from a clean checkout at one commit has not been
  completed;
- the model check of a 1+0.9D target whose rounding gives two symbol pairs
  the same level (listed in `signoff/pending`).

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
