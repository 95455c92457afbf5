# WIRE RECORDS
# A net's wire as a list of the decoder's operations, which write_wire encodes again. The kit's
# layers have no masks, so no wire carries a colour.
proc wire_ops {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set position 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getColor] ne "NULL"} {
      error "[$net getName]: a wire with a mask colour"
    }
    switch -- $op {
      0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend ops [list point {*}[$decoder getPoint] [$decoder getProperty]] }
      5 { lappend ops [list point_ext {*}[$decoder getPoint_ext] [$decoder getProperty]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        # The decoder's rectangle offsets do not reach Tcl, so they are read from the raw wire.
        while {([$wire getOpcode $position] & 31) != 14} { incr position }
        lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$position + $offset}]}]]
        incr position 4
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lappend ops [list rule [$decoder getRule]] }
      default { error "[$net getName]: wire opcode $op is not handled" }
    }
  }
  rename $decoder ""
  return $ops
}

proc write_wire {net ops type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  for {set index 0} {$index < [llength $ops]} {incr index} {
    set op [lindex $ops $index]
    switch -- [lindex $op 0] {
      path {
        if {[lindex $ops [expr {$index + 1}] 0] eq "rule"} {
          incr index
          $encoder newPath [lindex $op 1] $type [lindex $ops $index 1]
        } else {
          $encoder newPath [lindex $op 1] $type
        }
      }
      point - point_ext {
        if {[lindex $op end] != 0} {
          error "[$net getName]: a wire point with a property"
        }
        $encoder addPoint {*}[lrange $op 1 end-1]
      }
      tech_via { $encoder addTechVia [lindex $op 1] }
      rect { $encoder addRect {*}[lrange $op 1 4] }
      iterm { $encoder addITerm [lindex $op 1] }
      bterm { $encoder addBTerm [lindex $op 1] }
      default { error "[$net getName]: [lindex $op 0] out of place in the wire" }
    }
  }
  $encoder end
  rename $encoder ""
}

# Boxes of a recorded wire on the given layers, vias as points
proc wire_boxes {ops layers} {
  set boxes {}
  set layer ""
  set x ""
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        set layer [[lindex $op 1] getName]
        set x ""
      }
      point - point_ext {
        lassign [lrange $op 1 2] next_x next_y
        if {$x ne "" && $layer in $layers} {
          lappend boxes [list [expr {min($x, $next_x)}] [expr {min($y, $next_y)}] \
                              [expr {max($x, $next_x)}] [expr {max($y, $next_y)}]]
        }
        set x $next_x
        set y $next_y
      }
      tech_via {
        set bottom [[[lindex $op 1] getBottomLayer] getName]
        set top [[[lindex $op 1] getTopLayer] getName]
        if {$bottom in $layers || $top in $layers} { lappend boxes [list $x $y $x $y] }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      rect {
        lassign [lrange $op 1 4] x1 y1 x2 y2
        if {$layer in $layers} {
          lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      }
    }
  }
  return $boxes
}

# ROUTED PARASITICS
# A warning while OpenSTA reads the SPEF means a net is timed without its parasitics.
proc extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  utl::teeStringBegin
  read_spef $spef
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING STA-\d+} $messages]} {
    error "OpenSTA did not read all of $spef"
  }
}

# FIGURES
proc figures {label} {
  set file [open $::reports/eco.txt a]
  puts $file [format "%s: setup at SS worst %.1f ps, total %.1f ps; hold at FF worst %.1f ps, total %.1f ps; %d slew and %d capacitance violations" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $file
}

proc report_line {line} {
  set file [open $::reports/eco.txt a]
  puts $file $line
  close $file
}

# GUIDE RECORDS
proc guide_records {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
         [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]
  }
}

proc restore_guides {net records} {
  $net clearGuides
  foreach record $records {
    lassign $record layer via_layer x1 y1 x2 y2 congested to_term jumper
    set box [odb::new_Rect $x1 $y1 $x2 $y2]
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    odb::delete_Rect $box
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}
