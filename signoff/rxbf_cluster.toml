include = "signoff/rxbf_cluster.limits.toml"
design = "designs/rxbf_cluster.json"
patience = 4

[files]
synth = "build/rxbf_cluster/1_synth.v"
odb = "build/rxbf_cluster/6_eco.odb"
gds = "build/rxbf_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_cluster.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rxbf_cluster.scan_shift.sdc"]

[[macro]]
name = "rxbf_tile"
lef = "build/rxbf_tile/views_final/rxbf_tile.lef"
gds = "build/rxbf_tile/6_final.gds"
lib = { slow = "build/rxbf_tile/views_final/rxbf_tile_SS.lib", typical = "build/rxbf_tile/views_final/rxbf_tile_TT.lib", fast = "build/rxbf_tile/views_final/rxbf_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement, so the synthesised netlist has neither; scan_out is tied low in the RTL, and each tile's scan_in, tied low there too, is driven by its chain after stitching"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the scan chains enter a tile, transparent while the launching clock is low"

# Power on the workload's full-rate window, with the configuration loaded
# at the signed-off cfg_clk period of 10 ns. Package bumps, one of each rail
# on a staggered 50 um grid, each where an M9 strap crosses an M8 strap of
# its own net.
[power]
workload = "+test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0], ["M9", 25.0, 175.0],
  ["M9", 25.0, 225.0], ["M9", 25.0, 275.0], ["M9", 25.0, 325.0], ["M9", 25.0, 375.0],
  ["M9", 75.0, 25.0], ["M9", 75.0, 75.0], ["M9", 75.0, 125.0], ["M9", 75.0, 175.0],
  ["M9", 75.0, 225.0], ["M9", 75.0, 275.0], ["M9", 75.0, 325.0], ["M9", 75.0, 375.0],
  ["M9", 125.0, 25.0], ["M9", 125.0, 75.0], ["M9", 125.0, 125.0], ["M9", 125.0, 175.0],
  ["M9", 125.0, 225.0], ["M9", 125.0, 275.0], ["M9", 125.0, 325.0], ["M9", 125.0, 375.0],
  ["M9", 175.0, 25.0], ["M9", 175.0, 75.0], ["M9", 175.0, 125.0], ["M9", 175.0, 175.0],
  ["M9", 175.0, 225.0], ["M9", 175.0, 275.0], ["M9", 175.0, 325.0], ["M9", 175.0, 375.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 50.0, 100.0], ["M9", 50.0, 150.0], ["M9", 50.0, 200.0],
  ["M9", 50.0, 250.0], ["M9", 50.0, 300.0], ["M9", 50.0, 350.0], ["M9", 100.0, 50.0],
  ["M9", 100.0, 100.0], ["M9", 100.0, 150.0], ["M9", 100.0, 200.0], ["M9", 100.0, 250.0],
  ["M9", 100.0, 300.0], ["M9", 100.0, 350.0], ["M9", 150.0, 50.0], ["M9", 150.0, 100.0],
  ["M9", 150.0, 150.0], ["M9", 150.0, 200.0], ["M9", 150.0, 250.0], ["M9", 150.0, 300.0],
  ["M9", 150.0, 350.0],
]

# Register port request, a four-phase level from cfg_clk into a two-flop
# synchronizer on clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*"]
reason = "four-phase request level, two-flop synchronizer u_reg_core.u_request_sync on clk"

# Register port acknowledge, a level from clk into a two-flop synchronizer on cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.ack*"]
reason = "four-phase acknowledge level, two-flop synchronizer u_reg_port.u_ack_sync on cfg_clk"

# Request fields, held on cfg_clk while the request is high
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write*", "u_reg_port.addr*", "u_reg_port.wdata*"]
reason = "held from the accepted request until the acknowledge, loaded on clk only while the synchronized request is high"

# Read data and error, held on clk while the acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata*", "u_reg_core.error*"]
reason = "held by the core side while its acknowledge is high, loaded on cfg_clk only with the synchronized acknowledge"

# Configuration reset into the core-side handshake registers
[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reg_core.u_port_reset.meta*"]
modes = ["func"]
reason = "cfg_rst_n reaches clk only through the two-flop reset synchronizer u_reg_core.u_port_reset"

# The same pin as the synchronous reset of the cfg_clk side
[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_reg_port.*"]
modes = ["func"]
reason = "synchronous reset of the cfg_clk registers, timed on cfg_clk with the 4 ns budget of the register port; it is asynchronous only to clk"
