Tile routing and the pin strip
==============================

Budgets
-------

Run T6 missed the tile's own legs of the grant loop after global route: -63 ps at ``grant_tag`` and -68 ps at the ready flops, while flat timing of the placed levels (run C4) left 122 ps on the whole loop. We moved 50 ps of the top's leg to the tile, 20 ps to the grant leg and 30 ps to the wake leg (``doc/plan.rst``, Timing budgets), and reran the tile from synthesis as run T7.

The global route stage then repaired setup and hold with the routed parasitics and routed the design again in full, because the incremental router prints no congestion report to judge.

.. list-table::
   :header-rows: 1

   * - Stage, run T7
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Placement, ideal clocks
     - -22.9
     - 
   * - After the tree and its repair
     - -16.2
     - +9.3
   * - Global route, before repair
     - -63.2
     - +3.3
   * - Global route, after repair
     - -25.1 (wake pins -24.8, grant pins -25.1, result pins -14.1)
     - +6.9

The worst paths before repair ran from ``wake_tag`` through the tag compare to a ready flop whose clock arrived 38 ps before the mean that the port budgets count from. After repair the two legs of the loop were within 0.3 ps of each other, so the split of the loop between them needs no further change. Global route had no overflow, with M2 at 73.8% of its resource.

Detailed routing
----------------

The first detailed routes stopped on the way in. Decap placement left gaps of an odd number of sites, which no decap fits (DPL-0002), so the narrowest filler now closes them. The placer then wanted fill for each threshold's implant (DPL-0050: no fillers found for RVTN), so decap and fill use the cells of all three thresholds. ``detailed_route`` no longer takes layer options (DRT-0509). Run T7's detailed route then ran for 70 minutes: 21,955 violations after the first pass, 10,516 after the second and 6,934 at 60% of the third, on six threads.

Pin access at the cluster
-------------------------

Meanwhile the cluster's global route (run C6f) stopped in pin access::

    [ERROR DRT-0073] No access point for u_tile_4/clk_a (rs_tile).
    [ERROR DRT-0073] No access point for u_tile_0/clk_a (rs_tile).

We read the cluster's DEF with copies of the tile abstract and tried pin access alone. The failure followed the pin ``clk_a`` when its shape was swapped with that of ``grant_tag[0]``, and it followed the net when the two pins' nets were swapped. With ``clk_a`` taken out, the next pin in the abstract (``disp_dst_tag[0]``) failed in the same way. So every tile pin lacked an access point, and the router names only the first. The abstract covered M4 and M6 over the whole tile, and left M3 and M5 open only in a slot along each pin. The router reaches a block's pin by a via from the layer above it, which that abstract never allowed. With M4 and M6 open over the 0.25 um strip that holds the pins, pin access passed for all 7,080 tile pins.

The tile's global route stage now blocks M4 and M6 over that strip, so that its own routing leaves them free, and the abstract leaves the strip open on both layers. Run T7's detailed route was stopped, and run T8 routes the tile again from its global route.

Run T8
------

Run T8 routed the tile again from its global route with the pin strip blocked on M4 and M6. Global route had no overflow, with setup -36.7 ps before repair and -33.6 ps after it (wake pins -33.6, grant pins -23.9, result pins -21.6) and hold +5.2 ps. The strip cost about 8 ps at the wake pins against T7.

Detailed routing, on eight threads, converged slowly:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 1
     - 21,308
     - about 14
   * - 2
     - 7,076
     - about 24
   * - 3
     - 6,358
     - 24
   * - 4
     - 803
     - 19
   * - 5
     - 246
     - 10
   * - 6
     - 185
     - 10
   * - 7
     - 115
     - 8
   * - 8
     - 82
     - 7
   * - 9
     - 75
     - 32

After the sixth pass most markers were metal spacing and end-of-line keep-outs on M3 and M4 and shorts on M2 to M4, in a few places that each later pass reroutes with little gain, using two of the eight threads. The session ended with the router still running, so T8 has no routed database, fill, GDS, routed abstract or sign-off run. M2 carried 74% of its global-route resource. The next run must lower that (placement density near the operand columns, or a larger M2 adjustment at global route) or cap the passes and close the last markers by a scripted repair on the routed database.

Run T9: M2 and M3 held back at global route
-------------------------------------------

To lower M2 ahead of detailed routing, run T9 set the global router's adjustments to 0.45 on M2, 0.35 on M3, 0.25 on M4, 0.15 on M5 and 0.20 on M6, in place of 0.25 on every layer. M2's demand fell from 128,780 to 99,212 and M5's rose from 66,425 to 93,497, with no overflow, but the wire grew by 4% (363,896 um against 349,769) and setup fell to -132.3 ps before repair and -133.9 ps after it, on the wake inputs: the buffer tree of ``wake_tag[21]`` had 130 ps of wire on one net. The stage stopped on its setup gate (-55 ps), and the platform's adjustment stays.

Run T10: no decap ahead of the router
-------------------------------------

Run T10 routed T8's global route again (the same stage, repeated exactly: -33.6 ps after repair), without the 39,119 decap and filler cells that T8 placed ahead of the router. The router's view of M1 fell from 722,764 to 580,686 shapes, but its first passes followed T8's closely (21,380 violations after the first pass against 21,308), so the decaps were not what slowed it. The router now writes its markers after every pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Violations after it
     - 21,380
     - 7,211
     - 6,311
     - 762
     - 340
     - 207
     - 189
     - 160
     - 157
     - 130
     - 54
     - 55
     - 46

From the sixth pass on, more than half of the markers lay in one 5 x 5 um square at x = 50 to 55 um, y = 35 to 40 um: M3 and M4 spacing and end-of-line keep-outs and M2 and M3 shorts. That square holds the roots of the tile's clock trees: nine BUFx12 clock buffers, the leaf buffers of ``clk_a`` and ``clk_b``, the root buffers of ten entries' field clocks and eight clock gates, with 408 signal pins in 25 um\ :sup:`2`. Their nets carry the tree's double-spaced rule. The later passes each took 8 to 10 minutes on about one core, rerouting that square.
