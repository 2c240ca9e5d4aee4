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
adder for each of its four documents, a 64-bit feature word with an 8-bit
select, and a few small state registers, while the node window and lane
memories hold the bulk of the state.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - planned
     - locked ceiling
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
