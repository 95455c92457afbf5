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
# One mode a session, shift first and then func, at FF. In shift mode the paths from the top's head
# segments into the tile chains cross two trees on one phase. The margin is 25 ps in shift and
# 15 ps in func: with 10 ps in both, the routed top of run C32 missed hold by 13.5 ps in shift
# (scan hops among the AHB registers) and 1.1 ps in func (scan hops between lane value registers),
# and shift mode has no later hold repair. Scan hops carry hundreds of ps of setup slack.
set hold_margin [dict get {shift 25 func 15} $mode]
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
