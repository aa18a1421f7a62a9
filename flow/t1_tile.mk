# Coder tile: settings by stage

TILE := t1_tile
TILE_DIR := $(BUILD)/$(TILE)
TILE_SDC := constraints/$(TILE).sdc
TILE_RTL := $(call design_files,designs/$(TILE).json)

# synthesis
TILE_SYNTH_VTS := L R
TILE_SYNTH_DONT_USE := $(KIT_DONT_USE) SDF*

# layout
TILE_LAYOUT_VTS := L R SL
TILE_SIGNAL_LAYERS := M2-M6
TILE_CLOCK_LAYERS := M4-M6

# floorplan
# The area at the starting utilization and the aspect set the outline. Six tiles stand three to a
# row, so a die of 2:1 with strips of about 20 um wants tiles about 1.35 times as wide as high.
# A channel between facing pin edges takes the bank select, the read register and the memories'
# hold buffers.
TILE_FLOORPLAN_SETTINGS := \
    CORE_UTILIZATION=0.54 \
    UTILIZATION_MARGIN=0.08 \
    TILE_ASPECT=1.35 \
    MACRO_HALO=1.5 \
    MACRO_EDGE_GAP=1.5 \
    BANK_CHANNEL=14.0 \
    RING_CHANNEL=14.0 \
    BANK_PATTERN=*bank* \
    RING_PATTERN=*ring* \
    PIN_PITCH=0.192 \
    SOUTH_PIN_PITCH=0.96 \
    SOUTH_M6_BAND=0.3 \
    TAP_DISTANCE=25 \
    M5_STRAP_PITCH=2.7 \
    M5_STRAP_WIDTH=0.12 \
    M5_STRAP_SPACING=0.072 \
    M5_STRAP_OFFSET=0.3 \
    STRAP_PIN_CLEARANCE=0.3 \
    M6_STRAP_PITCH=5.4

# placement
# Chains are stitched after the first global placement; the timing-driven placement that follows
# may carry a few flops across the cut between the two chains.
TILE_PLACE_SETTINGS := \
    PLACE_DENSITY=0.62 \
    PLACE_SEED=1 \
    SCAN_BAND=5.4 \
    SCAN_DRIFT=10.8 \
    SCAN_DRIFT_SHARE=0.005

# clock tree and the repairs after it
# The tree's skew is bounded so that the registers on port paths stay within the sign-off's 30 ps
# of the mean arrival, and its sink slew kept under the 60 ps limit that holds at the typical corner.
TILE_CTS_SETTINGS := \
    CTS_MAX_SKEW=25 \
    CTS_MAX_SLEW=55 \
    CTS_CLUSTER_SIZE=24 \
    SETUP_MARGIN=20 \
    HOLD_MARGIN=10

# routing
# The lower layers carry the cells' pins and give up more of their tracks to the detailed router.
TILE_ROUTE_SETTINGS := \
    LAYER_ADJUSTMENTS=M2:0.4,M3:0.3,M4:0.25,M5:0.2,M6:0.2 \
    SETUP_MARGIN=15 \
    HOLD_MARGIN=8

# ECO on extracted wires, and fillers
TILE_FINAL_SETTINGS := \
    SETUP_MARGIN=5 \
    HOLD_MARGIN=5 \
    FILL_CELLS=FILLER_ASAP7_75t_L,FILLERxp5_ASAP7_75t_L,FILLER_ASAP7_75t_SL,FILLERxp5_ASAP7_75t_SL,FILLER_ASAP7_75t_R,FILLERxp5_ASAP7_75t_R
