source flow/tile/load.tcl
load_stage $::env(TILE_BUILD)/detail_place.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
set block [ord::get_db_block]
set reports $::env(TILE_BUILD)/reports
file mkdir $reports

# CLOCK WIRES
# The tree is routed on M4 to M6. The platform estimates clock wires at 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREE
# Each of clk_a and clk_b gets its own tree, through its 28 clock gates, from an LVT BUFx12 root.
# The tree builder balances the gated branches against the free ones with delay buffers.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

source flow/tile/clock_port.tcl

# Mean late arrival at SS over the flops behind a clock port
proc mean_arrival {port} {
  set total 0.0
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $port} continue
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr flops
  }
  return [expr {$total / $flops}]
}

# TREE BALANCE
# The two trees are built apart, but in func mode both carry core_clk. The earlier tree gets
# buffers at its root until the means at SS part by no more than half a buffer, or change order.
# One buffer there moves a tree by about 22 ps, and a gap of -6.8 ps became +14.9 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gap [expr {[mean_arrival clk_b] - [mean_arrival clk_a]}]
puts [format "Before balance: clk_b mean minus clk_a mean %.1f ps" $gap]
set early [expr {$gap > 0 ? "clk_a" : "clk_b"}]
set balance_buffers 0
while {abs($gap) > 11.0 && $balance_buffers < 4} {
  set box [[lindex [[$block findBTerm $early] getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 1.5}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $early] getNet] getName] \
    -buffer_name ${early}_balance -net_name ${early}_balanced -location $location
  detailed_placement
  estimate_parasitics -placement
  incr balance_buffers
  set before $gap
  set gap [expr {[mean_arrival clk_b] - [mean_arrival clk_a]}]
  puts [format "Balance buffer %d on %s: clk_b mean minus clk_a mean %.1f ps" $balance_buffers $early $gap]
  if {$gap * $before < 0} break
}

# GATED BRANCH BALANCE
# The tree builder evens out the clock gates' branches with shared delay buffers of about 24 ps,
# which left the means of the flops behind the gates up to 40 ps apart. A delay buffer whose flops
# arrive more than 13 ps after the mean of all flops is removed, and a gate whose flops arrive
# more than 13 ps before it gets a BUFx4 in front, since each moves a branch by 22 to 27 ps.
proc flops_behind {net} {
  set flops {}

  # The tree's dummy loads drive no net
  if {$net eq "NULL"} { return $flops }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      lappend flops {*}[flops_behind [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend flops {*}[flops_behind [[$inst findITerm GCLK] getNet]]
    }
  }
  return $flops
}
proc mean_late {flops} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $flops]}]
}
set all_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend all_flops $inst }
}

set removed 0
foreach name [lmap cell [get_cells delaybuf_*] {get_full_name $cell}] {
  set flops [flops_behind [[[$block findInst $name] findITerm Y] getNet]]
  if {[llength $flops] == 0 || [mean_late $flops] - [mean_late $all_flops] <= 13.0} continue
  remove_buffers $name
  estimate_parasitics -placement
  incr removed
}

set delayed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set flops [flops_behind [[$gate findITerm GCLK] getNet]]
  if {[llength $flops] == 0 || [mean_late $flops] - [mean_late $all_flops] >= -13.0} continue
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$gate findITerm CLK] getNet] getName] \
    -load_pins [get_pins [$gate getName]/CLK] -buffer_name gate_delay -net_name gate_delayed
  estimate_parasitics -placement
  incr delayed
}
detailed_placement
estimate_parasitics -placement
puts "Gated branch balance: $removed delay buffers removed, $delayed gates delayed"

# PORT BUDGETS
# The budgets count from the mean clock arrival, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc constraints/rs_tile_func.sdc
read_sdc constraints/rs_tile_scan.sdc
estimate_parasitics -placement

# INSERTION DELAY AND SKEW
# Late arrival at the flops' clock pins at SS, early arrival at FF, for each clock port's tree
set arrivals [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set pin [get_pins [$inst getName]/CLK]
  dict lappend arrivals $port,SS [get_property $pin arrival_max_rise]
  dict lappend arrivals $port,FF [get_property $pin arrival_min_rise]
}
set tree [open $reports/cts_tree.txt w]
foreach corner {SS FF} {
  set all {}
  foreach port {clk_a clk_b} {
    set values [lsort -real [dict get $arrivals $port,$corner]]
    lappend all {*}$values
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $corner $port $mean
    puts $tree [format "%s %s: %d flops, insertion delay mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
      $corner $port [llength $values] $mean [lindex $values 0] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  set all [lsort -real $all]
  puts $tree [format "%s both: skew %.1f ps, clk_b mean minus clk_a mean %.1f ps" $corner \
    [expr {[lindex $all end] - [lindex $all 0]}] \
    [expr {[dict get $means $corner clk_b] - [dict get $means $corner clk_a]}]]
}

# Clock pin slew at SS, which bounds the typical corner's
set slew_worst 0.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"] {
  set slew_worst [expr {max($slew_worst, [get_property $pin slew_max])}]
}
puts $tree [format "Clock pin slew at SS: worst %.1f ps" $slew_worst]
set buffers [llength [get_cells -filter "ref_name =~ BUF*" {clkbuf_* delaybuf_*}]]
puts $tree "Clock buffers: $buffers, of which $balance_buffers balance the two trees"
puts $tree "Gated branches: $removed delay buffers removed, $delayed gates delayed by a buffer"
close $tree
puts [exec cat $reports/cts_tree.txt]
report_worst_slack -max
report_worst_slack -min

# SETUP REPAIR
# Setup at SS first. 20 ps are kept for the global route, whose wires read the worst path about
# 40 ps slower than this stage's estimate.
repair_timing -setup -setup_margin 20 -repair_tns 100

# HOLD REPAIR
# Hold at FF with 10 ps kept for the flat timing of the cluster, which read hold inside a block
# 4 to 6 ps worse than the block alone
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TIMING
set summary [open $reports/cts_func.txt w]
puts $summary [format "func: setup at SS worst %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "func: hold at FF worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
puts [exec cat $reports/cts_func.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

write_db $::env(TILE_BUILD)/cts.odb
