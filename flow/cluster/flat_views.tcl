source flow/cluster/load.tcl

# NETLIST AND ESTIMATED PARASITICS OF ONE LEVEL
# The tile's placed database is read as it stands in the tile's build and written only here.
set flat $::env(CLUSTER_BUILD)/flat
file mkdir $flat
set level $::env(FLAT_LEVEL)
if {$level eq "rs_tile"} {
  read_db build/rs_tile/detail_place.odb
} else {
  read_db $::env(CLUSTER_BUILD)/detail_place.odb
}
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $flat/$level.spef
write_verilog $flat/$level.v
