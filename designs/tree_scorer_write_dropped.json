{
  "top": "tree_scorer",
  "files": [
    "build/tree_scorer_write_dropped/src/rtl/cluster/score_cluster_pkg.sv",
    "build/tree_scorer_write_dropped/src/rtl/cluster/cluster_control.sv",
    "build/tree_scorer_write_dropped/src/rtl/cluster/document_lane.sv",
    "build/tree_scorer_write_dropped/src/rtl/cluster/issue_crossbar.sv",
    "build/tree_scorer_write_dropped/src/rtl/cluster/node_window.sv",
    "build/tree_scorer_write_dropped/src/rtl/cluster/score_cluster.sv",
    "build/tree_scorer_write_dropped/src/rtl/cluster/score_drain.sv",
    "build/tree_scorer_write_dropped/src/rtl/lib/node_bank.sv",
    "build/tree_scorer_write_dropped/src/rtl/lib/lane_memory.sv",
    "build/tree_scorer_write_dropped/src/rtl/lib/clock_gate.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/broadcast_spine.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/cluster_port.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/event_counter.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/feature_dispatch.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/feature_slice.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/model_slice.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/model_store.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/register_port.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/register_slice.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/score_collector.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/score_slice.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/secded_decoder.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/secded_encoder.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/stream_fifo.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/tree_scorer.sv",
    "build/tree_scorer_write_dropped/src/rtl/top/tree_sequencer.sv",
    "build/tree_scorer_write_dropped/src/rtl/lib/store_memory.sv",
    "build/tree_scorer_write_dropped/src/rtl/lib/reset_sync.sv"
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
      "build/tree_scorer_write_dropped/src/tb/tree_scorer_tb.sv"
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
      "+test=models",
      "+test=extremes",
      "+test=limits",
      "+test=handover",
      "+test=marks",
      "+test=banks",
      "+test=write_dropped +seed=1"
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
