source flow/tile/load.tcl
set ::clock_tree_built 1
load_stage $::env(TILE_BUILD)/hold.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
set block [ord::get_db_block]
set reports $::env(TILE_BUILD)/reports

# RESERVED M6 BANDS
# The grid stage blocks the top's six bands on M6. The router must still find every one of them.
set m6 [[ord::get_db_tech] findLayer M6]
set bands 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  if {[$box xMin] > [[$block getDieArea] xMin] || [$box xMax] < [[$block getDieArea] xMax]} continue
  incr bands
}
puts "Reserved M6 bands found: $bands"
if {$bands < 6} {
  error "Only $bands of the 6 reserved M6 bands are blocked"
}

# PIN STRIP
# The cluster's router reaches a tile pin only by a via from the layer above it, so M4 and M6 stay
# free over the strip that holds the pins. The abstract leaves the strip open on both layers.
set pin_bottoms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend pin_bottoms [[$bterm getBBox] yMin] }
}
set strip_bottom [expr {[tcl::mathfunc::min {*}$pin_bottoms] - [ord::microns_to_dbu 0.036]}]
set die [$block getDieArea]
foreach layer {M4 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] $strip_bottom [$die xMax] [$die yMax]
}

# GLOBAL ROUTE
# Signals on M2 to M6 and the clock on M4 to M6, as load_stage sets them, with the platform's
# adjustment on every layer. Run T9 held M2 and M3 back further (0.45 and 0.35, with 0.25, 0.15
# and 0.2 above) to move demand up to M4 and M5: M2 demand fell from 128,780 to 99,212,
# the wire grew by 4%, and setup at the wake pins fell from -37 to -132 ps on long input nets, so
# the platform's adjustment stays. Congestion is allowed here so that a failing run still leaves
# its map.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
utl::teeStringBegin
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
  error "No overflow total in the global router's report"
}
regexp {Total wirelength: ([\d.]+) um} $messages -> wire_length

# JUDGEMENT
# Overflow stops the flow, with the route written for a look. So does a setup miss that repair at
# this stage cannot be expected to close (150 ps); the miss after repair is judged below.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set summary [open $reports/global_route.txt w]
puts $summary "Overflow: $overflow"
puts $summary "Wire length: $wire_length um"
puts $summary [format "func before repair: setup at SS worst %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "func before repair: hold at FF worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/global_route_setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} \
  -digits 1 >> $reports/global_route_setup.rpt
if {$overflow > 0 || [sta::worst_slack -max] < -150.0} {
  close $summary
  write_db $::env(TILE_BUILD)/global_route_failed.odb
  error "Global route stops: overflow $overflow, setup [sta::worst_slack -max] ps"
}

# REPAIR
# Electrical repair, then setup and hold with the routed parasitics. The legalized design is then
# routed again in full, because the incremental router prints no congestion report.
# The extraction of T11's routed tile read 20 ps more setup miss than this stage and 111 pins over
# the slew limit, all of which read 227 to 320 ps here, so both repairs keep a margin.
repair_design -slew_margin 30
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
utl::teeStringBegin
global_route -congestion_report_file $reports/congestion_repair.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
  error "No overflow total in the second route's report"
}
estimate_parasitics -global_routing
puts $summary "Overflow after repair: $overflow"
puts $summary [format "func after repair: setup at SS worst %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "func after repair: hold at FF worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Worst setup by port group, to judge the budgets' split
foreach {name through} {wake {wake_*} grant {grant_*} result {result_*} dispatch {disp_*}} {
  set paths [find_timing_paths -path_delay max -through [get_ports $through]]
  if {[llength $paths]} {
    puts $summary [format "func after repair: worst setup through %s pins %.1f ps" $name [get_property [lindex $paths 0] slack]]
  }
}
close $summary
puts [exec cat $reports/global_route.txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/global_route_repaired.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} \
  -digits 1 >> $reports/global_route_repaired.rpt
if {$overflow > 0 || [sta::worst_slack -max] < -55.0} {
  write_db $::env(TILE_BUILD)/global_route_failed.odb
  error "Global route stops after repair: overflow $overflow, setup [sta::worst_slack -max] ps"
}

write_guides $::env(TILE_BUILD)/route.guide
write_db $::env(TILE_BUILD)/global_route.odb
