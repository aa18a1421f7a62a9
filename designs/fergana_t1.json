{
  "top": "fergana_t1",
  "files": ["rtl/common/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
             {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "fergana_t1_tb", "files": ["tb/fergana_t1_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "model/cluster.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/fergana_t1.mk", "sdc": ["constraints/fergana_t1.sdc"]},
  "goal": {"figure": "decisions_per_tile_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITU-T T.800, Annex B, C and D", "ITU-T T.88, Annex H"]}
}
