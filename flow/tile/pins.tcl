source flow/tile/load.tcl
load_stage $::env(TILE_BUILD)/floorplan.odb
set block [ord::get_db_block]

# Port names of a group, in bit order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend bits [list $bit $name]
    }
    foreach entry [lsort -integer -index 0 $bits] { lappend names [lindex $entry 1] }
  }
  return $names
}

# BIT SLICES
# Bit i of the six result values and of the dispatch and issue operand values sits together, so
# that each bit column of the operand slots runs straight down from the edge.
set value_buses {result_value disp_src1_value disp_src2_value issue_src1_value issue_src2_value}
foreach bus $value_buses {
  foreach name [ports_in_order $bus] {
    regexp {\[(\d+)\]$} $name -> bit
    dict lappend slice [expr {$bit % 64}] $name
  }
}

# MIDDLE
# Tags and control in the middle of the edge, with the grant loop and the clocks at its centre
set middle_west [ports_in_order {scan_in disp_valid disp_opcode disp_dst_tag disp_src1_tag disp_src1_ready \
                                 disp_src2_tag disp_src2_ready result_valid result_tag rst_n wake_valid wake_tag}]
set middle_centre [ports_in_order {clk_a grant_valid grant_tag clk_b}]
set middle_east [ports_in_order {issue_disable issue_valid issue_opcode issue_dst_tag issue_src1_tag \
                                  issue_src1_bypass issue_src2_tag issue_src2_bypass credit_return occupancy \
                                  scan_en scan_out}]

# ORDER
# Bits 0 to 31 west of the middle, bits 32 to 63 east of it
set order {}
for {set bit 0} {$bit < 32} {incr bit} { lappend order {*}[dict get $slice $bit] }
lappend order {*}$middle_west {*}$middle_centre {*}$middle_east
for {set bit 32} {$bit < 64} {incr bit} { lappend order {*}[dict get $slice $bit] }

set signal_ports [llength [get_ports -filter "direction != power && direction != ground" *]]
if {[llength $order] != $signal_ports || [llength [lsort -unique $order]] != $signal_ports} {
  error "Pin order holds [llength [lsort -unique $order]] distinct ports of $signal_ports"
}

# NORTH EDGE
# Pins alternate between M3 and M5 at an even step along the edge, each on its layer's nearest track
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set margin 1.0
set pin_length 0.216
set step [expr {($width - 2 * $margin) / ([llength $order] - 1)}]
set index 0
foreach name $order {
  if {$index % 2 == 0} {
    lassign {M3 0.009 0.036 0.018} layer offset pitch pin_width
  } else {
    lassign {M5 0.012 0.048 0.024} layer offset pitch pin_width
  }
  set x [expr {$margin + $index * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$height - $pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  incr index
}
puts [format "Placed %d pins at a step of %.3f um along the north edge" $index $step]

write_db $::env(TILE_BUILD)/pins.odb
