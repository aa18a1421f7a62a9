# Testbench runs and the coefficient-buffer latency check

ifndef SIM_TOOL
include tools/tools.mk
endif

LATENCY_DIR := build/latency
LATENCY_NETLIST := $(LATENCY_DIR)/synth/t1_coef_buffer.v
LATENCY_RTL := rtl/common/t1_sram_256x64.sv rtl/tile/t1_coef_buffer.sv
LATENCY_SDC := tests/latency/t1_coef_buffer.sdc
LATENCY_HARNESS := tests/latency/coef_buffer_latency_tb.sv
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: bench bench-top bench-tile bench-top-x8 latency latency-rtl

bench:
	scripts/run_bench.sh $(BENCH_TOP) $(BENCH_TILE)

bench-top:
	scripts/run_bench.sh $(BENCH_TOP)

bench-tile:
	scripts/run_bench.sh $(BENCH_TILE)

# the top's bench at eight tiles, as the derivative's design description builds it
bench-top-x8:
	scripts/run_bench.sh top_x8

# The kit models only the regular threshold, so the netlist's other flavours get renamed copies
$(LATENCY_DIR)/cells/stamp: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	for flavour in L SL; do for file in $(KIT_CELL_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(@D)/$${flavour}_$$(basename $$file); done; done
	touch $@

# The buffer is synthesized alone with the tile's libraries and settings, since the tile's own
# netlist is flat; the latency in cycles is set by its registers, which synthesis keeps by name.
$(LATENCY_NETLIST): $(LATENCY_RTL) $(LATENCY_SDC) tools/synth.tcl $(MACRO_SET)
	@mkdir -p $(@D)
	SYNTH_TOP=t1_coef_buffer SYNTH_OUT=$(@D) SYNTH_FILES="$(LATENCY_RTL)" SYNTH_SDC=$(LATENCY_SDC) \
	SYNTH_LIBS="$(call kit_libs,SS,$(TILE_SYNTH_VTS))" SYNTH_MACRO_LIBS="$(MEMORY_LIBS)" \
	SYNTH_DONT_USE="$(TILE_SYNTH_DONT_USE)" SYNTH_MAY_USE="$(KIT_MAY_USE)" \
	$(synthesize) > $(@D)/synth.log 2>&1

# On the synthesized buffer
latency: $(LATENCY_NETLIST) $(LATENCY_DIR)/cells/stamp $(LATENCY_HARNESS)
	$(if $(simulate),,$(error the simulator's command is not set: tools/tools.mk defines no simulate))
	@grep -Eq '^\s*module\s+t1_coef_buffer\b' $< || { echo "LATENCY FAIL: $< has no module t1_coef_buffer"; exit 1; }
	printf '%s\n' $< $(KIT_CELL_MODELS) $$(ls $(LATENCY_DIR)/cells/*.v) tb/models/fakeram_256x64.sv \
	    $(LATENCY_HARNESS) > $(LATENCY_DIR)/netlist.f
	$(call simulate,$(LATENCY_DIR)/netlist.f,coef_buffer_latency_tb,$(LATENCY_DIR)/netlist.log) || true
	@grep -E '^(FIGURE|LATENCY|ERROR)' $(LATENCY_DIR)/netlist.log
	@grep -q '^LATENCY PASS$$' $(LATENCY_DIR)/netlist.log

latency-rtl: $(LATENCY_HARNESS)
	$(if $(simulate),,$(error the simulator's command is not set: tools/tools.mk defines no simulate))
	@mkdir -p $(LATENCY_DIR)
	printf '%s\n' rtl/common/t1_sram_256x64.sv rtl/tile/t1_coef_buffer.sv tb/models/fakeram_256x64.sv \
	    $(LATENCY_HARNESS) > $(LATENCY_DIR)/rtl.f
	$(call simulate,$(LATENCY_DIR)/rtl.f,coef_buffer_latency_tb,$(LATENCY_DIR)/rtl.log) || true
	@grep -E '^(FIGURE|LATENCY|ERROR)' $(LATENCY_DIR)/rtl.log
	@grep -q '^LATENCY PASS$$' $(LATENCY_DIR)/rtl.log

# The repair build's runs of its repairs and of the long-tailed workload at its 4,000-byte budget (six
# draws), beside the design description's twelve, which are as many as the sign-off's bench takes; and
# the patched unit benches.
.PHONY: bench-repair unit-repair
ifeq ($(VARIANT),x8_1g_repair)
bench-repair: $(ECO_SOURCE)/applied
	BENCH_RUNS=tests/runs/top_repair.txt BENCH_OUT=$(BUILD)/bench_repair scripts/run_bench.sh $(BENCH_TOP)

unit-repair: $(ECO_SOURCE)/applied
	bash $(ECO_SOURCE)/tb/unit/top/run.sh
	PYTHONPATH=$(CURDIR) bash $(ECO_SOURCE)/tb/unit/tile/run.sh $(CURDIR)/tests/cases/tile_*
else
bench-repair unit-repair:
	$(error $@ runs with VARIANT=x8_1g_repair, not "$(VARIANT)")
endif
