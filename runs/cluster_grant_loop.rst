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
