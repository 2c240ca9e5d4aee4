Size at first synthesis and the choice of LANES
===============================================

The cluster was synthesized at SS with the functional constraints, registers
kept by name and polarity, and the SLVT cells barred (``make cluster-synth``,
``make top-synth``). Counts are standard cells, macros apart, before scan.

.. list-table::
   :header-rows: 1

   * - LANES
     - cluster cells
     - cluster registers
     - note
   * - 6
     - 6,362
     -
     - cluster RTL alone, without the port budgets
   * - 8
     - 8,327 (8,598 with the port budgets)
     - 2,134
     - first full synthesis
   * - 10
     - 10,589
     - 2,561
     - chosen

A cluster grows by about 1,000 cells a lane, so no setting in the allowed
range of 6 to 10 reaches the planned 24,000. LANES = 10 comes nearest and is
the default of ``score_cluster``. Nothing was added to reach a size. The plan
overestimated the cluster because a lane's loop needs only one 32-bit score
adder for its two active documents, a 64-bit feature word with an 8-bit
select, and a few small state registers, while the node window and lane
memories hold the bulk of the state.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - planned
     - locked count (the size check allows 1.5 times)
   * - ``score_cluster`` (LANES = 10)
     - 10,589 (14 macros)
     - 24,000
     - 48,000
   * - ``tree_scorer`` own logic
     - 14,699 (4 memories, 4 clusters)
     - 14,000
     - 28,000
   * - all levels (4 clusters and the top)
     - 57,055 and 60 macros
     - 110,000
     -

At 10 lanes a cluster holds 10 lane memories and 4 node banks, so the block
has 4 x 14 + 4 = 60 memories, against 52 at the planned 8 lanes.

The throughput model gives 49.70 cycles per tree at 10 lanes (47.64 at 6,
48.71 at 8), and the testbench's workload run measures 50.23, both inside the
52 of the model's target and the 56 of the specification.

Placement of both levels
------------------------

Both levels were taken through detailed placement with ideal clocks, 5%
derates and 30 ps setup uncertainty at SS (``make cluster-abstract top``).

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - utilization
     - func WNS
     - func TNS
     - shift WNS
     - hold WNS (ideal)
   * - ``score_cluster``
     - 12,681 and 3,704 taps
     - 57.2%
     - +68.9 ps
     - 0
     - +9,068.9 ps
     - +19.5 ps
   * - ``tree_scorer``
     - see runs/top_trial.rst
     -
     - +5.8 ps
     - 0
     - +699.3 ps
     - -6.6 ps

The cluster core is 91.584 x 109.920 um (height to width 1.20) and its die
93.744 x 112.080 um, from (1,573.7 + 3,669.2) um2 / 0.53 before snapping to
the macro grid. The worst cluster path runs from a lane's ``step_doc``
register through the 32-bit score adder into ``doc_score``. The top's worst
func paths are the score collector's credit logic towards the four clusters'
``sc_ready`` registers. The hold misses at the top are read with ideal clocks
and are left to repair after the clock tree.

Top-level fixes at placement
----------------------------

The trial top missed by up to 104 ps on ports. Three changes followed, each
read from the worst paths of the run before it:

.. list-table::
   :header-rows: 1

   * - change
     - worst func path before
     - func WNS / TNS after
   * - scan ports held to 100 ps outside in functional mode
     - cluster ``scan_out`` through the spine to ``scan_out[15:0]``, -104 ps
     - -50.1 / -72.4 ps (with the next change)
   * - a reset synchronizer for the score stream's valid at the south edge
     - the one synchronizer gating ``reg_ack`` (-11 ps) and ``s_model_tready`` (-2 ps)
     - as above; then ``rdata_q`` cleared from the same synchronizer, -50.1 ps
   * - a synchronizer for the west edge's outputs
     - ``rdata_q`` cleared from the shared synchronizer, -50.1 ps
     - -90.1 / -1,064.7 ps: the register slice writing ``ECC_INJECT`` across the die
   * - the register port registers each request once more (acknowledge 4 cycles after the request)
     - ``u_register_slice.word`` to ``u_register_port.inject_q``, -90.1 ps
     - +5.8 ps / 0 (with the LANES 10 cluster views)

Cells by unit at LANES = 10
---------------------------

The flow synthesizes each level flat. For counts by unit, each level was
synthesized again from the same RTL, constraints and settings with the
modules below its top kept (``make size-units``). The cluster's layout and
views were held as they stood, and the run used CPUs 12 to 14 with three
threads::

   taskset -c 12-14 make -o cluster-abstract size-units CLUSTER_CPUS=12-14 TOP_CPUS=12-14 THREADS=3 TOP_THREADS=3

The reports are in ``build/size_units``. Counts are standard cells before
scan, with the memories and the four clusters apart, and each share is taken
of the level's total with the units kept.

.. list-table:: ``score_cluster``
   :header-rows: 1

   * - unit
     - cells
     - flops
     - share
   * - lanes, ``document_lane`` (10)
     - 7,827
     - 1,980
     - 70.1%
   * - crossbar, ``issue_crossbar``
     - 1,792
     - 130
     - 16.1%
   * - drain, ``score_drain``
     - 556
     - 49
     - 5.0%
   * - pin registers in ``score_cluster``
     - 459
     - 221
     - 4.1%
   * - control, ``cluster_control``
     - 264
     - 53
     - 2.4%
   * - node window, ``node_window``
     - 262
     - 128
     - 2.3%
   * - broadcast clock gate, ``clock_gate``
     - 1
     - 0
     - 0.0%
   * - total with the units kept
     - 11,161
     - 2,561
     - 100%
   * - flat synthesis
     - 10,583
     - 2,561
     -

.. list-table:: ``tree_scorer``
   :header-rows: 1

   * - unit
     - cells
     - flops
     - share
   * - score collector, ``score_collector``
     - 3,952
     - 1,269
     - 24.3%
   * - model store, ``model_store``
     - 3,247
     - 809
     - 20.0%
   * - cluster ports, ``cluster_port`` (4)
     - 2,136
     - 1,052
     - 13.1%
   * - model slice, ``model_slice``
     - 1,889
     - 724
     - 11.6%
   * - feature slice, ``feature_slice``
     - 1,662
     - 664
     - 10.2%
   * - register port, ``register_port``
     - 1,003
     - 225
     - 6.2%
   * - feature dispatch, ``feature_dispatch``
     - 834
     - 243
     - 5.1%
   * - sequencer, ``tree_sequencer``
     - 490
     - 88
     - 3.0%
   * - broadcast spine, ``broadcast_spine``
     - 411
     - 136
     - 2.5%
   * - score slice, ``score_slice``
     - 410
     - 135
     - 2.5%
   * - register slice, ``register_slice``
     - 189
     - 77
     - 1.2%
   * - wake counter and reset register in ``tree_scorer``
     - 25
     - 5
     - 0.2%
   * - reset synchronizers, ``reset_sync`` (6)
     - 24
     - 12
     - 0.1%
   * - total with the units kept
     - 16,272
     - 5,439
     - 100%
   * - flat synthesis
     - 16,373
     - 5,439
     -

A lane takes 776 to 792 cells and 198 flops. With the units kept the cluster
counts 578 cells (5.5%) more than its flat synthesis and the top 101 cells
(0.6%) fewer, with the same flops at both levels. Logic is not shared or
optimized across a kept border, so these counts give each unit's own size,
and the flat counts remain the level figures. The netlists with the units
kept serve for counting only and were not checked for equivalence.

The flat top rose from 14,699 cells at first synthesis to 16,373. The top RTL
as it stood before commit ``8eaf952`` was synthesized again the same way,
flat and with its units kept (``build/size_units/before``), and gives 14,696
cells flat today:

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells now
     - flops before
     - flops now
   * - ``score_collector``
     - 2,306
     - 3,952
     - 718
     - 1,269
   * - ``cluster_port`` (4)
     - 2,096
     - 2,136
     - 1,032
     - 1,052
   * - ``reset_sync``
     - 12 (3)
     - 24 (6)
     - 6
     - 12
   * - other units and the top's own logic
     - 10,164
     - 10,160
     - 3,106
     - 3,106
   * - total with the units kept
     - 14,578
     - 16,272
     - 4,862
     - 5,439
   * - flat synthesis
     - 14,696
     - 16,373
     - 4,862
     - 5,439

Nearly all of the growth is in the score collector. Its 16-entry queue now
carries each score's 32-bit tag beside the score, 66 bits an entry against 34,
and the tag is summed with the document number before the score enters the
queue. That adds 512 flops in the queue and 39 in the tag path.

Against the plan, the cluster is at 10,583 cells, 44% of the estimated
24,000, and the top at 16,373, 17% above the estimated 14,000 and well inside
its locked count of 28,000. The four clusters and the top add up to 58,705 cells
and 60 memories, against an estimate of 110,000 cells. The lanes make up 70%
of the cluster at about 780 cells each, which with their share of the
crossbar and the drain is the 1,000 cells a lane seen at first synthesis. A
lane holds two 32-bit score accumulators on one adder, the node and step
registers of its two documents, a 64-bit feature word with its byte select
and the compare, while its lane memory and the node banks, which hold most of
the state, are macros. To reach 24,000 cells at 8 lanes, every lane would
have to be more than three times its size.
