# Fergana-T1 coder tile with segmentation symbols and the repairs of release 1.5, an ECO on release 1.4's routed tile: the specification's limits for one hardened tile.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the 24,000-cell estimate, a ceiling

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.34     # coefficient bank or output buffer, 3.0 mW at 0.9 GHz scaled to 1.0 GHz
macro_mw.fakeram7_64x28 = 1.12     # pass record, 1.0 mW at 0.9 GHz scaled to 1.0 GHz
workload = "test=workload,repeat=4,seed=5"   # the bench's workload run, on which the power goal is set

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "decisions_per_tile_cycle"
value = "bench_decisions_per_cycle / bench_tiles"
min = 0.973                        # the 0.9 GHz grade's bar, kept

[[goal]]
figure = "die_area_um2"
max = 12500                        # the eight-tile build's tile outline, 111.40 x 111.51 um for 54% at the floorplan

[[goal]]
figure = "power_mw"
max = 25.0                         # 30% under the 1.0 GHz grade's 35.77 mW, on the same workload
