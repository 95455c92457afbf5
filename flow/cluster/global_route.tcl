source flow/cluster/load.tcl
set ::clock_tree_built 1
# The port budgets count from the register nearest the mean clock arrival, chosen as the SDC is
# read. Read before any parasitics, as load_stage reads it, the choice fell in run C38 on a lane 2
# register that the global route's wires then clocked 47 ps after the mean, and every port path's
# repair here counted from it. The placement's estimate stands before the SDC is read.
read_db $::env(CLUSTER_BUILD)/hold.odb
source $::platform/setRC.tcl
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc constraints/rs_cluster_func.sdc
read_sdc constraints/rs_cluster_scan.sdc
set_max_transition 320 [current_design]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
set block [ord::get_db_block]
set reports $::env(CLUSTER_BUILD)/reports

# GLOBAL ROUTE
# Signals on M2 to M7 and the clock on M4 to M7, as load_stage sets them. Over the tiles only the
# reserved M6 bands and M7 are open, which the tile abstract's obstructions give. M7 alone carries
# the issue wires across the south tiles, about 1,200 of its 1,500 free tracks a column, so it
# keeps all of its tracks. M4 and M6 carry the spine's long wires over cells at about 30% density,
# so they also keep more: with 0.10 in place of 0.25, run C16's first route overflowed 6,738 in
# place of 17,062, nearly all of it in the middle of the spine. On C21, 0.05 and no M7 derate took
# the overflow to 302 after six extra iterations, against 709 with 0.10 and 0.05.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.0

# A FIRST PASS
# With CLUSTER_ROUTE_PASS = first the stage keeps a route that overflows, after five extra
# iterations, so that a dirty layout reaches GDS and sign-off and shows its faults. The default,
# clean, runs ten extra iterations and stops on an overflow over 1,000. On C21 the overflow fell to
# a few hundred within six iterations and then moved about (302 and 505 after 6 and 9), as
# single tracks spread over the spine and the die's edges, at about a minute an iteration. Such a
# residue is left to the detailed router, whose own count must end at zero.
set first_pass [expr {[info exists ::env(CLUSTER_ROUTE_PASS)] && $::env(CLUSTER_ROUTE_PASS) eq "first"}]
if {[info exists ::env(CLUSTER_ROUTE_PASS)] && $::env(CLUSTER_ROUTE_PASS) ni {first clean}} {
  error "CLUSTER_ROUTE_PASS is $::env(CLUSTER_ROUTE_PASS), not first or clean"
}
set iterations [list -congestion_iterations [expr {$first_pass ? 5 : 10}]]
set overflow_limit 1000
# CLOCK RULES
# The tree builder gives its upper nets double spacing. With overflow left after its iterations, the
# router takes that rule off one clock net and runs all its iterations again (GRT-0273), once for
# each such net (25 rounds in 75 minutes in run C12, again in C21). The rules are therefore taken
# off ahead of the route: those nets are routed at normal spacing, and their coupling is left to
# the extracted timing.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off: $ndr_nets nets"

pin_access
utl::teeStringBegin
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose {*}$iterations
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
  error "No overflow total in the global router's report"
}
regexp {Total wirelength: ([\d.]+) um} $messages -> wire_length

# JUDGEMENT
# Overflow over the limit stops the flow, with the route written for a look
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set summary [open $reports/global_route.txt w]
puts $summary "Overflow: $overflow"
puts $summary "Wire length: $wire_length um"
puts $summary [format "func before repair: setup at SS worst %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "func before repair: hold at FF worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
# The tree on the routed estimate, against the tree stage's figures on the placement's
source flow/cluster/clock_groups.tcl
report_clock_groups $summary "clock before repair"
if {$overflow > $overflow_limit && !$first_pass} {
  close $summary
  write_db $::env(CLUSTER_BUILD)/global_route_failed.odb
  error "Global route stops: overflow $overflow"
}

# REPAIR
# Electrical repair, then setup and hold with the routed parasitics. The legalized design is then
# routed again in full, because the incremental router prints no congestion report. Slew and
# capacitance are repaired with 30% to spare: on the tile's run T12 the routed nets of about 10 fF
# carried 16% more capacitance than the global route's estimate, run C31 still had 15 slew pins
# over the limit on its second global route after a repair without margin, and with 20% the routed
# top of run C32 had 72 slew pins over, the worst 38% over, nearly all outputs of buffers on the
# spine's long nets.
# test_mode is released for the repair, as at placement (flow/cluster/repair.tcl): case analysis
# holds the phase gates' enables in func mode, and repair_design leaves a held net alone. Since C33
# the gates stand at the middle of their clock muxes, and gate 1's enable, unbuffered over the
# spine, reached 0.847 ns of slew in sign-off (limit 0.32).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 30
set_case_analysis 0 [get_ports test_mode]
# Setup keeps 15 ps for the detailed route: run C35 read -3.3 ps after this stage and -28.4 ps on
# the routed extraction, at the dispatch tag inputs into lane 0 (5 ps of margin until then).
repair_timing -setup -setup_margin 15 -repair_tns 100
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 20 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
utl::teeStringBegin
global_route -congestion_report_file $reports/congestion_repair.rpt -allow_congestion -verbose {*}$iterations
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages -> overflow]} {
  error "No overflow total in the second route's report"
}
estimate_parasitics -global_routing
puts $summary "Overflow after repair: $overflow"
puts $summary [format "func after repair: setup at SS worst %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "func after repair: hold at FF worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_clock_groups $summary "clock after repair"
close $summary
puts [exec cat $reports/global_route.txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/global_route_setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} \
  -digits 1 >> $reports/global_route_setup.rpt
if {$overflow > $overflow_limit && !$first_pass} {
  write_db $::env(CLUSTER_BUILD)/global_route_failed.odb
  error "The second route overflows by $overflow"
}
if {$first_pass} {
  set summary [open $reports/global_route.txt a]
  puts $summary "First pass: the route is kept with its overflow"
  close $summary
}

write_db $::env(CLUSTER_BUILD)/global_route.odb
