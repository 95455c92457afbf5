source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/detail_place.odb
set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um, where the tree's M5 has 19
set_wire_rc -clock -layer M5

# TREE
# core_clk runs through the clock muxes to the sixteen tile clock pins and the four top groups,
# fabric_clk through its own mux to the AHB slave. The tile view's clock tree arc comes from the
# tile before its own tree, so the builder ignores it and the tile offset is set below.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION DELAY AND SKEW
# Tile clock pins, and the top's own flops under each clock mux output, at the slow corner
set reports $::env(CLUSTER_BUILD)/reports
file mkdir $reports
set report [open $reports/cts_func.txt w]
foreach pin [get_pins {u_tile_*/clk_a u_tile_*/clk_b}] {
  puts $report [format "tile_pin %s latency_ps %.1f slew_ps %.1f" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# The clock mux above a flop, through the tree's buffers and the clock gates
proc clock_mux_of {iterm} {
  while {1} {
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} { return port }
    set driver [$output getInst]
    if {[regexp {u_clock_mux_(\w+)\.u_mux} [$driver getName] -> mux]} { return $mux }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
    if {$iterm eq "NULL"} { error "No clock mux above [$driver getName]" }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set mux [clock_mux_of $clock]
  if {![string match top_* $mux] && $mux ne "fabric"} continue
  lappend latency($mux) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
foreach mux [lsort [array names latency]] {
  set values [lsort -real $latency($mux)]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "flops %s count %d latency_ps min %.1f mean %.1f max %.1f skew_ps %.1f" $mux \
    [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
puts $report [format "setup_slack_ss_ps %.1f" [worst_slack -max -corner SS]]
puts $report [format "hold_slack_ff_ps %.1f" [worst_slack -min -corner FF]]
close $report

write_db $::env(CLUSTER_BUILD)/cts.odb
