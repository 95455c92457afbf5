source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/detail_place.odb
set block [ord::get_db_block]
set reports $::env(CLUSTER_BUILD)/reports
file mkdir $reports
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -sort_by_slack -digits 1 > $reports/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set setup [worst_slack -max -corner SS]
set hold [worst_slack -min -corner FF]

# CELLS AND AREA
# Standard cells only: tiles, taps and endcaps are counted apart
set spine_from [[[$block findInst u_tile_4] getBBox] yMax]
set spine_to [[[$block findInst u_tile_0] getBBox] yMin]
set die [$block getDieArea]
set cells 0
set cell_area 0.0
set spine_area_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  if {[$box yMin] >= $spine_from && [$box yMax] <= $spine_to} {
    set spine_area_used [expr {$spine_area_used + $area}]
  }
}
set spine_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [expr {$spine_to - $spine_from}]]}]

# SUMMARY
set summary [open $reports/summary.txt w]
puts $summary [format "die_um %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $summary [format "aspect %.2f" [expr {double([$die dx]) / [$die dy]}]]
puts $summary "standard_cells $cells"
puts $summary [format "standard_cell_area_um2 %.1f" $cell_area]
puts $summary [format "spine_utilization_pct %.1f" [expr {100.0 * $spine_area_used / $spine_area}]]
puts $summary [format "setup_slack_ss_ps %.1f" $setup]
puts $summary [format "hold_slack_ff_ps %.1f" $hold]
close $summary

# PICTURE
write_def $reports/rs_cluster.def
exec $::env(PYTHON_EXE) flow/cluster/image.py $reports/rs_cluster.def $::env(CLUSTER_TILE_LEF) $reports/rs_cluster.png
