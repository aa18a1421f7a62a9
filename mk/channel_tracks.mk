# Wires and tracks of the central channel of the placed top

PYTHON ?= python3
CHANNEL_DIR ?= $(BUILD)/channel
CHANNEL_DEF ?= $(TOP_DIR)/place/$(TOP).def
channel_tracks = $(PYTHON) scripts/channel_tracks.py --def $(1) --tech-lef $(TECH_LEF) --tile-lef $(TILE_VIEWS)/$(TILE).lef \
    --grid flow/fergana_t1/grid.tcl $(foreach setting,$(TOP_FLOORPLAN_SETTINGS),--setting '$(setting)') \
    --layers $(TOP_SIGNAL_LAYERS)

.PHONY: channel-tracks channel-tracks-bad

# The DEF is not a prerequisite, so that this target never starts the layout flow.
channel-tracks:
	$(call channel_tracks,$(CHANNEL_DEF)) --out $(CHANNEL_DIR)/tracks.txt

# The tiles of a copy of the DEF are renamed to a master that the abstract does not define, and
# the script must stop because the channel has no tile on either side.
CHANNEL_BAD := $(CHANNEL_DIR)/bad

channel-tracks-bad:
	@rm -rf $(CHANNEL_BAD) && mkdir -p $(CHANNEL_BAD)
	@test -s $(CHANNEL_DEF) || { echo "channel-tracks-bad: no $(CHANNEL_DEF)"; exit 1; }
	@sed -E 's/^( *- \S+ )$(TILE) /\1$(TILE)_removed /' $(CHANNEL_DEF) > $(CHANNEL_BAD)/$(TOP).def
	@grep -q ' $(TILE)_removed ' $(CHANNEL_BAD)/$(TOP).def || { echo "channel-tracks-bad: no tile renamed in the copy"; exit 1; }
	@if $(call channel_tracks,$(CHANNEL_BAD)/$(TOP).def) > $(CHANNEL_BAD)/bad.txt 2>&1; then \
	    echo "channel-tracks-bad: the script passed a layout without tiles"; exit 1; fi
	@cat $(CHANNEL_BAD)/bad.txt
	@rm -f $(CHANNEL_BAD)/$(TOP).def
	@grep -q 'no instance of $(TILE)' $(CHANNEL_BAD)/bad.txt \
	    || { echo "channel-tracks-bad: the script failed, but not on the missing tiles"; exit 1; }
	@echo "channel-tracks-bad: the script stopped on the layout without tiles"
