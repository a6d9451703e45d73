Runs
====

Each row is one run of the flow that decided something, with the commit
whose RTL and scripts it ran. Slack is at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks before the clock tree, hold is at
the same corner until the tree exists and the worst of SS and FF after it, and area is the standard-cell and macro
area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2), utilization
   * - L1
     - RTL 0dfaa32, flow 9550848
     - ``mlse_lane``
     - placement
     - -41.7
     - -41.7
     - n/a
     - 0
     - not routed
     - 8,573, 50%
   * - L2
     - 9550848
     - ``mlse_lane``
     - placement
     - +128.5
     - 0
     - +10.3
     - 0
     - not routed
     - 8,573, 50%
   * - C2
     - RTL 91c109d, stages a89a35f
     - ``mlse_lane``
     - clock tree
     - +84.8
     - 0
     - +5.0
     - 0
     - not routed
     - not recorded
   * - C4
     - RTL 91c109d, stages a89a35f
     - ``mlse_lane``
     - clock tree
     - +63.4
     - 0
     - +7.0
     - 0
     - not routed
     - 9,138, 53%
   * - R3
     - RTL 91c109d, stages a89a35f
     - ``mlse_lane``
     - detailed route, extracted
     - +266.1
     - 0
     - -48.2
     - 0
     - 0 router markers
     - 9,143, 53%
   * - S1
     - RTL 91c109d, stages a89a35f
     - ``mlse_lane``
     - full sign-off of R3
     - +105.9
     - 0
     - -13.6
     - 0
     - 4 deck markers (M5.AUX.3)
     - 9,143, 53%
   * - R4
     - RTL 91c109d, stages a89a35f
     - ``mlse_lane``
     - hold round on R3, stopped in detailed route
     - not timed
     - not timed
     - -15.8 before repair
     - 0
     - 34 router markers, then DRT-1231
     - not written
   * - L3
     - RTL 91c109d, stages 7d5f003
     - ``mlse_lane``
     - placement, straps of one width, feed rows of the top
     - +141.7
     - 0
     - +11.3
     - 0
     - not routed
     - 8,571, 50%
   * - C6
     - RTL 91c109d, stages 7d5f003
     - ``mlse_lane``
     - clock tree, macro buffers up to six levels up
     - +26.9
     - 0
     - +9.7
     - 0
     - not routed
     - 9,287, 54%
   * - R5
     - RTL 91c109d, stages 7d5f003
     - ``mlse_lane``
     - detailed route, extracted and read back
     - +13.8
     - 0
     - -2.3
     - 0
     - 0 router markers
     - not recorded
   * - E1
     - RTL 91c109d, stages 3be06d2
     - ``mlse_lane``
     - hold round on R3 with wires removed near the buffers, crashed
     - not timed
     - not timed
     - -15.8 before repair
     - 0
     - 1.4 million router markers, then a crash
     - not written
   * - E2
     - RTL 91c109d, stages 7d5f003 without slew repair
     - ``mlse_lane``
     - post-route repair on R5, routed again in full
     - not timed in the flow
     - 0
     - not timed in the flow
     - 0
     - 0 router markers
     - 7,343 cells
   * - S2
     - RTL 91c109d, stages of E2
     - ``mlse_lane``
     - full sign-off of E2
     - +37.7
     - 0
     - +4.7
     - 0
     - 0 deck markers
     - 9,215, 54%
   * - E3
     - RTL 91c109d, stages 7d5f003 with slew repair
     - ``mlse_lane``
     - post-route repair on R5, stopped before its route
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not written
   * - E4
     - RTL 91c109d, stages 24a2641
     - ``mlse_lane``
     - post-route repair on R5 with buffer sizing, routed again in full
     - not timed in the flow
     - 0
     - not timed in the flow
     - 0
     - 0 router markers
     - 7,343 cells
   * - S3
     - RTL 91c109d, stages of E4
     - ``mlse_lane``
     - full sign-off of E4, OPEN on the mutant bar alone
     - +43.0
     - 0
     - +7.5
     - 0
     - 0 deck markers
     - 9,216, 54%
   * - T1
     - 68258b4
     - ``mlse_monitor``
     - placement, against the lane's placed views
     - +4.6
     - 0
     - +40.6
     - not routed
     - not routed
     - 150,867 with the partitions, 71%
   * - C5 (top)
     - RTL 91c109d, stages 24a2641, lane views of S1
     - ``mlse_monitor``
     - clock trees and repair
     - -122.1
     - -443.4
     - -0.5
     - not routed
     - not routed
     - 152,088 with the partitions, 71%
   * - G1
     - RTL 91c109d, stages 24a2641 without detours, lane views of S1
     - ``mlse_monitor``
     - global route of C5 (top), stopped at extra iteration 15
     - not timed
     - not timed
     - not timed
     - 28,407 (12,590 gcells)
     - not routed
     - as C5 (top)
   * - G3
     - RTL 91c109d, stages 24a2641, lane views of S1
     - ``mlse_monitor``
     - global route with 676 detours, stopped at extra iteration 12
     - not timed
     - not timed
     - not timed
     - not reported
     - not routed
     - as C5 (top)
   * - T2
     - RTL 91c109d, stages 24a2641, lane views of S3
     - ``mlse_monitor``
     - placement with the strip east of the keep-out left without rows,
       stopped in legalization
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not written
   * - T3
     - RTL 91c109d, T2 with a blockage over the strip
     - ``mlse_monitor``
     - placement, stopped in legalization
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not written
   * - G4
     - RTL 91c109d, stages dcd9f14 with 5 um channels between columns 1 to 3
     - ``mlse_monitor``
     - clock tree, then global route stopped at extra iteration 14
     - -51.6 after the tree
     - -107.8 after the tree
     - -1.8 after the tree
     - not reported
     - not routed
     - not recorded

Synthesis cell counts against the requirements' estimates: the lane 47,148
against 26,000 (commit 9550848), the top's own logic 17,771 against 14,000
(commit 68258b4).

Records: ``lane_floorplan_drop.rst`` (the drop run and the rows beside the
macros), ``lane_place.rst`` (L1 and L2), ``lane_clock_tree.rst`` (C1 to C4), ``lane_route.rst`` (R1 to R4),
``lane_signoff.rst`` (S1), ``lane_second_pass.rst`` (L3 to S3), ``top_floorplan_place.rst`` (T1),
``top_clock_tree.rst`` (C1 to C5 of the top), ``top_route.rst`` (G1 to G4, T2 and T3). R3's slack is the flow's own, with ``scan_en``
free and in-session extraction, and reads hold 35 ps worse than sign-off's.
