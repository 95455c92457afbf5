# SCAN PORTS
# Chains 0 and 1 shift on clk_a, chains 2 and 3 on clk_b. In func mode both carry core_clk.
if {[llength [get_clocks -quiet shift_clk_a]]} {
  set chain_a [at_mean_arrival shift_clk_a]
  set chain_b [at_mean_arrival shift_clk_b]
} else {
  set chain_a [at_mean_arrival core_clk]
  set chain_b $chain_a
}

# The top's chain segment and its wire to the tile take half of a core cycle, the shortest cycle these ports see.
set_input_delay {*}$chain_a -max 600 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$chain_a -min 50 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$chain_b -max 600 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$chain_b -min 50 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$chain_a -max 600 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$chain_a -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$chain_b -max 600 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$chain_b -min 0 [get_ports {scan_out[2] scan_out[3]}]

# SCAN ENABLE
# Timed only in the flow, where it is left free. It reaches every scan flop, so the tile keeps 750 ps.
set_input_delay {*}$chain_a -max 500 [get_ports scan_en]
set_input_delay {*}$chain_a -min 50 [get_ports scan_en]
