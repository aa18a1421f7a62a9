# Hand-off views of each level, from the final build, and their read-back

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_TIMING ?= $(HANDOFF)/timing
HANDOFF_REFERENCE := $(HANDOFF)/timing
HANDOFF_SDC_DIR ?= $(HANDOFF)
HANDOFF_LEVELS ?= $(TILE) $(TOP)
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS := SS FF

HANDOFF_BAD := $(BUILD)/handoff_bad

$(HANDOFF)/% $(HANDOFF_BAD)/%: LAYOUT_THREADS := 4

handoff_copy = @mkdir -p $(@D) && cp $(1) $@

# The bundle's abstracts keep their supply pins only on the layer where the parent joins them: the
# tile's M6 under the top's M7 straps, and the top's M9 under the chip's grid. The abstracts of the
# build keep every supply shape as a pin, because the top's routing of release 1.0 was made with
# the tile's abstract as it is and changes without its rail end pins.
TILE_SUPPLY_LAYER := M6
TOP_SUPPLY_LAYER := M9
handoff_abstract = @mkdir -p $(@D) && $(PYTHON) flow/trim_abstract.py --abstract $< --supply-layer $(1) --out $@

# The written constraints must stand alone: no file sourced and none of the sign-off's helpers,
# with the clocks propagated.
define sdc_alone
	! grep -n -E '^[^#]*(source|/opt/signoff|clock_arrival|mean_clock_arrival|at_mean_arrival|SIGNOFF_MODE|::env)' $(1)
	for sdc in $(1); do grep -q '^set_propagated_clock' $$sdc || { echo "$$sdc: clocks not propagated"; exit 1; }; done
endef

# copies of the final build and its views
TILE_HANDOFF := $(HANDOFF)/$(TILE)
$(TILE_HANDOFF)/$(TILE).gds: $(TILE_FINAL).gds
	$(call handoff_copy,$<)
$(TILE_HANDOFF)/$(TILE).def: $(TILE_FINAL).def
	$(call handoff_copy,$<)
$(TILE_HANDOFF)/$(TILE).spef: $(TILE_FINAL).def
	$(call handoff_copy,$(TILE_FINAL).spef)
$(TILE_HANDOFF)/$(TILE).physical.v: $(TILE_FINAL).def
	$(call handoff_copy,$(TILE_FINAL).v)
# The derivative's flow already writes the tile's abstract with its supply pins on the join layer
# (TILE_ABSTRACT_OPTIONS), and the bundle takes that abstract as it is; so does the low-power
# revision's top (TOP_ABSTRACT_OPTIONS).
$(TILE_HANDOFF)/$(TILE).lef: $(TILE_VIEWS)/$(TILE).lef flow/trim_abstract.py
ifneq ($(filter --supply-layer,$(TILE_ABSTRACT_OPTIONS)),)
	$(call handoff_copy,$<)
else
	$(call handoff_abstract,$(TILE_SUPPLY_LAYER))
endif
$(TILE_HANDOFF)/$(TILE)_%.lib: $(TILE_VIEWS)/$(TILE)_%.lib
	$(call handoff_copy,$<)

TOP_HANDOFF := $(HANDOFF)/$(TOP)
$(TOP_HANDOFF)/$(TOP).gds: $(TOP_FINAL).gds
	$(call handoff_copy,$<)
$(TOP_HANDOFF)/$(TOP).def: $(TOP_FINAL).def
	$(call handoff_copy,$<)
$(TOP_HANDOFF)/$(TOP).spef: $(TOP_FINAL).def
	$(call handoff_copy,$(TOP_FINAL).spef)
$(TOP_HANDOFF)/$(TOP).physical.v: $(TOP_FINAL).def
	$(call handoff_copy,$(TOP_FINAL).v)
$(TOP_HANDOFF)/$(TOP).lef: $(TOP_VIEWS)/$(TOP).lef flow/trim_abstract.py
ifneq ($(filter --supply-layer,$(TOP_ABSTRACT_OPTIONS)),)
	$(call handoff_copy,$<)
else
	$(call handoff_abstract,$(TOP_SUPPLY_LAYER))
endif
$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_VIEWS)/$(TOP)_%.lib
	$(call handoff_copy,$<)

# constraints of each mode and the netlist without physical-only cells, from the final layout
$(TILE_HANDOFF)/$(TILE).v $(TILE_HANDOFF)/$(TILE).func.sdc $(TILE_HANDOFF)/$(TILE).shift.sdc &: $(TILE_FINAL).def \
        $(TILE_SDC) flow/setup.tcl flow/handoff_views.tcl
	@mkdir -p $(TILE_HANDOFF) $(HANDOFF_LOGS)
	env $(TILE_LAYOUT_ENV_CORNERS) FINAL=$(TILE_FINAL) SDC=$(TILE_SDC) OUT=$(TILE_HANDOFF) \
	$(call layout,flow/handoff_views.tcl,$(HANDOFF_LOGS)/$(TILE).views.log)
	$(call clean_log,$(HANDOFF_LOGS)/$(TILE).views.log)
	$(call sdc_alone,$(TILE_HANDOFF)/$(TILE).func.sdc $(TILE_HANDOFF)/$(TILE).shift.sdc)

$(TOP_HANDOFF)/$(TOP).v $(TOP_HANDOFF)/$(TOP).func.sdc $(TOP_HANDOFF)/$(TOP).shift.sdc &: $(TOP_FINAL).def \
        $(TOP_SDC) flow/setup.tcl flow/handoff_views.tcl
	@mkdir -p $(TOP_HANDOFF) $(HANDOFF_LOGS)
	env $(TOP_LAYOUT_ENV_CORNERS) FINAL=$(TOP_FINAL) SDC=$(TOP_SDC) OUT=$(TOP_HANDOFF) \
	$(call layout,flow/handoff_views.tcl,$(HANDOFF_LOGS)/$(TOP).views.log)
	$(call clean_log,$(HANDOFF_LOGS)/$(TOP).views.log)
	$(call sdc_alone,$(TOP_HANDOFF)/$(TOP).func.sdc $(TOP_HANDOFF)/$(TOP).shift.sdc)

# scan chains, traced in the final netlists
$(TILE_HANDOFF)/$(TILE).scan_chains.txt: $(TILE_HANDOFF)/$(TILE).physical.v scripts/scan_chains.py scripts/scan_shift.py \
        $(SCAN_MODELS)
	$(PYTHON) scripts/scan_chains.py write --netlist $< --top $(TILE) --models $(SCAN_MODELS) --clock core_clk \
	    $(SCAN_TILE_ORDER) --out $@

$(TOP_HANDOFF)/$(TOP).scan_chains.txt: $(TOP_HANDOFF)/$(TOP).physical.v $(TILE_HANDOFF)/$(TILE).physical.v \
        scripts/scan_chains.py scripts/scan_shift.py $(SCAN_MODELS)
	$(PYTHON) scripts/scan_chains.py write --netlist $(TOP_HANDOFF)/$(TOP).physical.v $(TILE_HANDOFF)/$(TILE).physical.v \
	    --top $(TOP) --models $(SCAN_MODELS) --clock core_clk ring_clk $(SCAN_TOP_ORDER) --out $@

HANDOFF_VIEWS := $(foreach level,$(TILE) $(TOP),$(addprefix $(HANDOFF)/$(level)/$(level),.gds .def .spef .physical.v .v \
    .lef _SS.lib _TT.lib _FF.lib .func.sdc .shift.sdc .scan_chains.txt))

# released views of the memories in the tile
HANDOFF_MACROS := $(HANDOFF)/macros
HANDOFF_MEMORY_LEFS := $(foreach name,$(MEMORIES),$(HANDOFF_MACROS)/lef/$(name).lef)
HANDOFF_MEMORY_LIBS := $(foreach name,$(MEMORIES),$(HANDOFF_MACROS)/lib/$(name).lib)
$(HANDOFF_MACROS)/lef/%.lef: $(MACRO_SET)
	$(call handoff_copy,$(MACRO_DIR)/lef/$*.lef)
$(HANDOFF_MACROS)/lib/%.lib: $(MACRO_SET)
	$(call handoff_copy,$(MACRO_DIR)/lib/$*.lib)

# Supply pins of both abstracts: shapes only on the layer where the parent joins, and the rest of
# the layout's supply metal under obstructions.
# $(call supply_pins,TILE_LEF,TOP_LEF,OUT)
supply_pins = $(PYTHON) scripts/check_supply_pins.py \
    --check $(1) $(TILE_SUPPLY_LAYER) $(TILE_VIEWS)/$(TILE).abstract.lef \
    --check $(2) $(TOP_SUPPLY_LAYER) $(TOP_VIEWS)/$(TOP).abstract.lef --out $(3)
HANDOFF_SUPPLY_PINS := $(HANDOFF_LOGS)/supply_pins.txt
$(HANDOFF_SUPPLY_PINS): $(TILE_HANDOFF)/$(TILE).lef $(TOP_HANDOFF)/$(TOP).lef $(TILE_VIEWS)/$(TILE)_SS.lib \
        $(TOP_VIEWS)/$(TOP)_SS.lib scripts/check_supply_pins.py
	@mkdir -p $(@D)
	$(call supply_pins,$(TILE_HANDOFF)/$(TILE).lef,$(TOP_HANDOFF)/$(TOP).lef,$@)

# Worst slacks in a fresh timing session at the slow and fast corners: with the constraints of
# constraints/ on the final netlist, as the final stage reads them (flow), and with each mode's
# written SDC on the hand-off views (handoff).
# $(call handoff_timing,ENV,NETLIST,SPEF,SDC,KIND,LEVEL,MODE,OUT)
handoff_timing = @mkdir -p $(@D) $(HANDOFF_LOGS) && env $(1) NETLIST="$(2)" SPEF=$(3) SDC=$(4) SDC_KIND=$(5) DESIGN=$(6) \
    MODE=$(7) OUT=$(8) $(call layout,flow/handoff_timing.tcl,$(8).log) || { rm -f $(8).txt; exit 1; }; \
    $(call clean_log,$(8).log); test -s $(8).txt

$(HANDOFF_REFERENCE)/$(TILE).%.flow.txt: $(TILE_FINAL).def $(TILE_SDC) flow/handoff_timing.tcl
	$(call handoff_timing,$(TILE_LAYOUT_ENV_CORNERS),$(TILE_FINAL).v,$(TILE_FINAL).spef,$(TILE_SDC),flow,$(TILE),$*,$(@:.txt=))

$(HANDOFF_REFERENCE)/$(TOP).%.flow.txt: $(TOP_FINAL).def $(TOP_SDC) $(TILE_VIEW_LIBS) flow/handoff_timing.tcl
	$(call handoff_timing,$(TOP_LAYOUT_ENV_CORNERS),$(TOP_FINAL).v,$(TOP_FINAL).spef,$(TOP_SDC),flow,$(TOP),$*,$(@:.txt=))

# The tile reads the memories' views from the bundle.
TILE_HANDOFF_ENV = $(call layout_env_corners,$(TILE_LAYOUT_VTS),$(HANDOFF_MEMORY_LEFS),$(HANDOFF_MEMORY_LIBS),$(HANDOFF_MEMORY_LIBS),$(TILE_SIGNAL_LAYERS),$(TILE_CLOCK_LAYERS))
$(HANDOFF_TIMING)/$(TILE).%.handoff.txt: $(TILE_HANDOFF)/$(TILE).v $(TILE_HANDOFF)/$(TILE).spef \
        $(HANDOFF_SDC_DIR)/$(TILE)/$(TILE).%.sdc $(HANDOFF_MEMORY_LIBS) flow/handoff_timing.tcl
	$(call handoff_timing,$(TILE_HANDOFF_ENV),$(TILE_HANDOFF)/$(TILE).v,$(TILE_HANDOFF)/$(TILE).spef,$(HANDOFF_SDC_DIR)/$(TILE)/$(TILE).$*.sdc,handoff,$(TILE),$*,$(@:.txt=))

# The top reads the tile's hand-off Liberty, so that the bundle times without the build.
TOP_HANDOFF_ENV = $(call layout_env_corners,$(TOP_LAYOUT_VTS),$(TILE_HANDOFF)/$(TILE).lef,$(TILE_HANDOFF)/$(TILE)_SS.lib,$(TILE_HANDOFF)/$(TILE)_FF.lib,$(TOP_SIGNAL_LAYERS),$(TOP_CLOCK_LAYERS))
$(HANDOFF_TIMING)/$(TOP).%.handoff.txt: $(TOP_HANDOFF)/$(TOP).v $(TOP_HANDOFF)/$(TOP).spef \
        $(HANDOFF_SDC_DIR)/$(TOP)/$(TOP).%.sdc $(TILE_HANDOFF)/$(TILE)_SS.lib $(TILE_HANDOFF)/$(TILE)_FF.lib flow/handoff_timing.tcl
	$(call handoff_timing,$(TOP_HANDOFF_ENV),$(TOP_HANDOFF)/$(TOP).v,$(TOP_HANDOFF)/$(TOP).spef,$(HANDOFF_SDC_DIR)/$(TOP)/$(TOP).$*.sdc,handoff,$(TOP),$*,$(@:.txt=))

HANDOFF_FLOW_RESULTS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REFERENCE)/$(level).$(mode).flow.txt))
HANDOFF_RESULTS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TIMING)/$(level).$(mode).handoff.txt))

# The written constraints must give the worst slacks of constraints/ to 1 ps; a missing number fails.
$(HANDOFF_TIMING)/readback.txt: $(HANDOFF_FLOW_RESULTS) $(HANDOFF_RESULTS) scripts/handoff_timing.py
	$(PYTHON) scripts/handoff_timing.py --flow $(HANDOFF_FLOW_RESULTS) --handoff $(HANDOFF_RESULTS) \
	    --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	    --final-reports $(foreach level,$(HANDOFF_LEVELS),$(level)=$(dir $(if $(filter $(TILE),$(level)),$(TILE_FINAL),$(TOP_FINAL)))reports) --out $@.new \
	    && mv $@.new $@

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_MEMORY_LEFS) $(HANDOFF_MEMORY_LIBS) $(HANDOFF_TIMING)/readback.txt \
        $(HANDOFF_SUPPLY_PINS) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --build $(BUILD) --levels $(TILE) $(TOP) --memories $(MEMORIES) \
	    --readback $(HANDOFF_TIMING)/readback.txt --supply-pins $(HANDOFF_SUPPLY_PINS) $(HANDOFF_MANIFEST_OPTIONS) --out $@

.PHONY: handoff handoff-bad abstract-bad
handoff: $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF_SUPPLY_PINS)
	cat $(HANDOFF_TIMING)/readback.txt
	cat $<

# The supply pin check on bad copies of the tile's abstract: one M1 VDD rail end of the layout put
# back as a pin shape, the VSS shapes taken off, and the M1 obstruction taken off. Each must fail.
ABSTRACT_BAD := $(HANDOFF_BAD)/abstract
abstract-bad: $(TILE_HANDOFF)/$(TILE).lef $(TOP_HANDOFF)/$(TOP).lef $(TILE_VIEWS)/$(TILE)_SS.lib scripts/check_supply_pins.py
	@mkdir -p $(ABSTRACT_BAD)
	rm -f $(ABSTRACT_BAD)/*.txt
	rail="$$(awk '/^  PIN VDD$$/ { pin = 1 } /^  END VDD$$/ { pin = 0 } pin && $$1 == "LAYER" { layer = $$2 } \
	    pin && layer == "M1" && $$1 == "RECT" { print; exit }' $(TILE_VIEWS)/$(TILE).abstract.lef)"; test -n "$$rail"; \
	awk -v rail="$$rail" '{ print } /^  PIN VDD$$/ { pin = 1 } pin && $$1 == "PORT" { print "      LAYER M1 ;"; print rail; pin = 0 }' \
	    $< > $(ABSTRACT_BAD)/rail.lef
	awk '/^  PIN VSS$$/ { pin = 1 } /^  END VSS$$/ { pin = 0 } pin && ($$1 == "LAYER" || $$1 == "RECT") { next } { print }' \
	    $< > $(ABSTRACT_BAD)/no_vss.lef
	awk '/^  OBS$$/ { obs = 1 } obs && $$1 == "LAYER" { skip = ($$2 == "M1") } obs && skip { next } { print }' \
	    $< > $(ABSTRACT_BAD)/no_m1_obs.lef
	for bad in rail no_vss no_m1_obs; do \
	    ! $(call supply_pins,$(ABSTRACT_BAD)/$$bad.lef,$(TOP_HANDOFF)/$(TOP).lef,$(ABSTRACT_BAD)/$$bad.txt) \
	        > $(ABSTRACT_BAD)/$$bad.log || exit 1; \
	    test ! -e $(ABSTRACT_BAD)/$$bad.txt && grep -q '^SUPPLY PINS FAIL$$' $(ABSTRACT_BAD)/$$bad.log || exit 1; \
	done
	grep -q '^FAIL: $(TILE) VDD: 1 shape on M1, the first at ' $(ABSTRACT_BAD)/rail.log
	grep -q '^FAIL: $(TILE) VSS: no shape on $(TILE_SUPPLY_LAYER)$$' $(ABSTRACT_BAD)/no_vss.log
	grep -q '^FAIL: $(TILE) VDD: supply metal on M1 at .* is neither pin nor obstruction$$' $(ABSTRACT_BAD)/no_m1_obs.log
	! grep -q '^FAIL: $(TOP) ' $(ABSTRACT_BAD)/rail.log $(ABSTRACT_BAD)/no_vss.log $(ABSTRACT_BAD)/no_m1_obs.log
	grep -h '^FAIL' $(ABSTRACT_BAD)/rail.log $(ABSTRACT_BAD)/no_vss.log $(ABSTRACT_BAD)/no_m1_obs.log
	@echo "abstract-bad: the three bad copies of the tile's abstract failed the supply pin check, as they must"

# The comparison on a bad input: the tile's written func constraints with the core clock cut to
# 800 ps must fail at both corners.
handoff-bad: $(TILE_HANDOFF)/$(TILE).func.sdc abstract-bad
	@mkdir -p $(HANDOFF_BAD)/$(TILE)
	sed -E 's/^(create_clock .*-period )$(TILE_CORE_PERIOD)(\.0*)? /\1800 /' $< > $(HANDOFF_BAD)/$(TILE)/$(TILE).func.sdc
	grep -q '^create_clock .*-period 800 ' $(HANDOFF_BAD)/$(TILE)/$(TILE).func.sdc
	rm -f $(HANDOFF_BAD)/timing/readback.txt*
	! $(MAKE) --no-print-directory HANDOFF_SDC_DIR=$(HANDOFF_BAD) HANDOFF_TIMING=$(HANDOFF_BAD)/timing \
	    HANDOFF_LEVELS=$(TILE) HANDOFF_MODES=func $(HANDOFF_BAD)/timing/readback.txt
	grep -q '^FAIL: $(TILE) func SS setup: flow .* off by ' $(HANDOFF_BAD)/timing/readback.txt.new
	grep -q '^FAIL: $(TILE) func FF setup: flow .* off by ' $(HANDOFF_BAD)/timing/readback.txt.new
	grep -q '^HANDOFF TIMING FAIL$$' $(HANDOFF_BAD)/timing/readback.txt.new
	@echo "handoff-bad: the constraints with the cut clock failed the read-back, as they must"
