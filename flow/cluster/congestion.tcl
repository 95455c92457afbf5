# Run with openroad -gui on an offscreen display: the heat maps fill only in a GUI session
source flow/cluster/load.tcl
set database $::env(CONGESTION_DB)
set out $::env(CONGESTION_OUT)
read_db $database
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# ROUTING CAPACITY
# The global route stage's adjustments, so that the map shows the capacity that the route saw
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.0
if {![grt::have_routes]} {
  error "$database holds no global route"
}
global_route -start_incremental -allow_congestion

# CONGESTION BY LAYER
file mkdir $out
foreach layer {M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $out/routing_$layer.csv
}

# PLACEMENT DENSITY
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement rebuild
gui::dump_heatmap Placement $out/placement.csv

# TILE OUTLINES
set outlines [open $out/tiles.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $outlines [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $outlines
exit
