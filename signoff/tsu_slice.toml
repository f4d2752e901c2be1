include = "signoff/tsu_slice.limits.toml"
design = "designs/tsu_slice.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
