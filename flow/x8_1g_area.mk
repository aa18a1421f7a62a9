# Release 1.5 (VARIANT=x8_1g_area): the area recovery of release 1.4's top. The RTL is release 1.4's
# (release 1.3's sources with eco/'s patches, applied in release 1.4's build folder), the tile is
# release 1.4's routed tile with its views, unchanged, and the top is laid out again from synthesis.
# The die, the tiles' places and the pins are release 1.4's, which are release 1.3's, so the settings
# start from the low-power revision's; what differs follows.

include flow/x8_1g_lp.mk

# release 1.4's tile, built in its own folder
TILE_FROM := x8_1g_segmark
TILE_FROM_BUILD := build/x8_1g_segmark
TILE_DIR := $(TILE_FROM_BUILD)/$(TILE)

# release 1.4's sources, patched in release 1.4's folder
AREA_SOURCE := $(TILE_FROM_BUILD)/source
TOP_RTL := $(addprefix $(AREA_SOURCE)/,$(call design_files,designs/fergana_t1_x8_1g_lp.json))
TOP_HEADERS := $(AREA_SOURCE)/rtl/top/ft_tiles.svh
.PHONY: area-source
area-source:
	$(MAKE) --no-print-directory VARIANT=x8_1g_segmark BUILD=$(TILE_FROM_BUILD) eco-source
$(sort $(TOP_RTL) $(TOP_HEADERS)): area-source ;

# the sign-off's source groups and the benches read the patched sources too
signoff-fast-tile signoff-fast-top coverage-tile coverage-top mutants-tile mutants-top bench bench-top bench-tile: area-source

# The timing model that the chip has of release 1.4's top: each clock's latency is measured in the
# flow's own frame on the tree stage that release 1.4 kept (release 1.3's top-lp-2, with that
# release's tile views), and the tree stage delays the new tree to it. The ports' timing against
# their clock pins on top-seg-1 is measured too (make port-targets); a stage given PORT_TARGETS keeps
# to it, which the release does not, since both trials of it cost far more than they saved.
REFERENCE_TOP := $(TILE_FROM_BUILD)/$(TOP)/final/$(TOP)
REFERENCE_TREE := build/x8_1g_lp/$(TOP)/cts/$(TOP)
REFERENCE_TREE_VIEWS := build/x8_1g_lp/$(TILE)/views
PORT_TARGETS_FILE := $(BUILD)/targets/$(TOP)_ports.sdc
LATENCY_TARGETS_FILE := $(BUILD)/targets/$(TOP)_tree_latency.txt
.PHONY: reference-top reference-tree port-targets
reference-top:
	$(MAKE) --no-print-directory VARIANT=x8_1g_segmark BUILD=$(TILE_FROM_BUILD) final-top
reference-tree:
	$(MAKE) --no-print-directory VARIANT=x8_1g_lp BUILD=build/x8_1g_lp cts-top views-tile
$(REFERENCE_TOP).def $(REFERENCE_TOP).odb $(REFERENCE_TOP).spef: reference-top ;
$(REFERENCE_TREE).def $(REFERENCE_TREE).odb: reference-tree ;
port-targets: $(PORT_TARGETS_FILE) $(LATENCY_TARGETS_FILE)
$(BUILD)/targets/ports.sha: $(REFERENCE_TOP).def $(REFERENCE_TOP).spef $(TOP_SDC) scripts/port_targets.tcl flow/setup.tcl FORCE
	$(call stamp,$(TOP_LAYOUT_VTS)$(TOP_CELL_STAMP))
$(PORT_TARGETS_FILE): $(BUILD)/targets/ports.sha
	env $(TOP_LAYOUT_ENV_CORNERS) SDC=$(TOP_SDC) DB=$(REFERENCE_TOP) SPEF=$(REFERENCE_TOP).spef \
	    REFERENCE="release 1.4's top (top-seg-1)" OUT=$@ $(call layout,scripts/port_targets.tcl,$(@D)/ports.log)
	$(call clean_log,$(@D)/ports.log)
$(BUILD)/targets/tree.sha: $(REFERENCE_TREE).def $(TOP_SDC) scripts/port_targets.tcl flow/setup.tcl FORCE
	$(call stamp,$(TOP_LAYOUT_VTS)$(TOP_CELL_STAMP))
$(LATENCY_TARGETS_FILE): $(BUILD)/targets/tree.sha
	env $(call layout_env_corners,$(TOP_LAYOUT_VTS),$(REFERENCE_TREE_VIEWS)/$(TILE).lef,$(REFERENCE_TREE_VIEWS)/$(TILE)_SS.lib,$(REFERENCE_TREE_VIEWS)/$(TILE)_FF.lib,$(TOP_SIGNAL_LAYERS),$(TOP_CLOCK_LAYERS))$(TOP_CELL_LISTS) \
	    SDC=$(TOP_SDC) DB=$(REFERENCE_TREE) LATENCY_ONLY=1 REFERENCE="release 1.3's top after its tree (top-lp-2)" \
	    OUT=$@ $(call layout,scripts/port_targets.tcl,$(@D)/tree.log)
	$(call clean_log,$(@D)/tree.log)
$(TOP_DIR)/cts/inputs.sha: $(LATENCY_TARGETS_FILE) flow/clock_latency.tcl

# clock tree: release 1.4's latency, from one delay cell of release 1.4's root size at the clock pin
# on, and leaves of up to 26 registers, which keep the tree within release 1.4's 372 cells
TOP_CTS_SETTINGS := $(patsubst CTS_CLUSTER_SIZE=%,CTS_CLUSTER_SIZE=26,$(TOP_CTS_SETTINGS)) \
    LATENCY_TARGETS=$(LATENCY_TARGETS_FILE) CLOCK_DELAY_CELL=BUFx8_ASAP7_75t_L

# From the global routes on, repairs keep to the sign-off's limits of slew, capacitance and
# fanout. The tool's cures of nets over the tiles put 7,843 buffers into top-seg-1. Without them the
# sign-off's extraction read 12 to 16% more slew than the flow's on long nets inside the units, and
# 37 pins over the 320 ps limit, so design repair keeps 20% of the slew limit in hand.
TOP_ROUTE_SETTINGS += NOISE_CURES=0 DESIGN_SLEW_MARGIN=20
TOP_FINAL_SETTINGS += DESIGN_SLEW_MARGIN=20

# Final repair keeps a setup margin over the flow's optimism against the sign-off (10.6 ps at most
# on top-seg-1), and recovery then takes repair buffers off paths with over 100 ps at SS.
TOP_FINAL_SETTINGS := $(patsubst SETUP_MARGIN=%,SETUP_MARGIN=11,$(TOP_FINAL_SETTINGS)) RECOVER_SLACK=100

# The tile's utilization at the start is release 1.3's, whose floorplan the ECO kept.
TARGETS_FLOORPLAN_LOG := build/x8_1g_lp/$(TILE)/floorplan/floorplan.log

# Sizes: the tile's cells carry release 1.3's synthesis names and its ECO's change list, and the top
# is its own synthesis, with no ECO.
SIZES_TILE_DEF = $(TILE_FINAL).def
SIZES_OPTIONS = --start-netlists build/x8_1g_lp/$(TILE)/synth/$(TILE).v $(TOP_NETLIST) \
    --eco-changes $(TILE_DIR)/final/reports/eco_changes.txt /dev/null

# checks that read the tile's final netlist and views find them in release 1.4's folder
LATENCY_FINAL_NETLIST = $(TILE_FINAL).v
RESET_X_TILE_NETLIST = $(TILE_FINAL).v
SCAN_TILE_NETLIST = $(TILE_DIR)/$(SCAN_STAGE)/$(TILE).v
TARGETS_TILE_DEF = $(TILE_FINAL).def
TARGETS_TILE_LEF = $(TILE_VIEWS)/$(TILE).lef

# release 1.4's abstract of the top, which the new one must match pin for pin, and its views, which the
# timing model check reads
.PHONY: reference-views
reference-views:
	$(MAKE) --no-print-directory VARIANT=x8_1g_segmark BUILD=$(TILE_FROM_BUILD) views-top
pins-against-segmark timing-model timing-model-bad: reference-views
.PHONY: pins-against-segmark
pins-against-segmark:
	$(PYTHON) scripts/compare_pins.py --reference $(TILE_FROM_BUILD)/$(TOP)/views/$(TOP).lef --abstract $(TOP_HANDOFF)/$(TOP).lef

# a trial's settings, from a file outside the repository (AREA_TRIAL=FILE), in its own BUILD folder
ifneq ($(AREA_TRIAL),)
include $(AREA_TRIAL)
endif
