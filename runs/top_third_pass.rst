Top third pass
==============

The second pass left the top's global route overflowing at the kit's layer
adjustment, south of the keep-out's south-east corner
(``top_second_pass.rst``). This pass looked for the cause on placed
databases, each judged by the same global route: the global router alone,
with 0.25 kept back on M2 to M5 and 0.10 on M6 and M7, 15 extra iterations,
overflow allowed and no timing data, four or five threads. The trials ran
the stage scripts from scratch folders on the power grid of N1 (M8 straps
of 0.6 um, the flow's grid from commit d8f56e9) and the lane views of S4.

Judged trials
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change from N1's placement
     - Overflow (gcells reported)
     - Where
   * - J1
     - none: N1's placed database
     - 687 (506)
     - 607 within x 300 to 340 um, y 60 to 100 um, the keep-out's
       south-east corner and the strip's south mouth
   * - P1
     - a copy of the partition's abstract with its 205 configuration,
       readout, capture and scan pins moved into the window from 47.2 to
       76.6 um above its south edge, which in column 1 faces the band on
       both rows
     - 1,697 (1,216)
     - 1,154 within x 300 to 340 um, y 180 to 200 um: the north partition's
       pins, three M4 tracks apart, now stood at the keep-out's north-east
       corner
   * - P4
     - each lane's slice of the register file held in the band north of
       the keep-out for the north partitions and south of it for the
       south ones
     - 1,850 (1,258)
     - both east corners; the placer then put the readout engine north
       and the result store south, so the south partitions' read data
       climbed the strip
   * - P5
     - P4, and the readout engine held in the band west of the keep-out
     - not routed
     - global placement diverged (GPL-0305): the engine's 3,829 um2 did not
       fit that box at the target density of 0.3
   * - P6
     - partial placement blockages (10%) within 25 um of the keep-out's
       east corners
     - not routed
     - legalization left 374 cells outside rows (DPL-0033), and the
       placement's wire length rose from 0.85 to 1.08 m
   * - P7
     - a detour around the keep-out by an east corner counts 150 um more
     - 295 (215)
     - 267 within x 300 to 340 um, y 60 to 100 um
   * - P8
     - P7, and placement blockages over the strip's mouths, 20 um beyond
       the keep-out's ends
     - not routed
     - the blockages covered tap cells of the rows there (DPL-0033)
   * - P9
     - P7, and no rows in the strip nor in its mouths (floorplan), so no
       cells there
     - 0, in 7.4 minutes
     - converged

N1's placement had put every lane's slice of the register file south of the
keep-out (128 of 128 of its ``gen_ref`` cells for each lane), and 284 of
its 607 detour buffers stood at the keep-out's south-east corner and 181 at
the north-east one, which is where the strip's mouths are. Each such buffer
drives the sinks of a net that would otherwise cross the keep-out, and a
detour by an east corner runs up the 15.5 um strip, while one by a west
corner runs up the 63 um of band west of the keep-out. The detour cost of
the east corners is now 150 um higher (commit 33e6166), which took the
south-east corner's detours from 237 to 153 and the overflow from 687 to
295. The largest groups of detours that still take the east corners are
nets driven by partition pins that face the keep-out (78 by the north-east
corner, 44 by the south-east one).

P7 still left 621 cells in the strip, on the 2 um of its rows that the
strip's placement blockage leaves at either end for the rows' end caps,
beside the keep-out and beside the partitions, where the nets to the pins
that face the keep-out turn. The floorplan now cuts the strip's rows
altogether, and those of its mouths 20 um beyond the keep-out's ends
(commit f749560). With that and P7's detour cost, the global route of the
placed database converged within 15 extra iterations (P9)::

    M2             1682013        407795           24.24%             0 /  0 /  0
    M3             1940851        478991           24.68%             0 /  0 /  0
    M6             2702435        217658            8.05%             0 /  0 /  0
    Total         14179549       1816366           12.81%             0 /  0 /  0

The placement's wire length was 0.870 m against N1's 0.848 m. The cells
that the mouths would have held now stand beside them: the fullest 20 um
bins, west of the mouths, hold 65% and 54% of their area in cells.

CUGR, the global router's other engine (``global_route -use_cugr``), was
tried once on N1's placement and reported a wire overflow of 14,284 by its
own count in 64 s; it was not pursued.

Route trial R1
--------------

R1 ran the route stage on N1's tree database, with overflow allowed and 25
extra iterations, as a test of whether the detailed router could start from
it. The global route left an overflow of 220, 103 of it on M6 (179 on the
171 gcells of its report, all within x 300 to 340 um, y 20 to 120 um, none in
the keep-out), after 41 minutes::

    M6             2702425        206557            7.64%             3 /  0 / 103
    Total         14155999       2029862           14.34%             6 /  5 / 220

On those global routes, before any repair, setup read -1,414.8 ps and hold
-969.5 ps (F3, routed the same way on C6, read -1,905.0 and -991.9 ps),
against -75 to -185 ps and -19 to -50 ps in G5 to G7, whose global routes
had converged without layer adjustment. ``repair_design`` in the incremental
global route then ran for over an hour on one thread without finishing its
first pass, and R1 was stopped there. A global route that has not converged
is therefore no start for the detailed router here, whatever the router
could make of its overflow.

Release rebuild of the top
--------------------------

The top's stages were then run from the release checkout with eight
threads, on the lane views of S4. Three starts were stopped and are not
recorded as runs: two because a later commit changed placement (the detour
cost, then the strip's rows), and one at the tree stage, where the
legalizer could not place five repeaters that ``repair_clock_nets`` had put
on the partitions' clock net inside the strip, which now has no rows
(DPL-0036). Cells on ground without rows, the keep-out and the strip with
its mouths, are now moved out by the shortest way before each legalization,
clock repeaters included (commit b4b149f).
