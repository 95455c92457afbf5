source flow/tile/load.tcl
load_stage $::env(ORFS_RESULTS)/1_synth.odb
set block [ord::get_db_block]

# CELL AREA
# Flops are counted at the area of their scan twins, which replace them before placement.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Netlist: %d cells, %.1f um2 with scan flops" [llength [$block getInsts]] $cell_area]
if {$::env(TILE_CELL_AREA) ne ""} {
  set cell_area $::env(TILE_CELL_AREA)
  puts "Outline planned from an estimated cell area of $cell_area um2"
}
if {$cell_area < 100.0} {
  error "The netlist holds $cell_area um2 of cells, too little to size the tile from"
}

# OUTLINE
# Core at 52% utilization, long edge east to west in the plan's proportion of 98 x 58.5 um.
# A strip of two rows along the north edge holds the pins clear of the M5 straps. One row along
# the south edge keeps the lowest rail and its vias inside the die.
set utilization 0.52
set aspect [expr {58.5 / 98.0}]
set core_area [expr {$cell_area / $utilization}]
set row_pair 0.54
set pin_strip 0.54
set south_strip 0.27
set core_height [expr {ceil(sqrt($core_area * $aspect) / $row_pair) * $row_pair}]
set width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set height [expr {$south_strip + $core_height + $pin_strip}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $south_strip $width [expr {$south_strip + $core_height}]] -site asap7sc7p5t
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $width $height $width $core_height \
  [expr {100.0 * $cell_area / ($width * $core_height)}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# TIE CELLS
# One tie cell for each load, placed beside it
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

write_db $::env(TILE_BUILD)/floorplan.odb
