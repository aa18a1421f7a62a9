# Build variant. Without VARIANT the build is release 1.0: six tiles, under build/, signed off as
# t1_tile and fergana_t1. VARIANT=x8 builds the eight-tile derivative under build/x8/, signed off
# as t1_tile-x8 and fergana_t1_x8 with the same RTL; its settings are in flow/x8.mk.

VARIANT ?=
ifeq ($(VARIANT),)
BUILD := build
TILE_SIGNOFF := t1_tile
TOP_SIGNOFF := fergana_t1
TOP_DESIGN := designs/fergana_t1.json
else ifeq ($(VARIANT),x8)
BUILD := build/x8
TILE_SIGNOFF := t1_tile-x8
TOP_SIGNOFF := fergana_t1_x8
TOP_DESIGN := designs/fergana_t1_x8.json
else
$(error VARIANT is empty (release 1.0) or x8, not $(VARIANT))
endif

# The top's defines and tile count come from its design description, so that simulation,
# synthesis, equivalence and the floorplan's count agree; without FT_N_TILES there the count is
# the RTL's default.
TOP_DEFINES := $(shell python3 scripts/design_defines.py --defines $(TOP_DESIGN))
N_TILES := $(shell python3 scripts/design_defines.py --tiles $(TOP_DESIGN))
ifeq ($(N_TILES),)
$(error no tile count from $(TOP_DESIGN))
endif
