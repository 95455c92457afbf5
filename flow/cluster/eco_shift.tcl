# SHIFT-MODE HOLD AT THE FAST CORNER ALONE
# The repair stage's hold swaps are timed in func mode, where scan_en is held low and no scan hop
# is timed. In shift mode sign-off found hold misses on C35's final layout at FF (-21.3 ps, 5
# endpoints) and TT (-2.9 ps), all scan hops among the AHB registers (u_acknowledge_sync.q's QN to
# u_request_sync.q's SI). Here, in a session with the fast corner alone and the shift-mode
# constraints, as sign-off times them, each scan input that misses hold gets a hold buffer of its
# own on its branch of the net, beside the flop: the scan input is read only while scan_en is high,
# so the delay reaches no functional path. A buffer that is not enough is swapped for the next
# slower one (HB1 to HB4), and a second buffer follows in front of the first; up to four rounds.
# Shift-mode setup, 200 MHz against the phases' edges, has hundreds of picoseconds to spare
# (own flat timing on C34: +462.6 ps at SS).
set build $::env(CLUSTER_BUILD)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/cluster/eco_common.tcl
if {$::env(CLUSTER_ECO_SHIFT) ni {0 1}} {
  error "CLUSTER_ECO_SHIFT is $::env(CLUSTER_ECO_SHIFT), not 0 or 1"
}
if {!$::env(CLUSTER_ECO_SHIFT)} {
  report_line "No scan-hop hold buffers at the fast corner alone (CLUSTER_ECO_SHIFT = 0)"
  exit
}
set snapshot [eco_session FF $::env(CLUSTER_TILE_LIB_FF) shift]
set block [ord::get_db_block]

proc shift_figures {label} {
  report_line [format "%s, fast corner alone in shift mode: hold at FF worst %.1f ps, total %.1f ps; setup worst %.1f ps" \
    $label [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]
}
shift_figures "before the scan-hop hold buffers"

set margin 5.0
set slower {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set buffers [dict create]
set others {}
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} break
  # Endpoints are read first, and changed afterwards (flow/cluster/eco.tcl says why)
  set scan_inputs {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set term [get_property $pin lib_pin_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $term ne "SI"} {
      lappend others [get_full_name $pin]
      continue
    }
    lappend scan_inputs [list $inst [get_property $end slack]]
  }
  if {![llength $scan_inputs]} break
  foreach entry $scan_inputs {
    lassign $entry inst slack
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    # A buffer of this stage in front already: a slower one, or a second in front of it
    if {$driver ne "NULL" && [dict exists $buffers [[$driver getInst] getName]]} {
      set buffer [$driver getInst]
      set kind [regsub {_ASAP7_75t_\w+$} [[$buffer getMaster] getName] {}]
      set next [lsearch $slower $kind]
      if {$next >= 0 && $next + 1 < [llength $slower]} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $slower [expr {$next + 1}]]_ASAP7_75t_R]
        continue
      }
      set iterm [$buffer findITerm A]
      set net [$iterm getNet]
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [$net getName] \
      -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -buffer_name scan_hold_ -net_name scan_hold_net_ \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set new_driver [[$iterm getNet] getFirstOutput]
    if {$new_driver eq "NULL" || ![string match HB1xp67* [[[$new_driver getInst] getMaster] getName]]} {
      error "No hold buffer drives the scan input of [[$iterm getInst] getName] after its insertion"
    }
    set buffer_inst [$new_driver getInst]
    dict set buffers [$buffer_inst getName] 1
  }
}
shift_figures "after [dict size $buffers] scan-hop hold buffers"
if {[llength $others]} {
  report_line "Shift-mode hold misses that are not scan inputs, left: [join [lsort -unique $others] {, }]"
}
eco_commit $snapshot {} 0
