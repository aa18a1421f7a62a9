# Build variant. Without VARIANT the build is release 1.0: six tiles, under build/, signed off as
# t1_tile and fergana_t1. VARIANT=x8 builds the eight-tile derivative under build/x8/, signed off
# as t1_tile-x8 and fergana_t1_x8 with the same RTL; its settings are in flow/x8.mk. VARIANT=x8_1g
# builds the same eight-tile build at the 1.0 GHz grade under build/x8_1g/, signed off as t1_tile_1g
# and fergana_t1_x8_1g; its settings are in flow/x8_1g.mk. VARIANT=x8_1g_lp builds the grade's
# low-power revision, whose memories are clocked through gates, under build/x8_1g_lp/, signed off as
# t1_tile_1g_lp and fergana_t1_x8_1g_lp; its settings are in flow/x8_1g_lp.mk. VARIANT=x8_1g_segmark
# builds release 1.4 under build/x8_1g_segmark/: the revision with segmentation symbols, made as an ECO
# on the revision's routed layouts and signed off as t1_tile_1g_segmark and fergana_t1_x8_1g_segmark;
# its settings are in flow/x8_1g_segmark.mk and its patches in eco/. VARIANT=x8_1g_area builds release 1.5
# under build/x8_1g_area/: release 1.4's RTL and routed tile, with the top laid out again from synthesis
# for area; its settings are in flow/x8_1g_area.mk. VARIANT=x8_1g_repair builds release 1.7 under
# build/x8_1g_repair/: release 1.5 with the repairs and the readback's read-ahead in eco/repair/, made as
# an ECO on release 1.4's routed tile and release 1.5's routed top and signed off as t1_tile_1g_repair and
# fergana_t1_x8_1g_repair; its settings are in flow/x8_1g_repair.mk.

VARIANT ?=
ifeq ($(VARIANT),)
BUILD := build
TILE_SIGNOFF := t1_tile
TOP_SIGNOFF := fergana_t1
TOP_DESIGN := designs/fergana_t1.json
TILE_DESIGN := designs/t1_tile.json
TILE_LIMITS := signoff/t1_tile.limits.toml
BENCH_TOP := top
BENCH_TILE := tile
else ifeq ($(VARIANT),x8)
BUILD := build/x8
TILE_SIGNOFF := t1_tile-x8
TOP_SIGNOFF := fergana_t1_x8
TOP_DESIGN := designs/fergana_t1_x8.json
TILE_DESIGN := designs/t1_tile.json
TILE_LIMITS := signoff/t1_tile.limits.toml
# make bench runs release 1.0's benches here too, and make bench-top-x8 the top's at eight tiles
BENCH_TOP := top
BENCH_TILE := tile
else ifeq ($(VARIANT),x8_1g)
BUILD := build/x8_1g
TILE_SIGNOFF := t1_tile_1g
TOP_SIGNOFF := fergana_t1_x8_1g
TOP_DESIGN := designs/fergana_t1_x8_1g.json
TILE_DESIGN := designs/t1_tile_1g.json
TILE_LIMITS := signoff/t1_tile_1g.limits.toml
BENCH_TOP := top_x8_1g
BENCH_TILE := tile_1g
else ifeq ($(VARIANT),x8_1g_lp)
BUILD := build/x8_1g_lp
TILE_SIGNOFF := t1_tile_1g_lp
TOP_SIGNOFF := fergana_t1_x8_1g_lp
TOP_DESIGN := designs/fergana_t1_x8_1g_lp.json
TILE_DESIGN := designs/t1_tile_1g_lp.json
TILE_LIMITS := signoff/t1_tile_1g_lp.limits.toml
BENCH_TOP := top_x8_1g_lp
BENCH_TILE := tile_1g_lp
else ifeq ($(VARIANT),x8_1g_segmark)
BUILD := build/x8_1g_segmark
TILE_SIGNOFF := t1_tile_1g_segmark
TOP_SIGNOFF := fergana_t1_x8_1g_segmark
TOP_DESIGN := designs/fergana_t1_x8_1g_segmark.json
TILE_DESIGN := designs/t1_tile_1g_segmark.json
TILE_LIMITS := signoff/t1_tile_1g_segmark.limits.toml
BENCH_TOP := top_x8_1g_segmark
BENCH_TILE := tile_1g_segmark
else ifeq ($(VARIANT),x8_1g_area)
BUILD := build/x8_1g_area
TILE_SIGNOFF := t1_tile_1g_segmark
TOP_SIGNOFF := fergana_t1_x8_1g_area
TOP_DESIGN := designs/fergana_t1_x8_1g_area.json
TILE_DESIGN := designs/t1_tile_1g_segmark.json
TILE_LIMITS := signoff/t1_tile_1g_segmark.limits.toml
BENCH_TOP := top_x8_1g_segmark
BENCH_TILE := tile_1g_segmark
else ifeq ($(VARIANT),x8_1g_repair)
BUILD := build/x8_1g_repair
TILE_SIGNOFF := t1_tile_1g_repair
TOP_SIGNOFF := fergana_t1_x8_1g_repair
TOP_DESIGN := designs/fergana_t1_x8_1g_repair.json
TILE_DESIGN := designs/t1_tile_1g_repair.json
TILE_LIMITS := signoff/t1_tile_1g_repair.limits.toml
BENCH_TOP := top_x8_1g_repair
BENCH_TILE := tile_1g_repair
else
$(error VARIANT is empty (release 1.0), x8, x8_1g, x8_1g_lp, x8_1g_segmark, x8_1g_area or x8_1g_repair, not $(VARIANT))
endif

# The top's defines and tile count come from its design description, so that simulation,
# synthesis, equivalence and the floorplan's count agree; without FT_N_TILES there the count is
# the RTL's default.
TOP_DEFINES := $(shell python3 scripts/design_defines.py --defines $(TOP_DESIGN))
TILE_DEFINES := $(shell python3 scripts/design_defines.py --defines $(TILE_DESIGN))
N_TILES := $(shell python3 scripts/design_defines.py --tiles $(TOP_DESIGN))
ifeq ($(N_TILES),)
$(error no tile count from $(TOP_DESIGN))
endif

# Core clock periods in ps, for the checks that cut the clock in a copy of the constraints. They
# are read only where a recipe uses them.
TILE_CORE_PERIOD = $(or $(shell python3 scripts/design_defines.py --period core_clk $(TILE_DESIGN)),$(error no core_clk period from $(TILE_DESIGN)))
TOP_CORE_PERIOD = $(or $(shell python3 scripts/design_defines.py --period core_clk $(TOP_DESIGN)),$(error no core_clk period from $(TOP_DESIGN)))
