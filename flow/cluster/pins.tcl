source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/grid.odb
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

# M7 TRACKS
# The grid stage comes first, so that no port lands on or beside an M7 strap, where its wire could
# not run straight on M7 across the tile row (382 of 2,796 ports did in run C11). A track is taken
# on both edges when its centre lies within one track pitch of a strap's edge, or on one edge when
# a port already holds it there.
set pitch 0.064
set offset 0.016
set length 0.5
set used [dict create north {} south {}]
set strap_clearance 0.064
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      incr straps
      set from [expr {int(ceil(([ord::dbu_to_microns [$box xMin]] - $strap_clearance - $offset) / $pitch))}]
      set to [expr {int(floor(([ord::dbu_to_microns [$box xMax]] + $strap_clearance - $offset) / $pitch))}]
      for {set track $from} {$track <= $to} {incr track} {
        foreach edge {north south} { dict set used $edge $track 1 }
      }
    }
  }
}
if {!$straps} {
  error "No M7 strap found: the grid stage must come before the pins"
}

proc free_track {edge x} {
  global pitch offset used
  set track [expr {int(round(($x - $offset) / $pitch))}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      if {![dict exists $used $edge $candidate]} {
        dict set used $edge $candidate 1
        return [expr {$candidate * $pitch + $offset}]
      }
    }
  }
  error "No free M7 track near $x um on the $edge edge"
}

proc place_m7 {name edge x} {
  global length die_height
  set y [expr {$edge eq "north" ? $die_height - $length / 2 : $length / 2}]
  place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size [list 0.032 $length] -placed_status
}

# Pins spread evenly from one coordinate to another along an edge, each on its layer's nearest track
proc place_row {names edge from to} {
  global length
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    if {$edge eq "west"} {
      set along [expr {round(($along - 0.016) / 0.064) * 0.064 + 0.016}]
      place_pin -pin_name $name -layer M6 -location [list [expr {$length / 2}] $along] \
        -pin_size [list $length 0.032] -placed_status
    } else {
      place_m7 $name $edge [free_track $edge $along]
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
# Over the two middle tile columns, bit by bit: the six lanes' copies of one field bit sit side by
# side, so that the lane registers and the crossbar slice of that bit can sit under them. In run
# C10 each lane's fields lay together, and the crossbar's inputs then ran sideways from six lane
# registers spread over 225 um, about 1,000 wires on top of the crossbar's outputs and the result
# buses at the middle of the spine. The first half of the bits lies west of the middle, the rest
# east of it. The clock, reset and credits sit in the middle, above the crossbar.
set lane_buses {disp_valid disp_tile disp_opcode disp_dst_tag disp_src1_tag disp_src1_ready disp_src1_value
                disp_src2_tag disp_src2_ready disp_src2_value}
set lane_widths {1 3 8 9 9 1 64 9 1 64}
proc interleaved {buses widths copies} {
  set names {}
  foreach bus $buses width $widths {
    for {set bit 0} {$bit < $width} {incr bit} {
      for {set copy 0} {$copy < $copies} {incr copy} {
        lappend names "$bus\[[expr {$copy * $width + $bit}]\]"
      }
    }
  }
  return $names
}
set lane_pins [interleaved $lane_buses $lane_widths 6]
set half [expr {[llength $lane_pins] / 2}]
set west_lanes [lrange $lane_pins 0 [expr {$half - 1}]]
set east_lanes [lrange $lane_pins $half end]
set north_middle [concat [ports_in_order {disp_credit}] core_rst_n core_clk]
set middle_half [expr {[llength $north_middle] * 0.064}]
place_row $west_lanes north [expr {$column_from(1) + $margin}] [expr {$middle - $middle_half - 1.0}]
place_row $north_middle north [expr {$middle - $middle_half}] [expr {$middle + $middle_half}]
place_row $east_lanes north [expr {$middle + $middle_half + 1.0}] [expr {$column_to(2) - $margin}]

# SOUTH EDGE
# Each south tile column carries its own tile's issue port and the north tile's, about 1,200 wires
# on M7 alone. Each issue port therefore sits on the M7 track nearest its own tile pin, the north
# tile's one track east of the south tile's, so that no issue wire has to move sideways over a tile.
set issue_buses {issue_valid issue_opcode issue_dst_tag issue_src1_tag issue_src1_bypass issue_src1_value
                 issue_src2_tag issue_src2_bypass issue_src2_value}
set issue_widths {1 8 9 9 1 64 9 1 64}
foreach column {0 1 2 3} {
  foreach tile [list [expr {$column + 4}] $column] shift {0.0 0.064} {
    set inst [$block findInst u_tile_$tile]
    foreach bus $issue_buses width $issue_widths {
      for {set bit 0} {$bit < $width} {incr bit} {
        set pin_name [expr {$width == 1 ? $bus : "$bus\[$bit\]"}]
        set box [[$inst findITerm $pin_name] getBBox]
        set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] + $shift}]
        place_m7 "$bus\[[expr {$tile * $width + $bit}]\]" south [free_track south $x]
      }
    }
  }
}

# The result buses in the middle, below the result registers, on the tracks that the issue ports
# leave free there, bit by bit like the lanes
set result_pins [interleaved {result_valid result_tag result_value} {1 9 64} 6]
set result_half [expr {[llength $result_pins] * 0.128 / 2}]
set step [expr {2 * $result_half / ([llength $result_pins] - 1)}]
set index 0
foreach name $result_pins {
  place_m7 $name south [free_track south [expr {$middle - $result_half + $index * $step}]]
  incr index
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
