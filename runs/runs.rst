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
   * - S4
     - RTL 91c109d, stages 1578ab2, clean checkout
     - ``mlse_lane``
     - full sign-off, SIGNOFF OPEN on mutants
     - +43.0
     - 0
     - +7.5
     - 0
     - clean
     - as S3
   * - T4
     - RTL 91c109d, stages 2abf6d6 without the interface registers
     - ``mlse_monitor``
     - placement, trial global route
     - -110.5 (ideal clocks)
     - -737.4
     - +40.1
     - 0 (no adjustment)
     - not routed
     - not recorded
   * - G5
     - T4 with the tree and route stages of 1578ab2
     - ``mlse_monitor``
     - global route, stopped at its timing gate
     - -142.6 on global routes
     - -367.6
     - -43.6
     - 0 (no adjustment)
     - not routed
     - not recorded
   * - G6
     - T4 with the tree and route stages of 2abf6d6
     - ``mlse_monitor``
     - global route, stopped at its timing gate
     - -39.4 on global routes
     - -48.2
     - +4.6
     - 0 (no adjustment)
     - not routed
     - not recorded
   * - R5 (top)
     - G6
     - ``mlse_monitor``
     - detailed route, stopped in its second pass
     - not timed
     - not timed
     - not timed
     - 0 (no adjustment)
     - 46,206 markers after the first pass
     - not recorded
   * - G7
     - T4 with 22 interface registers moved beside the partition pins, tree and route stages of 2abf6d6
     - ``mlse_monitor``
     - global route
     - -4.1 on global routes
     - -4.9
     - +3.2
     - 0 (no adjustment); 4,490 at 0.25
     - not routed
     - not recorded
   * - T5
     - RTL 91c109d, stages 42fecdc, clean checkout, lane views of S4
     - ``mlse_monitor``
     - placement
     - -170.4 (ideal clocks)
     - -992.6
     - +41.8
     - not run
     - not routed
     - 151,249 with the partitions, 71%
   * - C6 (top)
     - T5
     - ``mlse_monitor``
     - clock trees and repair
     - -168.4
     - -2,783.2
     - -2.0
     - not run
     - not routed
     - 152,088 with the partitions, 71%
   * - G8
     - C6
     - ``mlse_monitor``
     - global route at adjustment 0.25, not converged after 20 extra iterations
     - not timed
     - not timed
     - not timed
     - not reported
     - not routed
     - as C6
   * - F1
     - C6, G8 stopped after 15 extra iterations
     - ``mlse_monitor``
     - global route with overflow allowed
     - not timed
     - not timed
     - not timed
     - 3,274 (2,114 gcells reported)
     - not routed
     - as C6
   * - F2
     - C6, adjustment 0.25 on M2 to M5 and 0.10 on M6 and M7, 15 extra iterations
     - ``mlse_monitor``
     - global route with overflow allowed
     - not timed
     - not timed
     - not timed
     - 1,231 (868 gcells reported)
     - not routed
     - as C6
   * - N1
     - T5's flow with M8 straps of 0.6 um at the same centres, F2's adjustments
     - ``mlse_monitor``
     - power grid, placement, tree, global route with overflow allowed
     - -168.4 after the tree
     - -2,783.2 after the tree
     - -2.0 after the tree
     - 803 (595 gcells reported), global router alone without timing data
     - not routed
     - as C6
   * - F3
     - C6, F2's adjustments, 25 extra iterations
     - ``mlse_monitor``
     - global route with overflow allowed
     - not timed
     - not timed
     - not timed
     - 445 (304 gcells reported)
     - not routed
     - as C6
   * - J1
     - N1, stages of d8f56e9
     - ``mlse_monitor``
     - global router alone on the placement, 15 extra iterations
     - not timed
     - not timed
     - not timed
     - 687 (506 gcells reported)
     - not routed
     - as N1
   * - P1
     - J1 with the partition pins moved into one window
     - ``mlse_monitor``
     - as J1
     - not timed
     - not timed
     - not timed
     - 1,697 (1,216 gcells reported)
     - not routed
     - as N1
   * - P4
     - J1 with each lane's register-file slice held north or south of the keep-out
     - ``mlse_monitor``
     - as J1
     - not timed
     - not timed
     - not timed
     - 1,850 (1,258 gcells reported)
     - not routed
     - as N1
   * - P5
     - P4 with the readout engine held west of the keep-out
     - ``mlse_monitor``
     - global placement diverged (GPL-0305)
     - not run
     - not run
     - not run
     - not run
     - not routed
     - not placed
   * - P6
     - J1 with partial blockages at the keep-out's east corners
     - ``mlse_monitor``
     - legalization failed (DPL-0033)
     - not run
     - not run
     - not run
     - not run
     - not routed
     - not placed
   * - P7
     - J1 with east-corner detours costing 150 um more (33e6166)
     - ``mlse_monitor``
     - as J1
     - not timed
     - not timed
     - not timed
     - 295 (215 gcells reported)
     - not routed
     - as N1
   * - P8
     - P7 with blockages over the strip's mouths
     - ``mlse_monitor``
     - legalization failed (DPL-0033)
     - not run
     - not run
     - not run
     - not run
     - not routed
     - not placed
   * - P9
     - P7 with no rows in the strip nor its mouths (f749560)
     - ``mlse_monitor``
     - as J1, converged in 7.4 minutes
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - as N1
   * - R1 (top)
     - N1's tree, route stage with overflow allowed, 25 extra iterations
     - ``mlse_monitor``
     - global route, repair stopped after an hour
     - -1,414.8 before repair
     - not timed
     - -969.5 before repair
     - 220 (171 gcells reported)
     - not routed
     - as N1
   * - S5
     - RTL 91c109d, lane stages 24a2641, clean checkout of 9872fbc on a new machine
     - ``mlse_lane``
     - full sign-off, SIGNOFF OPEN on mutants
     - +43.0
     - 0
     - +7.5
     - 0
     - clean
     - as S3
   * - T6
     - RTL 91c109d, stages 9872fbc, clean checkout, lane views of S5
     - ``mlse_monitor``
     - placement
     - -158.6 (ideal clocks)
     - -2,731.3
     - +41.9
     - not run
     - not routed
     - 151,358 with the partitions, 71%
   * - C7 (top)
     - T6
     - ``mlse_monitor``
     - clock trees and repair, 4,575 hold buffers
     - -199.6
     - -1,000.9
     - -10.9
     - not run
     - not routed
     - 152,401 with the partitions, 72%
   * - R2 (top)
     - C7
     - ``mlse_monitor``
     - route stage: global route stopped on overflow after 25 extra iterations (1 h 29 min)
     - not timed
     - not timed
     - not timed
     - 584 (448 gcells reported)
     - not routed
     - as C7
   * - J2
     - T6's placement
     - ``mlse_monitor``
     - global router alone, three extra iterations
     - not timed
     - not timed
     - not timed
     - 1,924
     - not routed
     - as T6
   * - J3
     - C7 before balancing and repair
     - ``mlse_monitor``
     - as J2
     - not timed
     - not timed
     - not timed
     - 2,427
     - not routed
     - as T6
   * - J4
     - C7
     - ``mlse_monitor``
     - as J2
     - not timed
     - not timed
     - not timed
     - 4,614
     - not routed
     - as C7
   * - K1
     - T6 with chains grouped by clock gate (f7cad91)
     - ``mlse_monitor``
     - tree and repair, judged as J2
     - -189.3
     - -1,311.2
     - -10.2
     - 19,125
     - not routed
     - as C7
   * - K3
     - C7 with chains reordered after the tree, latest clock first in windows of 8
     - ``mlse_monitor``
     - tree and repair, judged as J2
     - not timed
     - not timed
     - not timed
     - 4,483
     - not routed
     - as C7
   * - K4
     - C7 with chains reordered after the tree by leaf net
     - ``mlse_monitor``
     - tree and repair, judged as J2
     - -201.7
     - -1,024.3
     - -10.7
     - 6,931
     - not routed
     - as C7
   * - T7
     - T6 at a target density of 0.2, four threads
     - ``mlse_monitor``
     - placement
     - -256.8 (ideal clocks)
     - -6,516.5
     - +41.4
     - not run
     - not routed
     - 151,358 with the partitions, 71%
   * - C8 (top)
     - T7
     - ``mlse_monitor``
     - clock trees and repair, 4,389 hold buffers
     - -407.2
     - -20,698.7
     - -14.1
     - not run
     - not routed
     - 152,448 with the partitions, 72%
   * - J5
     - C8
     - ``mlse_monitor``
     - as J2
     - not timed
     - not timed
     - not timed
     - 715
     - not routed
     - as C8
   * - R3 (top)
     - C8
     - ``mlse_monitor``
     - route stage: global route converged in 10 extra iterations, stopped on timing after repair
     - -768.5 (-792.9 before repair)
     - -878,552.5
     - -40.8 (-61.5 before repair)
     - 0
     - not routed
     - as C8
   * - T8 (top)
     - 1aaa4eb
     - ``mlse_monitor``
     - placement at density 0.2, ``scan_en`` tree
     - -196.3
     - -5,571.5
     - +40.3
     - not routed
     - not routed
     - as T7
   * - C9 (top)
     - 1aaa4eb
     - ``mlse_monitor``
     - trees and repair, functional mode
     - -156.4
     - -1,066.9
     - -18.8
     - not routed
     - not routed
     - 152,338, 72%
   * - C11 (top)
     - 0df5561
     - ``mlse_monitor``
     - as C9 with useful skew (C10 at four threads: +5.8)
     - +5.6
     - 0
     - -18.8
     - not routed
     - not routed
     - as C9
   * - R7 (top)
     - e9c437e
     - ``mlse_monitor``
     - route stage: global route converged in 11 extra iterations, repair on the estimate
     - -66.7 (flow constraints)
     - -888.2
     - -61.5
     - 0
     - not routed
     - as C9
   * - D1 (top)
     - 602bf5b
     - ``mlse_monitor``
     - detailed routing of R7's database, stopped after eight iterations
     - as R7
     - as R7
     - as R7
     - 0
     - 2,316 router markers after eight iterations, not converging
     - as C9
   * - D2 (top)
     - 602bf5b
     - ``mlse_monitor``
     - as D1, by hand, marker report after every iteration; stopped after seven
     - as R7
     - as R7
     - as R7
     - 0
     - 2,318 markers, 2,299 of them in two 20 um windows beside the strip's mouths
     - as C9
   * - T10 (top)
     - bd1e085
     - ``mlse_monitor``
     - placement with a site of padding on either side of every cell
     - -209.5
     - -3,895.0
     - +37.1
     - not routed
     - not routed
     - as T8
   * - C12 (top)
     - bd1e085
     - ``mlse_monitor``
     - trees and repair on T10, functional mode
     - +3.5
     - 0
     - -6.1
     - not routed
     - not routed
     - as C9
   * - R8 (top)
     - bd1e085
     - ``mlse_monitor``
     - route stage on C12: global route converged in 10 extra iterations
     - -10.2 (flow constraints; -51.1 before repair)
     - -28.7
     - -22.0 (-25.4 before repair)
     - 0
     - not routed
     - as C9
   * - D4 (top)
     - cdf8081
     - ``mlse_monitor``
     - detailed routing on R8, 20 iterations (63 minutes)
     - not timed
     - not timed
     - not timed
     - 0
     - 1 router marker (M4 spacing to the keep-out's edge); 19,779 after
       the first iteration
     - as C9
   * - E1 (top)
     - 13c7949
     - ``mlse_monitor``
     - post-route repair on D4, stopped in its incremental global route
     - -133.1 extracted before repair (-36.4 in the repair's view after)
     - -5,662.6 before repair
     - -108.9 before repair
     - not reached
     - not reached
     - as C9
   * - E2 (top)
     - 426a7c6
     - ``mlse_monitor``
     - post-route repair on D4, full global route over the kept wires;
       stopped in the detailed router's first iteration
     - as E1
     - as E1
     - as E1
     - 0 (9 extra iterations)
     - 1.9 million markers half way through the first iteration
     - as C9
   * - E3 (top)
     - 09a35ce
     - ``mlse_monitor``
     - post-route repair on D4 and full reroute (13 router iterations,
       64 minutes), final stage and GDS
     - -137.1 (sign-off constraints, final layout)
     - -1,268.3
     - -15.8 (shift mode -13.5)
     - 0
     - 0 router markers
     - 152,733 um2 of cells and macros, 72%
   * - V1 (top)
     - a5e12b2
     - ``mlse_monitor``
     - threshold swap on E3's routed layout (261 cells to SLVT, no wire
       moved), final stage, GDS and hand-off views
     - -32.3 (sign-off constraints, final layout)
     - -220.8
     - -15.8 (shift mode -13.5)
     - 0
     - 0 router markers
     - as E3
   * - S-top1 (top)
     - a5e12b2
     - ``mlse_monitor``
     - full sign-off run on V1, signoff 1.6d
     - -29.1 (SS, 11 endpoints)
     - -202.9
     - -15.8 (FF, 57 endpoints)
     - 0
     - see ``top_sixth_pass.rst``
     - as E3
   * - S6 (lane)
     - f47af05
     - ``mlse_lane``
     - rebuild on a new machine to views, full sign-off run with ``--record`` (SIGNOFF OPEN on the mutant row)
     - +43.0
     - 0
     - +7.5
     - 0
     - clean in sign-off
     - 18,317 um2 die
   * - S7 (lane)
     - 37b7d5b
     - ``mlse_lane``
     - build with tighter flow budgets on the sample ports, full sign-off run with ``--record`` (SIGNOFF OPEN on the mutant row)
     - +83.7
     - 0
     - +7.4
     - 0
     - clean in sign-off
     - 18,317 um2 die
   * - R10 (top)
     - f877919
     - ``mlse_monitor``
     - placement, tree and global route with S6's lane; stopped before detailed routing
     - -97.8
     - -1,002.7
     - -7.2
     - 0
     - not routed
     - 153,494 um2, 72% (tree)
   * - R11 (top)
     - 7fd8248
     - ``mlse_monitor``
     - as R10, column registers on a delayed leaf, scan enable one scan period ahead
     - -104.3
     - -522.2
     - -6.5
     - 0
     - not routed
     - as R10
   * - R13 (top)
     - 9c1255b
     - ``mlse_monitor``
     - as R11 with S7's lane and the reset bypass beside its synchronizer
     - -25.9
     - -57.2
     - -12.5
     - 0
     - not routed
     - 152,671 um2, 72% (tree)
   * - D6 (top)
     - 9c1255b
     - ``mlse_monitor``
     - trial detailed route of R13 past its missed condition, extracted (flow constraints); rip-up round stopped
     - -118.5
     - -3,019.3
     - -36.7
     - 0
     - 1 router marker
     - as R13
   * - R15 (top)
     - 70fd0c7
     - ``mlse_monitor``
     - tree with the partitions 40 ps after the core, global route with a second repair round (experiment clone, four threads)
     - +2.7
     - 0
     - +9.7
     - 0
     - routed as D7
     - as R13
   * - D7 (top)
     - 70fd0c7
     - ``mlse_monitor``
     - detailed route of R15 (experiment clone, eight threads, 30 minutes), extracted on the flow constraints
     - -63.0
     - -1,121.1
     - -8.7
     - 0
     - 0 router markers
     - as R13
   * - E5 (top)
     - 952dcee (ECO stage) on D7
     - ``mlse_monitor``
     - ECO on D7's extraction: 8 clock delay buffers, 28 hold buffers, 55 cells resized, 122 nets routed again; extracted again in the vt stage
     - -3.0
     - n/a
     - +4.6
     - 0
     - 0 router markers
     - as R13
   * - V3 (top)
     - 952dcee on D7
     - ``mlse_monitor``
     - one threshold swap on E5, final stage and GDS (flow constraints)
     - +7.5
     - 0
     - +4.6
     - 0
     - 0 router markers
     - as R13
   * - S-top3 (top)
     - V3 (RTL aabc611)
     - ``mlse_monitor``
     - full sign-off run on V3, signoff 1.6d, seven jobs; SIGNOFF FAIL
     - +7.5 (SS)
     - 0
     - -30.4 (shift, SS); -16.8 (functional, SS)
     - 0
     - 759 M4.W.3 findings
     - as R13
   * - S8 (lane)
     - 5dbd734
     - ``mlse_lane``
     - rebuild with VIA45 arrays at the macros' rails, full sign-off run with ``--record`` (experiment clone, four threads); SIGNOFF OPEN on the mutant row alone
     - +83.7
     - 0
     - +7.4
     - 0
     - clean
     - as S7
   * - R16 (top)
     - RTL 0791f91, flow 00c515c
     - ``mlse_monitor``
     - rebuild from synthesis with the reset fix, through the global route (experiment clone, four threads)
     - +0.4
     - 0
     - +10.1
     - 0
     - routed as D8
     - as R13
   * - D8 (top)
     - as R16
     - ``mlse_monitor``
     - detailed route of R16 (49 minutes), extracted on the flow constraints
     - -153.0
     - -138,667.6
     - -22.6
     - 0
     - 0 router markers
     - as R13
   * - E6 (top)
     - as R16
     - ``mlse_monitor``
     - ECO with 25 ps of hold margin: 15 clock delay buffers, 25 slew buffers, 94 cells resized, 1,271 hold buffers, 2,672 nets routed again
     - -62.3
     - n/a
     - +12.0
     - 0
     - 245 router markers
     - as R13
   * - V4 (top)
     - as R16
     - ``mlse_monitor``
     - 75 threshold swaps on E6, final stage and GDS (flow constraints)
     - -40.0
     - -41.4
     - +12.0
     - 0
     - 245 router markers
     - as R13
   * - S-top4 (top)
     - V4 (RTL 0791f91)
     - ``mlse_monitor``
     - sign-off on V4, function, timing and clock groups only; gate simulation passes
     - -40.0 (SS, 2 endpoints)
     - -41.4
     - met
     - 0
     - not run
     - as R13
   * - S9 (lane)
     - 37b1f88
     - ``mlse_lane``
     - full sign-off run on S8's layout with the mutant row taken out (four jobs, 16 threads on the machine); SIGNOFF FAIL on the mutant row alone (25 of 30)
     - +83.7
     - 0
     - +7.4
     - 0
     - clean
     - as S7
   * - S10 (lane)
     - c0d7868
     - ``mlse_lane``
     - full sign-off run on S8's layout with the row back; SIGNOFF OPEN on the mutant row alone
     - +83.7
     - 0
     - +7.4
     - 0
     - clean
     - as S7
   * - R17 (top)
     - RTL 0791f91, flow 8482063 (route stage's rule of 8d09930)
     - ``mlse_monitor``
     - rebuild from synthesis with S8's partition, column sub-leaves and 30 ps of hold uncertainty at the partitions' clock pins, through the global route (experiment clone, eight threads)
     - -14.1
     - -14.1
     - +10.3
     - 0
     - routed as D9
     - as R13
   * - D9 (top)
     - as R17
     - ``mlse_monitor``
     - detailed route of R17 (24 minutes), extracted on the flow constraints
     - -75.0
     - -5,776.3
     - -9.8
     - 0
     - 0 router markers
     - as R13
   * - E7 (top)
     - 33bcc22 (first round), c0d7868 (second round)
     - ``mlse_monitor``
     - two ECO rounds: 15 clock delay buffers, 21 slew buffers, 26 cells resized, 5 hold buffers, one late port register off its skew chain, 47 clock leaves split by 92 buffers
     - -38.2 (before round 2)
     - -2,101.0
     - +5.8
     - 0
     - 0 router markers
     - as R13
   * - V5 (top)
     - c0d7868
     - ``mlse_monitor``
     - 25 threshold swaps on E7, final stage and GDS (sign-off constraints)
     - -42.6
     - -109.7
     - -0.7
     - 0
     - 0 router markers
     - as R13
   * - S-top5 (top)
     - V5 (RTL 0791f91)
     - ``mlse_monitor``
     - full sign-off run on V5, signoff 1.6d, seven jobs, ``--record``; SIGNOFF FAIL on the clock and record rows that nothing failed under
     - -42.6 (SS, 3 endpoints)
     - -95.4
     - -1.9 (SS)
     - 0
     - 759 M4.W.3 findings
     - as R13
   * - V6 (top)
     - 43bf120
     - ``mlse_monitor``
     - third ECO round (4 registers clocked earlier, 74 hold buffers), threshold swap, final stage (sign-off constraints)
     - -26.5
     - -26.5
     - +5.2
     - 0
     - 0 router markers
     - as R13
   * - V7 (top)
     - b7260e2
     - ``mlse_monitor``
     - third ECO round again: 9 idle buffers removed first, 3 registers clocked earlier, 74 hold buffers, 166 nets routed again; 11 threshold swaps, final stage and GDS (sign-off constraints)
     - +5.0
     - 0
     - +5.2
     - 0
     - 0 router markers
     - as R13
   * - S-top6 (top)
     - V7 (RTL 0791f91)
     - ``mlse_monitor``
     - full sign-off run on V7, signoff 1.6d, ten jobs, ``--record``; SIGNOFF FAIL on one register clock pin (187 ps at TT) and on two pending rows that nothing failed under; every timing and slew item passes
     - +4.5 (SS)
     - 0
     - +3.2 (shift, SS)
     - 0
     - 759 M4.W.3 findings
     - as R13
   * - V8 (top)
     - 26ca2a5
     - ``mlse_monitor``
     - third ECO round with the narrower clock move: 9 idle buffers removed, 2 registers clocked earlier, 70 hold buffers; 22 threshold swaps, final stage (sign-off constraints)
     - +5.0
     - 0
     - +5.0
     - 0
     - 0 router markers
     - as R13
   * - S-top7 (top)
     - V8 (RTL 0791f91)
     - ``mlse_monitor``
     - sign-off on V8, slack, clock and electrical groups only (twelve jobs)
     - -1.9 (output, SS)
     - -1.9
     - -1.8 (shift, SS)
     - 0
     - not run
     - as R13
   * - V9 (top)
     - 7cc92a5
     - ``mlse_monitor``
     - V8's third ECO round run again with the constraints read after the parasitics: 9 idle buffers removed, 2 registers clocked earlier; 29 threshold swaps, final stage (sign-off constraints)
     - +4.9
     - 0
     - +5.2
     - 0
     - 0 router markers
     - as R13
   * - S-v9 (top)
     - V9 (RTL 0791f91, scripts 7cc92a5)
     - ``mlse_monitor``
     - sign-off of V9's slack, clock and electrical groups, six jobs; every item passes (report lost with the machine)
     - +4.9 (SS)
     - 0
     - +5.2 (FF)
     - 0
     - not run
     - as R13
   * - MS1
     - 7cc92a5
     - both
     - ``make signoff`` from a clean clone; the partition's sign-off S11 SIGNOFF PASS (26 of 30 mutants); the top was in detailed routing when the machine was shut down
     - partition +83.7; top +11.4 on the global routes
     - 0
     - partition +7.4; top +10.1
     - 0
     - partition clean in its windows
     - 18,317 (partition)
   * - MS2
     - 78a9264
     - both
     - ``make signoff`` from a clean clone on the next machine; the partition's sign-off S12 SIGNOFF PASS; the top's route stage stopped at setup -21.9 ps on the global routes (bar 20 ps)
     - partition +49.9; top -21.9 on the global routes
     - -43.2 (top)
     - partition +8.7; top +10.5
     - 0
     - partition clean in its windows
     - 18,317 (partition)
   * - MS3, V10 (top)
     - 51a786b
     - ``mlse_monitor``
     - MS2's clone resumed: global route again, detailed routing D10 (1 marker after 20 iterations), ECO E8 in three rounds (0 markers), 6 threshold swaps, final stage and GDS (sign-off constraints)
     - +10.4
     - 0
     - +5.4 (FF); shift +6.0
     - 0
     - 0 router markers
     - as R13
   * - MS4, S-top8 (top)
     - 92db40b
     - ``mlse_monitor``
     - ``make signoff`` resumed in MS3's clone with the stages kept: the partition's sign-off S14 (SIGNOFF PASS, 28 checks), S-top8 on V10 (seven jobs, ``--record``), SIGNOFF FAIL on one slew pin with the drop and n-well rows of the command open; every project check passes (15 of 16 steps)
     - +10.3 (SS)
     - 0
     - +5.4 (FF)
     - 0
     - clean in 438 of 2,187 windows
     - 215,250 (die)
   * - S-rel2 (lane)
     - 51a786b
     - ``mlse_lane``
     - release run of the sign-off command on MS2's partition layout, six jobs; SIGNOFF PASS, 29 checks, nothing open
     - +49.9
     - 0
     - +8.7
     - 0
     - clean in its windows
     - 18,317 (die)
   * - R4a, S-r4a (top)
     - 1ac995b (draft)
     - ``mlse_monitor``
     - copy of V10's ECO result: a fourth ECO round by ``repair_design -slew_margin 5`` (15 buffers in 13 nets), vt and final stages; sign-off's timing group (``--only timing``, four jobs): two new nets over the slew limit at SS (356.3 and 327.6 ps)
     - +10.6
     - 0
     - +0.4 (SS)
     - 0
     - 0 router markers
     - as V10
   * - R4c, S-r4c (top)
     - b122660
     - ``mlse_monitor``
     - copy of V10's ECO result: the fourth ECO round by driver sizing (10 drivers, 29 nets routed again), vt (6 swaps) and final stages; sign-off's timing group: every slack, slew and capacitance item passes, worst slew 313.9 ps at SS
     - +10.5
     - 0
     - +6.0 (FF)
     - 0
     - 0 router markers
     - as V10
   * - MS5, S15 and S16 (lane)
     - 8a8770e
     - ``mlse_lane``
     - ``make signoff`` in a clean clone with an empty build folder; the partition equals MS2's to the last figure; S15 (before the restart) and S16 (after it) SIGNOFF PASS, 28 checks
     - +49.9
     - 0
     - +8.7
     - 0
     - clean in its windows
     - 18,317 (die)
   * - MS5, V11 (top)
     - 1ac995b to df4cba1
     - ``mlse_monitor``
     - MS5 restarted at 1ac995b in the same folder with the new views: the top from synthesis to GDS, ECO stage in four rounds (64 minutes, 0 markers; the fourth round resized 14 drivers and left no pin over 304 ps), vt stage -41.1 to -12.1 ps with 18 swaps; the top's sign-off run was killed by the kernel for memory while a trial ran beside it, so there is no sign-off of V11
     - -12.1
     - -40.0
     - +5.3
     - 0
     - 0 router markers
     - as R13
   * - S-v11 (top)
     - df4cba1
     - ``mlse_monitor``
     - sign-off's timing group on V11 (``--only timing``, four jobs): setup fails at SS on 8 endpoints (the reset broadcast into bit 18 of the result entries); electrical (worst slew 302.3 ps), clocks, constraints and exceptions pass
     - -12.1
     - -40.0
     - +5.3
     - 0
     - not run
     - as R13
   * - S-rel3 (lane)
     - df4cba1
     - ``mlse_lane``
     - release run of the sign-off command on MS5's partition, three jobs: SIGNOFF FAIL on the mutant row alone (25 of 30, two survivors proved equivalent; the row is the command's own, and a release run admits no open row); every other check passes (28)
     - +49.9
     - 0
     - +8.7
     - 0
     - clean in its windows
     - 18,317 (die)
   * - S-rel4 (lane)
     - 736e6e1
     - ``mlse_lane``
     - release run of the sign-off command on MS5's partition, six jobs, with a sign-off timing run and CI beside it: SIGNOFF FAIL on the mutant row alone (25 of 30, two survivors proved equivalent); every other check passes (28)
     - +49.9
     - 0
     - +8.7
     - 0
     - clean in its windows
     - 18,317 (die)
   * - R5s (top)
     - df4cba1 (trial script, not committed)
     - ``mlse_monitor``
     - copy of V11's ECO result: setup repair by gate sizing alone (28 cells resized or moved, 43 nets routed again), then the vt stage (12 swaps); 83 router markers left, not taken into the flow
     - -4.5
     - n/a
     - +5.5
     - 0
     - 83 router markers
     - as R13
   * - MS6, S17 (lane)
     - e66e86a
     - ``mlse_lane``
     - ``make signoff`` in a clean clone with an empty build folder on a new machine; the partition equals MS2's to the last figure; S17 SIGNOFF PASS, 28 checks (mutants 26 of 30)
     - +49.9
     - 0
     - +8.7
     - 0
     - clean in its windows
     - 18,317 (die)
   * - MS6, V12 (top)
     - e66e86a
     - ``mlse_monitor``
     - the top from synthesis to GDS with the result store's reset register: ECO stage in four rounds (70 minutes; the third round clocked ``store_rst_n`` 58.5 ps earlier, the fourth resized 17 drivers), vt stage with no swap; flat timing 12 of 12, view check 10 of 10, scan shift 72 of 72, drop check 0.55% and 0.64%
     - +6.2
     - 0
     - +6.0
     - 0
     - 0 router markers
     - as R13
   * - S-top9 (top)
     - e66e86a
     - ``mlse_monitor``
     - the top's sign-off run in MS6 on V12, seven jobs, ``--record``: SIGNOFF OPEN, 27 checks pass; open are the command's own rows for static drop (2.61% and 2.52%) and n-well taps (3,224); worst slew 317.6 ps, port skew 62.497 ps in ``clk``
     - +6.2
     - 0
     - +6.0
     - 0
     - clean in its windows (438 of 2,187)
     - as R13
   * - S-rel5 (lane)
     - e66e86a
     - ``mlse_lane``
     - release run of the sign-off command on MS6's partition, four jobs: SIGNOFF FAIL on the mutant row alone (25 of 30, two survivors proved equivalent); every other check passes (28)
     - +49.9
     - 0
     - +8.7
     - 0
     - clean in its windows
     - 18,317 (die)
   * - S-rel-top1 (top)
     - e66e86a
     - ``mlse_monitor``
     - release run of the sign-off command on V12, seven jobs, beside S-rel5: SIGNOFF FAIL on ir and lvs (the command's own open rows) and on levels (S-rel5 failed); the other 27 checks pass
     - +6.2
     - 0
     - +6.0
     - 0
     - clean in its windows (438 of 2,187)
     - as R13
   * - MS7, S18 (lane)
     - b2fc811
     - ``mlse_lane``
     - ``make signoff`` in a clean clone; the partition's stages kept from MS6 by their content hashes (inputs unchanged); S18 SIGNOFF PASS, 28 checks (mutants 26 of 30, three survivors proved equivalent)
     - +49.9
     - 0
     - +8.7
     - 0
     - clean in its windows
     - 18,317 (die)
   * - MS7, V13 (top)
     - b2fc811
     - ``mlse_monitor``
     - the top from floorplan to GDS with the partition's tap master, late port registers moved up their trees and the faster-threshold slew fallback: equal to V12 up to detailed route; ECO stage in four rounds (81 minutes), vt stage with no swap; flat timing 12 of 12, view check 10 of 10, scan shift 72 of 72, drop check 0.56% and 0.64%
     - +9.6
     - 0
     - +5.6
     - 0
     - 0 router markers
     - as R13
   * - S-top10 (top)
     - b2fc811
     - ``mlse_monitor``
     - the top's sign-off run in MS7 on V13, seven jobs, ``--record``: SIGNOFF OPEN, 28 checks pass (lvs with 0 n-wells untapped); open is the command's own drop row (2.61% and 2.52%); worst slew 317.6 ps, port skew 25.4 ps in ``clk`` and 44.8 ps in ``axi_clk``
     - +9.6
     - 0
     - +5.6
     - 0
     - clean in its windows (438 of 2,187)
     - as R13
   * - S-rel6 (lane)
     - b2fc811
     - ``mlse_lane``
     - release run of the sign-off command on MS7's partition, four jobs, after MS7 ended: SIGNOFF FAIL on the mutant row alone (25 of 30, two survivors proved equivalent); every other check passes (28)
     - +49.9
     - 0
     - +8.7
     - 0
     - clean in its windows
     - 18,317 (die)
   * - PG1 (top)
     - b2fc811, trial
     - ``mlse_monitor``
     - drop stage on V13's floorplan with 24-row stacks at every partition crossing (M5 to M8), 80.6 mW a partition: 1.92% on VDD, 1.81% on VSS (V13's grid: 2.50% and 2.54%); not taken into the flow
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - as R13
   * - PG2 (top)
     - b2fc811, trial
     - ``mlse_monitor``
     - drop stage on V13's floorplan with a 0.48 um M8 pair on each partition's middle row and the 1.8 um pairs half a pitch away: 2.18% on VDD, 2.09% on VSS; not taken into the flow
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - as R13
   * - MS8, S19 (lane)
     - 6104fa5
     - ``mlse_lane``
     - ``make signoff`` in a clean clone with an empty build folder on a new machine (RTL and scripts of b2fc811); the partition equals MS7's; S19 SIGNOFF OPEN, 27 checks pass, the mutant row open at 25 of 30 (two survivors proved equivalent)
     - +49.9
     - 0
     - +8.7
     - 0
     - clean in its windows
     - 18,317 (die)
   * - MS8, V14 (top)
     - 6104fa5
     - ``mlse_monitor``
     - the top from synthesis to GDS: every stage figure equals V13's (global route -21.8 ps, ECO rounds, final +9.6 ps and +5.6 ps, no vt swap); flat timing 12 of 12, scan shift 72 of 72, drop check 0.56% and 0.64%; crossings by clock pair read by hand with the flat check of ee4e40a
     - +9.6
     - 0
     - +5.6
     - 0
     - 0 router markers
     - as R13
   * - S-top11 (top)
     - 6104fa5
     - ``mlse_monitor``
     - the top's sign-off run in MS8 on V14, seven jobs, ``--record``: SIGNOFF OPEN, 27 checks pass; open are the command's drop row (2.61% and 2.52%) and levels, which follows S19; other figures as S-top10
     - +9.6
     - 0
     - +5.6
     - 0
     - clean in its windows (438 of 2,187)
     - as R13

Synthesis cell counts against the requirements' estimates: the lane 47,148
against 26,000 (commit 9550848), the top's own logic 17,771 against 14,000
(commit 68258b4), and 18,528 with the column stages of commit aabc611.

Records: ``lane_floorplan_drop.rst`` (the drop run and the rows beside the
macros), ``lane_place.rst`` (L1 and L2), ``lane_clock_tree.rst`` (C1 to C4), ``lane_route.rst`` (R1 to R4),
``lane_signoff.rst`` (S1), ``lane_second_pass.rst`` (L3 to S3), ``top_floorplan_place.rst`` (T1),
``top_clock_tree.rst`` (C1 to C5 of the top), ``top_route.rst`` (G1 to G4, T2 and T3),
``top_second_pass.rst`` (S4, T4 to G8, F1 to F3, N1), ``top_third_pass.rst`` (J1, P1 to P9, R1 of
the top), ``top_fourth_pass.rst`` (S5, T6, C7 and R2 of the top, J2 to J5, K1 to K4, T7, C8 and R3 of the top), ``top_fifth_pass.rst`` (T8 to R7 of the top and what followed), ``top_sixth_pass.rst`` (D4, E1 to E3, V1, S-top1 and the flat timing and scan shift runs on V1), ``top_seventh_pass.rst`` (X1, C13, C14, R9, D5, V2 and P8), ``top_eighth_pass.rst`` (S6, S7, P9, C15 to C21, R10 to R15, D6), ``top_ninth_pass.rst`` (D7, E5, V3, S-top3, S8, R16 to V4 and S-top4), ``top_tenth_pass.rst`` (S9, S10, R17 to V8, S-top5 to S-top7), ``top_eleventh_pass.rst`` (V9, S-v9, MS1 to MS4, V10, S11 to S14, S-top8 and the release runs), ``top_twelfth_pass.rst`` (R4a to R4c, S-r4a, S-r4c, MS5, S15, S16, V11, S-v11, S-rel3, S-rel4 and the sizing trial R5s), ``top_thirteenth_pass.rst`` (the result store's reset register, MS6, S17, V12, S-top9 and the release runs of MS6), ``top_fourteenth_pass.rst`` (the tap master and the ECO stage's port-register and slew rules, MS7, S18, V13, S-top10, PG1, PG2 and the release run S-rel6), ``top_fifteenth_pass.rst`` (MS8, S19, V14, S-top11, the crossings by clock pair and the update latency at three and six engines). The lane's R3 slack is the flow's own, with ``scan_en``
free and in-session extraction, and reads hold 35 ps worse than sign-off's.
