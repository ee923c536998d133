{
  "top": "falconet_tex",
  "files": ["rtl/common/*.v", "rtl/slice/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "falconet_tb",
    "files": ["tb/falconet_model.sv", "tb/falconet_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_l2 +seed=2",
      "+test=edges +seed=3",
      "+test=resets_core +seed=4",
      "+test=resets_ring +seed=5",
      "+test=resets_both +seed=6",
      "+test=reset_sweep +seed=7",
      "+test=port_reset_edges +seed=8",
      "+test=shares +seed=9",
      "+test=adaptive +seed=10",
      "+test=review_cases +seed=11",
      "+test=reset_crossings +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/falconet_ref.py",
  "macros": ["falconet_slice", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": ["Joint Exploration of Hardware Prefetching and Bandwidth Partitioning in Chip Multiprocessors"]
  }
}
