Top fifteenth pass
==================

This pass changes documents and tests only. It runs ``make signoff`` again
(MS8) at commit 6104fa5 from an empty build folder on a new machine, and
reads the skew between the two clock pins that the top's crossings allow.

MS8
---

MS8 is ``make signoff`` in a clean clone of 6104fa5 with an empty build
folder, started at 17:35 UTC at eight threads. Its RTL and scripts are those
of MS7 (b2fc811).

The partition's stages equal MS7's. Its sign-off run S19 (six jobs, beside
the top's layout stages, ``--record``) reads SIGNOFF OPEN: 27 checks pass
with S18's figures (setup +49.85 ps, hold +8.7 ps, 80.664 mW, cell area
7,406.2 um2, drop 0.966%), and the mutant row is open at 25 of 30, with two
survivors proved equivalent. S18 proved three and read 26 of 30. The row is
the command's own in ``signoff/pending``, as its bounded proof decides one
more survivor in some runs and not in others.

The top of MS8 (V14) repeats V13's stage figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - V13 setup, hold (ps)
     - V14 setup, hold (ps)
   * - Global route
     - -21.8, +10.2
     - -21.8, +10.2
   * - ECO round 1, before
     - -127.1, -14.3
     - -127.1, -14.3
   * - ECO round 2, before
     - -38.9, +0.3
     - -38.9, +0.3
   * - ECO round 3, before
     - -23.6, -9.1
     - -23.6, -9.1
   * - ECO round 4, before
     - +9.7, +3.9
     - +9.7, +3.9
   * - Final (flow's report)
     - +9.6, +5.6
     - +9.6, +5.6

The ECO stage's fourth round again gave 18 drivers a larger size and left
three pins over its 304 ps slew margin (``wire11726/A``, ``_20578_/B2``,
``_20609_/B2``). The vt stage swapped no cell.

S-top11, the top's sign-off run on V14 (seven jobs, ``--record``), reads
SIGNOFF OPEN with 27 checks passed. Its figures equal S-top10's: setup
+9.6 ps at SS, hold +5.6 ps at FF, shift hold +11.5 ps, port-register skew
25.4 ps in ``clk`` and 44.8 ps in ``axi_clk``, register clock slew 46.6 ps at
TT, worst slew 317.6 ps at ``wire11726/A`` against 320 ps, DRC clean in its
sampled windows, n-wells 0 untapped, power 651.4 mW. Two rows are open: the
command's drop row in ``signoff/pending`` (2.61% on VDD, 2.52% on VSS, as in
S-top10), and the levels row, which reads the partition's report and is open
because S19 is (the command counts it as listed at the partition's level).
S-top10 had passed levels on S18.
MS8 counted 16 steps passed and 0 failed, in about 5 hours 13 minutes: the
partition to its views 98 minutes, the top's layout and hand-off 142
minutes, the top's sign-off run 78 minutes. The project's checks read as in
MS7 (flat timing 12 of 12, scan shift 8 of 8 and 72 of 72, drop check, n-well
check, LEF, hand-off, tests 8 of 8 with the reference model's listed miss); the
withdrawn-macro check read 158 files.

Crossings between the clocks
----------------------------

The integration notes give the skew between ``s_axi_aclk`` and ``clk`` at the
pins that the crossings allow. The sign-off run lists the worst path of each
endpoint (one per endpoint, with its startpoint), and two of the crossings'
worst paths lie behind a worse path of one clock at their endpoints: the
setup from ``axi_clk`` to ``clk`` at SS ends at
``u_readout_engine.issue_count[2]``, whose worst path runs from ``clk`` at
+9.6 ps, and the hold from ``clk`` to ``axi_clk`` at FF reads 24.4 ps by clock
pair against 30.0 ps among the endpoints whose worst path crosses. Commit
ee4e40a therefore adds a report by clock pair to the flat timing check. It
was run by hand on MS8's final netlists and parasitics
(``runs/mlse_monitor/clock_crossings_v14.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, clk to axi_clk
     - Hold, clk to axi_clk
     - Setup, axi_clk to clk
     - Hold, axi_clk to clk
   * - SS
     - 59.1
     - 49.3
     - 11.2
     - 103.0
   * - FF
     - 221.2
     - 24.4
     - 446.6
     - 12.8

Slack in ps. ``s_axi_aclk`` may therefore come 12.8 ps early (FF) and
11.2 ps late (SS) at the pins, beyond the constraints' uncertainty.

Update latency at three and six engines
---------------------------------------

``tests/lane_engines.sh`` at commit e03af0a measures the update latency
with the latency bench at both counts: 4 cycles at three engines (9,600
exits, all matched) and at six (12,800). The new row failed, as it should,
when given the lane bench's workload logs, which carry no latency figure at
those counts, and the latency bench failed with its exit probe held low and
with a limit of 3 cycles.
