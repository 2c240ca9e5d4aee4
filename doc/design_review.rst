Ugento-TS design review
=======================

Each finding below gives a failing case worked through the plan, its
severity, the fix in the design, and the test or run that covers it with its
result. The first review worked area and pin counts against the floorplan,
timing budgets across the boundary and the corners, the clock and power
plans, and the design's own hazards. The second worked the acceptance rules,
the broadcast, the error marks and the port timing. Testbench runs are named
by their ``+test`` argument, and every one of them passed in both sign-off
runs of release 1.0 (runs/release.rst), on the RTL and on the netlists.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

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
     - The synchronizers' flops stay out of the chains and every other flop
       has a synchronous reset. ``scan_en``, ``scan_in`` and ``scan_out``
       are not registered at either level, and ``scan_en`` reaches flops and
       clock gates through a buffer tree. Each wrapper holds its SRAM
       enables low while ``scan_en`` is high, and asserts only in
       functional mode.
     - ``make scan-sim``: every chain of the placed and routed netlists of
       both levels shifts at its traced length, and no SRAM enable rises.
       Passed. ``make scan-sim-bad`` fails on a cut chain and on a live
       enable (runs/scan_and_reset_sim.rst).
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
       and no broadcast is in progress or scheduled. While a model beat
       waits, no document that starts a job is accepted.
     - ``+test=models``: job, model, job twice, with the score stream
       stalled and at the job boundary, every score checked against the
       walk of its job's model. Passed.
   * - R3
     - medium
     - ``BASE_SCORE`` = 0x7FFF0000 plus three leaves of +32,767 passes
       2^31 - 1 and wraps in the RTL but not in a model with unbounded
       integers.
     - Cluster scores start at 0, the collector adds ``BASE_SCORE``, and
       every sum wraps modulo 2^32 in the RTL and the reference model.
     - ``+test=extremes``: ``BASE_SCORE`` of 0x7FFFFF00, 0xFFFFFFF0,
       0x80000100 and 0x7FFFFFFF with leaves at both ends of the signed
       range. Passed.
   * - R4
     - medium
     - The west column stacks 6 + 123 + 24 + 123 = 276 um against a die
       272 um high.
     - The die height is derived from the west column with 10 um of margin,
       and the die is 313.47 x 264.06 um for the cluster as built.
     - ``make floorplan-check`` passed all 58 items on both placed levels,
       and the layout check of ``make checks`` found every copy equal to the
       routed cluster die and the plain channels at 5.952 um and 10.224 um
       (runs/release.rst).
   * - R5
     - medium
     - At 17 M documents/s the 32-bit tag wraps after about 250 s, and
       "ascending tag order" fails when tag 0 follows 0xFFFFFFFF.
     - Tags are arrival numbers modulo 2^32, scores leave in arrival order,
       and ``NEXT_TAG`` sets the next tag while idle.
     - ``+test=extremes``: ``NEXT_TAG`` at 0xFFFFFFF8 and 0xFFFFFFFF, with
       jobs across the wrap. Passed.
   * - R6
     - medium
     - Seven records at six cycles are 42 cycles, the second half trails by
       1 to 3, conflicts at levels 3 to 6 add about 5, and the slowest of
       the documents sets each tree. That gives 50 to 54 cycles against
       an effective 54.4 after the pass gap, with no model behind the
       56-cycle target.
     - The cycle-level throughput model fixed the bank mapping, the issue
       phases and the priority before the RTL. Tree 0 of the next pass is
       broadcast during the drain.
     - The throughput model gives 48.71 cycles at 8 lanes and 49.70 at 10
       (runs/model_throughput.rst). ``+test=workload`` prints
       ``FIGURE tree_cycles 50.32`` against the locked goal of 56
       (runs/release.rst).
   * - R7
     - medium
     - The trunk from the south-west corner to the farthest cluster pin is
       427 to 440 um, and with RVT buffers it takes about 300 ps, all of the
       top's share of the 595 ps limit.
     - The trunk is two LVT ``BUFx16f`` buffers, at the pin and at the
       spine's foot, and a wire north to the die centre, where a ``BUFx24``
       drives a hand-built star to the cluster pins and a ``BUFx16f`` root
       the top's registers, on M6 and M7 at 0.16 um width and 0.144 um
       spacing.
     - ``make clock-check`` on the final layouts: the latest clock pin
       arrives at 387.1 ps at SS against 595 ps, and the cluster pins at
       216.8 to 222.8 ps against their budget of 240 ps, read at the pin
       (runs/clock_plan.rst). Pass.
   * - R8
     - none
     - The locked cell counts of 48,000 and 28,000 are twice the planned
       24,000 and 14,000, so the size check would pass a netlist that no
       longer fits the outline.
     - No change. The locked value is twice the estimate, and the size
       check allows half as much again (72,000 and 42,000), because
       synthesis settings alone move the count by half. The
       outline comes from the first synthesis's area at 53%, and ``LANES``
       is set within 6 to 10 to come nearest 24,000 cells.
     - The first synthesis gave 8,327 cells at 8 lanes and 10,589 at 10, so
       ``LANES`` is 10 and the outline was derived from that netlist
       (runs/size.rst). Release 1.0 has 10,583 and 16,373 cells.

These were worked through and found to hold: the record mapping and the
32-cycle tree load, lane memory addressing and port widths at 6 to 10 lanes,
the feature stream rate, the six loop stages at the slow corner, the 550 ps
cluster port split in all four contexts, cluster area and aspect, macro
orientation against the M4 supply pins, pin counts on the cluster edge and
in the west band, and the IR-drop split. As built, the slot of tree ``t+2``
is complete 44 cycles after the release of tree ``t``, two more than the
42 that the review allowed. This can delay only a tree that a cluster scores
with almost no bank conflicts (specification, Broadcast).

Second review
-------------

The directed cases for S1, S3, S4 and S5 are in the testbench's
``handover``, ``marks`` and ``banks`` runs, and all pass on the frozen RTL
(runs/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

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
       is loaded, no load is in progress, the registered
       ``s_model_tvalid`` is low, and the pass holding the previous job's
       last document has started. The sequencer never offers ready to a
       model's first beat and to a possible job start in the same cycle,
       and where both begin to wait in the same cycle the model goes first.
     - ``+test=handover``: a job's first document after reset before any
       model beat, and in a load paused after beat 10 for 2, 5 and 8
       cycles. The document waits through the load, its first beat is
       taken 4 cycles after the model's last, and it is scored with that
       model. ``+test=models`` covers a model and a first document raised
       together in an idle block. Pass.
   * - S2
     - high
     - With the top's port registers balanced against the cluster
       registers at about 430 ps, ``reg_rdata`` reaches its pin about
       520 ps after the ``core_clk`` port edge. A receiver clocked at that
       edge with the 550 ps output delay needs it by 420 ps. Sign-off
       counts from the mean arrival at the port registers and passes it.
     - Outputs are timed from the port edge, as the locked limits now
       state, and output hold from the same edge. Each output leaves from an
       LVT register at its pin, gated only by a reset synchronizer of its
       own. The register port's output registers are clocked about 75 ps
       ahead of the other top registers, and the clock plan steps the other
       groups from them to the clusters within the skew limit. Input hold is
       counted from the mean arrival, and the interface manual states the
       sender's hold window.
     - Sign-off of the top: every output meets from the port edge in
       ``func`` (``reg_ack`` +6.8 ps at SS, the least) and in ``shift``.
       ``make clock-check``: register port clock to pin 143.9 ps against
       150 ps, its registers at 225.7 to 262.0 ps against 270 ps, skew
       88.8 ps (runs/clock_plan.rst). Pass.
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
     - A load waits until no broadcast is in progress or scheduled and no
       document is held. On a model's first beat the sequencer forgets the
       prefetched tree 0, and after the load it broadcasts tree 0 again. No
       pass starts until that broadcast is complete. Clusters mark a slot
       empty on a group-0 beat and complete on ``bc_last``, and mark slot 1
       empty on every pass start. Tree 1 is broadcast only after the pass
       start.
     - ``+test=handover``: model A of one, two and three trees, a
       one-document job, then model B as soon as the block allows and a job
       under B, six rounds, three with the score stream held. Every score
       under B equals B's walk. Pass. The single-leaf tree 0 after a pass
       that a cluster sat out has no directed case.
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
     - ``+test=marks``: one document of cluster 3, then of clusters 2, 1
       and 0, meets a cycle of child links in the last tree of the middle
       of three passes. All 80 scores of that pass are marked, the
       neighbouring passes are not, and ``BOUND_COUNT`` is 1. A double-bit
       error in tree 0 marks all 240 scores of the faulty model's passes and
       none under the clean models before and after. Pass. That the pass
       running while a faulty tree 0 is prefetched stays unmarked cannot be
       shown at the ports, because the stored error repeats on every
       broadcast of tree 0.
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
     - ``+test=handover``: job J ends with 5 documents in cluster 0's
       loading batch while a pass runs and job K follows at once, once
       plain and once with 40% stalls. Every score is right, tags leave in
       arrival order and ``m_score_tlast`` is on J's last document only.
       Pass.

Clock plan review
-----------------

The clock plan for pin timing, with its budget by segment, was reviewed in
the same way, from the requirements and the plan alone. The cases worked were the arrival at each sink
class, the port paths in and out at SS and FF, hold at FF across the
cluster boundary and between the early and late groups, and the budget
rows. Every data-exchanging pair of groups came within the skew limit, and
the output limits of 420, 470, 520 and 570 ps were confirmed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The plan held two sets of clock figures. The earlier sections still
       gave a 90 ps path from clock to pin, 330 ps for every port register
       and the rule as open. With 330 ps and the measured 140 ps path,
       ``reg_ack`` reaches its pin at 1.05 x 470 = 493.5 ps against 420.
     - The Top ports, Insertion delay and Open items sections were
       rewritten from the clock budget, with one table of the output limits
       by interface.
     - The specification as it stands. Sign-off of the top times every
       output from the port edge. Pass.
   * - C2
     - high
     - The 140 ps from clock to pin was not shown. The first flat run had
       measured 233 ps (``reg_rdata[3]``) and 376 ps (``s_model_tready``),
       which would miss by 86.6 and 178.8 ps.
     - Every output register is moved to its pin and made LVT, with an LVT
       port buffer, and the one gate is fed by a synchronizer of its own
       instead of a high-fanout reset. The clock check measures the path of
       every output and bounds the register port's at 150 ps.
     - ``make clock-check``: register port 143.9 ps at SS, 101.9 ps at TT
       (runs/clock_plan.rst). Pass.
   * - C3
     - medium
     - The 270 ps bound did not follow: 420 - 140 = 280 without derates
       and 260 with them, so a register at 270 ps could miss by 10.5 ps.
     - The clock check reads late-derated arrivals and derated paths, so
       the two bounds of 270 ps and 150 ps add to the 420 ps directly.
     - ``make clock-check``: 262.0 ps and 143.9 ps, ``reg_ack`` at its pin
       with 14.2 ps to spare flat. Pass.
   * - C4
     - medium
     - The budget rows did not close: the old limits of 300 ps to the pin
       and 415 ps allowed by the 595 ps limit would put the cluster
       registers beyond what the chain of leads from 260 ps can reach.
     - The rows are 240 ps to the cluster pin and 180 ps inside, 420 ps in
       all, and the old limits are gone.
     - ``make clock-check``: 222.8 ps and 165.5 ps at most, 387.1 ps to the
       latest pin. Pass.
   * - C5
     - medium
     - Input hold counts from the mean arrival, and the interface manual
       gave no hold window, so a sender that changes its data at the port
       edge fails hold by about 190 ps at FF.
     - The interface manual gives the input hold window (360 ps at SS and
       230 ps at FF after the port edge), from the input registers' latest
       clock.
     - ``make clock-check``: input port registers at most 348.1 ps at SS
       and 216.2 ps at FF. Pass.
   * - C6
     - medium
     - Read as the spread of arrival over every clock pin, 387.1 - 225.7 =
       161.4 ps exceeds 100 ps.
     - No change. The specification defines skew between the launching and
       capturing pins of each timed path, flat, in every copy, as the
       requirements' budget across both levels is used.
     - ``make clock-check`` gives the per-path skew. Not applicable to the
       spread.
   * - C7
     - low
     - The pair rule's derate figure was mislabelled and the leads were
       said to step by 35 to 40 ps.
     - The clock budget now gives the steps as they are.
     - The specification. Pass.
   * - C8
     - low
     - In ``shift`` a chain link from a late register to an early one
       gives about 112 ps of skew, and the reverse link needs hold repair.
     - The skew limit is checked in ``func``, where data moves. In
       ``shift`` every chain link is timed for hold, flat, at FF.
     - ``make checks``: flat hold in ``shift`` at FF +14.9 ps. Pass.
   * - C9
     - low
     - "Clocked apart" and the leads had no definition or reference.
     - Registers clocked apart are those listed in the top's sign-off
       configuration; they leave only sign-off's rule that port registers
       sit near the mean, and stay in every skew figure. The specification
       gives each group's lead and the measured arrivals.
     - ``make clock-check`` gives skew with and without them. Pass.
   * - C10
     - low
     - The outline was given as 313.49 x 264.16 um in one place and
       313.47 x 264.06 um in another, and the strips of about 14.8 um above NE and
       below SE could be read as channels over 12 um.
     - One outline, 313.47 x 264.06 um. The strips are the die's edge, not
       channels between blocks.
     - ``make floorplan-check`` on the placed top. Pass.

Review of the score counters ECO
--------------------------------

The plan of release 1.1, the score stream counters added by an ECO on the
routed top, was reviewed from the requirements, the specification and the
interface manual alone. The cases worked were a write in the cycle of a
transfer and of a stall, saturation, a reset in mid-count, a read during a
long stall, the added read multiplexer input on the paths into the register
port's early-clocked output registers beside the +6.8 ps of ``reg_ack``,
the new clock sinks against the 100 ps skew limit, and the new registers on
the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The plan said the counter steps in 16-bit halves "like the other wide
       counters", and the only one whose halves the specification describes
       settles its upper half a cycle late. Built so, a read with
       ``reg_req`` in cycle c of a counter at 0x0000FFFF, with a transfer in
       c + 1, returns 0x00000000 against the manual's 0x00010000, and the
       carry flops make 67 new registers, not 65.
     - The counter carries into every nibble in the same cycle, from the
       nibbles below it that are all ones, and detects its top on all 32
       bits. The specification says so. 65 registers.
     - ECO bench counter runs; ``equiv`` and ``rtl`` in the ECO's sign-off.
   * - E2
     - medium
     - ``ack_D`` feeds all 32 AO21s, not one pin, about 20 fF, which slows
       setup into ``ack_q`` and ``rdata_q`` by 26 to 51 ps at SS.
     - Design repair buffers ``ack_D`` in the ECO stage, so ``ack_q`` keeps
       a light D net.
     - ECO sign-off ``slack``; setup into ``rdata_q`` and ``ack_q`` in
       runs/eco_score_counters.rst.
   * - E3
     - medium
     - 16 new sinks on a ``feed`` leaf add about 15 fF and move the leaf 5
       to 17 ps at SS, against 11.2 ps of skew margin.
     - New registers take only leaves driven by BUFx12f or BUFx16f with
       room, and the counters all take the group's earliest leaf, beside
       them in the west band, so their clock wires stay short.
     - ``make eco-checks``: skew at SS 88.8 ps with and 84.1 ps without the
       registers clocked apart, as in release 1.0; sign-off ``clocks``.
   * - E4
     - low
     - Every scan flop of the kit has QN only, so an AO22 on the counter
       outputs reads ``~count`` and the equivalence check fails.
     - The word decodes are built inverted from QN, and one OAI22 per bit
       on the counters' QN pins forms the term.
     - ``equiv`` and ``rtl`` in the ECO's sign-off.
   * - E5
     - low
     - "Start at the centre of the pins it connects" places no counter
       flop, because its pins go to new cells, and the register port's
       place was not given.
     - The counters start at the median place of the write data registers
       in the west band, ``stalled`` at ``sent``, and the placer spreads the
       new cells among the locked start cells.
     - ``frozen`` in the ECO's sign-off (no start cell moved);
       runs/eco_score_counters.rst.
   * - E6
     - low
     - The manual's order table said counters read "as of that cycle",
       while the new paragraph gives events up to the cycle after
       ``reg_req``. A stall in cycles c and c + 1 reads 100 or 101 by the
       table and 102 by the paragraph.
     - The table row refers to the paragraph for the two counters, and
       leaves the point free for the others.
     - ECO bench: reads during a long stall.
   * - E7
     - low
     - "Word 0x00C" read as a byte address is ``CONTROL``, so a patch or test
       so written loads ``SCORE_COUNT`` on every flush.
     - The specification gives byte addresses 0x030 and 0x034 with their
       words.
     - ECO bench: counters at 0x030 and 0x034 beside flushes.
   * - B1
     - medium
     - Found by the release bench's new flush run, not by the review. A job
       of one full pass, the score stream stalled with three scores left,
       then a flush: the job's last score (tag 0x201) was still queued
       behind the held tag 0x200, yet it left without ``m_score_tlast``,
       against the interface manual. Release 1.0 fixed a score's
       ``m_score_tlast`` as the collector took it from the cluster.
     - In release 1.1 each score carries a final-score flag, and the score
       slice marks the job's last score as it loads into the output
       register. A score already presented keeps its flags, as AXI4-Stream
       requires, and the manual says so.
     - The flush run in the release bench (score already left) passes on
       both releases; the held-score cases in the ECO bench fail on release
       1.0 and pass on 1.1.

These were worked and found to hold: the write against a transfer or a
stall, saturation with a same-cycle carry, a reset at both edges (nothing
counted twice, the first read after it returns 0), setup from the counters
into ``rdata_q``, the ``reg_ack`` output path, hold on the new paths,
insertion, the chains' balance and inversion, the register map, the idle
rule of other registers, size, X after reset and the reset domains.

Review of the compact derivative
--------------------------------

The plan of release 1.2 was reviewed twice. The first review, from the
requirements and the plan's first figures, found C1 to C5 before the layout.
The second, by a reviewer who had no part in the plan and read only the
requirements, the derivative's section of the specification and the
release's records, worked the outline arithmetic, the pad plan, the clock
plan and the cluster port budgets through it, after the first routed
layouts. Both levels' sign-off runs and checks named below are those of the
release run (runs/compact.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The die-area goals of the first plan (8,400 and 70,000 um2) were not
       those of the locked limits (8,100 and 68,000 um2).
     - The goals were derived again from C2 and C3 and stand at 9,200 and
       74,000 um2 in the plan and in both locked files.
     - The goals check of both derivative sign-off runs: 9,140.2 and
       72,730 um2.
   * - C2
     - high
     - A square core of 89.8 um from a 65% start, with the release's
       2.16 um halos and 8.64 um channels at 40%, leaves about 2,107 um2 of
       rows for 1,999.8 um2 of routed cells, 95 to 104% full, where the
       release routed at 61%.
     - The cluster is sized from its rows. Halos of 1.08 um, channels of
       6.48 um at 50%, lanes packed from the west edge and banks stacked by
       the port edge lose 1,084 um2 instead of 2,615, and the placed and
       globally routed trial came first.
     - The trial: 3,900.9 um2 of rows at 49.0%, no overflow, setup
       +82.0 ps; the cluster's routed sign-off.
   * - C3
     - high
     - Three tiers of memories need a core 97.4 um high, so a cluster of
       8,100 um2 is 81.4 x 99.5 um and its top 69,030 um2, over the first
       goal.
     - With the goals of C2 the plan compares the release shape (about
       75,400 um2), a square (about 73,700) and a wider cluster, and reads
       the near-square rule as longer over shorter side. The cluster is
       104.112 x 87.792 um, 1.19 to 1.
     - The derivative's floorplan check (sides, channels, pin edges) and
       the top's goals check: 72,730 um2.
   * - C4
     - medium
     - The top's drop was scaled by die area. The clusters draw 91% of the
       current, and one 88 um high lies under two rows of the 43.2 um pad
       grid instead of three, which takes the top's VSS drop from 1.68%
       to about 2.2%.
     - The pad grid is sized again so that each cluster keeps at least the
       release's pads of each rail (C6 gives the final grid).
     - ``signoff run --early`` and the ``ir`` check of the compact top.
   * - C5
     - medium
     - The release's floorplan check holds 53% and height over width, which
       no compact cluster meets. At 53% the core alone is
       (1,573.4 + 3,745.3) / 0.53 = 10,035 um2, over the 9,200 um2 die
       goal. Some area figures mixed sources.
     - The derivative's start (61%) and reading of the aspect are its own
       values, stated in the specification, and its floorplan and layout
       checks hold them; the release's checks are unchanged. Sizes come
       from LEF and measured areas.
     - ``make compact-floorplan-check`` and ``compact-checks``; the
       derivative's check fails on the release cluster's 52.8% start
       (``make compact-floorplan-check-bad``).
   * - C6
     - high
     - Pad rows 28.8 um apart with 16 um pads put the far rail's extra pads
       over each cluster's middle 14.4 um from the pads above and below them
       in the same column, overlapping by 1.6 um. Without them the routed
       top dropped 2.02% on VDD.
     - Pads of each rail 27 um apart both ways, rails staggered by half a
       pitch (19.1 um between rails), extra pads left out; chosen from five
       routed drop analyses.
     - The compact top's ``ir`` check.
   * - C7
     - low
     - The plan gave only the top's VDD drop, so neither the 2.0% share of
       VSS nor the 3% sum of the two levels could be checked.
     - Both rails at both levels and their sums are given.
     - The ``ir`` checks of both derivative sign-off runs.
   * - C8
     - medium
     - The plan credited the earlier cluster clock to a shorter trunk that
       the top's own root shares, gave the south run as 160 um where the
       foot stands 167 um east of the die edge, and set the new leads
       without measured latencies.
     - The specification gives the measured lengths (159 um from the first
       trunk buffer, 96 um to the root, a star of 79 to 88 um) and the
       arrivals of the cluster pins and of each group, and derives the leads
       from them.
     - ``make compact-checks``: skew 76.0 ps at SS, insertion and clock
       slew in every copy.
   * - C9
     - medium
     - With the spine's lead of 60 ps the spine registers move 37 ps and the
       clusters 20 ps earlier, not the 15 to 20 ps that the plan gave both,
       so inputs lose about 17 ps of hold. The plan's baseline of +73.1 and
       +13.6 ps was not a recorded figure.
     - The plan quotes release 1.1's recorded worst cluster ports (+264.6 ps
       setup, +36.4 ps hold), states the shift against the budget, and
       keeps the per-port table beside release 1.0's after the revision.
     - Flat timing of the four contexts (runs/compact_flat_ports.csv).
   * - C10
     - low
     - Four stores of 20.33 um, two 8 um channels and 4 um at each side
       make 105.32 um, not the spine's 113.0 um.
     - The specification names the 7.68 um between the two pairs, where the
       broadcast launch registers stand.
     - The floorplan check's spine width.
   * - C11
     - low
     - The release core was given as 10,064 um2 where its floorplan is
       10,067 um2, and the release-shape row of the top table used a
       cluster of 9,207 um2 and a width that does not add up.
     - Corrected, with the table's first two rows given as estimates.
     - None needed beyond the specification's arithmetic.

These were worked and found to hold: the cluster core of
101.952 x 85.632 um at a 60.9% start and its die of 9,140.2 um2 at 1.19 to
1, the halo and channel count within 80 um2 of the plan, the lane rows and
bank pairs without overlap, 1,829 M4 tracks on the port edge for 273 pins,
the top die of 72,730 um2 with 25.5 um of spine at each end of the stores,
the east and south channels, 473 pin sites in the 26 um west band for 342
pins, the broadcast reaching its farthest cluster pin 135.5 um from the die
centre, insertion well under 595 ps, the cluster's drop under 1.0%, the
register port's 235 ps of clock and 150 ps of output path within 420 ps,
and the cluster's 15 and 16 supply pins from its height.

Review of the speed grade
-------------------------

The plan of release 1.3 was reviewed twice. The first review, from the
requirements, the plan and the locked limits, found S1 to S4 before the
layout. The second, by a reviewer who had no part in the plan and read only
the requirements, the speed grade's section of the specification, the
locked limits and the release's records, worked the clock budget rows, the
scaled budgets, the skew, hold, power and drop through it after the first
routed layouts, and found S5 to S9. The runs named below are those of
runs/speed.rst, which the release run repeats.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - ``m_score_tvalid`` is due at its pin 1000 - 500 - 30 = 470 ps after
       the edge in release 1.1 and met by +15.1 ps. At 909 ps with a 50%
       share it is due at 424.5 ps, about -30 ps, and every score output
       loses the same 45.5 ps. The first plan closed only the register
       port.
     - Every output group has a row of the clock budget, and the clock
       check holds each group to it. The score stream meets its row from
       the SLVT trees and output paths, without being clocked apart.
     - Release 1.1 timed at 909 ps by class (-24.1 ps on 67 score outputs);
       the speed grade's clock check (score stream 239.2 + 112.5 ps against
       290 + 134 ps) and the top's sign-off. Passed.
   * - S2
     - medium
     - The plan bounded the register port's registers by 239 ps and its
       path by 150 ps. Both bounds are derated, so a layout at
       239 + 150 = 389 ps passes both and misses its 379 ps due time by
       10 ps. Release 1.1's ``reg_ack`` comes to 6.8 - 41.0 = -34.2 ps.
     - The row's bounds are 255 and 124 ps, adding to 379 ps, and the clock
       check fails any row whose bounds exceed its due time.
     - The clock check (237.7 + 110.9 ps) and ``make clock-check-bad``
       (a row of 300 + 150 ps against 424.5 ps fails). Sign-off reads
       +22.5 ps on ``reg_ack``.
   * - S3
     - medium
     - The release's common cluster configuration holds the port entries in
       ns (``core_rst_n`` at 0.50 ns). The scaled SDC sets 454.5 ps, so the
       sdc check would fail in all nine groups, and a later include cannot
       loosen them.
     - The cluster's port entries move to a file of the 1.0 GHz levels.
       The speed cluster's configuration holds its own, as shares of the
       period in ``func`` and in ns in ``shift``, where the shares are not
       scaled.
     - ``signoff run --early`` on the speed cluster in CI, and the speed
       cluster's sign-off (sdc 20 of 20). Passed.
   * - S4
     - low
     - 4 x 16 / 50.32 x 1.1 GHz = 1.40 G, but 80 documents are in flight at
       ``LANES`` = 10, so the block scores 1.75 G document-trees/s.
     - The specification gives 1.75 G, and 1.59 G at 1.0 GHz.
     - The workload run's 50.32 cycles per tree, unchanged.
   * - S5
     - low
     - ``s_model_tready`` is due 909 - 409.05 - 30 = 469.95 ps after the
       edge, and its row was 320 + 150 = 470 ps against a due time rounded
       up to 470 ps, so a layout at both bounds would pass the clock check
       and miss sign-off by 0.05 ps.
     - Every row holds its exact due time (379.05, 424.5, 469.95 and
       515.4 ps), and the ``s_model_tready`` row is 319 + 150 ps.
     - The clock check's budget items. Passed.
   * - S6
     - medium
     - The plan said every register moves earlier by the same share of its
       latency and that the common tree leaves the inputs' reference in
       place. The stream port registers came 65 to 91 ps earlier (26.8% of
       ``s_model_tready``'s latency against 14.6% for the block), since the
       groups' trees and pads gain unequally from the SLVT buffers. That
       moves the inputs' margins and the skew between the core and the port
       groups, and the plan gave no skew figure.
     - The specification states how each group moves, gives the measured
       skew at every corner with and without the registers clocked apart,
       and gives the inputs' margins from the speed grade's own flat
       timing.
     - The clock check: 80.4 ps of skew at SS, 57.0 ps at FF. Flat timing:
       ``m_score_tready`` +82.3 ps after repair, no input under +80 ps.
   * - S7
     - low
     - The plan said its drop estimate of 0.69% for the cluster held, but
       the cluster's VSS drop is 0.72%, up 13% on release 1.1 for 10% more
       power.
     - The specification gives the miss and its worst point, the same as
       release 1.1's. The drop stays within 1.0%, and both levels add to
       2.57% of 3%.
     - The speed cluster's ir check. Passed.
   * - S8
     - low
     - "Each path is 91 ps shorter" holds between registers only; an output
       loses the share of 91 ps that its budget leaves. The cluster alone
       at -32.5 ps does not equal sign-off's +63.1 - 91 = -27.9 ps, and the
       cluster ports lose 91 ps on their whole paths (+264.6 ps becomes
       about +174 ps), not "keep their margins".
     - The specification says how each class loses, gives the layout
       tool's reading as such, and gives the ports' figure.
     - Release 1.1 timed at 909 ps (runs/speed.rst); the speed grade's
       worst port is +191.2 ps.
   * - S9
     - low
     - The specification's open items called its figures release 1.0's,
       the release record had no run of release 1.3, and the speed grade's
       hold (+10.0 ps in the cluster, +3.9 ps at the top, the lowest of any
       release) stood in no document.
     - The release record gives the release 1.3 run, the open items name
       the speed grade's section, and the specification, runs/speed.rst and
       the release record give the hold figures, with the top's as a weakness.
     - runs/release.rst.

These were worked and found to hold: the port budgets of 409.05, 363.6,
454.5 and 499.95 ps, the cluster's top-side shares of 454.5 to 536.3 ps in
``func`` and unscaled in ``shift``, the locked percentages, the release
bounds of 270 + 150 ps missing by 41 ps at 909 ps, the rows' measured
sums within their due times, the classes of release 1.1 at 909 ps against
the release's margins, SLVT shares of 11.0% and 8.0%, hold repair after
every setup repair with SLVT barred, the power and the memories' figures
at 1.1 times the release's, the drops' sum within 3%, the throughput, the
insertion and the die areas.

Review of release 1.4
---------------------

The plan of release 1.4, its spare base and the metal-only ECO that adds
``STATUS`` bits 12 and 13, was reviewed before the layout by a reviewer
given the requirements, the plan, the sign-off manual and the released
project's records, who found M1 to M5. The specification's section on
spares and the ECO was then reviewed as built, by a reviewer who had not
written it and read only the requirements, the section and the interface
manual, and who found M6 to M12. The runs named are those of
runs/spare.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - The routed top's ECO stage routes on M2 to M7 and reroutes every
       net near a router marker. Release 1.1's ECO moved about 100
       neighbour nets, and the trunk's M7 wiring moved with each layout, so
       one moved wire or new V4 via would fail a held layer.
     - The changed nets are routed in a session of their own from the DEF,
       every other net held as special wiring and M4 the top layer, and
       their wiring is spliced into the edited DEF. The start DEF is written
       by the same stage as the edits.
     - A trial on release 1.1's top (20 nets, every held layer unchanged),
       the ECO's frozen check with M5 to M9 and V4 to V8 held, and the GDS
       comparison of the base and the ECO (only V1 to M4 differ).
   * - M2
     - high
     - Pins added to nets that reach M5 or above (the write strobe, the
       status bits, the read data registers' D nets) would take the whole
       net's wiring below M5 and change the held layers.
     - Every tap and join is chosen on a net that the base routes wholly
       in M1 to M4, checked on the base DEF; the planning step fails
       otherwise. Taps are found by their values, not by register names,
       since six register outputs and both D nets reach M5 to M7.
     - The plan's report (no changed net above M4), the frozen check and
       the GDS comparison.
   * - M3
     - medium
     - A spare flop on a core leaf feeding the register port's early read
       data registers would put about 125 ps between them and break the
       100 ps skew limit once used.
     - Spare flops of the register port groups hang from the ``feed``
       leaves that clock the status registers, and the clock check takes
       the new register pairs.
     - The clock check on the ECO'd top with the change's register pairs
       (``make write-dropped-checks``).
   * - M4
     - low
     - ``dont_touch`` on a spare gate stops its rewiring and any repair
       with spare buffers.
     - ``dont_touch`` is cleared on each chosen spare and its group's tie
       net alone, just before the edits; buffers for long nets and scan
       links come from the spares by script. No hold repair was needed.
     - The ECO's edit log, its frozen check (no cell added, removed or
       moved) and its hold at FF.
   * - M5
     - low
     - The scan rule fails the ECO's own functional flop, and renaming the
       spare to help equivalence counts as a cell added and one removed.
     - The spare list is the base's instance names, names are kept, and
       the new register is stitched into the shortest top chain in metal.
     - The floorplan and scan check with the used spares (every functional
       flop on a chain, one from the spares), its bad cases
       (``make spare-scan-check-bad``), the scan shift simulation of the
       ECO'd top, and sign-off's equivalence check.
   * - M6
     - medium
     - The ECO's sign-off fails slack (-3.9 ps at SS) and slew, while the
       specification's open items said that nothing was open and
       ``signoff/pending`` was empty.
     - The misses stand in ``signoff/pending`` with their figures and cause
       (sign-off's slack and slew, and the project's flat setup), and the
       open items name them.
     - The ECO's sign-off reads SIGNOFF OPEN on these rows alone.
   * - M7
     - medium
     - In sign-off's extraction release 1.1 misses four rows of the
       project's clock budget (cluster pins at 244.1 and 248.2 ps against
       240 ps, the offset registers at 272.0 ps against 270 ps), which its
       own check, read in the layout tool's extraction, passes.
     - Releases 1.0 to 1.3 stay as recorded, and the record gives the miss
       for each; the spare base and the ECO read every check in sign-off's
       extraction, and the split star brings the pins within their rows.
     - ``make clock-correlation`` and its variants, the clock check of
       release 1.1 on sign-off's extraction, and ``make spare-checks``.
   * - M8
     - low
     - The section's timing table gave -4.5 ps setup and +19.9 ps hold,
       where sign-off reports -3.9 ps and +16.9 ps.
     - The table names its source, the flow's final timing, and gives
       sign-off's worst figures beside it.
     - The sign-off logs' figures.
   * - M9
     - low
     - The slew miss named two pins, where sign-off reports four, all on
       ``model_format_q``'s output net.
     - All four pins are listed.
     - The electrical section of the ECO's sign-off.
   * - M10
     - low
     - "No spare buffer within 55 um" was half the distance to the taps'
       centre, not the buffer rule's half span (about 61 um on a net of at
       least 122.6 um).
     - The section gives the rule's figure and the nearest free buffer
       (67.6 um).
     - The plan's buffer rule in ``flow/spare/eco_plan.py``.
   * - M11
     - low
     - The clock check's pairs left out the scan links into and out of the
       new register (+41.0 and -41.5 ps at SS, both within the limit).
     - The planning step adds both links to the pair list (45 pairs).
     - ``make write-dropped-checks``.
   * - M12
     - low
     - The section gave the chain before the change (1,380 flops) and named
       neither the ECO's sign-off configuration nor its testbench patch.
     - The section gives chain 19 after the change (1,381 flops, its
       polarity at ``scan_out[19]`` inverted), the configuration with its
       frozen table and goals, and both patches.
     - The ECO's scan shift simulation and its sign-off.

The review of the section as built worked these and found them to hold:
the spare counts and areas at both levels, the spares that the change uses
(37 in 16 groups), its 17 taps and two joins, the routed wire, a write to
``NEXT_TAG`` in the cycle that ``IDLE`` rises (the drop term and the idle
write read the same ``idle``, so the register loads or the bit sets, never
both), the joins' AND with the inverse, equivalence as the proof behind the
taps chosen by patterns, the balanced chains after the change, the unused
spare flops off the chains, every input of a used spare driven, the masks
(only V1 to M4 differ), the new register pairs within the skew limit,
SLVT, utilization, IR drop and channels.

Review of release 1.4.1
-----------------------

Release 1.4.1 changes the ECO's method where row M2 had fixed it: a tap may
branch off a net routed above M4, and bit 13's term, qualified by two more
taps, joins past the read multiplexer. The method, its scripts and the
results of its first complete run were reviewed by a reviewer who had no
part in them, given the requirements, the specification's section, the
earlier rows, the stage scripts and the run's files. The reviewer found E1
to E4.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - low
     - The taps stage wrote out one level of defines when it collected a
       tap's registers, so ``accept`` inside ``write`` was never read, and
       ``pairs.txt`` missed eight launch registers of the flag
       (``req_q``, ``wake_q[0]`` to ``wake_q[3]``, ``phase_q[0]`` to
       ``phase_q[2]``), which the clock check never saw.
     - Defines are written out fully before the registers are collected.
       ``pairs.txt`` holds 57 pairs.
     - ``make write-dropped-checks``: the eight pairs at -40.5 to +1.6 ps
       of skew, 223 of 223.
   * - E2
     - medium
     - The section said that the top after the ECO was signed off, while
       the run behind it read SIGNOFF FAIL on two pending rows that no
       longer failed, and the run after their removal ran two checks.
     - The claim rests on the release run's whole sign-off of the
       configuration.
     - The release run of release 1.4.1 (runs/release.rst).
   * - E3
     - low
     - The route stage excused markers against one list of sources and
       cells over all branches, on any layer, so with two branch nets a
       short between them inside a cut pin's cell, or a marker on M2 to M4
       of a branch net, would have been excused.
     - A marker is excused only on M1, with the branch net and its own cut
       pin as its sources, inside that pin's cell. The final stage checks
       the spliced wiring whole with the router's rule check and stops on
       any marker.
     - The route with a tie net held by mistake (10 markers, stopped), the
       final stage on a copy with a moved branch segment (3,197 markers,
       stopped), and the kept change (0).
   * - E4
     - low
     - Three sentences disagreed with the code and logs: the join's choice
       (lowest top layer first), the branch net among the nets routed again,
       and release 1.4's slew in sign-off (419.9 ps, not the layout tool's
       420.3 ps).
     - The sentences are corrected.
     - The section read against ``eco_taps.py``, ``splice.log`` and the
       sign-off log.

The review worked these and found them to hold: the branch net's base
wiring unchanged in the final DEF, with only M2 to M4 and a second V1 on
``_18516_/A2`` added; the four excused markers on M1 at the base's vias
over the cut pins; bit 13's OR past the multiplexer exact in every state,
reset and the cycle after it included; equivalence over all 5,536 register
next states; the base's paths through the branched net slower by 26 to
34 ps with +348.7 ps left; the new paths' hold at FF of +101.5 ps or more;
and the section's counts, wire lengths and timing tables against the
result files.

Review of release 1.5
---------------------

The plan of release 1.5 was reviewed once, by a reviewer who had no part in
it, given the requirements, the plan, the sign-off and synthesis manuals,
the kit's Liberty views and the released project's records. The first plan
set goals of 99.0 and 435.0 mW and relied on register clock gating in
synthesis. The reviewer found P1 to P3.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The kit's memory views charge 1.345 pJ on every edge of ``rclk``
       and ``wclk``, which the wrappers tied to the free-running clock:
       28 pins at 2.69 mW draw 75.3 mW of the cluster's 110.2 mW, beside
       26.0 mW of the specification's figures, 1.8 mW of memory leakage and
       about 7.1 mW for every standard cell. Register gating alone could
       not take 11.2 mW off the cluster.
     - Each memory clock pin is gated by access in the wrappers (the patch
       in ``eco/power/``), each gate enabled from early signals, and the
       goals were set from the access rates.
     - The breakdown of release 1.4.1 (75.320 mW at the 28 pins,
       6.971 mW of standard cells) and sign-off's power check of the
       release 1.5 cluster (50.0 mW, 15.2 mW at the 28 pins).
   * - P2
     - high
     - The store's four clock pins draw 10.8 mW beside their 16.0 mW, so
       with every standard cell at zero the top still drew 4 x 103.1 +
       27.3 = 439.7 mW against the first goal of 435.0 mW.
     - The store's clock is gated on its enable too, and the goals are
       75.0 and 340.0 mW.
     - Sign-off's power check of the release 1.5 top (237.7 mW, with the
       store's four pins at 6.5 mW).
   * - P3
     - medium
     - The score slice's ``out_data_q`` loads on one enable and would be
       gated by synthesis. The clock script sorts sinks by port register
       and region, so that gate would fall into the core group and move
       the score stream's data registers from 277.3 to 322.6 ps (about
       25 ps short), and a gate ahead of the feed group would take the
       worst pair from 84.1 ps to 114 to 144 ps.
     - No register is gated by synthesis in release 1.5, so no gate falls
       into a port group. A trial that gated the cluster's registers saved
       0.75 mW a cluster but moved the top's skew to 110.8 ps, and was not
       kept (runs/power.rst).
     - The top's sign-off (port skew 44.9 ps of 50 at SS) and the clock
       check (skew 93.3 ps at SS).

The release as built, its scripts, checks and records were then reviewed by
a reviewer who had no part in them, given the requirements, the plan's
section, the patch, the flow changes and the runs' reports. The reviewer
found Q1 to Q7, and worked the five gates through reset, shift, the first
cycle after reset and the crossbar's retries without a functional fault.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - Q1
     - medium
     - The gate bench's bad cases matched the assertions by name alone and
       left two ports unaccessed, so a wrapper without its read or write
       access assertion, or without a clock assertion, still passed them
       (four such copies did).
     - Every port takes an access without its clock enable, and the fired
       assertions are matched by instance.
     - ``make power-gate-sim-bad``, and the four copies, which now fail it.
   * - Q2
     - low
     - The clock check took its pins from the timer's register list, which
       leaves out the clock gates and the memories' write clocks (176 pins
       in release 1.5), so their insertion was never read.
     - Gates and every memory clock pin are added by name, each with its
       slew, and release 1.5's budget limits clock slew to 60 ps at every
       corner.
     - ``make power-checks`` (16,016 pins, slew 48.9 ps at SS) and
       ``make clock-check-bad`` (a gate at 75.2 ps fails).
   * - Q3
     - low
     - The power tables called release 1.1's cluster (110.19 mW) release
       1.4.1's, whose top holds the spare cluster (110.39 mW).
     - The columns name release 1.1's cluster.
     - The specification's tables and runs/power.rst.
   * - Q4
     - low
     - The reset simulation's memory clock check had no time unit, so in RTL
       its 0.1 ns wait after the edge was rounded to 0.
     - The check has its own time unit.
     - ``make power-reset-sim`` and ``make power-reset-sim-bad``.
   * - Q5
     - low
     - The records named a release run of release 1.5 that had not been
       made.
     - The release run is made and recorded.
     - runs/release.rst.
   * - Q6
     - low
     - The record gave the memories' leakage (1.8 and 0.5 mW) as the
       standard cells'.
     - Standard-cell leakage is given apart (0.019 and 0.024 mW).
     - runs/power.rst.
   * - Q7
     - low
     - The two run records disagreed on the third cluster run (dropped at
       the tree, or routed), and quoted one copy's tree (178.4 ps) where
       the worst read 179.3 ps.
     - Both records say it was routed and dropped, and the worst copy is
       quoted.
     - runs/power.rst and runs/README.rst.

The review worked these and found them to hold: each gate's enable equal to
its macro enable or a superset of it in every cycle; every gate source a
reset register; the gates' enables meeting setup at SS by +321.2 ps or more
and hold at FF by +75.2 ps or more in sign-off; the duties, pin powers and
totals recomputed from ``power/instances.tsv`` and the activity; the timing,
clock, drop and SLVT figures against the reports; and the register port's
due time of 420 ps, which the re-split keeps.

Review of the large-model derivative
------------------------------------

The plan of release 1.6 was reviewed once, before the layout, by a reviewer
given the requirements, the plan, the sign-off manual, the kit's store views
and the released project's records. The reviewer worked the plan in
ordinary operation, at its limits and mode changes, and against the
budgets, and found L1 to L4. The runs that cover them belong to the
derivative's layout and sign-off, which have not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 28 29

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - The trunk ends at the die centre in the star's ``BUFx24`` and the
       top's root. The wider spine moves the centre from x = 156.7 to about
       208 um, and each star arm and each group's tree from the root grows
       by about 51 um. At release 1.5's measured 0.5 to 0.7 ps per um at SS
       (a 20 um detour of the root's net cost the register port 14 ps) the
       trunk alone makes every top register 26 to 36 ps later. The register
       port's output registers stand at 270.3 ps with 109.9 ps to the pin,
       +39.8 ps against the 420 ps due time, so ``reg_ack`` lands at about
       431 to 452 ps. The skew of 93.3 of 100 ps leaves no room to lead
       further.
     - The register port's output registers and their neighbours, and the
       west port group, take their clock from a tap on the trunk ahead of
       the spine's foot, padded to their leads. The clock budget rows are
       derived from the measured delay per um before the first layout, for
       the final spine's 53 um (the register port's row 308 + 112 ps, the
       cluster pins 295 ps).
     - The derivative top's sign-off at SS on ``reg_ack``, ``reg_rdata``
       and ``s_model_tready``, and the clock check's budget rows.
   * - L2
     - medium
     - The layout cuts every row from a gap of 4.32 um between 2.16 um
       halos, and the die centre (x = 208.04 um) fell in the middle gap of
       the first plan's 216 um spine. The root's buffers and the broadcast
       launch registers would have stood 23 to 30 um away in the pair
       channels, or 83 um north or south of the stores. In release 1.5 a
       trunk foot 7.6 um out of its column already cost the register port
       14 ps.
     - The middle gap keeps the release's 7.68 um (3.36 um of rows), which
       gives a spine of about 219 um and a die of about 419 x 264 um,
       110,750 um2, under the 112,000 um2 goal.
     - The derivative's floorplan check (rows at the die centre) and its
       clock check (root position and insertion).
   * - L3
     - low
     - For 1 to 128 trees the last tree index is the low seven bits of
       ``ctl_trees - 1``, so bit 7 changes nothing and synthesis drops
       ``ctl_trees_q[7]``. Sign-off's structure check then fails on an
       unread input that is not listed, and the release's entry for
       ``ctl_trees[6]`` no longer holds.
     - The derivative's cluster configuration lists ``ctl_trees[7]`` with
       that reason in place of ``ctl_trees[6]``.
     - The derivative cluster's sign-off (structure check).
   * - L4
     - low
     - At ``LANES`` = 10 release 1.5 holds 4 x (10 + 4) + 4 = 60 memories
       and the derivative 64, not the 64 and 68 that the plan gave. The
       top's floorplan script stops unless it finds four stores, and the
       floorplan check expects four in the order FN N FN N.
     - The counts are corrected, and the floorplan script and check take
       the store count (eight) and the orientation order (FN N FN N FN N
       FN N) from the derivative's settings.
     - The derivative's floorplan and its floorplan check.

The review worked these and found them to hold: the die area (109,870 um2 as
first planned, 110,750 um2 with L2), the east channel, the west band, the
south channel and the pin edges, insertion (about 427 ps of 595 ps) and the
balance of the star arms, and the broadcast to the clusters' edges about 52
um farther (+331.9 ps at the cluster ports in release 1.5), with a register
stage in the broadcast if needed (a round trip of 44 to 45 cycles, under the
reference trees' 48). It also found the widths to hold (a 13-bit beat index,
4,096 beats giving 128 trees without ``MODEL_FORMAT`` and 4,097 with it,
``TREES`` and ``CONFIG`` reading 0x80 in their fields), as well as the
switch of banks between load beats 2,047 and 2,048, reads of different banks
always a broadcast gap apart, the read multiplexer's select from the array
stage (about 600 ps left), a model of 64 trees or fewer never reading bank
1, injection into bank 1, a reset in mid-load and the four-state reset
(every gate enable 0 after reset), shift, power (about 254.5 mW against
340.0 mW, with bank 0's gate duty unchanged), the static drop, the cells,
and the testbench's twelve runs within the 40 s that gate simulation and
mutants allow. CI's time, 1,043 to 1,105 s of the 1,200 s aim, is left as a
risk, which moving a released variant whose RTL, testbench and scripts no
longer change from CI to ``make signoff`` addresses.

Other checks
------------

The four-state reset simulation (``make reset-sim``) keeps every control
output of both levels known after reset on the RTL, synthesized and routed
netlists, and a cluster without the reset of ``sc_error`` fails it. The
scan shift simulation (``make scan-sim``) shifts every chain of both placed
and routed levels at its traced length with no SRAM enable rising
(runs/scan_and_reset_sim.rst). Gate simulation passes at both levels, both
mutant bars are met at both levels, and line coverage is 100% at both
(runs/verification.rst).
