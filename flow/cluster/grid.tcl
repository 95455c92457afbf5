source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNELS
# Rails under the rows, joined straight to the M7 straps above them
define_pdn_grid -name cluster -voltage_domains CORE
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# STRAPS
# M7 crosses both tile rows and lands on every M6 strap of the tiles. M8 and M9 spread the bumps'
# current; a pair of M9 straps lies under every 16 um bump pad.
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid cluster -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid cluster -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0 -snap_to_grid

add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M7}
add_pdn_connect -grid cluster -layers {M7 M8}
# The stock via arrays break the V8 rules, so the cuts are spread out
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# TILES
# The stock V6 arrays stand 34 nm apart where the rules want 45
define_pdn_grid -name tiles -macro -cells rs_tile -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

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
