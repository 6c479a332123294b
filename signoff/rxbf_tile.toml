include = "signoff/rxbf_tile.limits.toml"
design = "designs/rxbf_tile.json"

[files]
synth = "build/rxbf_tile/1_synth.v"
odb = "build/rxbf_tile/6_eco.odb"
gds = "build/rxbf_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_tile.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rxbf_tile.scan_shift.sdc"]

# Tile port budgets, as the tile's own constraints set them
[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_inject", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "wr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement, so the synthesised netlist has neither; scan_out is tied low in the RTL"

# Tile utilization
# The specification's 62% is the floorplan's figure: the placed scan
# netlist against the core, which scripts/check_floorplan.py holds on the
# placed tile. The clock tree and the hold buffers of the back end add about
# six points to it (tile-route-1). On the final layout the project holds it
# between that figure and 70%, its own bound for a clean detailed route.
[[goal]]
figure = "utilisation_pct"
min = 60.0
max = 70.0
