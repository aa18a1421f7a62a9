# The hand-off abstracts' signal pins against release 1.1's abstracts: same edge, layer and place in
# the order of their edge, for the tile and the top. Release 1.1's abstracts come from its own build
# folder (make VARIANT=x8 views-top).

PINS_REFERENCE := build/x8
PINS_DIR := $(BUILD)/pins

.PHONY: pins-against-x8 pins-against-x8-bad
pins-against-x8:
	status=0; \
	$(PYTHON) scripts/compare_pins.py --reference $(PINS_REFERENCE)/$(TILE)/views/$(TILE).lef --abstract $(TILE_HANDOFF)/$(TILE).lef || status=1; \
	$(PYTHON) scripts/compare_pins.py --reference $(PINS_REFERENCE)/$(TOP)/views/$(TOP).lef --abstract $(TOP_HANDOFF)/$(TOP).lef || status=1; \
	exit $$status

# A copy of the tile's abstract with one chain pin moved from M4 to M5 must fail.
pins-against-x8-bad:
	@mkdir -p $(PINS_DIR)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); new = re.sub(r"(PIN ld_in_valid\b.*?LAYER )M4", r"\1M5", text, count=1, flags=re.S); assert new != text; open(sys.argv[2], "w").write(new)' \
	    $(TILE_HANDOFF)/$(TILE).lef $(PINS_DIR)/bad.lef
	! $(PYTHON) scripts/compare_pins.py --reference $(PINS_REFERENCE)/$(TILE)/views/$(TILE).lef --abstract $(PINS_DIR)/bad.lef > $(PINS_DIR)/bad.txt
	grep -q '^FAIL  ld_in_valid on west M5, not west M4$$' $(PINS_DIR)/bad.txt
	@echo "pins-against-x8-bad: the moved pin failed, as it must"
