source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/scan.odb
set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the block's ports see one known load and
# drive, whatever the logic behind them (run C27 had 1,383 ports straight on logic). Left to the
# placer (run C29), the 2,906 buffers drew the top's cells along the whole spine, and the global
# route overflowed (96,879). Here each buffer is placed before the rest of the top, at the spine's
# edge straight under its pin (the pins sit on M7 over the tiles, or on the west edge), and held
# there through global placement, so that the logic is drawn to the same places as by the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend port_buffers $inst }
}

# Rows and what stands in them already (well taps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_low [lindex $rows 0 0]
set row_high [lindex $rows end 0]
foreach row $rows { set taken([lindex $row 0]) {} }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach row $rows {
  set y [lindex $row 0]
  set taken($y) [lsort -integer -index 0 $taken($y)]
}

# The free place nearest to x in one row for a cell of this width, or {} if the row is full
proc nearest_in_row {row x width} {
  global taken
  lassign $row y from to site
  set best {}
  set start $from
  foreach span [concat $taken($y) [list [list $to $to]]] {
    lassign $span low high
    if {$low - $start >= $width} {
      set candidate [expr {$x < $start ? $start : ($x > $low - $width ? $low - $width : $x)}]
      set candidate [expr {$from + (($candidate - $from) / $site) * $site}]
      if {$candidate < $start} { incr candidate $site }
      if {$candidate + $width <= $low} {
        set distance [expr {abs($candidate - $x)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
      }
    }
    if {$high > $start} { set start $high }
  }
  return $best
}

# Pins in order along the edges, so that neighbouring pins get neighbouring places
set wanted {}
foreach inst $port_buffers {
  set bterm ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { set bterm [lindex [$net getBTerms] 0] }
  }
  if {$bterm eq ""} { error "Port buffer [$inst getName] has no port" }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {$y < $row_low ? $row_low : ($y > $row_high ? $row_high : $y)}]
  lappend wanted [list $inst $x $y]
}
set moved 0
set far 0
foreach entry [lsort -integer -index 1 $wanted] {
  lassign $entry inst x y
  # with the placer's padding of one site on each side
  set site [lindex $rows 0 3]
  set width [expr {[[$inst getMaster] getWidth] + 2 * $site}]
  set best {}
  foreach row $rows {
    set row_distance [expr {abs([lindex $row 0] - $y)}]
    if {$best ne "" && $row_distance >= [lindex $best 2]} continue
    set found [nearest_in_row $row [expr {$x - $width / 2}] $width]
    if {$found eq ""} continue
    set cost [expr {[lindex $found 1] + $row_distance}]
    if {$best eq "" || $cost < [lindex $best 2]} { set best [list $row [lindex $found 0] $cost] }
  }
  if {$best eq ""} { error "No place in the spine for port buffer [$inst getName]" }
  lassign $best row place cost
  set row_y [lindex $row 0]
  $inst setOrient [lindex $row 4]
  $inst setLocation [expr {$place + $site}] $row_y
  $inst setPlacementStatus FIRM
  set taken($row_y) [lsort -integer -index 0 [concat $taken($row_y) [list [list $place [expr {$place + $width}]]]]]
  incr moved
  if {$cost > [ord::microns_to_dbu 5.0]} { incr far }
}
puts "Port buffers: $moved placed at the spine's edges, $far of them more than 5 um from the point under their pin"

# GLOBAL PLACEMENT
# The top's cells fill only a small part of the spine but gather under their pins in its middle.
# At a target density of 0.5 that held 40 to 49% of each 20 x 10 um window after repair (run C21),
# and the detailed router cleared its M2 violations there only slowly (9,877 left after five
# passes). A target of 0.3 spreads them along more of the spine (C22: 3,505 after five passes).
global_placement -density 0.3 -timing_driven -pad_left 1 -pad_right 1

# Buffers that the timing-driven placer kept need their supply pins. The port buffers are free
# again for legalization and repair.
foreach inst $port_buffers { $inst setPlacementStatus PLACED }
global_connect

write_db $::env(CLUSTER_BUILD)/global_place.odb
