# Fergana-T1 eight-tile cluster top: the specification's limits.
kind = "block"
kit = "asap7"
cells = 32000                      # twice the top's own 16,000-cell estimate, a ceiling

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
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

# Coefficient input and its ready, west edge (65% of the period)
[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Packet output, east edge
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
min = 0.973                        # 7.0 G decisions/s over the 7.2 G/s peak (0.9722), rounded up

[[goal]]
figure = "die_area_um2"
max = 138000                       # eight tiles of at most 12,500 um2 drawn about square, two rows of four with channels of 12 um at most, and the unit strips of the six-tile die
