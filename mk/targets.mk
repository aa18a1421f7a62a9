# Layout targets that the sign-off command does not measure, on the final layouts of both levels

PYTHON ?= python3
TARGETS_DIR := $(BUILD)/targets
TARGETS_CHECK := $(PYTHON) scripts/check_targets.py

TARGETS_TILE_DEF ?= $(BUILD)/$(TILE)/final/$(TILE).def
TARGETS_TOP_DEF ?= $(BUILD)/$(TOP)/final/$(TOP).def
TARGETS_TILE_LEF ?= $(BUILD)/$(TILE)/views/$(TILE).lef
TARGETS_FLOORPLAN_LOG ?= $(BUILD)/$(TILE)/floorplan/floorplan.log
TARGETS_TILE_REPORT ?= build/signoff/$(TILE_SIGNOFF)/report.json
TARGETS_TOP_REPORT ?= build/signoff/$(TOP_SIGNOFF)/report.json
TARGETS_LEFS = $(call kit_lefs,$(KIT_VTS)) $(MEMORY_LEFS)

# $(call targets_check,TILE_DEF,TOP_DEF,FLOORPLAN_LOG,TILE_REPORT,TOP_REPORT)
targets_check = $(TARGETS_CHECK) check --tile-def $(1) --top-def $(2) --tile-lef $(TARGETS_TILE_LEF) --lef $(TARGETS_LEFS) \
    --floorplan-log $(3) --tile-report $(4) --top-report $(5) \
    --tile-limits $(TILE_LIMITS) --top-limits signoff/$(TOP_SIGNOFF).limits.toml \
    --tiles $(N_TILES) --tile-name $(TILE) --top-name $(TOP) --tile-signoff $(TILE_SIGNOFF) --top-signoff $(TOP_SIGNOFF)

.PHONY: targets targets-layout targets-bad

# The layout items alone, for CI, which has no whole sign-off run to give the IR split
targets-layout:
	@mkdir -p $(TARGETS_DIR)
	@set -o pipefail; $(TARGETS_CHECK) check --layout-only --tile-def $(TARGETS_TILE_DEF) --top-def $(TARGETS_TOP_DEF) \
	    --tile-lef $(TARGETS_TILE_LEF) --lef $(TARGETS_LEFS) --floorplan-log $(TARGETS_FLOORPLAN_LOG) \
	    --tile-limits $(TILE_LIMITS) --top-limits signoff/$(TOP_SIGNOFF).limits.toml \
	    --tiles $(N_TILES) --tile-name $(TILE) --top-name $(TOP) | tee $(TARGETS_DIR)/targets_layout.txt

targets:
	@mkdir -p $(TARGETS_DIR)
	@set -o pipefail; $(call targets_check,$(TARGETS_TILE_DEF),$(TARGETS_TOP_DEF),$(TARGETS_FLOORPLAN_LOG),$(TARGETS_TILE_REPORT),$(TARGETS_TOP_REPORT)) \
	    | tee $(TARGETS_DIR)/targets.txt

# The check on bad input. Altered copies of both DEFs, the floorplan log and both sign-off reports
# go under bad/; the faults are every second LVT cell of the tile made SLVT, the floorplan's cell
# area raised by 10%, one tile moved 5 um east, the die made 10% wider, a withdrawn memory placed
# at the top, and drops of 1.2% in the tile and 1.9% at the top on VDD. The same check on the
# real layouts with passing reports (base/) gives the items that already fail, and the altered run
# must fail on exactly these and the items below.
TARGETS_BAD := $(TARGETS_DIR)/bad
TARGETS_MOVED_TILE := g_tile[1].u_tile
TARGETS_BAD_ITEMS := slvt/chip utilization/floorplan channel/g_tile[0].u_tile/g_tile[1].u_tile aspect \
    ir/$(TILE) ir/sum/VDD macros/$(TOP) macros/withdrawn macros/chip

targets-bad:
	@rm -rf $(TARGETS_BAD) && mkdir -p $(TARGETS_BAD)
	$(TARGETS_CHECK) alter --tile-def $(TARGETS_TILE_DEF) --top-def $(TARGETS_TOP_DEF) --floorplan-log $(TARGETS_FLOORPLAN_LOG) \
	    --lef $(TARGETS_LEFS) --move-tile '$(TARGETS_MOVED_TILE)' --tile-name $(TILE) --top-name $(TOP) \
	    --tile-signoff $(TILE_SIGNOFF) --top-signoff $(TOP_SIGNOFF) --out $(TARGETS_BAD)
	$(call targets_check,$(TARGETS_TILE_DEF),$(TARGETS_TOP_DEF),$(TARGETS_FLOORPLAN_LOG),$(TARGETS_BAD)/base/$(TILE).report.json,$(TARGETS_BAD)/base/$(TOP).report.json) \
	    > $(TARGETS_BAD)/base.txt || true
	$(call targets_check,$(TARGETS_BAD)/bad/$(TILE).def,$(TARGETS_BAD)/bad/$(TOP).def,$(TARGETS_BAD)/bad/$(notdir $(TARGETS_FLOORPLAN_LOG)),$(TARGETS_BAD)/bad/$(TILE).report.json,$(TARGETS_BAD)/bad/$(TOP).report.json) \
	    > $(TARGETS_BAD)/bad.txt || true
	@cat $(TARGETS_BAD)/bad.txt
	@grep -q '^TARGETS \(PASS\|FAIL\): [0-9]' $(TARGETS_BAD)/base.txt || { echo "targets-bad: the run on the real layouts did not finish"; exit 1; }
	@grep -q '^TARGETS FAIL: [0-9]' $(TARGETS_BAD)/bad.txt || { echo "targets-bad: the altered copies passed"; exit 1; }
	@sed -n 's/^FAIL  *\([^ ]*\) .*/\1/p' $(TARGETS_BAD)/base.txt | sort > $(TARGETS_BAD)/base.items
	@sed -n 's/^FAIL  *\([^ ]*\) .*/\1/p' $(TARGETS_BAD)/bad.txt | sort > $(TARGETS_BAD)/bad.items
	@printf '%s\n' $(foreach item,$(TARGETS_BAD_ITEMS),'$(item)') | sort > $(TARGETS_BAD)/altered.items
	@if comm -12 $(TARGETS_BAD)/base.items $(TARGETS_BAD)/altered.items | grep .; then \
	    echo "targets-bad: these items fail on the real layouts already, so their faults show nothing"; exit 1; fi
	@sort -u $(TARGETS_BAD)/base.items $(TARGETS_BAD)/altered.items > $(TARGETS_BAD)/expected.items
	@diff $(TARGETS_BAD)/expected.items $(TARGETS_BAD)/bad.items \
	    || { echo "targets-bad: failed items differ from the expected ones (< expected, > found)"; exit 1; }
	@echo "targets-bad: the altered copies failed on exactly the $(words $(TARGETS_BAD_ITEMS)) altered items" \
	    "($$(wc -l < $(TARGETS_BAD)/base.items) more fail on the real layouts)"
