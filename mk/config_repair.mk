# Repair and hold buffers on the net trees of the configuration unit's registers

PYTHON ?= python3
CONFIG_REPAIR_DIR := $(BUILD)/config_repair
CONFIG_REPAIR_DEF ?= $(TOP_FINAL).def

.PHONY: config-repair config-repair-bad

# The DEF is not a prerequisite, so that this target never starts the layout flow.
config-repair:
	$(PYTHON) scripts/config_repair.py $(CONFIG_REPAIR_DEF) --out $(CONFIG_REPAIR_DIR)/report.txt

# Every register of the unit is renamed out of its hierarchy, in its component and on its nets.
# The script must stop because the unit has no register left.
CONFIG_REPAIR_BAD := $(CONFIG_REPAIR_DIR)/bad

config-repair-bad:
	@rm -rf $(CONFIG_REPAIR_BAD) && mkdir -p $(CONFIG_REPAIR_BAD)
	@test -s $(CONFIG_REPAIR_DEF) || { echo "config-repair-bad: no $(CONFIG_REPAIR_DEF)"; exit 1; }
	@sed -E 's#u_config/([^ ]*\$$_S?DFF)#u_config_moved/\1#g' $(CONFIG_REPAIR_DEF) > $(CONFIG_REPAIR_BAD)/$(TOP).def
	@grep -q '^ *- u_config_moved/' $(CONFIG_REPAIR_BAD)/$(TOP).def \
	    || { echo "config-repair-bad: no register renamed in the copy"; exit 1; }
	@if $(PYTHON) scripts/config_repair.py $(CONFIG_REPAIR_BAD)/$(TOP).def > $(CONFIG_REPAIR_BAD)/bad.txt 2>&1; then \
	    echo "config-repair-bad: the script passed a layout whose unit has no register"; exit 1; fi
	@cat $(CONFIG_REPAIR_BAD)/bad.txt
	@rm -f $(CONFIG_REPAIR_BAD)/$(TOP).def
	@grep -q 'no register of u_config' $(CONFIG_REPAIR_BAD)/bad.txt \
	    || { echo "config-repair-bad: the script failed, but not on the renamed registers"; exit 1; }
	@echo "config-repair-bad: the script stopped on the layout without configuration registers"
