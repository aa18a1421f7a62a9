# The eight-tile build at the 1.0 GHz grade (VARIANT=x8_1g): release 1.1's settings, then what differs

include flow/x8.mk

# The tile keeps release 1.1's outline, which its own netlist's area would make 0.2 um smaller each
# way, so that the grade's abstract and the top's die are release 1.1's.
TILE_FLOORPLAN_SETTINGS += TILE_OUTLINE=111.402x111.51

# constraints at a core period of 1000 ps
TILE_SDC := constraints/t1_tile_1g.sdc
TOP_SDC := constraints/fergana_t1_x8_1g.sdc

# records of the grade's final layouts
SIZES_TILE_RUN := tile-1g-2
SIZES_TOP_RUN := top-1g-8
MEMORY_POWER_RECORD := runs/memory_power_1g.rst

# The scan enable tree keeps its bound of 64 enables a net through the clock tree and routing
# stages, whose repairs treat the enable as a constant in the mission mode and may merge its
# buffers; the final layouts are checked against it (make scan-enable-final).
TILE_CTS_SETTINGS += SCAN_ENABLE_FANOUT=64
TILE_ROUTE_SETTINGS += SCAN_ENABLE_FANOUT=64
TOP_CTS_SETTINGS += SCAN_ENABLE_FANOUT=64
TOP_ROUTE_SETTINGS += SCAN_ENABLE_FANOUT=64

# Top placement. The chains are ordered by groups of flops that stand over 50 um apart in x. This
# was meant to let them cross between the strips once each, but at stitching the flops along the
# south margin leave no such gap, so each chain is one group swept in bands of rows across the die
# and still crosses in most bands (52 times in the core chain). The coefficient inputs with coef_ready,
# and the packet output stage with the logic that pkt_ready reaches, stand in fences opposite their
# pins. The fences are 6 um deep, which leaves the rest of each strip open to its units: a fence
# across the whole east strip cut the header builder in two and overflowed the strip's south end.
# A tree of buffers joins a unit's fence only as a whole, so that the buffers on a wire between
# the strips stay on it. Setup is repaired at placement already, so that the placed timing shows
# what sizing and buffering leave.
TOP_PLACE_SETTINGS += \
    SCAN_GROUP_GAP=50 \
    EDGE_FENCES=west_ports:6.0:10:coef_*|east_ports:6.0:10:pkt_* \
    REFENCE_BUFFER_TREES=1 \
    PLACE_SETUP_MARGIN=0

# the memories' power at 1.0 GHz, for the memory power record
MEMORY_SPECIFIED_MW := fakeram_256x64=3.34 fakeram7_64x28=1.12

# The top's hold repair in the shift mode cannot see the mission mode's setup, and its padding of
# ends that already met hold put eight buffers on coefficient inputs that need four, so that the
# west inputs missed setup by 11 ps. In the shift mode it now mends only ends that miss.
TOP_CTS_SETTINGS += HOLD_MISSED_ONLY=1
TOP_ROUTE_SETTINGS += HOLD_MISSED_ONLY=1
TOP_FINAL_SETTINGS += HOLD_MISSED_ONLY=1

# power by group and unit of the grade's final layouts
POWER_TABLE_RECORD := runs/power_1g.rst
