# The clock buffer ahead of one lane register made ten times slower
set late_pin [lindex [get_pins -hierarchical *lane_dst_tag*/CLK] 0]
set leaf_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
set_timing_derate -late 10 -cell_delay [get_cells -of_objects $leaf_driver]
