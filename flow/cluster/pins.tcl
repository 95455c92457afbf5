source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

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

# Bits of the named buses that belong to lane, bus or port i of width w
proc slice_of {buses i widths} {
  set names {}
  foreach bus $buses width $widths {
    for {set bit [expr {$i * $width}]} {$bit < ($i + 1) * $width} {incr bit} {
      lappend names [expr {$width == 1 && [llength [get_ports -quiet $bus]] == 1 ? $bus : "$bus\[$bit\]"}]
    }
  }
  return $names
}

# Pins spread evenly from one coordinate to another along an edge, each on its layer's nearest track
proc place_row {names edge from to} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set pitch 0.064
  set offset 0.016
  set length 0.5
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      north { place_pin -pin_name $name -layer M7 -location [list $along [expr {$::die_height - $length / 2}]] \
                -pin_size [list 0.032 $length] -placed_status }
      south { place_pin -pin_name $name -layer M7 -location [list $along [expr {$length / 2}]] \
                -pin_size [list 0.032 $length] -placed_status }
      west  { place_pin -pin_name $name -layer M6 -location [list [expr {$length / 2}] $along] \
                -pin_size [list $length 0.032] -placed_status }
    }
    incr index
  }
}

# TILE COLUMNS
foreach column {0 1 2 3} {
  set box [[$block findInst u_tile_$column] getBBox]
  set column_from($column) [ord::dbu_to_microns [$box xMin]]
  set column_to($column) [ord::dbu_to_microns [$box xMax]]
}
set middle [expr {$die_width / 2}]
set margin 2.0

# NORTH EDGE
# Lanes 0 to 2 west of the middle and 3 to 5 east of it, each lane's fields together. The clock,
# reset and credits sit in the middle, above the crossbar.
set lane_buses {disp_valid disp_tile disp_opcode disp_dst_tag disp_src1_tag disp_src1_ready disp_src1_value
                disp_src2_tag disp_src2_ready disp_src2_value}
set lane_widths {1 3 8 9 9 1 64 9 1 64}
set west_lanes {}
set east_lanes {}
foreach lane {0 1 2} {
  lappend west_lanes {*}[slice_of $lane_buses $lane $lane_widths]
  lappend east_lanes {*}[slice_of $lane_buses [expr {$lane + 3}] $lane_widths]
}
set north_middle [concat [ports_in_order {disp_credit}] core_rst_n core_clk]
set middle_half [expr {[llength $north_middle] * 0.064}]
place_row $west_lanes north $margin [expr {$middle - $middle_half - 1.0}]
place_row $north_middle north [expr {$middle - $middle_half}] [expr {$middle + $middle_half}]
place_row $east_lanes north [expr {$middle + $middle_half + 1.0}] [expr {$die_width - $margin}]

# SOUTH EDGE
# The result buses in the middle, below the result registers. Issue ports t and t + 4 under their
# tiles' column, clear of the result pins.
set result_pins {}
foreach bus {0 1 2 3 4 5} {
  lappend result_pins {*}[slice_of {result_valid result_tag result_value} $bus {1 9 64}]
}
set result_half [expr {[llength $result_pins] * 0.128 / 2}]
place_row $result_pins south [expr {$middle - $result_half}] [expr {$middle + $result_half}]

set issue_buses {issue_valid issue_opcode issue_dst_tag issue_src1_tag issue_src1_bypass issue_src1_value
                 issue_src2_tag issue_src2_bypass issue_src2_value}
set issue_widths {1 8 9 9 1 64 9 1 64}
foreach column {0 1 2 3} {
  set from [expr {max($column_from($column) + 1.0, $margin)}]
  set to [expr {$column_to($column) - 1.0}]
  if {$to > $middle - $result_half && $from < $middle} { set to [expr {$middle - $result_half - 2.0}] }
  if {$from < $middle + $result_half && $to > $middle} { set from [expr {$middle + $result_half + 2.0}] }
  set names [concat [slice_of $issue_buses $column $issue_widths] \
                    [slice_of $issue_buses [expr {$column + 4}] $issue_widths]]
  place_row $names south $from $to
}

# WEST EDGE
# AHB-Lite, its clock and reset, and test, on M6 at the spine's west end
set spine_from [ord::dbu_to_microns [[[$block findInst u_tile_4] getBBox] yMax]]
set spine_to [ord::dbu_to_microns [[[$block findInst u_tile_0] getBBox] yMin]]
set west_pins [concat [ports_in_order {scan_in scan_out scan_en test_mode}] fabric_clk fabric_rst_n \
                      [ports_in_order {ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hready ahb_hwdata
                                       ahb_hreadyout ahb_hresp ahb_hrdata}]]
place_row $west_pins west [expr {$spine_from + 2.0}] [expr {$spine_to - 2.0}]

# EVERY PORT PLACED
set signal_ports [llength [get_ports *]]
set placed 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} { incr placed; break }
  }
}
if {$placed != $signal_ports} {
  error "Placed $placed of $signal_ports ports"
}

write_db $::env(CLUSTER_BUILD)/pins.odb
