# The eight-tile cluster top of release 1.4's RTL, laid out again from synthesis for area, on release 1.4's tile
include = ["signoff/fergana_t1_x8_1g_area.limits.toml", "signoff/fergana_t1_x8_1g_area.bumps.toml"]
design = "designs/fergana_t1_x8_1g_area.json"
patience = 4

[files]
synth = "build/x8_1g_area/fergana_t1/synth/fergana_t1.v"
def = "build/x8_1g_area/fergana_t1/final/fergana_t1.def"
gds = "build/x8_1g_area/fergana_t1/final/fergana_t1.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "t1_tile"
lef = "build/x8_1g_segmark/t1_tile/views/t1_tile.lef"
gds = "build/x8_1g_segmark/t1_tile/final/t1_tile.gds"
lib = { slow = "build/x8_1g_segmark/t1_tile/views/t1_tile_SS.lib", typical = "build/x8_1g_segmark/t1_tile/views/t1_tile_TT.lib", fast = "build/x8_1g_segmark/t1_tile/views/t1_tile_FF.lib" }
report = "build/signoff/t1_tile_1g_segmark/report.json"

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

