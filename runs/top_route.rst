Top routing
===========

Global routing of the top runs on M2 to M7 with the stock layer
adjustment. The keep-out blocks M1 to M7 over 103.7 um square in the middle
of the band, and the partitions block M1 to M5.

The first global route of the clock tree's database (run G1) did not
converge. After its pattern stage the router reported overflow on every
layer, and the extra iterations slowed from 40 s to 2 minutes each::

    M2             2323231        323774           13.94%             4 /  0 / 8204
    M4             2107008        255193           12.11%             5 /  1 / 9054
    M6             3163224        157720            4.99%             7 /  1 / 7056
    Total         17712421       1341068            7.57%            19 / 22 / 28407

It was stopped at extra iteration 15 of 50, after 17 minutes. The router in
``-use_cugr`` mode ended with 13,047 nets in overflow. Of the 12,590
overflowing gcells, 10,537 lay inside the keep-out, whose capacity is zero
(``route_congestion.txt``). The nets were short ones between buffers on the
keep-out's west edge (x = 214 um) and its east edge (x = 323 um), such as
``net9452`` from ``place9452/Y`` (214, 120) to ``wire10830/A`` (324, 140).
Repair during placement had put buffers on a straight line across the
keep-out, and legalization then moved each of them to the nearest edge. With
gcells of 0.57 um, a detour around the keep-out needs the maze router's box
to grow by some 90 gcells, which takes many iterations.

The route stage now gives every such net a buffer just outside the corner of
the keep-out with the shortest detour, driving the sinks that the driver
reaches only through the keep-out. On nets with several sinks it also takes
every sink whose box with the driver overlaps the keep-out, because a
Steiner point inside it blocks both ways. Clock nets are left to the router.
With 136 detoured nets (two-pin rule only), the overflow inside the keep-out
fell from 10,537 to 2,009 gcells, but 2,327 gcells stayed in overflow
between x = 300 and 360 um. With 676 detoured nets (run G3), the
extra iterations again slowed to 1 to 2 minutes each.

In both maps (overflowing gcells in red, the keep-out in blue) the rest of
the overflow lies over columns 1 and 2, in rows along the M8 straps, where
the partitions' grid drops from M8 to their M5 straps through M6 and M7.

.. image:: mlse_monitor/route_overflow_g1.png

.. image:: mlse_monitor/route_overflow_g2.png

Most of the remaining overflow is the 15 um strip between the keep-out and
column 1, which every net to columns 1 to 3 passes at the height of the
keep-out. Placement had filled the strip with 6,489 cells (1,041 um2, about
70% of its rows), most of them buffers and logic for the partitions. Two
changes of the placement stage were tried and are not part of the flow.
Leaving the strip out of the band region still left 5,515 cells in it
(903 um2), because repair buffers join no region. A hard placement blockage
over the strip stopped legalization::

    [INFO DPL-0035]  load_slew10522
    [ERROR DPL-0036] Detailed placement failed.

The strip needs room in the floorplan. Narrower channels between columns 1
to 3 (the limit is at most 10 um) would widen it, or the logic for columns
1 to 3 could be kept north and south of the keep-out by a region of its own.
Neither was tried, so the top has no routed database yet. Detailed routing, the final stage, the GDS, the
hand-off views and the sign-off run were not reached, and their scripts
have not run.

Two further placements were tried on the partition views of run S3 and are
not part of the flow. T2 left the strip without rows and placed the band at
a density of 0.45 instead of 0.6. T3 also put a placement blockage over the
strip, so that global placement kept out of it. In both, legalization had
not ended after 15 minutes, and both were stopped. After global placement
and repair, T3 had 2,156 cells inside the keep-out and 640 in the strip,
nearly all of them repair buffers on straight lines from the band to
columns 1 to 3. With no rows within 15 um east of the keep-out, the
legalizer searched far for each of them.

The strip is also where the partitions of column 1 have their pins: 80 of
lane 2's 234 signal pins and 144 of lane 3's lie within the keep-out's
height and face the 15 um strip. The next pass needs both of these:

- repair during placement that is aware of the keep-out, with each net that
  crosses it detoured at a corner before buffers are inserted, as the route
  stage now does after the tree;
- more room east of the keep-out, either from narrower channels between
  columns 1 to 3 (5 um instead of 10 um widens the strip to 25 um) or from a
  pin plan of the partition that puts the pins of columns 1 to 3 on their
  north and south edges.

A trial of the second of these (G4, not part of the flow) packed columns 1
to 3 against each other with 5 um channels, which widened the strip to
25 um. Setup after the tree improved from -122.1 ps to -51.6 ps at SS on
placement parasitics, but placement still gathered the logic beside column
1, 890 nets needed detours, and global routing was stopped at extra
iteration 14 after 15 minutes, still slowing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowing gcells
     - Outcome
   * - G1
     - none
     - 12,590 (10,537 in the keep-out)
     - stopped at extra iteration 15
   * - G2
     - 136 nets detoured
     - 4,438 (2,009 in the keep-out)
     - three iterations only, for the map
   * - G3
     - 676 nets detoured
     - not reported
     - stopped at extra iteration 9, and at 12 (11 minutes) when repeated
       from a clean rebuild of placement and tree
   * - T2
     - strip without rows, band density 0.45
     - not routed
     - legalization stopped after 15 minutes
   * - T3
     - as T2, with a placement blockage over the strip
     - not routed
     - 2,156 cells in the keep-out and 640 in the strip after repair;
       legalization stopped after 12 minutes
   * - G4
     - 5 um channels between columns 1 to 3, strip 25 um, lane views of S3
     - not reported
     - 890 nets detoured; stopped at extra iteration 14 after 15 minutes
