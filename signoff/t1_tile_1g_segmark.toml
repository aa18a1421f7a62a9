# The coder tile with segmentation symbols: release 1.3's tile patched at registers, as an ECO on its routed layout
include = ["signoff/t1_tile_1g_segmark.limits.toml", "signoff/t1_tile_1g_segmark.frozen.toml"]
design = "designs/t1_tile_1g_segmark.json"

[files]
synth = "build/x8_1g_segmark/t1_tile/synth/t1_tile.v"
def = "build/x8_1g_segmark/t1_tile/final/t1_tile.def"
gds = "build/x8_1g_segmark/t1_tile/final/t1_tile.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/t1_tile_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/t1_tile_1g.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Every tile port is registered inside the tile and each chain is one hop across a channel, which
# leaves 40% of the period to each side and 20% to the channel wire and the skew between tiles.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0


# The ECO's start and what it may change are in the .frozen.toml beside this file. Its own
# targets, on the frozen check's figures:
[[goal]]
figure = "eco_cells_added_share"
value = "cells_added / placed_cells"
max = 0.02

[[goal]]
figure = "eco_cells_removed_share"
value = "cells_removed / placed_cells"
max = 0.02
