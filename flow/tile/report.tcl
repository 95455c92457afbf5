source flow/tile/load.tcl
load_stage $::env(TILE_BUILD)/detail_place.odb
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $::env(TILE_BUILD)/reports
file mkdir $reports

# CELLS AND AREA
# Taps count towards utilization, not towards the cell area.
set cells 0
set cell_area 0.0
set tap_area 0.0
set flops 0
set clock_gates 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]]} { incr flops }
  if {[string match ICG* [$master getName]]} { incr clock_gates }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr vt_count $vt
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
set summary [open $reports/summary.txt w]
puts $summary [format "Die: %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $summary [format "Cells: %d (%d scan flops, %d clock gates), %.1f um2" $cells $flops $clock_gates $cell_area]
puts $summary [format "Utilization: %.1f%% of the core, taps included" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
puts $summary [format "Thresholds: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of cells" \
  {*}[lmap vt {L R SL} {expr {100.0 * [dict get $vt_count $vt] / $cells}}]]

# SUPPLY AND LEGALITY
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $summary "Supply: $net grid has unconnected shapes or cells ($message)"
  } else {
    puts $summary "Supply: $net grid connects every cell"
  }
}
if {[catch {check_placement} message]} {
  puts $summary "Placement: not legal ($message)"
} else {
  puts $summary "Placement: legal"
}

# TIMING
# Ideal clocks: setup at the slow corner, hold at the fast one
puts $summary [format "Setup: worst %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "Hold: worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold.rpt

# WORST PATHS
# One line a path: slack, logic levels, start and end
puts $summary "Worst setup paths (slack ps, cells on the path, startpoint, endpoint):"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set levels 0
  foreach pin [[$path_end path] pins] {
    if {[string match */* [get_full_name $pin]] && [get_property $pin direction] eq "output"} { incr levels }
  }
  puts $summary [format "  %7.1f %3d  %s -> %s" [get_property $path_end slack] $levels \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

# LAYOUT PICTURE
write_def $reports/rs_tile.def
exec $::env(PYTHON_EXE) flow/tile/image.py $reports/rs_tile.def $reports/rs_tile.png
