source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/scan.odb

# GLOBAL PLACEMENT
# The top's cells fill only a small part of the spine but gather under their pins in its middle.
# At a target density of 0.5 that held 40 to 49% of each 20 x 10 um window after repair (run C21),
# and the detailed router cleared its M2 violations there only slowly (9,877 left after five
# passes). A target of 0.3 spreads them along more of the spine (C22: 3,505 after five passes).
global_placement -density 0.3 -timing_driven -pad_left 1 -pad_right 1

# Buffers that the timing-driven placer kept need their supply pins
global_connect

write_db $::env(CLUSTER_BUILD)/global_place.odb
