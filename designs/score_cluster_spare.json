{
  "top": "score_cluster",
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
    "rtl/lib/clock_gate.sv"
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
    "sync": true
  },
  "bench": {
    "top": "tree_scorer_tb",
    "files": [
      "build/tree_scorer_score_counters/src/rtl/top/broadcast_spine.sv",
      "build/tree_scorer_score_counters/src/rtl/top/cluster_port.sv",
      "build/tree_scorer_score_counters/src/rtl/top/event_counter.sv",
      "build/tree_scorer_score_counters/src/rtl/top/feature_dispatch.sv",
      "build/tree_scorer_score_counters/src/rtl/top/feature_slice.sv",
      "build/tree_scorer_score_counters/src/rtl/top/model_slice.sv",
      "build/tree_scorer_score_counters/src/rtl/top/model_store.sv",
      "build/tree_scorer_score_counters/src/rtl/top/register_port.sv",
      "build/tree_scorer_score_counters/src/rtl/top/register_slice.sv",
      "build/tree_scorer_score_counters/src/rtl/top/score_collector.sv",
      "build/tree_scorer_score_counters/src/rtl/top/score_slice.sv",
      "build/tree_scorer_score_counters/src/rtl/top/secded_decoder.sv",
      "build/tree_scorer_score_counters/src/rtl/top/secded_encoder.sv",
      "build/tree_scorer_score_counters/src/rtl/top/stream_fifo.sv",
      "build/tree_scorer_score_counters/src/rtl/top/tree_scorer.sv",
      "build/tree_scorer_score_counters/src/rtl/top/tree_sequencer.sv",
      "build/tree_scorer_score_counters/src/rtl/lib/store_memory.sv",
      "build/tree_scorer_score_counters/src/rtl/lib/reset_sync.sv",
      "build/tree_scorer_score_counters/src/tb/tree_scorer_tb.sv"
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
    ],
    "instance": "dut.u_cluster_sw"
  },
  "spec": "doc/specification.rst",
  "model": "model/ugento.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/settings.tcl",
    "sdc": [
      "constraints/score_cluster/func.sdc"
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
