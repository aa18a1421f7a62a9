# Four-state reset runs on the layout netlists of the tile and the top

ifndef SIM_TOOL
include tools/tools.mk
endif

PYTHON ?= python3
RESET_X_DIR := $(BUILD)/reset_x
RESET_X_TILE_NETLIST ?= $(BUILD)/t1_tile/final/t1_tile.v
RESET_X_TOP_NETLIST ?= $(BUILD)/fergana_t1/final/fergana_t1.v
RESET_X_TILE_FAULT ?= --port rs_out_valid
RESET_X_TILE_FAULT_OUTPUT ?= rs_out_valid
RESET_X_TOP_FAULT ?= --port pkt_valid
RESET_X_TOP_FAULT_OUTPUT ?= pkt_valid
RESET_X_TIMEOUT ?= 900
RESET_X_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                      $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
RESET_X_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
RESET_X_GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv
RESET_X_TILE_BENCH := tb/reset_x/t1_tile_reset_x_tb.sv
RESET_X_TOP_BENCH := tb/reset_x/fergana_t1_reset_x_tb.sv

.PHONY: reset-x-tile reset-x-top reset-x-tile-fault reset-x-top-fault

# The kit models only the regular threshold, so the other flavours get renamed copies. Every clock gate
# size and flavour runs on our own model, since the layout may resize the gates.
$(RESET_X_DIR)/cells/stamp: $(RESET_X_KIT_MODELS) $(RESET_X_GATE_MODEL) mk/reset.mk
	$(if $(RESET_X_KIT_MODELS),,$(error no cell models under $$FLOW_HOME/platforms/asap7/verilog/stdcell))
	rm -rf $(@D) && mkdir -p $(@D)
	for file in $(RESET_X_KIT_MODELS); do name=$$(basename $$file); for flavour in R L SL; do \
	    sed -e '/^module ICG\w*_ASAP7_75t_R\b/,/^endmodule/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file \
	        > $(@D)/$${flavour}_$$name; \
	done; done
	for size in $$(sed -n 's/^module ICG\(\w*\)_ASAP7_75t_R\b.*/\1/p' $(RESET_X_KIT_MODELS)); do for flavour in R L SL; do \
	    sed "s/\bICGx1_ASAP7_75t_R\b/ICG$${size}_ASAP7_75t_$$flavour/" $(RESET_X_GATE_MODEL); \
	done; done > $(@D)/clock_gates.sv
	touch $@

# $(call reset_x_sim,FOLDER,BENCH_TOP,BENCH,NETLISTS,PROBE_OPTIONS) leaves the run's exit code in FOLDER/exit
define reset_x_sim
	@for netlist in $(4); do [ -s $$netlist ] || { echo "RESET-X FAIL: no netlist $$netlist"; exit 1; }; done
	@mkdir -p $(1) && rm -f $(1)/run.log $(1)/exit
	$(PYTHON) scripts/reset_x.py probe $(5) --dut $(2).dut --out $(1)/start_state.sv
	printf '%s\n' +incdir+rtl/top $(addprefix +define+,$(TOP_DEFINES)) $(4) $(RESET_X_DIR)/cells/*.v $(RESET_X_DIR)/cells/clock_gates.sv $(RESET_X_MODELS) $(1)/start_state.sv $(3) > $(1)/files.f
	status=0; timeout $(RESET_X_TIMEOUT) $(call simulate_threads,$(1)/files.f,$(2),$(1)/run.log) || status=$$?; \
	echo $$status > $(1)/exit
	@grep -E '^(START|ERROR|FIGURE|NOTE|CHECKED|FAILED|RESET-X)' $(1)/run.log || true
endef

reset_x_passed = [ "$$(cat $(1)/exit)" = 0 ] && grep -q '^RESET-X PASS$$' $(1)/run.log

define reset_x_verdict
	@$(call reset_x_passed,$(1)) || { echo "RESET-X FAIL: exit $$(cat $(1)/exit), see $(1)/run.log"; exit 1; }
endef

define reset_x_fault_verdict
	@if $(call reset_x_passed,$(1)); then echo "RESET-X FAULT MISSED: the run passed"; exit 1; fi
	@grep -q '^CHECKED' $(1)/run.log && grep -q '^FAILED $(2):' $(1)/run.log \
	    || { echo "RESET-X FAULT RUN BROKEN: no complete run failing on $(2), see $(1)/run.log"; exit 1; }
	@echo "RESET-X FAULT CAUGHT: $(2)"
endef

# The tile instances of the top run on the tile's netlist
RESET_X_TILE_FILES = $(RESET_X_TILE_NETLIST)
RESET_X_TILE_PROBE = --tile-netlist $(RESET_X_TILE_NETLIST)
RESET_X_TOP_FILES = $(RESET_X_TOP_NETLIST) $(RESET_X_TILE_NETLIST)
RESET_X_TOP_PROBE = --tile-netlist $(RESET_X_TILE_NETLIST) --top-netlist $(RESET_X_TOP_NETLIST)

reset-x-tile: $(RESET_X_DIR)/cells/stamp
	$(call reset_x_sim,$(RESET_X_DIR)/t1_tile,t1_tile_reset_x_tb,$(RESET_X_TILE_BENCH),$(RESET_X_TILE_FILES),$(RESET_X_TILE_PROBE))
	$(call reset_x_verdict,$(RESET_X_DIR)/t1_tile)

reset-x-top: $(RESET_X_DIR)/cells/stamp
	$(call reset_x_sim,$(RESET_X_DIR)/fergana_t1,fergana_t1_reset_x_tb,$(RESET_X_TOP_BENCH),$(RESET_X_TOP_FILES),$(RESET_X_TOP_PROBE))
	$(call reset_x_verdict,$(RESET_X_DIR)/fergana_t1)

# The same runs on a broken copy of a netlist, where one flop's D (--port OUTPUT, the flop behind that output) or
# one clock gate's enable (--gate NAME) is taken from an undriven net. A fault run passes when the check fails on
# the expected output.
RESET_X_TILE_BROKEN := $(RESET_X_DIR)/t1_tile_fault/t1_tile.v
RESET_X_TOP_BROKEN := $(RESET_X_DIR)/fergana_t1_fault/fergana_t1.v
RESET_X_TOP_BROKEN_FILES = $(RESET_X_TOP_BROKEN) $(RESET_X_TILE_NETLIST)
RESET_X_TOP_BROKEN_PROBE = --tile-netlist $(RESET_X_TILE_NETLIST) --top-netlist $(RESET_X_TOP_BROKEN)

reset-x-tile-fault: $(RESET_X_DIR)/cells/stamp
	@[ -s $(RESET_X_TILE_NETLIST) ] || { echo "RESET-X FAIL: no netlist $(RESET_X_TILE_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(RESET_X_TILE_BROKEN))
	$(PYTHON) scripts/reset_x.py break --netlist $(RESET_X_TILE_NETLIST) $(RESET_X_TILE_FAULT) --out $(RESET_X_TILE_BROKEN)
	$(call reset_x_sim,$(RESET_X_DIR)/t1_tile_fault,t1_tile_reset_x_tb,$(RESET_X_TILE_BENCH),$(RESET_X_TILE_BROKEN),--tile-netlist $(RESET_X_TILE_BROKEN))
	$(call reset_x_fault_verdict,$(RESET_X_DIR)/t1_tile_fault,$(RESET_X_TILE_FAULT_OUTPUT))

reset-x-top-fault: $(RESET_X_DIR)/cells/stamp
	@[ -s $(RESET_X_TOP_NETLIST) ] || { echo "RESET-X FAIL: no netlist $(RESET_X_TOP_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(RESET_X_TOP_BROKEN))
	$(PYTHON) scripts/reset_x.py break --netlist $(RESET_X_TOP_NETLIST) $(RESET_X_TOP_FAULT) --out $(RESET_X_TOP_BROKEN)
	$(call reset_x_sim,$(RESET_X_DIR)/fergana_t1_fault,fergana_t1_reset_x_tb,$(RESET_X_TOP_BENCH),$(RESET_X_TOP_BROKEN_FILES),$(RESET_X_TOP_BROKEN_PROBE))
	$(call reset_x_fault_verdict,$(RESET_X_DIR)/fergana_t1_fault,$(RESET_X_TOP_FAULT_OUTPUT))
