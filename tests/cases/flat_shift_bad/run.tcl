set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_verilog tests/cases/flat_shift_bad/gated.v
link_design gated
read_sdc tests/cases/flat_shift_bad/$::env(FLAT_CASE_SDC)
source flow/cluster/flat_checks.tcl
if {$::env(FLAT_CASE_FREE)} {
  flat_free_scan_enable
}
flat_check_clocked
puts "flat case clean"
