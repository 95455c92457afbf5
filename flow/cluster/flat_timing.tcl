suppress_msg 1212

# LIBRARIES
# Standard cells only, at the slow corner: the tile is its placed netlist here, not its abstract
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach family [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                       OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$family
  }
}

# BOTH LEVELS
set flat $::env(CLUSTER_BUILD)/flat
read_verilog $flat/rs_tile.v
read_verilog $flat/rs_cluster.v
link_design rs_cluster
read_sdc constraints/rs_cluster_func.sdc
read_sdc constraints/rs_cluster_scan.sdc
read_spef $flat/rs_cluster_SS.spef
foreach tile {0 1 2 3 4 5 6 7} {
  read_spef -path u_tile_$tile $flat/rs_tile_SS.spef
}

# GRANT LOOP
# Ready flop in one tile, its grant_tag pins, the top's grant wires, every tile's wake_tag pins and
# compare, back to a ready flop. Tile 0 to tile 7 and back are the longest trips across the cluster.
set report [open $::env(CLUSTER_BUILD)/reports/flat_timing.rpt w]
proc loop_slack {from to} {
  set paths [find_timing_paths -path_delay max -through [get_pins u_tile_$from/grant_*] \
               -through [get_pins u_tile_$to/wake_*]]
  if {![llength $paths]} { error "No path from u_tile_$from/grant_* to u_tile_$to/wake_*" }
  return [get_property [lindex $paths 0] slack]
}
set worst 1e9
for {set from 0} {$from < 8} {incr from} {
  for {set to 0} {$to < 8} {incr to} {
    set slack [loop_slack $from $to]
    set worst [expr {min($worst, $slack)}]
    puts $report [format "grant_loop tile %d to tile %d slack_ps %.1f" $from $to $slack]
  }
}
puts $report [format "grant_loop worst slack_ps %.1f" $worst]

# ISSUE PATH
set issue [find_timing_paths -path_delay max -through [get_pins u_tile_*/issue_*] -to [get_ports issue_*]]
puts $report [format "issue worst slack_ps %.1f" [get_property [lindex $issue 0] slack]]
close $report

report_checks -path_delay max -through [get_pins u_tile_0/grant_*] -through [get_pins u_tile_7/wake_*] \
  -format full_clock_expanded -digits 1 >> $::env(CLUSTER_BUILD)/reports/flat_timing.rpt
report_checks -path_delay max -through [get_pins u_tile_7/grant_*] -through [get_pins u_tile_0/wake_*] \
  -digits 1 >> $::env(CLUSTER_BUILD)/reports/flat_timing.rpt
report_checks -path_delay max -through [get_pins u_tile_*/issue_*] -to [get_ports issue_*] \
  -digits 1 >> $::env(CLUSTER_BUILD)/reports/flat_timing.rpt
