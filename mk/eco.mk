# ECO of a variant (ECO_START set): the patched sources, the netlist patch at registers, and the
# physical patch of the start's final layouts, which give this variant's final layouts

.PHONY: eco-source eco-start-tile eco-start-top eco-netlist-tile eco-netlist-top

# patched sources: the locked rtl/ and tb/ copied, with eco/'s patches applied in name order
ECO_SOURCE_STAMP := $(ECO_SOURCE)/applied
eco-source: $(ECO_SOURCE_STAMP)
$(BUILD)/source.sha: $(shell find rtl tb -type f | sort) $(ECO_PATCHES) FORCE
	$(call stamp,)
$(ECO_SOURCE_STAMP): $(BUILD)/source.sha
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@
$(sort $(TILE_RTL) $(TOP_RTL) $(TOP_HEADERS)): $(ECO_SOURCE_STAMP) ;

# The start's final layouts, as the frozen sources and scripts build them in the start's own folder.
# A variant whose levels start from two builds names each (ECO_START_TILE_BUILD and its variant, and
# the same for the top).
ECO_START_TILE_BUILD ?= $(ECO_START)
ECO_START_TILE_VARIANT ?= $(ECO_START_VARIANT)
ECO_START_TOP_BUILD ?= $(ECO_START)
ECO_START_TOP_VARIANT ?= $(ECO_START_VARIANT)
ECO_START_TILE := $(ECO_START_TILE_BUILD)/t1_tile/final/t1_tile
ECO_START_TOP := $(ECO_START_TOP_BUILD)/fergana_t1/final/fergana_t1
eco-start-tile:
	$(MAKE) --no-print-directory VARIANT=$(ECO_START_TILE_VARIANT) BUILD=$(ECO_START_TILE_BUILD) final-tile
eco-start-top:
	$(MAKE) --no-print-directory VARIANT=$(ECO_START_TOP_VARIANT) BUILD=$(ECO_START_TOP_BUILD) final-top views-top
ECO_START_TILE_SYNTH := $(ECO_START_TILE_BUILD)/t1_tile/synth
ECO_START_TOP_SYNTH := $(ECO_START_TOP_BUILD)/fergana_t1/synth
$(ECO_START_TILE).odb $(ECO_START_TILE).v $(ECO_START_TILE).def $(ECO_START_TILE_SYNTH)/t1_tile.v \
    $(ECO_START_TILE_SYNTH)/registers.txt: eco-start-tile ;
$(ECO_START_TOP).odb $(ECO_START_TOP).v $(ECO_START_TOP).def $(ECO_START_TOP_SYNTH)/fergana_t1.v \
    $(ECO_START_TOP_SYNTH)/registers.txt: eco-start-top ;
$(TILE_DIR)/synth/registers.txt: $(TILE_NETLIST) ;
$(TOP_DIR)/synth/registers.txt: $(TOP_NETLIST) ;

# Netlist patch at registers: the new synthesis's registers pair with the start's by name, and the
# whole input cone of every endpoint whose function changed, and of every new register, is copied
# into the start's final netlist; the cells left without a load are swept.
ECO_TILE_NETLIST := $(TILE_DIR)/eco_netlist/$(TILE)
ECO_TOP_NETLIST := $(TOP_DIR)/eco_netlist/$(TOP)
ECO_TILE_LIBS = $(call kit_libs,SS,$(TILE_LAYOUT_VTS)) $(MEMORY_LIBS)
ECO_TOP_LIBS = $(call kit_libs,SS,$(TOP_LAYOUT_VTS)) $(call top_block_libs,SS)
ECO_PREFIX ?= eco_
ECO_TILE_NETLIST_OPTIONS ?=
ECO_TOP_NETLIST_OPTIONS ?=
eco_netlist_stamp = $(if $(1)$(filter-out eco_,$(ECO_PREFIX)), $(ECO_PREFIX) $(1))
eco_patch_inputs = --final $(1).v --old $(2)/$(3).v --old-registers $(2)/registers.txt --lib $(4) --prefix $(ECO_PREFIX) \
    $(if $(filter $(TILE),$(3)),$(ECO_TILE_NETLIST_OPTIONS),$(ECO_TOP_NETLIST_OPTIONS))

eco-netlist-tile: $(ECO_TILE_NETLIST).v
$(TILE_DIR)/eco_netlist/inputs.sha: $(ECO_START_TILE).v $(ECO_START_TILE_SYNTH)/t1_tile.v $(ECO_START_TILE_SYNTH)/registers.txt \
        $(TILE_NETLIST) $(TILE_DIR)/synth/registers.txt scripts/eco_netlist.py FORCE
	$(call stamp,$(TILE_LAYOUT_VTS)$(call eco_netlist_stamp,$(ECO_TILE_NETLIST_OPTIONS)))
$(ECO_TILE_NETLIST).v $(ECO_TILE_NETLIST).tsv &: $(TILE_DIR)/eco_netlist/inputs.sha
	$(PYTHON) scripts/eco_netlist.py $(call eco_patch_inputs,$(ECO_START_TILE),$(ECO_START_TILE_SYNTH),$(TILE),$(ECO_TILE_LIBS)) \
	    --new $(TILE_NETLIST) --new-registers $(TILE_DIR)/synth/registers.txt \
	    --out $(ECO_TILE_NETLIST).v --changes $(ECO_TILE_NETLIST).tsv --summary $(ECO_TILE_NETLIST).summary.txt \
	    > $(@D)/eco_netlist.log 2>&1 || { cat $(@D)/eco_netlist.log; rm -f $(ECO_TILE_NETLIST).v; exit 1; }
	cat $(ECO_TILE_NETLIST).summary.txt

eco-netlist-top: $(ECO_TOP_NETLIST).v
$(TOP_DIR)/eco_netlist/inputs.sha: $(ECO_START_TOP).v $(ECO_START_TOP_SYNTH)/fergana_t1.v $(ECO_START_TOP_SYNTH)/registers.txt \
        $(TOP_NETLIST) $(TOP_DIR)/synth/registers.txt scripts/eco_netlist.py FORCE
	$(call stamp,$(TOP_LAYOUT_VTS)$(call eco_netlist_stamp,$(ECO_TOP_NETLIST_OPTIONS)))
$(ECO_TOP_NETLIST).v $(ECO_TOP_NETLIST).tsv &: $(TOP_DIR)/eco_netlist/inputs.sha
	$(PYTHON) scripts/eco_netlist.py $(call eco_patch_inputs,$(ECO_START_TOP),$(ECO_START_TOP_SYNTH),$(TOP),$(ECO_TOP_LIBS)) \
	    --new $(TOP_NETLIST) --new-registers $(TOP_DIR)/synth/registers.txt \
	    --out $(ECO_TOP_NETLIST).v --changes $(ECO_TOP_NETLIST).tsv --summary $(ECO_TOP_NETLIST).summary.txt \
	    > $(@D)/eco_netlist.log 2>&1 || { cat $(@D)/eco_netlist.log; rm -f $(ECO_TOP_NETLIST).v; exit 1; }
	cat $(ECO_TOP_NETLIST).summary.txt

# The patch's own checks: the start's synthesis given as the new one changes nothing, a copy of the
# new synthesis with one gate changed is seen, and the patched netlist equals the new synthesis.
.PHONY: eco-netlist-same-tile eco-netlist-bad-tile eco-equiv-tile eco-equiv-top
eco-netlist-same-tile: $(ECO_START_TILE).v $(ECO_START_TILE_SYNTH)/t1_tile.v
	@mkdir -p $(TILE_DIR)/eco_netlist/same
	$(PYTHON) scripts/eco_netlist.py $(call eco_patch_inputs,$(ECO_START_TILE),$(ECO_START_TILE_SYNTH),$(TILE),$(ECO_TILE_LIBS)) \
	    --new $(ECO_START_TILE_SYNTH)/t1_tile.v --new-registers $(ECO_START_TILE_SYNTH)/registers.txt \
	    --out $(TILE_DIR)/eco_netlist/same/$(TILE).v --expect-unchanged
eco-netlist-bad-tile: $(ECO_START_TILE).v $(TILE_NETLIST)
	@mkdir -p $(TILE_DIR)/eco_netlist/bad
	$(PYTHON) scripts/eco_netlist.py $(call eco_patch_inputs,$(ECO_START_TILE),$(ECO_START_TILE_SYNTH),$(TILE),$(ECO_TILE_LIBS)) \
	    --new $(TILE_NETLIST) --new-registers $(TILE_DIR)/synth/registers.txt --bad-copy $(TILE_DIR)/eco_netlist/bad/$(TILE).v
	$(PYTHON) scripts/eco_netlist.py $(call eco_patch_inputs,$(ECO_START_TILE),$(ECO_START_TILE_SYNTH),$(TILE),$(ECO_TILE_LIBS)) \
	    --new $(TILE_NETLIST) --new-registers $(TILE_DIR)/synth/registers.txt --bad-rare $(TILE_DIR)/eco_netlist/bad/$(TILE).rare.v
eco-equiv-tile: $(ECO_TILE_NETLIST).v
	$(equivalence) --top $(TILE) --netlist $(ECO_TILE_NETLIST).v --golden $(TILE_NETLIST) --lib $(ECO_TILE_LIBS) \
	    --clock core_clk --reset rst_n=0 --hold scan_en=0 --remove-port scan_out --ignore-cells TAPCELL_ASAP7_75t_L \
	    --work $(TILE_DIR)/eco_netlist/equiv
eco-equiv-top: $(ECO_TOP_NETLIST).v
	$(equivalence) --top $(TOP) --netlist $(ECO_TOP_NETLIST).v --golden $(TOP_NETLIST) --lib $(ECO_TOP_LIBS) \
	    --clock core_clk ring_clk --reset core_rst_n=0 ring_rst_n=0 --hold scan_en=0 --remove-port scan_out \
	    --ignore-cells TAPCELL_ASAP7_75t_L --work $(TOP_DIR)/eco_netlist/equiv

# The [frozen] table of each level's sign-off: every cell that the patch removed and every new
# register, from the change lists, with the start's count of nets for the rerouting goal
FROZEN_TILE ?= signoff/$(TILE_SIGNOFF).frozen.toml
FROZEN_TOP ?= signoff/$(TOP_SIGNOFF).frozen.toml
FROZEN_TILE_REROUTE ?= 0.05
FROZEN_TOP_REROUTE ?= 0.05
frozen_table = $(PYTHON) scripts/frozen_except.py --changes $(1).tsv --start $(2).def --start-def $(2).def --what "$(3)" \
    --reroute-bound $(4)
FROZEN_TILE_WHAT ?= segmentation symbols patched at registers onto release 1.3's routed tile
FROZEN_TOP_WHAT ?= the style register patched at registers onto release 1.3's routed top
.PHONY: frozen-except frozen-except-check
frozen-except: $(ECO_TILE_NETLIST).tsv $(ECO_TOP_NETLIST).tsv
	$(call frozen_table,$(ECO_TILE_NETLIST),$(ECO_START_TILE),$(FROZEN_TILE_WHAT),$(FROZEN_TILE_REROUTE)) > $(FROZEN_TILE)
	$(call frozen_table,$(ECO_TOP_NETLIST),$(ECO_START_TOP),$(FROZEN_TOP_WHAT),$(FROZEN_TOP_REROUTE)) > $(FROZEN_TOP)
frozen-except-check: $(ECO_TILE_NETLIST).tsv $(ECO_TOP_NETLIST).tsv
	$(call frozen_table,$(ECO_TILE_NETLIST),$(ECO_START_TILE),$(FROZEN_TILE_WHAT),$(FROZEN_TILE_REROUTE)) | diff - $(FROZEN_TILE) \
	    || { echo "$(FROZEN_TILE) is stale: run make frozen-except"; exit 1; }
	$(call frozen_table,$(ECO_TOP_NETLIST),$(ECO_START_TOP),$(FROZEN_TOP_WHAT),$(FROZEN_TOP_REROUTE)) | diff - $(FROZEN_TOP) \
	    || { echo "$(FROZEN_TOP) is stale: run make frozen-except"; exit 1; }

# The ECO's hand-off adds its patches and each level's changes, netlist and layout, beside the views.
HANDOFF_ECO := $(BUILD)/handoff/eco
HANDOFF_ECO_FILES := $(addprefix $(HANDOFF_ECO)/,$(ECO_PATCHES:eco/%=%) $(TILE).netlist_changes.tsv \
    $(TOP).netlist_changes.tsv $(TILE).layout_changes.txt $(TOP).layout_changes.txt)
HANDOFF_MANIFEST_OPTIONS := --final-script flow/eco.tcl --eco
$(HANDOFF_ECO)/%.patch: eco/%.patch
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF_ECO)/$(TILE).netlist_changes.tsv: $(ECO_TILE_NETLIST).tsv
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF_ECO)/$(TOP).netlist_changes.tsv: $(ECO_TOP_NETLIST).tsv
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF_ECO)/$(TILE).layout_changes.txt: $(TILE_FINAL).def
	@mkdir -p $(@D) && cp $(TILE_DIR)/final/reports/eco_changes.txt $@
$(HANDOFF_ECO)/$(TOP).layout_changes.txt: $(TOP_FINAL).def
	@mkdir -p $(@D) && cp $(TOP_DIR)/final/reports/eco_changes.txt $@
$(BUILD)/handoff/MANIFEST.txt: $(HANDOFF_ECO_FILES)

include mk/feature_off.mk
include mk/segmark_runs.mk

# The hand-off abstracts' signal pins against the start's abstracts, as against release 1.1's
.PHONY: pins-against-lp pins-against-start
pins-against-lp pins-against-start:
	status=0; \
	$(PYTHON) scripts/compare_pins.py --reference $(ECO_START_TILE_BUILD)/$(TILE)/views/$(TILE).lef --abstract $(TILE_HANDOFF)/$(TILE).lef || status=1; \
	$(PYTHON) scripts/compare_pins.py --reference $(ECO_START_TOP_BUILD)/$(TOP)/views/$(TOP).lef --abstract $(TOP_HANDOFF)/$(TOP).lef || status=1; \
	exit $$status

# patched sources before the sign-off's source groups and the benches
signoff-fast-tile signoff-fast-top coverage-tile coverage-top mutants-tile mutants-top bench bench-top bench-tile: $(ECO_SOURCE_STAMP)

# physical patch

# The start's final layouts take the patched netlists. Their results stand where the final stage
# would write them, so the stream, view and hand-off rules read them unchanged. The ECO keeps the
# final stage's settings and the scan enable bound of the routing stage.
TILE_ECO_SETTINGS := $(TILE_FINAL_SETTINGS) $(filter SCAN_ENABLE_FANOUT=%,$(TILE_ROUTE_SETTINGS))
$(TILE_DIR)/final/inputs.sha: $(ECO_START_TILE).odb $(ECO_TILE_NETLIST).v $(ECO_TILE_NETLIST).tsv $(TILE_SDC) \
        flow/setup.tcl flow/reports.tcl flow/scan.tcl flow/eco_patch.tcl flow/eco.tcl FORCE
	$(call stamp,$(call quote,$(TILE_ECO_SETTINGS)) $(TILE_LAYOUT_VTS)$(LAYOUT_CELL_STAMP))
$(TILE_FINAL).def: $(TILE_DIR)/final/inputs.sha
	env $(call quote,$(TILE_ECO_SETTINGS)) $(TILE_LAYOUT_ENV_CORNERS) START=$(ECO_START_TILE) \
	NETLIST=$(ECO_TILE_NETLIST).v CHANGES=$(ECO_TILE_NETLIST).tsv SDC=$(TILE_SDC) \
	OUT=$(TILE_FINAL) $(call layout,flow/eco.tcl,$(@D)/eco.log)
	$(call clean_log,$(@D)/eco.log)

# The top's start holds release 1.3's tile abstract, which the ECO keeps once it has found it equal
# to the abstract of the tile's ECO views; their timing models replace release 1.3's.
TOP_ECO_SETTINGS := $(TOP_FINAL_SETTINGS) $(filter SCAN_ENABLE_FANOUT=%,$(TOP_ROUTE_SETTINGS))
$(TOP_DIR)/final/inputs.sha: $(ECO_START_TOP).odb $(ECO_TOP_NETLIST).v $(ECO_TOP_NETLIST).tsv $(TOP_SDC) \
        flow/setup.tcl flow/reports.tcl flow/scan.tcl flow/eco_patch.tcl flow/eco.tcl $(TOP_BLOCK_LEFS) \
        $(call top_block_libs,SS) $(call top_block_libs,FF) FORCE
	$(call stamp,$(call quote,$(TOP_ECO_SETTINGS)) $(TOP_LAYOUT_VTS)$(TOP_CELL_STAMP))
$(TOP_FINAL).def: $(TOP_DIR)/final/inputs.sha
	env $(call quote,$(TOP_ECO_SETTINGS)) $(TOP_LAYOUT_ENV_CORNERS) START=$(ECO_START_TOP) \
	NETLIST=$(ECO_TOP_NETLIST).v CHANGES=$(ECO_TOP_NETLIST).tsv SDC=$(TOP_SDC) \
	OUT=$(TOP_FINAL) $(call layout,flow/eco.tcl,$(@D)/eco.log)
	$(call clean_log,$(@D)/eco.log)
