# Release 1.4 (VARIANT=x8_1g_segmark): the low-power revision with segmentation symbols, made as an
# ECO on the revision's routed layouts. The revision's settings stay, since the ECO's repairs and
# views take them; the layout stages before the ECO are the revision's own, built in its folder.

include flow/x8_1g_lp.mk

# The patched sources: the locked rtl/ and tb/ with eco/'s patches, in the variant's build folder
ECO_SOURCE := $(BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
TILE_RTL := $(addprefix $(ECO_SOURCE)/,$(call design_files,designs/t1_tile_1g_lp.json))
TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(call design_files,designs/fergana_t1_x8_1g_lp.json))
TOP_HEADERS := $(ECO_SOURCE)/rtl/top/ft_tiles.svh

# The ECO's start: the revision's build, whose final layouts make rebuilds from the frozen sources
ECO_START := build/x8_1g_lp
ECO_START_VARIANT := x8_1g_lp

# The ECO has no floorplan of its own: the utilization at the start is the start's.
TARGETS_FLOORPLAN_LOG := $(ECO_START)/t1_tile/floorplan/floorplan.log

# Sizes: the released cells carry the start's synthesis names, and the ECO's cells are a class of their own.
SIZES_OPTIONS = --start-netlists $(ECO_START)/t1_tile/synth/t1_tile.v $(ECO_START)/fergana_t1/synth/fergana_t1.v \
    --eco-changes $(BUILD)/t1_tile/final/reports/eco_changes.txt $(BUILD)/fergana_t1/final/reports/eco_changes.txt

# records of the ECO's final layouts
SIZES_TILE_RUN := tile-seg-1
SIZES_TOP_RUN := top-seg-1
MEMORY_POWER_RECORD := runs/memory_power_segmark.rst
POWER_TABLE_RECORD := runs/power_segmark.rst
