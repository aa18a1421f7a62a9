# Worst setup and hold slack by path class: the placed levels with ideal clocks at the slow
# corner, and the final levels with their tree and extracted wires at both corners

CLASSES_DIR := $(BUILD)/classes
CLASSES_PLACED := $(CLASSES_DIR)/tile_place_SS.txt $(CLASSES_DIR)/top_place_SS.txt
CLASSES_FINAL := $(foreach corner,SS FF,$(CLASSES_DIR)/tile_final_$(corner).txt $(CLASSES_DIR)/top_final_$(corner).txt)

# $(call path_classes,LAYOUT_ENV,SDC,DB,MORE_SETTINGS,OUT): one session for each mode, then both in OUT
path_classes = for mode in func shift; do \
	    env $(1) SDC=$(2) DB=$(3) $(4) CLASS_MODE=$$mode OUT=$(basename $(5)).$$mode.txt \
	    $(call layout,scripts/path_classes.tcl,$(basename $(5)).$$mode.log) || exit 1; done; \
	{ cat $(basename $(5)).func.txt; tail -n +2 $(basename $(5)).shift.txt; } > $(5); \
	cat $(basename $(5)).func.paths $(basename $(5)).shift.paths > $(basename $(5)).paths

.PHONY: path-classes path-classes-place path-classes-final path-classes-bad
path-classes: path-classes-place path-classes-final
path-classes-place: $(CLASSES_PLACED)
	cat $^
path-classes-final: $(CLASSES_FINAL)
	cat $^

$(CLASSES_DIR)/tile_place_SS.txt: $(TILE_PLACED).def scripts/path_classes.tcl FORCE
	@mkdir -p $(@D)
	$(call path_classes,$(call TILE_LAYOUT_ENV,SS),$(TILE_SDC),$(TILE_PLACED).odb,,$@) || { rm -f $@; exit 1; }

$(CLASSES_DIR)/top_place_SS.txt: $(TOP_PLACED).def scripts/path_classes.tcl FORCE
	@mkdir -p $(@D)
	$(call path_classes,$(call TOP_LAYOUT_ENV,SS),$(TOP_SDC),$(TOP_PLACED).odb,,$@) || { rm -f $@; exit 1; }

$(CLASSES_DIR)/tile_final_%.txt: $(TILE_FINAL).def scripts/path_classes.tcl FORCE
	@mkdir -p $(@D)
	$(call path_classes,$(call TILE_LAYOUT_ENV,$*),$(TILE_SDC),$(TILE_FINAL).odb,SPEF=$(TILE_FINAL).spef PROPAGATED=1,$@) \
	    || { rm -f $@; exit 1; }

$(CLASSES_DIR)/top_final_%.txt: $(TOP_FINAL).def scripts/path_classes.tcl FORCE
	@mkdir -p $(@D)
	$(call path_classes,$(call TOP_LAYOUT_ENV,$*),$(TOP_SDC),$(TOP_FINAL).odb,SPEF=$(TOP_FINAL).spef PROPAGATED=1,$@) \
	    || { rm -f $@; exit 1; }

# The check on a bad input: the top's classes on the placed tile match no path and must fail.
path-classes-bad: $(TILE_PLACED).def
	@mkdir -p $(CLASSES_DIR)/bad
	! env $(call TILE_LAYOUT_ENV,SS) SDC=$(TILE_SDC) DB=$(TILE_PLACED).odb CLASS_SET=fergana_t1 CLASS_MODE=func OUT=$(CLASSES_DIR)/bad/classes.txt \
	    $(call layout,scripts/path_classes.tcl,$(CLASSES_DIR)/bad/classes.log)
	grep -q 'classes match no path' $(CLASSES_DIR)/bad/classes.log
	@echo "path-classes-bad: the top's classes on the tile failed, as they must"
