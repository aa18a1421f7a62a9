# Fergana-T1 eight-tile cluster top with the repairs of release 1.5, an ECO on release 1.5's routed top at the same function, outline and pins: the specification's limits.
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own 16,000-cell estimate, a ceiling

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=workload,case=top_workload"   # the bench's workload run, on which the power goal is set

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

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Coefficient input and its ready, west edge: the 722 ps of the 0.9 GHz grade, since the wire across the die is no faster
[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Packet output, east edge, as in the 0.9 GHz grade
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Register ring, south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "decisions_per_tile_cycle"
value = "bench_decisions_per_cycle / bench_tiles"
min = 0.973                        # the 0.9 GHz grade's bar, kept

[[goal]]
figure = "die_area_um2"
max = 138000                       # the eight-tile build's die, 517.89 x 258.93 um

[[goal]]
figure = "bench_mixed6_decisions_per_cycle"
min = 7.0                          # mixed-size load over all eight tiles: 7.0 G decisions/s at 1.0 GHz

[[goal]]
figure = "power_mw"
max = 195.0                        # release 1.4's 194.77 mW with 0.23 mW for a new clock tree, eight tiles and the top, on the same workload

[[goal]]
figure = "placed_cells"
max = 41000                        # about a tenth under release 1.4's 45,836 placed cells at the top, without taps or fill

[[goal]]
figure = "cell_area_um2"
max = 5850.0                       # release 1.4's 6,205.6 um2 less the small buffers that the cell goal takes off, without taps or fill
