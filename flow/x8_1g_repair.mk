# The repair build (VARIANT=x8_1g_repair), release 1.7: release 1.5 with the repairs and the throughput
# mend in eco/repair/, made as an ECO on release 1.5's routed layouts and signed off as t1_tile_1g_repair
# and fergana_t1_x8_1g_repair. The tile starts from release 1.4's routed tile, which release 1.5 took
# unchanged, and the top from release 1.5's routed top. The settings are the low-power revision's, with
# release 1.5's final margins at the top.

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
# equal values on the patterns and at no more logic cells from the leaves, and the equivalence check
# of the patched netlist stands behind that. The tile copies whole cones, since with the reads the
# check found the patched tile unequal (at the bank count, and with a first form of the readback's
# patch at the output ring's enable).
ECO_PREFIX := repair_
ECO_TOP_NETLIST_OPTIONS := --read-final-nets

# Release 1.5's repairs at the top keep to the sign-off's limits with 20% of the slew limit in hand,
# and the final setup margin covers the flow's measured optimism against the sign-off.
TOP_FINAL_SETTINGS := $(patsubst SETUP_MARGIN=%,SETUP_MARGIN=11,$(TOP_FINAL_SETTINGS)) DESIGN_SLEW_MARGIN=20

# each level's frozen table holds what this ECO changed against its own start, with release 1.4's
# bound of 5% on the nets routed again
FROZEN_TILE_WHAT := the repairs of release 1.5 and the readback's read-ahead patched at registers onto release 1.4's routed tile
FROZEN_TOP_WHAT := the repairs of release 1.5 and the header builder's body requests sent ahead patched at registers onto release 1.5's routed top

# The floorplans are release 1.3's tile and release 1.5's top, which the ECOs kept.
TARGETS_FLOORPLAN_LOG := build/x8_1g_lp/$(TILE)/floorplan/floorplan.log

# Sizes: the tile's cells carry release 1.3's synthesis names and two ECOs' change lists, and the
# top's carry release 1.5's synthesis names and one.
SIZES_OPTIONS = --start-netlists build/x8_1g_lp/$(TILE)/synth/$(TILE).v $(ECO_START)/$(TOP)/synth/$(TOP).v \
    --eco-changes $(ECO_START_TILE_BUILD)/$(TILE)/final/reports/eco_changes.txt,$(TILE_DIR)/final/reports/eco_changes.txt \
    $(TOP_DIR)/final/reports/eco_changes.txt
SIZES_TILE_RUN := tile-repair-3
SIZES_TOP_RUN := top-repair-3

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

# Both ECOs repair setup on the patch's placement before routing (flow/eco.tcl), the tile's with 60 ps
# in hand: its routed wires took 60 to 90 ps more than the placement's estimate on the readback's
# copied cones, whose first ECOs ended at -38.9 and -77.1 ps with a first form of the readback's patch.
TILE_FINAL_SETTINGS += ECO_PLACED_REPAIR=60
TOP_FINAL_SETTINGS += ECO_PLACED_REPAIR=11
# A clock leaf takes at most eight of a patch's new registers: the tile's 61 new readback registers on
# their two nearest leaves gave 69 ps of clock slew at TT against 60.
TILE_FINAL_SETTINGS += ECO_LEAF_ADD_LIMIT=8
TOP_FINAL_SETTINGS += ECO_LEAF_ADD_LIMIT=8
