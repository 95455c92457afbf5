# CLOCK GROUPS
# The top's registers by the clock mux above them (top_0 to top_3, tile_N_a/b, fabric), for the
# tree stage and for the skew that the later stages report.

# The clock mux above a clock pin, through the tree's buffers and the clock gates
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

# Clock arrival at SS (late) in each of the top's register groups, with the parasitics loaded now:
# one line a group with its mean, earliest and latest register and the skew between them, then
# the latest clock slew at a register of the group. Clock gates are left out, which are early by
# design.
proc report_clock_groups {channel label} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  set slews [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set mux [clock_mux_of $clock]
    if {![string match top_* $mux]} continue
    set pin [get_pins [$inst getName]/CLK]
    dict lappend arrivals $mux [list [get_property $pin arrival_max_rise] [$inst getName]]
    dict lappend slews $mux [get_property $pin slew_max_rise]
  }
  if {[dict size $arrivals] == 0} {
    error "No registers found behind the top's clock muxes"
  }
  foreach mux [lsort [dict keys $arrivals]] {
    set sorted [lsort -real -index 0 [dict get $arrivals $mux]]
    set values [lmap row $sorted {lindex $row 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [lindex $sorted 0] low low_name
    lassign [lindex $sorted end] high high_name
    puts $channel [format "%s %s: %d registers, mean %.1f ps, min %.1f (%s), max %.1f (%s), skew %.1f ps, clock slew up to %.1f ps" \
      $label $mux [llength $values] $mean $low $low_name $high $high_name [expr {$high - $low}] \
      [tcl::mathfunc::max {*}[dict get $slews $mux]]]
  }
}
