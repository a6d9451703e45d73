Top second pass
===============

The first pass of the top stopped in global routing (runs G1 to G4 in
``top_route.rst``). Placement had packed the east edge of the band and the
15 um strip between the keep-out and column 1, and repair had put buffers on
straight lines across the keep-out. The runs below were made on the lane
views of S3. T4 to G7 ran the stage scripts from a scratch folder with four
to eight threads, and their changes were then committed; the release run
rebuilt everything from a clean checkout with eight threads, and F1, F2 and
N1 started from its databases.

Placement (T4)
--------------

Placement is now routability driven at a target density of 0.35, the strip
is left out of the band region, cells that global placement leaves inside
the keep-out are moved to its nearest edge, and every net that crosses the
keep-out gets a detour buffer at a corner before repair rather than after
the tree. A global route of the placed database converged in 7 extra
iterations (2.5 minutes), where the first pass had not converged in 15::

    M2             2322038        390556           16.82%             0 /  0 /  0
    M3             2656738        400733           15.08%             0 /  0 /  0
    Total         17659384       1426019            8.08%             0 /  0 /  0

Cells inside the keep-out after repair fell from 1,144 to none, and in the
strip from 5,000 to 2,725. The band west of the keep-out stayed almost
empty, since six of the eight partitions pull the logic east.

.. image:: mlse_monitor/place_layout_t4.png

Clock tree and global route (G5, G6, G7)
----------------------------------------

G5 ran the first pass's tree and route stages on T4. Global routing
converged with no overflow, and the route stage stopped at its gate with
setup -142.6 ps and hold -43.6 ps on the global routes. The setup path was
the reset mask of ``lane_ready[7]``: the top's own reset tree starts in the
band, so the mask reached the far column about 600 um from the reset
synchronizer, which stands in the middle channel::

    u_core_reset_sync.stage[1]$_DFF_PN0_/QN   835.5
    _15721_/Y (INVx11)                      1129.7
    _26236_/Y (AND2x6)                      1622.1
    lane_ready[7] (out)                     1678.1   slack -142.6

G6 takes the mask from the partitions' copy of the reset in the middle
channel, sets the library's 320 ps slew limit on every net in the flow
constraints (the partition view has none on its pins, and ``u_lane6/cap_stop``
had reached 887 ps), buffers long wires at 150 um in the route stage, and
repairs hold on the global routes. Setup repair there first removed six
buffers and left the path to ``u_lane6/cap_stop`` at -1,292 ps, so buffer
removal is now switched off after placement. G6 ended at setup
-39.4 ps (``cap_stop`` of ``u_lane6``, about 410 um from its register in the
band) and hold +4.6 ps, with no overflow.

G7 places the 22 registers that alone drive a partition's ``cap_clear``,
``cap_stop`` or ``rd_req`` beside the partition's pin, so that the long wire
moves to the register's input, which has the whole period. Setup on the
global routes came to -4.1 ps (TNS -4.9 ps) and hold to +3.2 ps.

Detailed route of G6 (R5 of the top)
------------------------------------

The detailed router's first pass on G6 ended with 46,206 markers, nearly all
on M2 to M4 in the band (shorts 4,599 on M2 and 5,954 on M3, end-of-line
keep-outs 6,339 on M2), and the run was stopped in its second pass after 32
minutes. The global route had been run with no layer adjustment, so it
promised tracks that the detailed router could not use. A global route of
G7's database with the kit's usual adjustment of 0.25 did not converge in 10
extra iterations and left an overflow of 4,490 on 3,490 gcells, 2,571 of
them in the strip and the keep-out corner beside it (x 280 to 360 um, y 80
to 120 um),
where lane 2's read data pins face the strip.

From these runs, placement now also keeps the strip free of cells by a
placement blockage (repair buffers had filled it), spreads the band at a
target density of 0.3 (bins of 20 um north-east of the keep-out held up to
60% at 0.35), and the global route keeps back 0.25 on every layer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup on global routes (ps)
     - Hold on global routes (ps)
   * - T4
     - placement as above, no tree
     - 0
     - not timed
     - not timed
   * - G5
     - T4 with the first pass's tree and route
     - 0
     - -142.6
     - -43.6
   * - G6
     - reset mask, slew limit, hold repair on the global routes
     - 0
     - -39.4
     - +4.6
   * - G7
     - G6 with interface registers beside the partition pins
     - 0 (4,490 at adjustment 0.25)
     - -4.1
     - +3.2

Release run (T5, C6 and G8 of the top)
--------------------------------------

The release run rebuilt both levels from a clean checkout with eight
threads. The lane's flow and sign-off (run S4, scripts of commit 1578ab2)
gave SIGNOFF OPEN on the mutant row alone, with setup +43.044 ps, hold
+7.511 ps, drop 0.820% and power 80.595 mW, the same as S3 to the last
digit, in 98 minutes.

The top's stages ran on the lane views of S4 with the scripts of commit
42fecdc. Three earlier starts had stopped on script faults and are not
recorded as runs: the last legalization of placement found two repair
buffers inside the strip (DPL-0036), the strip's blockage covered the end
caps of its rows (DPL-0033), and after the tree the legalizer could not
place nine of the register file's clock gates (DPL-0036), with 142 cells
then standing inside the keep-out or the strip. Each stage that
legalizes now first moves such cells out to the nearest edge with rows. A
fourth start was stopped because the placer's routability mode, with the
strip blocked, had not ended after 22 of its iterations.

Placement (T5) spread the band wider than T4: the fullest 20 um bin holds
40% of its area in cells, against 60% in T4, and the strip holds none. It
placed 24 registers beside their partition pins and moved 1,514 cells out of
the keep-out and the strip before repair. Setup at SS on placement
parasitics was -170.4 ps.

.. image:: mlse_monitor/place_layout.png

The tree stage (C6) moved 142 cells out of the keep-out and the strip
after the tree was built. Setup repair after the tree reached +1.1 ps, and the hold round
that followed added 3,795 buffers and left setup at -168.4 ps (TNS
-2,783 ps), on the paths from the partitions' ``rd_valid`` to the readout
engine's ``receive_count``, with hold at -2.0 ps. The same loss after the
hold round was seen in C5, and G7's route stage had recovered it to -4.1 ps.

Global routing of C6 at the layer adjustment of 0.25 (G8) had not converged
after 20 extra iterations (45 minutes, 2.5 minutes an iteration at the end)
and was still running when this record was written. A copy of the stage
that stops after 15 extra iterations (F1) showed where::

    M2             1671305        486394           29.10%             6 /  0 / 595
    M3             1931525        571486           29.59%             1 /  6 / 590
    M6             2258377        150289            6.65%             6 /  0 / 1234
    Total         12502398       1997551           15.98%            19 / 15 / 3274

The router's congestion report lists 2,114 gcells with an overflow of
3,107 between them. Of that, 2,768 lies within 80 um south and south-west
of the keep-out's south-east corner (x 280 to 360 um, y 40 to 120 um), and
1,294 on gcells with no capacity, inside the keep-out
corner or over lane 2. That is where lane 2's 68 read data pins face the
strip (y 82 to 114 um) and where every net from the south half of the band
to columns 1 to 3 turns east. East of x = 335 um these nets can only use M6
for their horizontal runs, over partitions whose supply joins the top's M8
straps by stacked vias every 4 um along each strap row, which take about a
third of M6's tracks there.

A second global route of C6's database with 0.25 kept back on M2 to M5
and 0.10 on M6 and M7, which carry no cell pins (F2, 15 extra iterations,
18 minutes), left less but still some overflow, most of it on M6 and in
the same place (882 of the 1,079 on the 868 gcells of its congestion
report lie within x 280 to 360 um, y 40 to 120 um)::

    M2             1671752        438694           26.24%             5 /  0 / 162
    M3             1931525        503542           26.07%             0 /  7 / 169
    M6             2575198        175247            6.81%             4 /  0 / 728
    Total         13968459       1902392           13.62%            13 / 11 / 1231

A third trial (N1) rebuilt the power grid, placement and tree with M8
straps of 0.6 um instead of 1.8 um, at the same centres (so the partition's
feed rows are unchanged). Placement and the tree came out as in C6 (setup
-168.4 ps after the tree). Its tree database was then routed by the global
router alone, with F2's adjustments and 15 extra iterations, but without
timing data, so that no net was routed as critical; the overflow came to
803, 251 of it on M6, in 13 minutes::

    M3             1931525        485055           25.11%             0 /  6 / 161
    M6             2702425        192688            7.13%             3 /  0 / 251
    Total         14156446       1858155           13.13%            12 / 11 / 803

A fourth run (F3) routed C6's database, with the 1.8 um straps, at F2's
adjustments for 25 extra iterations through the route stage's own script,
and left 445, 240 of it on M6, after 49 minutes::

    M3             1931525        566863           29.35%             0 /  2 / 56
    M6             2575198        188495            7.32%             3 /  0 / 240
    Total         13968012       2139651           15.32%             6 /  6 / 445

An earlier version of this record gave F3's figures as N1's. N1 and F2 differ
in the timing data as well as in the straps, so the straps' share of the
fall from 1,231 to 803 is not known.

N1's overflow still lies south of the keep-out's south-east corner (700 of
the 772 on the 595 gcells of its report within x 280 to 360 um, y 40 to
120 um). The floorplan drop stage on N1's grid gave 1.23% on VDD and
1.15% on VSS, within the top's 2% share, against 0.85% and 0.78% with
1.8 um straps (planned power, an estimate). The narrower straps are in the
flow from the commit that follows this record, and they have not yet run
through the flow's own stages from a clean checkout.

So the top has no detailed route, final database, GDS or sign-off run in
this pass. The next pass routes with the narrower M8 straps, and tries a
pin plan of the partition that
keeps the read data and configuration pins of column 1 out of the
keep-out's height (the window from 47 to 77 um above the partition's south
edge serves both rows), each judged on the global route.

The final stage's scripts had never run. As a check of the scripts alone,
``final.tcl``, the GDS merge and ``images.tcl`` were run on G7's database
before detailed routing: filler placement and the netlist passed, the
extraction found no wires (as expected), and the merge wrote a 219 MB GDS
with the partitions' layout and empty ``fakeregfile_64x64`` cells. The
layout picture from ``images.tcl`` showed the partitions' outlines but no
standard cells, which remains to be looked at. ``eco.tcl`` (the post-route
repair stage) has not run.

A scan shift simulation of T5's placed netlist (``tests/scan_shift.sh
top``) flushed all 36 chains of both levels, with the registers placed
beside the partition pins on the top's chains
(``mlse_monitor/scan_shift_t5.txt``).
