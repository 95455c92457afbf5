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
#   is a tree buffer.
# The spread in each group that these moves leave is taken up by the repair stage's clock swaps
# (flow/cluster/eco.tcl). Both corners are loaded, so a slew is the slow corner's.
source flow/cluster/load.tcl
source flow/cluster/eco_common.tcl
set_thread_count $::env(CLUSTER_ECO_THREADS)
set ::clock_tree_built 1
set build $::env(CLUSTER_BUILD)
load_stage $build/detail_route.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
# scan_en is held low, as in the repair stage's first session (flow/cluster/eco.tcl says why)
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set reports $build/reports
set start [clock seconds]
file delete $reports/eco.txt
report_line "CLOCK TREE ON THE ROUTED WIRES (flow/cluster/eco_tree.tcl)"

set snapshot [extracted_snapshot $build/eco_tree_before.spef]
figures "before"
source flow/cluster/clock_groups.tcl
set file [open $reports/eco.txt a]
report_clock_groups $file "clock before the tree session"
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
  if {$distance <= [ord::microns_to_dbu 10.0]} continue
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
report_line "Tree session: $repeaters repeaters, $moved leaf drivers moved"

# COMMIT
# The new and moved cells legalized, their nets listed to route, every other wire put back
eco_commit $snapshot {} 1
report_line "Run time of the tree session: [expr {[clock seconds] - $start}] s"
