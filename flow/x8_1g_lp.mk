# The low-power revision of the 1.0 GHz grade (VARIANT=x8_1g_lp): the grade's settings, then what differs

include flow/x8_1g.mk

# each memory's clock gate, sized for the memory's clock pin
KIT_MAY_USE += ICGx8DC_ASAP7_75t_R

# The tile's hold repair in the shift mode mends only the ends that miss, as the grade's top does.
# Padding the ends that already met hold gave the grade's tile 1,683 hold buffers.
TILE_CTS_SETTINGS += HOLD_MISSED_ONLY=1
TILE_ROUTE_SETTINGS += HOLD_MISSED_ONLY=1
TILE_FINAL_SETTINGS += HOLD_MISSED_ONLY=1

# Threshold by slack. The regular threshold (RVT) is no longer kept from the repairs, and after the
# clock tree's repairs every cell with 80 ps of setup slack takes it; cells on a path that then
# falls under the margin go back to their own flavour. The margin keeps the tile's worst classes
# near the grade's, and the top's under 40 ps (the west inputs) as they were.
TOP_DONT_USE := $(KIT_DONT_USE)
KIT_DONT_USE := $(filter-out *_ASAP7_75t_R,$(KIT_DONT_USE))
LAYOUT_CELL_STAMP = $(call quote,$(KIT_DONT_USE) $(KIT_MAY_USE))
TILE_CTS_SETTINGS += RVT_KEEP_SLACK=80 RVT_SETUP_MARGIN=60
TOP_CTS_SETTINGS += RVT_KEEP_SLACK=80 RVT_SETUP_MARGIN=40

# The tile's tree keeps the grade's low threshold. Built of RVT buffers, it took 48 ps more
# insertion, and the memories' inputs more hold buffers.
TILE_CTS_SETTINGS += CTS_DONT_USE=*_ASAP7_75t_R

# The top's repairs keep the grade's cell lists, so RVT reaches the top only where relax_thresholds gives it.
# With RVT free, the hold buffers on the west inputs came out RVT, which take 2.5 times as long at
# SS as at FF (1.65 for the grade's LVT buffers), and the inputs missed setup by 6.2 ps.
empty :=
TOP_CELL_LISTS = $(empty) LAYOUT_DONT_USE="$(TOP_DONT_USE)"
TOP_CELL_STAMP = $(call quote,$(TOP_DONT_USE) $(KIT_MAY_USE))

# The top's abstract keeps its supply pins only on M9, where the chip joins it, as the hand-off's
# copy always did; the strap ends on M8, M6, M2 and M1 along the west edge stay obstructions.
TOP_ABSTRACT_OPTIONS := --supply-layer M9

# The memories' inputs may take no more hold buffers than the grade's tile (tile-1g-2: 451 on 169
# of the 294 inputs, by scripts/memory_hold_buffers.py).
MEMORY_HOLD_MAX := 451

# records of the revision's final layouts
SIZES_TILE_RUN := tile-lp-3
SIZES_TOP_RUN := top-lp-2
MEMORY_POWER_RECORD := runs/memory_power_1g_lp.rst
POWER_TABLE_RECORD := runs/power_1g_lp.rst
