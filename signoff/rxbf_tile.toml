include = "signoff/rxbf_tile.limits.toml"
design = "designs/rxbf_tile.json"

[files]
synth = "build/rxbf_tile/1_synth.v"
odb = "build/rxbf_tile/6_final.odb"
gds = "build/rxbf_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxbf_tile.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rxbf_tile.scan_shift.sdc"]
