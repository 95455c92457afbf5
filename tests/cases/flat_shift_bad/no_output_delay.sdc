create_clock -name shift_clk -period 5000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock shift_clk 250 [get_ports {scan_en scan_in enable d}]
