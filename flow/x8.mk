# Eight-tile derivative (VARIANT=x8): the settings that differ from release 1.0's

# Tile: about square. Four tiles to a row leave room for the unit strips of a 2:1 die only if the
# tile is about as wide as it is high; at 54% that is about 111.5 um a side, and the memory band
# (98.8 um with its channels) still fits along the north edge.
TILE_FLOORPLAN_SETTINGS := $(patsubst TILE_ASPECT=%,TILE_ASPECT=1.0,$(TILE_FLOORPLAN_SETTINGS))

# Top: the configuration unit's shadow sets of budgets and coding-pass limits are placed with the
# allocator and header builder in the east strip, so that one copy of the update bus crosses the
# south margin to them instead of both sets' outputs. The weights and tile enables stay in the
# south margin: the distributor reads them through the active-set mux, so their wires west are as
# many either way, and from the ring node they would be longer (runs/config_placement.rst).
TOP_FLOORPLAN_SETTINGS += CONSUMER_UNITS=u_config:east

# The tile's abstract that the top reads has its supply pins on M6 only, where the top's M7 straps
# join it, as in the hand-off bundle.
TILE_ABSTRACT_OPTIONS := --supply-layer M6

# records of the derivative's final layouts
SIZES_TILE_RUN := tile-x8-1
SIZES_TOP_RUN := top-x8-6
MEMORY_POWER_RECORD := runs/memory_power_x8.rst
