{
    "top": "score_cluster",
    "files": [
        "build/large/src/rtl/cluster/score_cluster_pkg.sv",
        "build/large/src/rtl/cluster/cluster_control.sv",
        "build/large/src/rtl/cluster/document_lane.sv",
        "build/large/src/rtl/cluster/issue_crossbar.sv",
        "build/large/src/rtl/cluster/node_window.sv",
        "build/large/src/rtl/cluster/score_cluster.sv",
        "build/large/src/rtl/cluster/score_drain.sv",
        "build/large/src/rtl/lib/node_bank.sv",
        "build/large/src/rtl/lib/lane_memory.sv",
        "build/large/src/rtl/lib/clock_gate.sv"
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
            "build/large/src/rtl/top/broadcast_spine.sv",
            "build/large/src/rtl/top/cluster_port.sv",
            "build/large/src/rtl/top/event_counter.sv",
            "build/large/src/rtl/top/feature_dispatch.sv",
            "build/large/src/rtl/top/feature_slice.sv",
            "build/large/src/rtl/top/model_slice.sv",
            "build/large/src/rtl/top/model_store.sv",
            "build/large/src/rtl/top/register_port.sv",
            "build/large/src/rtl/top/register_slice.sv",
            "build/large/src/rtl/top/score_collector.sv",
            "build/large/src/rtl/top/score_slice.sv",
            "build/large/src/rtl/top/secded_decoder.sv",
            "build/large/src/rtl/top/secded_encoder.sv",
            "build/large/src/rtl/top/stream_fifo.sv",
            "build/large/src/rtl/top/tree_scorer.sv",
            "build/large/src/rtl/top/tree_sequencer.sv",
            "build/large/src/rtl/lib/store_memory.sv",
            "build/large/src/rtl/lib/reset_sync.sv",
            "build/large/src/tb/tree_scorer_tb.sv"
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
