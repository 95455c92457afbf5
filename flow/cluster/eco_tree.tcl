# CLOCK TREE ON THE ROUTED WIRES
# The first session of the repair stage mends what the routed wires show in the top's clock tree
# and that threshold swaps cannot mend, since it takes a new cell or a moved one; its nets are then
# routed among the frozen wires (eco_route.tcl), and the later sessions start from that route.
# The detailed route has, at SS, one clock-tree pin over the kit's 320 ps pin limit, wire24597/A at
# 359.6 ps, the far end of a 194 um net (285 um of wire, 174 um of it on M4) that a BUFx16f drives
# to three leaf buffers and to wire24597, 143 um away; and result-bus registers over sign-off's
# 60 ps of clock slew at TT, on leaves whose driver stands 24 to 43 um from the middle of its
# registers, the place that the tree builder chose for the leaf before the tree stage's leaf spread
# cut it into runs (flow/cluster/cts.tcl).
# - A tree net with an input over 250 ps of slew at SS gets a repeater, a copy of its driver at
#   the middle of the driver and the farthest input, driving the inputs that lie beyond half that
#   distance.
# - A leaf, a buffer that drives registers alone (the tree builder's dummy loads, clkload*, aside),
#   with a register over 50 ps of clock slew at SS and its driver more than 10 um from the
#   registers' middle, has its driver and dummy loads moved to that middle, and with them the
#   buffers in front of the driver that each drive one input (the tree stage's leaf-balance delay
#   buffers, BUFx4), so that the wire that the move adds lies on the net above them, whose driver
#   is a tree buffer. Where the driver stands within 10 um of that middle already, it takes the
#   next drive strength of its family instead (legalized and routed with the moves).
# The stage runs this session twice, each time followed by a route of its changes: first
# (CLUSTER_ECO_TREE_PASS = moves) the repeaters and moves above; then (delays), on the wires that
# the first route left, the leaf-balance delay buffers that now make a leaf late (below). The spread
# in each group that is left is taken up by the repair stage's clock swaps (flow/cluster/eco.tcl).
# Both corners are loaded, so a slew is the slow corner's.
source flow/cluster/load.tcl
source flow/cluster/eco_common.tcl
set_thread_count $::env(CLUSTER_ECO_THREADS)
set ::clock_tree_built 1
set build $::env(CLUSTER_BUILD)
set pass $::env(CLUSTER_ECO_TREE_PASS)
if {$pass ni {moves delays}} {
  error "CLUSTER_ECO_TREE_PASS is $pass, not moves or delays"
}
load_stage [expr {$pass eq "moves" ? "$build/eco_start.odb" : "$build/eco_tree.odb"}]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
# scan_en is held low, as in the repair stage's first session (flow/cluster/eco.tcl says why)
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set reports $build/reports
set start [clock seconds]
report_line "CLOCK TREE ON THE ROUTED WIRES (flow/cluster/eco_tree.tcl, $pass)"

set snapshot [extracted_snapshot $build/eco_tree_${pass}_before.spef]
figures "before"
source flow/cluster/clock_groups.tcl
set file [open $reports/eco.txt a]
report_clock_groups $file "clock before the tree session ($pass)"
close $file
global_route -start_incremental -allow_congestion

# The clock nets that a buffer drives, with their driver and their inputs
proc buffered_clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} continue
    set inputs [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs]} {
      lappend nets [list $net [$output getInst] $inputs]
    }
  }
  return $nets
}
proc input_slew {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return 0.0 }
  set slew [get_property $pin slew_max_rise]
  expr {[string is double -strict $slew] ? $slew : 0.0}
}
proc manhattan {a_x a_y b_x b_y} {
  expr {abs($a_x - $b_x) + abs($a_y - $b_y)}
}

if {$pass eq "moves"} {
  # REPEATERS
  set nets [buffered_clock_nets]
  set repeaters 0
  foreach row $nets {
    lassign $row net driver inputs
    set worst 0.0
    foreach iterm $inputs { set worst [expr {max($worst, [input_slew $iterm])}] }
    if {$worst <= 250.0} continue
    lassign [$driver getLocation] driver_x driver_y
    set farthest 0
    foreach iterm $inputs {
      lassign [[$iterm getInst] getLocation] x y
      set distance [manhattan $x $y $driver_x $driver_y]
      if {$distance > $farthest} {
        set farthest $distance
        set far_x $x
        set far_y $y
      }
    }
    set far_inputs [lmap iterm $inputs {
      lassign [[$iterm getInst] getLocation] x y
      expr {[manhattan $x $y $driver_x $driver_y] > $farthest / 2 ? $iterm : [continue]}
    }]
    set name [$net getName]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -net $name \
      -load_pins [lmap iterm $far_inputs {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -buffer_name clock_repeater_ -net_name clock_repeater_net_ \
      -location [list [ord::dbu_to_microns [expr {($driver_x + $far_x) / 2}]] [ord::dbu_to_microns [expr {($driver_y + $far_y) / 2}]]]
    set repeater_net [[lindex $far_inputs 0] getNet]
    $repeater_net setSigType CLOCK
    report_line [format "Repeater %s on %s (%s): %.1f ps at SS at worst, %d of %d inputs beyond %.1f um" \
      [[[$repeater_net getFirstOutput] getInst] getName] $name [[$driver getMaster] getName] $worst [llength $far_inputs] [llength $inputs] [ord::dbu_to_microns [expr {$farthest / 2}]]]
    incr repeaters
  }

  # LEAF DRIVERS
  set moved 0
  set resized 0
  foreach row [buffered_clock_nets] {
    lassign $row net driver inputs
    set registers {}
    set dummies {}
    set other 0
    foreach iterm $inputs {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      } else {
        incr other
      }
    }
    if {$other || [llength $registers] < 2} continue
    set worst 0.0
    foreach iterm $registers { set worst [expr {max($worst, [input_slew $iterm])}] }
    if {$worst <= 50.0} continue
    set x 0
    set y 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    lassign [$driver getLocation] driver_x driver_y
    set distance [manhattan $x $y $driver_x $driver_y]
    if {$distance <= [ord::microns_to_dbu 10.0]} {
      # A driver already at its registers' middle takes the next drive strength of its family
      # instead, where one is left (C44: dispatch lane 4's leaf at 58.8 ps at SS, its driver
      # within 10 um; C48: 71.3 ps at TT on that lane's registers in sign-off)
      set stronger [stronger_master [$driver getMaster]]
      if {[$driver isDoNotTouch] || $stronger eq "NULL"} {
        report_line [format "Leaf %s left: its driver %s (%s) stands %.1f um from its registers' middle, %.1f ps at SS at worst, and is held or has no stronger cell" \
          [$net getName] [$driver getName] [[$driver getMaster] getName] [ord::dbu_to_microns $distance] $worst]
        continue
      }
      report_line [format "Leaf driver %s (%s) made %s, %.1f um from the middle of its %d registers, %.1f ps at SS at worst" \
        [$driver getName] [[$driver getMaster] getName] [$stronger getName] [ord::dbu_to_microns $distance] [llength $registers] $worst]
      $driver swapMaster $stronger
      incr resized
      continue
    }
    if {[$driver isDoNotTouch]} {
      report_line "Leaf [$net getName] left: its driver [$driver getName] is held"
      continue
    }
    # The buffers in front of the driver that each drive it alone, or the one above, move with it
    set chain {}
    set input [[$driver findITerm A] getNet]
    while {1} {
      set output [$input getFirstOutput]
      if {$output eq "NULL"} break
      set above [$output getInst]
      if {![string match BUF* [[$above getMaster] getName]] || [$above isDoNotTouch]
          || [llength [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] != 1} break
      lappend chain $above
      set input [[$above findITerm A] getNet]
    }
    foreach inst [concat [list $driver] $chain $dummies] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    report_line [format "Leaf driver %s (%s) moved %.1f um to the middle of its %d registers, %.1f ps at SS at worst, with %d buffers in front of it" \
      [$driver getName] [[$driver getMaster] getName] [ord::dbu_to_microns $distance] [llength $registers] $worst [llength $chain]]
    incr moved
  }
  report_line "Tree session: $repeaters repeaters, $moved leaf drivers moved, $resized made stronger"
}

# DELAY BUFFERS AFTER THE ROUTE
# The tree stage balanced its leaves on estimated wires with a delay buffer (a BUFx4) in front of
# some leaf drivers. On the routed wires, and after the moves above, some of those leaves are late:
# on C46's first tree route the registers of result bus 2's clkbuf_3_7_0 leaf, behind the delay
# buffer clock_branch_leaf_top_1_8_24669, came up to 47.3 ps after top_1's mean at SS, and threshold
# swaps took 25.9 ps off a path then in SLVT up to the bus's split, so that the leaf set top_1's
# spread (35.6 ps on C46's final layout). A delay buffer that drives one leaf driver alone and stands within 5 um of it (so that
# the wire above stays as it is) is taken out, its input net joined to the leaf driver, where the
# leaf's earliest register arrives more than half the buffer's delay after its group's mean at SS,
# or where the leaf holds one of its group's latest registers (within half the buffer's delay of
# the group's latest) and its earliest register would still come no earlier than the group's
# earliest. The second rule is for a group whose earliest registers the repair stage may not slow
# (a launch into the tiles): in C47 top_2's earliest register, dispatch lane 4's lane_select[6],
# was held, and result bus 4's late leaves kept their delay buffers, since their earliest registers
# lay near the group's mean; top_2 then spread over 36.8 ps. It is left in where the registers' data pins would keep less than 10 ps of setup slack at SS
# once their clock comes the buffer's delay earlier, or their outputs would miss hold at FF. In
# C47 the pass allowed a hold miss of 20 ps, for the repair stage's hold sessions to mend: hold at
# FF after the group swaps read -18.4 ps (C46: -9.0 ps), and sign-off then read -1.1 ps (C46:
# +2.1 ps); the pass now makes no hold miss. The synchronizers' branches are left alone.
proc group_of {iterm} {
  set mux [clock_mux_of $iterm]
  expr {[string match top_* $mux] ? $mux : ""}
}
proc pin_of {iterm} {
  get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
if {$pass eq "delays"} {
  # Each group's mean at SS over its registers, the synchronizer flops left out as eco.tcl does
  set totals [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[regexp {_sync\.(meta|q)(\$|$)} [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set group [group_of $clock]
    if {$group eq ""} continue
    dict lappend totals $group [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  set means [dict create]
  set lows [dict create]
  set highs [dict create]
  dict for {group values} $totals {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set lows $group [tcl::mathfunc::min {*}$values]
    dict set highs $group [tcl::mathfunc::max {*}$values]
  }
  set removals {}
  foreach row [buffered_clock_nets] {
    lassign $row net driver inputs
    set registers {}
    set other 0
    foreach iterm $inputs {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match clkload* [$inst getName]]} continue
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend registers $iterm
      } else {
        incr other
      }
    }
    if {$other || ![llength $registers]} continue
    # The synchronizers' own branches and their delays are left as the tree stage built them
    if {[llength [lmap iterm $registers {expr {[regexp {_sync\.(meta|q)(\$|$)} [[$iterm getInst] getName]] ? $iterm : [continue]}}]]} continue
    set group [group_of [lindex $registers 0]]
    if {$group eq ""} continue
    set above_net [[$driver findITerm A] getNet]
    set output [$above_net getFirstOutput]
    if {$output eq "NULL"} continue
    set delay_buffer [$output getInst]
    if {![string match BUF* [[$delay_buffer getMaster] getName]] || [$delay_buffer isDoNotTouch]
        || [llength [lmap iterm [$above_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] != 1} continue
    lassign [$delay_buffer getLocation] buffer_x buffer_y
    lassign [$driver getLocation] driver_x driver_y
    if {[manhattan $buffer_x $buffer_y $driver_x $driver_y] > [ord::microns_to_dbu 5.0]} continue
    set buffer_in [pin_of [$delay_buffer findITerm A]]
    set buffer_out [pin_of $output]
    set delay [expr {[get_property $buffer_out arrival_max_rise] - [get_property $buffer_in arrival_max_rise]}]
    set delay_ff [expr {[get_property $buffer_out arrival_min_rise] - [get_property $buffer_in arrival_min_rise]}]
    set leaf_arrivals [lmap iterm $registers {get_property [pin_of $iterm] arrival_max_rise}]
    set earliest [tcl::mathfunc::min {*}$leaf_arrivals]
    set latest [tcl::mathfunc::max {*}$leaf_arrivals]
    set offset [expr {$earliest - [dict get $means $group]}]
    set late_tail [expr {$latest > [dict get $highs $group] - $delay / 2 && $earliest - $delay >= [dict get $lows $group]}]
    if {$offset <= $delay / 2 && !$late_tail} continue
    set rule [expr {$offset > $delay / 2 ? "late leaf" : "group's latest, earliest kept"}]
    set setup 1e9
    set hold 1e9
    foreach iterm $registers {
      set inst [$iterm getInst]
      foreach data [$inst getITerms] {
        set pin [pin_of $data]
        if {$pin eq "" || [$data getSigType] in {POWER GROUND CLOCK}} continue
        if {[$data isOutputSignal]} {
          set slack [get_property $pin slack_min]
          if {[string is double -strict $slack]} { set hold [expr {min($hold, $slack)}] }
        } elseif {[[$data getMTerm] getName] eq "D"} {
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
        }
      }
    }
    if {$setup - $delay < 10.0 || $hold - $delay_ff < 0.0} {
      report_line [format "Delay buffer %s left in front of %s (%s, %+.1f ps from its mean at SS): %.1f ps of setup slack at SS, %.1f ps of hold at FF, for %.1f and %.1f ps of buffer delay" \
        [$delay_buffer getName] [$driver getName] $group $offset $setup $hold $delay $delay_ff]
      continue
    }
    lappend removals [list $delay_buffer $driver $above_net]
    report_line [format "Delay buffer %s (%s) taken out in front of %s (%s): %d registers of %s from %+.1f ps of their mean at SS, latest %.1f ps against the group's %.1f ps, %.1f ps of buffer delay at SS and %.1f ps at FF, setup slack %.1f ps, hold slack %.1f ps" \
      [$delay_buffer getName] [[$delay_buffer getMaster] getName] [$driver getName] $rule [llength $registers] $group $offset \
      $latest [dict get $highs $group] $delay $delay_ff $setup $hold]
  }
  foreach removal $removals {
    lassign $removal delay_buffer driver above_net
    set input_net [[$delay_buffer findITerm A] getNet]
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $above_net
    [$driver findITerm A] connect $input_net
  }
  report_line "Tree session: [llength $removals] delay buffers taken out"
}

# COMMIT
# The new and moved cells legalized, their nets listed to route, every other wire put back
eco_commit $snapshot {} 1
report_line "Run time of the tree session: [expr {[clock seconds] - $start}] s"
