IR maps
=======

IR maps of C42 with T13
-----------------------

``make ir-maps`` on the final databases of run C42 (top, flow at 45b1a67) and run T13 (tile), in the main build (the report's run line reads "final databases of build/"). The four pictures in this folder now come from this run::

    Static IR maps of the cluster, tile and top drops added at each cell, limit 3.00% per rail
    run: final databases of build/
    func: functional mode at 1.25 x the peak workload's power; TT, 0.700 V; top 28.932 mW, busiest tile 9.468 mW; drops scaled by 1.25
    shift: scan shift at 200 MHz with random scan data; TT, 0.700 V; top 8.770 mW, busiest tile 5.906 mW; drops scaled by 1.0
    databases: top build/rs_cluster/final.odb, tile build/rs_tile/final.odb
    mode  rail  worst %     mV  tile %  top %  bound %  at (um)         cell                                        result
    func  VDD     2.227  15.59   0.308  1.919    2.267  (286.5, 49.1)   u_tile_6/FILLER_180_952                     pass
    func  VSS     2.226  15.58   0.329  1.898    2.324  (51.6, 49.4)    u_tile_4/place5478                          pass
    shift VDD     1.030   7.21   0.093  0.937    1.050  (404.9, 47.5)   u_tile_7/clkbuf_0_entry\[3\].u_entry.fields_b_clkpass
    shift VSS     1.049   7.34   0.101  0.948    1.060  (51.3, 49.4)    u_tile_4/place5461                          pass
    ir_maps: PASS

Against C39: 0.01 points lower on each func rail and 0.002 to 0.003 lower in shift; the top's power at 1.25 x peak fell from 30.488 to 28.932 mW with the new layout. C41's maps (same worst figures to the third decimal, top 28.930 mW) were drawn too and are not kept.

IR maps of C39 with T13
-----------------------

``make ir-maps`` on the final databases of run C39 (top, flow at 9bff1a4) and run T13 (tile), in the main build (the report's run line reads "final databases of build/"). The four pictures in this folder came from this run until C42::

    Static IR maps of the cluster, tile and top drops added at each cell, limit 3.00% per rail
    run: final databases of build/
    func: functional mode at 1.25 x the peak workload's power; TT, 0.700 V; top 30.488 mW, busiest tile 9.468 mW; drops scaled by 1.25
    shift: scan shift at 200 MHz with random scan data; TT, 0.700 V; top 8.944 mW, busiest tile 5.906 mW; drops scaled by 1.0
    databases: top build/rs_cluster/final.odb, tile build/rs_tile/final.odb
    mode  rail  worst %     mV  tile %  top %  bound %  at (um)         cell                                        result
    func  VDD     2.237  15.66   0.308  1.928    2.491  (286.5, 49.1)   u_tile_6/FILLER_180_952                     pass
    func  VSS     2.238  15.67   0.329  1.909    2.384  (51.6, 49.4)    u_tile_4/place5478                          pass
    shift VDD     1.032   7.22   0.093  0.939    1.052  (404.9, 47.5)   u_tile_7/clkbuf_0_entry\[3\].u_entry.fields_b_clkpass
    shift VSS     1.052   7.36   0.101  0.950    1.062  (51.3, 49.4)    u_tile_4/place5461                          pass
    ir_maps: PASS

IR maps of C38 with T13
-----------------------

``make ir-maps`` on the final databases of run C38 (top, flow at a457b9f) and run T13 (tile), in the main build (the report's run line reads "final databases of build/"). The four pictures in this folder came from this run until C39::

    Static IR maps of the cluster, tile and top drops added at each cell, limit 3.00% per rail
    run: final databases of build/
    func: functional mode at 1.25 x the peak workload's power; TT, 0.700 V; top 30.445 mW, busiest tile 9.468 mW; drops scaled by 1.25
    shift: scan shift at 200 MHz with random scan data; TT, 0.700 V; top 8.914 mW, busiest tile 5.906 mW; drops scaled by 1.0
    databases: top build/rs_cluster/final.odb, tile build/rs_tile/final.odb
    mode  rail  worst %     mV  tile %  top %  bound %  at (um)         cell                                        result
    func  VDD     2.260  15.82   0.000  2.260    2.602  (273.6, 70.5)   clkbuf_1_1_0_u_result_stage.gen_bus\[1\].data_clkpass
    func  VSS     2.238  15.67   0.329  1.909    2.447  (51.6, 49.4)    u_tile_4/place5478                          pass
    shift VDD     1.032   7.22   0.093  0.939    1.052  (404.9, 47.5)   u_tile_7/clkbuf_0_entry\[3\].u_entry.fields_b_clkpass
    shift VSS     1.052   7.36   0.101  0.950    1.062  (51.3, 49.4)    u_tile_4/place5461                          pass
    ir_maps: PASS

C38 keeps C33's grid; against C35 the worst cell moves by at most 0.034 points (func VDD, now at a result bus's clock buffer in the spine).

IR maps of C35 with T13
-----------------------

``make ir-maps`` on the final databases of run C35 (top, given again by the flow at ecaa5b0) and run T13 (tile), in the main build, at commit 5bab1f7 (the report's run line reads "final databases of build/"). The four pictures in this folder now come from this run.

    Static IR maps of the cluster, tile and top drops added at each cell, limit 3.00% per rail
    run: final databases of build/
    func: functional mode at 1.25 x the peak workload's power; TT, 0.700 V; top 29.198 mW, busiest tile 9.468 mW; drops scaled by 1.25
    shift: scan shift at 200 MHz with random scan data; TT, 0.700 V; top 8.580 mW, busiest tile 5.906 mW; drops scaled by 1.0
    databases: top build/rs_cluster/final.odb, tile build/rs_tile/final.odb
    mode  rail  worst %     mV  tile %  top %  bound %  at (um)         cell                                        result
    func  VDD     2.226  15.58   0.308  1.918    2.390  (286.5, 49.1)   u_tile_6/FILLER_180_952                     pass
    func  VSS     2.232  15.62   0.329  1.903    2.277  (51.6, 49.4)    u_tile_4/place5478                          pass
    shift VDD     1.031   7.22   0.093  0.938    1.051  (404.9, 47.5)   u_tile_7/clkbuf_0_entry\[3\].u_entry.fields_b_clkpass
    shift VSS     1.050   7.35   0.101  0.949    1.061  (51.3, 49.4)    u_tile_4/place5461                          pass
    ir_maps: PASS

C35 keeps C33's grid; against C34 the figures move by at most 0.001 points at the worst cell.

IR maps of C34 with T13
-----------------------

``make ir-maps`` on the final databases of run C34 (top, repair stage at 53de6f7) and run T13 (tile), in the main build, at commit a27c886 (the report's run line reads "final databases of build/"). The four pictures in this folder (``ir_func_vdd.png``, ``ir_func_vss.png``, ``ir_shift_vdd.png``, ``ir_shift_vss.png``) are now these. The target passes in both modes::

    Static IR maps of the cluster, tile and top drops added at each cell, limit 3.00% per rail
    run: final databases of build/
    func: functional mode at 1.25 x the peak workload's power; TT, 0.700 V; top 29.229 mW, busiest tile 9.468 mW; drops scaled by 1.25
    shift: scan shift at 200 MHz with random scan data; TT, 0.700 V; top 8.594 mW, busiest tile 5.906 mW; drops scaled by 1.0
    databases: top build/rs_cluster/final.odb, tile build/rs_tile/final.odb
    mode  rail  worst %     mV  tile %  top %  bound %  at (um)         cell                                        result
    func  VDD     2.227  15.59   0.308  1.918    2.344  (286.5, 49.1)   u_tile_6/FILLER_180_952                     pass
    func  VSS     2.232  15.62   0.329  1.903    2.400  (51.6, 49.4)    u_tile_4/place5478                          pass
    shift VDD     1.031   7.22   0.093  0.938    1.051  (404.9, 47.5)   u_tile_7/clkbuf_0_entry\[3\].u_entry.fields_b_clkpass
    shift VSS     1.050   7.35   0.101  0.949    1.061  (51.3, 49.4)    u_tile_4/place5461                          pass
    ir_maps: PASS

C34 keeps C33's grid; the figures move by at most 0.08 points in the bound and 0.001 points at the worst cell, and sign-off's ir check passes on C34 at the workload's power.

IR maps of C33 with T13
-----------------------

``make ir-maps`` on the final databases of run C33 (top) and run T13 (tile), in the main build, at commit 7857ee2 (the report's run line reads "final databases of build/"). The four pictures in this folder (``ir_func_vdd.png``, ``ir_func_vss.png``, ``ir_shift_vdd.png``, ``ir_shift_vss.png``) are now these. The target passes in both modes::

    Static IR maps of the cluster, tile and top drops added at each cell, limit 3.00% per rail
    func: functional mode at 1.25 x the peak workload's power; TT, 0.700 V; top 29.177 mW, busiest tile 9.468 mW; drops scaled by 1.25
    shift: scan shift at 200 MHz with random scan data; TT, 0.700 V; top 8.563 mW, busiest tile 5.906 mW; drops scaled by 1.0
    databases: top build/rs_cluster/final.odb, tile build/rs_tile/final.odb
    mode  rail  worst %     mV  tile %  top %  bound %  at (um)         cell                                        result
    func  VDD     2.227  15.59   0.308  1.919    2.421  (286.5, 49.1)   u_tile_6/FILLER_180_952                     pass
    func  VSS     2.232  15.63   0.329  1.904    2.351  (51.6, 49.4)    u_tile_4/place5478                          pass
    shift VDD     1.032   7.22   0.093  0.939    1.051  (404.9, 47.5)   u_tile_7/clkbuf_0_entry\[3\].u_entry.fields_b_clkpass
    shift VSS     1.051   7.35   0.101  0.949    1.061  (51.3, 49.4)    u_tile_4/place5461                          pass
    ir_maps: PASS

The M5 spine straps every 5.4 um per net (C33's grid stage) took the functional worst from 3.14% and 3.16% (C32, all the top's, at the result stage's clock buffers on the spine's south side) to 2.23% and 2.23%, now at cells inside the south tiles, where the top's grid (1.92% and 1.90% at 1.25 x) and the tile's own drop add. Sign-off's ir check passes on C33 at the workload's power. Shift mode is unchanged at 1.03% and 1.05%.

IR maps of C32 with T12
-----------------------

``make ir-maps IR_MAPS_RUN="C32 with T12"`` on the final databases of run C32 (top) and run T12 (tile), in C32's build, at commit fcb4cdf. The four pictures in this folder (``ir_func_vdd.png``, ``ir_func_vss.png``, ``ir_shift_vdd.png``, ``ir_shift_vss.png``) are now these. The target fails, on functional mode::

    Static IR maps of the cluster, tile and top drops added at each cell, limit 3.00% per rail
    run: C32 with T12
    func: functional mode at 1.25 x the peak workload's power; TT, 0.700 V; top 28.790 mW, busiest tile 9.472 mW; drops scaled by 1.25
    shift: scan shift at 200 MHz with random scan data; TT, 0.700 V; top 8.456 mW, busiest tile 5.907 mW; drops scaled by 1.0
    databases: top build/rs_cluster/final.odb, tile build/rs_tile/final.odb
    mode  rail  worst %     mV  tile %  top %  bound %  at (um)         cell                                        result
    func  VDD     3.136  21.95   0.000  3.136    3.477  (177.7, 69.9)   clkbuf_3_1_0_u_result_stage.gen_bus\[0\].data_clkFAIL
          figure build/ir_maps/ir_func_vdd.png
    func  VSS     3.158  22.11   0.000  3.158    3.506  (291.8, 70.2)   clkbuf_3_4_0_u_result_stage.gen_bus\[3\].data_clkFAIL
          figure build/ir_maps/ir_func_vss.png
    shift VDD     1.032   7.23   0.093  0.939    1.052  (404.9, 47.5)   u_tile_7/clkbuf_0_entry\[3\].u_entry.fields_b_clkpass
          figure build/ir_maps/ir_shift_vdd.png
    shift VSS     1.051   7.36   0.101  0.950    1.062  (51.3, 49.4)    u_tile_4/place5461                          pass
          figure build/ir_maps/ir_shift_vss.png
    ir_maps: FAIL

At 1.25 times the peak power the top alone drops 3.14% on VDD and 3.16% on VSS at the result stage's clock buffers on the south side of the spine, over the specification's 3% before the tiles add anything, and sign-off's ir check reads 2.20% and 2.28% there at the workload's power against the top's 1.9% share. C27's stacked grid gave 1.67% and 1.61% for the top at the same scale. The spine grid of runs C28 on (M2 rails to M5 straps every 10.8 um, four M6 strap pairs up to M7, chosen to end C27's 25,809 V6 spacing markers) feeds the spine's rows through far less metal, and the rows farthest from an M6 strap pair, at the spine's south edge, drop most. Shift mode passes with 1.03% and 1.05%. The busiest tile's map now reads 9.47 mW (T11: 7.3 mW) from the workload run.

IR maps of C27 with T11
-----------------------

The hand-off IR maps show the static drop of VDD and VSS over the whole cluster, with the tile's own drop added to the top's at every cell, in both modes that the specification limits to 3% per rail: functional mode at 1.25 times the peak workload's power, and scan shift at 200 MHz with random scan data. ``make ir-maps`` (``scripts/ir_map.py``, ``scripts/ir_map.tcl``, ``flow/checks/ir_maps.mk``) writes the four pictures and ``build/ir_maps/ir_maps.rpt``, and fails on a drop over the limit, a missing figure or a failed run. It was run on the final databases of run C27 (top: ``final.odb``, ``final.spef``, ``final.v``) and run T11 (tile: the same three)::

    make ir-maps IR_MAPS_RUN="run C27 top with run T11 tile" \
      IR_MAPS_CLUSTER_DB=.../C27/final.odb IR_MAPS_CLUSTER_SPEF=.../C27/final.spef IR_MAPS_CLUSTER_NETLIST=.../C27/final.v \
      IR_MAPS_TILE_DB=.../T11/final.odb IR_MAPS_TILE_SPEF=.../T11/final.spef IR_MAPS_TILE_NETLIST=.../T11/final.v

It took 8 minutes with the RTL model already built. Building the model takes 3 minutes more.

How the maps are made
---------------------

- Both modes are analysed at TT and 0.7 V, fed at the tile's M6 pins and at the cluster's bump points (``flow/cluster/bump_sources.toml``), as in the shift check.
- Shift mode is the shift check's own script, ``scripts/shift_ir.tcl``, run on the extracted parasitics of both levels, with ``scripts/shift_ir_total.py`` after it.
- Functional mode takes its activity from the workload run (``+test=workload +seed=1``). The testbench is run twice on the RTL. The first run gives the power window (686.25 to 711.25 ns, 20 core cycles), and in the second a module beside the testbench samples the register of every flop and every input port of both netlists, a quarter period before each edge. Each flop output and input port gets its toggle rate and duty, and the power engine carries them through the logic between.
- Each of the eight tile placements gets its own power (9.340 to 9.492 mW). The map of the busiest one, ``u_tile_1``, stands for all eight. The top draws 28.10 mW of its own.
- The functional drops are multiplied by 1.25, since static drop is linear in the current.
- The top's drop where it feeds a tile is read from the grid's heat map on M6, the tiles' pin layer, in 2 um bins, and each tile cell takes the nearest bin over its tile. The heat map is filled only with OpenROAD's GUI running, so make starts it off screen.

Results
-------

From ``build/ir_maps/ir_maps.rpt`` (the bound is the tile's worst plus the top's worst, as the shift check adds them)::

    mode  rail  worst %     mV  tile %  top %  bound %  at (um)         cell
    func  VDD     2.193  15.35   0.268  1.925    2.417  (288.1, 39.4)   u_tile_6/clkbuf_leaf_2_clk_b
    func  VSS     2.219  15.53   0.311  1.908    2.331  (51.9, 41.3)    u_tile_4/clkbuf_3_0__f_clk_a_regs
    shift VDD     1.051   7.36   0.116  0.935    1.051  (404.2, 29.7)   u_tile_7/clkbuf_0_entry\[11\]...u_value_gate.gated_clkpass
    shift VSS     1.062   7.43   0.114  0.948    1.062  (52.1, 30.5)    u_tile_4/clkbuf_0_entry\[9\]...u_value_gate.gated_clkpass
    ir_maps: PASS

.. list-table::
   :header-rows: 1

   * - Mode
     - Rail
     - Worst drop
     - Limit
     - Figure
   * - functional, 1.25 x peak
     - VDD
     - 2.19% (15.4 mV), tile 6
     - 3%
     - ``ir_func_vdd.png``
   * - functional, 1.25 x peak
     - VSS
     - 2.22% (15.5 mV), tile 4
     - 3%
     - ``ir_func_vss.png``
   * - shift, 200 MHz
     - VDD
     - 1.05% (7.4 mV), tile 7
     - 3%
     - ``ir_shift_vdd.png``
   * - shift, 200 MHz
     - VSS
     - 1.06% (7.4 mV), tile 4
     - 3%
     - ``ir_shift_vss.png``

At peak power the top's drop is 1.67% on VDD and 1.61% on VSS, under its 1.9% share, and the busiest tile's is 0.26%, under its 0.5%. The worst cells are clock buffers in the tile's column of high drop about 50 um from its west edge, which every placement shows. In shift mode the worst cell takes both the tile's worst and the top's worst, so the map gives the shift check's own sum. The C27 record's 0.938% and 0.949% were taken with placement parasitics. With the extraction the tile adds 0.116% where it added 0.094%, and the top gives 0.935% where it gave 0.844%.

Checks on bad inputs
--------------------

``make ir-maps-bad`` runs the report step on a small written pair of runs (``tests/cases/ir_maps_bad``). It passes the good case, fails the case whose top VDD drop is 20 mV (functional VDD 3.571% FAIL, shift VDD 2.857% pass, so the 1.25 factor is applied), and fails without the top's VSS voltages::

    func  VDD     3.571  25.00   0.000  3.571    3.661  (30.0, 9.0)     u_lane_1    FAIL
    ir_map: ERROR build/ir_maps_bad/missing/cluster/VSS.voltage.csv: cannot read (No such file or directory)
    ir-maps-bad: the check passed the good case and failed both bad ones

With ``IR_MAPS_BUMPS`` naming an absent file, the run of the top in shift mode stopped and make failed::

    [ERROR GUI-0070] couldn't open "tests/cases/ir_maps_bad/absent.toml": no such file or directory
    make: *** [flow/checks/ir_maps.mk:43: ir-maps-shift-cluster] Error 1

Not done and weaknesses
-----------------------

- The functional activity rests on the flops' and ports' rates from the RTL run. The logic between takes propagated rates, without glitches, and is not simulated. Sign-off's power check gave 7.194 mW for the tile on T10, against our 9.49 mW for the busiest placement on T11. A netlist simulation of both levels was tried and stopped: Verilator wrote about 950 MB of C++ in 1,050 files, and the first two were still compiling after 7 minutes.
- One corner (TT, 0.7 V) and one workload window. The maps are not made at SS.
- Every placement takes the busiest tile's map, which overstates the other seven by up to 1.6% of a tile's power.
- The top's drop at a tile cell is the nearest 2 um bin of the top's grid on M6, not the drop at the pin that feeds that cell.
- ``make signoff`` does not run ``make ir-maps`` yet.
