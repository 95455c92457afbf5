set stage_input $::env(CLUSTER_BUILD)/grant.odb
set stage_output $::env(CLUSTER_BUILD)/stitch.odb
set tile_database build/rs_tile/stitch.odb
set report $::env(CLUSTER_BUILD)/reports/scan_chains.txt

source flow/cluster/load.tcl

# Scan inputs that a net reaches through buffers: flop SI pins, tile scan_in pins and scan_out ports
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend loads [list pin $iterm]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend loads {*}[scan_loads $output] }
    }
  }
  return $loads
}

# Flops of a chain from a net through SI and QN, up to a tile scan_in pin or a scan_out port
proc follow_chain {net} {
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "Scan net [$net getName] reaches [llength $loads] scan inputs, not one"
    }
    lassign [lindex $loads 0] kind object
    if {$kind ne "flop"} {
      return [list $flops $kind $object]
    }
    if {[llength $flops] > 100000} {
      error "Scan chain through [$net getName] does not end"
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "Scan flop [$object getName] has no QN net"
    }
  }
}

# Port or clock mux behind a net, through clock gates and buffers
proc source_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "Net [$net getName] has no driver"
    }
    set gate [$driver getInst]
    if {[string match *u_clock_mux_* [$gate getName]]} {
      return [list mux [$gate getName]]
    }
    switch -glob [[$gate getMaster] getName] {
      ICG* { set input CLK }
      BUF* { set input A }
      default { error "Net [$net getName] is driven by [$gate getName], neither a clock gate nor a buffer" }
    }
    set net [[$gate findITerm $input] getNet]
  }
  return [list port [[lindex [$net getBTerms] 0] getName]]
}

# TILE CHAINS
# Length and clock pin of each tile chain, traced in the tile's own stitched database
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $tile_database
set tile_block [[$tile_db getChip] getBlock]
set tile_chains {}
foreach bterm [$tile_block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  lassign [follow_chain [$bterm getNet]] flops kind end
  if {$kind ne "port" || $end ne "scan_out\[$chain\]" || [llength $flops] == 0} {
    error "Tile chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  lassign [source_of [[[lindex $flops 0] findITerm CLK] getNet]] kind clock
  if {$kind ne "port"} {
    error "Tile chain $chain is not clocked from a tile port"
  }
  dict set tile_chains $chain [list [llength $flops] $clock]
}
odb::dbDatabase_destroy $tile_db
puts "Tile chains (length, clock): $tile_chains"

load_stage $stage_input
set block [ord::get_db_block]

# SHIFT PHASES
# A clock mux takes its phase from the shift gate on its test input, u_shift_gate_N for phase N
set mux_phases {}
proc mux_phase {mux} {
  global block mux_phases
  if {[dict exists $mux_phases $mux]} {
    return [dict get $mux_phases $mux]
  }
  set phases {}
  foreach iterm [[$block findInst $mux] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver ne "NULL" && [regexp {u_shift_gate_(\d+)\.} [[$driver getInst] getName] -> phase]} {
      lappend phases $phase
    }
  }
  if {[llength $phases] != 1} {
    error "Clock mux $mux has [llength $phases] shift gates on its inputs"
  }
  dict set mux_phases $mux [lindex $phases 0]
  return [lindex $phases 0]
}

proc flop_phase {iterm} {
  if {[catch {source_of [$iterm getNet]} source]} {
    error "No shift phase for [[$iterm getInst] getName]: $source"
  }
  lassign $source kind name
  if {$kind ne "mux"} {
    error "[[$iterm getInst] getName] pin [[$iterm getMTerm] getName] is clocked from port $name, not a clock mux"
  }
  return [mux_phase $name]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLUSTER CHAINS
# Each cluster chain ends in the tile chain whose scan_in pin its port drives today. Its phase is
# that of the tile clock pin of the tile chain.
set chains {}
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock]} continue
  dict for {tile_chain settings} $tile_chains {
    lassign $settings tile_length clock
    set pin [$tile findITerm "scan_in\[$tile_chain\]"]
    lassign [source_of [$pin getNet]] kind port
    if {$kind ne "port" || ![regexp {^scan_in\[(\d+)\]$} $port -> chain]} {
      error "[$tile getName]/scan_in\[$tile_chain\] is not driven from a scan_in port"
    }
    lassign [follow_chain [[$tile findITerm "scan_out\[$tile_chain\]"] getNet]] flops kind out
    if {$kind ne "port" || $out ne "scan_out\[$chain\]" || [llength $flops]} {
      error "[$tile getName]/scan_out\[$tile_chain\] does not reach scan_out\[$chain\] alone"
    }
    set phase [flop_phase [$tile findITerm $clock]]
    dict set chains $chain [dict create tile [$tile getName] tile_chain $tile_chain tile_length $tile_length \
                              phase $phase pin $pin location [center [$pin getBBox]] head {} \
                              port [center [[$block findBTerm $port] getBBox]]]
  }
}
if {[dict size $chains] != 32} {
  error "Found [dict size $chains] cluster chains, expected 32"
}

# TOP FLOPS BY PHASE
set flops {0 {} 1 {} 2 {} 3 {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set phase [flop_phase [$inst findITerm CLK]]
  dict lappend flops $phase [list {*}[center [$inst getBBox]] $inst]
}

# HEAD LENGTHS
# Each flop of a phase goes to the phase's chain that is shortest so far, so the phase's chains end
# within one flop of each other
dict for {phase members} $flops {
  set phase_chains [dict keys [dict filter $chains script {chain settings} {
    expr {[dict get $settings phase] == $phase}
  }]]
  if {[llength $phase_chains] == 0} {
    error "Phase $phase has [llength $members] top flops and no tile chain"
  }
  set heads [dict create {*}[concat {*}[lmap chain $phase_chains { list $chain 0 }]]]
  foreach member $members {
    set shortest [lindex $phase_chains 0]
    foreach chain $phase_chains {
      set length [expr {[dict get $chains $chain tile_length] + [dict get $heads $chain]}]
      if {$length < [dict get $chains $shortest tile_length] + [dict get $heads $shortest]} {
        set shortest $chain
      }
    }
    dict incr heads $shortest
  }
  dict set flops $phase [list $members $heads]
}

# FLOPS BY LOCATION
# The chains of a phase are cut in two along the wider spread of their tile pins, and the flops
# along the same axis, until each chain has its own group of flops
proc share_out {members chains} {
  if {[llength $chains] == 1} {
    return [list [lindex $chains 0 0] $members]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 2 }]] -
                      [tcl::mathfunc::min {*}[lmap chain $chains { lindex $chain 2 }]]}]
  set spread_y [expr {[tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 3 }]] -
                      [tcl::mathfunc::min {*}[lmap chain $chains { lindex $chain 3 }]]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set chains [lsort -integer -index [expr {$axis + 2}] $chains]
  set first [lrange $chains 0 [expr {[llength $chains] / 2 - 1}]]
  set second [lrange $chains [expr {[llength $chains] / 2}] end]
  set count 0
  foreach chain $first { incr count [lindex $chain 1] }
  set members [lsort -integer -index $axis $members]
  return [concat [share_out [lrange $members 0 $count-1] $first] [share_out [lrange $members $count end] $second]]
}

# A segment runs from its port to its tile pin. It starts as a nearest-neighbour walk back from the
# pin and is then shortened by reversing any stretch whose two end wires cross.
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc segment {members port pin} {
  set path [list $pin]
  while {[llength $members]} {
    set nearest 0
    set best -1
    set index 0
    foreach member $members {
      set length [distance $member [lindex $path end]]
      if {$best < 0 || $length < $best} {
        set best $length
        set nearest $index
      }
      incr index
    }
    lappend path [lindex $members $nearest]
    set members [lreplace $members $nearest $nearest]
  }
  lappend path $port
  set path [lreverse $path]

  set last [expr {[llength $path] - 2}]
  set shorter 1
  while {$shorter} {
    set shorter 0
    for {set first 1} {$first < $last} {incr first} {
      for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
        set before [lindex $path $first-1]
        set after [lindex $path $second+1]
        set gain [expr {[distance $before [lindex $path $first]] + [distance [lindex $path $second] $after] -
                        [distance $before [lindex $path $second]] - [distance [lindex $path $first] $after]}]
        if {$gain > 0} {
          set path [lreplace $path $first $second {*}[lreverse [lrange $path $first $second]]]
          set shorter 1
        }
      }
    }
  }
  return [lmap member [lrange $path 1 end-1] { lindex $member 2 }]
}

# A synchronizer's first stage may feed only its second, and a tile's scan_in pin counts as a load
# even in functional mode, so such a flop never ends a segment. It changes places with the nearest
# flop before it that is not one.
proc first_stage {item} {
  if {[catch {$item getName} name]} { set name $item }
  return [string match *_sync.meta* $name]
}
proc clear_end {head} {
  set last [expr {[llength $head] - 1}]
  if {$last < 0 || ![first_stage [lindex $head $last]]} { return $head }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $head $index]]} {
      set end [lindex $head $last]
      set head [lreplace $head $last $last [lindex $head $index]]
      return [lreplace $head $index $index $end]
    }
  }
  error "A segment holds only synchronizer first stages"
}

dict for {phase groups} $flops {
  lassign $groups members heads
  set phase_chains [lmap {chain head} $heads { list $chain $head {*}[dict get $chains $chain location] }]
  foreach {chain group} [share_out $members $phase_chains] {
    set head [segment $group [dict get $chains $chain port] [dict get $chains $chain location]]
    dict set chains $chain head [clear_end $head]
  }
}

# STITCHING
# The tile pin leaves the port net, and the placement buffers between them go, since they were
# sized for a wire that no longer exists. Repair buffers the new wires. The port's own buffer, placed
# under its pin before global placement, stays, and the chain starts behind it.
foreach chain [lsort -integer [dict keys $chains]] {
  set pin [dict get $chains $chain pin]
  set net [$pin getNet]
  $pin disconnect
  while {[llength [$net getBTerms]] == 0} {
    set buffer [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "scan_in\[$chain\] reaches its tile through more than buffers"
    }
    set input [[$buffer findITerm A] getNet]
    if {[llength [$input getBTerms]] && [llength [$input getITerms]] == 1} break
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads != 0} {
    error "scan_in\[$chain\] drives more than its tile chain"
  }
  if {[llength [$net getBTerms]]} {
    error "scan_in\[$chain\] has no port buffer"
  }

  foreach flop [dict get $chains $chain head] {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_QN"]
      [$flop findITerm QN] connect $net
    }
  }
  $pin connect $net
}

# Every top scan flop must now be on a chain
set open {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} {
  error "[llength $open] scan flops are on no chain, first [lindex $open 0]"
}

# SCAN ENABLE TREE
# With the scan flops the enable reaches about 2,000 pins, which the placer's repair buffers as one
# long chain from flop group to flop group. Those buffers go, and a tree is built by location: the
# pins are cut into groups of at most 16 along the wider side, each group gets a buffer at its
# centre, and the buffers are grouped the same way up to a single root.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads {}
set old_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend enable_loads [list {*}[center [$iterm getBBox]] $iterm]
    }
  }
}
foreach load $enable_loads {
  set iterm [lindex $load 2]
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
foreach buffer $old_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc groups_of {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set members [lsort -integer -index $axis $members]
  set half [expr {[llength $members] / 2}]
  return [concat [groups_of [lrange $members 0 $half-1] $limit] [groups_of [lrange $members $half end] $limit]]
}

set level 0
set loads $enable_loads
set enable_buffers 0
while {[llength $loads] > 1} {
  set cell [expr {$level == 0 ? "BUFx4f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
  set next {}
  set index 0
  foreach group [groups_of $loads 16] {
    set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 0 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $output
    foreach member $group {
      [lindex $member 2] disconnect
      [lindex $member 2] connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr enable_buffers
  }
  set loads $next
  incr level
}
puts "Scan enable: [llength $old_buffers] placement buffers removed, $enable_buffers buffers in $level levels to [llength $enable_loads] pins"

# REPORT
# Lengths are traced again from the ports in the stitched netlist
set all_flops 0
set phase_flops {0 0 1 0 2 0 3 0}
set phase_heads {0 0 1 0 2 0 3 0}
set lengths {}
set lines [list "Scan chains of rs_cluster from [file tail $stage_input], tile chains from $tile_database" ""]
lappend lines [format "%-6s %-6s %-6s %-14s %-12s %-6s" chain phase head "tile chain" "tile length" total]
foreach chain [lsort -integer [dict keys $chains]] {
  dict with chains $chain {
    lassign [follow_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]] traced kind end
    if {$kind ne "pin" || $end ne $pin} {
      error "scan_in\[$chain\] does not reach $tile/scan_in\[$tile_chain\]"
    }
    set total [expr {[llength $traced] + $tile_length}]
    lappend lines [format "%-6d %-6d %-6d %-14s %-12d %-6d" $chain $phase [llength $traced] \
                     $tile/$tile_chain $tile_length $total]
    dict incr phase_flops $phase $total
    dict incr phase_heads $phase [llength $traced]
    incr all_flops $total
    lappend lengths $total
  }
}

set failures {}
lappend lines "" [format "%-6s %-6s %-6s %-6s %-6s" phase top tiles flops share]
dict for {phase count} $phase_flops {
  set share [expr {100.0 * $count / $all_flops}]
  set top [dict get $phase_heads $phase]
  lappend lines [format "%-6d %-6d %-6d %-6d %.1f%%" $phase $top [expr {$count - $top}] $count $share]
  if {$share > 27.0} {
    lappend failures [format "phase %d clocks %.1f%% of the scan flops, over the limit of 27%%" $phase $share]
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
lappend lines "" "scan flops $all_flops in [llength $lengths] chains, each ending in its tile chain"
lappend lines [format "chains from %d to %d flops, %.1f%% apart (limit 10%%)" $shortest $longest $spread]
if {$longest > 1.1 * $shortest} {
  lappend failures [format "chains from %d to %d flops are more than 10%% apart" $shortest $longest]
}
foreach failure $failures { lappend lines "FAIL $failure" }

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} {
  error [join $failures "; "]
}

global_connect

write_db $stage_output
