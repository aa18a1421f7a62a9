# Fergana-T1: build, test and sign-off entry points.
# The tool-specific commands live in tools/tools.mk; see tools/README.rst.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := t1_tile fergana_t1

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include mk/flow.mk
-include mk/bench.mk
include mk/scan.mk
include mk/scan_enable.mk
include mk/reset.mk
include mk/targets.mk
include mk/latency.mk
include mk/handoff.mk
-include mk/pictures.mk
-include mk/sizes.mk
include mk/config_repair.mk
include mk/channel_tracks.mk
include mk/classes.mk
include mk/cause_table.mk
include mk/pins.mk
include mk/timing_model.mk
include mk/correlation.mk

.PHONY: all test model-test vectors unit

all: place-all

# model and vectors
model-test:
	$(PYTHON) -m pytest -q tests/model

vectors:
	$(PYTHON) -m model.gen_vectors
	$(PYTHON) -m model.gen_vectors --tiles 8

# sign-off groups that need only the sources, each level in its own output folder
MUTANT_CORES ?= 12
FAST_CORES ?= 4

signoff-fast-%:
	$(SIGNOFF) run signoff/$(LEVEL_$*).toml --only lock,design,bench -j $(FAST_CORES) --out build/signoff/$(LEVEL_$*).fast

mutants-%:
	$(SIGNOFF) run signoff/$(LEVEL_$*).toml --only mutants -j $(MUTANT_CORES) --out build/signoff/$(LEVEL_$*).mutants

LEVEL_tile := $(TILE_SIGNOFF)
LEVEL_top := $(TOP_SIGNOFF)

# line and branch coverage over every bench run of a level
COVERAGE_CORES ?= 4

coverage-%:
	$(SIGNOFF) run signoff/$(LEVEL_$*).toml --only coverage -j $(COVERAGE_CORES) --out build/signoff/$(LEVEL_$*).coverage

# unit benches of the RTL units
unit:
	for bench in tb/unit/*/run.sh; do bash $$bench || exit 1; done

# The continuous-integration set, in lanes that run side by side, each lane's steps in turn. The lanes
# take 8, 4 and 2 threads, and the first takes 4 once the top's mutants are done. Early sign-off runs
# its six timing sessions at once, and the bench build takes four threads, for a few minutes each.
# Every step that goes through the flow's stamps is in the second lane, because two make calls that
# judge the same stamp at once can both rewrite it. The top's coverage reads only the sources, so it
# runs in the first lane, which leaves the second lane room for the layouts of both eight-tile builds.
CI_LANES := --lane MUTANT_CORES=8 COVERAGE_CORES=4 FAST_CORES=4 mutants-top coverage-top x8_1g-signoff-fast-top \
                   x8_1g_lp-signoff-fast-top x8_1g_repair-signoff-fast-top \
            --lane LAYOUT_THREADS=4 SYNTH_THREADS=4 EQUIV_THREADS=4 place-tile check-tile equiv-tile \
                   early-tile latency place-top check-top early-top x8-check-tile x8-check-top \
                   x8_1g-check-tile x8_1g-check-top \
            --lane FAST_CORES=2 COVERAGE_CORES=2 MUTANT_CORES=2 model-test bench x8_1g_segmark-eco-source \
                   x8_1g_repair-eco-source x8_1g_repair-bench-repair x8_1g_repair-unit-repair \
                   x8_1g_repair-signoff-fast-tile x8_1g_segmark-signoff-fast-top \
                   signoff-fast-tile signoff-fast-top \
                   x8-signoff-fast-top x8_1g-signoff-fast-tile x8_1g_lp-signoff-fast-tile coverage-tile mutants-tile

# a step of the eight-tile derivative, in its own build folder: make x8-TARGET
x8-%:
	$(MAKE) --no-print-directory VARIANT=x8 $*

# a step of the eight-tile build at the 1.0 GHz grade, in its own build folder: make x8_1g-TARGET
x8_1g-%:
	$(MAKE) --no-print-directory VARIANT=x8_1g $*

# a step of the low-power revision of the grade, in its own build folder: make x8_1g_lp-TARGET
x8_1g_lp-%:
	$(MAKE) --no-print-directory VARIANT=x8_1g_lp $*

# a step of release 1.4, the ECO of the low-power revision, in its own build folder: make x8_1g_segmark-TARGET
x8_1g_segmark-%:
	$(MAKE) --no-print-directory VARIANT=x8_1g_segmark $*

# a step of release 1.5, the area recovery of the top, in its own build folder: make x8_1g_area-TARGET
x8_1g_area-%:
	$(MAKE) --no-print-directory VARIANT=x8_1g_area $*

# a step of the repair build (release 1.7), the repairs and the throughput mend of release 1.5 as an ECO, in its own
# build folder: make x8_1g_repair-TARGET
x8_1g_repair-%:
	$(MAKE) --no-print-directory VARIANT=x8_1g_repair $*

test:
	scripts/run_steps.sh $(CI_LANES)

# layout pictures for the README, drawn by OpenROAD from the final DEFs
picture_env = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call kit_lefs,$(1))" MACRO_LEFS="$(2)" WIDTH=480

pictures: runs/$(TILE_SIGNOFF)_final.png runs/$(TOP_SIGNOFF)_final.png

runs/$(TILE_SIGNOFF)_final.png: $(TILE_FINAL).def flow/picture.tcl
	$(call picture_env,$(TILE_LAYOUT_VTS),$(MEMORY_LEFS)) DEF=$< PICTURE=$@ \
	openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture_tile.log 2>&1

runs/$(TOP_SIGNOFF)_final.png: $(TOP_FINAL).def flow/picture.tcl
	$(call picture_env,$(TOP_LAYOUT_VTS),$(TOP_BLOCK_LEFS)) DEF=$< PICTURE=$@ \
	openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture_top.log 2>&1

# Sign-off from a clean checkout: every level to GDS, the whole sign-off run of each level (the
# tile first, since the top's check of levels reads the tile's run), then the project's own
# checks of what the command does not measure. Steps go on after a failure and are counted.
SIGNOFF_STEPS := final-tile views-tile final-top views-top signoff-tile signoff-top \
                 flat-timing flat-timing-bad scan-tile scan-top scan-tile-bad reset-x-tile reset-x-top \
                 reset-x-tile-fault reset-x-top-fault latency-final latency-final-bad targets targets-bad

.PHONY: signoff signoff-tile signoff-top
signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

# SIGNOFF_FLAGS=--release applies the release bars to both whole runs
SIGNOFF_FLAGS ?=

signoff-tile: final-tile
	$(SIGNOFF) run signoff/$(TILE_SIGNOFF).toml $(SIGNOFF_FLAGS)

signoff-top: final-top views-top
	$(SIGNOFF) run signoff/$(TOP_SIGNOFF).toml $(SIGNOFF_FLAGS)

# The eight-tile derivative: the same steps on its build (build/x8), with its own step logs
.PHONY: signoff-x8
signoff-x8:
	STEPS_DIR=build/x8/steps scripts/run_steps.sh VARIANT=x8 $(SIGNOFF_STEPS)

# The 1.0 GHz grade: the same steps on its build (build/x8_1g), then the floorplan checks that CI
# runs and the scan enable tree of the final layouts, which the grade's clock tree and routing
# stages bound again
.PHONY: signoff-1g
signoff-1g:
	STEPS_DIR=build/x8_1g/steps scripts/run_steps.sh VARIANT=x8_1g $(SIGNOFF_STEPS) check-tile check-top \
	    scan-enable-final scan-enable-final-bad

# The low-power revision of the grade: the grade's steps on its build (build/x8_1g_lp), then the
# hold buffers in front of the memories, whose clocks now come through gates
.PHONY: signoff-1g-lp
signoff-1g-lp:
	STEPS_DIR=build/x8_1g_lp/steps scripts/run_steps.sh VARIANT=x8_1g_lp $(SIGNOFF_STEPS) check-tile check-top \
	    scan-enable-final scan-enable-final-bad memory-hold memory-hold-bad

# Release 1.4: the revision's final layouts as make rebuilds them, the ECO's netlist and physical
# patches of both levels and their views; then three lanes side by side on those layouts: both whole
# sign-off runs (the tile first, since the top's check of levels reads the tile's run) and the layout
# targets, which read both runs' IR drop, the other checks of
# the revision on the patched layouts with the patch's own checks and the hand-off, and the equality
# with release 1.3 while the feature is off. pins-against-x8 reads release 1.1's build and runs after it.
.PHONY: signoff-1g-segmark
SEGMARK_LAYOUT_STEPS := final-tile views-tile final-top views-top
SEGMARK_LANES := --lane VARIANT=x8_1g_segmark signoff-tile signoff-top targets targets-bad \
                 --lane VARIANT=x8_1g_segmark $(filter-out $(SEGMARK_LAYOUT_STEPS) signoff-tile signoff-top targets targets-bad,$(SIGNOFF_STEPS)) \
                        scan-enable-final scan-enable-final-bad memory-hold memory-hold-bad eco-netlist-same-tile \
                        eco-netlist-bad-tile eco-equiv-tile eco-equiv-top handoff handoff-bad pins-against-lp \
                 --lane VARIANT=x8_1g_segmark feature-off-tile feature-off-top feature-off-bad
signoff-1g-segmark:
	STEPS_DIR=build/x8_1g_segmark/steps/layouts scripts/run_steps.sh VARIANT=x8_1g_segmark $(SEGMARK_LAYOUT_STEPS)
	STEPS_DIR=build/x8_1g_segmark/steps scripts/run_steps.sh $(SEGMARK_LANES)

# Release 1.5: release 1.4's tile as make rebuilds it and the top laid out again for area, both to
# GDS with their views; then two lanes side by side: both whole sign-off runs, the layout targets
# and the flow's correlation with the top's run, and the grade's other checks on the new top with
# its hand-off, the pins and timing model against release 1.4's, and the cause table and sizes.
.PHONY: signoff-1g-area
AREA_LANES := --lane VARIANT=x8_1g_area signoff-tile signoff-top targets targets-bad correlation \
              --lane VARIANT=x8_1g_area $(filter-out $(SEGMARK_LAYOUT_STEPS) signoff-tile signoff-top targets targets-bad,$(SIGNOFF_STEPS)) \
                     check-top scan-enable-final scan-enable-final-bad memory-hold memory-hold-bad handoff handoff-bad \
                     pins-against-segmark timing-model timing-model-bad cause-table sizes
signoff-1g-area:
	STEPS_DIR=build/x8_1g_area/steps/layouts scripts/run_steps.sh VARIANT=x8_1g_area $(SEGMARK_LAYOUT_STEPS)
	STEPS_DIR=build/x8_1g_area/steps scripts/run_steps.sh $(AREA_LANES)

# Release 1.6: release 1.5's layouts as make rebuilds them, the repairs' netlist and physical patches of
# both levels and their views; then two lanes side by side: both whole sign-off runs with the layout
# targets, and the grade's other checks on the patched layouts with the hand-off, the patch's own checks
# (the patched netlists against the new synthesis, the start given as the new synthesis, a changed gate
# seen), the pins against the starts' and the timing model against release 1.4's. The sizes read both
# sign-off reports, so they follow the runs in their lane.
.PHONY: signoff-1g-repair
REPAIR_LANES := --lane VARIANT=x8_1g_repair signoff-tile signoff-top targets targets-bad sizes \
                --lane VARIANT=x8_1g_repair $(filter-out $(SEGMARK_LAYOUT_STEPS) signoff-tile signoff-top targets targets-bad,$(SIGNOFF_STEPS)) \
                       check-top scan-enable-final scan-enable-final-bad memory-hold memory-hold-bad handoff handoff-bad \
                       eco-netlist-same-tile eco-netlist-bad-tile eco-equiv-tile eco-equiv-top frozen-except-check \
                       pins-against-start timing-model timing-model-bad
signoff-1g-repair:
	STEPS_DIR=build/x8_1g_repair/steps/layouts scripts/run_steps.sh VARIANT=x8_1g_repair $(SEGMARK_LAYOUT_STEPS)
	STEPS_DIR=build/x8_1g_repair/steps scripts/run_steps.sh $(REPAIR_LANES)
