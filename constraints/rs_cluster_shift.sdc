# CORE CLOCK
# In shift mode core_clk clocks only the phase counter and the four phase gates
create_clock -name core_clk -period 1250 [get_ports core_clk]

# MODE
# Shift mode: every clock mux passes its phase and the phase counter runs
set_case_analysis 1 [get_ports test_mode]
# The flow leaves scan_en free, see the scan ports' constraints. Sign-off holds it high.
if {[info exists ::SIGNOFF_MODE]} {
  # Shift mode: scan flops take scan data and the operand clock gates stay open
  set_case_analysis 1 [get_ports scan_en]
}

# SHIFT PHASES
# Phase p is the core_clk pulse that its gate passes once every four cycles, rising p core cycles
# after phase 0. Each phase counts from the core_clk port, because -source on the gate's own CLK
# pin stops this OpenSTA. The gate's only arc to GCLK is from CLK, so the latency is the same.
create_generated_clock -name shift_clk_0 -source [get_ports core_clk] -edges {1 2 9} \
  [get_pins u_shift_clocks.u_shift_gate_0.u_icg/GCLK]
create_generated_clock -name shift_clk_1 -source [get_ports core_clk] -edges {3 4 11} \
  [get_pins u_shift_clocks.u_shift_gate_1.u_icg/GCLK]
create_generated_clock -name shift_clk_2 -source [get_ports core_clk] -edges {5 6 13} \
  [get_pins u_shift_clocks.u_shift_gate_2.u_icg/GCLK]
create_generated_clock -name shift_clk_3 -source [get_ports core_clk] -edges {7 8 15} \
  [get_pins u_shift_clocks.u_shift_gate_3.u_icg/GCLK]

set shift_clocks [get_clocks {core_clk shift_clk_*}]
set_clock_uncertainty -setup 30 $shift_clocks
set_clock_uncertainty -hold 10 $shift_clocks

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival shift_clk_0]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and ignores the functional outputs while it shifts.
# They are timed against phase 0 so that every path through them keeps a bound. The bound is the
# west pins' 250 ps, since a full core period after phase 0 leaves nothing for the later phases.
set data_inputs [get_ports {disp_valid* disp_tile* disp_opcode* disp_dst_tag* disp_src1_* disp_src2_*
                            result_* core_rst_n fabric_rst_n
                            ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set data_outputs [get_ports {disp_credit* issue_* ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$tester -max 250 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 250 $data_outputs
set_output_delay {*}$tester -min 0 $data_outputs

# SCAN FLOP DATA PINS
# A scan flop takes SI while SE is high (the kit's SDFH next state is SE ? SI : D), so in shift mode
# its D pin is never sampled. The kit's SDFH views carry a setup and a hold arc on D with no
# condition, beside the pairs that hold only while SE is low, and those arcs timed functional paths
# between the shift phases that no shift takes (40 hold endpoints at -200 ps in run C27). Both
# checks on the D pins of the scan flops are cut in this mode only. The scan shift simulation of the
# final netlist shifts every chain with scan_en high and compares every flop's captured bit.
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == D"]

# TILE DATA PINS
# Inside the tile every register is a scan flop whose SE is the tile's scan_en pin, and every clock
# gate has scan_en as its test enable and passes the clock while it is high, so in shift mode no
# register or clock gate of a tile uses what its functional inputs carry. The tile's Liberty view times those inputs against its clock pins with
# no such condition, and so timed paths between the shift phases that no shift takes (43 setup
# endpoints to -112.9 ps in run C32, from the issue_disable synchronizers on phase 3 to the tiles
# on phase 0). Setup and hold to the tiles' functional input pins are cut in this mode only; the
# tiles' clock, scan_in, scan_en and test_mode pins keep every check, and the tile's own shift-mode
# sign-off times its inputs against its phase. The scan shift simulation of the final netlist
# shifts every chain through all eight tiles with scan_en high.
set tile_data_pins {}
foreach pin [get_pins -of_objects [get_cells u_tile_*]] {
  if {[get_property $pin direction] ne "input"} continue
  if {[regexp {^(clk_a|clk_b|scan_in|scan_en|test_mode)} [get_name $pin]]} continue
  lappend tile_data_pins $pin
}
set_false_path -to $tile_data_pins
