Ugento-TS design review
=======================

The architecture was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across the boundary and the corners, the clock and power plans, and the
design's own hazards. A second review worked the acceptance rules, the
broadcast, the error marks and the port timing through further cases. Each
finding gives its failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
A run marked planned does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - In shift mode a 0 shifted into the reset synchronizer's second flop
       clears every top control flop and the four cluster reset copies in
       mid-shift. A registered ``scan_en`` in the cluster is itself a scan
       flop and switches every chain between shift and capture. SRAM
       enables driven from chain data make random accesses and trip the
       wrappers' collision assertion.
     - The synchronizer's flops stay out of the chains and every other flop
       has a synchronous reset. ``scan_en``, ``scan_in`` and ``scan_out``
       are not registered at the cluster, and ``scan_en`` reaches flops and
       clock gates through a buffer tree. Each wrapper holds its SRAM
       enables low while ``scan_en`` is high, and asserts only in
       functional mode.
     - the scan shift simulation through every chain, on the placed and the
       routed netlists of both levels, with a check that no SRAM enable
       rises (planned)
   * - R2
     - medium
     - Job 1 of 128 documents runs with model A, then model B and job 2
       follow. Documents 64 to 127 are loaded but not scored when pass 1
       ends, B loads in the gap, and pass 2 scores them with B, unmarked.
       With pass start given priority instead, B is refused at every pass
       boundary while job 2 keeps the batches full. A job that fills whole
       passes without its end also leaves no document held, so B could
       still load inside it.
     - A model's first beat waits until no job is open, no document is held
       and no broadcast is in progress. While a model beat waits, no
       document that starts a job is accepted.
     - ``+test=model_switch``: job, model, job back to back with the score
       stream stalled at the boundary, every score checked against its
       job's model (planned)
   * - R3
     - medium
     - ``BASE_SCORE`` = 0x7FFF0000 plus three leaves of +32,767 passes
       2^31 - 1 and wraps in the RTL but not in a model with unbounded
       integers.
     - Cluster scores start at 0, the collector adds ``BASE_SCORE``, and
       every sum wraps modulo 2^32 in the RTL and the reference model.
     - ``+test=base_score``: ``BASE_SCORE`` near 2^31 - 1 and near -2^31
       with maximal leaves (planned)
   * - R4
     - medium
     - The west column stacks 6 + 123 + 24 + 123 = 276 um against a die
       272 um high.
     - The die is about 330 x 286 um.
     - the floorplan check in CI: outline, channel widths and pin sides
       (planned)
   * - R5
     - medium
     - At 17 M documents/s the 32-bit tag wraps after about 250 s, and
       "ascending tag order" fails when tag 0 follows 0xFFFFFFFF.
     - Tags are arrival numbers modulo 2^32, scores leave in arrival order,
       and ``NEXT_TAG`` sets the next tag while idle.
     - ``+test=tag_wrap``: starts near 2^32 and crosses the wrap (planned)
   * - R6
     - medium
     - Seven records at six cycles are 42 cycles, the second half trails by
       1 to 3, conflicts at levels 3 to 6 add about 5, and the slowest of
       the 64 documents sets each tree. That gives 50 to 54 cycles against
       an effective 54.4 after the pass gap, with no model behind the
       56-cycle target.
     - The cycle-level throughput model runs before the RTL and must show
       52 cycles or fewer at ``LANES = 8``. Tree 0 of the next pass is
       broadcast during the drain.
     - the throughput model's run record, and ``+test=workload`` with
       ``FIGURE tree_cycles`` against the locked goal of 56 (planned)
   * - R7
     - medium
     - The trunk from the south-west corner to the farthest cluster pin is
       427 to 440 um, and with RVT buffers it takes about 300 ps, all of the
       top's share of the 595 ps limit.
     - The trunk runs on M6 and M7 under a double-width, double-spacing
       rule with LVT clock buffers.
     - the insertion-delay check on the routed top, flat, in all four
       copies (planned)
   * - R8
     - none
     - The locked cell counts of 48,000 and 28,000 are twice the planned
       24,000 and 14,000, so the size check would pass a netlist that no
       longer fits the outline.
     - No change. The locked value is a ceiling at twice the estimate,
       because synthesis settings alone move the count by half. The
       outline comes from the first synthesis's area at 53%, and ``LANES``
       is set within 6 to 10 to come nearest 24,000 cells.
     - the cell count at first synthesis, recorded with the ``LANES``
       choice (planned)

These were worked through and found to hold: the record mapping and the
32-cycle tree load, the slot release round trip, lane memory addressing and
port widths at 6 to 10 lanes, the feature stream rate, the six loop stages
at the slow corner, the 550 ps cluster port split in all four contexts,
cluster area and aspect, macro orientation against the M4 supply pins, pin
counts on the cluster edge and in the west band, and the IR-drop split.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A model load pauses between beats with ``s_model_tvalid`` low. No
       model beat waits, so a new job's first document is accepted while
       half the store is rewritten. A document is then held, the rest of
       the model is refused, and the block deadlocks. A model's first beat
       and a job's first document that arrive together in an idle block
       lead to the same state.
     - A document that starts a job is accepted only when a complete model
       is loaded, no load is in progress, no model beat waits, and the pass
       holding the previous job's last document has started. Where a
       model's first beat and a first document meet, the model goes first.
       A document beat taken in the same cycle is kept in the feature input
       register and dispatched after the load.
     - ``+test=model_switch``: a model with pauses between beats while
       documents wait, and a model and a first document raised in the same
       cycle in an idle block (planned)
   * - S2
     - high
     - With the top's port registers balanced against the cluster
       registers at about 430 ps, ``reg_rdata`` reaches its pin about
       520 ps after the ``core_clk`` port edge. A receiver clocked at that
       edge with the 550 ps output delay needs it by 420 ps. Sign-off
       counts from the mean arrival at the port registers and passes it.
     - The port delays are met counted from the mean arrival and from the
       port edge. The port registers are clocked at most 330 ps after the
       port edge, and the clock plan holds the total insertion near 430 ps
       (trunk about 200 ps, cluster about 230 ps). Input hold is counted
       from the mean arrival, and the integration notes state the sender's
       hold time.
     - the port-edge timing check and the insertion-delay check after clock
       tree synthesis and on the routed top (planned)
   * - S3
     - high
     - Tree 0 of model A is prefetched into slot 0 during the last drain,
       then model B loads, and the first pass under B scores with A's tree
       0, unmarked. After a one-document pass with an odd tree count, the
       drain ends while tree 0 is still being broadcast, and a model beat
       then takes the single store port in mid-tree. A cluster that sat out
       a pass keeps slot 1 marked complete, and when tree 0 of the next
       pass is a single leaf it starts tree 1 from the stale slot before
       the new tree 1 arrives.
     - A load waits until no broadcast is in progress and no document is
       held. On a model's first beat the sequencer forgets the prefetched
       tree 0, and after the load it broadcasts tree 0 again. No pass starts
       until that broadcast is complete. Clusters mark a slot empty on a
       group-0 beat and complete on ``bc_last``, and mark slot 1 empty on
       every pass start. Tree 1 is broadcast only after the pass start.
     - ``+test=model_switch``: a model between passes with tree 0
       prefetched, and ``+test=limits``: a single-leaf tree 0 after a pass
       that a cluster sat out (planned)
   * - S4
     - medium
     - Cluster 0 finishes its last tree and its scores start to leave. A
       walk in cluster 3 is then ended by the step bound, so cluster 0's
       scores of that pass leave unmarked. A double-bit error in tree 0
       prefetched during a drain marks the pass being drained instead of
       the pass that uses the tree.
     - Each cluster reports its step-bound flag on ``sc_error`` with
       ``st_pass_done``, and the collector sends no score of a pass until
       every joined cluster has reported. A double-bit error marks the pass
       that uses the tree, and the prefetched tree 0 belongs to the next
       pass.
     - ``+test=limits``: a cycle of child links reached only by documents
       of cluster 3, and ``+test=ecc``: a double-bit error injected into
       tree 0 of the next pass (planned)
   * - S5
     - high
     - Job 1 ends at document 5 of cluster 1 while the previous pass drains
       into a stalled score stream. Job 2 fills cluster 1 from document 6,
       the pass holds both jobs, and a step-bound walk in job 2 marks scores
       of job 1. After a pass of clusters 0 and 1, a fill that goes on at
       cluster 2 puts later documents behind cluster 0 in drain order, and
       the tags leave out of order.
     - After a job's last document no document is accepted until the pass
       that contains it has started. Every fill and every score drain
       starts at cluster 0.
     - ``+test=backpressure``: a job that ends mid-batch with the score
       stream stalled, and ``+test=workload``: tag order over full passes
       (planned)
