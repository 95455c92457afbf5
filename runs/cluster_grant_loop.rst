Cluster placement and the flat grant loop
=========================================

Run C1 placed the top on the T3 tile abstract: die 447.984 x 167.940 um (2.67:1), channels of 9.936 um, a spine of 39.96 um, 21,894 standard cells of 2,821 um\ :sup:`2`, spine utilization 14.5%. Worst setup of the top alone, with the tiles as timing views, was +27.7 ps (an issue disable synchronizer to ``u_tile_3``).

Flat timing read the placed netlists of both levels, with eight tile copies and estimated wire parasitics, and timed the grant loop from each tile's ready flops through ``grant_tag``, the top's grant wires and every tile's ``wake_tag`` back to the ready flops::

    grant_loop tile 0 to tile 7 slack_ps 40.7
    grant_loop tile 3 to tile 0 slack_ps -6.5
    grant_loop tile 3 to tile 4 slack_ps -9.6
    grant_loop tile 7 to tile 0 slack_ps 36.4
    issue worst slack_ps 337.3

The worst pairs start at tile 3, in the north-east corner. On the tile 0 to tile 7 path the tile reaches its grant pin at about 358 ps, and the top's wires take about 470 ps to tile 7's first buffer against a budget of 280 ps, with one unbuffered hop of 246 ps into the far tile's pin. The top alone passes this loop, because the tile's timing view gives the grant pins an earlier arrival than flat timing does, so repair at the top does not see the miss. The next run must buffer the grant nets from the flat view, not from the top's own timing.

Run C2 repeated the placement on the 13-entry tile (T4). The die grew to 460.080 x 171.180 um (2.69:1), with the same channels and spine. The top alone had +23.5 ps, and the flat loop got worse with the larger tile::

    grant_loop tile 3 to tile 0 slack_ps -17.1
    grant_loop tile 3 to tile 4 slack_ps -21.8
    grant_loop tile 7 to tile 0 slack_ps -0.8
    issue worst slack_ps 336.7

Run C4 rebuilt the grant network from the flat view, in a stage of its own between global placement and repair (``flow/cluster/grant.tcl``). Two causes were read from the C2 paths:

- The placer had buffered the 80 grant nets from the top's own timing. One BUFx5 at x = 191 um drove wake pins at x = 173 and 56 um in both rows, through a 128 um segment, and the top's wires took 424 ps of the tile 0 to tile 7 path against a budget of 280 ps.
- Each tile's issue disable synchronizer stood at the AHB slave at the west end. Issue disable stops the pick in the same cycle, so its 320 ps across the die fed the grant path of the east tiles.

The stage removes the placer's 364 buffers on the grant nets and builds each bit as a trunk along the spine, at its own height, with one BUFx12f (LVT) at each column and a BUFx6f tap at each column for the north and south wake pins, 520 buffers in all. The synchronizers move into the spine beside their tiles' ``issue_disable`` pins.

.. list-table::
   :header-rows: 1

   * - Pair
     - C2 (ps)
     - C4 (ps)
   * - tile 3 to tile 4
     - -21.8
     - +122.4 (worst)
   * - tile 3 to tile 0
     - -17.1
     - +123.2
   * - tile 7 to tile 0
     - -0.8
     - +125.5
   * - tile 0 to tile 7
     - +11.7
     - +135.6
   * - pairs failing
     - 3 of 64
     - 0 of 64

Trials on the way, worst flat slack before the synchronizers moved: a BUFx6f every half column pitch +63.7 ps, a BUFx12f every pitch in LVT +92.9 ps, the same in SLVT +118.0 ps. We kept LVT, since the margin is already above the 65 ps that the plan reserves for clock derate and skew, and SLVT costs leakage. These figures use placement wire estimates. The loop has not yet been timed with propagated clocks.
