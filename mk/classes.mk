# Worst setup and hold slack by path class: the placed levels with ideal clocks at the slow
# corner, and the final levels with their tree and extracted wires at both corners

CLASSES_DIR := $(BUILD)/classes
CLASSES_PLACED := $(CLASSES_DIR)/tile_place_SS.txt $(CLASSES_DIR)/top_place_SS.txt
CLASSES_FINAL := $(foreach corner,SS FF,$(CLASSES_DIR)/tile_final_$(corner).txt $(CLASSES_DIR)/top_final_$(corner).txt)

.PHONY: path-classes path-classes-place path-classes-final path-classes-bad
path-classes: path-classes-place path-classes-final
path-classes-place: $(CLASSES_PLACED)
	cat $^
path-classes-final: $(CLASSES_FINAL)
	cat $^

$(CLASSES_DIR)/tile_place_SS.txt: $(TILE_PLACED).def scripts/path_classes.tcl FORCE
	@mkdir -p $(@D)
	env $(call TILE_LAYOUT_ENV,SS) SDC=$(TILE_SDC) DB=$(TILE_PLACED).odb OUT=$@ \
	$(call layout,scripts/path_classes.tcl,$(@D)/tile_place_SS.log) || { rm -f $@; exit 1; }

$(CLASSES_DIR)/top_place_SS.txt: $(TOP_PLACED).def scripts/path_classes.tcl FORCE
	@mkdir -p $(@D)
	env $(call TOP_LAYOUT_ENV,SS) SDC=$(TOP_SDC) DB=$(TOP_PLACED).odb OUT=$@ \
	$(call layout,scripts/path_classes.tcl,$(@D)/top_place_SS.log) || { rm -f $@; exit 1; }

$(CLASSES_DIR)/tile_final_%.txt: $(TILE_FINAL).def scripts/path_classes.tcl FORCE
	@mkdir -p $(@D)
	env $(call TILE_LAYOUT_ENV,$*) SDC=$(TILE_SDC) DB=$(TILE_FINAL).odb SPEF=$(TILE_FINAL).spef PROPAGATED=1 OUT=$@ \
	$(call layout,scripts/path_classes.tcl,$(@D)/tile_final_$*.log) || { rm -f $@; exit 1; }

$(CLASSES_DIR)/top_final_%.txt: $(TOP_FINAL).def scripts/path_classes.tcl FORCE
	@mkdir -p $(@D)
	env $(call TOP_LAYOUT_ENV,$*) SDC=$(TOP_SDC) DB=$(TOP_FINAL).odb SPEF=$(TOP_FINAL).spef PROPAGATED=1 OUT=$@ \
	$(call layout,scripts/path_classes.tcl,$(@D)/top_final_$*.log) || { rm -f $@; exit 1; }

# The check on a bad input: the top's classes on the placed tile match no path and must fail.
path-classes-bad: $(TILE_PLACED).def
	@mkdir -p $(CLASSES_DIR)/bad
	! env $(call TILE_LAYOUT_ENV,SS) SDC=$(TILE_SDC) DB=$(TILE_PLACED).odb CLASS_SET=fergana_t1 OUT=$(CLASSES_DIR)/bad/classes.txt \
	    $(call layout,scripts/path_classes.tcl,$(CLASSES_DIR)/bad/classes.log)
	grep -q 'classes match no path' $(CLASSES_DIR)/bad/classes.log
	@echo "path-classes-bad: the top's classes on the tile failed, as they must"
