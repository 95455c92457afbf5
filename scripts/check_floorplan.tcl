set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
if {$level ni {rs_tile rs_cluster}} {
  puts "check_floorplan: FAIL CHECK_LEVEL is '$level', expected rs_tile or rs_cluster"
  exit 1
}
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

# Logic cell area. Fill, decap, taps, endcaps and any other cell without a signal pin carry no logic
# and are left out, as are the tiles at the top.
proc logic_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {$area <= 0} { fail "No logic cells in the database" }
  return $area
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

# Output net of a buffer, inverter or delay cell for its input, else NULL
proc repeater_output {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]] || [[$iterm getMTerm] getName] ne "A"} { return "NULL" }
  set output [[$iterm getInst] findITerm Y]
  if {$output eq "NULL"} { return "NULL" }
  return [$output getNet]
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

# SCAN CHAINS
# Placement and routing put buffers, inverters and hold delay cells between a flop's output and the
# next scan input, and the output also drives its functional loads. Every repeater below a net is
# followed, and exactly one scan input, tile scan pin or scan_out port must lie at the end.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} { lappend loads $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        if {[string match {scan_in\[*} $pin]} { lappend loads $iterm }
      } elseif {$pin eq "SI"} {
        lappend loads $iterm
      } else {
        lappend nets [repeater_output $iterm]
      }
    }
  }
  return $loads
}

proc load_name {load} {
  if {[string match *dbBTerm* $load]} { return "port [$load getName]" }
  return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}

# Each chain from its scan_in port: flop count, and where it ends (a port or a tile's scan pin)
proc trace_chains {block} {
  set chains {}
  set chained {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set end ""
    while {1} {
      if {$net eq "NULL"} {
        fail "Scan chain $chain stops after $length flops at an unconnected output"
        set end broken
        break
      }
      set loads [scan_loads $net]
      if {![llength $loads]} {
        fail "Scan chain $chain stops after $length flops, no scan input below net [$net getName]"
        set end broken
        break
      }
      if {[llength $loads] > 1} {
        set names [lmap load [lrange $loads 0 3] { load_name $load }]
        fail "Scan chain $chain forks after $length flops, net [$net getName] reaches [join $names {, }]"
        set end broken
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load] || [[[$load getInst] getMaster] isBlock]} {
        set end [load_name $load]
        break
      }
      set flop [$load getInst]
      if {[dict exists $chained [$flop getName]]} {
        fail "Scan chain $chain: [$flop getName] is reached a second time"
        set end broken
        break
      }
      dict set chained [$flop getName] $chain
      incr length
      set net "NULL"
      foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      }
    }
    dict set chains $chain [list $length $end]
  }

  # Every flop with a scan input on some chain
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SI] eq "NULL" || [dict exists $chained [$inst getName]]} continue
    lappend missing [$inst getName]
  }
  if {[llength $missing]} {
    fail "[llength $missing] scan flops on no chain, first [lindex $missing 0]"
  }
  return $chains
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
  set utilization [expr {[logic_area $block] / [box_area [$block getCoreArea]]}]
  lappend notes [format "logic cells fill %.1f%% of the core" [expr {100 * $utilization}]]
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
  # Four chains from scan_in[k] to scan_out[k] within 10% of each other, and the two clock halves
  # within 2% of an even split
  set chains [trace_chains $block]
  set lengths [dict map {chain figures} $chains { lindex $figures 0 }]
  lappend notes "chains $lengths"
  dict for {chain figures} $chains {
    set end [lindex $figures 1]
    if {$end ne "broken" && $end ne "port scan_out\[$chain\]"} { fail "Scan chain $chain ends at $end" }
  }
  if {[dict size $chains] != 4} { fail "[dict size $chains] scan chains, planned 4" }
  if {[dict size $lengths]} {
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    if {$longest > 1.1 * $shortest} { fail "Chains from $shortest to $longest flops, more than 10% apart" }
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
  # The top's rows lie in the spine and the channels only
  set row_area 0.0
  foreach row [$block getRows] { set row_area [expr {$row_area + [box_area [$row getBBox]]}] }
  if {$row_area <= 0} {
    fail "The top has no rows"
  } else {
    lappend notes [format "logic cells fill %.1f%% of the rows" [expr {100 * [logic_area $block] / $row_area}]]
  }

  # SCAN CHAINS
  # Chain 4t+k is a head of top flops into scan_in[k] of tile t, whose scan_out[k] leaves the top on
  # scan_out[4t+k]. The tile's own chains are checked at its level.
  set chains [trace_chains $block]
  dict for {chain figures} $chains {
    set tile [expr {$chain / 4}]
    set segment [expr {$chain % 4}]
    set end [lindex $figures 1]
    if {$end eq "broken"} continue
    if {$end ne "u_tile_$tile/scan_in\[$segment\]"} {
      fail "Scan chain $chain ends at $end, planned u_tile_$tile/scan_in\[$segment\]"
      continue
    }
    set tail [[$block findInst u_tile_$tile] findITerm "scan_out\[$segment\]"]
    set loads [expr {[$tail getNet] eq "NULL" ? {} : [scan_loads [$tail getNet]]}]
    set names [lmap load $loads { load_name $load }]
    if {$names ne [list "port scan_out\[$chain\]"]} {
      fail "u_tile_$tile/scan_out\[$segment\] reaches [llength $loads] scan loads ([join $names {, }]), planned port scan_out\[$chain\]"
    }
  }
  if {[dict size $chains] != 32} { fail "[dict size $chains] scan chains, planned 32" }
  if {[dict size $chains]} {
    set heads [dict values [dict map {chain figures} $chains { lindex $figures 0 }]]
    lappend notes "[dict size $chains] top chain heads of [tcl::mathfunc::min {*}$heads] to [tcl::mathfunc::max {*}$heads] flops"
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
