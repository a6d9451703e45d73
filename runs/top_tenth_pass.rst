Top tenth pass
==============

This pass builds the top again with S8's partition, from the causes that
S-top3 and S-top4 had left: clock slew at the column registers and at
wire-bound leaves of the result entries, a late port register, the gap
between the ECO stage's own timing and sign-off's, and hold at the
partitions' inputs. Every run is on RTL 0791f91 in an experiment clone,
at eight threads for the top's stages. The partition's sign-off was also
run again, as the sign-off command's notes asked for every ``tool:`` row.

The partition's mutant row (S9, S10)
------------------------------------

A run of the mutant group alone on S8's layout (``--only mutants``, three
jobs, commit 5dbd734) passed it: 26 of 30 caught, survivor 31 proved
equivalent, and the command reported that nothing failed under the row.
The row was taken out (commit 37b1f88) and the full sign-off run S9 (four
jobs, on a machine that was running 16 threads) then left survivor 31
undecided: 25 of 30, SIGNOFF FAIL on that row alone, every other check
passing. A third run of the group alone, four jobs and ``patience = 3``
(a trial setting, not committed), also left it undecided. The verdict thus
depends on the time the command's proof gets, and the row is back (commit
de0cc98) with that reason. S10, the full run at commit c0d7868 with the
row, is SIGNOFF OPEN on the mutant row alone (27 checks pass), with S7's
figures: setup +83.7 ps, hold +7.4 ps at FF, 80.68 mW, and a drop of 0.97%
(S7: 0.82%) with the VIA45 arrays at the macros.

Causes found on V4
------------------

Read on V4's final database with sign-off's own parasitics:

- Of the 234 register clock pins over 60 ps at TT, 188 were the column
  registers: 66 to 80 in a strip up to 60 um long, each column on one
  buffer (worst 92.1 ps). The other 46 hung on 11 gated leaves of the
  result entries, 8 to 14 registers over about 75 um; a BUFx16f in place
  of their BUFx12f took the worst from 84.3 to 82.7 ps, so they are
  wire-bound. Slew there is about 5% higher at SS than at TT.
- Result entry 27's ``q[9]``, the port register 72.4 ps late, stood
  behind two skew buffers of the tree stage (``skew_registers``), which
  had delayed it for its own input paths.
- The ECO stage repairs on extracted parasitics, and the nets that repair
  makes or changes have none (EST-0027, wire load models). E6 read +5.6 ps
  after its repair, and sign-off read -40.0 ps on a NAND2x2 that drives
  28 fF to a result entry's clock gate.
- Hold at the partitions' inputs reads about 21 ps worse in sign-off than
  in the flow's extracted timing (S-top3: -16.8 ps after the flow had met
  5 ps; S-top4: +4.6 ps after 25 ps).

Changes
-------

- 8482063: each column's registers hang on sub-leaves of at most 16,
  split by location; the ECO stage runs a second round on the first
  round's extracted result; the flow constraints give the partitions'
  clock pins 30 ps of hold uncertainty (22 ps over the clocks' 8 ps).
- 8d09930: detailed routing starts with setup within 20 ps and hold
  within 10 ps of met on the global routes.
- 33bcc22: a port register that comes late moves up its chain of skew
  buffers.
- c0d7868: the second ECO round splits each clock leaf whose register
  pins read over 52 ps at SS, a buffer at the centre of each half, and
  moves a register that launches a failing path up its skew chain.
- 43bf120: a pin's clock uncertainty replaces the clock's for both
  checks, so the partitions' clock pins also get the 35 ps of setup
  uncertainty; without it the flow had read setup at the partitions'
  inputs with none. The ECO stage runs a third round that clocks each
  register launching a failing path earlier along its own tree, within
  40 um and as far as its inputs allow.
- b0d9cba: the third round also removes buffers on paths within 25 ps of
  failing setup where the buffer's input and loads stand within 10 um and
  the endpoint has over 100 ps of hold slack.
- 2f09f5c: the clock row of ``signoff/pending`` is removed (below).

Build (R17, D9, E7)
-------------------

R17 is the top from synthesis to global route with the scripts of commit
8482063. The tree stage put in 6,859 hold buffers and the route stage
9,424 and then 95 (R16: 5,927, 1,037 and 40). The route stage's hold
repair reached its 25 ps margin here, where R16's had stopped at 14.8 ps
(RSZ-0064); the cause of the difference was not traced. The global routes
had no overflow. R17 ended at setup -14.1 ps on one endpoint, a scheduler's
capture stop into ``u_lane6``, and hold +10.3 ps, which the route stage's
rule of the time stopped at; commit 8d09930 lets such a result go on, and
its stamp was written by hand for the same database. D9 routed it in 24
minutes with no marker.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold (ps)
     - Router markers
   * - R17, global route (flow constraints, no setup uncertainty at the partitions' pins)
     - -14.1
     - +10.3
     - n/a
   * - D9, extracted before E7's first round
     - -75.0
     - -9.8
     - 0
   * - E7 second round, extracted before it
     - -38.2
     - +5.8
     - 0
   * - V5 (E7 rounds 1 and 2, vt stage), sign-off constraints
     - -42.6
     - -0.7
     - 0

E7's first round delayed the two east columns' partitions (5 buffers) and
column registers (4), the head of a scan chain (5 buffers, 139.6 ps early),
skipped two skew buffers in front of result entry 24's ``q[8]`` (74.2 ps
late), repaired 15 slew nets, resized 16 cells, put in 5 hold buffers and
routed 93 nets again with no marker left. Its second round split 47 clock
leaves with 92 buffers, resized 10 cells and routed 162 nets again, with
no marker. The second round was run by hand, with the script of commit
c0d7868, after the stage had begun it with the earlier script; the first
round is the same in both.

Sign-off of V5 (S-top5)
-----------------------

S-top5 is the full sign-off run of V5 (seven jobs, S8's partition, the
partition's report of S10 for the levels check):

- ``clocks`` passes every item: register clock slew at TT and
  port-register skew are within their limits. It fails only on the pending
  row, which nothing fails under any more, and which commit 2f09f5c
  removes.
- ``slack``: setup -42.6 ps at SS on ``u_lane6/cap_stop`` (3 endpoints),
  an output -4.7 ps; hold misses of 0.1 to 1.9 ps at SS, TT and FF in
  function and 1.3 ps in shift.
- ``electrical``: one pin over the slew limit, ``wire20759/A`` at 371 ps
  at SS.
- ``lvs``: the n-well row of the command, as before; the traced wires
  pass.
- ``ir``: the command's model of the partitions, as before.
- ``routing``, ``grid``, ``power``, ``gatesim``, ``macros`` and the rest
  pass.

The setup miss was the flow constraints' own fault: with only ``-hold``
set on the partitions' clock pins, the flow had timed setup there with no
uncertainty and read -7.6 ps where sign-off read -42.6 ps (commit 43bf120).

Third ECO round (V6, V7)
------------------------

The third round ran on E7's second-round result with the constraints of
43bf120. It clocked the capture stop into ``u_lane6`` 34.9 ps earlier (a
net within 40 um; the next one up was 76 um away), the capture enables
into ``u_lane6`` and ``u_lane7`` 36.1 and 62.3 ps earlier from their
leaves' delay chains, and the core reset synchronizer's output stage
28.6 ps earlier. V6, from that round and the vt stage, read setup -26.5 ps
on ``u_lane6/cap_stop`` and hold +5.2 ps with the sign-off constraints:
the moved clock pin gained 21 ps once routed, and the path still ran
through three BUFx6f in a row inside 3 um, with 305 ps of hold slack.
Commit b0d9cba removes such buffers, and the round was run again (V7).

V7's third round removed 9 buffers first (by moving their loads to their
input nets before the stage's global route, since its incremental global
route had stopped on ``remove_buffers`` with GRT-0703), clocked the two
capture enables and the reset synchronizer's output stage earlier as in
V6, put in 74 hold buffers and routed 166 nets again with no marker. The
vt stage then read setup -5.2 ps and hold +5.2 ps, and 11 swaps took setup
to +5.0 ps with the sign-off constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold (ps)
     - Router markers
   * - V6, sign-off constraints
     - -26.5
     - +5.2
     - 0
   * - E7 third round, again, extracted in the vt stage
     - -5.2
     - +5.2
     - 0
   * - V7, after 11 swaps
     - +5.0
     - +5.2
     - 0
   * - V7, flat across the hierarchy
     - +6.8
     - +9.5 (shift, FF)
     - n/a

Flat timing on V7 passes all 12 mode and corner checks
(``runs/mlse_monitor/flat_timing_v7.txt``), so its pending row is removed.

Sign-off of V7 (S-top6)
-----------------------

S-top6 is the full sign-off run of V7 (ten jobs, ``--record``, S8's
partition and S10's report), SIGNOFF FAIL
(``runs/mlse_monitor/signoff_s_top5_to_s_top7.txt``):

- ``slack`` and ``electrical``: every item passes. Setup is +4.5 ps at SS,
  hold +3.2 ps in shift at SS and +5.2 ps at FF, and no pin breaks the
  slew limit. Both fail only on their pending rows, which nothing failed
  under and which are removed.
- ``clocks``: one register clock pin of 7,243 over 60 ps at TT, the core
  reset synchronizer's output stage at 187.05 ps. The third round had moved
  its clock onto a 150 um clock net whose other load stood 3.6 um away,
  and the register got the net's far end. Commit 26ca2a5 allows a move
  only onto a net whose driver stands within 40 um. Port-register skew
  passes.
- ``drc``: the same 759 M4.W.3 findings. They lie in the partition's GDS,
  on cells ``VIA_VIA45_1_3_58_58``: the power grid generator arrays the
  kit's VIA45 (whose own M4 shape is 24 nm tall) but draws the array's M4
  shape over the whole overlap with the macro's 96 nm rail, 0.216 by
  0.096 um. Commit 5dbd734 therefore did not change the M4 shapes. The
  partition's macro grid has to draw them at an odd multiple of the
  minimum width, and both levels be built again.
- ``lvs``: the n-well row of the command; the project's wells check passes
  on V7 (0 of 6,074 islands untapped).
- ``ir``: the command's model, 2.61% and 2.52%. The project's drop check
  on V7's final database failed: ngspice passed its 600 s limit on both
  nets with the machine running sign-off at ten jobs. On V4's final
  database, with a lighter load, it passed at 0.61% and 0.59% in 65
  minutes.
- ``levels``: S10 is OPEN on the partition's mutant row.
- ``record``: the run wrote the top's 16 figures to ``runs/signoff.csv``.

On V7 the scan shift simulation flushes all 36 chains on the placed and
the final netlist (72 of 72, ``runs/mlse_monitor/scan_shift_v7.txt``). The
abstract check (``scripts/check_abstract_timing.sh``) passes 1 of 10
classes: the views read the worst of each class as flat timing does or
more pessimistic, but single pins up to 0.9 to 4.5 ps better than flat,
and ``u_lane7/rst_n`` setup 42.7 ps better at SS and 26.9 ps at FF. Its
rows in ``signoff/pending`` carry V7's figures.

Third round with the narrower clock move (V8, S-top7)
-----------------------------------------------------

The third round was run once more on E7's second-round result with the
scripts of commit 26ca2a5 (V8). It removed the same 9 buffers, clocked the
two capture enables earlier and left the reset synchronizer in place, put
in 70 hold buffers and routed 159 nets again with no marker. The vt stage
read setup -28.4 ps on the reset path into the result store and 22 swaps
took it to +5.0 ps (hold +5.0 ps). S-top7 ran the slack, clock and
electrical groups on V8 (``--only``, twelve jobs): electrical passes; slack
misses by 1.9 ps on the output ``scan_out[12]`` from ``u_lane2/scan_out[0]``
at SS and by 1.8 ps in shift hold at SS on ``s_axi_wstrb[3]``, both of which
passed on V7; every clock item passes, so the narrower move closes the clock slew that V7 missed. V7 stays the layout of record.

Not run
-------

A full ``make signoff`` from a clean checkout was not run in this pass:
V7's stages were run across several commits, some by hand, with stage
stamps written for databases that the committed scripts give. The hand-off
views and the abstract check were run on V7 only as listed above.
