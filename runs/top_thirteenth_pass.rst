Top thirteenth pass
===================

This pass gives the result store's core reset a register stage of its own
and runs ``make signoff`` again from an empty build folder on this machine
(MS6), at commit e66e86a.

The result store's reset
------------------------

V11 missed setup by 12.1 ps at SS on bit 18 of the result entries (see the
twelfth pass). The path started at the core reset synchronizer's second
stage, which the tree stage places in the middle channel between the
partition rows, halfway between the west and east partition pins, because
it masks every ``lane_ready`` port and feeds the column stages. From there
the reset went round the keep-out into the band and fanned out to the
clock gate enables and the data mux of all 128 entries within one cycle.

Commit e66e86a adds a register ``store_rst_n`` between the synchronizer and
the result store. The place stage puts it at the centroid of the store's
entries (``place_store_reset``), so that the path from the middle channel
ends at one register with a whole period, and the broadcast starts beside
the entries. The store now enters and leaves reset one core edge after the
rest of the core logic. An assertion (``store_reset_write``) holds that no
result is written on the store's last reset edge. The change was read
against the specification before it was built (design review, findings W1
to W10), and the top's bench, coverage and mutant groups of the sign-off
command, ``tests/top_power_up.sh`` (8 of 8 seeds) and
``tests/top_four_state.sh`` (9 of 9) pass on it.

MS6
---

MS6 is ``make signoff`` in a clean clone of a77e7a5 with an empty build
folder on a new machine, started at 20:40 UTC. While the partition was in
detailed routing, the clone moved to e66e86a, which changes only the top's
RTL, its place stage and documents, so every stage ran at e66e86a's
scripts.

The partition equals MS2 to MS5 to the last figure, although the machine
is new. S17, its sign-off run in MS6, is SIGNOFF PASS (28 checks): setup
+49.85 ps, hold +8.7 ps, 80.664 mW, 7,406.2 um2 of cells. Its views took
80 minutes at four threads.

The top of MS6 (V12) took 123 minutes from synthesis to the hand-off views
at eight threads, 70 of them in the ECO stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - ECO round 1, before
     - -127.1
     - -14.3
     - extracted detailed routes
   * - ECO round 2, before
     - -30.8
     - +0.3
     - 12 clock leaves split by 18 buffers in this round
   * - ECO round 3, before
     - -23.7
     - -9.3
     - ``store_rst_n`` clocked 58.5 ps earlier in this round
   * - ECO round 4, before
     - +6.4
     - +1.1
     - 17 drivers resized for slew, 5 pins left over 304 ps whose driver
       has no larger size
   * - vt stage
     - +6.2
     - +5.0
     - no swap needed
   * - final (flow report)
     - +6.2
     - +6.0
     - SS and FF, extracted; shift mode hold +6.0

Before the third round the worst paths ran from ``store_rst_n`` into the
result entries (-23.7 ps). The place stage had put the register at the
centroid of the entries, which all stood south of the keep-out, but the
data-mux gate of each entry bit stood north of it beside the readout
engine, so the reset went round the keep-out twice. The register had also
been clocked 105 ps late by the tree stage's skew buffers, since at
placement its input from the synchronizer missed and its outputs had slack.
Its input had 417 ps to spare on the routed layout, and the third round
clocked it 58.5 ps earlier along its tree, which closed these paths. The
worst setup path of V12 is now the readout engine's threshold copy.
Excerpt: ``runs/mlse_monitor/final_timing_v12.txt``; layout picture:
``runs/mlse_monitor/final_layout_ms6.png``.

Sign-off and the project's checks
---------------------------------

MS6 ran every step of ``make signoff`` and counted 16 passed, 0 failed, in
about four and a half hours.

S-top9, the top's sign-off run on V12 (seven jobs, ``--record``), reads
SIGNOFF OPEN: 27 checks pass, and the two rows of the command's own stay
open with the same figures as S-top8 on V10. Static drop reads 2.61% on
VDD at ``u_lane6`` and 2.52% on VSS at ``u_lane7`` against 2%, and the
n-well check 3,224 wells without a tap, all inside the partitions.

.. list-table::
   :header-rows: 1

   * - Item
     - S-top8 (V10)
     - S-top9 (V12)
   * - Setup, functional, SS
     - +10.3 ps
     - +6.2 ps
   * - Hold, functional, FF
     - +5.4 ps
     - +6.0 ps
   * - Worst slew, SS
     - 349.3 ps, fails
     - 317.6 ps
   * - Register clock slew, TT
     - 49.3 ps
     - 46.6 ps
   * - Port-register skew, SS, ``clk`` and ``axi_clk``
     - 35.6 ps, 25.0 ps
     - 62.497 ps, 78.5 ps
   * - Top power, workload, TT
     - 652.1 mW
     - 651.4 mW
   * - Verdict
     - FAIL (slew), drop and n-wells open
     - OPEN, drop and n-wells open

Two margins are thin. The port-register skew in ``clk`` is 3 fs under its
limit of 62.5 ps: the late register is the core reset synchronizer's second
stage (810.2 ps against the mean of 747.7 ps), which the tree stage places
in the middle channel. The worst slew, on
``wire11726/A``, is 2.4 ps under 320 ps, and the ECO stage's fourth round
left 5 pins over 304 ps whose driver had no larger size.

The project's checks on V12: flat timing passes 12 of 12 mode and corner
checks (setup +6.2 ps at SS, hold +6.0 ps at FF), the partition's views
pass the check against flat timing in 10 of 10 classes, the drop check
with each partition's current drawn at its fed crossings reads 0.55% on
VDD and 0.64% on VSS, the n-well check finds 0 of 6,074 islands untapped,
and the scan shift flushes the partition's 8 chains and the top's 36
chains on the placed and final netlists (72 of 72). SLVT is 5.2% of the
top's instances, and no netlist of 159 files names the withdrawn macro.
Excerpts: ``runs/mlse_monitor/signoff_ms6.txt`` and
``runs/mlse_lane/signoff_ms6.txt``.

Release runs
------------

Both release runs ran on MS6's layouts at commit e66e86a, side by side
after ``make signoff`` ended, with ``--release``:

- S-rel5, the partition, four jobs: SIGNOFF FAIL on the mutant row alone
  (25 of 30, two survivors proved equivalent), 28 checks pass. As S-rel3
  and S-rel4 showed, the command's bounded proof decides the third
  equivalent survivor in some runs and not in others, and a release run
  admits no open row.
- S-rel-top1, the top, seven jobs: SIGNOFF FAIL on ir and lvs (the two open
  rows, with S-top9's figures) and on levels, which reads S-rel5's verdict.
  The other 27 checks pass, DRC included.

What is left
------------

- The command's own rows at the top: static drop and n-well taps. They hold
  the top at SIGNOFF OPEN and fail its release run.
- The partition's mutant row, which fails its release run in some runs.
- Release 1.0, which waits for both.
- Two thin margins on V12: port-register skew in ``clk`` (62.497 ps against
  62.5 ps) and the worst slew (317.6 ps against 320 ps).
