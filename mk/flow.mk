# Implementation flow of the tile and the top

include tools/tools.mk
include flow/kit.mk
include mk/variant.mk

# RTL files of a level, in the order of its design description
design_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(1))

include flow/t1_tile.mk
include flow/fergana_t1.mk
ifeq ($(VARIANT),x8)
include flow/x8.mk
endif
ifeq ($(VARIANT),x8_1g)
include flow/x8_1g.mk
endif
ifeq ($(VARIANT),x8_1g_lp)
include flow/x8_1g_lp.mk
endif
ifeq ($(VARIANT),x8_1g_segmark)
include flow/x8_1g_segmark.mk
endif
ifeq ($(VARIANT),x8_1g_area)
include flow/x8_1g_area.mk
endif
ifeq ($(VARIANT),x8_1g_repair)
include flow/x8_1g_repair.mk
endif

# settings words, quoted for the shell
quote = $(foreach word,$(1),'$(word)')

PYTHON ?= python3
SIGNOFF ?= signoff
FORCE:
.PHONY: FORCE macros synth-tile floorplan-tile place-tile cts-tile route-tile final-tile views-tile \
        cts-top route-top final-top views-top bumps early-tile check-tile equiv-tile \
        synth-top floorplan-top place-top early-top check-top place-all

# A stage's stamp holds the hashes of its inputs and the words of its settings, and is rewritten
# only when these change, so a stage is redone when its inputs' content changes, not their dates.
# Each make call writes a copy of its own, so that lanes side by side that judge one stamp at once
# cannot take each other's copy away.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# views and settings of a layout session at one corner: $(call layout_env,CORNER,VTS,MACRO_LEFS,MACRO_LIBS,SIGNAL,CLOCK)
layout_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_CORNER=$(1) TECH_LEF=$(TECH_LEF) \
    CELL_LEFS="$(call kit_lefs,$(2))" CELL_LIBS="$(call kit_libs,$(1),$(2))" \
    MACRO_LEFS="$(3)" MACRO_LIBS="$(4)" SIGNAL_LAYERS=$(5) CLOCK_LAYERS=$(6) \
    LAYOUT_DONT_USE="$(KIT_DONT_USE)" LAYOUT_MAY_USE="$(KIT_MAY_USE)"

# The same at the slow and fast corners together, for the stages that repair hold:
# $(call layout_env_corners,VTS,MACRO_LEFS,MACRO_LIBS_SS,MACRO_LIBS_FF,SIGNAL,CLOCK)
layout_env_corners = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_CORNER='SS FF' TECH_LEF=$(TECH_LEF) \
    CELL_LEFS="$(call kit_lefs,$(1))" CELL_LIBS_SS="$(call kit_libs,SS,$(1))" CELL_LIBS_FF="$(call kit_libs,FF,$(1))" \
    MACRO_LEFS="$(2)" MACRO_LIBS_SS="$(3)" MACRO_LIBS_FF="$(4)" SIGNAL_LAYERS=$(5) CLOCK_LAYERS=$(6) \
    LAYOUT_DONT_USE="$(KIT_DONT_USE)" LAYOUT_MAY_USE="$(KIT_MAY_USE)"

# A layout stage fails on an error in its log or on a constraint that matches nothing, and its
# result is removed so that the next make redoes it.
clean_log = if grep -n -E '^\[ERROR |^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1); then \
    rm -f $@; echo "$(1): an error or a constraint that matches nothing"; exit 1; fi

# released macro set
KIT_MACRO_VIEWS := $(wildcard $(PLATFORM_DIR)/lef/fake*.lef $(KIT_LIB_DIR)/fake*.lib $(PLATFORM_DIR)/verilog/fake*)
macros: $(MACRO_SET)
build/macros.sha: flow/release_macros.py $(KIT_MACRO_VIEWS) FORCE
	$(call stamp,)
$(MACRO_SET): build/macros.sha
	$(PYTHON) flow/release_macros.py --platform $(PLATFORM_DIR) --out $(MACRO_DIR)

# coder tile
TILE_NETLIST := $(TILE_DIR)/synth/$(TILE).v
TILE_FLOORPLAN := $(TILE_DIR)/floorplan/$(TILE)
TILE_PLACED := $(TILE_DIR)/place/$(TILE)
TILE_VIEWS := $(TILE_DIR)/views
TILE_CTS := $(TILE_DIR)/cts/$(TILE)
TILE_ROUTED := $(TILE_DIR)/route/$(TILE)
TILE_FINAL := $(TILE_DIR)/final/$(TILE)
TILE_LAYOUT_ENV = $(call layout_env,$(1),$(TILE_LAYOUT_VTS),$(MEMORY_LEFS),$(MEMORY_LIBS),$(TILE_SIGNAL_LAYERS),$(TILE_CLOCK_LAYERS))
TILE_LAYOUT_ENV_CORNERS = $(call layout_env_corners,$(TILE_LAYOUT_VTS),$(MEMORY_LEFS),$(MEMORY_LIBS),$(MEMORY_LIBS),$(TILE_SIGNAL_LAYERS),$(TILE_CLOCK_LAYERS))

# A variant that takes another variant's final tile (TILE_FROM) builds it in that variant's folder
# and has no tile stages of its own.
TILE_VIEW_LIBS := $(foreach corner,SS TT FF,$(TILE_VIEWS)/$(TILE)_$(corner).lib)
ifeq ($(TILE_FROM),)
synth-tile: $(TILE_NETLIST)
$(TILE_DIR)/synth/inputs.sha: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl $(MACRO_SET) FORCE
	$(call stamp,$(TILE_SYNTH_VTS) $(TILE_SYNTH_DONT_USE)$(if $(TILE_DEFINES), $(TILE_DEFINES) $(KIT_MAY_USE)))
$(TILE_NETLIST): $(TILE_DIR)/synth/inputs.sha
	rm -rf $(@D)/source && mkdir -p $(@D)/source && cp --parents $(TILE_RTL) $(@D)/source
	SYNTH_TOP=$(TILE) SYNTH_OUT=$(@D) SYNTH_FILES="$(addprefix $(@D)/source/,$(TILE_RTL))" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_LIBS="$(call kit_libs,SS,$(TILE_SYNTH_VTS))" SYNTH_MACRO_LIBS="$(MEMORY_LIBS)" \
	SYNTH_DONT_USE="$(TILE_SYNTH_DONT_USE)" SYNTH_MAY_USE="$(KIT_MAY_USE)" \
	SYNTH_DEFINES="$(TILE_DEFINES)" $(synthesize) > $(@D)/synth.log 2>&1

floorplan-tile: $(TILE_FLOORPLAN).def
$(TILE_DIR)/floorplan/inputs.sha: $(TILE_NETLIST) $(TILE_SDC) flow/setup.tcl flow/scan.tcl \
        flow/t1_tile/floorplan.tcl flow/t1_tile/grid.tcl $(MACRO_SET) FORCE
	$(call stamp,$(call quote,$(TILE_FLOORPLAN_SETTINGS)) $(TILE_LAYOUT_VTS)$(LAYOUT_CELL_STAMP))
$(TILE_FLOORPLAN).def: $(TILE_DIR)/floorplan/inputs.sha
	env $(call quote,$(TILE_FLOORPLAN_SETTINGS)) $(call TILE_LAYOUT_ENV,SS) NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) \
	OUT=$(TILE_FLOORPLAN) $(call layout,flow/t1_tile/floorplan.tcl,$(@D)/floorplan.log)
	$(call clean_log,$(@D)/floorplan.log)

place-tile: $(TILE_PLACED).def
$(TILE_DIR)/place/inputs.sha: $(TILE_FLOORPLAN).def $(TILE_SDC) flow/setup.tcl flow/scan.tcl flow/place.tcl flow/long_nets.tcl \
        flow/fences.tcl flow/t1_tile/stitch.tcl FORCE
	$(call stamp,$(call quote,$(TILE_PLACE_SETTINGS)) $(TILE_LAYOUT_VTS)$(LAYOUT_CELL_STAMP))
$(TILE_PLACED).def: $(TILE_DIR)/place/inputs.sha
	env $(call quote,$(TILE_PLACE_SETTINGS)) $(call TILE_LAYOUT_ENV,SS) FLOORPLAN=$(TILE_FLOORPLAN) SDC=$(TILE_SDC) \
	OUT=$(TILE_PLACED) $(call layout,flow/place.tcl,$(@D)/place.log)
	$(call clean_log,$(@D)/place.log)

cts-tile: $(TILE_CTS).def
$(TILE_DIR)/cts/inputs.sha: $(TILE_PLACED).def $(TILE_SDC) flow/setup.tcl flow/reports.tcl flow/scan.tcl flow/cts.tcl flow/threshold.tcl FORCE
	$(call stamp,$(call quote,$(TILE_CTS_SETTINGS)) $(TILE_LAYOUT_VTS)$(LAYOUT_CELL_STAMP))
$(TILE_CTS).def: $(TILE_DIR)/cts/inputs.sha
	env $(call quote,$(TILE_CTS_SETTINGS)) $(TILE_LAYOUT_ENV_CORNERS) PLACED=$(TILE_PLACED) SDC=$(TILE_SDC) \
	OUT=$(TILE_CTS) $(call layout,flow/cts.tcl,$(@D)/cts.log)
	$(call clean_log,$(@D)/cts.log)

route-tile: $(TILE_ROUTED).def
$(TILE_DIR)/route/inputs.sha: $(TILE_CTS).def $(TILE_SDC) flow/setup.tcl flow/reports.tcl flow/scan.tcl flow/route.tcl FORCE
	$(call stamp,$(call quote,$(TILE_ROUTE_SETTINGS)) $(TILE_LAYOUT_VTS)$(LAYOUT_CELL_STAMP))
$(TILE_ROUTED).def: $(TILE_DIR)/route/inputs.sha
	env $(call quote,$(TILE_ROUTE_SETTINGS)) $(TILE_LAYOUT_ENV_CORNERS) CTS=$(TILE_CTS) SDC=$(TILE_SDC) \
	OUT=$(TILE_ROUTED) $(call layout,flow/route.tcl,$(@D)/route.log)
	$(call clean_log,$(@D)/route.log)

final-tile: $(TILE_FINAL).gds
# An ECO variant makes its final layouts from its start's (mk/eco.mk).
ifeq ($(ECO_START),)
$(TILE_DIR)/final/inputs.sha: $(TILE_ROUTED).def $(TILE_SDC) flow/setup.tcl flow/reports.tcl flow/final.tcl flow/recover.tcl FORCE
	$(call stamp,$(call quote,$(TILE_FINAL_SETTINGS)) $(TILE_LAYOUT_VTS)$(LAYOUT_CELL_STAMP))
$(TILE_FINAL).def: $(TILE_DIR)/final/inputs.sha
	env $(call quote,$(TILE_FINAL_SETTINGS)) $(TILE_LAYOUT_ENV_CORNERS) ROUTED=$(TILE_ROUTED) SDC=$(TILE_SDC) \
	OUT=$(TILE_FINAL) $(call layout,flow/final.tcl,$(@D)/final.log)
	$(call clean_log,$(@D)/final.log)
endif
$(TILE_DIR)/final/stream.sha: $(TILE_FINAL).def flow/stream.tcl FORCE
	$(call stamp,$(TILE_LAYOUT_VTS))
$(TILE_FINAL).gds: $(TILE_DIR)/final/stream.sha
	env $(TILE_LAYOUT_ENV_CORNERS) FINAL=$(TILE_FINAL) CELL_GDS="$(call kit_gds,$(TILE_LAYOUT_VTS))" BLOCK_GDS= \
	$(call layout,flow/stream.tcl,$(@D)/stream.log)
	$(call clean_log,$(@D)/stream.log)

# Block views for the top, one session per corner, from the final tile with its extracted wires;
# the slow session also writes the abstract.
views-tile: $(TILE_VIEW_LIBS) $(TILE_VIEWS)/$(TILE).lef
$(TILE_VIEWS)/inputs.sha: $(TILE_FINAL).def $(TILE_SDC) flow/setup.tcl flow/views.tcl FORCE
	$(call stamp,$(TILE_LAYOUT_VTS))
$(TILE_VIEWS)/$(TILE)_%.lib: $(TILE_VIEWS)/inputs.sha
	env $(call TILE_LAYOUT_ENV,$*) FINAL=$(TILE_FINAL) SDC=$(TILE_SDC) OUT=$(TILE_VIEWS) \
	$(call layout,flow/views.tcl,$(TILE_VIEWS)/views_$*.log)
	$(call clean_log,$(TILE_VIEWS)/views_$*.log)
$(TILE_VIEWS)/trim.sha: $(TILE_VIEWS)/$(TILE)_SS.lib flow/trim_abstract.py FORCE
	$(call stamp,$(TILE_FLOORPLAN_SETTINGS) $(TILE_ABSTRACT_OPTIONS))
$(TILE_VIEWS)/$(TILE).lef: $(TILE_VIEWS)/trim.sha
	$(PYTHON) flow/trim_abstract.py --abstract $(TILE_VIEWS)/$(TILE).abstract.lef --out $@ \
	    --open M6:south:$(patsubst SOUTH_M6_BAND=%,%,$(filter SOUTH_M6_BAND=%,$(TILE_FLOORPLAN_SETTINGS))) $(TILE_ABSTRACT_OPTIONS)

early-tile: $(TILE_PLACED).def
	$(SIGNOFF) run signoff/$(TILE_SIGNOFF).toml --early $(TILE_PLACED).def

check-tile: $(TILE_PLACED).def
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE_PLACED).def \
	    --lef $(TECH_LEF) $(call kit_lefs,$(TILE_LAYOUT_VTS)) $(MEMORY_LEFS) \
	    --settings $(call quote,$(TILE_FLOORPLAN_SETTINGS) $(TILE_PLACE_SETTINGS)) SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) SUPPLY_LAYER=M6

# The placed netlist against the RTL it was built from (as copied at synthesis), with scan held
# off and the scan outputs left out.
equiv-tile: $(TILE_PLACED).def
	$(equivalence) --top $(TILE) --netlist $(TILE_PLACED).v --rtl $(addprefix $(TILE_DIR)/synth/source/,$(TILE_RTL)) \
	    --lib $(call kit_libs,SS,$(TILE_LAYOUT_VTS)) $(MEMORY_LIBS) --stages $(TILE_DIR)/synth/stages \
	    --clock core_clk --reset rst_n=0 --hold scan_en=0 --remove-port scan_out --ignore-cells TAPCELL_ASAP7_75t_L \
	    --work $(TILE_DIR)/equiv$(if $(TILE_DEFINES), --define $(TILE_DEFINES))

else
.PHONY: tile-from
synth-tile floorplan-tile place-tile cts-tile route-tile final-tile views-tile early-tile check-tile equiv-tile:
	$(MAKE) --no-print-directory VARIANT=$(TILE_FROM) BUILD=$(TILE_FROM_BUILD) $@
tile-from:
	$(MAKE) --no-print-directory VARIANT=$(TILE_FROM) BUILD=$(TILE_FROM_BUILD) final-tile views-tile
$(TILE_NETLIST) $(TILE_FINAL).def $(TILE_FINAL).odb $(TILE_FINAL).v $(TILE_FINAL).gds $(TILE_FINAL).spef \
    $(TILE_VIEW_LIBS) $(TILE_VIEWS)/$(TILE).lef: tile-from ;
endif

# cluster top
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v
TOP_FLOORPLAN := $(TOP_DIR)/floorplan/$(TOP)
TOP_PLACED := $(TOP_DIR)/place/$(TOP)
TOP_BLOCK_LEFS := $(TILE_VIEWS)/$(TILE).lef
top_block_libs = $(TILE_VIEWS)/$(TILE)_$(1).lib
TOP_CTS := $(TOP_DIR)/cts/$(TOP)
TOP_ROUTED := $(TOP_DIR)/route/$(TOP)
TOP_FINAL := $(TOP_DIR)/final/$(TOP)
TOP_LAYOUT_ENV = $(call layout_env,$(1),$(TOP_LAYOUT_VTS),$(TOP_BLOCK_LEFS),$(call top_block_libs,$(1)),$(TOP_SIGNAL_LAYERS),$(TOP_CLOCK_LAYERS))$(TOP_CELL_LISTS)
TOP_LAYOUT_ENV_CORNERS = $(call layout_env_corners,$(TOP_LAYOUT_VTS),$(TOP_BLOCK_LEFS),$(call top_block_libs,SS),$(call top_block_libs,FF),$(TOP_SIGNAL_LAYERS),$(TOP_CLOCK_LAYERS))$(TOP_CELL_LISTS)
# A variant may give the top cell lists of its own (TOP_CELL_LISTS, with TOP_CELL_STAMP for the stamps).
TOP_CELL_STAMP ?= $(LAYOUT_CELL_STAMP)

synth-top: $(TOP_NETLIST)
$(TOP_DIR)/synth/inputs.sha: $(TOP_RTL) $(TOP_HEADERS) $(TOP_SDC) tools/synth.tcl $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEW_LIBS) FORCE
	$(call stamp,$(TOP_SYNTH_VTS) $(TOP_SYNTH_DONT_USE) $(TOP_SYNTH_KEEP) N_TILES=$(N_TILES) $(TOP_DEFINES)$(if $(TOP_SYNTH_GOAL), goal=$(TOP_SYNTH_GOAL)))
$(TOP_NETLIST): $(TOP_DIR)/synth/inputs.sha
	rm -rf $(@D)/source && mkdir -p $(@D)/source && cp --parents $(TOP_RTL) $(TOP_HEADERS) $(@D)/source
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_FILES="$(addprefix $(@D)/source/,$(TOP_RTL))" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(call kit_libs,SS,$(TOP_SYNTH_VTS))" SYNTH_MACRO_LIBS="$(call top_block_libs,SS)" \
	SYNTH_BLACKBOXES=$(TILE) SYNTH_DEFINES="$(TOP_DEFINES)" SYNTH_KEEP="$(TOP_SYNTH_KEEP)" SYNTH_GOAL=$(TOP_SYNTH_GOAL) \
	SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SYNTH_MAY_USE="$(KIT_MAY_USE)" \
	$(synthesize) > $(@D)/synth.log 2>&1

floorplan-top: $(TOP_FLOORPLAN).def
$(TOP_DIR)/floorplan/inputs.sha: $(TOP_NETLIST) $(TOP_SDC) flow/setup.tcl flow/scan.tcl \
        flow/fergana_t1/floorplan.tcl flow/fergana_t1/grid.tcl $(TILE_VIEWS)/$(TILE).lef $(TILE_VIEW_LIBS) FORCE
	$(call stamp,$(call quote,$(TOP_FLOORPLAN_SETTINGS)) $(TOP_LAYOUT_VTS) N_TILES=$(N_TILES)$(TOP_CELL_STAMP))
$(TOP_FLOORPLAN).def: $(TOP_DIR)/floorplan/inputs.sha
	env $(call quote,$(TOP_FLOORPLAN_SETTINGS)) $(call TOP_LAYOUT_ENV,SS) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) \
	OUT=$(TOP_FLOORPLAN) $(call layout,flow/fergana_t1/floorplan.tcl,$(@D)/floorplan.log)
	$(call clean_log,$(@D)/floorplan.log)

place-top: $(TOP_PLACED).def
# The tile's abstract comes into the top's database at the floorplan, whose DEF does not show it,
# so every later stage of the top names it among its inputs too.
$(TOP_DIR)/place/inputs.sha: $(TOP_FLOORPLAN).def $(TOP_SDC) flow/setup.tcl flow/scan.tcl flow/place.tcl flow/long_nets.tcl \
        flow/fences.tcl flow/fergana_t1/stitch.tcl $(TOP_BLOCK_LEFS) FORCE
	$(call stamp,$(call quote,$(TOP_PLACE_SETTINGS)) $(TOP_LAYOUT_VTS)$(TOP_CELL_STAMP))
$(TOP_PLACED).def: $(TOP_DIR)/place/inputs.sha
	env $(call quote,$(TOP_PLACE_SETTINGS)) $(call TOP_LAYOUT_ENV,SS) FLOORPLAN=$(TOP_FLOORPLAN) SDC=$(TOP_SDC) \
	OUT=$(TOP_PLACED) $(call layout,flow/place.tcl,$(@D)/place.log)
	$(call clean_log,$(@D)/place.log)

cts-top: $(TOP_CTS).def
$(TOP_DIR)/cts/inputs.sha: $(TOP_PLACED).def $(TOP_SDC) flow/setup.tcl flow/reports.tcl flow/scan.tcl flow/cts.tcl $(TOP_BLOCK_LEFS) FORCE
	$(call stamp,$(call quote,$(TOP_CTS_SETTINGS)) $(TOP_LAYOUT_VTS)$(TOP_CELL_STAMP))
$(TOP_CTS).def: $(TOP_DIR)/cts/inputs.sha
	env $(call quote,$(TOP_CTS_SETTINGS)) $(TOP_LAYOUT_ENV_CORNERS) PLACED=$(TOP_PLACED) SDC=$(TOP_SDC) \
	OUT=$(TOP_CTS) $(call layout,flow/cts.tcl,$(@D)/cts.log)
	$(call clean_log,$(@D)/cts.log)

route-top: $(TOP_ROUTED).def
$(TOP_DIR)/route/inputs.sha: $(TOP_CTS).def $(TOP_SDC) flow/setup.tcl flow/reports.tcl flow/scan.tcl flow/route.tcl $(TOP_BLOCK_LEFS) FORCE
	$(call stamp,$(call quote,$(TOP_ROUTE_SETTINGS)) $(TOP_LAYOUT_VTS)$(TOP_CELL_STAMP))
$(TOP_ROUTED).def: $(TOP_DIR)/route/inputs.sha
	env $(call quote,$(TOP_ROUTE_SETTINGS)) $(TOP_LAYOUT_ENV_CORNERS) CTS=$(TOP_CTS) SDC=$(TOP_SDC) \
	OUT=$(TOP_ROUTED) $(call layout,flow/route.tcl,$(@D)/route.log)
	$(call clean_log,$(@D)/route.log)

final-top: $(TOP_FINAL).gds
ifeq ($(ECO_START),)
$(TOP_DIR)/final/inputs.sha: $(TOP_ROUTED).def $(TOP_SDC) flow/setup.tcl flow/reports.tcl flow/final.tcl flow/recover.tcl $(TOP_BLOCK_LEFS) FORCE
	$(call stamp,$(call quote,$(TOP_FINAL_SETTINGS)) $(TOP_LAYOUT_VTS)$(TOP_CELL_STAMP))
$(TOP_FINAL).def: $(TOP_DIR)/final/inputs.sha
	env $(call quote,$(TOP_FINAL_SETTINGS)) $(TOP_LAYOUT_ENV_CORNERS) ROUTED=$(TOP_ROUTED) SDC=$(TOP_SDC) \
	OUT=$(TOP_FINAL) $(call layout,flow/final.tcl,$(@D)/final.log)
	$(call clean_log,$(@D)/final.log)
endif
$(TOP_DIR)/final/stream.sha: $(TOP_FINAL).def $(TILE_FINAL).gds flow/stream.tcl FORCE
	$(call stamp,$(TOP_LAYOUT_VTS))
$(TOP_FINAL).gds: $(TOP_DIR)/final/stream.sha
	env $(TOP_LAYOUT_ENV_CORNERS) FINAL=$(TOP_FINAL) CELL_GDS="$(call kit_gds,$(TOP_LAYOUT_VTS))" BLOCK_GDS=$(TILE_FINAL).gds \
	$(call layout,flow/stream.tcl,$(@D)/stream.log)
	$(call clean_log,$(@D)/stream.log)

early-top: $(TOP_PLACED).def
	$(SIGNOFF) run signoff/$(TOP_SIGNOFF).toml --early $(TOP_PLACED).def

check-top: $(TOP_PLACED).def
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_PLACED).def \
	    --lef $(TECH_LEF) $(call kit_lefs,$(TOP_LAYOUT_VTS)) $(TOP_BLOCK_LEFS) \
	    --settings $(call quote,$(TOP_FLOORPLAN_SETTINGS) $(TOP_PLACE_SETTINGS)) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) SUPPLY_LAYER=M9
	$(PYTHON) scripts/bump_sources.py --def $(TOP_FLOORPLAN).def $(BUMP_SETTINGS) | diff - signoff/$(TOP_SIGNOFF).bumps.toml \
	    || { echo "signoff/$(TOP_SIGNOFF).bumps.toml is stale: run make bumps"; exit 1; }

# The sign-off's power sources: the bump array over the top's mesh
bumps: $(TOP_FLOORPLAN).def
	$(PYTHON) scripts/bump_sources.py --def $(TOP_FLOORPLAN).def $(BUMP_SETTINGS) > signoff/$(TOP_SIGNOFF).bumps.toml

# Block views of the top, one session per corner, as for the tile
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_LIBS := $(foreach corner,SS TT FF,$(TOP_VIEWS)/$(TOP)_$(corner).lib)
views-top: $(TOP_VIEW_LIBS) $(TOP_VIEWS)/$(TOP).lef
$(TOP_VIEWS)/inputs.sha: $(TOP_FINAL).def $(TOP_SDC) flow/setup.tcl flow/views.tcl FORCE
	$(call stamp,$(TOP_LAYOUT_VTS))
$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_VIEWS)/inputs.sha
	env $(call TOP_LAYOUT_ENV,$*) FINAL=$(TOP_FINAL) SDC=$(TOP_SDC) OUT=$(TOP_VIEWS) \
	$(call layout,flow/views.tcl,$(TOP_VIEWS)/views_$*.log)
	$(call clean_log,$(TOP_VIEWS)/views_$*.log)
$(TOP_VIEWS)/trim.sha: $(TOP_VIEWS)/$(TOP)_SS.lib flow/trim_abstract.py FORCE
	$(call stamp,$(TOP_ABSTRACT_OPTIONS))
$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/trim.sha
	$(PYTHON) flow/trim_abstract.py --abstract $(TOP_VIEWS)/$(TOP).abstract.lef --out $@ $(TOP_ABSTRACT_OPTIONS)

place-all: place-tile place-top

# Flat timing of the top with every tile in place, by each level's final netlist and extracted
# wires, at the slow and fast corners in both modes; a miss fails.
FLAT_DIR := $(BUILD)/flat
FLAT_SDC ?= $(TOP_SDC)
FLAT_RESULTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(FLAT_DIR)/$(mode)_$(corner).txt))
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat-timing: $(FLAT_RESULTS)
	cat $^
$(FLAT_DIR)/%.txt: $(TOP_FINAL).def $(TILE_FINAL).def $(FLAT_SDC) scripts/flat_timing.tcl FORCE
	@mkdir -p $(@D)
	env $(call layout_env,$(call flat_corner,$*),$(TOP_LAYOUT_VTS),,$(MEMORY_LIBS),$(TOP_SIGNAL_LAYERS),$(TOP_CLOCK_LAYERS)) \
	TOP=$(TOP) TILE=$(TILE) TOP_NETLIST=$(TOP_FINAL).v TILE_NETLIST=$(TILE_FINAL).v TOP_SPEF=$(TOP_FINAL).spef \
	TILE_SPEF=$(TILE_FINAL).spef SDC=$(FLAT_SDC) MODE=$(call flat_mode,$*) OUT=$(FLAT_DIR)/$* \
	$(call layout,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log) || { rm -f $@; exit 1; }
	@$(call clean_log,$(FLAT_DIR)/$*.log)
	@test -s $@
.PHONY: flat-timing

# The check on a bad input: the top's constraints with the core clock cut to 800 ps must fail.
flat-timing-bad:
	@mkdir -p $(BUILD)/flat_bad
	sed 's/set core_period $(TOP_CORE_PERIOD).0/set core_period 800.0/' $(TOP_SDC) > $(BUILD)/flat_bad/$(TOP).sdc
	grep -q 'set core_period 800.0' $(BUILD)/flat_bad/$(TOP).sdc
	! $(MAKE) --no-print-directory FLAT_DIR=$(BUILD)/flat_bad FLAT_SDC=$(BUILD)/flat_bad/$(TOP).sdc $(BUILD)/flat_bad/func_SS.txt
	grep -q 'flat timing: func SS fails' $(BUILD)/flat_bad/func_SS.log
	@echo "flat-timing-bad: the cut clock failed, as it must"
.PHONY: flat-timing-bad

ifneq ($(ECO_START),)
include mk/eco.mk
endif
