source flow/tile/load.tcl
load_stage $::env(TILE_BUILD)/stitch.odb

# Scan flops may be resized and moved between thresholds from here on, since no flop is left to
# be mapped to them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}

# PLACEMENT REGIONS
# Removed once global placement has placed their groups. The legalizer keeps every cell outside a
# group out of its region, and repair's buffers join no group (in T11, 19 um2 of them stood in
# the grant loop region after repair and 1 um2 after legalization).
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# SETUP REPAIR
# Setup at the slow corner with ideal clocks. Hold waits for the clock tree.
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns

write_db $::env(TILE_BUILD)/repair.odb
