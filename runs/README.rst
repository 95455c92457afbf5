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

The pictures ``rs_tile_placed.png`` (run T4) and ``rs_cluster_placed.png`` (run C2) show the placed layouts. The tile picture shows the power grid, the six reserved M6 bands and the grant region under the middle of the north edge. In the cluster picture the M7 to M9 mesh covers the tile rows, and the spine and channels hold the top's cells.
