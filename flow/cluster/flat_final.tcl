suppress_msg 1212
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# LIBRARIES
# Standard cells at one corner. The tiles are their routed netlists, not their abstracts.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach family [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                       OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list _SS_ _${corner}_] $family]
  }
}

# BOTH LEVELS
# The hand-off views: netlists, the corner's parasitics with one SPEF for each tile copy, and the
# mode's constraints as written out, which hold scan enable and test mode as sign-off holds them
set views $::env(FLAT_VIEWS)
read_verilog $views/rs_tile/rs_tile.v
read_verilog $views/rs_cluster/rs_cluster.v
link_design rs_cluster
read_spef $views/rs_cluster/rs_cluster_$corner.spef
foreach tile {0 1 2 3 4 5 6 7} {
  read_spef -path u_tile_$tile $views/rs_tile/rs_tile_$corner.spef
}

# A pin that the flat netlists lack would drop its constraint with only a warning
sta::redirect_string_begin
set failed [catch {read_sdc $views/rs_cluster/rs_cluster_$mode.sdc} message]
set warnings [sta::redirect_string_end]
if {$failed || [string match "*Warning*" $warnings]} {
  puts $warnings
  error "The $mode constraints do not all apply to the flat netlists $message"
}
set_propagated_clock [all_clocks]

set report [open $::env(CLUSTER_BUILD)/reports/flat_final_${mode}_$corner.rpt w]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup eq "" || $hold eq ""} {
  error "No timed path in $mode at $corner"
}
set setup [expr {$setup * 1e12}]
set hold [expr {$hold * 1e12}]

# GRANT LOOP AND ISSUE PATH
# Ready flop in one tile, its grant_tag pins, the top's grant wires, every tile's wake_tag pins and
# compare, back to a ready flop. Judged for setup at SS and hold at FF.
if {$mode eq "func"} {
  set delay [expr {$corner eq "SS" ? "max" : "min"}]
  set worst 1e9
  for {set from 0} {$from < 8} {incr from} {
    for {set to 0} {$to < 8} {incr to} {
      set paths [find_timing_paths -path_delay $delay -through [get_pins u_tile_$from/grant_*] \
                   -through [get_pins u_tile_$to/wake_*]]
      if {![llength $paths]} { error "No path from u_tile_$from/grant_* to u_tile_$to/wake_*" }
      set slack [expr {[get_property [lindex $paths 0] slack]}]
      set worst [expr {min($worst, $slack)}]
      puts $report [format "grant_loop tile %d to tile %d %s slack_ps %.1f" $from $to $delay $slack]
    }
  }
  puts $report [format "grant_loop worst %s slack_ps %.1f" $delay $worst]
  set issue [find_timing_paths -path_delay $delay -through [get_pins u_tile_*/issue_*] -to [get_ports issue_*]]
  if {![llength $issue]} { error "No issue path" }
  puts $report [format "issue worst %s slack_ps %.1f" $delay [get_property [lindex $issue 0] slack]]
}
puts $report [format "flat %s %s setup_slack_ps %.1f hold_slack_ps %.1f" $mode $corner $setup $hold]
close $report

report_checks -path_delay max -format full_clock_expanded -digits 1 >> $::env(CLUSTER_BUILD)/reports/flat_final_${mode}_$corner.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(CLUSTER_BUILD)/reports/flat_final_${mode}_$corner.rpt
puts [format "flat %s %s setup_slack_ps %.1f hold_slack_ps %.1f" $mode $corner $setup $hold]

# A miss fails the run once the report is written
if {$setup < 0 || $hold < 0} {
  exit 1
}
