Top fourth pass
===============

The third pass ended with the top's placement converging in global routing
(P9 in ``top_third_pass.rst``). This pass rebuilt both levels from a clean
checkout on a new machine, with eight threads, and took the top through its
tree to the route stage.

Release rebuild
---------------

The lane was rebuilt from commit 9872fbc, whose lane stages are those of
24a2641, in 1 h 43 min: placement 13 minutes, tree 6, global route 4,
detailed route 34 and the post-route repair 34, ending with no router
marker. Its full sign-off run (S5, six threads, 21 minutes) gave the figures
of S3 and S4 to the last digit, setup +43.0 ps and hold +7.5 ps, and passed
every check but the mutant bar, which stays open on the command's own row
(25 of 30 caught, the same five survivors); excerpt in
``mlse_lane/signoff_s5.txt``. The scan shift simulation of its final
netlist flushed all eight chains.

The top then ran on S5's views:

- placement (T6): setup -158.6 ps with ideal clocks, on the result store's
  read word, whose select register reaches the read multiplexer by two
  detours round the keep-out; hold +41.9 ps; 151,358 um2 with the
  partitions, 71%;
- tree (C7): the lanes' registers balanced to the core's at SS (-0.4 to
  +30.0 ps), 43.3 to 75.7 ps later than the core's at FF; after repair,
  setup -199.6 ps (the path from ``u_lane7/rd_valid`` to the readout engine)
  and hold -10.9 ps in the functional mode, the shift mode met. Hold repair
  found 3,121 endpoints and put in 4,575 buffers;
- route stage (R2): 265 nets detoured round the keep-out, then the global
  route kept an overflow of 584 on 448 gcells after 25 extra iterations
  (1 h 29 min), and the stage stopped as written, before repair and
  detailed routing (``mlse_monitor/route_congestion_r2.txt``). All of it
  lies within 40 um of the keep-out's east corners, most west of the strip's
  mouths (x 280 to 320 um) and in them:

.. image:: mlse_monitor/route_overflow_r2.png

The top therefore has no detailed route, GDS or sign-off run from this
pass.

What the tree adds
------------------

P9 had converged on the placement alone. Each database of this rebuild was
judged by the route stage's own global route with three extra iterations
and four threads (the steps of ``scripts/grt_judge.tcl``):

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Overflow after three extra iterations
     - Wire length (m)
   * - J2
     - T6's placement
     - 1,924
     - 1.124
   * - J3
     - C7's tree before its balancing and repair
     - 2,427
     - 1.161
   * - J4
     - C7's tree database, as R2 started from it
     - 4,614
     - 1.212

The tree's repair doubles the overflow. Of its 4,575 hold buffers, 3,000
drive scan inputs, 383 stand within x 290 to 340 um, y 40 to 100 um, and
1,037 within x 290 to 340 um, y 170 to 230 um, the two corners where R2
overflowed. The top's chains snake through the band by location, and its
registers' clock arrivals range from 379 to 958 ps at SS in the AXI domain
and from 405 to 991 ps in the core domain, so many neighbours in a chain
sit on branches clocked far apart.

Four changes of the chain order were tried on T6's placement, each through
the tree stage with four threads and judged as J4; K2 to K4 re-stitched the
chains after the tree was balanced and before its repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Chain order
     - Hold endpoints, buffers
     - Overflow (J4's measure), wire length
   * - K1
     - at placement, the flops of each clock gate in a snake of their own,
       groups in the snake of their centres
     - 241, 453
     - 19,125, 1.373 m
   * - K2
     - each window of eight consecutive flops ordered by clock arrival,
       earliest first
     - 3,342, 4,150
     - not judged
   * - K3
     - as K2, latest first
     - 2,614, 3,898
     - 4,483, 1.216 m
   * - K4
     - the flops of each leaf net of the tree in a snake of rows of 1 um,
       leaves in the snake of their centres in rows of 10 um
     - 440, 751
     - 6,931, 1.283 m

The scan shift simulation flushed all 36 chains of K3's and of K4's tree
netlists. Without its hold buffers, C7's tree left 1,945 scan inputs below
zero hold at FF, 1,462 of them by less than 20 ps and 461 by 20 to 40 ps;
the one chain step within a leaf that was read met by 39 ps, with 54.8 ps
of reconvergence credit, which a step between branches gets less of; that
would explain misses under 40 ps, but it was not traced path by path. K1
and K4 cut the hold repair to a tenth, but the judge read their chains'
extra wire as costing more overflow than the buffers saved, and K3 gained
3%. None of the four is in the flow, and the scripts of K2 to K4 are not
kept.

A lower placement density
-------------------------

The band holds about a seventh of its area in cells, and the placement's
target density of 0.3 let the placer pack the corners that the partitions
pull on. T7 placed T6's netlist at a target density of 0.2 (a command-line
setting, four threads; the flow keeps 0.3):

- placement T7: setup -256.8 ps with ideal clocks (``lane_ready[7]`` and
  the result store's read word), hold +41.4 ps;
- trees and repair C8: setup -407.2 ps on the readout engine's
  ``return_data``, hold -14.1 ps, 4,389 hold buffers;
- judged as J4 (J5): overflow 715 after three extra iterations, against
  4,614, wire length 1.241 m;
- route stage R3: the global route converged, no overflow after 10 extra
  iterations in 9 minutes 46 seconds, wire length 1.252 m::

      M2             1681834        479205           28.49%             0 /  0 /  0
      M3             1940851        572893           29.52%             0 /  0 /  0
      M6             2702435        207976            7.70%             0 /  0 /  0
      Total         14179370       2013601           14.20%             0 /  0 /  0

  On those routes, before repair, setup read -792.9 ps and hold -61.5 ps.
  Setup repair ended at -721.7 ps (RSZ-0062), on the clock gating checks
  of the schedulers' clock gates, whose ``SE`` comes from ``scan_en``: the
  flow's constraints leave ``scan_en`` free so that shift paths get hold
  repair, which also times its tree against the functional clock, while
  sign-off holds it constant in the functional mode and times it against
  the shift clock in the shift mode. After hold repair and the
  incremental route, the stage read setup -768.5 ps and hold -40.8 ps and
  stopped on its timing check (2,218 s). The worst path read runs from the
  ``scan_en`` port through 70 or so ``load_slew`` buffers in a row, each
  driving two loads, that slew repair had built on the scan enable's net:
  a chain, not a tree, about 1 ns long.

So the lower density is what lets the global route after the trees
converge, and timing is then the limit. It is not yet in the flow, since
the route stage would still stop, on timing instead of overflow.

Open after this pass: the global route after the tree at the flow's
density, the readout paths' setup at the lower one, the scan enable's
buffer chain and the flow constraints' timing of ``scan_en`` against the
functional clock; and so
everything from detailed routing on at the top.
