source flow/cluster/load.tcl
set mode $::env(CLUSTER_MODE)
set ::clock_tree_built 1
load_stage $::env(CLUSTER_BUILD)/hold.odb $mode
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
# The kit's delay cells serve hold repair, as in the tree stage
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set reports $::env(CLUSTER_BUILD)/reports

# HOLD REPAIR
# One mode a session, shift first and then func, at FF with 10 ps of margin. In shift mode the paths
# from the top's head segments into the tile chains cross two trees on one phase. Run C33 took 25 ps
# in shift and 15 ps in func, after C32's routed hold misses of 13.5 and 1.1 ps: the hold buffers
# rose to 9.61% of the cell area (limit 8%; C32 6.68%) and the routed top still missed by 26.9 ps,
# at registers that its clock tree had placed late, so the margins are back at 10 ps.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 30 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# TIMING
set summary [open $reports/hold_$mode.txt w]
puts $summary [format "%s: setup at SS worst %.1f ps, total %.1f ps" $mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "%s: hold at FF worst %.1f ps, total %.1f ps" $mode [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary "Hold buffers: [llength [get_cells hold*]]"
close $summary
puts [exec cat $reports/hold_$mode.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

write_db $::env(CLUSTER_BUILD)/hold.odb
