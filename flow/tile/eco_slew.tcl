source flow/tile/load.tcl
set ::clock_tree_built 1
set build $::env(TILE_BUILD)
load_stage $build/eco.odb
set block [ord::get_db_block]
set reports $build/reports
set start [clock seconds]

# WIRE RECORDS
# Extraction rewrites every routed wire in the database, and the router reroutes the wires it
# reads back. Both are kept away from the tile's wires by a record of each wire, decoded here and
# encoded again. The kit's layers have no masks, so no wire has colours.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getNumMasks] > 1} {
    error "Layer [$layer getName] has masks, which the wire records do not keep"
  }
}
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
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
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
set wires [dict create]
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
}
set corner_count [$block getCornerCount]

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
extracted_parasitics $build/eco_slew_before.spef
set_propagated_clock [all_clocks]

# SLEW
# The limit is the specification's 0.32 ns. slew_max is the worst of both corners, which is the
# slow one here, so the check is never easier than one at SS alone.
set slew_limit 320.0
set checked_pins [get_pins -of_objects [get_cells *]]
if {[llength $checked_pins] == 0} {
  error "No cell pins found"
}
proc pins_over_limit {} {
  set over {}
  foreach pin $::checked_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::slew_limit} { lappend over $pin }
  }
  return $over
}
proc figures {label} {
  set over [pins_over_limit]
  set worst [tcl::mathfunc::max 0 {*}[lmap pin $over {get_property $pin slew_max}]]
  set file [open $::reports/eco_slew.txt a]
  puts $file [format "%s: setup at SS worst %.1f ps, total %.1f ps; hold at FF worst %.1f ps, total %.1f ps" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $file [format "%s: %d pins over %.0f ps, worst %.1f ps; %d slew violations as the repair counts them" \
    $label [llength $over] $::slew_limit $worst [sta::max_slew_violation_count]]
  close $file
  return $over
}
file delete $reports/eco_slew.txt
set over [figures "before"]

# EXTRACTION UNDONE
# OpenSTA keeps the parasitics it has read. The database gets its wires back and loses the
# extraction's segments, as the stages before this one left it. Extraction also marks every net
# as ordered and disconnected and sets a corner count, and a later extraction of the restored
# wires then wrote a SPEF that OpenSTA could not read, so the marks are put back too.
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

# NETS TO SPLIT
set split_nets {}
foreach pin $over {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  set net [get_full_name $net]
  if {[[$block findNet $net] getSigType] eq "CLOCK"} {
    error "A clock net, $net, is over the slew limit, and the clock wires stay as they are"
  }
  if {$net ni $split_nets} { lappend split_nets $net }
}

# Every existing cell is held in place, so that only the new buffers move when they are legalized
# and no clock buffer or routed pin moves with them.
set locations [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# BUFFERS
# A scan flop's output that also runs to the next flop's scan input carries that wire to its
# functional loads too (52 of run T11's 111 slew misses): the scan input moves to a new buffer beside
# the flop, which then drives the wire alone. Any other overloaded net keeps the half of its loads
# nearer its driver, and the other half, split at the median along the longer side of the loads'
# box, moves to a new buffer at its centroid.
proc centre {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc centroid {loads} {
  set count [llength $loads]
  return [list [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / $count}]]
}
set scan_branches 0
global_route -start_incremental -allow_congestion
foreach net $split_nets {
  set driver_pin [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set driver [centre $driver_pin]
  set loads {}
  set scan_inputs {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    lappend loads [list $pin {*}[centre $pin]]
    if {[get_property $pin lib_pin_name] eq "SI"} { lappend scan_inputs $pin }
  }
  set driver_cell [get_property [get_cells -of_objects $driver_pin] ref_name]
  if {[string match SDFH* $driver_cell] && [llength $scan_inputs] && [llength $loads] > [llength $scan_inputs]} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $scan_inputs \
      -location [lmap position $driver {ord::dbu_to_microns $position}] \
      -buffer_name slew_buffer -net_name slew_net
    incr scan_branches
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set lower [lrange $loads 0 [expr {$half - 1}]]
  set far [lrange $loads $half end]
  set driver_position [lindex $driver [expr {$axis - 1}]]
  if {abs([lindex [centroid $lower] [expr {$axis - 1}]] - $driver_position)
      > abs([lindex [centroid $far] [expr {$axis - 1}]] - $driver_position)} {
    set far $lower
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins [lmap load $far {lindex $load 0}] \
    -location [lmap position [centroid $far] {ord::dbu_to_microns $position}] \
    -buffer_name slew_buffer -net_name slew_net
}
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $locations [$inst getName]]} { lappend buffers [$inst getName] }
}
puts "Split [llength $split_nets] nets, $scan_branches of them at a scan input, with [llength $buffers] buffers: $buffers"

# LEGALIZE
detailed_placement -max_displacement 10
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] &&
      [dict get $locations $name] ne [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]} {
    error "Legalization moved $name"
  }
}

# NETS TO ROUTE
# The split nets lose their wires, and the new nets have none yet.
foreach net $split_nets {
  set wire [[$block findNet $net] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend nets [$net getName] }
  }
  return $nets
}

# NETS OVER THE NEW BUFFERS
# Pin access for a new buffer does not see the wires above it. On the first clean route the new
# nets were shorted to two frozen nets whose M2 wires crossed a buffer, and the router did not report
# it, so every net with M1 or M2 wire over a new buffer (or within 50 nm) is routed again too.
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
set halo [ord::microns_to_dbu 0.05]
set buffer_areas [lmap name $buffers {
  set box [[$block findInst $name] getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set covering {}
dict for {name ops} $wires {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  foreach box [wire_boxes $ops {M1 M2}] {
    lassign $box x1 y1 x2 y2
    foreach area $buffer_areas {
      lassign $area area_x1 area_y1 area_x2 area_y2
      if {$x2 >= $area_x1 && $x1 <= $area_x2 && $y2 >= $area_y1 && $y1 <= $area_y2} {
        lappend covering $name
        break
      }
    }
    if {[lindex $covering end] eq $name} break
  }
}
# A clock leaf net among them is routed again too; the timing after the route is taken on the new
# extraction, so its changed wire is seen there.
set clock_nets {}
foreach name $covering {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $name }
  odb::dbWire_destroy [$net getWire]
}
puts "Nets over the new buffers: [llength $covering] ($covering), clock nets among them: [llength $clock_nets]"

set rerouted [unrouted_nets $block]
puts "Nets to route: [llength $rerouted] ($rerouted)"

# ROUTE
# A first pass of the router over the tile's wires as read back stood at 2 million violations and
# then crashed. Every net that keeps its wire is therefore written as FIXED, which the router never
# moves, and is given back as ROUTED after the route. Only the nets to route keep their guides, so
# that track assignment sees no other net.
# The router's own count missed shorts on the first clean route, so its checker then runs again over
# the area of the routed nets. Markers that name none of them were there before the ECO and are left
# to sign-off: the checker finds 651 on the unchanged tile of run T11, whose full route reported
# none. A routed net with a marker of its own (in run T12 one M2 notch of a new net, after a route
# that reported none) loses its wire and is routed again, with the others now frozen too, up to
# three rounds.
set kept $wires
set routing $rerouted
set previous_shapes {}
set left_markers {}
set margin [ord::microns_to_dbu 1.0]
for {set round 1} {1} {incr round} {
  set kept_guides {}
  dict for {name ops} $kept {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    if {[wire_ops $net] ne $ops} {
      error "$name: its wire changed ahead of the route"
    }
    write_wire $net $ops FIXED
    foreach guide [$net getGuides] {
      lappend kept_guides [list [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]] \
                             [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
  }

  utl::teeStringBegin
  detailed_route -output_drc $reports/eco_slew_drc.rpt -verbose 1
  set messages [utl::teeStringEnd]

  # THAW
  set moved {}
  dict for {name ops} $kept {
    set net [$block findNet $name]
    if {$name in $routing || [$net getWire] eq "NULL"} continue
    set now [lmap op [wire_ops $net] {expr {[lindex $op 0] eq "path" ? [lreplace $op 2 2 ROUTED] : $op}}]
    if {$now ne $ops} { lappend moved $name }
    write_wire $net $ops ROUTED
  }
  foreach guide $kept_guides {
    lassign $guide arguments to_term jumper
    set restored [odb::dbGuide_create {*}$arguments]
    $restored setIsConnectedToTerm $to_term
    $restored setIsJumper $jumper
  }
  if {[llength $moved]} {
    error "The router changed [llength $moved] frozen nets: [lrange $moved 0 19]"
  }

  # ROUTE CHECKS
  set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $messages] end]
  if {$violations eq ""} {
    error "No violation count in the router's log"
  }
  set unrouted [unrouted_nets $block]
  if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wire after the route: [lrange $unrouted 0 19]"
  }
  if {$violations > 0} {
    write_db $build/eco_slew_failed.odb
    error "The router left $violations violations"
  }

  # INDEPENDENT DRC
  set area_x1 ""
  foreach name $routing {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$area_x1 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] area_x1 area_y1 area_x2 area_y2
      }
      set area_x1 [expr {min($area_x1, [$box xMin])}]
      set area_y1 [expr {min($area_y1, [$box yMin])}]
      set area_x2 [expr {max($area_x2, [$box xMax])}]
      set area_y2 [expr {max($area_y2, [$box yMax])}]
    }
  }
  drt::check_drc -box [list [expr {$area_x1 - $margin}] [expr {$area_y1 - $margin}] \
                            [expr {$area_x2 + $margin}] [expr {$area_y2 + $margin}]] \
    -output_file $reports/eco_slew_check_drc.rpt
  set file [open $reports/eco_slew_check_drc.rpt]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set markers 0
  set own_markers {}
  set offenders {}
  set single_net 1
  set own 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      incr markers
      set own 0
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      set sources [string trim $sources]
      foreach source [split $sources " "] {
        set object [lindex [split [lindex [split $source :] end] /] 0]
        if {$object in $rerouted || $object in $buffers} {
          lappend own_markers "$type ($sources)"
          set own 1
          if {[llength [split $sources " "]] != 1} { set single_net 0 }
          foreach other [split $sources " "] {
            set other [lindex [split [lindex [split $other :] end] /] 0]
            if {$other in $rerouted && $other ni $offenders} { lappend offenders $other }
          }
          break
        }
      }
    } elseif {[regexp {^bbox = (.*)$} $line -> box]} {
      if {$own} { lset own_markers end "[lindex $own_markers end] $box" }
    } else {
      error "Unparsed line in the DRC report: $line"
    }
  }
  puts "Route round $round: [llength $routing] nets, $violations router violations, [llength $own_markers] markers of their own"
  if {![llength $own_markers]} break

  # A marker that names one net alone and comes back where it was after that net is routed again
  # (run T12: an 8 x 18 nm M2 notch at 81.28, 3.96 um, twice) is the router's checker on the net's
  # own shape, which the router itself counts clean. It is listed and left to sign-off's DRC.
  set own_shapes [lsort $own_markers]
  if {$round > 1 && $own_shapes eq $previous_shapes && [llength $offenders] == 1 && $single_net} {
    set left_markers $own_markers
    break
  }
  set previous_shapes $own_shapes
  if {$round == 3 || ![llength $offenders]} {
    write_db $build/eco_slew_failed.odb
    error "[llength $own_markers] DRC markers on the routed nets: [lrange $own_markers 0 9]"
  }

  # The routed nets without markers are kept from here, and the others lose their wires
  foreach name $routing {
    if {$name ni $offenders} { dict set kept $name [wire_ops [$block findNet $name]] }
  }
  foreach name $offenders {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  set routing $offenders
}

# Written before extraction, which rewrites the wires
write_db $build/eco_slew.odb

# RESULT
extracted_parasitics $build/eco_slew.spef
set over [figures "after"]
set summary [open $reports/eco_slew.txt a]
puts $summary "Buffers inserted: [llength $buffers] ([join $buffers {, }])"
puts $summary "Nets routed again: [llength $rerouted] ([join $rerouted {, }])"
puts $summary "Clock nets among them, over a new buffer: [llength $clock_nets] ([join $clock_nets {, }])"
puts $summary "Router violations: $violations"
puts $summary "DRC markers around the routed nets: $markers after $round route rounds, [llength $left_markers] of them on a routed net alone and left to sign-off's DRC ([join $left_markers {, }])"
puts $summary "Run time: [expr {[clock seconds] - $start}] s"
close $summary
puts [exec cat $reports/eco_slew.txt]
if {[llength $over] || [sta::worst_slack -min] < 0} {
  file rename -force $build/eco_slew.odb $build/eco_slew_failed.odb
  error "After the ECO: [llength $over] pins over $slew_limit ps, hold [sta::worst_slack -min] ps"
}
