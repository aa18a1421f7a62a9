# Release 1.6 (VARIANT=x8_1g_repair): release 1.5 with the repairs in eco/repair/, made as an ECO on
# release 1.5's routed layouts. The tile starts from release 1.4's routed tile, which release 1.5
# took unchanged, and the top from release 1.5's routed top. The settings are the low-power
# revision's, with release 1.5's final margins at the top.

include flow/x8_1g_lp.mk

# the patched sources: the locked rtl/ and tb/ with eco/'s patches, then eco/repair/'s
ECO_SOURCE := $(BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/repair/*.patch))
TILE_RTL := $(addprefix $(ECO_SOURCE)/,$(call design_files,designs/t1_tile_1g_lp.json))
TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(call design_files,designs/fergana_t1_x8_1g_lp.json))
TOP_HEADERS := $(ECO_SOURCE)/rtl/top/ft_tiles.svh

# the starts, each built in its own release's folder
ECO_START := build/x8_1g_area
ECO_START_VARIANT := x8_1g_area
ECO_START_TILE_BUILD := build/x8_1g_segmark
ECO_START_TILE_VARIANT := x8_1g_segmark

# The patch's cells and nets are named apart from release 1.4's, which the tile's start holds. At
# the top a changed cone is copied down to the nets that the released layout already holds with
# equal values on the patterns, and the equivalence check of the patched netlist stands behind that.
# The tile copies whole cones, since with the reads the check found the patched tile unequal at its
# bank count.
ECO_PREFIX := repair_
ECO_TOP_NETLIST_OPTIONS := --read-final-nets

# Release 1.5's repairs at the top keep to the sign-off's limits with 20% of the slew limit in hand,
# and the final setup margin covers the flow's measured optimism against the sign-off.
TOP_FINAL_SETTINGS := $(patsubst SETUP_MARGIN=%,SETUP_MARGIN=11,$(TOP_FINAL_SETTINGS)) DESIGN_SLEW_MARGIN=20

# each level's frozen table holds what this ECO changed against its own start
FROZEN_TILE := signoff/$(TILE_SIGNOFF).repair.frozen.toml
FROZEN_TOP := signoff/$(TOP_SIGNOFF).repair.frozen.toml
FROZEN_TILE_WHAT := release 1.6's repairs patched at registers onto release 1.4's routed tile
FROZEN_TOP_WHAT := release 1.6's repairs patched at registers onto release 1.5's routed top
# The top's patch changes the pins of about 2,500 nets (the status word's read select, the tile choice's
# size logic, and a header cone that the two syntheses build apart), so its table sets no bound on the
# nets routed again, where release 1.4's small ECOs held themselves to 5%.
FROZEN_TOP_REROUTE := 0

# The floorplans are release 1.3's tile and release 1.5's top, which the ECOs kept.
TARGETS_FLOORPLAN_LOG := build/x8_1g_lp/$(TILE)/floorplan/floorplan.log

# Sizes: the tile's cells carry release 1.3's synthesis names and two ECOs' change lists, and the
# top's carry release 1.5's synthesis names and one.
SIZES_OPTIONS = --start-netlists build/x8_1g_lp/$(TILE)/synth/$(TILE).v $(ECO_START)/$(TOP)/synth/$(TOP).v \
    --eco-changes $(ECO_START_TILE_BUILD)/$(TILE)/final/reports/eco_changes.txt,$(TILE_DIR)/final/reports/eco_changes.txt \
    $(TOP_DIR)/final/reports/eco_changes.txt
SIZES_TILE_RUN := tile-repair-1
SIZES_TOP_RUN := top-repair-1

# The timing model that the chip has is release 1.4's, as for release 1.5, and the abstracts' pins
# are held to the starts'.
.PHONY: reference-views start-views
reference-views:
	$(MAKE) --no-print-directory VARIANT=x8_1g_segmark BUILD=build/x8_1g_segmark views-top
start-views:
	$(MAKE) --no-print-directory VARIANT=$(ECO_START_TILE_VARIANT) BUILD=$(ECO_START_TILE_BUILD) views-tile
	$(MAKE) --no-print-directory VARIANT=$(ECO_START_VARIANT) BUILD=$(ECO_START) views-top
timing-model timing-model-bad: reference-views
pins-against-start: start-views
