source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNELS
# The rails climb only to M5 straps, which M6 straps inside the spine join to the M7 straps. Rails
# joined straight to M7 (run C27) put a V2 to V6 stack at every rail under every strap, whose stock
# V6 arrays gave 25,809 spacing markers and whose M4 and M6 pads blocked the spine's sideways tracks.
# Each net has an M5 strap every 5.4 um. At 10.8 um (runs C28 to C32) sign-off's IR drop on C32 rose
# along each rail from about 9 mV over a strap to 17.9 mV between two, where the result stage's clock
# buffers crowd the spine's south side (1.9% is 13.3 mV): the single-cut V1 and V2 under each strap
# and the 0.018 um rails carry the drop, and half the spacing halves the rail's length to a strap
# and doubles the cuts.
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 4.7 -snap_to_grid

# Four pairs, all between the tile rows, so that no spine strap crosses a tile
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set spine_low [ord::dbu_to_microns [expr {[[[$block findInst u_tile_4] getBBox] yMax] - $core_bottom}]]
set spine_high [ord::dbu_to_microns [expr {[[[$block findInst u_tile_0] getBBox] yMin] - $core_bottom}]]
set m6_pitch 10.8
set m6_pairs [expr {int(($spine_high - $spine_low - 2.0) / $m6_pitch) + 1}]
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset [expr {$spine_low + 3.0}] -number_of_straps $m6_pairs -snap_to_grid

# STRAPS
# M7 crosses both tile rows and lands on every M6 strap of the tiles and of the spine. M8 and M9
# spread the bumps' current; a pair of M9 straps lies under every 16 um bump pad.
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0 -snap_to_grid

add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# The stock V6 and V8 arrays break the spacing rules, so their cuts are spread out
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# TILES
# The stock V6 arrays stand 34 nm apart where the rules want 45
define_pdn_grid -name tiles -macro -cells rs_tile -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Spine straps between the tile rows only
set m6 [[ord::get_db_tech] findLayer M6]
set spine_straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
      set low [ord::dbu_to_microns [expr {[$wire yMin] - $core_bottom}]]
      set high [ord::dbu_to_microns [expr {[$wire yMax] - $core_bottom}]]
      if {$low < $spine_low || $high > $spine_high} {
        error "A $net strap on M6 at y $low um lies outside the spine"
      }
      incr spine_straps
    }
  }
}
if {$spine_straps != 2 * $m6_pairs} {
  error "Expected [expr {2 * $m6_pairs}] M6 straps in the spine, found $spine_straps"
}

# Every tile strap reached
foreach cell [get_cells u_tile_*] {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  foreach net {VDD VSS} {
    if {[[$inst findITerm $net] getNet] eq "NULL"} {
      error "[$inst getName]/$net is not connected"
    }
  }
}

write_db $::env(CLUSTER_BUILD)/grid.odb
