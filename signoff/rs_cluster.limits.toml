# Scheduler cluster top: dispatch router, result-bus stage, AHB-Lite slave, shift clocks
kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's own planned 15,000 instances

[limits]
ir_drop_pct = 1.9                  # bumps to tile pins; with the tile's 0.5%, 3% at 1.25x peak power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func", "shift"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5

[[timing.clock]]
name = "shift_clk_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["disp_valid", "disp_tile", "disp_opcode", "disp_dst_tag", "disp_src*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = "issue_*"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[goal]]
figure = "bench_dispatch_rate"     # operations accepted per cycle, sustained
min = 6.0

[[goal]]
figure = "bench_issue_rate"        # operations issued per cycle, all tiles ready
min = 8.0

# Outline fixed at RTL freeze: 460.080 x 171.180 um, two rows of four tiles about the spine
[[goal]]
figure = "die_area_um2"
max = 78757.0
