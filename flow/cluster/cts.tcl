source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/detail_place.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
set block [ord::get_db_block]
set reports $::env(CLUSTER_BUILD)/reports
file mkdir $reports

# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um, where the tree's M5 has 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK MUXES
# A tile's clock mux drives one pin and gets no tree of its own, so it is moved to the spine beside
# that pin, where the tree reaches it. The top's muxes go to the middle of their registers.
set spine_bottom [[[$block findInst u_tile_4] getBBox] yMax]
set spine_top [[[$block findInst u_tile_0] getBBox] yMin]
set keep_out [ord::microns_to_dbu 1.8]
foreach inst [$block getInsts] {
  if {![regexp {u_clock_mux_(\w+)\.u_mux$} [$inst getName] -> mux]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[regexp {^tile_(\d)_([ab])$} $mux -> tile side]} {
    set pin [[$block findInst u_tile_$tile] findITerm clk_$side]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$tile < 4 ? $spine_top - $keep_out : $spine_bottom + $keep_out}]
  } else {
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# PHASE GATES
# The tree builder clones a clock gate whose loads lie far apart, and the shift constraints define
# each phase at its gate's GCLK only. Clones of the phase gates (run C15) left two top groups and
# four tiles on core_clk in shift mode, and the shift pass of hold repair put about 1,700 buffers on
# paths that no phase pair has. The builder leaves a driver with a fixed place alone.
# Each gate first moves to the middle of the clock muxes that it drives: left where the placer put
# it, beside the phase counter, shift_clk_3's gate drove a wire to its tree's root that reached
# 347 ps of slew at SS on the routed top of run C32 (limit 320).
foreach phase {0 1 2 3} {
  set gate [$block findInst u_shift_clocks.u_shift_gate_$phase.u_icg]
  set x 0
  set y 0
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr loads
  }
  if {!$loads} {
    error "Phase gate $phase drives nothing"
  }
  $gate setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach phase {0 1 2 3} {
  [$block findInst u_shift_clocks.u_shift_gate_$phase.u_icg] setPlacementStatus FIRM
}

# TREE
# core_clk runs through the clock muxes to the sixteen tile clock pins and the four top groups,
# fabric_clk through its own mux to the AHB slave. Counting the delay below each clock gate (the
# builder's default) spread the top's groups by up to 271 ps, against 171 ps without it. A tile
# clock pin is one buffer input of the tile's own tree, whose insertion delay is added below.
# Leaf clusters hold at most 10 registers within 25 um. Clustered by the buffer's capacitance
# alone (runs up to C32), the result buses' registers, each bus's 73 strung along 220 um of the
# spine's south side, gave 61 clock pins up to 78.3 ps of slew at TT on the routed top, where
# sign-off allows 60.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 \
  -no_insertion_delay -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/cluster/clock_groups.tcl

# PHASE COUNTER
# The phase counter's flops and the four phase gates hang on a tree net that runs on to the clock
# muxes beside the tiles, and saw a 244 ps clock slew at TT on the routed top (run C27). They get a
# buffer of their own beside them.
set phase_loads [dict create]
foreach pin [concat [get_pins {u_shift_clocks.phase_count*/CLK}] [get_pins {u_shift_clocks.u_shift_gate_*.u_icg/CLK}]] {
  dict lappend phase_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
if {[dict size $phase_loads] == 0} {
  error "No phase counter or phase gate clock pins found"
}
# The flops and the gates each get their own buffer: the gates stand at the middle of their clock
# muxes, and with one buffer for both the phase counter's flops saw 94 ps of clock slew at TT on the
# routed top of run C35, on a net 119 um wide (limit 60 ps).
set phase_split [dict create]
dict for {net pins} $phase_loads {
  foreach pin $pins {
    set kind [expr {[string match *u_icg* [get_full_name $pin]] ? "gates" : "flops"}]
    dict lappend phase_split [list $net $kind] $pin
  }
}
dict for {key pins} $phase_split {
  set net [lindex $key 0]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins \
    -buffer_name clock_phase_ -net_name clock_phase_net_ \
    -location [list [ord::dbu_to_microns [expr {round($x / [llength $pins])}]] \
                    [ord::dbu_to_microns [expr {round($y / [llength $pins])}]]]
  puts "Phase counter buffer on $net for the [lindex $key 1]: [llength $pins] clock pins"
}

# LEAF SPREAD
# The builder's leaf clusters do not always keep to their 25 um: on the routed top of run C35 two
# top_3 leaves spread over 117 and 139 um (146.5 ps of clock slew at TT, sign-off allows 60), and
# the result buses' gated leaves had their BUFx12f at one end of a 50 to 56 um row of registers
# (60 to 69 ps). A leaf of registers over 45 um is cut into runs of at most 25 um and 10 registers
# along its longer side, each driven by the leaf's driver or by a copy of it. The branch balance
# below then counts each run as a leaf of its own.
set spread_count 0
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc spread_leaf {net {driver_master ""}} {
  global block spread_count
  set output [$net getFirstOutput]
  if {$output eq "NULL"} { return none }
  set driver [$output getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} { return none }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]
        || [[$iterm getMTerm] getName] ne "CLK"} {
      return none
    }
    lappend loads $iterm
  }
  if {[llength $loads] < 2} { return none }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {max($dx, $dy)}]
  set result none
  if {$driver_master ne "" && $span > [ord::microns_to_dbu 30.0]} {
    $driver swapMaster [[ord::get_db] findMaster $driver_master]
    set result upsized
  }
  if {$span <= [ord::microns_to_dbu 45.0]} { return $result }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $loads {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set runs {}
  set run {}
  set start 0
  foreach row $sorted {
    lassign $row position iterm
    if {[llength $run] && ($position - $start > [ord::microns_to_dbu 25.0] || [llength $run] >= 10)} {
      lappend runs $run
      set run {}
    }
    if {![llength $run]} { set start $position }
    lappend run $iterm
  }
  lappend runs $run
  # The run nearest the driver keeps it where it stands; each further run gets a copy of the driver
  # on the same input net at its middle, so that no run is clocked through one more buffer than the
  # rest of its branch and no driver moves away from the net above it. (With a buffer below the
  # driver for each run the first tree of run C38 read 42.6 to 49.9 ps of skew in top_0 to top_2
  # at SS, against 19.0 to 22.3 ps without the spread; with every leaf driver over 30 um moved to
  # the middle of its registers the second read 64 to 81 ps on the global route's wires.)
  lassign [$driver getLocation] driver_x driver_y
  set nearest 0
  set best -1
  set index 0
  foreach run $runs {
    lassign [centroid [lmap iterm $run {$iterm getInst}]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set input [[$driver findITerm A] getNet]
  foreach run [lreplace $runs $nearest $nearest] {
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_spread_$spread_count]
    $buffer setLocation {*}[centroid [lmap iterm $run {$iterm getInst}]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set run_net [odb::dbNet_create $block clock_spread_net_$spread_count]
    $run_net setSigType CLOCK
    [$buffer findITerm Y] connect $run_net
    foreach iterm $run {
      $iterm disconnect
      $iterm connect $run_net
    }
    incr spread_count
  }
  return "split into [llength $runs]"
}
set spread_split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet|clock)_} [$net getName]]} continue
  set result [spread_leaf $net]
  if {$result eq "none"} continue
  puts "Leaf spread on [$net getName]: $result"
  incr spread_split
}
puts "Leaf spread: $spread_split leaves split, $spread_count driver copies"
global_connect
detailed_placement
estimate_parasitics -placement

# BRANCH BALANCE
# Inside each top group the tree builder leaves its branches apart. In run C28 the result buses'
# gated flops came about 50 ps ahead of the lanes', and the 18 flops behind no clock gate about
# 200 ps ahead, which a delay chain sized at 25 ps a buffer then overshot by up to 70 ps. Each
# early branch gets BUFx4 delay buffers, in front of its clock gate or, for the ungated flops, net by
# net in front of their clock pins, until its mean meets the mean of the group's gated flops (of the
# whole group in top_3, which has no clock gate). The count is set from the gap at 25 ps a buffer,
# then corrected once from the delay that the branch's buffers were measured to add.
proc clock_gate_of {iterm} {
  while {1} {
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} { return "" }
    set driver [$output getInst]
    if {[string match *u_clock_mux_* [$driver getName]]} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { return "" }
  }
}
proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# DETOURS
# The ungated leaves of top_3 whose path from the clock mux runs more than twice their straight
# distance plus 50 um. They leave the tree for branches of their own (DIRECT BRANCHES below), so the
# branch balance leaves them out.
set top3_mux [$block findInst u_shift_clocks.u_clock_mux_top_3.u_mux]
lassign [$top3_mux getLocation] top3_x top3_y
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {u_issue_disable_sync} [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {[clock_mux_of $clock] ne "top_3" || [clock_gate_of $clock] ne ""} continue
  dict lappend leaves [[$clock getNet] getName] $inst
}
set detours_found {}
set detour_flops [dict create]
dict for {leaf flops} $leaves {
  set driver [[[$block findNet $leaf] getFirstOutput] getInst]
  if {$driver eq $top3_mux} continue
  lassign [$driver getLocation] leaf_x leaf_y
  set path 0
  set inst $driver
  while {1} {
    lassign [$inst getLocation] x y
    set upper [[[$inst findITerm A] getNet] getFirstOutput]
    if {$upper eq "NULL"} { error "No driver above [$inst getName]" }
    set upper [$upper getInst]
    lassign [$upper getLocation] upper_x upper_y
    set path [expr {$path + abs($x - $upper_x) + abs($y - $upper_y)}]
    if {$upper eq $top3_mux} break
    if {![string match BUF* [[$upper getMaster] getName]]} {
      error "[$upper getName] above $leaf is not a buffer"
    }
    set inst $upper
  }
  set straight [expr {abs($leaf_x - $top3_x) + abs($leaf_y - $top3_y)}]
  if {$path <= 2 * $straight + [ord::microns_to_dbu 50.0]} continue
  lappend detours_found [list $leaf $flops $path $straight]
  foreach flop $flops {
    dict set detour_flops [$flop getName] 1
  }
}
puts "Detoured top_3 leaves: [llength $detours_found], [dict size $detour_flops] registers"

# Branches: each clock gate's flops, and the ungated flops of each leaf net
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set mux [clock_mux_of $clock]
  if {![string match top_* $mux]} continue
  if {[regexp {u_issue_disable_sync} [$inst getName]]} continue
  if {[dict exists $detour_flops [$inst getName]]} continue
  set gate [clock_gate_of $clock]
  if {$gate ne ""} {
    dict lappend branches $mux [list gate [$gate getName]] [$inst getName]/CLK
  } else {
    dict lappend branches $mux [list net [[$clock getNet] getName]] [$inst getName]/CLK
  }
}
proc branch_pins {group key} {
  set pins {}
  foreach {branch pin} [dict get $::branches $group] {
    if {$branch eq $key} { lappend pins [get_pins $pin] }
  }
  return $pins
}

# Delay buffers in front of a branch: the clock gate's CLK pin, or the flops' clock pins on one net
proc add_delay {group key count} {
  global block
  lassign $key kind name
  set added {}
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    if {$kind eq "gate"} {
      set inst [$block findInst $name]
      set loads [list [get_pins [$inst getName]/CLK]]
      lassign [$inst getLocation] x y
    } else {
      # In front of the leaf's own buffer when that buffer drives this branch alone (the builder's
      # dummy loads, clkload*, aside), so that a BUFx4 drives one input; on C34 the delay buffers
      # stood in front of the registers, each driving a whole leaf, and one such leaf of top_3
      # gave 261 ps of clock slew at TT in sign-off (limit 60) and its port-skew miss. Otherwise in
      # front of the registers, at their middle. The leaf is the registers' net as it is now: after
      # a buffer in front of the registers it is no longer the net that names the branch, and on
      # that net the clock gates left behind passed for the branch's loads in a first C34 tree,
      # which then delayed the gated registers of top_0 and top_2 by about 150 ps.
      set flops [lmap pin [branch_pins $group $key] {get_pins [get_full_name $pin]}]
      set leaf [[sta::sta_to_db_pin [lindex $flops 0]] getNet]
      set leaf_driver [$leaf getFirstOutput]
      set other_loads 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
        incr other_loads
      }
      incr other_loads -[llength $flops]
      if {$leaf_driver ne "NULL" && [string match BUF* [[[$leaf_driver getInst] getMaster] getName]]
          && $other_loads == 0} {
        set leaf_buffer [$leaf_driver getInst]
        set loads [list [get_pins [$leaf_buffer getName]/A]]
        lassign [$leaf_buffer getLocation] x y
      } else {
        set loads $flops
        set x 0
        set y 0
        foreach pin $flops {
          lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] flop_x flop_y
          incr x $flop_x
          incr y $flop_y
        }
        set x [expr {$x / [llength $flops]}]
        set y [expr {$y / [llength $flops]}]
      }
    }
    set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads \
      -buffer_name clock_branch_${group}_ -net_name clock_branch_${group}_net_ \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set driver [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    lappend added [[$driver getInst] getName]
  }
  return $added
}

# LEAF BALANCE
# The branch balance below moves each clock gate's registers as a whole, and inside a gate's branch
# the leaves still part: on the routed top of run C38 each result bus's registers stood up to 70 ps
# apart, and the late ones missed hold at FF by 13.0 ps on the result inputs, while top_3, whose
# leaves are balanced one by one, read 28.1 ps of skew. First, each leaf under a clock gate gets
# delay buffers in front of its own driver until its mean meets the latest leaf of the same gate,
# at most three, counted at 25 ps a buffer and corrected once from the delay that they added; the
# branch balance then brings the gates' branches and the ungated leaves together. (Balanced after
# the branch balance instead, to the latest gated leaf of each group, the gated leaves moved and
# left the ungated ones about 20 ps early: no gain in skew after the tree.)
set leaf_keys [dict create]
set gate_index [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set mux [clock_mux_of $clock]
  if {![string match top_* $mux]} continue
  if {[regexp {u_issue_disable_sync} [$inst getName]]} continue
  if {[dict exists $detour_flops [$inst getName]]} continue
  set gate [clock_gate_of $clock]
  if {$gate eq ""} continue
  if {![dict exists $gate_index [$gate getName]]} {
    dict set gate_index [$gate getName] [dict size $gate_index]
  }
  set group leaf_${mux}_[dict get $gate_index [$gate getName]]
  dict lappend branches $group [list net [[$clock getNet] getName]] [$inst getName]/CLK
  dict set leaf_keys $group 1
}
set leaf_buffers [dict create]
set leaf_targets [dict create]
set leaf_delays 0
foreach round {first correction} {
  estimate_parasitics -placement
  foreach group [dict keys $leaf_keys] {
    set keys {}
    foreach {branch pin} [dict get $branches $group] {
      if {$branch ni $keys} { lappend keys $branch }
    }
    if {$round eq "first"} {
      dict set leaf_targets $group [tcl::mathfunc::max {*}[lmap key $keys {mean_of [branch_pins $group $key]}]]
    }
    set target [dict get $leaf_targets $group]
    foreach key $keys {
      set mean [mean_of [branch_pins $group $key]]
      set step 25.0
      if {$round eq "correction"} {
        if {![dict exists $leaf_buffers $group $key]} continue
        lassign [dict get $leaf_buffers $group $key] before buffers
        set step [expr {max(15.0, ($mean - $before) / [llength $buffers])}]
      }
      set count [expr {int(round(($target - $mean) / $step))}]
      if {$round eq "first"} {
        set count [expr {min(3, max(0, $count))}]
      }
      if {$count > 0} {
        set added [add_delay $group $key $count]
        if {$round eq "first"} {
          dict set leaf_buffers $group $key [list $mean $added]
        }
        incr leaf_delays $count
      } elseif {$count < 0 && $round eq "correction"} {
        set count [expr {max($count, -[llength $buffers])}]
        remove_buffers {*}[get_cells [lrange $buffers 0 [expr {-$count - 1}]]]
        incr leaf_delays $count
      }
    }
  }
  detailed_placement
}
foreach group [dict keys $leaf_keys] {
  dict unset branches $group
}
puts "Leaf balance: $leaf_delays delay buffers under [dict size $leaf_keys] clock gates"

set branch_buffers [dict create]
set ungated_targets [dict create]
set delay_buffers 0
foreach round {first correction} {
  estimate_parasitics -placement
  foreach group [dict keys $branches] {
    set gated {}
    set keys {}
    foreach {branch pin} [dict get $branches $group] {
      if {[lindex $branch 0] eq "gate"} { lappend gated [get_pins $pin] }
      if {$branch ni $keys} { lappend keys $branch }
    }
    # A group without clock gates (top_3) brings its early leaves to its latest leaf, as measured in
    # the first round. Brought to the group's mean (runs up to C33's first tree), the leaves that
    # were late already stayed late: top_3 read 75.6 ps of skew after the tree, its west leaves 50 ps
    # after its east ones.
    if {[llength $gated]} {
      set target [mean_of $gated]
    } elseif {$round eq "first"} {
      set target [tcl::mathfunc::max {*}[lmap key $keys {mean_of [branch_pins $group $key]}]]
      dict set ungated_targets $group $target
    } else {
      set target [dict get $ungated_targets $group]
    }
    foreach key $keys {
      set mean [mean_of [branch_pins $group $key]]
      set gap [expr {$target - $mean}]
      set step 25.0
      if {$round eq "correction"} {
        if {![dict exists $branch_buffers $group $key]} continue
        lassign [dict get $branch_buffers $group $key] before buffers
        set step [expr {max(15.0, ($mean - $before) / [llength $buffers])}]
      }
      set count [expr {int(round($gap / $step))}]
      if {$round eq "first" && $count < 0} {
        set count 0
      }
      if {$count > 0} {
        set added [add_delay $group $key $count]
        if {$round eq "first"} {
          dict set branch_buffers $group $key [list $mean $added]
        }
        incr delay_buffers $count
      } elseif {$count < 0 && $round eq "correction"} {
        set count [expr {max($count, -[llength $buffers])}]
        set surplus [lrange $buffers 0 [expr {-$count - 1}]]
        remove_buffers {*}[get_cells $surplus]
        incr delay_buffers $count
      }
      if {$count != 0} {
        puts [format "Branch %s %s, %s round: %.1f ps against %.1f ps, %+d delay buffers" \
          $group [lindex $key 1] $round $mean $target $count]
      }
    }
  }
  detailed_placement
}
estimate_parasitics -placement

# TILE INSERTION DELAY
# Mean arrival at the tile's flops behind each clock pin, at SS and FF, from the routed tile
set tile_insertion [dict create]
foreach corner {SS FF} {
  set tree_report [open $::env(CLUSTER_TILE_TREE)_$corner.txt]
  foreach line [split [read $tree_report] \n] {
    if {[regexp {^(SS|FF) (clk_[ab]): \d+ flops, insertion delay mean ([\d.]+) ps} $line -> corner pin mean]} {
      dict set tile_insertion $corner $pin $mean
    }
  }
  close $tree_report
  foreach pin {clk_a clk_b} {
    if {![dict exists $tile_insertion $corner $pin]} {
      error "No $corner insertion delay for $pin in $::env(CLUSTER_TILE_TREE)_$corner.txt"
    }
  }
}

# Mean arrival at the registers behind each core_clk mux, tiles with their own insertion delay
proc group_means {corner} {
  global tile_insertion block
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach pin {clk_a clk_b} {
        set mux [clock_mux_of [$inst findITerm $pin]]
        set arrival [get_property [get_pins [$inst getName]/$pin] arrival_${side}_rise]
        dict lappend arrivals $mux [expr {$arrival + [dict get $tile_insertion $corner $pin]}]
      }
      continue
    }
    # Flops only: a clock gate's CLK pin lies early by design
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set mux [clock_mux_of $clock]
    if {$mux eq "port" || $mux eq "fabric"} continue
    dict lappend arrivals $mux [get_property [get_pins [$inst getName]/CLK] arrival_${side}_rise]
  }
  set means [dict create]
  dict for {mux values} $arrivals {
    dict set means $mux [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $means
}

# BALANCE
# Every core_clk group is brought to the latest group's mean at SS, by buffers after its clock mux,
# so that the shift phases get the same offsets. The tiles' own trees make their groups the late
# ones, so the top's groups are delayed and the tile pins are clocked earlier by the tile's
# insertion delay.
# One BUFx4 with a single load adds about 25 ps at SS. Each group gets its whole count in one pass
# against the first measurement, since a moving target makes the groups overtake each other, and
# one correction from the delay that its buffers were then measured to add.
set step 25.0
set means [group_means SS]
set latest [tcl::mathfunc::max {*}[lmap {mux figures} $means {lindex $figures 0}]]
set balance_buffers 0
proc balance_group {mux count} {
  global block
  set mux_inst [$block findInst u_shift_clocks.u_clock_mux_$mux.u_mux]
  lassign [$mux_inst getLocation] x y
  set added {}
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$mux_inst findITerm Y] getNet] getName] \
      -buffer_name clock_balance_${mux}_ -net_name clock_balance_${mux}_net_ \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach iterm [[[$mux_inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $mux_inst} { lappend added [[$iterm getInst] getName] }
    }
  }
  return $added
}
set balance_added [dict create]
dict for {mux figures} $means {
  set count [expr {int(round(($latest - [lindex $figures 0]) / $step))}]
  dict set balance_added $mux [list [lindex $figures 0] [balance_group $mux $count]]
  puts [format "Balance %s: mean %.1f ps at SS, %d buffers" $mux [lindex $figures 0] $count]
  incr balance_buffers $count
}
detailed_placement
estimate_parasitics -placement

# One correction, from the delay that each group's buffers were measured to add
dict for {mux figures} [group_means SS] {
  lassign [dict get $balance_added $mux] before buffers
  if {![llength $buffers]} continue
  set measured [expr {max(15.0, ([lindex $figures 0] - $before) / [llength $buffers])}]
  set count [expr {int(round(($latest - [lindex $figures 0]) / $measured))}]
  if {$count > 0} {
    balance_group $mux $count
  } elseif {$count < 0} {
    remove_buffers {*}[get_cells [lrange $buffers 0 [expr {-$count - 1}]]]
  }
  if {$count != 0} {
    puts [format "Balance %s corrected: mean %.1f ps at SS, %.1f ps a buffer, %+d buffers" \
      $mux [lindex $figures 0] $measured $count]
  }
  incr balance_buffers $count
}
detailed_placement
estimate_parasitics -placement

# DIRECT BRANCHES
# Registers of top_3 that the tree reaches only by a detour get a branch of their own from the
# clock mux's output, ahead of the balance buffers: a buffer at the mux, one every 60 um on the way,
# then delay buffers of about 25 ps each until they are clocked at the mean of the balanced groups.
# The issue_disable synchronizers sit beside their tiles, far from the rest of top_3, and its tree
# clocked the far ones 130 to 160 ps after the mean on the routed top (run C27), where the ports
# allow 62.5 ps; each pair gets such a branch. On C32 the dispatch router's credit counters, 15 um
# from the mux, hung on a leaf that the tree reached by way of x = 120 um, 230 um of buffered wire,
# and were clocked 86 ps after the mean (sign-off's port skew limit is 62.5 ps): every ungated leaf
# of top_3 whose path from the mux runs more than twice its straight distance plus 50 um gets a
# branch too.
set sync_mux [$block findInst u_shift_clocks.u_clock_mux_top_3.u_mux]
lassign [$sync_mux getLocation] mux_x mux_y
set sync_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# The branches hang from one BUFx8 at the mux, so that the mux drives one more input and not one for
# each branch. With the eight synchronizer branches and four detours on the mux's own output, the
# mux slowed and the rest of top_3 came 40 to 50 ps after the other groups (C33's second tree; C32
# read 28 ps with the synchronizers alone).
set hub [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clock_direct_hub]
$hub setLocation $mux_x $mux_y
$hub setPlacementStatus PLACED
[$hub findITerm A] connect [[$sync_mux findITerm Y] getNet]
set sync_root [odb::dbNet_create $block clock_direct_hub_net]
$sync_root setSigType CLOCK
[$hub findITerm Y] connect $sync_root
set sync_step [ord::microns_to_dbu 60.0]
set sync_ends [dict create]

# A chain of buffers from the mux to (x, y), with the flops moved onto its end. Tree buffers left
# without loads go, up to the first net that keeps one.
proc direct_branch {name flops x y} {
  global block sync_mux mux_x mux_y sync_root sync_master sync_step
  set stages [expr {max(1, int(ceil((abs($x - $mux_x) + abs($y - $mux_y)) / double($sync_step))))}]
  set net $sync_root
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $sync_master clock_${name}_$stage]
    $buffer setLocation [expr {$mux_x + ($x - $mux_x) * $stage / $stages}] \
      [expr {$mux_y + ($y - $mux_y) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_${name}_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach flop $flops {
    set clock [$flop findITerm CLK]
    set leaf [$clock getNet]
    $clock disconnect
    $clock connect $net
    while {[llength [$leaf getITerms]] == 1 && [$leaf getFirstOutput] ne "NULL"} {
      set leaf_buffer [[$leaf getFirstOutput] getInst]
      if {![string match BUF* [[$leaf_buffer getMaster] getName]]} break
      set input_net [[$leaf_buffer findITerm A] getNet]
      odb::dbInst_destroy $leaf_buffer
      odb::dbNet_destroy $leaf
      set leaf $input_net
    }
  }
  return $net
}

foreach tile {0 1 2 3 4 5 6 7} {
  set flops {}
  foreach stage {meta q} {
    set name "u_ahb_regs.gen_issue_disable\\\[$tile\\\].u_issue_disable_sync.${stage}\$_SDFF_PN0_"
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "No synchronizer flop $name"
    }
    lappend flops $flop
  }
  lassign [[lindex $flops 1] getLocation] x y
  set net [direct_branch sync_$tile $flops $x $y]
  dict set sync_ends sync_$tile [list $net [[lindex $flops 1] getName] $x $y]
}

# The detours found after the tree
set detour_count 0
foreach detour $detours_found {
  lassign $detour leaf flops path straight
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set net [direct_branch direct_$detour_count $flops $x $y]
  puts [format "Direct branch %d for %s: %d registers, tree path %.1f um against %.1f um straight" \
    $detour_count $leaf [llength $flops] [ord::dbu_to_microns $path] [ord::dbu_to_microns $straight]]
  dict set sync_ends direct_$detour_count [list $net [[lindex $flops 0] getName] $x $y]
  incr detour_count
}
global_connect
estimate_parasitics -placement

set sync_target 0.0
set sync_count 0
dict for {mux figures} [group_means SS] {
  set sync_target [expr {$sync_target + [lindex $figures 0] * [lindex $figures 3]}]
  incr sync_count [lindex $figures 3]
}
set sync_target [expr {$sync_target / $sync_count}]
set sync_delays 0
set sync_added [dict create]
foreach round {first correction} {
  dict for {branch end} $sync_ends {
    lassign $end net flop x y
    set arrival [get_property [get_pins $flop/CLK] arrival_max_rise]
    set step 25.0
    set buffers {}
    if {$round eq "correction"} {
      lassign [dict get $sync_added $branch] before buffers
      if {[llength $buffers]} {
        set step [expr {max(15.0, ($arrival - $before) / [llength $buffers])}]
      }
    }
    set count [expr {int(round(($sync_target - $arrival) / $step))}]
    set added {}
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set net [[[$block findInst $flop] findITerm CLK] getNet]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
        -buffer_name clock_${branch}_delay_ -net_name clock_${branch}_delay_net_ \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      lappend added [[[[[$block findInst $flop] findITerm CLK] getNet] getFirstOutput] getInst]
    }
    if {$count < 0 && $round eq "correction"} {
      remove_buffers {*}[get_cells [lmap inst [lrange $buffers 0 [expr {-$count - 1}]] {$inst getName}]]
    }
    if {$round eq "first"} {
      dict set sync_added $branch [list $arrival $added]
    }
    puts [format "Branch %s, %s round: %.1f ps at SS against the mean %.1f ps, %+d delay buffers" \
      $branch $round $arrival $sync_target $count]
    incr sync_delays $count
  }
  detailed_placement
  estimate_parasitics -placement
}

# The end of each direct branch: its last buffer, a BUFx4, drove a detour leaf of 10 registers over
# 68 um on the routed top of run C35 (71.6 ps of clock slew at TT), so over 30 um it becomes a
# BUFx12f, and over 45 um its registers are cut into runs as in LEAF SPREAD.
dict for {branch end} $sync_ends {
  set flop_net [[[$block findInst [lindex $end 1]] findITerm CLK] getNet]
  set result [spread_leaf $flop_net BUFx12f_ASAP7_75t_L]
  if {$result ne "none"} {
    puts "Direct branch $branch end: $result"
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# FABRIC BRANCH
# In shift mode the AHB slave's registers take shift_clk_3 through the fabric clock mux, as top_3's
# registers take it through theirs, and the scan chains hop between the two. Below its mux the fabric
# tree had two buffers where top_3 has its balance buffers and about five levels: on the routed top
# of run C35 the hop from u_acknowledge_sync.q into u_request_sync.q launched 198 ps ahead of its
# capture, 167 ps of it below the two muxes, and missed hold by 21.3 ps at FF in shift behind three
# hold buffers. In func mode fabric_clk is asynchronous to core_clk, its crossings are bounded
# without clock latency and its port budgets count from its mean arrival, so a later fabric tree
# costs nothing there. Buffers after the fabric mux bring the delay below it to top_3's, with one
# correction as in BALANCE.
proc below_mux {mux} {
  global block
  set at_mux [get_property [get_pins u_shift_clocks.u_clock_mux_$mux.u_mux/Y] arrival_max_rise]
  set values {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [clock_mux_of $clock] ne $mux} continue
    lappend values [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $at_mux}]
  }
  if {![llength $values]} {
    error "No registers behind the $mux clock mux"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set fabric_before [below_mux fabric]
set fabric_target [below_mux top_3]
set fabric_count [expr {max(0, int(round(($fabric_target - $fabric_before) / 25.0)))}]
set fabric_buffers [balance_group fabric $fabric_count]
detailed_placement
estimate_parasitics -placement
set fabric_after [below_mux fabric]
if {$fabric_count > 0} {
  set measured [expr {max(15.0, ($fabric_after - $fabric_before) / $fabric_count)}]
  set correction [expr {int(round(($fabric_target - $fabric_after) / $measured))}]
  if {$correction > 0} {
    balance_group fabric $correction
  } elseif {$correction < 0} {
    remove_buffers {*}[get_cells [lrange $fabric_buffers 0 [expr {min(-$correction, $fabric_count) - 1}]]]
  }
  incr fabric_count $correction
  detailed_placement
  estimate_parasitics -placement
}
set fabric_final [below_mux fabric]
puts [format "Fabric branch: %.1f ps below its mux, top_3 %.1f ps; %d buffers, %.1f ps after" \
  $fabric_before $fabric_target $fabric_count $fabric_final]

# INSERTION DELAY AND SKEW
set report [open $reports/cts_func.txt w]
foreach corner {SS FF} {
  dict for {mux figures} [group_means $corner] {
    lassign $figures mean low high count
    puts $report [format "%s %-10s %5d registers, mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
      $corner $mux $count $mean $low $high [expr {$high - $low}]]
  }
}
foreach pin [get_pins {u_tile_*/clk_a u_tile_*/clk_b}] {
  puts $report [format "tile pin %s at SS %.1f ps, slew %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
puts $report "Balance buffers: $balance_buffers, branch delay buffers: $delay_buffers"
puts $report "Leaf spread: $spread_split leaves split, $spread_count driver copies; leaf balance: $leaf_delays delay buffers"
puts $report [format "Fabric branch: %.1f ps below its mux against top_3's %.1f ps at SS, %d buffers" \
  $fabric_final $fabric_target $fabric_count]

# PORT BUDGETS
# The budgets count from the mean clock arrival, so the SDC is read again once the tree stands
set ::clock_tree_built 1
read_sdc constraints/rs_cluster_func.sdc
read_sdc constraints/rs_cluster_scan.sdc
estimate_parasitics -placement
puts $report [format "func after tree: setup at SS worst %.1f ps, hold at FF worst %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# REPAIR
# Setup at SS first with a margin for routing, then hold at FF with 10 ps for flat timing
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold repair may use the kit's delay cells, which the platform's *xp* pattern bars: HB4xp67 gives
# about 31 ps at FF in 0.10 um2, where BUFx2 gives 13 ps in 0.07 um2. With BUFx2 alone the hold
# buffers took 9.4% of the top's cell area after the hold stage (run C24), with them 5.7% (a probe
# from C24's placement). They are freed only here, so that no other repair picks a slow buffer.
# An HB4xp67 costs about four times at SS what it gives at FF, so hold repair keeps 30 ps of setup
# for the routed wires: without that margin, run C25 read -61.6 ps of setup after its global route,
# and with it -13.5 ps at the same hold-buffer share (a probe from C25's placement).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -setup_margin 30 -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts $report [format "func after repair: setup at SS worst %.1f ps, total %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "func after repair: hold at FF worst %.1f ps, total %.1f ps" \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
puts [exec cat $reports/cts_func.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt

write_db $::env(CLUSTER_BUILD)/cts.odb
