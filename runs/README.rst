Runs
====

Every run that reached a stage and decided something is listed here, in order. Timing is at the slow corner (SS, 0.63 V, 100 C) in func mode with 5% derate and 30 ps setup uncertainty, with ideal clocks and wire parasitics estimated from placement, unless a row says otherwise. Hold is at the fast corner with 10 ps uncertainty. Area is standard-cell area in um\ :sup:`2` without fill. Overflow and DRC counts are blank until a run has reached global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - T1
     - tile, 12 entries
     - 96387c0 + RTL of 16:50
     - placement
     - -223.6
     - not kept
     - not kept
     -
     -
     - not kept
     - not kept
     - ``tile_grant_path.rst``
   * - T2
     - tile, 12 entries
     - 3d81630
     - placement
     - -108.7
     - -2663.1
     - 7.8
     -
     -
     - 23,959
     - 3,464.8
     - ``tile_grant_path.rst``
   * - T3
     - tile, 12 entries
     - 1f6d876
     - placement
     - -19.3
     - -350.0
     - 7.1
     -
     -
     - 24,251
     - 3,503.7
     - ``tile_grant_path.rst``, ``tile_entries.rst``
   * - T4
     - tile, 13 entries
     - 5b78883
     - placement
     - -38.8
     - -1022.3
     - 6.5
     -
     -
     - 25,001
     - 3,680.8
     - ``tile_entries.rst``
   * - C1
     - cluster, on the T3 abstract
     - 1f6d876
     - placement, flat timing
     - 27.7 (top), -9.6 (flat grant loop)
     - not kept
     - -15.8
     -
     -
     - 21,894
     - 2,821
     - ``cluster_grant_loop.rst``
   * - C2
     - cluster, on the T4 abstract
     - 5b78883
     - placement, flat timing
     - 23.5 (top), -21.8 (flat grant loop)
     - not kept
     - -16.0
     -
     -
     - 21,953
     - 2,833.9
     - ``cluster_grant_loop.rst``
   * - T5
     - tile, 13 entries
     - 0ebc55a
     - global route (stopped)
     - -104.9
     - -4872.6
     - -0.7
     - 0
     -
     - not kept
     - 3,978.6
     - ``tile_clock_tree_route.rst``
   * - T6
     - tile, 13 entries
     - 0ce2d4b
     - global route (stopped)
     - -68.4
     - -3166.5
     - 0.4
     - 0
     -
     - 25,388 placed
     - 4,005.2
     - ``tile_clock_tree_route.rst``
   * - C4
     - cluster, on the T4 abstract
     - 7b1f253
     - placement, flat timing
     - 18.5 (top), +122.4 (flat grant loop)
     - not kept
     - -16.0
     -
     -
     - 22,119
     - 2,904.9
     - ``cluster_grant_loop.rst``
   * - C5
     - cluster, on the T4 abstract
     - 7b1f253
     - clock tree (trial)
     - -294.6 (top)
     - not kept
     - -336.3
     -
     -
     - not kept
     - not kept
     - ``cluster_clock_tree.rst``
   * - T7
     - tile, 13 entries, new budgets
     - f0bed8b
     - detailed route (stopped)
     - -25.1 (global route, after repair)
     - -637.3
     - 6.9
     - 0
     - 6,934 at 60% of the third pass
     - not kept
     - not kept
     - ``tile_route.rst``
   * - T8
     - tile, pin strip open on M4 and M6
     - b119483
     - detailed route
     - -33.6 (global route, after repair)
     - -1,181.8
     - 5.2
     - 0
     - see ``tile_route.rst``
     - not kept
     - 3,983.2 before fill (hold buffers 2.91%)
     - ``tile_route.rst``
   * - C6d
     - cluster, on the T7 tree-stage abstract
     - a790761
     - clock tree and hold
     - +10.2 after the tree's repair, -17.3 after hold repair
     - -97.0
     - 10.0
     -
     -
     - not kept
     - not kept
     - ``cluster_clock_tree.rst``
   * - C6e
     - cluster, on the T7 tree-stage abstract
     - eb71778
     - clock tree and hold
     - +6.9 after the tree's repair, -22.4 after hold repair
     - -42.4
     - 10.1
     -
     -
     - not kept
     - not kept
     - ``cluster_clock_tree.rst``
   * - C7
     - cluster, on the T8 global-route abstract
     - b119483
     - global route (stopped)
     - -28.8 after hold repair
     - -151.7
     - 9.4
     - 354,327
     -
     - not kept
     - not kept
     - ``cluster_route.rst``
   * - C8
     - cluster, issue ports beside their tile pins
     - 6728c96
     - global route (stopped)
     - +0.2 after hold repair (placement wires)
     - 0.0
     - 10.2 (4,408 hold buffers)
     - 337,331
     -
     - not kept
     - not kept
     - ``cluster_route.rst``
   * - C9
     - cluster, stitch keeps synchronizer first stages off segment ends
     - 4875146
     - clock tree and hold; crossings check
     - +7.4 at placement (ideal clocks), +0.2 after hold repair
     - 0.0
     - 10.2 (4,408 hold buffers)
     -
     -
     - 22,168 placed
     - 3,056.1 placed
     - ``cluster_route.rst``
   * - T9
     - tile, M2 and M3 held back at global route
     - 4700370 + adjustments of 0.45 and 0.35
     - global route (stopped by its setup gate)
     - -133.9 (global route, after repair)
     - -7,007.6
     - -0.7
     - 0
     -
     - not kept
     - not kept
     - ``tile_route.rst``
   * - T10
     - tile, no decap ahead of the router; threshold swaps on the routed wires
     - 0ad1d51 (route from 5279b66)
     - GDS and full ``signoff`` run (FAIL: slack, electrical; both pending)
     - -40.1 in ``signoff`` at SS (-54.4 before the swaps)
     - -1,185 over 52 endpoints in ``signoff``
     - 5.6 in ``signoff``
     - 0
     - 0 router violations; ``signoff`` drc passes
     - 28,753 before fill
     - 4,000 (``signoff``'s cell area)
     - ``tile_route.rst``, ``tile_signoff.rst``
   * - T11
     - tile, T10 with the scan-enable slew stage
     - 523f50f
     - GDS and full ``signoff`` run (OPEN: slack, electrical; both pending)
     - -40.0 in ``signoff`` at SS
     - -1,180 over 52 endpoints in ``signoff``
     - 5.6 in ``signoff``
     - 0
     - 0 router violations in the stage
     - 28,755 before fill
     - 4,000
     - ``tile_signoff.rst``
   * - C10
     - cluster, routing view of the tile, dispatch lanes over the middle columns
     - 178d5f6 without the bit order
     - global route, first pass only (scratch session)
     - -19.0 after hold repair
     - -189.0
     - 10.0 (4,967 hold buffers)
     - 270,667 after the first pass
     -
     - not kept
     - not kept
     - ``cluster_route.rst``
   * - C11
     - cluster, dispatch and result pins bit by bit
     - 178d5f6
     - global route (stopped after 70 minutes)
     - -55.9 after hold repair
     - -3,121.7
     - 10.0 (4,334 hold buffers)
     - 208,748 after the first pass
     -
     - not kept
     - not kept
     - ``cluster_route.rst``
   * - C12
     - cluster, grid before pins, no port beside an M7 strap
     - 2661fcc
     - global route, first pass only (scratch session)
     - -39.6 after hold repair
     - -4,485.0
     - 10.0 (5,069 hold buffers, 10.5% of the top's cell area)
     - 212,365 after the first pass
     -
     - not kept
     - 3,530.6 with hold buffers
     - ``cluster_route.rst``
   * - C13
     - cluster on the routed tile's views (T10)
     - 150cdd9
     - clock tree and hold
     - -37.5 after hold repair (placement wires)
     - -4,544.8
     - 10.0 (6,085 hold buffers, 12.5% of the top's cell area)
     -
     -
     - not kept
     - 3,562.2 with hold buffers
     - ``cluster_route.rst``
   * - C15
     - cluster, pins in value groups, result taps
     - d4b1504 (flow before the channel and tree changes)
     - clock tree and hold
     - -276.7 after hold repair (placement wires)
     - -2,852.8
     - 10.1 (7,052 hold buffers)
     - 66,045 in the router's first pass
     -
     - not kept
     - not kept
     - ``cluster_route.rst``
   * - C20
     - cluster, no cells in the channels, issue and result ports spread
     - d4b1504 (flow before the tree change)
     - clock tree and hold
     - -262.4 after hold repair (placement wires)
     - -1,931.4
     - 9.7 (5,820 hold buffers)
     - 5,354 in the router's first pass (detail_place)
     -
     - 22,562 at detail_place
     - 3,228.4 at detail_place
     - ``cluster_route.rst``
   * - C21
     - cluster, phase gates kept single, free-branch delay fixed
     - c1bf61b
     - global route with repair; detailed route stopped after nine passes
     - +7.7 after repair (global-route wires)
     - 0.0
     - -33.0 after the second route (219 hold buffers added to 3,772)
     - 314 after ten extra iterations
     - 5,059 after the ninth pass (42,841 after the first)
     - 27,291
     - 3,634.4 (hold buffers 8.41%)
     - ``cluster_route.rst``
   * - C22
     - cluster, global placement at a target density of 0.3 (probe outside make, T10's views)
     - 544f5f1 with the density changed
     - detailed route running (10 passes)
     - -18.8 after repair (global-route wires)
     - -176.7
     - -18.9 after the second route (3,126 hold buffers before it)
     - 312 after repair
     - 1,030 after the tenth pass (38,858 after the first)
     - not kept
     - not kept
     - ``cluster_route.rst``
   * - T11 E1, E2
     - tile, repair of setup and slew on the routed wires (probe on T11's database)
     - 4de17b5 (T11's database) with a stage not committed
     - detailed route of the changed nets, stopped
     - -25.7 at best in timing-only sessions (sizing, pin swaps, cloning)
     -
     - 4.6 before
     -
     - E1: 13,099 after the first pass (1,563 nets); E2: stuck at 21 (149 nets)
     - 27,791 + 22 buffers (E2)
     -
     - ``tile_signoff.rst``
   * - C23
     - cluster, the flow at density 0.3 (tile views that time no wires)
     - 4de17b5
     - detailed route, stopped after 26 passes
     - -18.8 after repair (global-route wires)
     - -176.7
     - -18.9 after the second route (3,126 hold buffers before it)
     - 312 after repair
     - 50 after the 24th pass, 72 after the 26th (38,858 after the first)
     - not kept
     - not kept
     - ``cluster_route.rst``
   * - C24
     - cluster, tile views written from the extraction
     - 48f5b15
     - global route with repair; detailed route stopped in its first pass
     - -19.0 after repair (global-route wires)
     - -89.7
     - -9.9 after the second route (6,910 hold buffers, 12.8% of the top's cell area)
     - 353 after repair
     -
     - 31,210
     - 3,925.4 (hold buffers 12.8%)
     - ``cluster_route.rst``
   * - C24 delay-cell probe
     - cluster, the delay cells freed for hold repair (probe from C24's placement)
     - 48f5b15 with the change of 474d594
     - clock tree and hold
     - +7.0 after hold repair (placement wires)
     - 0.0
     - 10.0 (2,019 hold buffers, 5.65% of the top's cell area)
     -
     -
     - 26,283
     - 3,619.8
     - ``cluster_route.rst``
   * - C25
     - cluster, the kit's delay cells freed for hold repair
     - 474d594
     - global route with repair; detailed route stopped in its first pass
     - -61.6 after repair (global-route wires)
     - -569.5
     - -40.9 after the second route (2,550 hold buffers, 7.02% of the top's cell area)
     - 322 after repair
     -
     - 26,839
     - 3,679.8 (hold buffers 7.02%)
     - ``cluster_route.rst``
   * - C26 probe
     - cluster, delay cells and a setup margin in hold repair (probe from C25's placement)
     - 474d594 with the change of 58872e4
     - global route with repair
     - -13.5 after repair (global-route wires)
     - -13.5
     - -19.8 after the second route (2,550 hold buffers, 7.03% of the top's cell area)
     - 328 after repair
     -
     - 26,819
     - 3,675.3 (hold buffers 7.03%)
     - ``cluster_route.rst``
   * - C26
     - cluster, the flow with the setup margin in hold repair
     - 58872e4
     - global route with repair (the probe's figures); detailed route stopped in its fifth pass at the end of a session
     - -13.5 after repair (global-route wires)
     - -13.5
     - -19.8 after the second route (2,550 hold buffers, 7.03%)
     - 328 after repair
     -
     - 26,819
     - 3,675.3 (hold buffers 7.03%)
     - ``cluster_route.rst``
   * - R6
     - tile, wake-compare region, root balance threshold, 20 ps setup and 30% slew margins, clock-gate branch balance (probe from T11's databases)
     - 288d13f
     - global route with repair
     - -4.1 after repair (global-route wires)
     - -15.0
     - +6.9
     - 0
     -
     -
     -
     - ``tile_signoff.rst``
   * - R7
     - tile, R6 with the grant loop's budgets re-split by 10 ps to each tile leg (probe, new placement)
     - ae600f7
     - global route with repair
     - -5.1 after repair (global-route wires)
     - -11.8
     - +7.5
     - 0
     -
     -
     -
     - ``tile_signoff.rst``
   * - T12
     - tile, the merged flow of R7 in the main build
     - c4df353
     - global route with repair (R7's figures exactly)
     - -5.1 after repair (global-route wires)
     - -11.8
     - +7.5
     - 0
     -
     -
     -
     - ``tile_signoff.rst``
   * - C27
     - cluster, C26's flow with the detailed route capped at 20 passes, on T11's views
     - 06f447b
     - detailed route (21 passes), fill, GDS, ``signoff``
     - -134.4 (extracted)
     - -9,168.5
     - -16.4 (extracted)
     - 328 after the global route's repair
     - 107
     - 26,819
     - 3,675.3 (hold buffers 7.03%)
     - ``cluster_route.rst``
   * - T12
     - tile, the same run from its global route
     - fb232e3 (route), 418f89f (slew stage)
     - detailed route, 10 passes, no violation (1 h 42 min); threshold swaps on the routed wires
     - -14.5 after the swaps (extracted; -55.8 before)
     - -95.9
     - +4.2 (extracted)
     - 0
     - 0
     -
     -
     - ``tile_signoff.rst``
   * - C28
     - cluster, spine grid on M5 and M6, port buffers, clock branches, on T11's views
     - 46944b7
     - stopped in its global route for C29
     -
     -
     -
     -
     -
     -
     -
     - ``cluster_route.rst``
   * - C29
     - cluster, C28 with the branch balance inside the top's groups
     - f70b41c
     - global route failed (overflow 96,879)
     - -89.9 after hold repair
     - -11,417.3
     - +10.0
     - 96,879
     -
     -
     -
     - ``cluster_route.rst``
   * - C30
     - cluster, C29 without the port buffers
     - f924361
     - global route with repair; its detailed route was killed in its second pass when the machine ran out of memory
     - -25.5 after repair (global-route wires); +19.1 after hold repair
     - -56.6
     - -19.9
     - 344 after repair
     -
     -
     -
     - ``cluster_route.rst``
   * - C31
     - cluster, C30's flow on T12's views
     - bf7c851 to the global route, 7e19501 from the detailed route
     - detailed route (51 min, ten threads), repair by threshold swaps, fill, GDS; its sign-off run was stopped by a memory limit
     - +8.2 after repair (global-route wires); -78.6 routed; +10.3 after 137 swaps (flow's timing)
     - 0.0
     - -10.0 routed
     - 443 after repair
     - 14 router markers
     -
     -
     - ``cluster_route.rst``
   * - C32
     - cluster, C31 with a buffer at every port placed under its pin, scan_in buffers kept, 20% slew and capacitance margin at the global route
     - 9e0916e (flow), 3049d38 and d9e280e (repair stage), on T12's views
     - detailed route (65 min), repair by 783 threshold swaps, fill, GDS, ``signoff`` (SIGNOFF OPEN, 22 checks passing, at fcb4cdf), flat timing, own checks
     - -69.0 after the second global route; -109.9 routed; -18.9 after swaps (flow), -6.4 in ``signoff`` (4 endpoints)
     - -91.5 (flow)
     - -1.5 (flow), -1.1 in ``signoff``
     - 175 after repair
     - 11 router markers
     -
     -
     - ``cluster_route.rst``
   * - T13
     - tile, T12's routed tile through the completed setup stage on the routed database
     - 423a793, a5f4f3a
     - setup stage (wake leg repaired, checker in strips), fill, GDS, abstract, ``signoff`` (SIGNOFF PASS, 27 checks, at e017fc5)
     - +3.9 in ``signoff`` (T12: -12.8)
     - 0.0
     - +4.4 in ``signoff``
     - 0
     - clean
     -
     -
     - ``tile_signoff.rst``
   * - C33
     - cluster, C32 with M5 spine straps every 5.4 um, leaf clusters of ten, phase gates at their muxes, top_3's detours on direct branches, hold margins 25/15 ps, 30% slew margin at the global route; T12's views to the route, T13's from the repair stage
     - fc4ec18 (flow), 7857ee2 (repair stage)
     - detailed route (76.6 min, after a first attempt killed by its memory limit), repair by 333 threshold swaps and 49 slower swaps for hold, fill, GDS, ``signoff`` (SIGNOFF OPEN, 24 checks passing, at 7a74cd4; a first run failed only on the IR row that no longer applied), flat timing, own checks
     - -36.6 after the second global route; -84.1 routed; -10.8 after swaps (flow), -38.2 in ``signoff`` (223 endpoints)
     - -18.0 (flow)
     - -37.5 after the second global route; -24.6 (flow), -26.9 in ``signoff``
     - 176 after repair
     - 23 router markers
     -
     -
     - ``cluster_route.rst``
   * - C34
     - cluster, C33 with hold margins back at 10 ps, test_mode released for the global route's repair, on T13's views
     - 8f6c751, 003df93 (flow); 53de6f7 (repair stage)
     - detailed route (61.4 min), repair stage three times (threshold swaps for setup, clock, slew and hold; setup swaps at the slow corner alone), fill, GDS, ``signoff`` (SIGNOFF OPEN, 24 checks passing, at 53de6f7; a run on the second repair's layout failed on 21 open nets), own checks
     - -43.9 after the second global route; -124.3 routed; -45.0 in ``signoff`` (11 endpoints)
     - -0.11 ns in ``signoff``
     - -1.7 after the second global route; -5.0 (func) and -10.8 (shift) in ``signoff``
     - 164 after repair
     - 8 router markers, 5 LVS shorts
     -
     -
     - ``cluster_route.rst``
   * - C35p
     - probe from C34's detailed placement (outside make): the tree's balance and the repairs with the platform's clock wire estimate, branch delay buffers in front of each leaf's own buffer
     - 571c0b6
     - tree, hold, global route; stopped there
     - -97.4 after the second global route
     -
     - -28.8 after the second global route
     - 175 after repair
     -
     -
     -
     - ``cluster_route.rst``
   * - C35
     - cluster, C34 with the branch delay buffers in front of each leaf's own buffer
     - b3416a0
     - tree, hold, global route, detailed route (75.3 min), repair stage (threshold swaps), fill, GDS, ``signoff`` (SIGNOFF OPEN, 24 checks passing, at 4b36e3c; the same again on the flow's final layout at 5bab1f7), layout figures, own checks, flat timing
     - -3.3 after the second global route; -72.6 routed; -28.4 in ``signoff`` (3 endpoints)
     - -0.029 ns in ``signoff``
     - -33.8 after the second global route; func meets in ``signoff``, shift -21.3 at FF
     - 174 after repair
     - 10 router markers, 6 LVS shorts
     -
     -
     - ``cluster_route.rst``
   * - C36p
     - probe: C35's global route with M6 blocked over the tiles' pin strips for the detailed route
     - 7af6b14 (reverted by 1da4657)
     - detailed route, stopped after five passes
     -
     -
     -
     -
     - 7,088 router markers after the fifth pass (C35: 100)
     -
     -
     - ``cluster_route.rst``
   * - C36
     - cluster, C35's detailed route through the repair stage with sizing at SS, clock-slew repair at TT and scan-hop hold buffers at FF in shift, each in a session of its own
     - a8ec1de (repair stage)
     - repair stage four times: stopped twice on the route's markers, once on a second route in the same session, and once on 10 new checker markers; no fill, no ``signoff``
     - -26.7 after the repair's route (two corners loaded)
     - -459.0
     - -13.5 after the repair's route
     -
     - 1 marker left by the repair's route, 10 new checker markers
     -
     -
     - ``cluster_route.rst``
   * - C37
     - cluster, C35's detailed route through the repair stage with the sizing and scan-hop sessions
     - 4eeef5a (repair stage)
     - repair stage, stopped on 8 new checker markers; no fill, no ``signoff``
     - -26.3 after the repair's route (two corners loaded)
     - -383.9
     - +4.9 after the repair's route
     -
     - 1 marker left by the repair's route, 8 new checker markers
     -
     -
     - ``cluster_route.rst``
   * - C38
     - cluster: a 320 ps slew limit on the design (the tiles' input pins), one tie cell per load, phase counter flops and gates on buffers of their own, leaves over 45 um split among copies of their driver, the fabric tree delayed to top_3's depth, 15 ps setup margin and the port-budget reference on placement parasitics at the global route (two earlier trees stopped at the global route, see the record)
     - a457b9f
     - floorplan to GDS (detailed route 42.7 min), ``signoff`` (SIGNOFF OPEN, 24 checks passing), layout figures, own checks, flat timing, IR maps
     - -13.4 after the second global route; -70.8 routed; +5.0 in ``signoff`` (setup meets)
     - 0 in ``signoff``
     - -34.1 after the second global route; -13.0 (func) and -12.9 (shift) at FF in ``signoff``
     - 188 after repair
     - 11 router markers, 2 LVS shorts
     -
     - 4,068.2
     - ``cluster_route.rst``
   * - C39p
     - probe from C38's detailed placement (outside make): the leaf spread on top_3's leaves alone
     - a457b9f + probe script
     - tree and the first global route, stopped there
     - -26.7 on the first global route (load_stage's reference register)
     -
     -
     -
     -
     -
     -
     - ``cluster_route.rst``
   * - C39
     - cluster: C38 with the leaves under each clock gate balanced to the gate's latest leaf before the branch balance (a first form after the branch balance stopped at the global route)
     - 9bff1a4
     - tree to GDS (detailed route 47.5 min), ``signoff`` (SIGNOFF OPEN, 24 checks passing), layout figures, own checks, flat timing, IR maps
     - -36.4 after the second global route; -98.3 routed; +11.4 in ``signoff`` (setup meets)
     - 0 in ``signoff``
     - -16.1 after the second global route; -6.3 (func) and -16.5 (shift) at FF in ``signoff``
     - 190 after repair
     - 15 router markers, 5 LVS shorts
     -
     - 4,044.1
     - ``cluster_route.rst``
   * - C40p
     - probe from C39's detailed placement (outside make): the leaf spread's kept driver moved to its run's middle
     - 9bff1a4 + probe script
     - tree and the first global route, stopped there
     - -101.1 on the first global route (load_stage's reference register)
     -
     -
     -
     -
     -
     -
     - ``cluster_route.rst``
   * - C41
     - cluster: the mended read handshake (RTL at 2ed4f99) on T13's views from the rebuilt tile; C39's flow plus the repair stage's one-corner hold sessions
     - 33c8778
     - synthesis to GDS (detailed route 55.4 min), ``signoff`` (SIGNOFF FAIL with C39's rows, SIGNOFF OPEN with 25 checks passing once keyed per item), layout figures, own checks, flat timing with scan_en free
     - -37.3 after the second global route; -77.4 routed; +3.9 in ``signoff`` (setup meets)
     - 0 in ``signoff``
     - -27.1 after the second global route; -5.7 (func, 9 endpoints) at FF and +1.1 (shift) in ``signoff``
     - 162 after repair
     - 14 router markers (12 M5 spacing, 2 M3 shorts), no LVS short
     -
     - 3,853.1
     - ``cluster_route.rst``
   * - C42
     - cluster: C41's detailed route, the repair stage again with hold cells in place of buffers where no threshold step is left
     - 45b1a67
     - repair stage to GDS, ``signoff`` (SIGNOFF OPEN, 26 checks passing; slack passes), layout figures, own checks, flat timing, IR maps, pictures
     - +3.9 in ``signoff`` (setup meets)
     - 0 in ``signoff``
     - +1.1 at FF in ``signoff`` (hold meets in every mode and corner)
     - 162 after repair (C41's)
     - 14 router markers (C41's), none new; 12 M5 spacing and 2 M3 shorts in ``signoff``, no LVS short
     -
     - 3,853.1
     - ``cluster_route.rst``
   * - C43
     - cluster: C42's detailed route, a clock-tree session (repeater, leaf drivers to their registers' middle) and swaps within each clock group in the repair stage
     - c2d1c8f less the moved delay buffers
     - repair stage, stopped after the setup swaps
     - -0.2 after the setup swaps (two corners)
     -
     -
     - 162 (C41's)
     - 0 router markers on 78 nets
     -
     -
     - ``cluster_route.rst``
   * - C44
     - cluster: as C43, the delay buffers in front of a moved leaf driver moved along
     - c2d1c8f
     - repair stage, stopped by the checker's 16 new markers (all at its tile edges)
     - +11.1 at SS alone
     -
     - +2.0 at FF (func)
     - 162 (C41's)
     - 0 router markers; 16 new checker markers
     -
     -
     - ``cluster_route.rst``
   * - C45
     - cluster: group swaps may take a cell above a leaf; markers checked again in a box
     - acff0ca
     - repair stage, stopped after the FF hold session
     - +11.1 at SS alone
     -
     - +2.0 at FF (func)
     - 162 (C41's)
     -
     -
     -
     - ``cluster_route.rst``
   * - C46
     - cluster: C42's detailed route, tree session, group swaps tried again after each kept swap
     - c1b4a23
     - repair stage to GDS, ``signoff`` (SIGNOFF FAIL only on the now empty clocks pending row; 26 checks passing), layout figures, own checks, flat timing, IR maps, picture
     - +16.2 in ``signoff``
     - 0 in ``signoff``
     - +2.1 at FF in ``signoff``
     - 162 (C41's)
     - 14 in ``signoff`` (12 M5 spacing, 2 M3 shorts), none new
     -
     - 3,853.4
     - ``cluster_route.rst``
   * - C47
     - cluster: C42's detailed route, the tree session's second pass (late leaves' delay buffers taken out) and a 45 ps launch hold for the tiles' inputs
     - aa136dd
     - repair stage to GDS, ``signoff`` (figures as recorded; the machine was replaced before the logs were read), own checks (results lost), picture
     - +5.9 in ``signoff``
     -
     - -1.1 at FF in ``signoff``
     - 162 (C41's)
     - 0 router markers on the tree session's nets
     -
     - 3,852.4
     - ``cluster_route.rst``; not kept
   * - C48
     - cluster: synthesis to GDS on T13's derated views, the repair stage with its delay-buffer pass, 20 ps launch hold and no hold miss in that pass; a clean-checkout ``make signoff`` made on two other machines
     - a7d4ce6
     - GDS, ``signoff`` (SIGNOFF FAIL; only the items outside the pending rows are known here)
     - -18.3 in ``signoff``
     - -32.5 (2 endpoints)
     - -10.0 at FF (func), -5.0 (shift) in ``signoff``
     -
     - 2 M6 shorts, 3 M3 spacing markers beyond the older rows
     -
     -
     - ``cluster_route.rst``
   * - C49
     - cluster: synthesis to detailed route on the views of T13's first repair stage, the repair stage on its final views, hold buffers at register inputs; built on this machine
     - 9853893
     - detailed route (its repair stage never ran; the build folder was lost)
     - -45.5 at the global route
     - -227.3
     - -33.3 at FF (two corners)
     - 170
     - 12 router markers after 20 passes (7 shorts, 5 of the markers on M6)
     -
     -
     - ``cluster_route.rst``

The pictures ``rs_tile_placed.png`` (run T4) and ``rs_cluster_placed.png`` (run C9) show the placed layouts, ``rs_tile_routed.png`` the routed tile of run T12 after its repair and slew stages, drawn from its final DEF by ``flow/tile/image.py``, and ``rs_cluster_routed.png`` the routed top of run C46 (C48's layout is not on this machine) with the tiles' abstracts, drawn by ``make cluster-picture``, and ``rs_cluster_congestion.png`` and ``rs_cluster_density.png`` the global-route usage of runs C41 to C46 (one global route, drawn with the label C42) on M3 to M7 and its placement density, drawn by ``make cluster-congestion-picture``. The IR maps ``ir_*.png`` are described in ``ir_maps.rst``. The tile picture shows the power grid, the six reserved M6 bands and the grant region under the middle of the north edge. In the cluster picture the M7 to M9 mesh covers the tile rows, and the spine and channels hold the top's cells.
