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
if {$::env(CLUSTER_ECO_HOLD_CELLS) ni {0 1}} {
  error "CLUSTER_ECO_HOLD_CELLS is $::env(CLUSTER_ECO_HOLD_CELLS), not 0 or 1"
}
if {$::env(CLUSTER_ECO_HOLD_INPUTS) ni {0 1}} {
  error "CLUSTER_ECO_HOLD_INPUTS is $::env(CLUSTER_ECO_HOLD_INPUTS), not 0 or 1"
}
# The libraries, database, extraction and constraints, the state before any change, and the
# router's incremental mode, open before the first change (eco_session)
set snapshot [eco_session $corner $::env([dict get $tile_libs $corner]) $mode]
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
set slew_faster [name_list $build/eco_slew_swaps.txt]
set excluded [dict merge $slew_faster [name_list $build/eco_hold_swaps.txt]]

# SWAPS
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

# HOLD CELLS IN PLACE OF BUFFERS
# Misses can remain where every cell on the path is already at the slowest threshold: on C41 at FF
# in func mode, 9 endpoints (-5.7 ps) behind input ports, each path a port, its hold buffer and its
# input buffer (BUFx2 at R, one load, 475 ps or more of setup slack at SS), whose input delay is
# timed against an early register of another clock group. With CLUSTER_ECO_HOLD_CELLS = 1, a
# buffer on such a path whose output has at least 150 ps of setup slack at SS is replaced by the
# hold cell of the same width (BUFx2 by HB2xp67, BUFx3 by HB3xp67, BUFx4 by HB4xp67, at R), the
# one with the most slack on each failing path, each buffer once (one slowed by a swap too),
# up to three rounds. The outline is
# the same, so nothing moves, but the pins are not, so the cell's nets (and any with M1 or M2 over
# it) go to the router among the frozen wires (eco_commit, then eco_route.tcl).
proc hold_cell_of {master} {
  if {![regexp {^BUFx([234])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive]} {
    return NULL
  }
  set hold [[ord::get_db] findMaster HB${drive}xp67_ASAP7_75t_R]
  if {$hold eq "NULL" || [$hold getWidth] != [$master getWidth]} {
    return NULL
  }
  return $hold
}
set hold_cells [dict create]
if {$::env(CLUSTER_ECO_HOLD_CELLS)} {
  for {set cell_round 1} {$cell_round <= 3} {incr cell_round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 2.0]
    if {![llength $ends]} break
    # Path pins first, changes afterwards (hold_swap_rounds says why)
    set path_pins [lmap end $ends {
      set outputs {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
      }
      set outputs
    }]
    set chosen [dict create]
    foreach outputs $path_pins {
      set best ""
      set best_slack 150.0
      foreach pin $outputs {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        # A buffer already slowed by a swap may still become a hold cell
        if {$inst eq "NULL" || [dict exists $hold_cells [$inst getName]] || [dict exists $slew_faster [$inst getName]]} continue
        if {[hold_cell_of [$inst getMaster]] eq "NULL"} continue
        set slack [pin_setup_slack $pin]
        if {$slack >= $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne ""} { dict set chosen [$best getName] $best }
    }
    if {![dict size $chosen]} break
    dict for {name inst} $chosen {
      report_line "Hold cell at $corner in $mode mode: $name [[$inst getMaster] getName] to [[hold_cell_of [$inst getMaster]] getName]"
      $inst swapMaster [hold_cell_of [$inst getMaster]]
      dict set hold_cells $name 1
    }
  }
  hold_figures "After [dict size $hold_cells] buffers replaced by hold cells"
}

# HOLD BUFFERS AT REGISTER INPUTS
# Misses can remain where the path has no cell left to slow: a port, its input buffer already a
# hold cell and a hold buffer at HB4xp67, into a register whose clock the repair stage's tree
# sessions made later. With CLUSTER_ECO_HOLD_INPUTS = 1, each register data or scan input that
# still misses gets a hold buffer of its own beside the register, HB1xp67 and then slower ones up to
# HB4xp67 (input_hold_buffers), up to four rounds. A data input takes one only where the driver of
# its net has at least 150 ps of setup slack at SS, since HB4xp67 adds up to about 100 ps there at
# the loads that it drives here, and one buffer at most; a scan input, timed in shift mode alone
# (scan_en held low in func mode, and the scan flops' data inputs cut in shift mode, as sign-off
# times them), may take a second in front of the first. The new cells' nets are routed among the
# frozen wires, as the hold cells' are.
proc data_input_with_slack {pin term} {
  if {$term ne "D"} { return 1 }
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} { return 0 }
  set name [get_full_name [lindex $drivers 0]]
  return [expr {[dict exists $::setup_ss $name] && [dict get $::setup_ss $name] >= 150.0}]
}
set input_buffers [dict create]
if {$::env(CLUSTER_ECO_HOLD_INPUTS)} {
  lassign [input_hold_buffers {D SI} 2.0 4 [expr {$mode eq "shift"}] data_input_with_slack] input_buffers left
  hold_figures "After [dict size $input_buffers] hold buffers at register inputs"
  if {[llength $left]} {
    report_line "Hold misses left at $corner in $mode mode with no buffer of their own: [llength $left] ([join [lrange $left 0 19] {, }])"
  }
}

# The cells slowed or added here join those that later sessions keep
set file [open $build/eco_hold_swaps.txt a]
foreach name [lsort [concat [dict keys $swapped] [dict keys $hold_cells] [dict keys $input_buffers]]] { puts $file $name }
close $file
if {[dict size $hold_cells] || [dict size $input_buffers]} {
  # Their nets to the router, every other wire back
  eco_commit $snapshot {} 0
} else {
  # Threshold swaps alone: every wire back, as in the slow-corner session
  set restored [restore_wires [dict get $snapshot wires] [dict get $snapshot guides] "the hold swaps at $corner"]
  report_line "Wires written back after the hold swaps at $corner in $mode mode: $restored"
  write_db $build/eco_repair.odb
}
