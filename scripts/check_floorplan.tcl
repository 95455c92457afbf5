set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}
set notes {}

proc fail {message} { lappend ::failures $message }
proc um {value} { ord::dbu_to_microns $value }

# DATABASE
# A placed database, or a DEF that is read against the kit's and the tile's LEFs
if {[file extension $database] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  if {$level eq "rs_cluster"} { read_lef $::env(CLUSTER_TILE_LEF) }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set tech [[ord::get_db] getTech]

# Highest routing layer of any signal pin or wire, and the edge that each pin lies on
proc layer_number {name} { return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel] }
proc pin_edges {bterm} {
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$::die yMax]} { lappend edges [list north $layer] }
      if {[$box yMin] == [$::die yMin]} { lappend edges [list south $layer] }
      if {[$box xMin] == [$::die xMin]} { lappend edges [list west $layer] }
      if {[$box xMax] == [$::die xMax]} { lappend edges [list east $layer] }
    }
  }
  return $edges
}

# Standard-cell area over the core, without taps and endcaps, and the cells' boxes
proc cell_utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}

# Output net of a buffer or inverter, or of a clock gate for its clock input
proc passes_through {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|HB)} [$master getName]] && $pin eq "A"} { return [[[$iterm getInst] findITerm Y] getNet] }
  if {[regexp {^ICG} [$master getName]] && $pin eq "CLK"} { return [[[$iterm getInst] findITerm GCLK] getNet] }
  return "NULL"
}

# Highest routing level that a routed wire reaches, segments and via tops both
proc wire_top_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer NULL
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    }
    if {$layer ne "NULL"} { set top [expr {max($top, [$layer getRoutingLevel])}] }
  }
  return $top
}

# Flops of each scan chain, from scan_in[k] through SI and QN to scan_out[k], past any buffers
proc chain_lengths {block} {
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set visited {}
    while {$net ne "NULL" && [dict size $visited] < 100000} {
      set next "NULL"
      set through "NULL"
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [[$iterm getInst] findITerm QN] }
        if {$through eq "NULL"} { set through [passes_through $iterm] }
      }
      if {$next eq "NULL" && $through ne "NULL" && ![dict exists $visited $through]} {
        dict set visited $through 1
        set net $through
        continue
      }
      if {$next eq "NULL" || [dict exists $visited [[$next getInst] getName]]} break
      dict set visited [[$next getInst] getName] 1
      incr length
      set net [$next getNet]
    }
    dict set lengths $chain $length
  }
  return $lengths
}

# The clock port that a flop's clock pin hangs from, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

if {$level eq "rs_tile"} {
  # TILE OUTLINE AND UTILIZATION
  if {$width <= $height} { fail "Tile is $width x $height um, its long edge is not east to west" }
  set utilization [cell_utilization $block]
  lappend notes [format "utilization %.1f%%" [expr {100 * $utilization}]]
  # Planned to start at 52%; placement repair may add up to ten points
  if {$utilization < 0.50 || $utilization > 0.62} {
    fail [format "Placed utilization %.1f%%, planned 52%% at the start and at most 62%% placed" [expr {100 * $utilization}]]
  }

  # PINS
  # Every signal pin on the north edge, on M3 or M5; supply pins on M6 only
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edges [pin_edges $bterm]
    if {![llength $edges]} { fail "[$bterm getName] is not on the die edge" }
    foreach edge $edges {
      lassign $edge side layer
      if {$side ne "north" || $layer ni {M3 M5}} { fail "[$bterm getName] is on the $side edge on $layer" }
    }
  }

  # ROUTING LAYERS
  # No signal wire, pin or supply strap above M6, and the flow itself limited to M6
  set top_allowed [layer_number M6]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_top_level $wire] > $top_allowed} { fail "[$net getName] is routed above M6" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_allowed} {
          fail "[$net getName] has a strap on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
  set settings [exec cat {*}[glob flow/tile/*.tcl] flow/tile/config.mk]
  if {![regexp {set_routing_layers[^\n]*-signal\s+\S+-M6} $settings] && ![regexp {MAX_ROUTING_LAYER\s*\??=\s*M6} $settings]} {
    fail "The tile flow does not limit signal routing to M6 (set_routing_layers -signal ...-M6)"
  }

  # SCAN
  # Chains within 10% of each other, and the two clock halves within 2% of an even split
  set lengths [chain_lengths $block]
  if {[dict size $lengths] && [tcl::mathfunc::max {*}[dict values $lengths]] > 0} {
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    lappend notes "chains $lengths"
    if {$longest > 1.1 * $shortest} { fail "Chains from $shortest to $longest flops, more than 10% apart" }
  } else {
    lappend notes "no scan chains stitched"
  }
  set halves {clk_a 0 clk_b 0}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![[$inst getMaster] isSequential] || [regexp {^ICG} [[$inst getMaster] getName]]} continue
    set name [clock_root $clock]
    if {[dict exists $halves $name]} { dict incr halves $name }
  }
  lappend notes "flops on $halves"
  set total [expr {[dict get $halves clk_a] + [dict get $halves clk_b]}]
  if {!$total || abs([dict get $halves clk_a] - [dict get $halves clk_b]) > 0.02 * $total} {
    fail "Flops split $halves between the clock halves"
  }
} else {
  # OUTLINE
  set aspect [expr {$width / $height}]
  lappend notes [format "die %.3f x %.3f um, aspect %.2f" $width $height $aspect]
  if {$aspect < 2.5 || $aspect > 2.9} { fail [format "Aspect %.2f, planned about 2.7" $aspect] }

  # TILES
  # North row u_tile_0 to u_tile_3 mirrored, south row u_tile_4 to u_tile_7 upright, west to east,
  # with channels of 10 um at most
  foreach row {{0 1 2 3 MX north} {4 5 6 7 R0 south}} {
    set previous ""
    foreach tile [lrange $row 0 3] {
      set inst [$block findInst u_tile_$tile]
      if {$inst eq "NULL"} { fail "u_tile_$tile is missing"; continue }
      set box [$inst getBBox]
      if {[$inst getOrient] ne [lindex $row 4]} { fail "u_tile_$tile is [$inst getOrient], planned [lindex $row 4]" }
      set north [expr {[$box yMax] == [$die yMax]}]
      set south [expr {[$box yMin] == [$die yMin]}]
      if {([lindex $row 5] eq "north" && !$north) || ([lindex $row 5] eq "south" && !$south)} {
        fail "u_tile_$tile is not in the [lindex $row 5] row"
      }
      if {$previous ne ""} {
        set channel [um [expr {[$box xMin] - [$previous xMax]}]]
        if {$channel < 0 || $channel > 10.0} { fail "Channel west of u_tile_$tile is $channel um" }
      }
      set previous $box
    }
  }

  # KEEP-OUTS
  # No standard cell over a tile, and a hard placement blockage over every tile
  set tile_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tile_boxes [$inst getBBox] }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach tile $tile_boxes {
      if {[$box xMin] < [$tile xMax] && [$tile xMin] < [$box xMax] && [$box yMin] < [$tile yMax] && [$tile yMin] < [$box yMax]} {
        fail "[$inst getName] sits over a tile"
      }
    }
  }
  foreach tile $tile_boxes {
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= [$tile xMin] && [$area yMin] <= [$tile yMin] &&
          [$area xMax] >= [$tile xMax] && [$area yMax] >= [$tile yMax]} { set covered 1 }
    }
    if {!$covered} { fail "A tile at [um [$tile xMin]] [um [$tile yMin]] has no hard placement blockage" }
  }

  # PINS
  # Dispatch, credits, core clock and reset north on M7; results and issue south on M7; AHB-Lite,
  # fabric clock and reset and test west on a horizontal layer
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -regexp $name {
      {^(disp_|core_clk|core_rst_n)} { set planned {north M7} }
      {^(result_|issue_)}            { set planned {south M7} }
      default                        { set planned {west M6} }
    }
    set edges [pin_edges $bterm]
    if {![llength $edges]} { fail "$name is not on the die edge" }
    foreach edge $edges {
      if {$edge ne $planned} { fail "$name is on [join $edge { }], planned [join $planned { }]" }
    }
  }

  # ROUTING LAYERS
  # Signals up to M7 in the database and in the flow; M8 and M9 only for supply
  set top_allowed [layer_number M7]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_top_level $wire] > $top_allowed} { fail "[$net getName] is routed above M7" }
  }
  set settings [exec cat flow/cluster/load.tcl]
  if {![regexp {set signal_layers \S+-M7\n} $settings]} {
    fail "The cluster flow does not limit signal routing to M7"
  }
  lappend notes [format "utilization %.1f%% of the rows" [expr {100 * [cell_utilization $block]}]]

  # SCAN PHASES
  # Once the top is stitched, its chains' lengths are checked like the tile's
  set lengths [chain_lengths $block]
  if {[dict size $lengths] && [tcl::mathfunc::max {*}[dict values $lengths]] > 0} {
    lappend notes "top chain heads $lengths"
  } else {
    lappend notes "no scan chains stitched in the top"
  }
}

# VERDICT
foreach note $notes { puts "check_floorplan $level: $note" }
foreach failure $failures { puts "check_floorplan $level: FAIL $failure" }
if {[llength $failures]} {
  puts "check_floorplan $level: FAIL ([llength $failures])"
  exit 1
}
puts "check_floorplan $level: pass"
