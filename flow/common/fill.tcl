source flow/$::env(FLOW_LEVEL)/load.tcl
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1
# Each level fills the database of its last repair stage on the routed wires, which FLOW_FILL_FROM names
set from [expr {[info exists ::env(FLOW_FILL_FROM)] ? $::env(FLOW_FILL_FROM) : "detail_route"}]
load_stage $build/$from.odb
set block [ord::get_db_block]
set reports $build/reports

# FILL
# Filler cells have no metal beyond their rails, so they may follow the router.
filler_placement -prefix FILLER_ [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# FINAL VIEWS
# Written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

# TIMING
# func with extracted parasitics, setup at SS and hold at FF
# OpenSTA reads the extraction back, since extract_parasitics alone left the placement's estimate
# in the timing (run T10: +25.9 ps here, -54 ps in sign-off)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set_propagated_clock [all_clocks]
set summary [open $reports/final_func.txt w]
puts $summary [format "func: setup at SS worst %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "func: hold at FF worst %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary
puts [exec cat $reports/final_func.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
