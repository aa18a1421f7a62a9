# Scan shift simulation of the layout netlists

ifndef SIM_TOOL
include tools/tools.mk
endif

PYTHON ?= python3
SCAN_DIR := $(BUILD)/scan
SCAN := $(PYTHON) scripts/scan_shift.py
SCAN_TEMPLATE := tb/scan/scan_shift_tb.sv

# netlists under test: make scan-top SCAN_STAGE=place, or name a file
SCAN_STAGE ?= final
SCAN_TILE_NETLIST ?= $(BUILD)/t1_tile/$(SCAN_STAGE)/t1_tile.v
SCAN_TOP_NETLIST ?= $(BUILD)/fergana_t1/$(SCAN_STAGE)/fergana_t1.v

# Scan chain descriptions whose flop order the benches check: the hand-off's for the final
# netlists, otherwise one written here from the netlists under test
ifeq ($(SCAN_STAGE),final)
SCAN_TILE_CHAINS ?= $(BUILD)/handoff/t1_tile/t1_tile.scan_chains.txt
SCAN_TOP_CHAINS ?= $(BUILD)/handoff/fergana_t1/fergana_t1.scan_chains.txt
else
SCAN_TILE_CHAINS ?= $(SCAN_DIR)/$(SCAN_STAGE)/t1_tile.scan_chains.txt
SCAN_TOP_CHAINS ?= $(SCAN_DIR)/$(SCAN_STAGE)/fergana_t1.scan_chains.txt
endif

# Shift periods. The ring clock is kept off the core clock's multiple, so a chain that crossed
# the domains would slip bits.
SCAN_TILE_PERIODS := core_clk=10.0
SCAN_TOP_PERIODS := core_clk=10.0 ring_clk=12.5

# Chain numbering of the interface: tile t on chains 2t and 2t + 1, then the top's own chains
# in the order of their clocks
SCAN_TILE_ORDER := --own-chains core_clk core_clk
SCAN_TOP_ORDER := --tile-chains 'g_tile[{}].u_tile' --own-chains core_clk ring_clk

# reset pins held asserted while shifting
SCAN_TILE_TIES := rst_n=0
SCAN_TOP_TIES := core_rst_n=0 ring_rst_n=0

# Kit models, renamed per threshold flavour, without the cells that tb/models replaces. Every
# clock gate size and flavour runs on our clock gate model, since the layout resizes the gates.
SCAN_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
    $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
SCAN_OWN_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x28.sv
SCAN_GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv
SCAN_MODELS := $(SCAN_DIR)/cells/models.f

.PHONY: scan-tile scan-top scan-tile-bad

$(SCAN_MODELS): scripts/scan_shift.py $(SCAN_KIT_MODELS) $(SCAN_OWN_MODELS) $(SCAN_GATE_MODEL)
	$(if $(SCAN_KIT_MODELS),,$(error no ASAP7 cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell))
	$(SCAN) cells --kit $(SCAN_KIT_MODELS) --own $(SCAN_OWN_MODELS) --clock-gate $(SCAN_GATE_MODEL) --out $(@D) --list $@

$(SCAN_DIR)/$(SCAN_STAGE)/t1_tile.scan_chains.txt: $(SCAN_TILE_NETLIST) scripts/scan_chains.py scripts/scan_shift.py $(SCAN_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py write --netlist $(SCAN_TILE_NETLIST) --top t1_tile --models $(SCAN_MODELS) \
	    --clock core_clk $(SCAN_TILE_ORDER) --out $@

$(SCAN_DIR)/$(SCAN_STAGE)/fergana_t1.scan_chains.txt: $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) scripts/scan_chains.py \
        scripts/scan_shift.py $(SCAN_MODELS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py write --netlist $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --top fergana_t1 \
	    --models $(SCAN_MODELS) --clock core_clk ring_clk $(SCAN_TOP_ORDER) --out $@

# $(call scan_check,FOLDER,TOP,NETLISTS,PERIODS,TIES,ORDER,DESCRIPTION): trace, bench, simulation and
# verdict, as one shell command that fails when any step fails
scan_check = mkdir -p $(SCAN_DIR)/$(1) \
    && for netlist in $(3); do test -f $$netlist || { echo "SCAN FAIL: no netlist $$netlist"; exit 1; }; done \
    && $(SCAN) trace --netlist $(3) --top $(2) --models $(SCAN_MODELS) \
        --clock $(foreach period,$(4),$(firstword $(subst =, ,$(period)))) $(6) --json $(SCAN_DIR)/$(1)/chains.json \
    && $(SCAN) bench --chains $(SCAN_DIR)/$(1)/chains.json --models $(SCAN_MODELS) --template $(SCAN_TEMPLATE) \
        --period $(4) --tie $(5) --order $(7) --out $(SCAN_DIR)/$(1)/scan_shift_tb.sv --list $(SCAN_DIR)/$(1)/files.f \
    && { $(call simulate_threads,$(SCAN_DIR)/$(1)/files.f,scan_shift_tb,$(SCAN_DIR)/$(1)/sim.log) \
        || echo "SCAN FAIL: simulator exit $$?" >> $(SCAN_DIR)/$(1)/sim.log; } \
    && $(SCAN) verdict --chains $(SCAN_DIR)/$(1)/chains.json --log $(SCAN_DIR)/$(1)/sim.log

check_simulator = $(if $(simulate_threads),,$(error the simulator's command is not set: tools/tools.mk defines no simulate_threads))

scan-tile: $(SCAN_MODELS) $(SCAN_TEMPLATE) $(SCAN_TILE_CHAINS)
	$(check_simulator)
	@echo "scan-tile: $(SCAN_TILE_NETLIST) against $(SCAN_TILE_CHAINS)"
	@$(call scan_check,t1_tile,t1_tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_PERIODS),$(SCAN_TILE_TIES),$(SCAN_TILE_ORDER),$(SCAN_TILE_CHAINS))

scan-top: $(SCAN_MODELS) $(SCAN_TEMPLATE) $(SCAN_TOP_CHAINS)
	$(check_simulator)
	@echo "scan-top: $(SCAN_TOP_NETLIST) with $(SCAN_TILE_NETLIST) against $(SCAN_TOP_CHAINS)"
	@$(call scan_check,fergana_t1,fergana_t1,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),$(SCAN_TOP_PERIODS),$(SCAN_TOP_TIES),$(SCAN_TOP_ORDER),$(SCAN_TOP_CHAINS))

# The check on bad inputs, two faulty copies of the tile netlist and a faulty description, each
# of which must fail.
# skip: one flop of chain 1 takes its predecessor's scan input. Its trace must fail, and so must
# its simulation against the chains traced in the good netlist.
# gate: the test enable of the clock gate behind most of chain 0 is tied low. The trace cannot
# see this, so the whole check must fail in the simulation.
# swap: two neighbouring flops of chain 0 change places in the description. The good netlist
# shifts as it should, so only the flop order may fail.
SCAN_BAD := $(SCAN_DIR)/t1_tile_bad
scan-tile-bad: $(SCAN_MODELS) $(SCAN_TEMPLATE) $(SCAN_TILE_CHAINS)
	$(check_simulator)
	@mkdir -p $(SCAN_BAD)/skip $(SCAN_BAD)/gate $(SCAN_BAD)/swap
	$(SCAN) trace --netlist $(SCAN_TILE_NETLIST) --top t1_tile --models $(SCAN_MODELS) --clock core_clk $(SCAN_TILE_ORDER) \
	    --json $(SCAN_BAD)/good.json > $(SCAN_BAD)/good.txt
	$(SCAN) mutate --netlist $(SCAN_TILE_NETLIST) --top t1_tile --models $(SCAN_MODELS) --kind skip --chain 1 \
	    --out $(SCAN_BAD)/skip/t1_tile.v
	$(SCAN) trace --netlist $(SCAN_BAD)/skip/t1_tile.v --top t1_tile --models $(SCAN_MODELS) --clock core_clk $(SCAN_TILE_ORDER) \
	    --json $(SCAN_BAD)/skip/chains.json > $(SCAN_BAD)/skip/trace.txt; status=$$?; cat $(SCAN_BAD)/skip/trace.txt; \
	    [ $$status -ne 0 ] && grep -q 'on no chain' $(SCAN_BAD)/skip/trace.txt
	$(SCAN) bench --chains $(SCAN_BAD)/good.json --models $(SCAN_MODELS) --template $(SCAN_TEMPLATE) \
	    --period $(SCAN_TILE_PERIODS) --tie $(SCAN_TILE_TIES) --order $(SCAN_TILE_CHAINS) \
	    --out $(SCAN_BAD)/skip/scan_shift_tb.sv --list $(SCAN_BAD)/skip/files.f --simulate $(SCAN_BAD)/skip/t1_tile.v
	$(call simulate_threads,$(SCAN_BAD)/skip/files.f,scan_shift_tb,$(SCAN_BAD)/skip/sim.log) \
	    || echo "SCAN FAIL: simulator exit $$?" >> $(SCAN_BAD)/skip/sim.log
	! $(SCAN) verdict --chains $(SCAN_BAD)/good.json --log $(SCAN_BAD)/skip/sim.log
	grep -q '^CHAIN 0 .* PASS$$' $(SCAN_BAD)/skip/sim.log && grep -q '^CHAIN 1 .* FAIL$$' $(SCAN_BAD)/skip/sim.log
	grep -q '^ORDER 0 .* PASS$$' $(SCAN_BAD)/skip/sim.log && grep -q '^ORDER 1 .* FAIL$$' $(SCAN_BAD)/skip/sim.log
	$(SCAN) mutate --netlist $(SCAN_TILE_NETLIST) --top t1_tile --models $(SCAN_MODELS) --kind gate --chain 0 \
	    --out $(SCAN_BAD)/gate/t1_tile.v
	@echo "scan-tile-bad: the whole check on the gate mutant"
	@! ( $(call scan_check,t1_tile_bad/gate,t1_tile,$(SCAN_BAD)/gate/t1_tile.v,$(SCAN_TILE_PERIODS),$(SCAN_TILE_TIES),$(SCAN_TILE_ORDER),$(SCAN_TILE_CHAINS)) )
	grep -q '^CHAIN 0 .* FAIL$$' $(SCAN_BAD)/gate/sim.log
	$(PYTHON) scripts/scan_chains.py swap --chains $(SCAN_TILE_CHAINS) --chain 0 --out $(SCAN_BAD)/swap/t1_tile.scan_chains.txt
	@echo "scan-tile-bad: the whole check on the good netlist with the swapped description"
	@! ( $(call scan_check,t1_tile_bad/swap,t1_tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_PERIODS),$(SCAN_TILE_TIES),$(SCAN_TILE_ORDER),$(SCAN_BAD)/swap/t1_tile.scan_chains.txt) )
	grep -q '^CHAIN 0 .* PASS$$' $(SCAN_BAD)/swap/sim.log && grep -q '^CHAIN 1 .* PASS$$' $(SCAN_BAD)/swap/sim.log
	grep -q '^ORDER 0 .* FAIL$$' $(SCAN_BAD)/swap/sim.log && grep -q '^ORDER 1 .* PASS$$' $(SCAN_BAD)/swap/sim.log
	@echo "scan-tile-bad: both faulty netlists and the faulty description failed, as they must"
