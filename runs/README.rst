Runs
====

Each row is one run of a level's flow. Setup and hold are at the slow
corner with placement parasitics and ideal clocks until the clock tree is
built. Overflow is the global placer's final density overflow, and area is
standard cells without taps, the five SRAMs (7,022 um2) aside.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - s1
     - ``rfe_slice``
     - synthesis, 8 cache entries
     -
     -
     -
     -
     -
     - 14,969
     - `synthesis <rfe_slice_synthesis.rst>`_
   * - s2
     - ``rfe_slice``
     - synthesis, 4 cache entries
     -
     -
     -
     -
     -
     - 14,429
     - `synthesis <rfe_slice_synthesis.rst>`_
   * - s3
     - ``rfe_slice``
     - synthesis, 8 cache entries
     -
     -
     -
     -
     -
     - 15,265
     - `synthesis <rfe_slice_synthesis.rst>`_
   * - p1
     - ``rfe_slice``
     - detailed placement of s3
     - -778
     - -2,296
     - not run
     - 0.099
     - not run
     - 17,423
     - `placement 1 <rfe_slice_placement_1.rst>`_
   * - s4
     - ``rfe_slice``
     - synthesis, 8 cache entries
     -
     -
     -
     -
     -
     - 16,709
     - `synthesis <rfe_slice_synthesis.rst>`_
   * - s5
     - ``rfe_slice``
     - synthesis of s4's RTL, 4 cache entries
     -
     -
     -
     -
     -
     - 15,992
     - `synthesis <rfe_slice_synthesis.rst>`_
   * - p2
     - ``rfe_slice``
     - detailed placement of s4, ``scan_en`` free
     - -2,317
     - -19,476
     - not run
     - 0.099
     - not run
     - 19,334
     - `placement 2 <rfe_slice_placement_2.rst>`_
   * - p3
     - ``rfe_slice``
     - detailed placement of s4, scan enable tree
     - -603
     - -1,378
     - not run
     - 0.099
     - not run
     - 19,037
     - `placement 3 <rfe_slice_placement_3.rst>`_
   * - p4
     - ``rfe_slice``
     - detailed placement of s4, test controls repaired
     - -603
     - -1,385
     - not run
     - 0.099
     - not run
     - 19,037
     - `placement 3 <rfe_slice_placement_3.rst>`_
   * - s6
     - ``rfe_slice``
     - synthesis of commit 7656956, 4 cache entries
     -
     -
     -
     -
     -
     - 12,985
     - `placement 4 <rfe_slice_placement_4.rst>`_
   * - p5
     - ``rfe_slice``
     - detailed placement of s6 on 252.72 x 190.08 um
     - -207
     - -88.5
     - not run
     - not read
     - not run
     - 15,211
     - `placement 4 <rfe_slice_placement_4.rst>`_
   * - t1
     - ``rfe_top``
     - detailed placement of commit 1749f92 on the p5 slice views
     - -744
     - -325
     - not run
     - not read
     - not run
     - 11,330
     - `top placement 1 <rfe_top_placement_1.rst>`_
   * - t2
     - ``rfe_top``
     - t1 again from global placement with the ``scan_en`` tree
     - -743
     - -324
     - not run
     - not read
     - not run
     - 11,467
     - `top placement 1 <rfe_top_placement_1.rst>`_
   * - t3
     - ``rfe_top``
     - write port and bank check fences
     - -1,889
     - -1,707
     - not run
     - 0.098
     - not run
     - 13,891
     - `top placement 2 <rfe_top_placement_2.rst>`_
   * - t4
     - ``rfe_top``
     - write port fences, diverged in global placement
     -
     -
     -
     -
     -
     -
     - `top placement 2 <rfe_top_placement_2.rst>`_
   * - t5
     - ``rfe_top``
     - write port fences, routability mode off
     - -1,759
     - -1,555
     - not run
     - not read
     - not run
     - 12,708
     - `top placement 2 <rfe_top_placement_2.rst>`_
   * - t6
     - ``rfe_top``
     - t5's netlist without fences, with spares
     - -416
     - -84.7
     - not run
     - 0.099
     - not run
     - 11,704
     - `top placement 2 <rfe_top_placement_2.rst>`_
   * - s2
     - ``rfe_slice``
     - clock tree and global route of b740da1 (33 gcells of overflow); detailed route killed in its first pass at 38.7 GB
     - -78 after the tree
     - -48.6
     - -39.6 (10 ps margin)
     - 0.099
     - 20,186 at 70% of the first pass
     - 15,132 placed
     - `clock tree <rfe_slice_clock_tree.rst>`_, `placement 5 <rfe_slice_placement_5.rst>`_, `route 1 <rfe_slice_route_1.rst>`_
   * - s3
     - ``rfe_slice``
     - detailed placement of ff0bcd7
     - -63.5
     - -2.5
     - not run
     - not read
     - not run
     - 15,383
     - `placement 5 <rfe_slice_placement_5.rst>`_
   * - t7
     - ``rfe_top``
     - clock tree and global route on t6 (12,626 gcells of overflow)
     - -360 after the tree
     - -51.3
     - -23 (5 ps margin)
     - 0.099
     - not run
     - 11,704 placed
     - `clock tree <rfe_top_clock_tree.rst>`_, `global route <rfe_top_route_1.rst>`_
   * - s4
     - ``rfe_slice``
     - detailed placement of b43f09f
     - -41.6
     - -0.36
     - not run
     - not read
     - not run
     - 15,384 (47.5%)
     - `placement 5 <rfe_slice_placement_5.rst>`_
   * - s7
     - ``rfe_slice``
     - synthesis of fb2adb1 to GDS on 261.36 x 198.72 um, no repair after global routing
     - -189.8 routed, extracted (-26.6 after the tree)
     - -46.7
     - -50 SS, -73 FF
     - not read
     - 0 after 8 passes; sign-off drc passes
     - 16,968 (47.4%)
     - `route 2 <rfe_slice_route_2.rst>`_, `sign-off 1 <rfe_slice_signoff_1.rst>`_
   * - s8
     - ``rfe_slice``
     - s7's tree, global route with repair (stopped before detailed routing)
     - -41.8 on global-route parasitics
     - -0.63
     - -24.9 (10 ps margin), stopped before its database was written
     - not read
     - not run
     -
     - `route 2 <rfe_slice_route_2.rst>`_
   * - t8
     - ``rfe_top``
     - detailed placement, notification handshake apart from the data
     - -292.9
     - -13.2
     - not run
     - not read
     - not run
     -
     - `top placement 3 <rfe_top_placement_3.rst>`_
   * - t9
     - ``rfe_top``
     - four-entry handshake buffer
     - -446.7
     - -6.3
     - not run
     - not read
     - not run
     -
     - `top placement 3 <rfe_top_placement_3.rst>`_
   * - t10
     - ``rfe_top``
     - data side a cycle later (ca8c9f2)
     - -416.5
     - -12.7
     - not run
     - not read
     - not run
     -
     - `top placement 3 <rfe_top_placement_3.rst>`_
   * - t11
     - ``rfe_top``
     - ca8c9f2 on the s7 views at a placement density of 0.40: clock tree, global route (1,882 gcells of overflow), detailed route
     - -536.7 routed (sign-off; -439.6 after the tree)
     - -349.4
     - -171 SS, -130 FF
     - not read
     - 0 after 17 passes; DRC not run in sign-off
     - 227,820 with the slices (74% of the core)
     - `top route 2 <rfe_top_route_2.rst>`_
   * - t12 to t18
     - ``rfe_top``
     - detailed placements of the notification and crossbar changes
     - -173.1 to -50.3
     - -18.4 to -1.34
     - not run
     - not read
     - not run
     -
     - `top placement 3 <rfe_top_placement_3.rst>`_
   * - t19
     - ``rfe_top``
     - detailed placement of f396cba on the s7 views
     - -37.1
     - -0.32
     - not run
     - not read
     - not run
     -
     - `top placement 3 <rfe_top_placement_3.rst>`_
   * - s9
     - ``rfe_slice``
     - synthesis of 881268b (frozen RTL) to its clock tree, global route with repair stopped in hold repair
     - -46.5 after the tree; -97.1 after repair at global route
     - -7.2
     - -192.9 at an SRAM data input
     - not read
     - not run
     -
     - `route 2 <rfe_slice_route_2.rst>`_
   * - t20
     - ``rfe_top``
     - synthesis of 1a82964 (frozen RTL) on the s9 views to its clock tree
     - -370.7 after the tree
     - -6.7
     - -29.5 (5 ps margin)
     - not read
     - not run
     -
     - `top route 2 <rfe_top_route_2.rst>`_
   * - s10
     - ``rfe_slice``
     - synthesis of fdad4c2 (count fix in ``rfe_place``) to its clock tree, clock wires on M4 and M5, stopped in global routing
     - +0.06 after the tree
     - 0.0
     - -74.6 after 11,456 hold buffers
     - not read
     - not run
     - 
     - `route 3 <rfe_slice_route_3.rst>`_
   * - s11
     - ``rfe_slice``
     - placement of s10, tree builder balancing gates by their insertion delay, to GDS (commit 0c5d0b7)
     - -2.0 placed, +0.02 after the tree, -4.2 at global route
     - -0.01 at placement
     - +10.0 at global route (margin 10)
     - not read
     - 0 after 7 passes; sign-off drc passes
     - 17,050 (47.2% with the SRAMs)
     - `route 3 <rfe_slice_route_3.rst>`_
   * - t21
     - ``rfe_top``
     - RTL of fdad4c2 on the s9 views, west port cells moved, to its clock tree
     - -392.8 after the tree
     - -27.3
     - -57.8 (5 ps margin)
     - not read
     - not run
     - 
     - `top placement 4 <rfe_top_placement_4.rst>`_
   * - t22
     - ``rfe_top``
     - RTL of 89e2468 on the s11 tree views, event logic moved under the slices, stopped in tree repair
     - -1,276.6 before repair
     - -123.2
     - not run
     - not read
     - not run
     - 
     - `top placement 4 <rfe_top_placement_4.rst>`_
   * - t23
     - ``rfe_top``
     - floorplan of t22, west port cells only, to its clock tree
     - -108.1 after the tree
     - -27.4
     - -40.7 (5 ps margin)
     - not read
     - not run
     - 
     - `top placement 4 <rfe_top_placement_4.rst>`_
   * - t24
     - ``rfe_top``
     - floorplan of t22, registers moved only behind buffers, stopped in tree repair
     - -806.1 before repair
     - -114.7
     - not run
     - not read
     - not run
     - 
     - `top placement 4 <rfe_top_placement_4.rst>`_
   * - t25
     - ``rfe_top``
     - floorplan of t22, gates moved only with a register behind them, stopped in tree repair
     - -705.5 before repair, -446.5 in repair
     - -90.0
     - not run
     - not read
     - not run
     - 
     - `top placement 4 <rfe_top_placement_4.rst>`_
   * - t26
     - ``rfe_top``
     - RTL of 89e2468 with inputs only pulling their logic west, tree and floorplan on the s11 final views, routed and finished without repair after global routing
     - -39.3 after the tree, -259.8 at global route, -286.9 in flat timing
     - -1.27 after the tree, -88.8 at global route
     - -14.8 after the tree, -108.0 at global route, -117.7 in flat timing
     - 3,802 at global route
     - 0 after 21 passes; drc not run
     - not read
     - `top placement 4 <rfe_top_placement_4.rst>`_, `top route 3 <rfe_top_route_3.rst>`_
   * - t27
     - ``rfe_top``
     - commit e599c8f on the s11 final views: gates grouped like registers, free test controls, repair after global routing; stopped in that repair
     - -92.6 after the tree, -186.9 in repair at global route
     - -27.1 after the tree
     - -52.3 after the tree (13,120 hold buffers)
     - 3,731 at global route
     - not run
     - not read
     - `top placement 5 <rfe_top_placement_5.rst>`_
   * - s12
     - ``rfe_slice``
     - commit 64349a2 flow with 20 ps of hold margin; stopped in repair after global routing once the cause of the rtl check was known
     - +25.2 after the tree
     - 0 after the tree
     - -62.8 after the tree (566 hold buffers)
     - 13 at global route
     - not run
     - not read
     - `slice route 4 <rfe_slice_route_4.rst>`_
   * - s12b
     - ``rfe_slice``
     - resynthesized with flop arrays mapped first, hold margin 13 ps; global route repaired twice, with and without slew margins, stopped there
     - +20.6 after the tree, -606 before and -129.2 after repair at global route
     - 0 after the tree, -14.7 after repair at global route
     - -64.2 after the tree (13,702 hold buffers), -336.3 at global route (6,054 endpoints), repair stopped
     - 20 at global route
     - not run
     - not read
     - `slice route 4 <rfe_slice_route_4.rst>`_
   * - s13
     - ``rfe_slice``
     - synthesis of 9fb2562 on a new machine, M5 straps at 2.7 um, to GDS with the hold round on the routed slice
     - +25.4 after the tree, -17.0 after repair at global route, -92.0 routed (extracted)
     - -6.6 routed (extracted)
     - -57.7 after the tree (8,409 buffers), +13.0 at global route (margin 13), -1.8 routed with 6 ps of margin
     - 0 at global route
     - 0 after the detailed route
     - see route 5
     - `slice route 5 <rfe_slice_route_5.rst>`_
   * - s13b
     - ``rfe_slice``
     - as s13 with M5 straps at 5.4 um, stopped after repair at global route
     - +25.0 after the tree, -100.1 after repair at global route
     - -4.0 at global route
     - -64.3 after the tree (13,728 buffers)
     - 0 at global route
     - not run
     - not read
     - `slice route 5 <rfe_slice_route_5.rst>`_
   * - t28
     - ``rfe_top``
     - commit 685b514 on the s13 placed and tree views, bank fences, stopped in the tree's hold repair
     - -128.6 after the tree (E2 outside the fences)
     - -35.0 after the tree
     - -199.6 after the tree, 21,404 buffers (RSZ-0060)
     - not reached
     - not run
     - not read
     - `top placement 6 <rfe_top_placement_6.rst>`_
   * - s14
     - ``rfe_slice``
     - RTL of e80927c, register leaves fed from the gate tree, spares at 3%, stopped in the hold repair at global route
     - -17.4 after the tree, -50.7 after repair at global route
     - -0.07 after the tree, -1.67 at global route
     - -28.9 after the tree (9,639 buffers), -119.0 at global route before its hold repair and -95.9 when it was stopped
     - 0 at global route
     - not run
     - not read
     - `slice route 6 <rfe_slice_route_6.rst>`_
   * - t29
     - ``rfe_top``
     - flow of 65133aa on the s13 final views, fences ended before the tree, global route without repair, routed without the hold round
     - -71.4 after the tree
     - -31.3 after the tree
     - -108.0 after the tree
     - 4,545 at global route
     - 0 after 44 passes of detailed routing
     - not read
     - `top route 4 <rfe_top_route_4.rst>`_
   * - s15
     - ``rfe_slice``
     - placed database of s14, clock leaf balance, stopped in global routing to merge the last 12 leaves
     - -31.0 after the tree
     - -0.16 after the tree
     - -26.9 after the tree (10,111 buffers)
     - not reached
     - not run
     - not read
     - `slice route 7 <rfe_slice_route_7.rst>`_
   * - s16
     - ``rfe_slice``
     - as s15, every leaf merged, global routing with repair
     - -31.0 after the tree, -33.9 reported after repair at global route, -346.4 on its written database
     - -0.16 after the tree, -26.9 on its written database
     - -12.6 after the tree (10,074 buffers), +0.5 on its written database
     - 0 at global route
     - not run
     - not read
     - `slice route 7 <rfe_slice_route_7.rst>`_
   * - s17
     - ``rfe_slice``
     - as s16, enable trees of split gates, layers by resistance, stopped in the repair at global route
     - +25.1 after the tree, -54.0 at global route outside the flow (-2.27 after setup repair), -100.9 in the flow when stopped
     - 0 after the tree
     - -14.3 after the tree (9,936 buffers)
     - 7 at global route
     - not run
     - not read
     - `slice route 7 <rfe_slice_route_7.rst>`_
   * - s18
     - ``rfe_slice``
     - s17's tree, global routing by resistance without repair_design, stopped
     - -729.2 at global route in the flow
     - -77.1
     - -61.0
     - 7
     - not run
     - not read
     - `slice route 7 <rfe_slice_route_7.rst>`_
   * - t30
     - ``rfe_top``
     - placed database of t29 on the s13 views, clock leaf balance, stopped in the repair at global route
     - -84.0 after the tree, -99.2 in the repair at global route when stopped
     - -54.8 after the tree
     - -36.8 after the tree (5 buffers, RSZ-0064)
     - 4,562 at global route
     - not run
     - not read
     - `top route 5 <rfe_top_route_5.rst>`_
   * - s19
     - ``rfe_slice``
     - s17's tree, the flow's global routing by resistance timed with its own and with the slice constraints, then stopped
     - -729.2 with either
     - -77.1
     - not read
     - 7
     - not run
     - not read
     - `slice route 7 <rfe_slice_route_7.rst>`_
   * - t31
     - ``rfe_top``
     - placed database of t29 on the s13 views, clock pin buffer, stopped after the tree
     - -64.4 after the tree
     - -21.7 after the tree (endpoint TNS)
     - -36.6 after the tree (8 buffers, RSZ-0064)
     - not run
     - not run
     - not read
     - `top route 6 <rfe_top_route_6.rst>`_
   * - t33
     - ``rfe_top``
     - as t31, taps aimed early and trimmed, stopped in the repair at global route
     - -71.4 after the tree, -377.6 at global route before repair
     - -32.9 after the tree (endpoint TNS)
     - -39.8 after the tree (15 buffers, RSZ-0064)
     - 4,666 at global route
     - not run
     - not read
     - `top route 6 <rfe_top_route_6.rst>`_
   * - t34
     - ``rfe_top``
     - as t33 with 100 um between tree buffers, stopped after the taps
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - `top route 6 <rfe_top_route_6.rst>`_
   * - s20
     - ``rfe_slice``
     - s17's tree, global routing timed with the built tree, stopped in repair_design by GRT-0183
     - -82.7 at global route before repair
     - not read
     - not read
     - 0
     - not run
     - not read
     - `slice route 8 <rfe_slice_route_8.rst>`_
   * - s20b
     - ``rfe_slice``
     - as s20 without repair_design, routed; the hold and slew round run again from disk and finished
     - +25.1 after setup repair at global route, -440.0 routed (extracted, before the round), -689.4 final (extracted; -305.1 at FF)
     - -88.0 final
     - -2.0 at global route against the margin, -44.3 routed before the round, -4.5 final (-29.9 at FF, one endpoint)
     - 0
     - 0 after detailed routing; 3,459 after the round's second route in one session
     - 17,903 with taps
     - `slice route 8 <rfe_slice_route_8.rst>`_, `slice route 9 <rfe_slice_route_9.rst>`_
   * - s21
     - ``rfe_slice``
     - s17's tree, design rule repair before the global router on placement parasitics (6 nets), stopped
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - `slice route 9 <rfe_slice_route_9.rst>`_
   * - s21b
     - ``rfe_slice``
     - s17's tree, design rule repair on the global routes, stopped by GRT-0183 at its start
     - not read
     - not read
     - not read
     - 0 at global route
     - not run
     - not read
     - `slice route 9 <rfe_slice_route_9.rst>`_
   * - s21c
     - ``rfe_slice``
     - as s21b with ``u_fpdu_align/_03254_`` and its cells don't-touch, stopped by RSZ-3006 in the repair
     - not read
     - not read
     - not read
     - 0 at global route
     - not run
     - not read
     - `slice route 9 <rfe_slice_route_9.rst>`_
   * - t35
     - ``rfe_top``
     - t33's placement on s20b's views, tree, global routes with 30 rounds, stopped before repair
     - -65.0 after the tree
     - -28.4 after the tree (endpoint TNS -31.8)
     - -42.5 after the tree (RSZ-0064)
     - 1,237 at global route
     - not run
     - not read
     - `top route 7 <rfe_top_route_7.rst>`_
   * - t29w
     - ``rfe_top``
     - copy of t29's final database with the top's taps swapped to the slice's LVT tap, GDS streamed again, LVS only
     - as t29
     - as t29
     - as t29
     - as t29
     - LVS: 8 of 8 items pass (wells included)
     - as t29
     - `top route 7 <rfe_top_route_7.rst>`_
   * - s22
     - ``rfe_slice``
     - s17's floorplan placed at a density of 0.46, tree, global routes three ways, stopped in the repair at global route
     - +13.9 after the tree, -844.4 at global route before setup repair, -458.3 when stopped
     - endpoint TNS -128.6 before setup repair, -75.1 when stopped
     - -18.3 after the tree (13,306 buffers)
     - 5 at global route (plain layers)
     - not run
     - not read
     - `slice route 10 <rfe_slice_route_10.rst>`_
   * - s23
     - ``rfe_slice``
     - s17's tree, global routes on plain layers with the design rule repair, routed and finished without the hold round
     - -276.4 at global route after the design rule repair, -41.8 after setup repair, -378.7 final (extracted; -22.9 at FF)
     - endpoint TNS -0.30 after setup repair, -39.4 final
     - -15.2 against the margin after hold repair at global route, +5.0 final (-6.5 at FF, 106 endpoints)
     - 0 at global route
     - 0 after detailed routing
     - not read
     - `slice route 10 <rfe_slice_route_10.rst>`_
   * - s24
     - ``rfe_slice``
     - s17's tree, M4 and M5 adjusted to 0.10, every net routed again after repair, routed and finished without the hold round; whole signoff run
     - -49.0 at global route, -150.8 final (extracted; +146.8 at FF)
     - -0.36 at global route, -5.67 final
     - +1.8 at global route, -13.4 final at SS (4 inputs), +2.6 at FF
     - 0 at global route
     - 0 after detailed routing; signoff DRC not finished
     - 17,758 with spares
     - `slice route 11 <rfe_slice_route_11.rst>`_
   * - s25
     - ``rfe_slice``
     - s24's netlist placed with the CRC tracker fenced, tree, stopped in the design rule repair at global route
     - -29.0 placed (ideal clocks), +23.5 after the tree
     - -352.4 placed
     - -18.7 after the tree (12,803 buffers)
     - 47 at global route, 1,444,911 um of wire
     - not run
     - not read
     - `slice route 11 <rfe_slice_route_11.rst>`_
   * - s26
     - ``rfe_slice``
     - s24's tree through global routing with wires over 150 um split in the design rule repair
     - +15.3 on the incremental routes after the second repair, -110.4 on the last full route
     - -3.34 on the last full route
     - -21.1 on the last full route
     - 0 at global route, 1,065,851 um
     - not run
     - not read
     - `slice route 11 <rfe_slice_route_11.rst>`_
   * - t36
     - ``rfe_top``
     - t35's placement and tree on s20b's views, LVT taps, M4 to M7 adjusted to 0.10, plain layers, stopped in the hold repair at global route
     - -318.3 before setup repair, -131.7 after it
     - not read
     - not read
     - 0 at global route (t35: 1,237), 1,957,554 um
     - not run
     - not read
     - `slice route 11 <rfe_slice_route_11.rst>`_
   * - p27
     - ``rfe_slice``
     - placement only, on the RTL with the parser, align, configuration and ring size fixes and eight cache entries, before the notification and run builder fixes; a probe of area and timing
     - +1.8 placed (ideal clocks, placement parasitics)
     - 0 placed
     - not read
     - not routed
     - not run
     - 22,673 um2 at placement, 45% (44% in run s24)
     - `slice placement 27 <rfe_slice_place_27.rst>`_
   * - p28
     - ``rfe_slice``
     - placement only, on the notification and run builder fixes before the staging write buffer, the four-entry placement queues and the delayed error flag
     - -39.9 placed (ideal clocks, placement parasitics)
     - -0.72 placed
     - not read
     - not routed
     - not run
     - 23,062 um2 at global placement, 45%
     - `slice route 12 <rfe_slice_route_12.rst>`_
   * - s28
     - ``rfe_slice``
     - the full flow on the RTL of 1f79d47; detailed route ends with 0 violations, routed slack not read
     - -34.5 placed (``u_crc32c`` only), +23.7 after global route and its repairs
     - 0 after global route
     - +12.4 after global route (13,731 hold buffers after the tree)
     - 0 at global route, 1,150,925 um
     - 0 after detailed route
     - 23,566 um2 at placement, 46%
     - `slice route 12 <rfe_slice_route_12.rst>`_
   * - t37
     - ``rfe_top``
     - top on s28's tree-stage views, RTL of 1f79d47, stopped in global route to free memory for s28's detailed route
     - -77.3 after the tree's repair, at a notification clock gate enable
     - not read
     - -43.8 after the tree's repair
     - extra iterations begun, not finished
     - not run
     - not read
     - `slice route 12 <rfe_slice_route_12.rst>`_
   * - s29
     - ``rfe_slice``
     - the full flow on the RTL of 0d9753e to detailed routing with 0 violations; the hold round's route was stopped before it finished, no final database
     - -61.3 after global route and its repairs, -118.5 routed and extracted (``u_crc32c`` only)
     - not read
     - +2.87 routed and extracted
     - 0 at global route
     - 0 after detailed route
     - not read
     - `slice route 13 <rfe_slice_route_13.rst>`_
   * - t38
     - ``rfe_top``
     - top on s28's tree-stage views, RTL of 0d9753e, stopped in the design rule repair after global routing
     - -56.4 after the tree's repair, at ``u_write_port0.dma_awaddr[46]``
     - -29.6 after the tree's repair
     - -51.8 after the tree's repair, with its 15 ps margin, at ``u_table_update.wr_entry[100]``
     - 609 at global route, 599 on M6 above bank 2
     - not run
     - not read
     - `slice route 13 <rfe_slice_route_13.rst>`_
   * - s30
     - ``rfe_slice``
     - the full flow on the RTL of 33123a3 to GDS, the final database without the hold round (its route ran out of memory); views written
     - -2.7 after global route and its repairs, -44.2 routed and extracted, -7.1 at sign-off after threshold swaps (signoff --only timing)
     - -0.012 at sign-off
     - -9.7 at FF at sign-off (61 endpoints)
     - 0 at global route, 1,162,448 um
     - 0 after detailed route
     - 26,905 um2 with the SRAMs, 53% of the core (final)
     - `slice route 13 <rfe_slice_route_13.rst>`_
   * - s30e
     - ``rfe_slice``
     - s30's routed database with the hold and slew round routing only its changed nets and one named pin's net, then the final stages and GDS
     - -37.0 before threshold swaps, -7.4 at sign-off after them (signoff --only timing)
     - -0.014 at sign-off
     - -10.5 at FF at sign-off (61 endpoints)
     - not rerun
     - 0 after the round's route
     - not read
     - `slice route 13 <rfe_slice_route_13.rst>`_
   * - t40
     - ``rfe_top``
     - top of the RTL of 33123a3 on s31's tree-stage views, sparser M6 grid, through the tree and its repair; not routed
     - -429.2 after the tree's repair, in ``u_write_port3``
     - -232.1 after the tree's repair
     - -62.5 after the tree's repair, with its 15 ps margin (13,576 buffers)
     - not routed
     - not run
     - not read
     - `slice route 14 <rfe_slice_route_14.rst>`_
   * - s31
     - ``rfe_slice``
     - s30's RTL rebuilt from the committed files on a new machine, flow of cc8aadc (design rules repaired again on the second global routes); stopped in detailed routing by the end of the session
     - -2.8 after global route and its repairs
     - -0.025 after global route
     - +10.8 after global route
     - 0 at global route, 1,172,574 um
     - 42,200 after the first pass, not finished
     - not read
     - `slice route 14 <rfe_slice_route_14.rst>`_
   * - t41
     - ``rfe_top``
     - top of the RTL of 33123a3 on s32's tree-stage views, flow of ee86234; stopped in the tree's repair, which read what t40 read, and its placed database read
     - -849.1 placed, before repair, in ``u_write_port3``
     - not read
     - not read
     - not routed
     - not run
     - not read
     - `top placement 7 <rfe_top_placement_7.rst>`_
   * - t42
     - ``rfe_top``
     - t41 with each write port's pins under the middle of its slice's placement pins (005caf1), through global routing; its repair after global routing stopped for memory
     - -230.1 placed (``u_xbar``), -69.9 after the tree's repair
     - -31.7 after the tree's repair
     - -40.8 after the tree's repair, with its 15 ps margin
     - 0 at global route, 2,027,205 um
     - not run
     - not read
     - `top placement 7 <rfe_top_placement_7.rst>`_
   * - s32
     - ``rfe_slice``
     - RTL of 33123a3 built again from the committed files, flow of ee86234, alone on the machine; detailed routing finished (kept as ``rfe_slice_s32g``), hold and slew round stopped on a pin without an access point in each of its three tries (DRT-1231), so no final stage
     - -2.8 after global route and its repairs
     - -0.025 after global route
     - +10.8 after global route
     - 0 at global route, 1,172,574 um
     - 0 after detailed routing
     - not read
     - `slice route 15 <rfe_slice_route_15.rst>`_
