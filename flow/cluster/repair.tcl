source flow/cluster/load.tcl
load_stage $::env(CLUSTER_BUILD)/stitch.odb

# TIE CELLS
# Synthesis leaves one tie cell per constant. On the routed top of run C35 one TIELOx1 held the four
# phase gates' SE pins low over a 187 um net, 0.360 ns of slew at SS (limit 0.32). Each load gets a
# tie cell of its own beside it.
set tie_ports [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} { dict set tie_ports $master/H 1 }
  if {[string match TIELO* $master]} { dict set tie_ports $master/L 1 }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation 1.0 $port
}
puts "Tie cells after the split: [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] TIE*]]"

# ELECTRICAL REPAIR
# repair_design leaves alone a net that case analysis holds, and test_mode runs from the west edge to
# all 21 clock muxes. It is released here so that its net is buffered like any other.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# SETUP REPAIR
# The placement is not legal yet, so the repairs are legalized in the next stage
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_last_gasp
report_worst_slack -max -digits 1
global_connect

write_db $::env(CLUSTER_BUILD)/repair.odb
