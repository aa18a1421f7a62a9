# Equality with the ECO's start while the feature is off: every run of the start's benches on the start's
# final netlists and on this variant's side by side (scripts/lockstep.py), each output compared on every
# clock edge. Descriptor bit 31 is cleared on descriptor beats for both, ring writes to STYLE go to an
# address that neither maps, and the data of responses to ID and STYLE is left out of the comparison.

.PHONY: feature-off-tile feature-off-top feature-off-bad

FEATURE_OFF_DIR := $(BUILD)/feature_off
FEATURE_OFF_TILE_NETLIST ?= $(TILE_FINAL).v
FEATURE_OFF_TOP_NETLISTS ?= $(TOP_FINAL).v $(TILE_FINAL).v
FEATURE_OFF_LIBS = $(call kit_libs,SS,L R SL)

# $(call feature_off,LEVEL,BENCH_LEVEL,RELEASE_NETLISTS,ECO_NETLISTS,FOLDER)
define feature_off
	@for netlist in $(3) $(4); do [ -s $$netlist ] || { echo "FEATURE-OFF FAIL: no netlist $$netlist"; exit 1; }; done
	rm -rf $(5) && mkdir -p $(5)
	$(PYTHON) scripts/lockstep.py --level $(1) --release $(3) --eco $(4) --out $(5)/harness
	$(PYTHON) scripts/cell_models.py --lib $(FEATURE_OFF_LIBS) --cells $(3) $(4) --out $(5)/cells.sv \
	    --skip fakeram_256x64 fakeram7_64x28 ICGx1_ASAP7_75t_R --physical 'FILLER*' 'TAPCELL*' 'DECAP*'
	{ cat $(5)/harness/netlists.f; echo $(5)/cells.sv; } > $(5)/files.f
	status=0; BENCH_FILES=$(5)/files.f BENCH_OUT=$(5) BENCH_TIMEOUT=3600 BENCH_INCLUDES=-Irtl/top scripts/run_bench.sh $(2) > $(5)/runs.txt || status=$$?; \
	cat $(5)/runs.txt; \
	if grep -q LOCKSTEP $(5)/*/run*.log; then grep -h -m1 LOCKSTEP $(5)/*/run*.log; echo "FEATURE-OFF FAIL: the netlists part"; exit 1; fi; \
	[ $$status = 0 ] || { echo "FEATURE-OFF FAIL: a run of the start's bench failed"; exit 1; }
	@echo "FEATURE-OFF PASS: $(1) equals its start on every run"
endef

feature-off-tile: $(FEATURE_OFF_TILE_NETLIST)
	$(call feature_off,t1_tile,tile_1g_lp,$(ECO_START_TILE).v,$(FEATURE_OFF_TILE_NETLIST),$(FEATURE_OFF_DIR)/t1_tile)

feature-off-top: $(FEATURE_OFF_TOP_NETLISTS)
	$(call feature_off,fergana_t1,top_x8_1g_lp,$(ECO_START_TOP).v $(ECO_START_TILE).v,$(FEATURE_OFF_TOP_NETLISTS),$(FEATURE_OFF_DIR)/fergana_t1)

# The check on a bad input: the tile patched from sources that code the symbols whatever the flag
# says (tests/faults/symbols_without_flag.patch) must part from the start.
FEATURE_OFF_BAD_BUILD := $(BUILD)/feature_off_bad
feature-off-bad:
	$(MAKE) --no-print-directory VARIANT=$(VARIANT) BUILD=$(FEATURE_OFF_BAD_BUILD) \
	    ECO_PATCHES="$(ECO_PATCHES) tests/faults/symbols_without_flag.patch" eco-netlist-tile
	grep -q 'assign symbol_turn = fifo_head' $(FEATURE_OFF_BAD_BUILD)/source/rtl/tile/t1_coder.sv
	! $(MAKE) --no-print-directory feature-off-tile FEATURE_OFF_DIR=$(FEATURE_OFF_BAD_BUILD)/feature_off \
	    FEATURE_OFF_TILE_NETLIST=$(FEATURE_OFF_BAD_BUILD)/t1_tile/eco_netlist/t1_tile.v
	grep -q 'LOCKSTEP MISMATCH' $(FEATURE_OFF_BAD_BUILD)/feature_off/t1_tile/*/run*.log
	@echo "feature-off-bad: the patch that codes the symbols with the flag off parts from the start, as it must"
