# Bad case for the repair stage's marker check (flow/cluster/eco_markers.tcl): the ECO's database
# with one 2 um M3 wire added on a new net, across the spine's wires at x = 200 um, which must show
# as new shorts that the check in a box around each keeps, and stop the check.
read_db $::env(ECO_MARKERS_BAD_IN)
set block [ord::get_db_block]
set net [odb::dbNet_create $block bad_case_short]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M3] ROUTED
$encoder addPoint [ord::microns_to_dbu 200.007] [ord::microns_to_dbu 70.011]
$encoder addPoint [ord::microns_to_dbu 200.007] [ord::microns_to_dbu 71.991]
$encoder end
write_db $::env(ECO_MARKERS_BAD_OUT)
