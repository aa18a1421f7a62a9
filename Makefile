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
include mk/reset.mk
include mk/targets.mk
include mk/latency.mk
include mk/handoff.mk
-include mk/pictures.mk
-include mk/sizes.mk

.PHONY: all test model-test vectors unit

all: place-all

# model and vectors
model-test:
	$(PYTHON) -m pytest -q tests/model

vectors:
	$(PYTHON) -m model.gen_vectors

# sign-off groups that need only the sources, each level in its own output folder
MUTANT_CORES ?= 12

signoff-fast-%:
	$(SIGNOFF) run signoff/$(LEVEL_$*).toml --only lock,design,bench --out build/signoff/$(LEVEL_$*).fast

mutants-%:
	$(SIGNOFF) run signoff/$(LEVEL_$*).toml --only mutants -j $(MUTANT_CORES) --out build/signoff/$(LEVEL_$*).mutants

LEVEL_tile := t1_tile
LEVEL_top := fergana_t1

# line and branch coverage over every bench run of a level
COVERAGE_CORES ?= 4

coverage-%:
	$(SIGNOFF) run signoff/$(LEVEL_$*).toml --only coverage -j $(COVERAGE_CORES) --out build/signoff/$(LEVEL_$*).coverage

# unit benches of the RTL units
unit:
	for bench in tb/unit/*/run.sh; do bash $$bench || exit 1; done

# the continuous-integration set: model, benches, coverage, the flow through placement with its gates,
# floorplan checks, equivalence of the placed tile, the read latency on the synthesized buffer, early
# sign-off of both levels, the flow to GDS, the project's own checks on the final layouts (each with
# its run on a bad input), and mutants
CI_STEPS := model-test bench signoff-fast-tile signoff-fast-top coverage-tile coverage-top place-all check-tile \
            check-top equiv-tile latency early-tile early-top final-tile views-tile final-top \
            flat-timing flat-timing-bad scan-tile scan-top scan-tile-bad reset-x-tile reset-x-top \
            reset-x-tile-fault reset-x-top-fault latency-final latency-final-bad targets-layout targets-bad \
            mutants-tile mutants-top

test:
	scripts/run_steps.sh $(CI_STEPS)

# layout pictures for the README, drawn by OpenROAD from the final DEFs
picture_env = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call kit_lefs,$(1))" MACRO_LEFS="$(2)" WIDTH=480

pictures: runs/t1_tile_final.png runs/fergana_t1_final.png

runs/t1_tile_final.png: $(TILE_FINAL).def flow/picture.tcl
	$(call picture_env,$(TILE_LAYOUT_VTS),$(MEMORY_LEFS)) DEF=$< PICTURE=$@ \
	openroad -no_splash -exit flow/picture.tcl > build/picture_tile.log 2>&1

runs/fergana_t1_final.png: $(TOP_FINAL).def flow/picture.tcl
	$(call picture_env,$(TOP_LAYOUT_VTS),$(TOP_BLOCK_LEFS)) DEF=$< PICTURE=$@ \
	openroad -no_splash -exit flow/picture.tcl > build/picture_top.log 2>&1

# Sign-off from a clean checkout: every level to GDS, the whole sign-off run of each level (the
# tile first, since the top's check of levels reads the tile's run), then the project's own
# checks of what the command does not measure. Steps go on after a failure and are counted.
SIGNOFF_STEPS := final-tile views-tile final-top views-top signoff-tile signoff-top \
                 flat-timing flat-timing-bad scan-tile scan-top scan-tile-bad reset-x-tile reset-x-top \
                 reset-x-tile-fault reset-x-top-fault latency-final latency-final-bad targets targets-bad

.PHONY: signoff signoff-tile signoff-top
signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

signoff-tile: final-tile
	$(SIGNOFF) run signoff/t1_tile.toml

signoff-top: final-top views-top
	$(SIGNOFF) run signoff/fergana_t1.toml
