# CORE CLOCK
# Both halves of the tile's flops carry core_clk in functional mode.
create_clock -name core_clk -period 1250 [get_ports {clk_a clk_b}]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
# Timing views for the cluster are written without drivers, because write_timing_model counts
# the clock port's driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_inputs]
set_load 4 [all_outputs]

# SCAN ENABLE
# The flow leaves scan_en free, so that hold repair also sees the shift paths. Sign-off holds it low.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# DISPATCH
# Lane register and crossbar in the spine
set_input_delay {*}$outside -max 550 [get_ports {disp_*}]
set_input_delay {*}$outside -min 50 [get_ports {disp_*}]

# RESULT BUSES
# Result register in the middle of the spine, far tile
set_input_delay {*}$outside -max 500 [get_ports {result_*}]
set_input_delay {*}$outside -min 50 [get_ports {result_*}]

# GRANT LOOP
# Ready flop to grant pin 410 ps, wake pin to ready flop 480 ps
set_output_delay {*}$outside -max 840 [get_ports {grant_valid grant_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {grant_valid grant_tag*}]
set_input_delay {*}$outside -max 770 [get_ports {wake_*}]
set_input_delay {*}$outside -min 50 [get_ports {wake_*}]

# ISSUE
set_output_delay {*}$outside -max 1050 [get_ports {issue_valid issue_opcode* issue_dst_tag* issue_src*}]
set_output_delay {*}$outside -min 0 [get_ports {issue_valid issue_opcode* issue_dst_tag* issue_src*}]

# CONTROL
# The reset register stands beside the tile. The tile keeps the rest of the cycle to spread rst_n
# over its flops, and for the path through credit_return.
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 50 [get_ports rst_n]

# issue_disable gates grant_valid in the cycle of the pick, one gate before the pin, so the tile
# keeps only 100 ps. The flop that launches it must stand within about 100 um of the pin.
set_input_delay {*}$outside -max 250 [get_ports issue_disable]
set_input_delay {*}$outside -min 50 [get_ports issue_disable]

# The credit register is in the middle of the spine. The tile keeps 400 ps for the count's
# non-zero test, the top gets the rest.
set_output_delay {*}$outside -max 850 [get_ports credit_return]
set_output_delay {*}$outside -min 0 [get_ports credit_return]

# Occupancy is a count of the valid bits, summed by the top's counters in the AHB block at the
# west end of the spine, so the top's long wire and the tile's adder share the cycle equally.
set_output_delay {*}$outside -max 650 [get_ports {occupancy*}]
set_output_delay {*}$outside -min 0 [get_ports {occupancy*}]
