# The eight-tile cluster top of release 1.5 with the repairs of release 1.5, patched at registers onto release 1.5's
# routed top, on the repaired tile
include = ["signoff/fergana_t1_x8_1g_repair.limits.toml", "signoff/fergana_t1_x8_1g_repair.bumps.toml",
           "signoff/fergana_t1_x8_1g_repair.frozen.toml"]
design = "designs/fergana_t1_x8_1g_repair.json"
patience = 4

[files]
synth = "build/x8_1g_repair/fergana_t1/synth/fergana_t1.v"
def = "build/x8_1g_repair/fergana_t1/final/fergana_t1.def"
gds = "build/x8_1g_repair/fergana_t1/final/fergana_t1.gds"

# The design description holds as many runs as the bench may take; this run of the same bench, one of the
# repair runs, resets the core six times while headers are being built
[[extra_bench]]
top = "fergana_t1_tb"
files = ["build/x8_1g_repair/source/tb/fergana_t1_tb.sv"]
plusargs = ["+test=core_pulses +case=top_core_pulse +pulses=6 +pulse_window=40000 +hold=3000 +ready=80 +seed=23"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "t1_tile"
lef = "build/x8_1g_repair/t1_tile/views/t1_tile.lef"
gds = "build/x8_1g_repair/t1_tile/final/t1_tile.gds"
lib = { slow = "build/x8_1g_repair/t1_tile/views/t1_tile_SS.lib", typical = "build/x8_1g_repair/t1_tile/views/t1_tile_TT.lib", fast = "build/x8_1g_repair/t1_tile/views/t1_tile_FF.lib" }
report = "build/signoff/t1_tile_1g_repair/report.json"

[[mode]]
name = "func"
sdc = ["constraints/fergana_t1_x8_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fergana_t1_x8_1g.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "reset pins, sampled by a three-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack_q", "u_config.reload_q", "u_ring_node.error_ack_q", "u_ring_node.stat_req_q", "u_ring_node.update_req_q", "u_status.ack_q", "u_status.req_q"]
reason = "request and acknowledge flags of the four-phase handshakes between the ring node and the core (configuration update, reload, status read, error report); each is held until its answer comes back"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.update_data"]
to = ["u_config.set_q"]
reason = "configuration update held by the ring node from its request until the core acknowledges; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.stat_addr"]
to = ["u_status.stat_data"]
reason = "status address held by the ring node with its read request until the acknowledge; the core selects the status word on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.stat_data"]
to = ["u_ring_node.ring_out_data"]
reason = "status word held by the core with its acknowledge until the request falls; the ring node takes it on the synchronized acknowledge"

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
