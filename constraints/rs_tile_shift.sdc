# SHIFT CLOCKS
# Two phases of the divided core clock, a quarter of a 5 ns period wide, b rising half a period after a
create_clock -name shift_clk_a -period 5000 -waveform {0 625} [get_ports clk_a]
create_clock -name shift_clk_b -period 5000 -waveform {2500 3125} [get_ports clk_b]
set_clock_uncertainty -setup 30 [get_clocks {shift_clk_a shift_clk_b}]
set_clock_uncertainty -hold 10 [get_clocks {shift_clk_a shift_clk_b}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_inputs]
set_load 4 [all_outputs]

# SCAN ENABLE
# The flow leaves scan_en free, so that hold repair also sees the shift paths. Sign-off holds it high.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 1 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk_a]

# FUNCTIONAL PORTS
# Scan flops still time their D pins while they shift. The functional budgets are kept, against
# the phase on clk_a, which gives the tile at least as much time as in func mode.
set functional_inputs [get_ports {disp_* result_* wake_* rst_n issue_disable}]
set_input_delay {*}$outside -max 810 $functional_inputs
set_input_delay {*}$outside -min 50 $functional_inputs
set functional_outputs [get_ports {grant_* issue_valid issue_opcode* issue_dst_tag* issue_src* credit_return occupancy*}]
set_output_delay {*}$outside -max 1050 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
