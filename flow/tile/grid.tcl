source flow/tile/load.tcl
load_stage $::env(TILE_BUILD)/pins.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set m6 [[ord::get_db_tech] findLayer M6]

# RESERVED M6 BANDS
# The cluster takes one third of the M6 tracks over the tile for its trunks to the far tiles.
# Six bands, each a third of one sixth of the height and centred in it, so the bands are symmetric
# about the middle and line up in the mirrored row. Band edges fall halfway between tracks.
set bands 6
set track_offset 16
set track_pitch 64
set period [expr {[$die dy] / double($bands)}]
set reserved 0
for {set band 0} {$band < $bands} {incr band} {
  set low [expr {$track_offset + (round(($band + 1 / 3.0) * $period - $track_offset) / $track_pitch) * $track_pitch - $track_pitch / 2}]
  set high [expr {$track_offset + (round(($band + 2 / 3.0) * $period - $track_offset) / $track_pitch) * $track_pitch + $track_pitch / 2}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  incr reserved [expr {($high - $low) / $track_pitch}]
  lappend band_edges $low $high
}
set tracks [expr {([$die dy] - $track_offset) / $track_pitch + 1}]
puts [format "Reserved %d of %d M6 tracks (%.1f%%) in %d bands" $reserved $tracks [expr {100.0 * $reserved / $tracks}] $bands]
if {3 * $reserved < $tracks} {
  error "The bands reserve less than a third of the M6 tracks"
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# POWER GRID
# Rails on M1 and M2, straps on M5 as in the kit's stock grid. The M6 straps are the tile's supply
# pins: two pairs in each gap between bands, a sixth of a period either side of the gap's centre.
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set strap_pair [expr {2 * 0.288 + 0.096}]
set period_um [ord::dbu_to_microns [expr {round($period)}]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
foreach centre [list [expr {$period_um / 6}] [expr {5 * $period_um / 6}]] {
  add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $period_um \
    -offset [format %.3f [expr {$centre - $strap_pair / 2 - $core_bottom}]]
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# No supply strap may enter a band
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
      foreach {low high} $band_edges {
        if {[$wire yMax] > $low && [$wire yMin] < $high} {
          error "A $net strap on M6 at y [ord::dbu_to_microns [$wire yMin]] um enters a reserved band"
        }
      }
    }
  }
}

write_db $::env(TILE_BUILD)/grid.odb
