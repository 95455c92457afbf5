# Scheduler tile, hardened once and placed eight times in the cluster
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 instances

[limits]
ir_drop_pct = 0.5                  # tile share of 3% at 1.25x peak power: (0.5 + 1.9) x 1.25 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "shift_clk_*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# Outline fixed at RTL freeze: 107.568 x 65.610 um from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7058.0
