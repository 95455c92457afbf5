# The block's constraints: its input launched at a register clock pin, as the tile's are
create_clock -name core_clk -period 1250 [get_ports clk]
set_input_delay 300 -clock core_clk -reference_pin [get_pins ff/CLK] [get_ports a]
set_output_delay 300 -clock core_clk [get_ports q]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
