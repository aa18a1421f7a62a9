# Cause table of the top's inserted cells: the stage and command that put each one in, the net it
# stands on, and the setup slack through it at sign-off

CAUSE_DIR ?= $(BUILD)/cause_table

# After an ECO a cell comes from one of the start's stages or from the change list. A variant laid
# out from its own synthesis has its own stages, and the final stage puts in the last cells.
ifneq ($(ECO_START),)
CAUSE_START ?= $(or $(ECO_START_TOP_BUILD),$(ECO_START))/$(TOP)
CAUSE_STAGES ?= place=$(CAUSE_START)/place/$(TOP).odb cts=$(CAUSE_START)/cts/$(TOP).odb \
    route_global=$(CAUSE_START)/route/$(TOP)_global.odb route=$(CAUSE_START)/route/$(TOP).odb \
    final=$(CAUSE_START)/final/$(TOP).odb
CAUSE_NETLIST ?= $(CAUSE_START)/synth/$(TOP).v
CAUSE_CHANGES ?= $(TOP_DIR)/final/reports/eco_changes.txt
CAUSE_LAST_STAGE ?= ECO
else
CAUSE_STAGES ?= place=$(TOP_PLACED).odb cts=$(TOP_CTS).odb route_global=$(TOP_ROUTED)_global.odb \
    route=$(TOP_ROUTED).odb
CAUSE_NETLIST ?= $(TOP_NETLIST)
CAUSE_CHANGES ?=
CAUSE_LAST_STAGE ?= final
endif
CAUSE_FINAL ?= $(TOP_FINAL)

cause_stage_name = $(firstword $(subst =, ,$(1)))
cause_stage_db = $(patsubst $(call cause_stage_name,$(1))=%,%,$(1))
CAUSE_STAGE_NAMES := $(foreach entry,$(CAUSE_STAGES),$(call cause_stage_name,$(entry)))
CAUSE_STAGE_DUMPS := $(foreach name,$(CAUSE_STAGE_NAMES),$(CAUSE_DIR)/stage_$(name).tsv)
cause_inputs = --final-dump $(CAUSE_DIR)/final.tsv --netlist $(CAUSE_NETLIST) --top $(TOP) \
    $(if $(CAUSE_CHANGES),--changes $(CAUSE_CHANGES))

.PHONY: cause-table cause-table-bad
cause-table: $(CAUSE_DIR)/cause_table.tsv

# The databases are not prerequisites: their own rules would rebuild the stages behind them.
$(CAUSE_DIR)/final.tsv: scripts/cause_dump.tcl FORCE
	@mkdir -p $(@D)
	DUMP=final DB=$(CAUSE_FINAL).odb OUT=$@ $(call layout,scripts/cause_dump.tcl,$(CAUSE_DIR)/final.log)
	@grep 'cause dump:' $(CAUSE_DIR)/final.log

$(CAUSE_DIR)/stage_%.tsv: scripts/cause_dump.tcl FORCE
	@mkdir -p $(@D)
	DUMP=names DB=$(call cause_stage_db,$(filter $*=%,$(CAUSE_STAGES))) OUT=$@ \
	    $(call layout,scripts/cause_dump.tcl,$(CAUSE_DIR)/stage_$*.log)

$(CAUSE_DIR)/cells.txt: $(CAUSE_DIR)/final.tsv scripts/cause_table.py
	$(PYTHON) scripts/cause_table.py cells $(cause_inputs) --out $@

$(CAUSE_DIR)/slack.tsv: $(CAUSE_DIR)/cells.txt
	env $(call TOP_LAYOUT_ENV,SS) SDC=$(TOP_SDC) DUMP=timing DB=$(CAUSE_FINAL).odb SPEF=$(CAUSE_FINAL).spef \
	    CELLS=$< OUT=$@ $(call layout,scripts/cause_dump.tcl,$(CAUSE_DIR)/slack.log)
	@grep 'cause dump:' $(CAUSE_DIR)/slack.log

$(CAUSE_DIR)/cause_table.tsv: $(CAUSE_DIR)/slack.tsv $(CAUSE_STAGE_DUMPS) scripts/cause_table.py
	$(PYTHON) scripts/cause_table.py table $(cause_inputs) \
	    $(foreach name,$(CAUSE_STAGE_NAMES),--stage $(name)=$(CAUSE_DIR)/stage_$(name).tsv) \
	    --last-stage $(CAUSE_LAST_STAGE) --layout $(CAUSE_FINAL).odb --slack $< --tsv $@ > $(CAUSE_DIR)/cause_table.txt
	cat $(CAUSE_DIR)/cause_table.txt

# The checks on bad inputs: a final database that does not exist, and a cell list with a name that
# the final database does not hold, must both fail.
CAUSE_BAD := $(CAUSE_DIR)/bad
cause-table-bad: $(CAUSE_DIR)/cells.txt
	@mkdir -p $(CAUSE_BAD)
	! $(MAKE) --no-print-directory CAUSE_DIR=$(CAUSE_BAD)/final CAUSE_FINAL=$(CAUSE_BAD)/no_such_layout cause-table
	grep -q 'no database $(CAUSE_BAD)/no_such_layout.odb' $(CAUSE_BAD)/final/final.log
	{ head -n 20 $<; echo no_such_cell_of_the_check; } > $(CAUSE_BAD)/cells.txt
	! env $(call TOP_LAYOUT_ENV,SS) SDC=$(TOP_SDC) DUMP=timing DB=$(CAUSE_FINAL).odb SPEF=$(CAUSE_FINAL).spef \
	    CELLS=$(CAUSE_BAD)/cells.txt OUT=$(CAUSE_BAD)/slack.tsv \
	    $(call layout,scripts/cause_dump.tcl,$(CAUSE_BAD)/slack.log)
	grep -q 'listed cells are not in' $(CAUSE_BAD)/slack.log
	@echo "cause-table-bad: the missing database and the unknown cell failed, as they must"
