{
  "top": "lrj_tile",
  "files": [
    "rtl/lrj_pkg.sv",
    "rtl/lrj_clock_gate.sv",
    "rtl/lrj_tile_stream.sv",
    "rtl/lrj_capture.sv",
    "rtl/lrj_cluster_array.sv",
    "rtl/lrj_dist_array.sv",
    "rtl/lrj_min_tree.sv",
    "rtl/lrj_merge.sv",
    "rtl/lrj_dist_unit.sv",
    "rtl/lrj_step_ctrl.sv",
    "rtl/lrj_jet_queue.sv",
    "rtl/lrj_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_in_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lrj_tile_tb",
    "files": [
      "model/lrj_model_pkg.sv",
      "tb/lrj_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=directed +sector=0",
      "+test=directed +sector=11",
      "+test=directed +sector=6",
      "+test=random +seed=1 +sector=3",
      "+test=random +seed=2 +sector=9",
      "+test=workload +seed=3 +sector=4",
      "+test=reset +seed=4 +sector=1",
      "+test=busy_jets +seed=5 +sector=10",
      "+test=short_reset +seed=6 +sector=7",
      "+test=distances +sector=5",
      "+test=sectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lrj_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lrj_tile/setup.tcl",
    "sdc": [
      "constraints/lrj_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
