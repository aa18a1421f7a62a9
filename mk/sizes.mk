# Cell counts of the final layouts and the memory power record, from the whole sign-off runs

PYTHON ?= python3
SIZES_DIR := $(BUILD)/sizes

# the runs that made the final layouts; the run table must give their instance counts
SIZES_TILE_RUN ?= tile-9
SIZES_TOP_RUN ?= top-17

SIZES_TILE_DEF ?= $(BUILD)/$(TILE)/final/$(TILE).def
SIZES_TOP_DEF ?= $(BUILD)/$(TOP)/final/$(TOP).def
SIZES_TILE_SIGNOFF ?= build/signoff/$(TILE_SIGNOFF)
SIZES_TOP_SIGNOFF ?= build/signoff/$(TOP_SIGNOFF)

# $(call count_cells,TILE_DEF,OUT)
count_cells = $(PYTHON) scripts/count_cells.py --tile-def $(1) --tile-netlist $(TILE_NETLIST) \
    --top-def $(SIZES_TOP_DEF) --top-netlist $(TOP_NETLIST) --tile-name $(TILE) --top-name $(TOP) --tiles $(N_TILES) \
    --tile-report $(SIZES_TILE_SIGNOFF)/report.json --top-report $(SIZES_TOP_SIGNOFF)/report.json \
    --runs runs/runs.csv --tile-run $(SIZES_TILE_RUN) --top-run $(SIZES_TOP_RUN) --out $(2) $(SIZES_OPTIONS)

# $(call memory_power,TILE_SIGNOFF,OUT)
memory_power = $(PYTHON) scripts/memory_power.py --tile-signoff $(1) --top-signoff $(SIZES_TOP_SIGNOFF) \
    --tile-config signoff/$(TILE_SIGNOFF).toml --tile-name $(TILE) --tile-def $(SIZES_TILE_DEF) --top-def $(SIZES_TOP_DEF) \
    --runs runs/runs.csv --tile-run $(SIZES_TILE_RUN) --top-run $(SIZES_TOP_RUN) --out $(2)$(foreach memory,$(MEMORY_SPECIFIED_MW), --specified $(memory))

.PHONY: sizes sizes-bad memory-power memory-power-bad power-checks power-table power-table-bad

sizes:
	$(call count_cells,$(SIZES_TILE_DEF),$(SIZES_DIR))

MEMORY_POWER_RECORD ?= runs/memory_power.rst

memory-power:
	$(call memory_power,$(SIZES_TILE_SIGNOFF),$(MEMORY_POWER_RECORD)) > /dev/null

# One hold buffer of the tile is renamed, in its component and on its nets, to a name that no
# step of the flow gives. The count must stop on it.
SIZES_BAD := $(SIZES_DIR)/bad

sizes-bad:
	@rm -rf $(SIZES_BAD) && mkdir -p $(SIZES_BAD)
	@buffer=$$(grep -m1 -o '^ *- hold[0-9]* ' $(SIZES_TILE_DEF) | awk '{print $$2}'); \
	test -n "$$buffer" || { echo "sizes-bad: no hold buffer in $(SIZES_TILE_DEF)"; exit 1; }; \
	sed "s/\b$$buffer\b/stray$${buffer#hold}/g" $(SIZES_TILE_DEF) > $(SIZES_BAD)/$(TILE).def; \
	if $(call count_cells,$(SIZES_BAD)/$(TILE).def,$(SIZES_BAD)) > $(SIZES_BAD)/bad.txt 2>&1; then \
	    echo "sizes-bad: the count passed a cell of no known origin"; exit 1; fi; \
	cat $(SIZES_BAD)/bad.txt; \
	grep -q "instance stray$${buffer#hold} .* has no known origin" $(SIZES_BAD)/bad.txt \
	    || { echo "sizes-bad: the count failed, but not on the renamed buffer"; exit 1; }; \
	echo "sizes-bad: the count stopped on the renamed hold buffer"

# A copy of the tile's sign-off folder whose power table halves one memory's internal power. The
# IR figures then disagree with the power check, and the record must not be written.
MEMORY_POWER_BAD := $(SIZES_DIR)/bad_power

memory-power-bad:
	@rm -rf $(MEMORY_POWER_BAD) && mkdir -p $(MEMORY_POWER_BAD)/power
	@ln -s $(abspath $(SIZES_TILE_SIGNOFF))/report.json $(abspath $(SIZES_TILE_SIGNOFF))/ir \
	    $(abspath $(SIZES_TILE_SIGNOFF))/activity $(MEMORY_POWER_BAD)/
	@ln -s $(abspath $(SIZES_TILE_SIGNOFF))/power/macro*.lib $(MEMORY_POWER_BAD)/power/
	@awk -F'\t' -v OFS='\t' '!done && $$2 ~ /^fakeram/ { $$6 = $$6 - $$3 / 2; $$3 = $$3 / 2; done = 1 } { print }' \
	    $(SIZES_TILE_SIGNOFF)/power/instances.tsv > $(MEMORY_POWER_BAD)/power/instances.tsv
	@if $(call memory_power,$(MEMORY_POWER_BAD),$(MEMORY_POWER_BAD)/memory_power.rst) \
	    > $(MEMORY_POWER_BAD)/bad.txt 2>&1; then \
	    echo "memory-power-bad: the record was written from a power table that the IR check did not use"; exit 1; fi
	@cat $(MEMORY_POWER_BAD)/bad.txt
	@grep -q 'IR on VDD takes' $(MEMORY_POWER_BAD)/bad.txt \
	    || { echo "memory-power-bad: the generator failed, but not on the altered memory"; exit 1; }
	@echo "memory-power-bad: the generator stopped on the altered memory"

# Power by group and unit of both levels, from the sign-off's power check on the final layouts:
# power-checks runs the checks alone, and POWER_TABLE_DIR=build/signoff takes those of the whole
# runs instead. The top's check counts each tile with the tile's own whole run under build/signoff,
# so that run must be there first.
POWER_TABLE_DIR ?= $(BUILD)/power
POWER_TABLE_RECORD ?= runs/power.rst
power_table = $(PYTHON) scripts/power_table.py --run $(POWER_TABLE_DIR)/$(1) --limits signoff/$(1).limits.toml \
    --netlist $(2) --title "$(3)" --out $(4)$(if $(5), --block $(TILE)=$(5))

power-checks:
	$(SIGNOFF) run signoff/$(TILE_SIGNOFF).toml --only power --out $(POWER_TABLE_DIR)/$(TILE_SIGNOFF)
	$(SIGNOFF) run signoff/$(TOP_SIGNOFF).toml --only power --out $(POWER_TABLE_DIR)/$(TOP_SIGNOFF)

# the record from the checks that power-checks ran
power-table:
	$(call power_table,$(TILE_SIGNOFF),$(TILE_FINAL).v,Tile ($(SIZES_TILE_RUN)),$(POWER_TABLE_DIR)/tile.rst)
	$(call power_table,$(TOP_SIGNOFF),$(TOP_FINAL).v,Top ($(SIZES_TOP_RUN)),$(POWER_TABLE_DIR)/top.rst,build/signoff/$(TILE_SIGNOFF))
	{ printf '%s\n' "Power by group and unit ($(TILE_SIGNOFF), $(TOP_SIGNOFF))" \
	    "=================================================================" "" \
	    "Generated by make VARIANT=$(VARIANT) power-table from the power checks under $(POWER_TABLE_DIR) on the final layouts." ""; \
	    cat $(POWER_TABLE_DIR)/tile.rst $(POWER_TABLE_DIR)/top.rst; \
	    printf '%s\n' "Clock gates of the tile on the workload" "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~" "" "::" ""; \
	    $(PYTHON) scripts/gate_activity.py --run $(POWER_TABLE_DIR)/$(TILE_SIGNOFF) | sed 's/^/   /'; echo; } > $(POWER_TABLE_RECORD)

# The tile's table without its costliest memory: the sums must then differ from the check's figures.
power-table-bad:
	@mkdir -p $(POWER_TABLE_DIR)/bad/power
	cp $(POWER_TABLE_DIR)/$(TILE_SIGNOFF)/report.json $(POWER_TABLE_DIR)/bad/
	grep -q -P '\tfakeram_256x64\t' $(POWER_TABLE_DIR)/$(TILE_SIGNOFF)/power/instances.tsv
	awk -F'\t' 'done || $$2 != "fakeram_256x64" { print; next } { done = 1 }' \
	    $(POWER_TABLE_DIR)/$(TILE_SIGNOFF)/power/instances.tsv > $(POWER_TABLE_DIR)/bad/power/instances.tsv
	! $(PYTHON) scripts/power_table.py --run $(POWER_TABLE_DIR)/bad --limits signoff/$(TILE_SIGNOFF).limits.toml \
	    --title bad --out $(POWER_TABLE_DIR)/bad/table.rst
	@echo "power-table-bad: the table refused the instance table without one memory"
	mkdir -p $(POWER_TABLE_DIR)/bad/activity
	grep -v '\.CLK)' $(POWER_TABLE_DIR)/$(TILE_SIGNOFF)/activity/activity.tcl > $(POWER_TABLE_DIR)/bad/activity/activity.tcl
	! $(PYTHON) scripts/gate_activity.py --run $(POWER_TABLE_DIR)/bad
	@echo "power-table-bad: the gates' shares refused an activity without clock input rates"
