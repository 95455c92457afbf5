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
# (scan enable is freed below in shift mode)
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
# In shift mode the top's constraints cut setup and hold to the tiles' functional input pins, which
# in the flat netlists are hierarchical pins and no endpoints. Only those warnings are allowed, and
# the cut is made here in its flat form: to the D pins of the tiles' own scan flops, whose next
# state is SI while scan_en is high, as the top's constraints do for the top's scan flops, and to
# the enables of the tiles' clock gates, which pass the clock while scan_en is high.
set tile_pin_warnings 0
set other_warnings {}
foreach line [split $warnings "\n"] {
  if {[regexp {^Warning 1551: .*'u_tile_\d/[^']+' is not a valid endpoint\.$} $line] && $mode eq "shift"} {
    incr tile_pin_warnings
  } elseif {[string match "*Warning*" $line]} {
    lappend other_warnings $line
  }
}
if {$failed || [llength $other_warnings]} {
  puts [join $other_warnings "\n"]
  error "The $mode constraints do not all apply to the flat netlists $message"
}
if {$tile_pin_warnings} {
  set tile_flops {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    if {[string match u_tile_* [get_full_name $cell]]} { lappend tile_flops $cell }
  }
  if {![llength $tile_flops]} {
    error "No scan flop found inside the tiles for the flat form of the tile pin cut"
  }
  set tile_d_pins [get_pins -of_objects $tile_flops -filter "lib_pin_name == D"]
  if {[llength $tile_d_pins] != [llength $tile_flops]} {
    error "Not every scan flop inside the tiles has a D pin for the flat form of the tile pin cut"
  }
  # Every clock gate of the tile has scan_en as its test enable, so its ENA is not used in shift
  set tile_gates {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {[string match u_tile_* [get_full_name $cell]]} { lappend tile_gates $cell }
  }
  set tile_enables [get_pins -of_objects $tile_gates -filter "lib_pin_name == ENA"]
  set_false_path -to [concat $tile_d_pins $tile_enables]
  puts "flat: $tile_pin_warnings tile pin endpoints of the shift constraints cut as [llength $tile_d_pins] tile scan flop D pins and [llength $tile_enables] tile clock gate enables"
}
source flow/cluster/flat_checks.tcl
if {$mode eq "shift"} {
  flat_free_scan_enable
}
set_propagated_clock [all_clocks]

set report [open $::env(CLUSTER_BUILD)/reports/flat_final_${mode}_$corner.rpt w]
foreach line [flat_check_clocked] {
  puts $report $line
}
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
