include = "signoff/rs_tile.limits.toml"
design = "designs/rs_tile.json"

# The final database by default; an earlier stage can be named for a first look
[vars]
tile_db = "build/rs_tile/final.odb"

[files]
synth = "build/rs_tile/orfs/results/asap7/rs_tile/base/1_2_yosys.v"
odb = "$tile_db"
gds = "build/rs_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rs_tile_func.sdc", "constraints/rs_tile_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rs_tile_shift.sdc", "constraints/rs_tile_scan.sdc"]

# Tile port budgets, from the budget table of the plan
[[timing.port]]
name = "*"
input_ns = [0.05, 0.15]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.05, 0.55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.05, 0.50]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["wake_*"]
modes = ["func"]
input_ns = [0.05, 0.77]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
output_ns = [0.0, 0.84]
load_ff = 4

[[timing.port]]
name = ["issue_valid", "issue_opcode", "issue_dst_tag", "issue_src*"]
modes = ["func"]
output_ns = [0.0, 1.05]
load_ff = 4

[[timing.port]]
name = ["issue_disable"]
modes = ["func"]
input_ns = [0.05, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.05, 0.15]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["credit_return"]
modes = ["func"]
output_ns = [0.0, 0.85]
load_ff = 4

[[timing.port]]
name = ["occupancy"]
modes = ["func"]
output_ns = [0.0, 0.65]
load_ff = 4

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
