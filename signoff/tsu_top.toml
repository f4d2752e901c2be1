include = "signoff/tsu_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
