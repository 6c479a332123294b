include = "signoff/rxbf_cluster.limits.toml"
design = "designs/rxbf_cluster.json"
patience = 4

[files]
synth = "build/rxbf_cluster/1_synth.v"
odb = "build/rxbf_cluster/6_final.odb"
gds = "build/rxbf_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_cluster.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rxbf_cluster.scan_shift.sdc"]

[[macro]]
name = "rxbf_tile"
lef = "build/rxbf_tile/views/rxbf_tile.lef"
gds = "build/rxbf_tile/6_final.gds"
lib = { slow = "build/rxbf_tile/views/rxbf_tile_SS.lib", typical = "build/rxbf_tile/views/rxbf_tile_TT.lib", fast = "build/rxbf_tile/views/rxbf_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement, so the synthesised netlist has neither; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the scan chains enter a tile, transparent while the launching clock is low"
