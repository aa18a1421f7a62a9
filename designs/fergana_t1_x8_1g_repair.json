{
  "top": "fergana_t1",
  "files": [
    "build/x8_1g_repair/source/rtl/common/*.sv",
    "build/x8_1g_repair/source/rtl/tile/*.sv",
    "build/x8_1g_repair/source/rtl/top/*.sv"
  ],
  "inc": [],
  "defines": {
    "FT_N_TILES": 8
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fergana_t1_tb",
    "files": [
      "build/x8_1g_repair/source/tb/fergana_t1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=top_workload",
      "+test=config_change +case=top_config_change +ready=70 +gaps=20 +ring_ready=70 +seed=2 +loads=top_segmark",
      "+test=three_tiles +case=top_three_tiles +ring_ns=9.961 +ready=90 +seed=3 +loads=top_mixed6,top_mixed3,top_mixed5 +timeout_us=600",
      "+test=core_reset +case=top_config_change +reset_left=60 +ready=80 +seed=4",
      "+test=ring_reset +case=top_edges +reset_left=200 +ring_ns=10.083 +ring_ready=80 +seed=5",
      "+test=backpressure +case=top_cut +stall=3000 +ready=50 +gaps=20 +seed=6",
      "+test=edges +case=top_edges +burst_gap=120 +gaps=10 +seed=7",
      "+test=review +case=top_review +ready=50 +seed=8",
      "+test=corners +case=top_corners +ready=60 +gaps=10 +seed=9",
      "+test=core_reset +case=top_corners +reset_precinct=1 +ready=80 +seed=10",
      "+test=ring_wait +case=top_ring_wait +hold=8000 +ready=80 +seed=11",
      "+test=stream +case=top_corners +burst_gap=150 +seed=22 +loads=top_wavelet_draw1502 +warmup=20000 +window=60000 +goal=0.973"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cluster.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "t1_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/x8_1g_repair.mk",
    "sdc": [
      "constraints/fergana_t1_x8_1g.sdc"
    ]
  },
  "goal": {
    "figure": "decisions_per_tile_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T T.800, Annex B, C and D",
      "ITU-T T.88, Annex H"
    ]
  }
}
