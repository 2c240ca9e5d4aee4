{
  "top": "tree_scorer",
  "files": [
    "rtl/cluster/score_cluster_pkg.sv",
    "rtl/cluster/cluster_control.sv",
    "rtl/cluster/document_lane.sv",
    "rtl/cluster/issue_crossbar.sv",
    "rtl/cluster/node_window.sv",
    "rtl/cluster/score_cluster.sv",
    "rtl/cluster/score_drain.sv",
    "rtl/lib/node_bank.sv",
    "rtl/lib/lane_memory.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/top/broadcast_spine.sv",
    "rtl/top/cluster_port.sv",
    "rtl/top/feature_dispatch.sv",
    "rtl/top/feature_slice.sv",
    "rtl/top/model_slice.sv",
    "rtl/top/model_store.sv",
    "rtl/top/register_port.sv",
    "rtl/top/register_slice.sv",
    "rtl/top/score_collector.sv",
    "rtl/top/score_slice.sv",
    "rtl/top/secded_decoder.sv",
    "rtl/top/secded_encoder.sv",
    "rtl/top/stream_fifo.sv",
    "rtl/top/tree_scorer.sv",
    "rtl/top/tree_sequencer.sv",
    "rtl/lib/store_memory.sv",
    "rtl/lib/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tree_scorer_tb",
    "files": [
      "tb/tree_scorer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=ecc",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=models",
      "+test=extremes",
      "+test=limits",
      "+test=handover",
      "+test=marks",
      "+test=banks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ugento.py",
  "macros": [
    "score_cluster",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/tree_scorer/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tree_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
