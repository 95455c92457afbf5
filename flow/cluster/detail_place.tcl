source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/repair.odb

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(CLUSTER_BUILD)/detail_place.odb
