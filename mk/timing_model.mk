# The top's timing model as the chip sees it, Liberty at SS and FF and the abstract, against release 1.4's
# views (make VARIANT=x8_1g_segmark views-top). The current build's views must be written first
# (make views-top), since this target does not start a layout session.

TIMING_MODEL_REFERENCE ?= build/x8_1g_segmark/$(TOP)/views
TIMING_MODEL_DIR := $(BUILD)/timing_model
TIMING_MODEL_BAD := $(BUILD)/timing_model_bad

compare_timing_model = $(PYTHON) scripts/compare_timing_model.py --cell $(TOP) --reference $(TIMING_MODEL_REFERENCE) \
    --candidate $(1) --items $(2)/items.txt

.PHONY: timing-model timing-model-bad
timing-model:
	@mkdir -p $(TIMING_MODEL_DIR)
	set -o pipefail; $(call compare_timing_model,$(TOP_VIEWS),$(TIMING_MODEL_DIR)) | tee $(TIMING_MODEL_DIR)/summary.txt

# Adds DELTA ps to the cell_rise and cell_fall tables of one timing group of PIN in a Liberty file, the
# group of TIMING_TYPE without an sdf_cond. The early delays stand in the group with the sdf_cond.
define timing_model_worsen
import re, sys
path, pin, timing_type, delta = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(path).read()

def end(start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position

pin_start = text.index(f'pin("{pin}")')
pin_end = end(pin_start)
groups = [pin_start + match.start() for match in re.finditer(r"timing\(\)", text[pin_start:pin_end])]
groups = [start for start in groups if f"timing_type : {timing_type};" in text[start:end(start)]
          and "sdf_cond" not in text[start:end(start)]]
if len(groups) != 1:
    sys.exit(f"{path}: {len(groups)} {timing_type} groups on {pin} without an sdf_cond")

start, stop = groups[0], end(groups[0])
shift = lambda match: match.group(1) + re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group()) + delta:.3f}", match.group(2))
body, count = re.subn(r"((?:cell_rise|cell_fall)\(\w+\)\s*\{\s*)(values\(.*?\);)", shift, text[start:stop], flags=re.S)
if count != 2:
    sys.exit(f"{path}: {count} delay tables in the {timing_type} group of {pin}")
open(path, "w").write(text[:start] + body + text[stop:])
endef

# A copy of the reference with coef_ready's late clock-to-output arc 6 ps slower at SS and ring_clk's
# insertion 11 ps longer at FF must fail on exactly these two, and on nothing else.
timing-model-bad: export TIMING_MODEL_WORSEN = $(timing_model_worsen)
timing-model-bad:
	rm -rf $(TIMING_MODEL_BAD)
	mkdir -p $(TIMING_MODEL_BAD)
	cp $(foreach file,$(TOP).lef $(TOP)_SS.lib $(TOP)_FF.lib,$(TIMING_MODEL_REFERENCE)/$(file)) $(TIMING_MODEL_BAD)/
	$(PYTHON) -c "$$TIMING_MODEL_WORSEN" $(TIMING_MODEL_BAD)/$(TOP)_SS.lib coef_ready rising_edge 6
	$(PYTHON) -c "$$TIMING_MODEL_WORSEN" $(TIMING_MODEL_BAD)/$(TOP)_FF.lib ring_clk min_clock_tree_path 11
	$(PYTHON) -c "$$TIMING_MODEL_WORSEN" $(TIMING_MODEL_BAD)/$(TOP)_FF.lib ring_clk max_clock_tree_path 11
	$(call compare_timing_model,$(TIMING_MODEL_BAD),$(TIMING_MODEL_BAD)) > $(TIMING_MODEL_BAD)/summary.txt; \
	    status=$$?; cat $(TIMING_MODEL_BAD)/summary.txt; test $$status -eq 1
	grep -E -q '^FAIL +delay arcs +SS +coef_ready rising_edge from core_clk late +[-0-9.]+ +[-0-9.]+ +\+6\.00 ' $(TIMING_MODEL_BAD)/summary.txt
	test $$(grep -E -c '^FAIL +clock insertion +FF +ring_clk (min|max)_clock_tree_path cell_(rise|fall) .* \+11\.00 ' $(TIMING_MODEL_BAD)/summary.txt) -eq 4
	test $$(grep -c '^FAIL ' $(TIMING_MODEL_BAD)/summary.txt) -eq 5
	@echo "timing-model-bad: the slower arc and the longer insertion failed, and nothing else, as they must"

# The insertion delays that the integration notes quote: each clock's min and max tree path in the top's
# views at SS, TT and FF, for a rising edge of 20 ps at the pin
.PHONY: clock-insertion
clock-insertion:
	@mkdir -p $(TIMING_MODEL_DIR)
	set -o pipefail; $(PYTHON) scripts/clock_insertion.py --views $(TOP_VIEWS) --cell $(TOP) | tee $(TIMING_MODEL_DIR)/insertion.txt
