source flow/tile/load.tcl
set mode $::env(TILE_MODE)
set ::clock_tree_built 1
load_stage $::env(TILE_BUILD)/hold.odb $mode
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $::env(TILE_BUILD)/reports

# HOLD REPAIR
# One mode a session, shift first and then func, at FF with the tree stage's margin. Setup was
# repaired after the tree and is repaired again at global route.
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# HOLD BUFFER AREA
# Hold buffers are the repair's cells named hold*
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_buffers
  }
}

# TIMING
set summary [open $reports/hold_$mode.txt w]
puts $summary [format "%s: setup at SS worst %.1f ps, total %.1f ps" $mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "%s: hold at FF worst %.1f ps, total %.1f ps" $mode [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary [format "Hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of cells" $hold_buffers $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $summary
puts [exec cat $reports/hold_$mode.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

write_db $::env(TILE_BUILD)/hold.odb
