source flow/tile/load.tcl
load_stage $::env(TILE_BUILD)/scan.odb

# TAP CELLS
# Taps at the platform's distance of 25 um, and one at each end of every row
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
global_connect

write_db $::env(TILE_BUILD)/taps.odb
