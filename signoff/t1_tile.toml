include = "signoff/t1_tile.limits.toml"
design = "designs/t1_tile.json"

[files]
synth = "build/t1_tile/synth/t1_tile.v"
def = "build/t1_tile/final/t1_tile.def"
gds = "build/t1_tile/final/t1_tile.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/t1_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/t1_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
