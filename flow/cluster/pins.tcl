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
set used [dict create north {} south {} west {}]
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
  error "No free track near $x um on the $edge edge"
}

proc place_m7 {name edge x} {
  global length die_height
  set y [expr {$edge eq "north" ? $die_height - $length / 2 : $length / 2}]
  place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size [list 0.032 $length] -placed_status
}

# M6 TRACKS ON THE WEST EDGE
# The spine's M6 straps run to the west edge, so a west pin on M6 must not lie on or beside one: in
# run C32 six pins did, and sign-off's LVS joined three each to VDD and VSS. A track is taken when
# its centre lies within one track pitch of a strap's edge, or when a pin already holds it.
set m6_straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box xMin] > 0} continue
      incr m6_straps
      set from [expr {int(ceil(([ord::dbu_to_microns [$box yMin]] - $strap_clearance - $offset) / $pitch))}]
      set to [expr {int(floor(([ord::dbu_to_microns [$box yMax]] + $strap_clearance - $offset) / $pitch))}]
      for {set track $from} {$track <= $to} {incr track} { dict set used west $track 1 }
    }
  }
}
if {!$m6_straps} {
  error "No M6 strap reaches the west edge: the grid stage must come before the pins"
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
      set along [free_track west $along]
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
# Over the two middle tile columns, bit by bit. A value bit k of both sources, six lanes each, sits
# in one group, and the result buses' bit k lies under it on the south edge, so that the lane
# registers' capture muxes, the result registers and the crossbar slice of bit k sit together. In
# run C13 the sources' values lay in two separate thirds of the row, and the result registers in
# the middle reached both, about 300 wires across the middle of the spine on top of the crossbar's
# outputs and the broadcast. The control fields, the clock, reset and credits sit in the middle.
set value_width 64
set lanes 6
proc value_group {bit} {
  global value_width lanes
  set names {}
  foreach source {1 2} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend names "disp_src${source}_value\[[expr {$lane * $value_width + $bit}]\]"
    }
  }
  return $names
}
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
set west_values {}
set east_values {}
for {set bit 0} {$bit < $value_width} {incr bit} {
  if {$bit < $value_width / 2} {
    lappend west_values {*}[value_group $bit]
  } else {
    lappend east_values {*}[value_group $bit]
  }
}
set control_pins [interleaved {disp_valid disp_tile disp_opcode disp_dst_tag disp_src1_tag disp_src1_ready
                               disp_src2_tag disp_src2_ready} {1 3 8 9 9 1 9 1} $lanes]
set half [expr {[llength $control_pins] / 2}]
set west_lanes [concat $west_values [lrange $control_pins 0 [expr {$half - 1}]]]
set east_lanes [concat [lrange $control_pins $half end] $east_values]
set north_middle [concat [ports_in_order {disp_credit}] core_rst_n core_clk]
set middle_half [expr {[llength $north_middle] * 0.064}]
place_row $west_lanes north [expr {$column_from(1) + $margin}] [expr {$middle - $middle_half - 1.0}]
place_row $north_middle north [expr {$middle - $middle_half}] [expr {$middle + $middle_half}]
place_row $east_lanes north [expr {$middle + $middle_half + 1.0}] [expr {$column_to(2) - $margin}]

proc port_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# SOUTH EDGE
# Each south tile column carries its own tile's issue port and the north tile's, about 330 wires on
# M7 alone. A tile's issue pins lie close together, and with both tiles' ports under their pins a
# 0.57 um column of the global router held up to nine of them, every M7 track there. In run C18,
# 508 of the 1,328 issue wires then stepped sideways at the die's edge, over the tile, where no layer
# runs sideways. The ports of a column are therefore spread over its whole width in the order of
# their tile pins, so that each wire takes its step in the spine and runs straight down on M7.
set issue_buses {issue_valid issue_opcode issue_dst_tag issue_src1_tag issue_src1_bypass issue_src1_value
                 issue_src2_tag issue_src2_bypass issue_src2_value}
set issue_widths {1 8 9 9 1 64 9 1 64}
foreach column {0 1 2 3} {
  set ports {}
  foreach tile [list [expr {$column + 4}] $column] {
    set inst [$block findInst u_tile_$tile]
    foreach bus $issue_buses width $issue_widths {
      for {set bit 0} {$bit < $width} {incr bit} {
        set pin_name [expr {$width == 1 ? $bus : "$bus\[$bit\]"}]
        set box [[$inst findITerm $pin_name] getBBox]
        lappend ports [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                            "$bus\[[expr {$tile * $width + $bit}]\]"]
      }
    }
  }
  place_row [lmap entry [lsort -real -index 0 $ports] { lindex $entry 1 }] south \
    [expr {$column_from($column) + $margin}] [expr {$column_to($column) - $margin}]
}

# Each result value bit under its group of lane bits on the north edge, its six buses spread over
# the group's width so that no router column fills with them, and the tags and valids in the
# middle below the lanes' tag fields, two tracks apart for the same reason (run C19)
for {set bit 0} {$bit < $value_width} {incr bit} {
  set group [value_group $bit]
  set from [port_x [lindex $group 0]]
  set step [expr {([port_x [lindex $group end]] - $from) / ($lanes - 1)}]
  for {set bus 0} {$bus < $lanes} {incr bus} {
    place_m7 "result_value\[[expr {$bus * $value_width + $bit}]\]" south [free_track south [expr {$from + $bus * $step}]]
  }
}
set result_pins [interleaved {result_valid result_tag} {1 9} $lanes]
set result_half [expr {[llength $result_pins] * 0.256 / 2}]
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
