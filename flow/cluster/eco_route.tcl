source flow/cluster/load.tcl
source flow/cluster/eco_common.tcl
set_thread_count $::env(CLUSTER_ECO_THREADS)
set ::clock_tree_built 1
set build $::env(CLUSTER_BUILD)
load_stage $build/eco_repair.odb
# Held low, as in the repair stage and in sign-off's func mode
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set reports $build/reports
set start [clock seconds]

# NETS TO ROUTE
set reroute {}
set file [open $build/eco_nets.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set net [$block findNet $line]
  if {$net eq "NULL" || [$net getWire] ne "NULL" || [llength [$net getGuides]] == 0} {
    error "Net to route $line is missing, has a wire or has no guides"
  }
  lappend reroute $line
}
close $file

# ROUTE
# With threshold swaps alone every net keeps its wire, and the router is not started.
if {[llength $reroute]} {
  source flow/cluster/eco_frozen_route.tcl
} else {
  report_line "No nets to route: every wire kept"
}

# Written before extraction, which rewrites the wires
write_db $build/eco.odb

# RESULT
extracted_parasitics $build/eco.spef
set_propagated_clock [all_clocks]
figures "after"
source flow/cluster/clock_groups.tcl
set file [open $reports/eco.txt a]
report_clock_groups $file "clock after"
close $file
report_line "Run time of the route and extraction: [expr {[clock seconds] - $start}] s"
puts [exec cat $reports/eco.txt]
