source flow/tile/load.tcl
set_thread_count 2
set ::clock_tree_built 1
set build $::env(TILE_BUILD)
set reports $build/reports
set mode [expr {[info exists ::env(ECO_CHECK)] ? $::env(ECO_CHECK) : "eco"}]
set start [clock seconds]

proc load_extracted {odb spef sdc_mode extract} {
  if {[ord::get_db_block] eq "NULL"} {
    read_db $odb
  }
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M6 -clock M4-M6
  if {$extract} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
  }
  utl::teeStringBegin
  read_spef $spef
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING STA-\d+} $messages]} {
    error "OpenSTA did not read all of $spef"
  }
  read_sdc constraints/rs_tile_$sdc_mode.sdc
  read_sdc constraints/rs_tile_scan.sdc
  set_propagated_clock [all_clocks]
}

# FIGURES
set slew_limit 320.0
proc legs {} {
  set grant [tcl::mathfunc::min {*}[lmap port [get_ports {grant_tag* grant_valid}] {get_property $port slack_max}]]
  set wake 1e9
  foreach pin [get_pins -of_objects [get_cells -hier {entry*.u_entry.u_src*.ready* entry*.u_entry.u_src*.woken*}] \
                 -filter "lib_pin_name == D"] {
    set wake [expr {min($wake, [get_property $pin slack_max])}]
  }
  if {$wake == 1e9} {
    error "No ready or woken flop found"
  }
  return [list $grant $wake]
}
proc pins_over_limit {} {
  set over {}
  foreach pin [get_pins -of_objects [get_cells *]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::slew_limit} { lappend over $pin }
  }
  return $over
}
proc figures {label} {
  lassign [legs] grant wake
  set file [open $::reports/eco_setup.txt a]
  puts $file [format "%s: setup at SS worst %.1f ps, total %.1f ps; grant outputs %.1f ps, wake inputs %.1f ps" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] $grant $wake]
  puts $file [format "%s: hold at FF worst %.1f ps, total %.1f ps" \
    $label [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $file [format "%s: %d pins over %.0f ps; %d slew, %d capacitance violations" \
    $label [llength [pins_over_limit]] $::slew_limit [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  close $file
}

# TIMING SESSIONS
# The stage's own session keeps no parasitics, to leave memory to the router. Separate sessions time
# the database before and after it, and read the SDC after the extraction, so that the port
# budgets count from the register nearest the mean clock arrival on the routed wires, as sign-off
# does. Read before it (as load_stage does), the budgets counted from another register, and the
# flow weighed the two legs 9 ps apart from sign-off.
if {$mode ne "eco"} {
  if {$mode eq "before"} {
    file delete $reports/eco_setup.txt
    load_extracted $build/eco_slew.odb $build/eco_setup_before.spef func 1
    figures "before"
    report_checks -path_delay max -to [get_ports {grant_tag* grant_valid}] -group_path_count 20 -endpoint_path_count 20 \
      -unique_paths_to_endpoint -fields {cap slew input_pins fanout} -digits 1 > $reports/eco_setup_grant_before.txt
    report_checks -path_delay max -from [get_ports wake_*] -group_path_count 20 -endpoint_path_count 20 \
      -unique_paths_to_endpoint -fields {cap slew input_pins fanout} -digits 1 > $reports/eco_setup_wake_before.txt
    exit
  }
  if {$mode eq "func"} {
    read_db $build/eco_setup.odb
    set block [ord::get_db_block]
    set file [open $reports/eco_setup.txt]
    set text [read $file]
    close $file
    if {![regexp {Nets routed again: \d+ \(([^)]*)\)} $text -> routed] || ![regexp {Placed: ([^\n]*)} $text -> placed]} {
      error "No routed nets or placed cells in $reports/eco_setup.txt"
    }
    set rerouted [split [string map {", " ","} $routed] ","]
    set movable [lmap item [split $placed ","] {lindex [string trim $item] 0}]
    set margin [ord::microns_to_dbu 1.0]
    set routing $rerouted
    # INDEPENDENT DRC
    # The router's checker over the area of the routed nets, as in the slew stage. A marker that
    # names a routed net or a placed cell fails the stage. The checker builds every window of its
    # box at once and frees them only at its end. Over the whole area (99 by 36 um on T12) it
    # went past 12 GB, and strips 12 um wide took under 4 GB each (T13), so the area is checked
    # strip by strip, and a marker that two strips both report is counted once.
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
    set strip [ord::microns_to_dbu 12.0]
    set found [dict create]
    for {set x [expr {$area_x1 - $margin}]} {$x < $area_x2 + $margin} {incr x $strip} {
      drt::check_drc -box [list $x [expr {$area_y1 - $margin}] [expr {min($x + $strip, $area_x2 + $margin)}] \
                            [expr {$area_y2 + $margin}]] \
        -output_file $reports/eco_setup_check_drc_strip.rpt
      set file [open $reports/eco_setup_check_drc_strip.rpt]
      set lines [split [string trim [read $file]] "\n"]
      close $file
      set marker {}
      foreach line $lines {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type: (.+)$} $line -> type]} {
          set marker [list $type]
        } elseif {[llength $marker] == 1 && [regexp {^srcs:(.*)$} $line -> sources]} {
          lappend marker [string trim $sources]
        } elseif {[llength $marker] == 2 && [regexp {^bbox = (.*)$} $line -> box]} {
          dict set found [lappend marker $box] 1
          set marker {}
        } else {
          error "Unparsed line in the DRC report: $line"
        }
      }
      if {[llength $marker]} {
        error "A marker without its sources or box in the DRC report: $marker"
      }
    }
    file delete $reports/eco_setup_check_drc_strip.rpt
    set file [open $reports/eco_setup_check_drc.rpt w]
    dict for {marker -} $found {
      lassign $marker type sources box
      puts $file "violation type: $type\n\tsrcs: $sources\n\tbbox = $box"
    }
    close $file
    set markers [dict size $found]
    set own_markers {}
    dict for {marker -} $found {
      lassign $marker type sources box
      foreach source [split $sources " "] {
        set object [lindex [split [lindex [split $source :] end] /] 0]
        if {$object in $rerouted || $object in $movable} {
          lappend own_markers "$type ($sources) $box"
          break
        }
      }
    }

    set file [open $reports/eco_setup.txt a]
    puts $file "DRC markers around the routed nets: $markers, [llength $own_markers] of them on a routed net or a placed cell ([join $own_markers {, }])"
    close $file
  }

  # The session times the database even after a failed check, so that one run gives every figure
  set misses {}
  if {$mode eq "func" && [llength $own_markers]} {
    lappend misses "[llength $own_markers] DRC markers on the routed nets: [lrange $own_markers 0 9]"
  }
  load_extracted $build/eco_setup.odb $build/eco_setup.spef $mode [expr {$mode eq "func"}]
  figures "after, $mode mode"
  puts [exec cat $reports/eco_setup.txt]
  if {[sta::worst_slack -min] < 0} {
    lappend misses "Hold at FF in $mode mode: [sta::worst_slack -min] ps"
  }
  if {$mode eq "func"} {
    report_checks -path_delay max -to [get_ports {grant_tag* grant_valid}] -group_path_count 20 -endpoint_path_count 20 \
      -unique_paths_to_endpoint -fields {cap slew input_pins fanout} -digits 1 > $reports/eco_setup_grant_after.txt
    report_checks -path_delay max -from [get_ports wake_*] -group_path_count 20 -endpoint_path_count 20 \
      -unique_paths_to_endpoint -fields {cap slew input_pins fanout} -digits 1 > $reports/eco_setup_wake_after.txt
    lassign [legs] grant wake
    set file [open $reports/eco_setup.txt]
    regexp {before: (\d+) pins over [^;]*; (\d+) slew, (\d+) capacitance} [read $file] -> slew_before - capacitance_before
    close $file
    if {[llength [pins_over_limit]] > $slew_before || [sta::max_capacitance_violation_count] > $capacitance_before} {
      lappend misses "New slew or capacitance misses after the changes"
    }
    if {$grant < 0 || $wake < 0} {
      lappend misses [format "Setup at SS still missed: grant outputs %.1f ps, wake inputs %.1f ps" $grant $wake]
    }
  }
  if {[llength $misses]} {
    error [join $misses "; "]
  }
  exit
}

read_db $build/eco_slew.odb
source $::platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# WIRE RECORDS
# As in the slew stage, every routed wire is kept as a record, decoded here and encoded again, so
# that the nets frozen for the route get their wires back exactly. No layer of the kit has masks.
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
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set wires [$net getName] [wire_ops $net]
}

# CHANGES
# Each change names the cells and nets of run T12's routed tile, and the stage stops if one of them
# is not connected as it was read there. The figures are sign-off's view of T12 (SS, func, with
# the extracted wires) and the slack of the worst path that each change leaves.
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
}
set changed_nets {}
proc iterm_of {pin} {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] != 1} {
    error "$pin is not in the database that the changes were read on"
  }
  return [sta::sta_to_db_pin $pins]
}
proc expect {pin net} {
  set current [[iterm_of $pin] getNet]
  if {$current eq "NULL" || [$current getName] ne $net} {
    error "$pin is not on $net, as in the database that the changes were read on"
  }
}
proc move_load {pin from to} {
  expect $pin $from
  set iterm [iterm_of $pin]
  $iterm disconnect
  $iterm connect [$::block findNet $to]
  foreach net [list $from $to] {
    if {$net ni $::changed_nets} { lappend ::changed_nets $net }
  }
}
global_route -start_incremental -allow_congestion

# Grant leg, request of entry 0
# _25241_ (the entry's request) reaches the pick's OR2 gates _25242_ and _25400_ at x = 65 um
# through three buffers that run out to x = 96 um and back (rebuffer8734, rebuffer6710,
# place4798: 63 ps of cells and 16 ps of wire). The two gates move to rebuffer8734's net, whose
# wire passes them; place4798 keeps only its own far load (rebuffer6441, 390 ps of slack).
# Worst grant path -12.8 to -5.9 ps, and grant_valid -6.5 to +5.5 ps.
move_load _25242_/A net4797 net8733
move_load _25400_/B net4797 net8733

# Grant leg, tag mux select
# _27148_ (the tag mux term of grant_tag[2]) is fed through place3954 and place3953 in series
# (49 ps). It moves to place3954's net, which already runs past it to _46231_ at x = 50 um.
# Worst grant path -5.9 to +0.1 ps.
move_load _27148_/B1 net3952 net3953

# Grant leg, age flop load
# u_select.age_high[2] is an SDFHx1 whose QN also runs 44 um west to the next scan flop's SI
# (12.4 fF, 138 ps of slew, 105 ps of clock to output). The scan input moves to a buffer beside
# the flop, as in the slew stage. Worst grant path +0.1 to +3.2 ps.
set age_flop {u_select.age_high[2]$_SDFF_PN0_}
set scan_load {u_dispatch.src2_value[20]$_DFF_P_/SI}
expect $scan_load {u_select.older\[159\]}
set box [[sta::sta_to_db_inst [get_cells $age_flop]] getBBox]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net {u_select.older[159]} -load_pins [get_pins $scan_load] \
  -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
  -buffer_name setup_scan_buffer -net_name setup_scan_net
lappend changed_nets {u_select.older\[159\]}

# Grant leg, final OR
# On OR3x2 the B input is the slowest. The tag mux term from _27151_ moves from B to A of
# _27154_, and A's net to B (an OR, so the function stays). Worst grant path +3.2 to +5.2 ps;
# grant_tag[6] and grant_valid then bind at +5.2 and +5.5 ps.
set or_gate [$block findInst _27154_]
set a_net [[$or_gate findITerm A] getNet]
set b_net [[$or_gate findITerm B] getNet]
expect _27154_/B _22988_
[$or_gate findITerm A] disconnect
[$or_gate findITerm B] disconnect
[$or_gate findITerm A] connect $b_net
[$or_gate findITerm B] connect $a_net
lappend changed_nets [$a_net getName] [$b_net getName]

# Wake leg, tag bit 4
# place5523 (BUFx12f) drives 15 compare gates spread over 40 um (33.3 fF, 51 ps of wire, 155 ps
# of slew at the far end), and the far ones bind. A clone driven from input629 and placed halfway
# to them takes the six loads beyond x = 76 um. Worst wake path -5.3 to -0.4 ps.
set far_loads {_45815_/A _45232_/A _44406_/A _43029_/A place5521/A place5516/A}
foreach pin $far_loads { expect $pin net5522 }
expect place5523/A net628
set source [[$block findInst input629] getBBox]
set xs [lmap pin $far_loads {[[$block findInst [lindex [split $pin /] 0]] getBBox] xMin}]
set ys [lmap pin $far_loads {[[$block findInst [lindex [split $pin /] 0]] getBBox] yMin}]
set x [expr {([$source xMin] + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
set y [expr {([$source yMin] + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net net5522 -load_pins [get_pins $far_loads] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name setup_clone -net_name setup_clone_net
set clone ""
foreach inst [$block getInsts] {
  if {![dict exists $locations [$inst getName]] && [string match setup_clone* [$inst getName]]} { set clone $inst }
}
if {$clone eq ""} {
  error "The clone of place5523 was not made"
}
[$clone findITerm A] disconnect
[$clone findITerm A] connect [$block findNet net628]
lappend changed_nets net5522 net628

# Wake leg, tag bit 3
# The wake match _42937_ reaches the NOR3 _42938_ through two buffers in series (rebuffer6717,
# place3409: 44 ps) that drive nothing else. The NOR3 input moves to _42937_'s own net, and the
# two buffers and their nets are removed. Worst wake path -0.4 to +0.7 ps.
expect rebuffer6717/A _16289_
expect place3409/A net6716
foreach {name net} {rebuffer6717 net6716 place3409 net3408} {
  if {[llength [[$block findNet $net] getITerms]] != 2} {
    error "$net drives more than the next buffer"
  }
}
move_load _42938_/C net3408 _16289_
foreach name {rebuffer6717 place3409} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
  }
  odb::dbInst_destroy [$block findInst $name]
}
foreach name {net6716 net3408} {
  odb::dbNet_destroy [$block findNet $name]
  dict unset wires $name
}
set changed_nets [lsearch -all -inline -not -exact $changed_nets net3408]

# Wake leg, match OR
# _42937_ (OR5x1, 57 ps into 5.0 fF at 53 ps of slew) becomes OR5x2, one site wider. Worst wake
# path +0.7 to +3.1 ps. Larger sizes of the OR4 before it and of the NAND2 after it were tried
# and lost 5 to 6 ps on their own inputs.
set or5 [$block findInst _42937_]
$or5 swapMaster [[ord::get_db] findMaster OR5x2_ASAP7_75t_SL]
foreach iterm [$or5 getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $changed_nets} {
    lappend changed_nets [$net getName]
  }
}

# Wake leg, NOR3 on the match OR
# Routed and extracted, T12's changes left the wake leg at -4.5 ps and not at +3.1 ps. The tag bit 3
# change put the C input of the NOR3x2 _42938_ (2.4 fF) on the OR5's own net, 6.9 fF in all, so
# the OR5x2 took 62 ps, and its other branch (NAND2 _43089_, AOI21 _43090_) to the woken flops of
# entries 9 to 11 became the worst wake path. The NOR3 branch had 36 ps of slack. _42938_ becomes
# NOR3x1 (1.2 fF), and keeps its origin. Worst wake path -4.5 to -0.5 ps, NOR3 branch +30 ps.
set nor3 [$block findInst _42938_]
expect _42938_/C _16289_
if {[[$nor3 getMaster] getName] ne "NOR3x2_ASAP7_75t_SL"} {
  error "_42938_ is not the NOR3x2 that the change was read on"
}
$nor3 swapMaster [[ord::get_db] findMaster NOR3x1_ASAP7_75t_SL]
foreach iterm [$nor3 getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $changed_nets} {
    lappend changed_nets [$net getName]
  }
}

# Wake leg, capture flop of entry 9
# The woken flop of entry 9 becomes SLVT, whose setup time is 4.6 ps shorter (18.5 to 13.8 ps for
# a falling D at SS). The two views differ only in their implant layers, so the cell keeps its
# place and wires; the stage stops if their size, pins or routing obstructions differ. Worst wake
# path -0.5 to +3.9 ps (entry 10), entry 9 +4.1 ps; routed on T13, +4.3 and +4.7 ps. Hold on its
# scan hop drops from 25.5 to 19.5 ps at FF. The flops of entries 10 and 11 stay LVT, since on
# entry 10 the hop to the dispatch register would fall to 2.9 ps of hold. The swap itself waits
# for the end of the incremental global route, which drops the wires of every net on a changed
# cell.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set wake_flop [sta::sta_to_db_inst [get_cells {entry[9].u_entry.u_src1.woken$_SDFF_PN0_}]]
expect {entry[9].u_entry.u_src1.woken$_SDFF_PN0_/D} _02644_
set slvt [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
if {[[$wake_flop getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
  error "The woken flop of entry 9 is not the SDFHx1 LVT that the change was read on"
}
if {[footprint [$wake_flop getMaster]] ne [footprint $slvt]} {
  error "SDFHx1_ASAP7_75t_SL differs from SDFHx1_ASAP7_75t_L in size, pins or obstructions"
}

# LEGALIZE
# Every other cell is held, so that only the two new buffers, the wider OR5 and the narrower NOR3
# move.
set movable [list [$or5 getName] [$nor3 getName]]
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $locations [$inst getName]]} {
    lappend movable [$inst getName]
  } elseif {[$inst getName] ni $movable && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement -max_displacement 10
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion
foreach inst $held { $inst setPlacementStatus PLACED }
$wake_flop swapMaster $slvt
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name ni $movable && [dict get $locations $name] ne [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]} {
    error "Legalization moved $name"
  }
}
set moves {}
foreach name $movable {
  set box [[$block findInst $name] getBBox]
  lappend moves [format "%s at (%.2f, %.2f)" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $changed_nets} {
      lappend changed_nets [$net getName]
    }
  }
}
puts "Placed: [join $moves {, }]"

# NETS TO ROUTE
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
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

# NETS OVER THE MOVED CELLS
# As in the slew stage, a net with M1 or M2 wire over a new or moved cell (or within 50 nm) is
# routed again too, since pin access for the cell does not see it.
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
set moved_areas [lmap name $movable {
  set box [[$block findInst $name] getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set covering {}
dict for {name ops} $wires {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  foreach box [wire_boxes $ops {M1 M2}] {
    lassign $box x1 y1 x2 y2
    foreach area $moved_areas {
      lassign $area area_x1 area_y1 area_x2 area_y2
      if {$x2 >= $area_x1 && $x1 <= $area_x2 && $y2 >= $area_y1 && $y1 <= $area_y2} {
        lappend covering $name
        break
      }
    }
    if {[lindex $covering end] eq $name} break
  }
}
set clock_nets {}
foreach name $covering {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $name }
  odb::dbWire_destroy [$net getWire]
}
puts "Nets over the moved cells: [llength $covering] ($covering), clock nets among them: [llength $clock_nets]"
set rerouted [unrouted_nets $block]
foreach name $rerouted {
  if {$name ni $changed_nets && $name ni $covering && [dict exists $wires $name]} {
    error "$name lost its wire outside the changes"
  }
}
puts "Nets to route: [llength $rerouted] ($rerouted)"

# FREEZE
# In the slew stage the router saw every other net as a FIXED wire of its own, and each round then
# took 30 minutes or more of router passes over the whole tile. Here every other routed net becomes
# a special net for the route, with its shapes as special wires, which the router only avoids.
# Its pins are disconnected meanwhile: the router computes no access for the pins of a special net,
# and stopped with DRT-0300 when it wrote the access points back, before it wrote any wire. The
# record, the pins and the guides give each net back as it was. Only the shapes within 5 um of the
# routed nets' guides are kept for the route: with every shape of the tile the router's last
# passes took over 12 GB, and the routed nets do not leave their guides. A net with a port keeps its port,
# since the router's reader crashed on a port without a net, and is frozen as in the slew stage:
# a FIXED wire of its own.
# The router checks no corner spacing at the corners of a special net's shapes. On T12's route the
# checker later found 29 corner-spacing markers (20 nm, M2 to M4) between such a corner and a
# routed net, and the checker itself saw none of them while the frozen wires were special nets.
# So a net with wire on a layer within 0.2 um of a routed net's guide on that layer is frozen as a
# FIXED wire of its own too. On T13 these were 4194 nets, and the route took 77 minutes and 13.1 GB
# of the 14 GB that it is given.
proc freeze {name ops regular} {
  set net [$::block findNet $name]
  if {[llength [$net getBTerms]] || $regular} {
    write_wire $net $ops FIXED
    return [list fixed]
  }
  set pins [list [$net getITerms] {}]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      lassign $::window window_x1 window_y1 window_x2 window_y2
      if {[$box xMax] < $window_x1 || [$box xMin] > $window_x2 || [$box yMax] < $window_y1 || [$box yMin] > $window_y2} {
        continue
      }
      if {[$shape isVia]} {
        if {[$shape getTechVia] eq "NULL"} {
          error "$name: a via that is not the technology's"
        }
        odb::dbSBox_create $swire [$shape getTechVia] {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  rename $iterator ""
  odb::dbWire_destroy [$net getWire]
  foreach iterm [lindex $pins 0] { $iterm disconnect }
  foreach bterm [lindex $pins 1] { $bterm disconnect }
  $net setSpecial
  return [list $count {*}$pins]
}
proc thaw {name ops frozen} {
  lassign $frozen count iterms bterms
  set net [$::block findNet $name]
  if {$count eq "fixed"} {
    write_wire $net $ops ROUTED
    return
  }
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  foreach iterm $iterms { $iterm connect $net }
  foreach bterm $bterms { $bterm connect $net }
  odb::dbWire_create $net
  write_wire $net $ops ROUTED
}

# ROUTE
# One round: the router's checker runs afterwards in the timing session, since in this session it
# took the stage past the 12 GB memory limit after a clean route (T12).
set kept $wires
foreach name $rerouted { dict unset kept $name }
set routing $rerouted
for {set round 1} {1} {incr round} {
  set window ""
  foreach name $routing {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      if {$window eq ""} { set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      lassign $window x1 y1 x2 y2
      set window [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                       [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
  if {$window eq ""} {
    error "The nets to route have no guides"
  }
  set halo [ord::microns_to_dbu 5.0]
  lassign $window x1 y1 x2 y2
  set window [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
  puts "Route window: [lmap value $window {ord::dbu_to_microns $value}] um"

  # Guides of the routed nets by layer, in cells of 1 um
  set margin [ord::microns_to_dbu 0.2]
  set cell [ord::microns_to_dbu 1.0]
  set guide_cells [dict create]
  foreach name $routing {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                     [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      lassign $area x1 y1 x2 y2
      for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell} {incr i} {
        for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell} {incr j} {
          dict lappend guide_cells [[$guide getLayer] getName],$i,$j $area
        }
      }
    }
  }
  set layers [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
  }]
  set near {}
  dict for {name ops} $kept {
    set found 0
    foreach layer $layers {
      foreach box [wire_boxes $ops [list $layer]] {
        lassign $box x1 y1 x2 y2
        for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell && !$found} {incr i} {
          for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell && !$found} {incr j} {
            if {![dict exists $guide_cells $layer,$i,$j]} continue
            foreach area [dict get $guide_cells $layer,$i,$j] {
              lassign $area area_x1 area_y1 area_x2 area_y2
              if {$x2 >= $area_x1 && $x1 <= $area_x2 && $y2 >= $area_y1 && $y1 <= $area_y2} {
                set found 1
                break
              }
            }
          }
        }
        if {$found} break
      }
      if {$found} break
    }
    if {$found} { lappend near $name }
  }
  puts "Nets frozen as FIXED wires beside the routed nets' guides: [llength $near]"
  set near [lsort $near]

  set kept_guides {}
  set frozen [dict create]
  dict for {name ops} $kept {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "$name: its wire is missing ahead of the route"
    }
    if {[wire_ops $net] ne $ops} {
      error "$name: its wire changed ahead of the route"
    }
    foreach guide [$net getGuides] {
      lappend kept_guides [list [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]] \
                             [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    dict set frozen $name [freeze $name $ops [expr {[lsearch -sorted $near $name] >= 0}]]
  }

  utl::teeStringBegin
  detailed_route -output_drc $reports/eco_setup_drc.rpt -verbose 1
  set messages [utl::teeStringEnd]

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
    write_db $build/eco_setup_failed.odb
    error "The router left $violations violations"
  }

  # THAW
  set moved {}
  dict for {name ops} $kept {
    set net [$block findNet $name]
    if {[lindex [dict get $frozen $name] 0] eq "fixed"} {
      set now [lmap op [wire_ops $net] {expr {[lindex $op 0] eq "path" ? [lreplace $op 2 2 ROUTED] : $op}}]
      if {$now ne $ops} { lappend moved $name }
      thaw $name $ops [dict get $frozen $name]
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend moved $name
      continue
    }
    set count 0
    foreach swire [$net getSWires] { incr count [llength [$swire getWires]] }
    if {$count != [lindex [dict get $frozen $name] 0] || [llength [$net getITerms]] || [llength [$net getBTerms]]} {
      lappend moved $name
    }
    thaw $name $ops [dict get $frozen $name]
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

  puts "Route: [llength $routing] nets, $violations router violations"
  break
}

write_db $build/eco_setup.odb
set route_time [expr {[clock seconds] - $start}]

# RESULT
set summary [open $reports/eco_setup.txt a]
puts $summary "Placed: [join $moves {, }]"
puts $summary "Nets routed again: [llength $rerouted] ([join $rerouted {, }])"
puts $summary "Clock nets among them, over a moved cell: [llength $clock_nets] ([join $clock_nets {, }])"
puts $summary "Router violations: $violations"
puts $summary "Run time to the routed database: $route_time s"
close $summary
