# SHIFT MODE SCAN ENABLE
# The hand-off constraints hold scan_en high in shift mode, and OpenSTA passes no clock edge through
# a clock gate whose test enable is held high, so every flop behind a gate would launch nothing and
# the hops into and out of it would go untimed. Scan enable is freed here, as the flow times it;
# its own input delay stays, and the D pins and tile pins keep their cuts.
proc flat_free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# CLOCKED AND CONSTRAINED
# Every register must launch on some clock and every endpoint must carry a check. Returns a list
# of lines for the report and raises an error on the first kind of failure found.
proc flat_check_clocked {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set unconstrained {}
  set stated 0
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      set stated $count
    } elseif {[regexp {^  (\S+)$} $line -> pin]} {
      lappend unconstrained $pin
    } elseif {[string trim $line] ne ""} {
      error "Unparsed line from check_setup: $line"
    }
  }
  if {$stated != [llength $unconstrained]} {
    error "check_setup states $stated unconstrained endpoints and lists [llength $unconstrained]"
  }

  set registers 0
  set unclocked {}
  foreach clock_pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    incr registers
    set cell [get_cells -of_objects $clock_pin]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {![llength [get_property $output clock_domains]]} {
        lappend unclocked [get_full_name $cell]
        break
      }
    }
  }
  if {!$registers} {
    error "No register clock pin found"
  }

  set lines [list "registers $registers unclocked [llength $unclocked] unconstrained_endpoints [llength $unconstrained]"]
  foreach cell [lrange $unclocked 0 19] { lappend lines "unclocked register $cell" }
  foreach pin [lrange $unconstrained 0 19] { lappend lines "unconstrained endpoint $pin" }
  foreach line $lines { puts "flat: $line" }
  if {[llength $unclocked]} {
    error "[llength $unclocked] of $registers registers launch on no clock, first [lindex $unclocked 0]"
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
  }
  return $lines
}
