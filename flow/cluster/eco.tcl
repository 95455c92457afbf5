source flow/cluster/load.tcl
source flow/cluster/eco_common.tcl
set_thread_count $::env(CLUSTER_ECO_THREADS)
set ::clock_tree_built 1
set build $::env(CLUSTER_BUILD)
load_stage $build/eco_tree.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
# scan_en is held low, as sign-off holds it in func mode. The flow leaves it free for the earlier
# stages' buffering and hold repair, but here its paths to the tiles' scan_en pins sent the
# scan-enable trees to the router (1,570 markers after the first pass over 39 nets on C27).
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set reports $build/reports
set start [clock seconds]
set moves $::env(CLUSTER_ECO_MOVES)
if {$::env(CLUSTER_ECO_HOLD) ni {0 1}} {
  error "CLUSTER_ECO_HOLD is $::env(CLUSTER_ECO_HOLD), not 0 or 1"
}
if {$::env(CLUSTER_ECO_MARKER_NETS) ni {0 1}} {
  error "CLUSTER_ECO_MARKER_NETS is $::env(CLUSTER_ECO_MARKER_NETS), not 0 or 1"
}
if {$moves ni {swaps all}} {
  error "CLUSTER_ECO_MOVES is $moves, not swaps or all"
}

# TILE VIEWS
# The tile's Liberty comes from the environment and may be newer than the routed top, but its
# pins must still be those of the abstract that the top was routed with. Liberty also lists each
# bus by its own name, and the supplies.
set tile_pins {}
set tile_supplies {}
foreach mterm [[[ord::get_db] findMaster rs_tile] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend tile_supplies [$mterm getName]
  } else {
    lappend tile_pins [$mterm getName]
  }
}
foreach library [get_libs *] {
  set cell [get_lib_cells -quiet [get_name $library]/rs_tile]
  if {$cell eq ""} continue
  set lib_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  foreach pin $tile_pins {
    if {$pin ni $lib_pins} {
      error "rs_tile/$pin of the routed abstract is missing from [get_name $library]"
    }
  }
  foreach pin $lib_pins {
    if {$pin ni $tile_pins && $pin ni $tile_supplies && [lsearch -glob $tile_pins "$pin\\\[*"] < 0} {
      error "rs_tile/$pin of [get_name $library] is not on the routed abstract"
    }
  }
}

# ROUTED PARASITICS
# The clock tree's session (flow/cluster/eco_tree.tcl) wrote eco.txt's first lines
set snapshot [extracted_snapshot $build/eco_before.spef]
figures "before"

# REPAIR
# Changed nets are estimated from placement, and every other net keeps its extracted wire. The
# global router's callbacks follow every change and crash (signal 11 in addDirtyNet) unless its
# incremental mode is open. After a repair the parasitics source is left on global routes, whose
# trees miss pins of some nets (RSZ-0074 in the next repair), so it is set again each time.
global_route -start_incremental -allow_congestion
set setup_margin 10

# CLOCK BY THRESHOLD SWAPS
# The routed clock arrives at the top's registers unlike the tree stage's estimate: on C33 result
# bus 2's registers came 80 ps after the mean, where sign-off's port skew allows 62.5 ps. Buffers
# and clock gates of the tree are swapped one threshold step on the extracted wires, which keeps
# every wire: faster (R to L to SL) above registers that arrive late, slower (SL to L to R) above
# early ones, where the cell drives a single input (slowed leaf drivers gave up to 165 ps of
# clock slew at SS in a first probe on C33's final layout). A cell is swapped when the mean arrival at SS of all the registers below it lies more
# than 15 ps from the mean of all the top's registers, the lowest such cell on a register's path
# first and each cell once; up to four rounds, measured again after each. A cell above a register
# held for its launch into the tiles (below) is not made slower.
# Its variables keep clear of the stage's snapshot.
source flow/cluster/clock_groups.tcl
proc vt_step {master direction} {
  set name [$master getName]
  set steps [expr {$direction eq "faster" ? {R L L SL} : {SL L L R}}]
  foreach {from to} $steps {
    if {[regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_$to" other] && $other ne $name} {
      set other_master [[ord::get_db] findMaster $other]
      if {$other_master ne "NULL" && [$other_master getWidth] == [$master getWidth]} {
        return $other_master
      }
      return NULL
    }
  }
  return NULL
}
proc clock_cells_above {iterm} {
  set above {}
  while {1} {
    set output [[$iterm getNet] getFirstOutput]
    if {$output eq "NULL"} break
    set driver [$output getInst]
    if {[string match *u_clock_mux_* [$driver getName]]} break
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      error "[$driver getName] ($master) on a clock path is neither a buffer nor a clock gate"
    }
    lappend above $driver
  }
  return $above
}
proc output_loads {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  return 0
}
set clock_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {![string match top_* [clock_mux_of $clock]]} continue
  lappend clock_registers [list $inst [get_pins [$inst getName]/CLK] [clock_cells_above $clock]]
}
if {![llength $clock_registers]} {
  error "No registers behind the top's clock muxes"
}
# LAUNCH INTO THE TILES
# Flat timing, with the tiles' routed netlists in place of their views, read paths from the top's
# registers into the tiles' inputs up to 43 ps worse than the views did: on C46's final layout
# dispatch lane 5's lane_select[4] into tile 4's disp_src2_tag[1] met by 20.4 ps against the view
# and missed by 22.3 ps flat, after the swaps within the groups below had made that register's
# clock 16.4 ps later than on C42 (two cells above it slowed from L to R). Most of that gap was the
# derate that write_timing_model leaves out of the views' setup arcs, which the tile's views now
# carry (flow/common/model_checks.tcl), so the slack here is the flat one but for the input slew. A
# register that starts a path into a tile's input with less than 20 ps of setup slack at SS, a
# little more than the 16.4 ps that C46's swaps cost, is held: no clock swap of this session makes
# a cell above it slower. C47, with 45 ps against the views without their derate, held 14
# registers, top_2's earliest among them, and top_2 spread over 36.8 ps.
set tile_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}
        || [string match clk_* [[$iterm getMTerm] getName]]} continue
    lappend tile_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
if {![llength $tile_inputs]} {
  error "No tile inputs found for the launch hold"
}
set launch_held [dict create]
foreach path [find_timing_paths -path_delay max -to $tile_inputs -slack_max 20 -group_path_count 100000 \
                -endpoint_path_count 20 -unique_paths_to_endpoint] {
  # The startpoint is the register's output pin
  dict set launch_held [regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {}] 1
}
set held_cells [dict create]
set held_registers 0
foreach register $clock_registers {
  lassign $register register_inst pin path_cells
  if {![dict exists $launch_held [regsub {/CLK$} [get_full_name $pin] {}]]} continue
  incr held_registers
  foreach cell $path_cells {
    dict set held_cells [$cell getName] 1
  }
}
report_line "Launch into the tiles: $held_registers of the top's registers start a path into a tile with less than 20 ps of setup slack at SS; [dict size $held_cells] clock cells above them are not made slower"
set clock_swapped [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set arrivals [dict create]
  set total 0.0
  foreach register $clock_registers {
    lassign $register register_inst pin path_cells
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    foreach cell $path_cells {
      dict lappend arrivals [$cell getName] $arrival
    }
  }
  set mean [expr {$total / [llength $clock_registers]}]
  set chosen [dict create]
  foreach register $clock_registers {
    lassign $register register_inst pin path_cells
    foreach cell $path_cells {
      set values [dict get $arrivals [$cell getName]]
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
      if {abs($offset) <= 15.0} break
      if {[dict exists $clock_swapped [$cell getName]]} continue
      set direction [expr {$offset > 0 ? "faster" : "slower"}]
      # A slower cell also gives a slower edge: only cells that drive one input are slowed
      if {$direction eq "slower" && [output_loads $cell] > 1} continue
      if {$direction eq "slower" && [dict exists $held_cells [$cell getName]]} continue
      set other [vt_step [$cell getMaster] $direction]
      if {$other eq "NULL" || [$cell isDoNotTouch]} continue
      dict set chosen [$cell getName] [list $cell $other]
      break
    }
  }
  if {![dict size $chosen]} break
  dict for {name choice} $chosen {
    lassign $choice cell other
    $cell swapMaster $other
    dict set clock_swapped $name 1
  }
  report_line [format "Clock round %d: mean %.1f ps at SS, %d cells swapped" $round $mean [dict size $chosen]]
}
figures "after clock threshold swaps ([dict size $clock_swapped] cells)"

# SKEW WITHIN THE GROUPS
# The swaps above bring each branch to within 15 ps of the mean of all the top's registers, and
# leave the spread inside each group: on C42's final layout the groups top_0 to top_3 spread over
# 50.2, 37.0, 45.1 and 42.3 ps at SS, where the layout-figure check allows 30 ps, each group's
# extremes a few leaves of ten registers. Here, group by group, the cell above the latest register
# is made one threshold step faster and the cell above the earliest one step slower: the lowest cell
# on its path not yet swapped here. A swap is kept when the group's earliest register arrives no
# earlier and its latest no later than before, the group's spread narrows by half a picosecond or
# more where the cell also clocks registers on the other side of the group's mean, and a cell made
# slower leaves the registers that it drives at 50 ps of clock slew or less at SS and any other
# input at 150 ps or less (sign-off allows 60 ps at the registers at TT; the kit's pin limit is
# 320 ps), and a cell above a register held for its launch into the tiles (above) is not made
# slower; otherwise it is swapped back, and not tried again until a swap of the group is kept, which
# may change the extremes. Until neither side of a group finds a swap to keep, at most 40 steps a
# group. The synchronizer flops (rs_sync's meta and q), on their own direct branches, are left out
# of the groups, as the layout-figure check leaves them out, but count among the registers below a
# cell.
set group_members [dict create]
set registers_below [dict create]
foreach register $clock_registers {
  lassign $register register_inst pin path_cells
  foreach cell $path_cells {
    dict lappend registers_below [$cell getName] $pin
  }
  if {[regexp {_sync\.(meta|q)(\$|$)} [$register_inst getName]]} continue
  dict lappend group_members [clock_mux_of [$register_inst findITerm CLK]] $register
}
# The earliest and latest register of a group at SS: arrival and register each
proc group_extremes {members} {
  set low ""
  set high ""
  foreach register $members {
    set arrival [get_property [lindex $register 1] arrival_max_rise]
    if {$low eq "" || $arrival < [lindex $low 0]} { set low [list $arrival $register] }
    if {$high eq "" || $arrival > [lindex $high 0]} { set high [list $arrival $register] }
  }
  return [list $low $high]
}
proc group_mean {members} {
  set total 0.0
  foreach register $members {
    set total [expr {$total + [get_property [lindex $register 1] arrival_max_rise]}]
  }
  return [expr {$total / [llength $members]}]
}
# Clock slew at the inputs that a cell drives, against 50 ps at a register and 150 ps elsewhere
proc slews_kept {cell} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set load_master [[$load getInst] getMaster]
      set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max_rise]
      if {![string is double -strict $slew]} continue
      set register [expr {[$load_master isSequential] && ![$load_master isBlock] && ![string match ICG* [$load_master getName]]}]
      if {$slew > ($register ? 50.0 : 150.0)} { return 0 }
    }
  }
  return 1
}
set balance_swapped [dict create]
set balance_tried [dict create]
foreach group [lsort [dict keys $group_members]] {
  set members [dict get $group_members $group]
  lassign [group_extremes $members] low high
  set spread_before [expr {[lindex $high 0] - [lindex $low 0]}]
  set group_swaps 0
  for {set step 1} {$step <= 40} {incr step} {
    set kept 0
    foreach side {late early} {
      set mean [group_mean $members]
      lassign [group_extremes $members] low high
      set direction [expr {$side eq "late" ? "faster" : "slower"}]
      set path_cells [lindex [if {$side eq "late"} { set high } else { set low }] 1 2]
      foreach cell $path_cells {
        set name [$cell getName]
        if {[dict exists $balance_swapped $name] || [dict exists $balance_tried $name] || [$cell isDoNotTouch]} continue
        if {$direction eq "slower" && [dict exists $held_cells $name]} continue
        set one_side 1
        foreach pin [dict get $registers_below $name] {
          set arrival [get_property $pin arrival_max_rise]
          if {($side eq "late" && $arrival <= $mean) || ($side eq "early" && $arrival >= $mean)} {
            set one_side 0
            break
          }
        }
        set other [vt_step [$cell getMaster] $direction]
        if {$other eq "NULL"} continue
        set old [$cell getMaster]
        $cell swapMaster $other
        lassign [group_extremes $members] new_low new_high
        set narrower [expr {([lindex $new_high 0] - [lindex $new_low 0]) < ([lindex $high 0] - [lindex $low 0]) - 0.5}]
        if {[lindex $new_low 0] >= [lindex $low 0] - 0.05 && [lindex $new_high 0] <= [lindex $high 0] + 0.05
            && ($one_side || $narrower) && ($direction eq "faster" || [slews_kept $cell])} {
          dict set balance_swapped $name [$other getName]
          incr group_swaps
          set kept 1
          set balance_tried [dict create]
          break
        }
        $cell swapMaster $old
        dict set balance_tried $name 1
      }
    }
    if {!$kept} break
  }
  lassign [group_extremes $members] low high
  set low_held [dict exists $launch_held [regsub {/CLK$} [get_full_name [lindex $low 1 1]] {}]]
  report_line [format "Group %s at SS: %.1f ps of skew before, %.1f ps after %d threshold swaps (%.1f to %.1f ps)%s" \
    $group $spread_before [expr {[lindex $high 0] - [lindex $low 0]}] $group_swaps [lindex $low 0] [lindex $high 0] \
    [expr {$low_held ? ", the earliest register held for its launch into the tiles" : ""}]]
}
figures "after the swaps within the groups ([dict size $balance_swapped] cells)"

# Threshold swaps keep every wire, so they go first. Hold cells keep their delay: without the
# hold on them the swaps also turned four HB4xp67 into BUFx4, a new cell whose ten nets then had
# to be routed again.
set_dont_touch [get_cells hold*]
est::set_parasitics_src placement
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down
figures "after threshold swaps"

# HOLD
# With CLUSTER_ECO_HOLD = 1, hold at FF is repaired by delay cells on the failing endpoints, and
# their new nets are routed among the frozen wires. Run C31 routed with -10.0 ps of hold at FF
# (22.6 ps in all), a few endpoints where C27 had 84 buffers to place. Setup keeps 10 ps. Off by
# default (flow/cluster/cluster.mk says why).
if {$::env(CLUSTER_ECO_HOLD)} {
  est::set_parasitics_src placement
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 1
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
  figures "after hold repair, changed nets estimated"
}

# SLEW BY THRESHOLD SWAPS
# A driver whose net misses the slew limit at SS (its output or any of its loads) is swapped to the
# fastest threshold of the same outline (R or L to SL), which keeps every wire, as the setup swaps
# do. C33's routed top kept 47 such pins in sign-off (the worst 0.847 ns), 26 of them outputs of the
# placement's buffers that drive the tiles' dispatch value pins (BUFx2 and BUFx3 in L and R, of
# those read). On C33's final layout with its extraction this step swapped 552 drivers and left 19
# of the 50 pins over 320 ps that this session counts, the rest on long wires to the loads, with
# setup and hold unchanged (a probe outside the flow). The limit is
# taken 10% under the library's 320 ps for the check, since sign-off's extraction is not this one,
# by a limit on the design, which then also reaches the tiles' input pins; those are passed over,
# and the design's limit is raised out of the way after the check, so that the library's count. Up to
# three rounds, since a faster driver also sharpens the slew at the next stage's input.
set slew_swapped [dict create]
set_max_transition 288 [current_design]
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  dict for {name inst} [slew_drivers $reports/eco_slew_$round.rpt] {
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [dict exists $slew_swapped $name]} continue
    if {[faster_master [$inst getMaster]] eq "NULL"} continue
    dict set drivers $name $inst
  }
  if {![dict size $drivers]} break
  dict for {name inst} $drivers {
    $inst swapMaster [faster_master [$inst getMaster]]
    dict set slew_swapped $name 1
  }
}
set_max_transition 100000 [current_design]
figures "after slew swaps ([dict size $slew_swapped] drivers made faster, checked at 288 ps)"

# SLEW, CAPACITANCE AND HOLD
# Not repaired here, since the router cannot route the nets that those repairs change among the
# frozen wires. On C27 repair_design buffered 221 nets and resized 138 cells, nearly all on the
# spine's long nets, and with the setup and hold repair 986 nets were to be routed again, 129 of
# them over 160 um long: the router's first pass stood at 13,302 markers and 17.8 GB at 60% and
# was stopped. Hold repair alone added 84 buffers, and the 230 nets of setup and hold repair
# still had 147 markers after 11 passes (2,383, 881, 501, 292, 247, 219, 175, 165, 159, 148).

# SETUP
# With CLUSTER_ECO_MOVES = all, sizing, buffering, pin swaps and cloning follow the swaps, and the
# nets that they change are routed again. On C27 that resized five cells and sent 18 nets to the
# router, which left no marker after six passes, but setup went from -1.8 ps after the swaps to
# -44.4 ps on the new wires. The default, swaps, stops here and routes nothing.
if {$moves eq "all"} {
  est::set_parasitics_src placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  figures "after repair, changed nets estimated"
}
unset_dont_touch [get_cells hold*]

# HOLD BY THRESHOLD SWAPS
# With CLUSTER_ECO_HOLD_SWAPS = 1 (the default), hold at FF is repaired by slowing cells on the
# failing paths one threshold step (hold_swap_rounds in eco_common.tcl), which keeps every wire, as
# the setup swaps do; delay cells among the frozen wires shorted on C32 (above). On C34 the hold
# misses left were scan hops with no cell on them but the launching register. Drivers made faster
# for their slew keep their threshold. Both corners are loaded here; the one-corner sessions of
# eco_hold.tcl follow.
if {$::env(CLUSTER_ECO_HOLD_SWAPS) ni {0 1}} {
  error "CLUSTER_ECO_HOLD_SWAPS is $::env(CLUSTER_ECO_HOLD_SWAPS), not 0 or 1"
}
if {$::env(CLUSTER_ECO_HOLD_SWAPS)} {
  proc pin_setup_slack {pin} { get_property $pin slack_max }
  lassign [hold_swap_rounds pin_setup_slack $slew_swapped 0] round hold_swapped
  figures "after $round hold rounds of threshold swaps ([dict size $hold_swapped] cells slowed)"
}
# The drivers made faster for their slew, which the one-corner hold sessions leave alone
set file [open $build/eco_slew_swaps.txt w]
puts $file "# Drivers made faster for slew by flow/cluster/eco.tcl, never slowed for hold"
foreach name [lsort [dict keys $slew_swapped]] { puts $file $name }
close $file
# The cells slowed for hold, which the setup swaps at the slow corner alone then leave alone
set file [open $build/eco_hold_swaps.txt w]
puts $file "# Cells slowed for hold by flow/cluster/eco.tcl, kept by eco_slow.tcl"
if {$::env(CLUSTER_ECO_HOLD_SWAPS)} {
  foreach name [lsort [dict keys $hold_swapped]] { puts $file $name }
}
close $file

# NETS OF THE ROUTER'S MARKERS
# The detailed route stops after a fixed number of passes, with markers left (run C31: 14, every one
# on M5 or M6 within 0.2 um of a tile's edge, where the top's wires reach the tile's pins). With
# CLUSTER_ECO_MARKER_NETS = 1, each signal net that one of the router's last markers names is
# routed again here, with every other wire frozen, so that the router has the marker's area to
# itself. Off by default (flow/cluster/cluster.mk says why).
set marker_nets {}
set file [open $reports/route_drc.rpt]
set lines [expr {$::env(CLUSTER_ECO_MARKER_NETS) ? [split [read $file] "\n"] : {}}]
foreach line $lines {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source [split [string trim $sources]] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "A router marker names the net $name, which is not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $name in $marker_nets} continue
    lappend marker_nets $name
  }
}
close $file

# COMMIT
# New and resized cells legalized, their nets listed to route, every other wire put back
eco_commit $snapshot $marker_nets 1
report_line "Run time of the repair: [expr {[clock seconds] - $start}] s"
