# Workload runs with segmentation symbols on, beside the levels' own workload runs

.PHONY: segmark-throughput power-segmark-on power-segmark-on-tile power-segmark-on-top

SEGMARK_TILE_CASE := tile_workload_segmark
SEGMARK_TOP_CASE := top_workload_segmark
SEGMARK_TOP_LIMITS := signoff/$(TOP_SIGNOFF).limits.toml

ifneq ($(VARIANT),x8_1g_segmark)
segmark-throughput power-segmark-on power-segmark-on-tile power-segmark-on-top:
	$(error $@ runs with VARIANT=x8_1g_segmark, not "$(VARIANT)")
else

# throughput

# The limits' power workload is the run that the throughput goal is read from, so it stands for the bit off.
SEGMARK_THROUGHPUT_DIR := $(BUILD)/segmark_throughput
segmark-throughput: $(ECO_SOURCE_STAMP)
	@mkdir -p $(SEGMARK_THROUGHPUT_DIR)
	$(PYTHON) scripts/segmark_workload.py runs $(TILE_LIMITS) $(SEGMARK_TILE_CASE) > $(SEGMARK_THROUGHPUT_DIR)/tile_runs.txt
	$(PYTHON) scripts/segmark_workload.py runs $(SEGMARK_TOP_LIMITS) $(SEGMARK_TOP_CASE) > $(SEGMARK_THROUGHPUT_DIR)/top_runs.txt
	BENCH_RUNS=$(SEGMARK_THROUGHPUT_DIR)/tile_runs.txt BENCH_OUT=$(SEGMARK_THROUGHPUT_DIR) scripts/run_bench.sh $(BENCH_TILE)
	BENCH_RUNS=$(SEGMARK_THROUGHPUT_DIR)/top_runs.txt BENCH_OUT=$(SEGMARK_THROUGHPUT_DIR) scripts/run_bench.sh $(BENCH_TOP)
	$(PYTHON) scripts/segmark_throughput.py --tiles $(N_TILES) --out $(SEGMARK_THROUGHPUT_DIR)/table.txt \
	    --tile $(SEGMARK_THROUGHPUT_DIR)/tile_runs.txt $(SEGMARK_THROUGHPUT_DIR)/$(BENCH_TILE) \
	    --top $(SEGMARK_THROUGHPUT_DIR)/top_runs.txt $(SEGMARK_THROUGHPUT_DIR)/$(BENCH_TOP)

# power

# Each level's sign-off configuration is copied with its limits under the build folder, the power workload
# naming the marked run. The top's tiles count with the power of the tile's own marked run, which must be of
# the tile's present layout, so the tile runs first.
SEGMARK_POWER_DIR := $(BUILD)/power_on
SEGMARK_TILE_POWER := build/signoff/$(TILE_SIGNOFF)_power_on
SEGMARK_TOP_POWER := build/signoff/$(TOP_SIGNOFF)_power_on

power-segmark-on-tile: $(ECO_SOURCE_STAMP)
	@test -s $(TILE_FINAL).def && test -s $(TILE_FINAL).gds || { echo "POWER FAIL: no final layout $(TILE_FINAL)"; exit 1; }
	$(PYTHON) scripts/segmark_workload.py config signoff/$(TILE_SIGNOFF).toml $(TILE_LIMITS) $(SEGMARK_TILE_CASE) \
	    $(SEGMARK_POWER_DIR)/tile
	signoff validate $(SEGMARK_POWER_DIR)/tile/$(TILE_SIGNOFF).toml
	signoff run $(SEGMARK_POWER_DIR)/tile/$(TILE_SIGNOFF).toml --only power --out $(SEGMARK_TILE_POWER)
	$(PYTHON) scripts/segmark_workload.py compare $(SEGMARK_TILE_POWER)/report.json \
	    build/signoff/$(TILE_SIGNOFF)/report.json build/signoff/t1_tile_1g_lp/report.json

define power_segmark_on_top
	@test -s $(TOP_FINAL).def && test -s $(TOP_FINAL).gds || { echo "POWER FAIL: no final layout $(TOP_FINAL)"; exit 1; }
	$(PYTHON) scripts/segmark_workload.py config signoff/$(TOP_SIGNOFF).toml $(SEGMARK_TOP_LIMITS) $(SEGMARK_TOP_CASE) \
	    $(SEGMARK_POWER_DIR)/top --block $(TILE) $(SEGMARK_TILE_POWER)/report.json
	signoff validate $(SEGMARK_POWER_DIR)/top/$(TOP_SIGNOFF).toml
	signoff run $(SEGMARK_POWER_DIR)/top/$(TOP_SIGNOFF).toml --only power --out $(SEGMARK_TOP_POWER)
	$(PYTHON) scripts/segmark_workload.py compare $(SEGMARK_TOP_POWER)/report.json \
	    build/signoff/$(TOP_SIGNOFF)/report.json build/signoff/fergana_t1_x8_1g_lp/report.json
endef

power-segmark-on-top: $(ECO_SOURCE_STAMP)
	$(power_segmark_on_top)

power-segmark-on: power-segmark-on-tile
	$(power_segmark_on_top)

endif
