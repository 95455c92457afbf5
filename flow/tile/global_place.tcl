source flow/tile/load.tcl
load_stage $::env(TILE_BUILD)/taps.odb
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# PORT BUFFERS
# A buffer at every port, so that each pin of the abstract sees one cell
buffer_ports

# GRANT LOOP REGION
# The tile's part of the grant loop (the valid, ready, opcode and destination tag flops, the age
# matrix, the pick and the grant mux) is held in a region under the grant pins, so its wires stay
# short. Its cells are found as the fan-in of the grant pins.
set block [ord::get_db_block]
set pins_low [[$block getDieArea] xMax]
set pins_high 0
foreach port {grant_valid grant_tag} {
  foreach bterm [$block getBTerms] {
    if {![string match $port* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pins_low [expr {min($pins_low, [$box xMin])}]
    set pins_high [expr {max($pins_high, [$box xMax])}]
  }
}

# 40 um wide and 40 rows high, its sides on the site grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set core [$block getCoreArea]
set centre [expr {(($pins_low + $pins_high) / 2 - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
set half_width [expr {round([ord::microns_to_dbu 20.0] / double($site_width)) * $site_width}]
set region [odb::dbRegion_create $block grant_loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - $half_width}] [expr {[$core yMax] - 40 * [$site getHeight]}] \
  [expr {$centre + $half_width}] [$core yMax]
set group [odb::dbGroup_create $region grant_loop]
set members 0
foreach cell [get_fanin -to [get_ports {grant_valid grant_tag*}] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue
  $group addInst $inst
  incr members
}
puts "Grant loop region: $members cells"

# TAG COMPARE REGION
# The compare of the wake tags against every source tag, with the source tag flops, is held under
# the grant loop region, at the placement density. Left free, it sat at the tile's south edge,
# 59 um from the wake pins and 48 um from the ready flops that it feeds.
set compare_cells {}
set compare_area 0.0
foreach cell [concat [get_fanout -from [get_ports wake_*] -flat -only_cells] \
                     [get_cells -hierarchical {*u_entry.src?_tag*}]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [dict exists $compare_cells $inst]} continue

  # Port buffers stay with their pins
  if {[string match BUF* [[$inst getMaster] getName]] && [llength [[[$inst findITerm A] getNet] getBTerms]]} continue
  dict set compare_cells $inst 1
  set master [$inst getMaster]
  set compare_area [expr {$compare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set density 0.62
set compare_rows [expr {int(ceil($compare_area / $density / [ord::dbu_to_microns [expr {2 * $half_width}]] \
                                  / [ord::dbu_to_microns [$site getHeight]]))}]
set compare_region [odb::dbRegion_create $block tag_compare]
$compare_region setRegionType INCLUSIVE
odb::dbBox_create $compare_region [expr {$centre - $half_width}] [expr {[$core yMax] - (40 + $compare_rows) * [$site getHeight]}] \
  [expr {$centre + $half_width}] [expr {[$core yMax] - 40 * [$site getHeight]}]
set compare_group [odb::dbGroup_create $compare_region tag_compare]
foreach inst [dict keys $compare_cells] { $compare_group addInst $inst }
puts [format "Tag compare region: %d cells, %.1f um2, %d rows" [dict size $compare_cells] $compare_area $compare_rows]

# PORT BUFFER STRIP
# Global placement pulled the port buffers up to 54 um away from their pins, towards their loads,
# which left 19 fF of wire on the pin nets. They are held in a strip of 12 rows under the pin edge,
# on either side of the grant region. Those whose pins face the grant region join its group.
set strip_bottom [expr {[$core yMax] - 12 * [$site getHeight]}]
set grant_left [expr {$centre - $half_width}]
set grant_right [expr {$centre + $half_width}]
set strip [odb::dbRegion_create $block port_buffers]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [$core xMin] $strip_bottom $grant_left [$core yMax]
odb::dbBox_create $strip $grant_right $strip_bottom [$core xMax] [$core yMax]
set strip_group [odb::dbGroup_create $strip port_buffers]
set in_strip 0
set in_grant 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getGroup] ne "NULL"} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set pin_x [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_x xMin] + [$pin_x xMax]) / 2}]
    if {$pin_x > $grant_left && $pin_x < $grant_right} {
      $group addInst $inst
      incr in_grant
    } else {
      $strip_group addInst $inst
      incr in_strip
    }
  }
}
puts "Port buffers: $in_strip in the strip, $in_grant in the grant region"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(TILE_BUILD)/global_place.odb
