# Flow against sign-off slack by path class on the top's final layout, setup at SS and hold at FF

CORRELATION_DIR := $(BUILD)/correlation
CORRELATION_SIGNOFF ?= build/signoff/$(TOP_SIGNOFF)
CORRELATION_SETUP ?= $(CLASSES_DIR)/top_final_SS.txt
CORRELATION_HOLD ?= $(CLASSES_DIR)/top_final_FF.txt
CORRELATION_JOBS ?= 2

# $(call correlate,SIGNOFF,SETUP,HOLD,WORK,OUT)
correlate = $(PYTHON) scripts/correlate_classes.py --signoff $(1) --setup $(2) --hold $(3) --layout $(TOP_FINAL).def --work $(4) \
	--jobs $(CORRELATION_JOBS) --out $(5)

.PHONY: correlation correlation-bad
correlation: $(CORRELATION_DIR)/top.txt
	cat $<

# The sign-off's own sessions are copied and timed again with the class queries, one for each mode at SS and FF.
$(CORRELATION_DIR)/top.txt: $(CORRELATION_SETUP) $(CORRELATION_HOLD) scripts/correlate_classes.py \
        scripts/signoff_classes.tcl scripts/path_class_list.tcl FORCE
	$(call correlate,$(CORRELATION_SIGNOFF),$(CORRELATION_SETUP),$(CORRELATION_HOLD),$(CORRELATION_DIR)/signoff,$@)

# Bad inputs, each of which must fail before any session starts: a finished sign-off folder without
# its timing, a setup table that lacks a class, and a hold table with a class that matches no path.
correlation-bad: $(CORRELATION_SETUP) $(CORRELATION_HOLD)
	rm -rf $(CORRELATION_DIR)/bad && mkdir -p $(CORRELATION_DIR)/bad/signoff
	cp $(CORRELATION_SIGNOFF)/report.json $(CORRELATION_DIR)/bad/signoff/
	! $(call correlate,$(CORRELATION_DIR)/bad/signoff,$(CORRELATION_SETUP),$(CORRELATION_HOLD),$(CORRELATION_DIR)/bad/work,$(CORRELATION_DIR)/bad/top.txt) \
	    2> $(CORRELATION_DIR)/bad/no_timing.log
	grep -q 'no timing sessions' $(CORRELATION_DIR)/bad/no_timing.log
	grep -v '^distributor fan-out ' $(CORRELATION_SETUP) > $(CORRELATION_DIR)/bad/setup.txt
	! cmp -s $(CORRELATION_SETUP) $(CORRELATION_DIR)/bad/setup.txt
	! $(call correlate,$(CORRELATION_SIGNOFF),$(CORRELATION_DIR)/bad/setup.txt,$(CORRELATION_HOLD),$(CORRELATION_DIR)/bad/work,$(CORRELATION_DIR)/bad/top.txt) \
	    2> $(CORRELATION_DIR)/bad/missing.log
	grep -q 'distributor fan-out (func) is missing' $(CORRELATION_DIR)/bad/missing.log
	sed -E 's/^(status chain +func +[-0-9.]+ +)[-0-9.]+/\1     none/' $(CORRELATION_HOLD) > $(CORRELATION_DIR)/bad/hold.txt
	! cmp -s $(CORRELATION_HOLD) $(CORRELATION_DIR)/bad/hold.txt
	! $(call correlate,$(CORRELATION_SIGNOFF),$(CORRELATION_SETUP),$(CORRELATION_DIR)/bad/hold.txt,$(CORRELATION_DIR)/bad/work,$(CORRELATION_DIR)/bad/top.txt) \
	    2> $(CORRELATION_DIR)/bad/unmatched.log
	grep -q 'status chain (func) matches no hold path' $(CORRELATION_DIR)/bad/unmatched.log
	test ! -e $(CORRELATION_DIR)/bad/top.txt
	@echo "correlation-bad: a sign-off without timing, a missing class and an unmatched class all failed, as they must"
