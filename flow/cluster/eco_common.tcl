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

# ROUTED SNAPSHOT
# Extraction rewrites every routed wire, and the incremental global router drops the wires of
# every net on a changed cell, threshold swaps included. Both are undone from a record of each
# wire, its guides and the marks that extraction sets. Records every wire, extracts the routed
# parasitics into spef and reads them, gives the database its wires and marks back without the
# extraction's segments (OpenSTA keeps the parasitics that it has read), and returns the state
# before any change (cells, terminals, wires and guides) for eco_commit.
proc extracted_snapshot {spef} {
  set block [ord::get_db_block]
  set wires [dict create]
  set guides [dict create]
  set net_marks [dict create]
  foreach net [$block getNets] {
    dict set net_marks [$net getName] [list [$net isWireOrdered] [$net isRCgraph] [$net isDisconnected] \
                                            [$net isRCDisconnected] [$net isExtracted]]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set ops [wire_ops $net]
    foreach op $ops {
      if {[lindex $op 0] eq "path" && [lindex $op 2] ne "ROUTED"} {
        error "[$net getName]: a [lindex $op 2] wire, where the router writes ROUTED"
      }
    }
    dict set wires [$net getName] $ops
    dict set guides [$net getName] [guide_records $net]
  }
  set corner_count [$block getCornerCount]

  extracted_parasitics $spef
  set_propagated_clock [all_clocks]

  dict for {name ops} $wires {
    write_wire [$block findNet $name] $ops ROUTED
  }
  foreach net [$block getNets] {
    $net destroyParasitics
    lassign [dict get $net_marks [$net getName]] ordered graph disconnected rc_disconnected extracted
    $net setWireOrdered $ordered
    $net setRCgraph $graph
    $net setDisconnected $disconnected
    $net setRCDisconnected $rc_disconnected
    $net setExtracted $extracted
  }
  $block setCornerCount $corner_count
  if {[llength [$block getRSegs]] || [llength [$block getCapNodes]] || [llength [$block getCCSegs]]} {
    error "Extracted parasitics remain in the database"
  }

  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  set terminals [dict create]
  foreach net [$block getNets] {
    dict set terminals [$net getName] [net_terminals $net]
  }
  return [dict create cells $cells terminals $terminals wires $wires guides $guides]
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

# STATE BEFORE A SESSION'S CELL CHANGES
proc net_terminals {net} {
  set terminals [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend terminals {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $terminals]
}

# Each cell's master and place, each net's terminals, and the wire and guides of each signal net.
# A session records it before its first change, with every wire as routed.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  set terminals [dict create]
  set wires [dict create]
  set guides [dict create]
  foreach net [$block getNets] {
    dict set terminals [$net getName] [net_terminals $net]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set guides [$net getName] [guide_records $net]
    if {[$net getWire] ne "NULL"} {
      dict set wires [$net getName] [wire_ops $net]
    }
  }
  return [dict create cells $cells terminals $terminals wires $wires guides $guides]
}

# A threshold swap keeps the outline and pins, and so every wire
proc threshold_swap {old new} {
  expr {[regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} [$new getName] {}]
        && [$old getWidth] == [$new getWidth]}
}

# CELL CHANGES COMMITTED
# Legalizes a session's new and resized cells, sends the nets that they change to the router and
# gives every other net its recorded wire and guides back, then writes the database and the list of
# nets to route. The global router's incremental mode must be open since before the first change.
# extra names more nets to route; with fresh = 0 the nets that an earlier session of the stage
# listed, which still have no wire, stay on the list with their guides.
proc eco_commit {snapshot extra fresh} {
  set block [ord::get_db_block]
  set cells [dict get $snapshot cells]
  set terminals [dict get $snapshot terminals]
  set wires [dict get $snapshot wires]
  set guides [dict get $snapshot guides]
  set start [clock seconds]

  # LEGALIZE
  # Unchanged and swapped cells are held where they stand, so that only new, resized and moved
  # cells move.
  set held {}
  set held_names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $cells $name] master location orient
    if {[threshold_swap $master [$inst getMaster]] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
      dict set held_names $name 1
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_connect
  global_route -end_incremental -allow_congestion

  # CHANGED CELLS
  # Any change of master other than a threshold swap, a move or a new cell takes its nets to the
  # router.
  set swaps 0
  set changed {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend changed $inst
      incr added
      continue
    }
    lassign [dict get $cells $name] master location orient
    set swap [threshold_swap $master [$inst getMaster]]
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      if {[dict exists $held_names $name]} {
        error "Legalization moved $name, which was held"
      }
      lappend changed $inst
    } elseif {$master ne [$inst getMaster]} {
      if {$swap} {
        incr swaps
      } else {
        lappend changed $inst
      }
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]

  # NETS TO ROUTE
  # New nets, nets whose pins changed and nets on moved or resized cells
  set reroute [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $terminals $name] || [dict get $terminals $name] ne [net_terminals $net]} {
      dict set reroute $name 1
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
  foreach name $extra {
    dict set reroute $name 1
  }

  # NETS OVER CHANGED CELLS
  # Pin access for a new or moved cell does not see the wires above it. In the tile's scan-enable
  # stage new nets were shorted to frozen M2 wires that crossed a new buffer. A net with M1 or M2
  # wire over a changed cell (or within 30 nm, the M1 spacing and half width) is routed again. On
  # C27, M1 and M2 within 50 nm sent 1,815 more nets to the router, 78 of them clock nets, and M1
  # alone 254; but with M1 alone the route of 80 nets after C35's new repairs stood at 17 markers
  # after its ninth pass, every one on M2 at the moved clock buffers and new tie cells, mostly
  # shorts between a routed net and a frozen one.
  set halo [ord::microns_to_dbu 0.03]
  set cell_areas [lmap inst $changed {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }]
  set covering 0
  dict for {name ops} $wires {
    if {[dict exists $reroute $name] || [$block findNet $name] eq "NULL"} continue
    set over 0
    foreach box [wire_boxes $ops {M1 M2}] {
      lassign $box x1 y1 x2 y2
      foreach area $cell_areas {
        lassign $area area_x1 area_y1 area_x2 area_y2
        if {$x2 >= $area_x1 && $x1 <= $area_x2 && $y2 >= $area_y1 && $y1 <= $area_y2} {
          set over 1
          break
        }
      }
      if {$over} break
    }
    if {$over} {
      dict set reroute $name 1
      incr covering
    }
  }

  # NETS THAT AN EARLIER SESSION LISTED
  set listed {}
  if {!$fresh} {
    set file [open $::build/eco_nets.txt]
    foreach line [split [read $file] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} continue
      lappend listed $line
    }
    close $file
  }

  # Every other net gets its recorded wire and guides back, and the nets to route lose theirs.
  set restored 0
  dict for {name ops} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $reroute $name]} continue
    if {[$net getWire] eq "NULL" || [wire_ops $net] ne $ops} {
      write_wire $net $ops ROUTED
      incr restored
    }
    restore_guides $net [dict get $guides $name]
  }
  foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $reroute $name]} continue
    if {[$net getWire] ne "NULL"} {
      error "The net $name, listed to route by an earlier session, has a wire"
    }
    restore_guides $net [dict get $guides $name]
    dict set reroute $name 1
  }
  set clock_nets {}
  dict for {name value} $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset reroute $name
      continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      dict unset reroute $name
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      error "$name has no guides from the incremental global route"
    }
    if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $name }
  }
  report_line "Cells: $added added, $removed removed, [llength $changed] new, moved or resized, $swaps threshold swaps"
  report_line "Nets to route: [dict size $reroute] ([llength $extra] named by the router's markers or the session, [llength $listed] listed before, $covering over changed cells, [llength $clock_nets] clock nets); $restored wires put back after the incremental global route"

  # PIN ACCESS
  # Computed here for the new and resized cells while every net is still a plain net, and written
  # with the database. The route stage reads it back: the router's own pin access crashed on the
  # frozen database as it wrote the access points (free() in dbITerm::setAccessPoint), and a call
  # in the route's own session held 5 GB more through the route.
  if {[dict size $reroute]} {
    pin_access
  }

  set file [open $::build/eco_nets.txt w]
  puts $file "# Nets that the repair stage changed, written by flow/cluster/eco_common.tcl for eco_route.tcl"
  foreach name [lsort [dict keys $reroute]] { puts $file $name }
  close $file
  report_line "Run time of the commit: [expr {[clock seconds] - $start}] s"
  write_db $::build/eco_repair.odb
}

# ONE-CORNER SESSIONS
# Sign-off times each corner in a session of its own, and the port budgets' reference register is
# then the one nearest the mean clock arrival at that corner alone (flow/cluster/eco_slow.tcl says
# what two corners gave). The repair stage's later sessions load one corner of flow/cluster/load.tcl's
# libraries, the tile's view at that corner, the repair stage's database and the routed extraction
# that the repair stage wrote before its changes, and one mode's constraints with scan_en held as
# sign-off holds it.
proc eco_load_corner {corner tile_lib mode} {
  foreach vt {L R SL} {
    foreach family [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                         OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                         SEQ_${vt}VT_SS_nldm_220123.lib] {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_[string map [list _SS_ _${corner}_] $family]
    }
  }
  read_liberty $tile_lib
  read_db $::build/eco_repair.odb
  source $::platform/setRC.tcl
  read_spef $::build/eco_before.spef
  set ::clock_tree_built 1
  read_sdc constraints/rs_cluster_$mode.sdc
  read_sdc constraints/rs_cluster_scan.sdc
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
  set_propagated_clock [all_clocks]
  # The SDC asked for arrivals before the extraction's loads were final; read it again
  read_spef $::build/eco_before.spef
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
}

# FASTER AND STRONGER DRIVERS
# The fastest threshold of the same outline (R or L to SL)
proc faster_master {master} {
  if {[regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} faster]} {
    set faster_master [[ord::get_db] findMaster $faster]
    if {$faster_master ne "NULL" && [$faster_master getWidth] == [$master getWidth]} {
      return $faster_master
    }
  }
  return NULL
}
# The drivers of the nets with a pin over the limit (slew, or capacitance with -max_capacitance), from the report of the slew checks (this
# OpenSTA lists violating pins to no Tcl call); a pin is looked up in the database under its
# reported name, or with its brackets escaped as the netlist's instance names have them.
proc slew_drivers {report {check -max_slew}} {
  set block [ord::get_db_block]
  report_check_types $check -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set drivers [dict create]
  foreach line $lines {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)\s*$} $line -> pin]} {
      error "Slew report line not understood: $line"
    }
    # A port: its net's driver inside the top, if any
    if {![regexp {^(.+)/([^/]+)$} $pin -> name term]} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "Slew report names the port $pin, which is not in the database"
      }
      set driver [[$bterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\[ \] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "Slew report names $name, which is not in the database"
    }
    # A tile's input pin: the tile's Liberty gives it no slew limit, only the design's below does
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} {
      error "Slew report names the pin $term of $name, which is not in the database"
    }
    if {[$iterm getNet] eq "NULL"} continue
    set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    dict set drivers [$driver_inst getName] $driver_inst
  }
  return $drivers
}

# The cells that the repair stage slowed for hold keep their cell in later sessions. Returns those
# held here, for release_hold_swaps.
proc keep_hold_swaps {} {
  set block [ord::get_db_block]
  set kept {}
  set file [open $::build/eco_hold_swaps.txt]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set inst [$block findInst $line]
    if {$inst eq "NULL"} {
      error "The cell $line, slowed for hold, is not in the database"
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  close $file
  return $kept
}
proc release_hold_swaps {kept} {
  foreach inst $kept { $inst setDoNotTouch 0 }
}

# The next stronger cell of the same family and threshold (BUFx4 to BUFx5, AO21x1 to AO21x2), with
# the same pins; fractional drives (x1p5, xp67) are not used
proc stronger_master {master} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> family drive fraction fast vt]} {
    return NULL
  }
  set own [expr {$drive + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
  set best NULL
  set best_drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} [$other getName] -> other_family other_drive other_fraction other_fast other_vt]} continue
      if {$other_family ne $family || $other_vt ne $vt || $other_fraction ne ""} continue
      if {[llength [$other getMTerms]] != [llength [$master getMTerms]]} continue
      if {$other_drive <= $own} continue
      if {$best eq "NULL" || $other_drive < $best_drive} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Opens a one-corner session of the repair stage: the libraries, database, extraction and
# constraints (eco_load_corner), the state before its changes (eco_snapshot, which it returns), and
# the global router's incremental mode, which must be open before the first change, with changed
# nets estimated from placement.
proc eco_session {corner tile_lib mode} {
  suppress_message STA 1212
  suppress_message STA 1111
  set_thread_count $::env(CLUSTER_ECO_THREADS)
  eco_load_corner $corner $tile_lib $mode
  set snapshot [eco_snapshot]
  global_route -start_incremental -allow_congestion
  est::set_parasitics_src placement
  return $snapshot
}

# HOLD BY THRESHOLD SWAPS
# The next slower threshold of the same outline (SL to L, L to R)
proc slower_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] || [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    set slower_master [[ord::get_db] findMaster $slower]
    if {$slower_master ne "NULL" && [$slower_master getWidth] == [$master getWidth]} {
      return $slower_master
    }
  }
  return NULL
}
# Rounds of slower threshold swaps on the paths that miss hold by more than margin (ps) in the
# session's timing. Each round takes the worst path to every failing endpoint and swaps the cell on
# it (a register launching a scan hop too: its QN drives the next SI by a wire alone) whose output
# has the most setup slack at SS, as the command setup_slack gives it for an output pin, if that
# slack is at least 30 ps (a step costs a few ps at SS). A cell is swapped once; cells named in the
# dict excluded, clock gates, the tiles and drivers of clock nets never. Rounds stop when hold
# meets, when no path has a cell left to swap, or after 40 rounds. Returns the last round and the
# dict of swapped cells.
proc hold_swap_rounds {setup_slack excluded margin} {
  set hold_swapped [dict create]
  for {set round 1} {$round <= 40} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    # The output pins of each path are read first, and the cells chosen and swapped afterwards: any
    # other timing query, and any swap, changes the search under the path ends still to be read
    # (OpenSTA crashed in PathExpanded when a setup slack was read between two of them). Pins are
    # netlist objects and stay valid.
    set path_pins {}
    foreach end $ends {
      set outputs {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend outputs $pin
        }
      }
      lappend path_pins $outputs
    }
    set chosen [dict create]
    foreach outputs $path_pins {
      set best ""
      set best_slack 30.0
      foreach pin $outputs {
        # A port on the path has no cell
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [dict exists $hold_swapped [$inst getName]] || [dict exists $excluded [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [slower_master $master] eq "NULL"} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL" || ([$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK")} continue
        set slack [{*}$setup_slack $pin]
        if {![string is double -strict $slack]} continue
        if {$slack >= $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set chosen [$best getName] $best
      }
    }
    if {![dict size $chosen]} break
    dict for {name inst} $chosen {
      $inst swapMaster [slower_master [$inst getMaster]]
      dict set hold_swapped $name 1
    }
  }
  return [list $round $hold_swapped]
}

# HOLD BUFFERS AT REGISTER INPUTS
# Rounds in which each register input named in inputs (lib pin names, such as D or SI) that misses
# hold by more than margin (ps) gets a hold buffer of its own on its branch of the net, placed at
# the register, so that the delay reaches that input alone. A buffer of these rounds that is not
# enough is swapped for the next slower one (HB1xp67 to HB4xp67); past HB4xp67, with second = 1,
# one more goes in front of it. admit is a command that takes the input's timing pin and its
# library pin name and returns 1 where the input may take the delay (netlist queries only, since
# it is called while the path ends are read). Returns the dict of the buffers and
# the list of the other endpoints that still miss.
proc input_hold_buffers {inputs margin rounds second admit} {
  set slower {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set buffers [dict create]
  set others [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    # Endpoints are read first, and changed afterwards (hold_swap_rounds says why)
    set targets {}
    foreach end $ends {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set cell [get_cells -quiet -of_objects $pin]
      set inst [expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        dict set others $name 1
        continue
      }
      set term [get_property $pin lib_pin_name]
      if {$term ni $inputs || ![{*}$admit $pin $term]} {
        dict set others $name 1
        continue
      }
      lappend targets [list $inst $term]
    }
    if {![llength $targets]} break
    set changed 0
    foreach target $targets {
      lassign $target inst term
      # The buffers of these rounds in front of the input, from the register up
      set load [$inst findITerm $term]
      set chain {}
      while {1} {
        set driver [[$load getNet] getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $buffers [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set load [[$driver getInst] findITerm A]
      }
      # The farthest one takes the next slower cell; past HB4xp67 a second goes in front of it
      if {[llength $chain]} {
        set buffer [lindex $chain end]
        set next [lsearch $slower [regsub {_ASAP7_75t_\w+$} [[$buffer getMaster] getName] {}]]
        if {$next >= 0 && $next + 1 < [llength $slower]} {
          $buffer swapMaster [[ord::get_db] findMaster [lindex $slower [expr {$next + 1}]]_ASAP7_75t_R]
          incr changed
          continue
        }
        if {!$second || [llength $chain] > 1} {
          dict set others [$inst getName]/$term 1
          continue
        }
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [[$load getNet] getName] \
        -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -buffer_name input_hold_ -net_name input_hold_net_ \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set new_driver [[$load getNet] getFirstOutput]
      if {$new_driver eq "NULL" || ![string match HB1xp67* [[[$new_driver getInst] getMaster] getName]]} {
        error "No hold buffer drives [[$load getInst] getName]/[[$load getMTerm] getName] after its insertion"
      }
      dict set buffers [[$new_driver getInst] getName] 1
      incr changed
    }
    if {!$changed} break
  }
  return [list $buffers [lsort [dict keys $others]]]
}

# WIRES KEPT THROUGH THRESHOLD SWAPS
# The global router's callbacks drop the wires of every net on a swapped cell (C34's first run of
# the slow-corner session left the 21 nets of its 7 swaps without wires, which sign-off's
# parasitics and lvs found open), so a session that only swaps records every wire and its guides
# first and writes them back after its swaps. Returns the records.
proc record_wires {} {
  set wires [dict create]
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set wires [$net getName] [wire_ops $net]
    dict set guides [$net getName] [guide_records $net]
  }
  return [list $wires $guides]
}
# Writes back each recorded wire that is gone or changed; returns how many
proc restore_wires {wires guides what} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name ops} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "The net $name is gone after $what"
    }
    if {[$net getWire] eq "NULL" || [wire_ops $net] ne $ops} {
      write_wire $net $ops ROUTED
      restore_guides $net [dict get $guides $name]
      incr restored
    }
  }
  return $restored
}
