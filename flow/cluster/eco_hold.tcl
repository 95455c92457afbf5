# HOLD AT ONE CORNER ALONE, BY THRESHOLD SWAPS
# The repair stage's first session slows cells for hold with both corners loaded, and there the
# clocks' latencies mix the corners (a generated clock's source latency takes the slow corner's
# delays at the fast one too). On C39 that session read -0.5 ps after its swaps, where sign-off,
# one corner a session, read -6.3 ps at FF and -2.6 ps at SS in func mode and -16.5 ps at FF in
# shift mode. This session loads one corner and one mode (CLUSTER_HOLD_CORNER, CLUSTER_HOLD_MODE)
# as sign-off times them (eco_load_corner), and slows cells on the paths that miss hold by the same
# rounds of threshold swaps (hold_swap_rounds), with the setup slack at SS that the slow-corner
# session wrote for each cell output. Swaps keep every wire. A cell is slowed once in the whole
# stage, and no driver made faster for its slew is slowed.
suppress_message STA 1212
suppress_message STA 1111
set_thread_count $::env(CLUSTER_ECO_THREADS)
set build $::env(CLUSTER_BUILD)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/cluster/eco_common.tcl
set corner $::env(CLUSTER_HOLD_CORNER)
set mode $::env(CLUSTER_HOLD_MODE)
set tile_libs [dict create SS CLUSTER_TILE_LIB FF CLUSTER_TILE_LIB_FF TT CLUSTER_TILE_LIB_TT]
if {![dict exists $tile_libs $corner] || $mode ni {func shift}} {
  error "No hold session for corner $corner and mode $mode"
}
eco_load_corner $corner $::env([dict get $tile_libs $corner]) $mode
set block [ord::get_db_block]

# SETUP SLACK AT SS, from the slow-corner session
set setup_ss [dict create]
set file [open $build/eco_setup_ss.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set cut [string last " " $line]
  set slack [string range $line [expr {$cut + 1}] end]
  if {$cut < 1 || ![string is double -strict $slack]} {
    error "Line of eco_setup_ss.txt not understood: $line"
  }
  dict set setup_ss [string range $line 0 [expr {$cut - 1}]] $slack
}
close $file
if {![dict size $setup_ss]} {
  error "eco_setup_ss.txt lists no pin"
}
proc pin_setup_slack {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::setup_ss $name]} {
    error "No setup slack at SS for $name in eco_setup_ss.txt"
  }
  return [dict get $::setup_ss $name]
}

# CELLS LEFT ALONE: made faster for slew, or already slowed for hold
proc name_list {path} {
  set names [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[[ord::get_db_block] findInst $line] eq "NULL"} {
      error "$path names $line, which is not in the database"
    }
    dict set names $line 1
  }
  close $file
  return $names
}
set excluded [dict merge [name_list $build/eco_slew_swaps.txt] [name_list $build/eco_hold_swaps.txt]]

# SWAPS
# As in the slow-corner session: the router's incremental mode is open before the first change and
# every wire is written back after the last.
lassign [record_wires] wires guides
global_route -start_incremental -allow_congestion
est::set_parasitics_src placement
proc hold_figures {label} {
  report_line [format "%s, %s alone in %s mode: hold worst %.1f ps, total %.1f ps; setup worst %.1f ps" \
    $label $::corner $::mode [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::worst_slack -max]]
}
hold_figures "Before its hold swaps"
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
# 2 ps of margin, since sign-off's extraction is not this one
lassign [hold_swap_rounds pin_setup_slack $excluded 2.0] round swapped
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "The hold swaps at $corner added $name"
  }
  if {![threshold_swap [dict get $masters $name] [$inst getMaster]]} {
    error "The hold swaps at $corner changed $name to [[$inst getMaster] getName], not a threshold swap"
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "The hold swaps at $corner changed the cell count"
}
hold_figures "After $round rounds and [dict size $swapped] cells slowed"

# The cells slowed here join those that later sessions keep
set file [open $build/eco_hold_swaps.txt a]
foreach name [lsort [dict keys $swapped]] { puts $file $name }
close $file
set restored [restore_wires $wires $guides "the hold swaps at $corner"]
report_line "Wires written back after the hold swaps at $corner in $mode mode: $restored"
write_db $build/eco_repair.odb
