source flow/$::env(FLOW_LEVEL)/load.tcl
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1
load_stage $build/global_route.odb
set_thread_count 8
set reports $build/reports

# NO FILL AHEAD OF THE ROUTER
# Run T8 filled every free site with decap ahead of the router (39,119 cells, each with M1
# obstructions) and did not converge in nine passes. The router now sees only the logic, as in
# the stock flow, and the fill stage puts filler cells, whose only metal is their rails, after it.

# DETAILED ROUTE
# Eight threads, pinned so that runs repeat, on the layers that load_stage sets
utl::teeStringBegin
# A report after every pass shows where the last markers stay while the router still runs.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -verbose 1
set messages [utl::teeStringEnd]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
if {$violations eq ""} {
  error "No violation count in the router's log"
}
regexp {Total wire length = ([\d.]+) um} [lindex [regexp -all -inline {Total wire length = [\d.]+ um} $messages] end] -> wire_length

# ANTENNAS
# The kit's technology LEF gives no antenna rules, so this finds nothing unless that changes.
check_antennas -report_file $reports/antennas.rpt

# RESULT
set summary [open $reports/detail_route.txt w]
puts $summary "Router violations: $violations"
puts $summary "Wire length: $wire_length um"
close $summary
puts [exec cat $reports/detail_route.txt]

write_db $build/detail_route.odb
