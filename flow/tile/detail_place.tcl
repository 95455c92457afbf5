source flow/tile/load.tcl
load_stage $::env(TILE_BUILD)/repair.odb

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

write_db $::env(TILE_BUILD)/detail_place.odb
