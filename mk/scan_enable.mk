# Fanout of the scan enable tree on the final layouts of both levels

PYTHON ?= python3
SCAN_ENABLE_DIR ?= $(BUILD)/scan_enable
SCAN_ENABLE_LIMIT := 64
SCAN_ENABLE_TILE_LEFS = $(TECH_LEF) $(call kit_lefs,$(TILE_LAYOUT_VTS)) $(MEMORY_LEFS)
SCAN_ENABLE_TOP_LEFS = $(TECH_LEF) $(call kit_lefs,$(TOP_LAYOUT_VTS)) $(TOP_BLOCK_LEFS)

# $(call scan_enable_check,LEVEL,DEF,LEFS)
scan_enable_check = $(PYTHON) scripts/check_floorplan.py --only scan-enable --level $(1) --def $(2) --lef $(3) \
    --settings SCAN_ENABLE_FANOUT=$(SCAN_ENABLE_LIMIT)

.PHONY: scan-enable-final scan-enable-final-bad

# The DEFs are not prerequisites, so that these targets never start the layout flow. Both levels
# are checked before the verdict.
scan-enable-final:
	status=0; \
	$(call scan_enable_check,tile,$(TILE_FINAL).def,$(SCAN_ENABLE_TILE_LEFS)) || status=1; \
	$(call scan_enable_check,top,$(TOP_FINAL).def,$(SCAN_ENABLE_TOP_LEFS)) || status=1; \
	exit $$status

# A copy of the final tile whose scan and gate enables all hang on the net of the scan_en port.
# The check must fail on that net alone, which then drives every enable.
SCAN_ENABLE_BAD := $(SCAN_ENABLE_DIR)/bad

scan-enable-final-bad:
	@rm -rf $(SCAN_ENABLE_BAD) && mkdir -p $(SCAN_ENABLE_BAD)
	$(PYTHON) scripts/join_scan_enables.py --def $(TILE_FINAL).def --port scan_en --out $(SCAN_ENABLE_BAD)/$(TILE).def
	@if $(call scan_enable_check,tile,$(SCAN_ENABLE_BAD)/$(TILE).def,$(SCAN_ENABLE_TILE_LEFS)) \
	    > $(SCAN_ENABLE_BAD)/bad.txt 2>&1; then \
	    echo "scan-enable-final-bad: the check passed a net that drives every enable"; exit 1; fi
	@cat $(SCAN_ENABLE_BAD)/bad.txt
	@rm -f $(SCAN_ENABLE_BAD)/$(TILE).def
	@grep -q '^FAIL  scan_en reaches all \([0-9]*\) scan and gate enables (\1) through a tree whose nets drive at most \1 (limit $(SCAN_ENABLE_LIMIT))$$' \
	    $(SCAN_ENABLE_BAD)/bad.txt || { echo "scan-enable-final-bad: the check failed, but not on the joined net"; exit 1; }
	@echo "scan-enable-final-bad: the check failed on the net that drives every enable, as it must"
