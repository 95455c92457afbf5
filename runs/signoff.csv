name,figure,value
rs_cluster,bench_cycles,615
rs_cluster,bench_dispatch_rate,6
rs_cluster,bench_issue_rate,8
rs_cluster,bench_power_end_ns,711.25
rs_cluster,bench_power_start_ns,686.25
rs_cluster,cell_area_um2,3853.41
rs_cluster,core_area_um2,78756.5
rs_cluster,die_area_um2,78756.5
rs_cluster,excepted_endpoints,7687
rs_cluster,exceptions,11
rs_cluster,hold_slack_ns,0.002054
rs_cluster,max_delays_ns,3.03808
rs_cluster,period_ns,1.25
rs_cluster,power_mw,87.5275
rs_cluster,setup_slack_ns,0.016155
rs_cluster,synth_cells,18880
rs_cluster,timed_endpoints,14384
rs_cluster,wire_length_um,959086
rs_tile,bench_cycles,615
rs_tile,bench_dispatch_rate,6
rs_tile,bench_issue_rate,8
rs_tile,bench_power_end_ns,711.25
rs_tile,bench_power_start_ns,686.25
rs_tile,cell_area_um2,4033.35
rs_tile,core_area_um2,6970.41
rs_tile,die_area_um2,7057.54
rs_tile,excepted_endpoints,0
rs_tile,exceptions,2
rs_tile,hold_slack_ns,0.004432
rs_tile,period_ns,1.25
rs_tile,power_mw,7.31794
rs_tile,setup_slack_ns,0.003875
rs_tile,synth_cells,25540
rs_tile,timed_endpoints,10904
rs_tile,wire_length_um,306130
