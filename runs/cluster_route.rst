Cluster global route
====================

Runs C7 and C8 took the top through its clock tree and hold repair to global route, on the tile view written from run T8's global route stage (the tile's pin strip open on M4 and M6). Pin access then passed on every tile pin. Global route did not: both runs were stopped in the router's extra iterations, 10 and 7 of 50, after 20 minutes each. A separate run with two extra iterations on the C8 database gave this report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              610267        370583           60.72%            13 /  1 / 25703
    M3              725851        348048           47.95%             1 /  8 / 5127
    M4              598832        385681           64.41%            14 /  1 / 43335
    M5              546142        253232           46.37%             1 / 10 / 17405
    M6              559556        381750           68.22%            25 /  1 / 106956
    M7              917933        341037           37.15%             2 / 12 / 138805
    Total          3958581       2080331           52.55%            56 / 33 / 337331

Of the first 20,000 congested cells in its congestion report, 93% lie over the tiles and 7% in the spine. Two groups stand out:

- Horizontal overflow is piled into two rows of cells at y = 45 to 55 um and 120 to 130 um, which are the reserved M6 bands of the south and north tiles. Nets that move sideways (the registered result values ``stage_value``, the crossbar outputs ``tile_disp_src*_value`` and the issue and dispatch ports) take the bands rather than the spine.
- Vertical overflow over the tiles is mostly in cells whose vertical capacity reads zero, although M7 has no obstruction over a tile and its straps take a tenth of its tracks.

C8 also placed each issue port on the M7 track nearest its own tile pin, and kept M7's derate at 5%, since each south column carries its own tile's issue port and the north tile's (about 1,200 wires against about 1,500 free M7 tracks). The totals barely moved (354,327 in C7, 337,331 in C8), so sideways demand is not the main cause.

The guides of that run (written with ``write_guides``) put 8,000 to 12,000 segments on each of M2 to M5 over each tile row, where the abstract obstructs those layers, against 8,804 and 11,682 on M7. So the router assigns wires over the tiles to obstructed layers rather than to M7.

Not done: the cause of the zero vertical capacity over the tiles has not been found. Detailed routing, fill, GDS and the full sign-off of the cluster were not run. The next runs must read the router's capacity over a tile on M7 (its guides in a small case), and size the spine and the bands from the horizontal demand that the congestion report gives.

Crossings
---------

The crossings check of ``signoff`` ran alone (``--only crossings``) on the hold-repaired databases, with ``cluster_db`` naming them. On C8 it failed two items. The issue-disable synchronizers, which the grant stage moves beside their tiles, ended head segments of the top's scan chains, so their first stages fed a tile's ``scan_in`` pin, which the check counts as a load in functional mode. And naming ``core_rst_n`` alone made every core-domain register that it resets a crossing. The stitch now never ends a segment on a synchronizer's first stage, and the core reset's entry names its flag's synchronizer. On C9 (commit 4875146) all eight items pass::

    PASS  crossings    8 of 8 items passed, 36 s

Runs C10 to C12: M7 over the tiles and the spine's sideways demand
------------------------------------------------------------------

**M7 over the tiles.** The cluster's DEF of run C9 and the tile abstract were read into a scratch session, and the router's resource table (``global_route -verbose``, before any routing) was taken three ways:

.. list-table::
   :header-rows: 1

   * - Tile view
     - M6 resource
     - M7 resource
   * - Abstract as written (M6 obstructed outside the bands)
     - 799,025
     - 1,042,231
   * - Abstract without its M6 obstructions
     - 1,167,242
     - 1,908,116
   * - Abstract without its M6 obstructions, the same rectangles as cluster obstructions
     - 808,814
     - 1,908,116

The router takes M7 away above every macro obstruction on M6, although the tile has nothing on M7, while an obstruction of the cluster's own on M6 leaves M7 alone. With the abstract as written M7 stayed only above the reserved bands, which is the zero vertical capacity over the tiles that the C9 report showed. The cluster's flow now reads a routing view of the tile without its M6 obstructions (``flow/cluster/route_view.py``), and its floorplan stage puts the 31 rectangles back over each tile as cluster obstructions; the delivered abstract is unchanged. On the C9 database the router's first pass (no extra iterations) then left vertical overflow of 1,458 on M3, 710 on M5 and 255 on M7, and 280,000 horizontal (M2 80,196, M4 81,706, M6 117,475).

**Sideways demand in the spine.** Counting the guides that cross a vertical cut inside the 40 um spine on M2, M4 and M6 gave, against about 1,860 tracks there at the 0.25 adjustment:

.. list-table::
   :header-rows: 1

   * - Run, pins
     - x = 172 um
     - x = 230 um (middle)
     - x = 287 um
     - Overflow after the first pass
   * - C10: dispatch lanes over the two middle tile columns, each lane's fields together
     - 2,250
     - 2,874
     - 2,386
     - 270,667
   * - C11: the six lanes' copies of each bit side by side, result buses likewise
     - 1,837
     - 2,463
     - 1,865
     - 208,748

In C10, 448 of the 722 buffered nets crossing x = 172 um came from lane registers: the crossbar's inputs ran sideways from six lane registers 225 um apart, since each lane's fields lay together at the edge. Interleaving the lanes bit by bit put each bit's lane registers and crossbar slice under its pins. What still crosses the middle is mostly the crossbar's outputs (about 680 to the far half), the result buses (444) and their buffers, the lane selects and the grant buses.

C11's full global route ran its 50 extra iterations, disabled the clock nets' non-default rules and started another 50; it was stopped after 70 minutes without a final report. A first pass with adjustments of 0.15 on M4 and 0.10 on M6 left 183,610, so the derate is not the cause either.

**Ports under straps.** 382 of C11's 2,796 M7 ports stood on or within 0.1 um of an M7 strap, whose track then cannot carry the port's wire across the tile row. The grid stage now runs before the pins, and the pin stage keeps every port at least one track pitch clear of a strap's edge (run C12: none within 0.1 um). The first pass then left 212,365, against 208,748 in C11, so the ports under straps were not a main cause either; the fix stands because such a port cannot be routed straight.

Not done: a converged global route of the cluster. The spine's horizontal demand at the middle is about a third over its tracks, and the tiles' reserved M6 bands are the only other horizontal resource there.

**A first pass that keeps the overflow.** ``CLUSTER_ROUTE_PASS=first`` lets the global route stage keep an overflowing route after five extra iterations, and caps the detailed route, so that a dirty layout could reach GDS and sign-off. On C12 the router did not end its first route: after its five iterations it disables the non-default rule of a clock net (``GRT-0273``) and starts them again, and in 75 minutes it did so 25 times, over 44 of the tree's nets, without a final report. The run was stopped, so the cluster has no routed database, GDS or sign-off run on a layout. A first pass needs either the spine's demand brought under its tracks or the tree's non-default rules taken off ahead of a dirty route.

**On the routed tile's views (run C13).** With the abstracts written from the routed tile, the top through hold repair read -37.5 ps at SS (placement wires) and +10.0 ps hold at FF, with 6,085 hold buffers (12.5% of the top's cell area, against 5,069 on the global-route views of C12). Its global route was not run.

Runs C14 to C21: the top's own wiring
-------------------------------------

Counting, for every net of the hold-repaired C13 database, whether its pins lie on both sides of a vertical cut gave a lower bound on the sideways demand that no router can avoid: 2,145 nets at the middle (x = 230 um), against about 1,680 tracks in the spine at the 0.25 adjustment and about 520 in the tiles' bands. The plan had counted 1,250. Sorting the crossing nets by driver showed where the rest came from:

- 292 nets from the result registers' ``value_q`` to the lane registers' capture muxes. The two source values of the lanes lay in separate thirds of the north edge, so each result bit reached both.
- The result broadcast (``stage_value`` and ``stage_tag``, 444 nets) and its repair buffers. Left to the router, each such net ran along the south tiles' pin row inside the tiles, where only the bands run sideways: in the first route these nets made 42,000 of the 67,000 overflow.
- 2,810 hold and repair buffers that legalization had put in the channels beside the tiles, whose wires also ran sideways over the pin rows.

The fixes, each judged by the router's first pass (``-congestion_iterations 0``), which takes about ten seconds:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Database
     - First-pass overflow
   * - C13
     - (before)
     - hold
     - 203,380
   * - C14
     - bit k of both source values of all six lanes in one group of north pins, each result value bit on the south edge under its group
     - detail_place
     - 161,891 (middle cut 1,715)
   * - C15
     - a tap buffer per column for each result bit, in the spine at the bit's own height, driving the north and south tile pins straight across the spine
     - grant (unlegalized)
     - 19,111 (156,709 without the taps)
   * - C16
     - no rows and a hard blockage in the channels beside the tiles; legalization may move a cell 100 um
     - detail_place
     - 17,062
   * - C16
     - global-route adjustment 0.10 on M4 and M6 (0.25 before), whose tracks in the spine run over cells at about 30% density
     - detail_place
     - 6,738
   * - C19
     - issue ports spread over their column in the order of their tile pins
     - detail_place
     - 5,343
   * - C20
     - result ports spread over their group, tag and valid ports two tracks apart
     - detail_place
     - 5,354

Of C20's first-pass overflow, 1,542 lie at the die's south edge over the tiles, where an issue or result wire whose M7 column is full steps sideways, and the rest mostly in the middle of the spine. Run C17 tried to keep each issue port in the router's 0.57 um column of its tile pin and clear of the M7 straps: with both tiles' issue pins under one column that put up to nine ports in a column, every M7 track, and 508 of the 1,328 issue wires still stepped at the die's edge; C19 spreads them instead.

**Hold repair in shift mode.** A separate study of C15's tree found that the tree builder had cloned the four shift phase gates. The shift constraints define each phase at its gate's GCLK only, so in shift mode two top groups and four tiles were timed on core_clk, and the shift pass of hold repair added 2,841 buffers on paths that no phase pair has (for example 14 in series from ``result_valid[5]`` to a result bus gate's enable, which then missed func setup by 222 ps). The tree stage now fixes the phase gates in place ahead of the builder, which then leaves them single. The same study found that the step that delays the top's ungated flops matched none of its pins (a list of escaped names in one ``get_pins``), so it delayed the whole leaf nets, clock gates too, and left those 18 flops about 140 ps ahead of their groups; it now looks each pin up on its own and stops if one is missing. On C15's placement the two changes took the hold buffers from 7,052 (13.4% of the top's cell area) to 4,268 (8.6%) and func setup at SS from -276.7 to +14.3 ps.

**Global route of C21.** With both changes the tree stage ended at +20.5 ps setup at SS and +5.1 ps hold at FF after hold repair, with 3,772 hold buffers (7.6% of the top's cell area), and skew inside the top's groups of 30 to 53 ps at SS (top_3 108 ps, from its synchronizer flops). The global route stage then ran with 0.05 on M4 and M6 and no derate on M7. Its first run showed the router's other way of not ending: with overflow left after its iterations it drops the non-default rule of one clock net and starts them all again (``GRT-0273``, as in C12). The stage now takes the tree's rules off ahead of the route, so those nets are routed at normal spacing. Ten extra iterations then left::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              626936        265075           42.28%             1 /  0 / 14
    M3              742908        219316           29.52%             1 /  0 /  1
    M4              737669        364387           49.40%             2 /  0 / 26
    M5              558527        169422           30.33%             0 /  1 /  2
    M6              690096        217716           31.55%             4 /  0 / 266
    M7             1912837        366821           19.18%             1 /  0 /  1
    Total          5268973       1602737           30.42%             9 /  1 / 310

The overflow left after six iterations moved about rather than falling (302, then 505 and 524 after nine and twelve in two probes at about a minute an iteration), as single tracks over the spine and at the die's south edge, so the stage passes up to 1,000 on to the detailed router, whose count must end at zero. Repair on the routed estimate took setup from -40.4 to +7.7 ps and added 219 hold buffers, but after the second route hold read -33.0 ps at FF (3,319 ps total), at the AHB counters of top_3 that the tiles' occupancy pins feed: the tree's balance, made with the placement's clock wires, moved by about 40 ps on the routed ones. Those misses are left to a repair on the routed database. The hold buffers are then 8.41% of the top's cell area.

**Detailed route of C21.** The router (eight threads, 18 to 21 GB) cut its violations slowly and was stopped after nine passes and two hours, with no database written:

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
   * - Violations after it
     - 42,841
     - 23,025
     - 24,444
     - 14,196
     - 9,877
     - 7,710
     - 6,544
     - 5,751
     - 5,059

After the third pass all but a few dozen of the 24,299 markers lay in the middle of the spine (x = 140 to 320 um, y = 65 to 105 um): end-of-line keep-outs and shorts on M2 to M4, and spacing to the rails. That is where the top's cells gather under their pins, 40 to 49% of each 20 x 10 um window after the global route's repair, against under 15% at the spine's ends; global placement had a target density of 0.5. Run C22 repeats the flow from global placement at 0.3.

**Run C22, a sparser placement (probe).** The same flow from global placement with a target density of 0.3, run outside make in a scratch folder on T10's views (``global_place.tcl`` copied with that one change). After hold repair: setup +5.6 ps at SS, hold +8.2 ps at FF, 3,126 hold buffers, skew inside top_0 to top_2 of 56 to 93 ps (against 30 to 53 ps in C21, since the groups spread further). Its global route ended with 337 overflows, 312 after repair, with setup -18.8 ps and hold -18.9 ps on the routed estimate and 7% more wire (1,067,173 um against 994,589). Its detailed route then fell much faster than C21's from the fourth pass on:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
   * - C21 (density 0.5)
     - 42,841
     - 23,025
     - 24,444
     - 14,196
     - 9,877
   * - C22 (density 0.3)
     - 38,858
     - 19,017
     - 17,762
     - 6,425
     - 3,505

C22's later passes left 2,396, 1,865, 1,518, 1,302 and 1,030 (passes 6 to 10, about 1 h 45 min in all); it was still routing when these records were last written. The flow's global placement now uses 0.3. C22 itself was a probe outside make, so its database is not the flow's; the next run of the flow repeats it from global placement. The price is timing on the routed estimate (setup -18.8 ps against +7.7 in C21) and more skew inside the top's groups.

Not checked yet: the spine's rails are joined straight to the M7 straps (``add_pdn_connect -layers {M2 M7}``), so every crossing of a rail and a strap of one net holds a stack of V2 to V6 cuts with landing pads on M3 to M6, every 0.54 um along a strap. In C21's third pass 2,903 of the 24,299 markers named VDD or VSS. Whether those stacks slow the router in the dense middle of the spine has not been measured; a grid with straps on M5 in the spine, as the kit's stock grid has, would take them off M6.

Run C23: the flow at density 0.3
---------------------------------

``make cluster-gds`` at commit 4de17b5, with the tile abstract written again from T11 (the abstract of that commit, whose views time no wires; see below). Every stage up to the global route gave C22's figures exactly (the flow is C22's, pinned at the same thread counts): after hold repair setup +5.6 ps and hold +8.2 ps in func, shift hold +10.0 ps, 3,126 hold buffers; skew inside the top's groups of 68, 56, 93 and 151 ps at SS (top_0 to top_3); global route 337 overflows, 312 after repair, setup -18.8 ps and hold -18.9 ps on the routed estimate (1,739 s). Its detailed route, eight threads, 17 to 21 GB:

.. list-table::
   :header-rows: 1

   * - Passes
     - 1 to 5
     - 6 to 10
     - 11 to 15
     - 16 to 20
     - 21 to 24
   * - Violations after each
     - 38,858; 19,017; 17,762; 6,425; 3,505
     - 2,396; 1,865; 1,518; 1,302; 1,030
     - 573; 293; 186; 154; 96
     - 70; 68; 75; 63; 62
     - 52; 52; 50; 50

Passes 16 on took three to seven minutes each and cut a few markers a pass. Of the 50 markers after pass 23, 20 are M3 spacing to VDD or VSS at x positions that repeat every 10.8 um, the pitch of the M7 straps, that is beside the rails' via stacks to M7; 26 are M2 and M3 shorts between signal nets in two columns of the spine (x = 175 to 176 um and 224 to 225 um, y = 77 to 105 um); 4 are shorts with a tile's M3 pins at its south edge (y = 105.57 um), and 2 are spacing to the tiles' M6 obstructions. This is the first measure of the via-stack suspect above: two fifths of the last markers lie beside the stacks.

**The views behind C13 to C23.** The tile's Liberty views came from a session that extracted the routed tile without reading the extraction back, and so timed its wires as having no load (``runs/tile_signoff.rst``): at SS the views gave 484 ps from clk_a to grant_tag[2] for 578 ps, 132 ps of setup at wake_tag for 192 ps, and a tile insertion of 182.5 ps for 221.9 ps, which the top's tree used to launch the tile clock pins early. Every top run on the routed tile's views (C13 to C23) was therefore placed, balanced and repaired against a tile about 60 to 95 ps faster at its ports and 39 ps shorter in its tree than it is. On C23's global-route database with placement estimates and the old views, the grant loop through the top read +217.5 ps at worst (tile 6's grants); the corrected views take about 154 ps of that away. The next run of the top starts from the corrected views.

A probe timed C23's global-route database again (placement estimates, propagated clocks, SS and FF loaded as in the flow) with the views written from the extraction: the grant loop through the top reads +42.0 ps at worst (tile 3's grants; +217.5 ps on the old views), with a top leg of about 267 ps from a grant pin to the farthest wake pin. Setup elsewhere reads -86.2 ps at tile 6's issue_disable pin (and down to -86.2 ps at the tiles' scan_en pins, which the flow leaves free and sign-off holds), and hold at FF -31.2 ps at the AHB occupancy counters and -16.1 ps at the dispatch lanes' value registers, where the tiles' later clock (116.0 ps of insertion at FF, not 92.9) now shows.

Run C24: the top on the corrected views
---------------------------------------

C23's detailed route was stopped after 26 passes (72 violations after the 26th) without a database, since the top had been built against the old views, and ``make cluster-gds`` started again at commit 48f5b15 with the views written from T11's extraction. Synthesis and every later stage reran, since the views are inputs of all of them. After hold repair: func setup +7.3 ps at SS, hold +1.5 ps at FF, shift hold +10.0 ps, 4,835 hold buffers (3,126 in C23); skew inside top_0 to top_3 of 53, 54, 69 and 123 ps at SS (32, 30, 39 and 83 ps at FF). Global route: 366 overflows after its ten extra iterations, 353 after repair, wire 1,087,578 um (1,846 s)::

    func before repair: setup at SS worst -48.3 ps, total -1226.4 ps
    func before repair: hold at FF worst -25.3 ps, total -5088.2 ps
    func after repair:  setup at SS worst -19.0 ps, total -89.7 ps
    func after repair:  hold at FF worst -9.9 ps, total -56.3 ps

The worst setup ends are a tile's scan_en pin (-19.0 ps, free in the flow and held by sign-off), tile 4's result_tag[45] pin (-16.9 ps), the dispatch lanes' value registers (-13.7 ps) and tile 4's disp_src1_value[58] (-8.1 ps). A count on the global-route database (a probe script) gives 6,910 hold buffers of 503.7 um2, 12.8% of the top's 3,925.4 um2 of cells: far over the 8% limit. The hold repair that the old views had hidden is thus the top's main open item; the tile pins' insertion at FF (116.0 ps against 221.9 ps at SS) is where to look first. Where they stand (a probe that follows each hold buffer back to the start of its chain): 5,691 of the 6,910 hang on the top's input ports, 2,072 on result_value, 2,011 on the dispatch value ports and most of the rest on dispatch and result tags; 567 follow top flops and the rest top logic. The ports' hold budget is 0 ps after the mean clock arrival at the top's registers, and the registers behind them are clocked up to 63 ps (top_3) and 10 to 17 ps (top_0 to top_2) after their group's mean at FF. The corrected FF views also ask more of the top at the tile pins (62 ps of hold at result_value[5] for 51, 97 ps at disp_src1_value[5] for 71). Skew inside the top's groups is therefore the first thing to cut. C24's detailed route was stopped in its first pass, for the change below.

**Delay cells for hold (probe, then the flow).** Every hold buffer so far was a BUFx2, because the platform's ``*xp*`` pattern, which the flow repeats, also bars the kit's delay cells HB1xp67 to HB4xp67. HB4xp67 gives about 31 ps at FF for 0.10 um2, BUFx2 13 ps for 0.07 um2. A probe from C24's placement ran the tree and hold stages with the delay cells freed just before each hold repair::

                           C24 (BUFx2)            probe (delay cells)
    after the hold stage   4,835 hold buffers     2,019 (1,963 HB4xp67, 56 BUFx2)
    share of cell area     9.35% of 3,767.8 um2   5.65% of 3,619.8 um2
    func setup at SS       +7.3 ps                +7.0 ps
    func hold at FF        +1.5 ps                +10.0 ps
    shift hold at FF       +10.0 ps               +10.0 ps

The tree, hold and global-route stages now free the delay cells before hold repair, and only there (commit 474d594); run C25 is the flow with that change.

Run C25: delay cells for hold
-----------------------------

``make cluster-gds`` at commit 474d594, from the tree stage on C24's placement. The tree and hold stages gave the probe's figures exactly (2,019 hold buffers after the hold stage, func hold +10.0 ps, setup +7.0 ps). Global route (1,222 s)::

    Overflow: 311, after repair 322; wire 1,081,616 um
    func before repair: setup at SS worst -77.6 ps, total -1504.6 ps
    func before repair: hold at FF worst -22.3 ps, total -1379.9 ps
    func after repair:  setup at SS worst -61.6 ps, total -569.5 ps
    func after repair:  hold at FF worst -40.9 ps, total -605.7 ps

Hold buffers after it: 2,550 (2,484 HB4xp67, 66 BUFx2), 7.02% of the top's 3,679.8 um2 of cells, under the 8% limit where C24 stood at 12.8%. Setup is worse than C24's -19.0 ps: the worst ends are tile 2's issue_disable pin (-61.6 ps), the dispatch lanes' value registers (-53.0 ps) and tiles' disp_src2_tag pins (-41.4 ps). On the lane registers the hold repair put an HB4xp67 last on a long path from a dispatch tag port, where it takes 138 ps at SS for the 31 ps it gives at FF: the delay cells cost more setup per picosecond of hold than BUFx2 does, and the hold repair used up setup slack that the routed wires then took. The repair's own figures (hold +10.0 ps, setup -32.7 ps) moved by 50 and 29 ps with the second route. Its detailed route was stopped after its first pass (39,625 violations, C24's flow gave 38,858 in C23's) for the change below.

Run C26: hold repair with a setup margin
----------------------------------------

Hold repair now keeps 30 ps of setup in the tree and hold stages and 20 ps at the global route (commit 58872e4). A probe from the same placement (the three stages copied with that one change, run outside make) gave, after the hold stage, func setup +29.8 ps and hold +10.0 ps with 2,018 hold buffers, and after the global route's repair::

                          C24 (BUFx2)      C25 (delay cells)   C26 probe (delay cells, margin)
    setup at SS, worst    -19.0 ps         -61.6 ps            -13.5 ps (one endpoint)
    setup at SS, total    -89.7 ps         -569.5 ps           -13.5 ps
    hold at FF, worst     -9.9 ps          -40.9 ps            -19.8 ps
    hold at FF, total     -56.3 ps         -605.7 ps           -453.8 ps
    hold buffers          12.8%            7.02%               7.03% (2,550)
    overflow              353              322                 328

The one setup miss is tile 3's disp_src2_tag[0] pin. Hold after the second route stays negative in every run, since the repair's estimate and the rerouted wires differ by 20 to 50 ps; it is left to a repair on the routed database. ``make cluster-gds`` at 58872e4 (run C26) repeated the probe in the flow with the same figures at every stage up to the global route (1,053 s); its detailed route started at 00:02 and left 38,914, 18,769, 18,720 and 7,115 violations after its first four passes (C23: 38,858, 19,017, 17,762 and 6,425), and was still running when these records were last written.

Run C27: the first routed top
-----------------------------

The detailed route of the top now stops after 20 passes (commit 06f447b), since C23's last passes gained little at three to seven minutes each. ``make cluster-gds`` at that commit kept every stage of C26 up to the global route and routed for 21 passes (the router counts from pass 0), eight threads, 16 to 22 GB, 3 h 46 min. Fill (79 s) and the GDS (16 s) followed. Violations after each pass:

.. list-table::
   :header-rows: 1

   * - Passes
     - 1 to 5
     - 6 to 10
     - 11 to 15
     - 16 to 21
   * - C27
     - 38,914; 18,769; 18,720; 7,115; 3,869
     - 2,493; 1,908; 1,532; 1,287; 1,068
     - 621; 373; 259; 219; 180
     - 136; 98; 312; 243; 159; 107
   * - C23
     - 38,858; 19,017; 17,762; 6,425; 3,505
     - 2,396; 1,865; 1,518; 1,302; 1,030
     - 573; 293; 186; 154; 96
     - 70; 68; 75; 63; 62; 52

Of the 107 markers left, 77 lie in the spine between x = 165 and 185 um (y = 65 to 106 um), the column where the dispatch lanes' value registers meet tiles 3 and 4, and 27 touch VDD or VSS. By kind: 24 M2 end-of-line keep-out, 23 M3 spacing, 20 M2 shorts, 12 M1 spacing, 7 M3 shorts, and 21 others on M2 to M6. The wire is 1,021,529 um.

Timing on the extraction (``final_func.txt``), func mode::

    setup at SS worst -134.4 ps, total -9,168.5 ps   (global route after repair: -13.5 ps)
    hold at FF  worst -16.4 ps,  total -196.7 ps     (global route after repair: -19.8 ps)

The worst setup paths end at tile pins in that column. At tile 3's ``disp_src2_tag[0]`` an OR3x1 drives 23.7 fF and its output slews 372 ps; at tile 4's ``disp_src2_value[57]`` a BUFx3 drives 68.3 fF, with 314 ps of wire and a 934 ps slew at the pin. Their routed wires are far longer than the global route's, so the repair at the global route never saw them. The hold misses are at the value registers of dispatch lanes 4 and 5. The layout is in ``rs_cluster_routed.png``.

Flat timing of both final levels (``make cluster-flat-final``: the eight tiles' final netlists with T11's extraction and the top's, one session per mode and corner)::

    func SS   grant loop worst -32.7 ps (tile 7 to tile 0; 7 of 64 pairs miss, all between the end tiles 0, 3, 4 and 7)
              issue path worst +402.7 ps; setup worst -226.6 ps (tile 4's dispatch value register behind the long net)
    func FF   grant loop hold +166.0 ps, issue path hold +29.5 ps; hold worst -23.9 ps
    shift SS  setup -157.0 ps, hold -200.0 ps

On the global route's wires, with the tile's views, the loop had read +57.8 ps at worst (a probe of C27's global-route database, tile 0 to tile 7). How the 90 ps between the two figures splits between the routed trunks and flat timing of the tiles' own netlists was not measured. The shift-mode figures are on the scan flops' functional D pins, which the kit's scan flops time even with scan_en held high; see the sign-off below.

``signoff run signoff/rs_cluster.toml --record`` on C27 (configuration at commit f82fa74; 36 minutes, eight jobs)::

    FAIL  lvs          6 of 7 items passed
          fail shorts: 21 shorts: VDD to _07971_ to _11624_, VSS to _15228_ to net9260 ... and 16 more
    FAIL  electrical   0 of 13 items passed
          fail slew/func/SS: 394 pins over; worst u_shift_clocks.u_clock_mux_top_3.u_mux/A2 0.494 ns (at most 0.32)
          fail capacitance/func/SS: 9 pins over; worst _22945_/Y 50.63 fF (at most 46.08)
    FAIL  slack        24 of 30 items passed
          fail setup/func/SS: -0.13441 ns, ...lane_select[3]$_SDFF_PN0_/QN to u_tile_3/disp_src2_tag[0]; 512 of 9536 endpoints miss
          fail hold/func/FF: -0.002134 ns, disp_src1_value[278] to ...gen_lane[4].u_lane.lane_src1_value[22]$_DFF_P_/D; 4 of 9529 endpoints miss
          fail setup/shift/SS: -0.18287 ns, ...lane_select[4]$_SDFF_PN0_/QN to u_tile_4/disp_src2_value[57]; 138 of 9542 endpoints miss
          fail hold/shift/SS: -0.20005 ns, u_ahb_regs.u_slave.read_request$_SDFFE_PN0P_/QN to ...u_request_sync.meta$_SDFF_PN0_/D; 40 of 9542 endpoints miss
    FAIL  macros       6 of 7 items passed
          fail lef/rs_tile: 1 differences from the LEF that the layout was made with: the obstructions on M6
    FAIL  routing      4 of 19 items passed   (the router's markers, by rule)
    FAIL  clocks       17 of 22 items passed
          fail port_skew/func/SS/core_clk: 0.11812 ns (at most 0.0625), u_ahb_regs.gen_issue_disable[2].u_issue_disable_sync.q$_SDFF_PN0_/CLK at 0.6937, mean 0.5756
          fail slew/func/TT: 243.8 ps (at most 60), u_shift_clocks.phase_count[0]$_SDFF_PN0_/CLK; 26 of 1980 pins over
    FAIL  drc          3 of 5 items passed
          fail rule/M4.S.2: 2 ... at (175.63, 79.02)
          fail rule/V6.S.1-2-3: 25809 of 'Min. spacing between V6 : 45nm' at (170.84, 90.45) ... (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
    OPEN  levels       0 of 1 items passed   (the tile's run is OPEN)
    SIGNOFF FAIL rs_cluster (not signed off): 19 passed; failed: equiv, rtl, macros, routing, drc, lvs, slack, clocks, electrical; open: levels

Passed: lock, size, design, structure, crossings (8 of 8), placement, grid, bench, coverage, parasitics, corners, gatesim (24 of 24), power (85.5 mW), ir, exceptions, constrained, sdc, mutants and goals. equiv and rtl stopped on a fault of the configuration, which named the tiles' scan_in pins as top ports; with them held at 0 beside scan_en (commit 04adf7f) both pass 6 of 6 in a run of their own. The first attempt at this run had also found the workload run misnamed, which stopped power and ir, and the AHB slave's unread inputs and constant response unlisted; commit f82fa74 fixed both before the run above. Every failing check now has its row in ``signoff/pending``.

The hold misses in shift are on the functional D pins of scan flops, timed between shift phases with scan_en held high: the kit's scan flops carry their D setup and hold arcs whatever the scan enable, so sign-off and our flat timing both time paths that a shift never takes. The V6 markers lie in the spine, where the rails' stacks to the M7 straps use the stock via arrays; the tiles' M6 to M7 vias already have spread cuts.

Our own checks on the final databases::

    make check-scan-cluster      PASS: 22,818 scan flops on 32 chains of 712 to 714, 25.0% on each phase, 64 cycles in functional mode after shift with 0 mismatches (788 s)
    make check-metrics-cluster   FAIL: hold buffers 7.03%, SLVT 0.41%, clock tree slew within limits, but skew over all of the top's registers 493.8 ps at SS (273.3 ps at FF) and 290 to 402 ps on the shift clocks
    check_floorplan.tcl on final.odb         top: pass (die 460.080 x 171.180 um, 21.7% of the rows, 32 top chain heads of 61 to 63 flops, no signal above M7)
                                             tile: FAIL, utilization 99.6% with the filler cells counted, chains traced at 260, 651, 652 and 365 flops
    make cluster-flat-final      FAIL: the figures above
    make check-ir-shift          PASS: 0.938% on VDD and 0.949% on VSS (tile 0.094% and 0.093% added), parasitics from placement

The floorplan check stopped on both final databases at first, on a dbWire call that this OpenROAD does not offer; its routing-layer test now walks each wire with the wire decoder, and it was run straight on the final databases, since make's target would have rebuilt the tile from the merged flow. Its tile figures are faults of the check on a filled tile: the scan shift simulation of T11's final netlist, run again now, finds 651, 651, 652 and 651 flops in the four chains and passes (26 s), so the check's tracer loses two chains on the way, for a cause not yet found.

Runs C28 to C30: the spine grid, port buffers and the top's clock branches
--------------------------------------------------------------------------

C27's sign-off named five faults of the top that lie before the detailed route, and runs C28 to C30 (commits 46944b7 to f924361, on T11's views) took them on together:

- **Spine grid.** The rails now climb only to M5 straps (0.12 um, a VDD and a VSS strap every 10.8 um), and four pairs of M6 straps, all between the tile rows, join those to the M7 straps with spread V6 cuts, as the tiles' M6 to M7 vias already had. A V2 to V6 stack at every rail under every M7 strap is gone, and with it the stock V6 arrays behind C27's 25,809 V6 spacing markers. The stage now stops if an M6 strap leaves the spine.
- **Phase counter.** Its two flops and the four phase gates hung on an upper net of core_clk's tree (244 ps clock slew at TT on C27's routed wires); they now have a BUFx4 of their own beside them.
- **Synchronizers.** The eight issue_disable synchronizer pairs sit beside their tiles, far from the rest of top_3, whose tree clocked the east ones about 160 ps after the west ones. Each pair now has its own branch from top_3's clock mux (a buffer every 60 um) and delay buffers up to the mean of the balanced groups, counted at 25 ps a buffer and corrected once from the measured delay. In C29 and C30 the eight pairs end 594.8 to 620.9 ps at SS against a mean of 597.4 ps.
- **Branch balance.** Inside each top group, each clock gate's branch and each leaf net of ungated flops gets delay buffers up to the mean of the group's gated flops, with one measured correction; the group balance after the clock muxes is corrected the same way.
- **Shift-mode D pins.** The shift SDC cuts setup and hold to the D pins of the top's scan flops, with its reason (the kit's SDFH views keep an unconditional D arc, while the cell's next state is SI whenever SE is high). ``signoff run --only exceptions,sdc`` on C27's layout with the new SDC: both pass (21 minutes).
- **Port buffers.** ``buffer_ports`` before global placement, for the electrical check's buffer at every switching port.
- **Tile M6 view.** The detailed route now starts by giving the tile master its abstract's 31 M6 obstructions back and removing the top's 248 copies of them, which only the global router needs, so that the routed top holds exactly the tile abstract that it hands off (``rs_cluster:macros``).

C28 (grid, port buffers, the first clock branches) was stopped during its global route, once C29's tree stage was ready. C29 (with the branch balance) showed what the port buffers cost. The port nets themselves were no longer, but the placer spread the top's cells along the whole spine instead of gathering them in its middle, the placement-time repair buffers' guides grew from 337 to 769 mm, and the global route failed:

.. list-table::
   :header-rows: 1

   * - Run
     - Port buffers
     - Skew in top_0 to top_3 at SS after the tree (ps)
     - Setup after hold repair (ps)
     - Global route wire
     - Overflow, first route
     - After repair: overflow, setup, hold (ps)
   * - C27
     - no
     - 53, 54, 69, 123
     - +29.8
     - 1.08 m
     - 348
     - 328, -13.5, -19.8
   * - C29
     - yes
     - 104, 73, 66, 113
     - -89.9
     - 1.73 m
     - 96,879 (M6 74,655)
     - stopped
   * - C30
     - no
     - 26, 27, 29, 46
     - +19.1
     - 1.08 m
     - 416
     - 344, -25.5, -19.9

C29's worst setup path after the tree ran from a dispatch tag port through its new input buffer (27 ps) to a lane's value register, which the tree clocked 66 ps before its group's mean. C30 is C29 without the port buffers: with the branch balance the skew inside top_0 to top_2 meets the plan's 30 ps at SS for the first time (17 to 24 ps at FF), top_3 stays at 46 ps, and the hold stage ends with 1,507 hold buffers (C26 and C27: 2,018), at 10 ps less setup margin than C27's. The port buffers stay open in ``signoff/pending``; they need their own placement, beside their pins in the spine, before the rest of the top is placed.

C30's global-route congestion by layer is ``rs_cluster_congestion.png`` and its placement density ``rs_cluster_density.png`` (both from ``make cluster-congestion-picture``). M4 and M6, the horizontal layers, are full across the spine between the two middle tile columns, where the dispatch lanes' crossbar outputs, the result buses and the grant trunks all run sideways; M7 over the spine stays under half used. The 344 overflows left are single tracks on M6 and M4 there. C30's detailed route was started from this global route, against the flow's rule of no overflow, so that the new grid, clocks and tile view reach a routed layout and sign-off in this session; C27's detailed route had cleared a like residue to 107 markers.

C30's detailed route (seven threads, from the global route above) passed its first pass with 23,145 markers in 16 minutes and was killed by the kernel's out-of-memory handler 53 minutes in, during its second pass, when it (about 19 GB), the tile's slew stage (22 GB) and a trial of a routed-database repair for the top (16 GB) ran together on the 47 GB machine. No database was kept. The top's next detailed route needs the machine to itself, or at most the tile's lighter stages beside it.

Run C31: C30's flow on T12's views, to the global route
-------------------------------------------------------

``make build/rs_cluster/stamps/global_route.stamp`` at commit bf7c851, with T12's abstract and views, from synthesis. After the tree: skew inside top_0 to top_3 of 25.7, 26.1, 31.6 and 41.8 ps at SS (19.5, 22.7, 17.6 and 37.4 ps at FF); after the hold stage, setup +24.4 ps at SS and hold +10.0 ps at FF with 1,835 hold buffers. The global route::

    Overflow: 348
    Wire length: 1078694 um
    func before repair: setup at SS worst -22.1 ps, total -100.0 ps
    func before repair: hold at FF worst -42.4 ps, total -5392.3 ps
    Overflow after repair: 443
    func after repair: setup at SS worst 8.2 ps, total 0.0 ps
    func after repair: hold at FF worst -31.8 ps, total -132.2 ps

Setup meets at the global route for the first time; hold after the second route misses, as in every run since C24, and is left to the routed database. Its detailed route, about four hours, was not started, since it could not end before the machine's next stop.

Flat timing with T12's tiles
----------------------------

``make cluster-flat-final VIEWS_TILE=... VIEWS_CLUSTER=...`` with T12's final tile and C27's routed top, both read from the hand-off views written for them (``build/views_T12_C27``), at commit 6b4df8f. In func mode at SS the grant loop meets in all 64 tile pairs, +21.5 ps at worst (tile 4 to tile 3; with T11's tiles it read -32.7 ps, 7 pairs missing), and the issue path reads +417.8 ps. The whole design reads -244.1 ps of setup, at the top's long spine nets of C27 that no repair followed, and +22.5 ps of hold::

    grant_loop worst max slack_ps 21.5
    issue worst max slack_ps 417.8
    flat func SS setup_slack_ps -244.1 hold_slack_ps 22.5
    flat func FF setup_slack_ps 183.1 hold_slack_ps -4.6
    flat shift SS setup_slack_ps -180.7 hold_slack_ps 28.6
    flat shift FF setup_slack_ps 311.9 hold_slack_ps 5.0

In shift mode the scan flops' D pins are now cut by the shift constraints, and hold reads +28.6 ps at SS and +5.0 ps at FF where C27 with T11 read -200 ps; the FF hold miss in func (-4.6 ps) is the lane-4 path that sign-off reads at -2.1 ps. The whole target took 32 minutes.

The tile's legs of the loop gained about 54 ps from T11 to T12. The top's trunks between the end tiles were not changed.
