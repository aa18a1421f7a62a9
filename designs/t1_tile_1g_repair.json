{
  "top": "t1_tile",
  "files": [
    "build/x8_1g_repair/source/rtl/common/*.sv",
    "build/x8_1g_repair/source/rtl/tile/*.sv"
  ],
  "inc": [],
  "defines": {
    "T1_MEMORY_CLOCK_GATES": 1
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "t1_tile_tb",
    "files": [
      "build/x8_1g_repair/source/tb/t1_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=sequence",
      "+test=sequence +tile_id=0 +gaps=30 +seed=2",
      "+test=records +seed=3",
      "+test=reset +seed=4",
      "+test=workload +repeat=4 +seed=5",
      "+test=wait +seed=6",
      "+test=sequence +case=tile_segmark +seed=7",
      "+test=idle +case=tile_segmark +gaps=20 +seed=8",
      "+test=reset +case=tile_segmark +seed=9",
      "+test=wait +case=tile_segmark +seed=10",
      "+test=sequence +case=tile_behind +seed=11",
      "+test=reset +case=tile_behind +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cluster.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/x8_1g_repair.mk",
    "sdc": [
      "constraints/t1_tile_1g.sdc"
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
