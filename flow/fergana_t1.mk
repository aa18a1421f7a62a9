# Cluster top: settings by stage

TOP := fergana_t1
TOP_DIR := $(BUILD)/$(TOP)
TOP_SDC := constraints/$(TOP).sdc
TOP_RTL := $(call design_files,$(TOP_DESIGN))
TOP_HEADERS := rtl/top/ft_tiles.svh

# The tile count (N_TILES) comes from the design description (mk/variant.mk): six in release 1.0,
# chosen after the first tile placement so that the tiles and the top come nearest 208,000 placed
# instances.

# synthesis
TOP_SYNTH_VTS := L R
TOP_SYNTH_DONT_USE := $(KIT_DONT_USE) SDF*
TOP_SYNTH_KEEP := ft_distributor ft_allocator ft_header_builder ft_chain_master ft_status ft_config ft_ring_node

# layout
TOP_LAYOUT_VTS := L R SL
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7

# floorplan
# Tiles stand in two rows facing a central channel, the lower row mirrored about the x axis.
# The distributor takes a strip along the west edge, the allocator and header builder one
# along the east edge, and the ring node, configuration and reset synchronizers the middle of
# the south margin, where the configuration sets are equally far from both strips. The strips
# are widened until the die is about twice as wide as it is high, and share that width by the
# size of their units: the allocator and header builder have about two and a half times the
# distributor's cells and far more wires. The macro placer puts each tile on the track grid, up to
# 0.05 um further out, so the central channel is asked 0.1 um under its limit of 12 um.
TOP_FLOORPLAN_SETTINGS := \
    N_TILES=$(N_TILES) \
    TILE_CHANNEL=10.0 \
    TILE_CHANNEL_MAX=12.0 \
    CENTRAL_CHANNEL=11.9 \
    SOUTH_MARGIN=20.0 \
    SOUTH_FENCE_WIDTH=160.0 \
    NORTH_MARGIN=4.0 \
    STRIP_MIN=10.0 \
    WEST_STRIP_SHARE=0.3 \
    DIE_ASPECT=2.0 \
    MACRO_HALO=1.0 \
    WEST_UNITS=u_distributor \
    EAST_UNITS=u_allocator|u_header_builder|u_chain_master \
    SOUTH_UNITS=u_ring_node|u_config|u_status|u_core_reset|u_ring_reset \
    PIN_PITCH=0.96 \
    TAP_DISTANCE=25 \
    M5_STRAP_PITCH=10.8 \
    M6_STRAP_PITCH=10.8 \
    M7_STRAP_PITCH=10.8 \
    MESH_PITCH=6.4

# Supply bumps of 16 um at a pitch of 43.2 um, VDD and VSS in a checkerboard; each feeds every M9
# strap of its rail under the pad at three points.
BUMP_SETTINGS := --pitch 43.2 --pad 16 --points 3

# placement
TOP_PLACE_SETTINGS := \
    PLACE_DENSITY=0.55 \
    PLACE_SEED=1 \
    SYNC_FIRST_STAGE=_sync[.]stage\[0\] \
    SCAN_BAND=5.4 \
    SCAN_DRIFT=10.8

# clock tree and the repairs after it
# The tiles' models give the latency of their own trees, and the top's tree is balanced against it.
TOP_CTS_SETTINGS := \
    CTS_MAX_SKEW=25 \
    CTS_MAX_SLEW=55 \
    CTS_CLUSTER_SIZE=24 \
    SETUP_MARGIN=20 \
    HOLD_MARGIN=10

# routing
TOP_ROUTE_SETTINGS := \
    LAYER_ADJUSTMENTS=M2:0.4,M3:0.3,M4:0.25,M5:0.2,M6:0.2,M7:0.2 \
    SETUP_MARGIN=15 \
    HOLD_MARGIN=8

# ECO on extracted wires, and fillers
TOP_FINAL_SETTINGS := \
    SETUP_MARGIN=5 \
    HOLD_MARGIN=5 \
    FILL_CELLS=FILLER_ASAP7_75t_L,FILLERxp5_ASAP7_75t_L,FILLER_ASAP7_75t_SL,FILLERxp5_ASAP7_75t_SL,FILLER_ASAP7_75t_R,FILLERxp5_ASAP7_75t_R
