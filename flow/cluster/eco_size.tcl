# SIZING AT THE SLOW CORNER ALONE
# Threshold swaps keep every wire but stop where a path is all SLVT: on C35's final layout the three
# setup misses left (-28.4 ps, from disp_src2_tag[2] through the source-tag compare into lane 0's
# value registers) had no cell left to swap, and the slew misses left stood on long wires behind
# SLVT drivers. Here cells on failing setup paths, and the drivers of nets over the slew or
# capacitance limit, are sized up, in a session with the slow corner alone, as sign-off times it
# (flow/cluster/eco_slow.tcl says why). A resized cell moves only as far as legalization takes it,
# and its nets are routed again among the frozen wires by eco_route.tcl. Hold is not timed here;
# the route stage's figures give it after the route.
set build $::env(CLUSTER_BUILD)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/cluster/eco_common.tcl
if {$::env(CLUSTER_ECO_SIZE) ni {0 1}} {
  error "CLUSTER_ECO_SIZE is $::env(CLUSTER_ECO_SIZE), not 0 or 1"
}
if {!$::env(CLUSTER_ECO_SIZE)} {
  report_line "No sizing at the slow corner alone (CLUSTER_ECO_SIZE = 0)"
  exit
}
set snapshot [eco_session SS $::env(CLUSTER_TILE_LIB) func]
set block [ord::get_db_block]
set_dont_touch [get_cells hold*]
set kept [keep_hold_swaps]
proc size_figures {label} {
  report_line [format "%s, slow corner alone: setup at SS worst %.1f ps, total %.1f ps; %d slew and %d capacitance violations" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
size_figures "before sizing"

# SETUP
# Cells on failing paths sized up, with 5 ps to spare, since the resized cells' nets are timed on
# placement estimates until they are routed. On C35's final layout a 10 ps margin sized 83 cells.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -sequence sizeup -setup_margin 5 -repair_tns 100 -skip_last_gasp
set sized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "The sizing for setup added $name"
  }
  if {[dict get $masters $name] ne [$inst getMaster]} { incr sized }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "The sizing for setup changed the cell count"
}
size_figures "after sizing $sized cells for setup"

# SLEW AND CAPACITANCE
# The driver of a net with a pin over the library's limit takes the next stronger cell of its family
# at its threshold, once a round; up to two rounds. A driver without a stronger cell, a port or a
# tile's pin is left and listed. The library's own limits are checked, which sign-off checks: a
# limit on the design 10 ps under the library's 320 ps also reached output pins whose own limit is
# higher, and sized 212 drivers on C35's final layout (871 nets to route), where the library's
# limits had 9 pins over.
proc split_tie {tie} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  set index 0
  foreach load [$net getITerms] {
    if {$load eq $output} continue
    set name "[$tie getName]_split_$index"
    set own [odb::dbInst_create $block [$tie getMaster] $name]
    $own setLocation {*}[[$load getInst] getLocation]
    $own setPlacementStatus PLACED
    set own_net [odb::dbNet_create $block "${name}_net"]
    $load disconnect
    $load connect $own_net
    [$own findITerm [[$output getMTerm] getName]] connect $own_net
    incr index
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
set resized [dict create]
set left [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set drivers [slew_drivers $reports/eco_size_slew_$round.rpt]
  dict for {name inst} [slew_drivers $reports/eco_size_cap_$round.rpt -max_capacitance] {
    dict set drivers $name $inst
  }
  set count 0
  dict for {name inst} $drivers {
    if {[$inst isDoNotTouch]} continue
    # A tie cell's net gives each load a tie cell of its own beside it (on C35 one TIELOx1 held the
    # scan-enable pins of the four phase gates low over 187 um of wire, 360 ps at SS)
    if {[string match TIE* [[$inst getMaster] getName]]} {
      split_tie $inst
      dict set resized $name 1
      incr count
      continue
    }
    set stronger [stronger_master [$inst getMaster]]
    if {$stronger eq "NULL"} {
      dict set left $name [[$inst getMaster] getName]
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$stronger findMTerm [$mterm getName]] eq "NULL"} {
        error "[$stronger getName] lacks the pin [$mterm getName] of [[$inst getMaster] getName]"
      }
    }
    $inst swapMaster $stronger
    dict set resized $name 1
    incr count
  }
  if {!$count} break
}
size_figures "after sizing [dict size $resized] drivers for slew and capacitance"
if {[dict size $left]} {
  report_line "Drivers over the limit without a stronger cell: [join [lmap {name master} $left {string cat $name " (" $master ")"}] {, }]"
}

# Left: nets that sizing cannot bring under the limit, such as a grant trunk's 118 um hop between
# two BUFx12f repeaters that the grant stage holds (361 ps at SS on C35), and the nets within a few
# percent of a capacitance limit, which sign-off's extraction may read over (one on C35, at 46.6 fF
# against 46.08 fF). A design repair here (repair_design) buffered nothing on C35's final layout and
# crashed after a tie cell was split (signal 11 in RepairDesign::repairDriver).

unset_dont_touch [get_cells hold*]
release_hold_swaps $kept
eco_commit $snapshot {} 0
