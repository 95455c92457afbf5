include = ["signoff/rs_cluster.limits.toml", "flow/cluster/bump_sources.toml"]
design = "design.json"
# Eight tiles and the top: every tool gets three times its usual time
patience = 3

# The final database by default; an earlier stage can be named for a first look at crossings
[vars]
cluster_db = "build/rs_cluster/final.odb"

[files]
synth = "build/rs_cluster/1_synth.v"
odb = "$cluster_db"
gds = "build/rs_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rs_cluster_func.sdc", "constraints/rs_cluster_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rs_cluster_shift.sdc", "constraints/rs_cluster_scan.sdc"]

[[macro]]
name = "rs_tile"
lef = "build/rs_tile/abstract/rs_tile.lef"
gds = "build/rs_tile/final.gds"
lib = { slow = "build/rs_tile/abstract/rs_tile_SS.lib", typical = "build/rs_tile/abstract/rs_tile_TT.lib", fast = "build/rs_tile/abstract/rs_tile_FF.lib" }

[[timing.clock]]
name = "fabric_clk"
uncertainty_ns = [0.010, 0.030]

# Ports that the specification leaves to us: disp_credit and core_rst_n at 500 ps,
# fabric_rst_n as an AHB input, scan ports, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "top scan segments are stitched in the layout, ahead of each tile's chains"

# AHB SLAVE
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every transfer with OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is to one whole word whatever the size, a transfer is told by htrans[1] alone, and the writable fields lie in bits 7 to 0"

# Power over the release window of the workload run, where all eight tiles issue
[power]
workload = "test=workload,seed=1"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_slave.issue_disable"]
reason = "issue disable bits, each through a two-flop core_clk synchronizer beside its tile"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_ahb_regs.u_slave.u_core_reset_sync.meta"]
reason = "core reset into the fabric domain's core-reset flag, a two-flop fabric_clk synchronizer with no reset; in the core domain it is a synchronous input"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_slave.read_request"]
reason = "request of the four-phase read handshake, raised only while the synchronized acknowledge is low and held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_core_read.read_acknowledge"]
reason = "acknowledge of the four-phase read handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_slave.read_address"]
reason = "read address, loaded only as the request rises and held until its acknowledge has fallen; the core's held-data register loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_core_read.read_data"]
reason = "held data, loaded only on a new request and kept until the acknowledge falls; hrdata loads on the synchronized acknowledge"
