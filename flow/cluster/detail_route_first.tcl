# FIRST PASS OF THE CLUSTER'S DETAILED ROUTE
# Over a global route that overflows, the router would run its 64 passes for hours. This pass
# stops after ROUTE_END_ITER passes and keeps what it has, so that a dirty layout reaches fill,
# GDS and sign-off. It differs from flow/common/detail_route.tcl only in the cap, and is kept
# apart so that the tile's routed stage, which reads that script, keeps its key.
source flow/cluster/load.tcl
set build $::env(CLUSTER_BUILD)
set ::clock_tree_built 1
load_stage $build/global_route.odb
set_thread_count 6
set reports $build/reports

utl::teeStringBegin
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
set messages [utl::teeStringEnd]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
if {$violations eq ""} {
  error "No violation count in the router's log"
}
regexp {Total wire length = ([\d.]+) um} [lindex [regexp -all -inline {Total wire length = [\d.]+ um} $messages] end] -> wire_length
check_antennas -report_file $reports/antennas.rpt

set summary [open $reports/detail_route.txt w]
puts $summary "First pass, $::env(ROUTE_END_ITER) router passes: $violations violations left"
puts $summary "Wire length: $wire_length um"
close $summary
puts [exec cat $reports/detail_route.txt]
write_db $build/detail_route.odb
