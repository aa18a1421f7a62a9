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

# unit benches of the RTL units
unit:
	for bench in tb/unit/*/run.sh; do bash $$bench || exit 1; done

# the continuous-integration set: model, benches, the flow through placement with its gates,
# equivalence of the placed tile, the read latency on the synthesized buffer, early sign-off of
# both levels, floorplan checks and mutants
CI_STEPS := model-test bench signoff-fast-tile signoff-fast-top place-all check-tile check-top \
            equiv-tile latency early-tile early-top mutants-tile mutants-top

test:
	scripts/run_steps.sh $(CI_STEPS)

# layout pictures for the README, drawn by OpenROAD from the placed DEFs
picture_env = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(call kit_lefs,$(1))" MACRO_LEFS="$(2)" WIDTH=480

pictures: runs/t1_tile_placed.png runs/fergana_t1_placed.png

runs/t1_tile_placed.png: $(TILE_PLACED).def flow/picture.tcl
	$(call picture_env,$(TILE_LAYOUT_VTS),$(MEMORY_LEFS)) DEF=$< PICTURE=$@ \
	openroad -no_splash -exit flow/picture.tcl > build/picture_tile.log 2>&1

runs/fergana_t1_placed.png: $(TOP_PLACED).def flow/picture.tcl
	$(call picture_env,$(TOP_LAYOUT_VTS),$(TOP_BLOCK_LEFS)) DEF=$< PICTURE=$@ \
	openroad -no_splash -exit flow/picture.tcl > build/picture_top.log 2>&1
