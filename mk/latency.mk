# Coefficient-buffer read latency on the final tile netlist

ifndef SIM_TOOL
include tools/tools.mk
endif

PYTHON ?= python3
LATENCY_FINAL_DIR := $(BUILD)/latency_final
LATENCY_FINAL_NETLIST ?= $(BUILD)/t1_tile/final/t1_tile.v
LATENCY_FINAL_LIMIT ?= 4
LATENCY_FINAL_SEED ?= 1
LATENCY_FINAL_TIMEOUT ?= 300
LATENCY_FINAL := $(PYTHON) scripts/latency_final.py
LATENCY_FINAL_BENCH := tests/latency/final_latency_tb.sv
LATENCY_FINAL_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                            $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
LATENCY_FINAL_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
LATENCY_FINAL_GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv
LATENCY_FINAL_CELLS := $(LATENCY_FINAL_DIR)/cells/models.f

.PHONY: latency-final latency-final-bad

# Kit models renamed per threshold flavour, with our clock gate model for every gate size and flavour
$(LATENCY_FINAL_CELLS): scripts/latency_final.py $(LATENCY_FINAL_KIT_MODELS) $(LATENCY_FINAL_GATE_MODEL)
	$(if $(LATENCY_FINAL_KIT_MODELS),,$(error no cell models under $$FLOW_HOME/platforms/asap7/verilog/stdcell))
	$(LATENCY_FINAL) cells --kit $(LATENCY_FINAL_KIT_MODELS) --clock-gate $(LATENCY_FINAL_GATE_MODEL) --out $(@D) --list $@

# $(call latency_final_run,FOLDER,NETLIST,LIMIT) leaves the run's exit code in FOLDER/exit. The netlist is
# copied first, so that a layout run that rewrites it cannot change it between the probe and the simulation.
define latency_final_run
	@[ -s $(2) ] || { echo "LATENCY-FINAL FAIL: no netlist $(2)"; exit 1; }
	@mkdir -p $(1) && rm -f $(1)/run.log $(1)/exit
	cp $(2) $(1)/t1_tile.v
	$(LATENCY_FINAL) probe --netlist $(1)/t1_tile.v --dut final_latency_tb.dut --out $(1)/probe.sv
	printf '%s\n' $(1)/t1_tile.v $$(cat $(LATENCY_FINAL_CELLS)) $(LATENCY_FINAL_MODELS) $(1)/probe.sv \
	    $(LATENCY_FINAL_BENCH) +limit=$(3) +seed=$(LATENCY_FINAL_SEED) > $(1)/files.f
	status=0; timeout $(LATENCY_FINAL_TIMEOUT) $(call simulate_threads,$(1)/files.f,final_latency_tb,$(1)/run.log) \
	    || status=$$?; echo $$status > $(1)/exit
	@grep -E '^(NOTE|ERROR|FIGURE|LATENCY-FINAL)' $(1)/run.log || true
endef

latency_final_passed = [ "$$(cat $(1)/exit)" = 0 ] && grep -q '^LATENCY-FINAL PASS$$' $(1)/run.log

latency-final: $(LATENCY_FINAL_CELLS)
	$(if $(simulate_threads),,$(error the simulator's command is not set: tools/tools.mk defines no simulate_threads))
	@echo "latency-final: $(LATENCY_FINAL_NETLIST), limit $(LATENCY_FINAL_LIMIT) cycles"
	$(call latency_final_run,$(LATENCY_FINAL_DIR)/t1_tile,$(LATENCY_FINAL_NETLIST),$(LATENCY_FINAL_LIMIT))
	@$(call latency_final_passed,$(LATENCY_FINAL_DIR)/t1_tile) \
	    || { echo "LATENCY-FINAL FAIL: exit $$(cat $(LATENCY_FINAL_DIR)/t1_tile/exit), see $(LATENCY_FINAL_DIR)/t1_tile/run.log"; exit 1; }

# The check on bad inputs, each of which must fail for its own reason:
# limit: the netlist as it is, with the limit one cycle below what it measures (M)
# data: one register behind each bank's read data, so the data register takes a stale word
# full: that register with the load enable and bank select of the data register also one edge later, a
# consistent read of M + 1 cycles, against a limit of M
LATENCY_FINAL_BAD := $(LATENCY_FINAL_DIR)/bad

latency-final-bad: $(LATENCY_FINAL_CELLS)
	$(if $(simulate_threads),,$(error the simulator's command is not set: tools/tools.mk defines no simulate_threads))
	@mkdir -p $(LATENCY_FINAL_BAD)/limit $(LATENCY_FINAL_BAD)/data $(LATENCY_FINAL_BAD)/full
	$(call latency_final_run,$(LATENCY_FINAL_BAD)/limit,$(LATENCY_FINAL_NETLIST),1)
	@! { $(call latency_final_passed,$(LATENCY_FINAL_BAD)/limit); }
	grep -qx 'ERROR .*read latency up to [0-9]* cycles, the limit is 1' $(LATENCY_FINAL_BAD)/limit/run.log
	sed -n 's/^FIGURE coef_read_latency_final_max_cycles \([0-9]*\)$$/\1/p' $(LATENCY_FINAL_BAD)/limit/run.log \
	    > $(LATENCY_FINAL_BAD)/measured
	@[ -s $(LATENCY_FINAL_BAD)/measured ] || { echo "LATENCY-FINAL FAIL: the limit run measured nothing"; exit 1; }

	$(LATENCY_FINAL) stage --kind data --netlist $(LATENCY_FINAL_BAD)/limit/t1_tile.v --out $(LATENCY_FINAL_BAD)/data/stage.v
	$(call latency_final_run,$(LATENCY_FINAL_BAD)/data,$(LATENCY_FINAL_BAD)/data/stage.v,$(LATENCY_FINAL_LIMIT))
	@! { $(call latency_final_passed,$(LATENCY_FINAL_BAD)/data); }
	grep -qx 'ERROR .*registered [0-9a-fA-FxXzZ]*, written [0-9a-f]*' $(LATENCY_FINAL_BAD)/data/run.log

	$(LATENCY_FINAL) stage --kind full --netlist $(LATENCY_FINAL_BAD)/limit/t1_tile.v --out $(LATENCY_FINAL_BAD)/full/stage.v
	$(call latency_final_run,$(LATENCY_FINAL_BAD)/full,$(LATENCY_FINAL_BAD)/full/stage.v,$$(cat $(LATENCY_FINAL_BAD)/measured))
	@! { $(call latency_final_passed,$(LATENCY_FINAL_BAD)/full); }
	grep -qx "FIGURE coef_read_latency_final_max_cycles $$(($$(cat $(LATENCY_FINAL_BAD)/measured) + 1))" \
	    $(LATENCY_FINAL_BAD)/full/run.log
	grep -qx "ERROR .*the limit is $$(cat $(LATENCY_FINAL_BAD)/measured)" $(LATENCY_FINAL_BAD)/full/run.log
	@echo "latency-final-bad: the low limit, the stale word and the longer read all failed, as they must"

# Hold buffers in front of the memories' inputs of the final tile. A gated memory clock that reached
# the pins later than the registers' mean would need more of them at the fast corner. The variant
# gives the bound (MEMORY_HOLD_MAX).
MEMORY_HOLD_DIR := $(BUILD)/memory_hold

.PHONY: memory-hold memory-hold-bad
memory-hold:
	$(if $(MEMORY_HOLD_MAX),,$(error no MEMORY_HOLD_MAX for variant '$(VARIANT)'))
	@mkdir -p $(MEMORY_HOLD_DIR)
	status=0; $(PYTHON) scripts/memory_hold_buffers.py --netlist $(TILE_FINAL).v --max $(MEMORY_HOLD_MAX) \
	    > $(MEMORY_HOLD_DIR)/count.txt || status=$$?; cat $(MEMORY_HOLD_DIR)/count.txt; exit $$status

# the same netlist against a bound one below its own count, which must fail
memory-hold-bad:
	@mkdir -p $(MEMORY_HOLD_DIR)
	$(PYTHON) scripts/memory_hold_buffers.py --netlist $(TILE_FINAL).v --max 1000000 > $(MEMORY_HOLD_DIR)/bad_count.txt
	count=$$(sed -n 's/^FIGURE memory_input_hold_buffers \([0-9]*\)$$/\1/p' $(MEMORY_HOLD_DIR)/bad_count.txt); \
	[ -n "$$count" ] && [ "$$count" -gt 0 ] || { echo "memory-hold-bad: no hold buffers to count"; exit 1; }; \
	! $(PYTHON) scripts/memory_hold_buffers.py --netlist $(TILE_FINAL).v --max $$((count - 1)) > $(MEMORY_HOLD_DIR)/bad.txt
	grep -q '^MEMORY-HOLD FAIL' $(MEMORY_HOLD_DIR)/bad.txt
	@echo "memory-hold-bad: a bound one below the count failed, as it must"
