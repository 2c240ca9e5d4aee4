Testbench, mutants, coverage and gate simulation
================================================

The top-level testbench (``tb/tree_scorer_tb.sv``) drives the four
interfaces of ``tree_scorer`` and keeps its own model of the block. Every
score beat is checked for tag, score, ``m_score_tlast`` and error mark
against a walk of the model in force for its job, and readies,
acknowledges, registers and reset values are checked against the interface
manual in every cycle. ``score_cluster`` is tested where it stands, through
the top, so both sign-off levels run the same twelve runs, listed in
``designs/tree_scorer.json`` and ``designs/score_cluster.json``. The twelve
runs take 2.4 s of simulation together in Verilator (the cluster's bench
check), against the 40 s that gate simulation and mutants allow.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 56 13 13

   * - run
     - traffic
     - cycles
     - scores
   * - ``workload``
     - 64 full trees of depth 6, one job of eight full passes, fails above 56 cycles a tree
     - 30,601
     - 640
   * - ``reset`` (seeds 1, 2)
     - a minimum reset in mid-traffic on each interface and on all at once
     - 25,225 and 33,082
     - 503 and 710
   * - ``ecc``
     - single and double errors through ``ECC_INJECT``, with their counters and marks
     - 24,011
     - 580
   * - ``stalls`` (seeds 1, 2)
     - random gaps on all three streams and random job ends
     - 21,337 and 17,707
     - 168 and 312
   * - ``models``
     - documents ahead of and during loads, job, model, job on a stalled score stream
     - 18,375
     - 248
   * - ``extremes``
     - leaves at both ends of the signed range, ``BASE_SCORE`` limits, tag wrap,
       full batches ahead of a partial one around the wrap and the 16-bit carry
     - 46,811
     - 293
   * - ``limits``
     - one-tree models, flushes, malformed models and documents, the register port during a pass
     - 20,895
     - 235
   * - ``handover``
     - first documents against model loads, model changes, a job end during a pass
     - 16,681
     - 275
   * - ``marks``
     - late step bounds in each cluster, a double error in tree 0, walks of 127 and 128 records
     - 74,696
     - 1,924
   * - ``banks``
     - chains that keep lanes on one bank or on four banks, retries on one bank beside a lane on
       another, and single-leaf trees, each pass held to the cycle model's length
     - 21,266
     - 321

Sign-off's testbench takes twelve runs at most. Release 1.4.1's bench patch
adds a thirteenth, ``write_dropped`` (seed 1), so the configurations of
release 1.4.1's top and of both levels of release 1.5
(``designs/tree_scorer_write_dropped.json``,
``designs/score_cluster_power.json`` and ``designs/tree_scorer_power.json``)
list it in place of ``stalls`` with seed 2, and sign-off does not make that
run on them. ``make bench-runs`` makes it on each of the three designs in the
simulator, with the files that each configuration names and the plusargs
that sign-off would give it. Its figures are under Release 1.5 below.

The workload figure is 50.32 cycles a tree (``FIGURE tree_cycles``), from
eight passes as the specification's tree cycles section asks. With six
passes it was 50.26.

Pass lengths
------------

``banks`` holds every pass it makes to the cycle model's figure, and fails
on any difference. Each is counted from the feature beat that ends the job
to the pass's first score, in an idle block with both streams running
freely. The figures come from ``pass_length`` in ``model/cycles.py`` with
the RTL's intervals (``RTL_TIMING``), and ``tests/model/test_cycles.py``
holds the model to the numbers typed into the bench. In every case the
walks are fixed and every request is merged or alone on its bank, except
the retrying pair, which cannot reach the lane that sets the pass.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - passes
     - tree changes
     - model
     - measured
   * - four trees of 29-record chains, one batch of cluster 0, all lanes on
       chain 0 and eight spreads over the four banks (9 passes)
     - next tree complete
     - 730
     - 730 each
   * - six trees, lane 6 alone on a 27-record chain of bank 1, lanes 0 and 7
       sharing a chain of bank 0 or retrying on two (2 passes)
     - next tree complete
     - 1010
     - 1010 each
   * - five single-leaf trees, one document
     - waiting for the broadcast
     - 184
     - 184
   * - five single-leaf trees, one batch and four batches
     - waiting for the broadcast
     - 185
     - 185 each

A chain pass is 28 cycles of port latency, four trees of 6 x 29 cycles and
three tree changes of 2 cycles. The single-leaf passes are set by the
broadcast, a tree every 38 cycles, and check the change that waits for its
slot. The model's planning values (``Timing()``) give other figures,
because they came before the RTL. They have the tree change of 2 cycles,
but take 2 cycles from ``ctl_pass_start`` to the first issue instead of 5, 3
from the last step to the first store read instead of 5, 6 from the last
read to the first issue instead of 10, and broadcasts back to back where the
store port idles 6 cycles between them. ``RTL_TIMING`` holds the RTL's
values, which the specification counts in its tree change and broadcast
sections, and the drain of 112 cycles between full passes. With it the
throughput run gives 50.30 cycles a tree at ``LANES = 10`` against the
workload run's 50.32.

Directed cases
--------------

Each case below was added as a directed test, and each passes on the RTL as
it stands. Cycles are counted from the start of the run.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - case
     - run
     - result
   * - a job's first document offered after reset, before any model beat
     - ``handover``
     - passes: the document waits through the load, its first beat is taken
       at cycle 130, 4 cycles after the model's ``s_model_tlast``, and it is
       scored with that model
   * - a job's first document offered while ``s_model_tvalid`` is low for 2,
       5 or 8 cycles between beats 10 and 11
     - ``handover``
     - passes: no feature beat is taken during the load, the first beat is
       taken 4 cycles after ``s_model_tlast`` each time (cycles 508, 959,
       1456), and both complete
   * - model B loaded as soon as allowed after a one-document job under model
       A of one, two and three trees
     - ``handover``
     - passes in six rounds, the last three with the score stream held for
       400 cycles: every score under B equals the walk of B, so no
       prefetched tree 0 of A survives the change
   * - one document in cluster 3 meets a cycle in the last tree, in the
       middle one of three full passes
     - ``marks``
     - passes with the looping document first (cycle 5341 load end) and last
       in cluster 3, and once in each of clusters 2, 1 and 0: all 80 scores of
       that pass are marked and none of the passes around it, and
       ``BOUND_COUNT`` is 1. Its first score leaves about 1,010 cycles after
       its last document is loaded, against about 270 for a clean pass.
   * - a double error in tree 0, broadcast ahead of the next pass
     - ``marks``
     - passes: all 240 scores of three passes under the faulty model are
       marked, the jobs under the clean models before and after are not, and
       ``ECC_DETECTED`` is 3 or 4. See the note below.
   * - job J ends with 5 documents in cluster 0's loading batch while its
       first pass runs, job K follows at once
     - ``handover``
     - passes twice, the second time with 40% score stalls: J's last
       document is loaded at cycle 9932 while the first pass runs (its first
       score leaves at 10373), K's first beat is taken at 10474, tags run in
       arrival order, and ``m_score_tlast`` is on J's last score only

A pass that runs while a tree 0 with a double error is prefetched cannot be
shown unmarked at the ports. The stored record keeps its error, and every
broadcast of tree 0 repeats it, so that pass has already used a faulty tree 0
of its own. The run therefore checks the other side of the rule: the
prefetched copy that the next model discards marks no score of that model.

The flush that the bench had refused as undefined, a flush after a job has
filled a whole pass, is given by the manual (the last accepted document ends
the job). It is now tested in ``limits`` while that pass runs, and the pass's
last score carries ``m_score_tlast``. A flush after that score has left is
tested in ``limits`` as well: 2 cycles after the last score of a full pass,
and after two passes under stalls with a model and a job queued together.
The job ends with no score carrying its ``m_score_tlast``, and the next
document starts a job of its own. A third case, a flush while the job's
last score still waited in the block behind a held score, failed on the
release 1.0 RTL (``tag 0x00000201 has tlast 0, expected 1``): the collector
fixed ``m_score_tlast`` as it took the score from the cluster. That case
and its neighbours are in the ECO's bench patch, which tests the fix of
release 1.1 (design review, B1; runs/eco_score_counters.rst).

Release 1.1
-----------

The ECO's bench patch (``eco/score_counters/tb.patch``) adds to the same
twelve runs. A monitor keeps its own count of transfers and stalls at the
ports and checks every read of ``SCORE_COUNT`` and ``STALL_COUNT`` at the
manual's point, background reads included. ``stalls`` writes the counters
in cycles of transfers and of stalls, reads them during a long stall, walks
a count with one zero through every bit from 4 to 31, saturates both, and
gives the review's exact cases: 0x0000FFFF read with a transfer in c + 1,
writes while the low half wraps in c, c + 1 and c + 2, 0xFFFFFFFE with one
and three events, and 0xFFFFFFFF meeting an event. ``reset`` resets in
mid-count with both counters non-zero and reads 0 in the first cycle that
the port accepts. ``limits`` holds the job's last score in the block at a
late flush by a budget of transfers: at the port and waiting (no
``m_score_tlast``, and the beat must not change), behind a score that leaves
in each cycle around ``reg_ack``, in the queue with 3 to 18 scores held, in
the cluster, behind another pass's final score, and on a flowing stream.
The twelve runs take 5.7 s of simulation together.

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants, all and control
     - lines
     - branches
   * - release 1.0 top, ``tb/`` on ``rtl/``
     - 30 of 30, 18 of 20
     - 100% (907)
     - 99.49% (393 of 395)
   * - release 1.1 top, patched bench on patched RTL
     - 30 of 30, 18 of 20
     - 100% (947)
     - 99.51% (407 of 409)

The survivors are the same two in both, the lost resets of
``bc_owner_next_q`` in the sequencer and of ``pass_done`` in the cluster
port (below). Three mutants of the draw fall in the new logic (the
counter's top, the ``m_score_tlast`` term, ``advance``) and are caught.

Fifteen mutants of the flush fix and the counters were also tried by hand
in a copy. Nine are caught. Six survive and are listed as weaknesses of
the bench rather than tested: the ``~pass_start`` term of the late job end
(a late job end needs an empty loading batch, so it never meets a pass
start), three that need two final scores in the slice at a late flush (a
pass held behind another pass's final score has at most 16 documents and
has ended its job), the count of a load taken in its own cycle (it shows
only some 31 final loads later), and a lost reset of ``late_skip_q``, which
is always written before it is read. Flushes are tested in ``limits``
alone, with one seed.

Release 1.5
-----------

Release 1.5 gates each memory clock pin by its port's access and keeps the
function of release 1.4.1, so its testbench is release 1.4.1's, the locked
``tb/`` with the bench patches of releases 1.1 and 1.4.1. Sign-off's bench
and mutant checks were run again at both levels on the patched copy that
``make power-sources`` writes, with the default draw, and once more at the
top with a review draw:

.. code-block:: text

   taskset -c 12,13 signoff run signoff/tree_scorer_power.toml --only bench,mutants -j 2 --out build/h_verif29/top_power
   taskset -c 12,13 signoff run signoff/score_cluster_power.toml --only bench,mutants -j 2 --out build/h_verif29/cluster_power
   taskset -c 12,13 signoff run signoff/tree_scorer_power.toml --only mutants --seed 2 -j 2 --out build/h_verif29/top_power_seed2

All twelve runs passed at both levels, in 4.9 s of simulation at the top and
5.3 s at the cluster, and the workload gave 50.32 cycles a tree. Release
1.4.1's figures are read from its sign-off report
(``build/signoff/tree_scorer_write_dropped``) and were not run again.

.. list-table::
   :header-rows: 1
   :widths: 22 12 28 38

   * - configuration
     - draw
     - mutants, all and control
     - survivors
   * - release 1.4.1 top
     - default
     - 30 of 30, 18 of 20
     - top 101 and 105
   * - release 1.5 top
     - default
     - 29 of 30, 18 of 20
     - top 10, 101 and 105
   * - release 1.5 cluster
     - default
     - 28 of 30, 20 of 20
     - cluster 4 and 23
   * - release 1.5 top
     - ``--seed 2``
     - 26 of 30, 20 of 20
     - 11, 20, 23 and 29 of that draw

The default draw is fixed by the configuration and the command, and the run
above drew the same 30 and 20 mutants as the sign-off run of release 1.5 in
``build/signoff/tree_scorer_power``, with the same verdicts. Top mutant 10 survives in both. It holds ``SE`` at 1 on
the write clock gate of lane 1's memory in cluster NW
(``u_cluster_nw.g_lane[1].u_lane.u_memory.u_write_gate.u_icg``), so that
memory's write clock pulses in every cycle. The memory writes only when
``wen_in`` is high, and ``wen_in`` is the gate's own enable with scan off,
so every added edge meets a memory that does not write, and no port changes.
A copy of the RTL in a scratch folder with that one pin held at 1 passed all
thirteen runs in the simulator with assertions left out, as the mutant runs
leave them out, with the same cycles and scores in every run as the
unchanged RTL. With assertions kept, ``workload`` failed on the wrapper's
``write_clock_enabled`` at that instance alone, 30,190 times. The gate
bench's open gate case (``make power-gate-sim-bad``), a gate that passes
every edge, fails on the same assertion, so this kind of fault is caught
there and not at the ports. Its reason is given with the other survivors
below.

The cluster's survivors are release 1.1's two, mutants 4 and 23, with the
same reasons. The review draw has four survivors of its own, which were not
analysed further. They are the value after ``drain_start`` inverted in
cluster SE's ``draining`` (``score_drain.sv:29``), ``lower_north[0]`` of the
sequencer stuck at 1 (``tree_sequencer.sv:195``), bit 1 of the constant in
``wake_q >= 4'd4`` inverted (``tree_scorer.sv:106``), and ``!record_leaf``
stuck at 1 in the read enable of lane 3's memory in cluster SE
(``document_lane.sv:162``).

The run that sign-off leaves out, ``stalls`` with seed 2, was made by
``make bench-runs`` on its own, not yet within a ``make signoff`` run, on
CPUs 12 and 13:

.. code-block:: text

   taskset -c 12,13 make -f Makefile -f flow/bench_runs.mk SIM_CPUS=12,13 bench-runs bench-runs-bad

.. list-table:: ``+test=stalls +seed=2 +period_ns=1`` in the simulator
   :header-rows: 1
   :widths: 28 36 12 10 14

   * - configuration
     - RTL and bench
     - cycles
     - scores
     - time
   * - ``tree_scorer_write_dropped``
     - ``build/tree_scorer_write_dropped/src``
     - 33,208
     - 665
     - 1.4 s
   * - ``score_cluster_power``
     - ``build/power/src``
     - 33,208
     - 665
     - 1.5 s
   * - ``tree_scorer_power``
     - ``build/power/src``
     - 33,208
     - 665
     - 1.4 s

Each run passed. The time is the simulator's compile and run together. The
step reads the RTL and bench files from each design file, in its order, and
adds the memory and clock gate models of ``rtl/models/`` (sign-off makes the
gate's from Liberty). A run passes when the simulator exits with 0 and the
log's last line is ``BENCH PASS`` with no ``BENCH FAIL``. It fails when the
simulator cannot run, a listed file is missing or the pass line is not seen,
and every design is run before the step fails. ``make bench-runs-bad`` runs
release 1.5's top with ``tests/cases/bench_bad/event_counter.sv``, a counter
that wraps past its top instead of holding, and fails unless the bench fails
on a counter read.

The simulator's traffic for a seed is not Verilator's. Three processes of
the bench draw from one random generator at each clock edge, and the two
simulators run them in different orders, which the language allows. Sign-off's
bench binary of release 1.5's top, run by hand with the same plusargs, passed
with 726 scores in 33,413 cycles. The step therefore makes the run that the
seed names on each design, but not the stream of gaps that sign-off's
simulator would draw for it.

Mutants
-------

Mutants are drawn with the default seed, so every column has the same
mutants. Both levels meet both bars. The last column is the run with the
exact pass lengths, the collector's tags formed from ``sc_doc`` and the
ready and acknowledge outputs gated by synchronizers of their own, from the
release's whole sign-off run. The survivors left have no
row in the open items, because sign-off refuses a row under which nothing
fails, and their reasons are given below instead.

.. list-table::
   :header-rows: 1
   :widths: 14 12 19 19 19 17

   * - level
     - draw
     - first
     - second
     - pass lengths
     - bar
   * - cluster
     - all
     - 24 of 30 (80%)
     - 28 of 30 (93%)
     - 28 of 30 (93%)
     - 26 of 30
   * - cluster
     - control
     - 18 of 20
     - 18 of 20
     - 20 of 20
     - 14 of 20
   * - top
     - all
     - 27 of 30
     - 29 of 30
     - 30 of 30
     - 26 of 30
   * - top
     - control
     - 17 of 20
     - 18 of 20
     - 18 of 20
     - 14 of 20

In the last cluster run control mutant 100 was proved equivalent and 110
(``~scan_en`` of a node bank's read enable stuck at 1) was set aside as a
RAM change with no effect, and both were redrawn.

.. list-table:: Survivors now caught
   :header-rows: 1
   :widths: 12 52 12 24

   * - mutant
     - change
     - run
     - test
   * - cluster 1
     - ``steps[step_doc] == 7'd127`` stuck at 0 (no step bound in one lane)
     - ``marks``
     - two full passes that loop in every lane hang
   * - cluster 18
     - constant bit 3 inverted in ``5'(p) < loaded_count``
     - ``marks``
     - an unloaded place holding a looping document walks and marks a short batch
   * - cluster 21
     - lane 6 taken as a bank 0 requester against one other lane in ``same_bank``
     - ``banks``
     - lane 6 alone on bank 1 loses a cycle a tree to retries of lane 7 on
       bank 0, 1016 cycles against the model's 1010
   * - cluster 29
     - ``steps[0]`` stuck at 1 (bound after 64 records)
     - ``marks``
     - a chain of 127 internal records must reach its leaf
   * - cluster 95
     - ``next_ready`` stuck at 0 as the condition for ``WAIT_TREE``
     - ``banks``
     - a tree change with the next tree complete takes 3 cycles, so the chain
       passes take 733 cycles against the model's 730
   * - cluster 96
     - ``send`` inverted in the ``sc_doc`` register
     - ``handover``
     - the collector now forms each tag from ``sc_doc``, and a stale
       ``sc_doc`` repeats a tag
   * - top 7
     - one-tree schedule start 2 made 0
     - ``ecc``
     - a one-tree model with a single error counts 7 corrections, 3 to 4 expected
   * - top 12
     - ``done_q[2]`` set at a pass start
     - ``marks``
     - a late step bound in cluster 2 leaves its pass unmarked
   * - top 98
     - ``!bound_hit`` stuck at 1 in ``step_pending``
     - ``marks``
     - a walk ended by the bound keeps walking into the next tree

.. list-table:: Survivors that no port-level test reaches
   :header-rows: 1
   :widths: 12 36 52

   * - mutant
     - change
     - reason
   * - cluster 4
     - lane memory ``read_enable_gated`` stuck at 1
     - the extra reads fall in cycles with no internal record to compare,
       and no stage uses their data
   * - cluster 23
     - ``request_valid`` without reset
     - a request left from before the reset is served with its read dropped
       in the first cycles of the cluster reset, far inside the 8 cycles
       that the manual requires
   * - top 100
     - ``bc_owner_next_q`` without reset
     - every broadcast start loads it before it is used
   * - top 104
     - the ``pass_done`` capture of cluster port 0 without reset
     - it copies the cluster's ``st_pass_done``, which the cluster reset
       holds low, and the collector is in reset in the cycles between
   * - top 10, release 1.5
     - ``SE`` of the write clock gate of lane 1's memory in cluster NW stuck
       at 1
     - the added write clock edges all fall in cycles whose ``wen_in`` is low,
       so the memory's contents never change. Only the wrapper's
       ``write_clock_enabled`` assertion sees it, and mutant runs leave
       assertions out.

Top mutant 14 of the earlier draws changed the shared synchronizer of the
score port, which the RTL no longer has. Coverage and mutants of the last
column come from the release's whole sign-off run.

Coverage
--------

No exclusion is needed at either level.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - level
     - lines
     - branches
     - not reached
   * - cluster
     - 100% (259 of 259)
     - 98.98% (97 of 98)
     - ``cluster_control.sv:118``, a pass start with slot 0 incomplete,
       which the top never issues
   * - top
     - 100% (907 of 907)
     - 99.49% (393 of 395)
     - the same line, and the saturation of a 16-bit counter
       (``register_port.sv:195``), which needs 65,536 events

Gate simulation
---------------

Both levels pass all twelve runs on the synthesized and the final netlists,
from seeds 1 to 3 and from all ones (24 of 24 items at each level). The
cluster's earlier failure was on the bench's side. A reset held from power-up
has no falling edge, so the synchronizer's asynchronous clear cannot act
before the first clock edge, and a random start may show a ready high until
then. The manual's reset section asks for the outputs to fall with the
assertion, which such a start does not have. The monitor now judges the
reset from the second edge on.

Checks shown to fail
--------------------

Each new check was run once on a bad input and failed. The copies of the
RTL were built in a scratch folder, and ``rtl/`` was not changed.

.. code-block:: text

   score stream stalled 92% in the workload
   ERROR cycle 36077: 60.77 cycles a tree, above the 56 that the specification requires

   model queued before the job's first beat was taken, so the model went first
   ERROR cycle 30928: 160 scores marked under a double error in tree 0, expected 240

   no looping document in the middle pass
   ERROR cycle 16697: 0 scores marked around a late step bound in cluster 0, expected 80

   bins that reach the leaf in the looping passes
   ERROR cycle 67027: 0 of 160 looping scores marked

   mutant 21 of the cluster (same_bank of lane 6 against lane 7), in the last mutant run
   ERROR cycle 16899: bank 0 retrying took 1016 cycles from its last beat to its first score, the model gives 1010

   a copy of the RTL with next_ready stuck at 0 as the condition for WAIT_TREE (mutant 95)
   ERROR cycle 1615: one shared chain took 733 cycles from its last beat to its first score, the model gives 730
   ERROR cycle 15193: bank 0 shared took 1015 cycles from its last beat to its first score, the model gives 1010
   BENCH FAIL with 11 errors

   a copy of the RTL whose collector steps the tag by the next cluster's count
   ERROR cycle 36181: score tag 0x00000002, expected 0x0000000f

   load paused after beat 11, and a one-tree model for the job end case
   ERROR cycle 387: bench: the load did not pause after beat 10
   ERROR cycle 9170: bench: the five documents were not loaded while the first pass ran

   release 1.5's top with an event counter that wraps past its top (make bench-runs-bad)
   ERROR cycle 21492: STALL_COUNT in a long stall is 0x00000012, expected 0xffffffff
   ERROR cycle 21938: SCORE_COUNT three transfers after 0xfffffffe is 0x00000001, expected 0xffffffff
   bench run bad_counter: failed, as expected

Under the copy with mutant 95 the single-leaf passes keep 184 and 185
cycles, because a tree change that waits for its slot goes through
``WAIT_TREE`` either way. The exact figures in ``banks`` replace its two
earlier checks, which only compared passes with each other.

Open items
----------

The sign-off open items hold no mutant row, since both levels meet both
bars. Arbitration is checked only
through timing at the ports, with the retrying pair at lanes 0 and 7 and the
lane beside them at lane 6, and not for every other choice of lanes. A step
bound above 128 records cannot be told from one at 128, because a walk that
has read 128 internal records is in a cycle and never reaches a leaf, so only
bounds below 128 are checked. Pass lengths are held exactly only for passes
that start in an idle block with both streams running freely, and the drain
of 112 cycles between full passes in ``RTL_TIMING`` was seen at
``LANES = 10`` only.

Release 1.5's top meets the bar of all modules with no margin in the review
draw with seed 2 (26 of 30), and that draw's four survivors have neither a
test nor a reason yet. The ``stalls`` run with seed 2 of release 1.4.1's top
and of release 1.5 is made in the simulator alone, with traffic of its own,
and sign-off's gate simulation and mutants never run it on those designs.

Large-model derivative (release 1.6)
------------------------------------

Release 1.6 stores models of up to 128 trees in two banks of the store and
keeps the function of release 1.5 otherwise. Its testbench is release
1.5's with ``eco/large_model/tb.patch`` applied after the earlier patches,
and ``make large-sources`` writes the patched copy to ``build/large/src``.
Both levels keep release 1.5's twelve runs, unchanged, in
``designs/tree_scorer_large.json`` and ``designs/score_cluster_large.json``,
so the new cases join existing runs.

The patch changes the expected values below from 64 to 128 trees, each with
the reason from the specification's section "Large-model derivative
(release 1.6)" beside it in the bench. It removes no check.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - expected value
     - release 1.5
     - release 1.6
   * - tree limit (``MAX_TREES``) and the bench's store image
     - 64 trees, 8,192 records
     - 128 trees, 16,384 records
   * - ``CONFIG``, read at the start of every run and by background reads
     - bits 14:8 at 64, bits 31:15 at 0
     - bits 15:8 at 128, bits 31:16 at 0
   * - ``TREES``, bits that must read 0
     - 31:7
     - 31:8
   * - the reference's overflow rule
     - beats after the 2,048th dropped, 64 trees
     - beats after the 4,096th dropped, 128 trees
   * - overflow model in ``limits``
     - 64 trees and 70 beats (2,118 beats)
     - 128 trees and 70 beats (4,166 beats)
   * - overflow model in ``write_dropped``
     - 2,053 beats
     - 4,101 beats

One stimulus changes with them. Beats past the tree limit now carry random
leaf records where they repeated the start of the model, because a beat
that is stored instead of dropped would otherwise write what the word
already holds.

The new cases are in these runs:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - case
     - run
     - checked
   * - models of 65, 128, 64, 7 and 127 trees in turn, each with a full and a
       partial pass
     - ``models``
     - every score against the bench's walk. The models of 64 and 7 trees
       follow one of 128, so a record read from bank 1 would change their
       scores.
   * - 4,096 beats
     - ``limits``
     - ``TREES`` 0x80, ``MODEL_FORMAT`` 0, scores
   * - 4,097 beats
     - ``limits``
     - ``TREES`` 0x80, ``MODEL_FORMAT`` 1, and the 4,097th beat must not
       reach tree 0
   * - 2,049 beats, ending on the first beat of tree 64, whose root is a leaf
     - ``limits``
     - ``TREES`` 65, ``MODEL_FORMAT`` 1, scores
   * - single errors in a data bit of tree 64 and a check bit of tree 127
     - ``ecc``
     - ``ECC_CORRECTED`` 4 after two passes, no mark
   * - a double error in two leaf value bits of tree 64 of a 65-tree model,
       then a clean model of 64 trees
     - ``ecc``
     - ``ECC_DETECTED`` 2 and every score marked, then 0 and no mark
   * - reset case 5: a reset while a model of 65 to 128 trees loads, at a
       random beat from 2,048 on, then a new model, a document and register
       requests from cycle 1
     - ``reset`` (seeds 1, 2)
     - the checks of the other reset cases, ``TREES`` at 0 while the new
       model loads, and the new model's scores

The workload run and its goal of 56 cycles a tree are unchanged (50.32).
The cycles below are those of the top's bench check, and the cluster's
runs give the same figures. Release 1.5's come from its sign-off run
(``build/signoff/tree_scorer_power``).

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - run
     - release 1.5 cycles
     - release 1.6 cycles
     - release 1.6 scores
   * - ``workload``
     - 30,611
     - 30,611
     - 640
   * - ``reset`` (seeds 1, 2)
     - 38,173 and 32,969
     - 78,512 and 67,787
     - 926 and 737
   * - ``ecc``
     - 24,021
     - 64,719
     - 837
   * - ``stalls`` (seed 1)
     - 33,343
     - 33,343
     - 561
   * - ``models``
     - 18,385
     - 81,689
     - 703
   * - ``extremes``
     - 46,821
     - 46,821
     - 293
   * - ``limits``
     - 142,054
     - 170,457
     - 3,487
   * - ``handover``
     - 16,691
     - 16,691
     - 275
   * - ``marks``
     - 74,706
     - 74,706
     - 1,924
   * - ``banks``
     - 21,276
     - 21,276
     - 321
   * - ``write_dropped`` (seed 1)
     - 32,193
     - 34,150
     - 124

The twelve runs take 10.0 s of simulation at the top and 8.3 s at the
cluster, against 4.9 and 5.3 s in release 1.5 and the 40 s allowed. The
limit of twelve still forces two choices. Each new case runs with one seed,
except the reset case, which both ``reset`` seeds make. ``stalls`` with seed
2 stays out of sign-off as in release 1.5, and ``make bench-runs`` makes it
on both levels (665 scores in 33,208 cycles, passed). The random traffic of
``stalls`` keeps to models of 4 to 16 trees, so only the traffic ahead of
reset case 5 runs random jobs on models in bank 1.

Sign-off's bench, mutant and coverage checks were run at both levels on the
copy that ``make large-sources`` writes, with the default draw:

.. code-block:: text

   taskset -c 6,7 signoff run signoff/score_cluster_large.toml --only bench,mutants,coverage --out build/h_tb30/cluster_function
   taskset -c 6,7 signoff run signoff/tree_scorer_large.toml --only bench,mutants,coverage --out build/h_tb30/top_function

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 20 24

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - cluster
     - 28 of 30
     - 20 of 20
     - 100% (259 of 259)
     - 98.98% (97 of 98)
   * - top
     - 29 of 30
     - 18 of 20
     - 100% (960 of 960)
     - 99.52% (413 of 415)

Both levels meet both bars with no exclusion. The branches not reached are
release 1.5's: ``cluster_control.sv:118`` at both levels, and the
saturation of a 16-bit counter (``register_port.sv:213``) at the top. The
survivors are the earlier releases' own, in logic that the derivative does
not change, and none of them changes a port in any cycle. Top 9 holds
``SE`` at 1 on the write clock gate of lane 1's memory in cluster NW, as
release 1.5's top mutant 10 does. Top 101 and 105 are the lost resets of
``bc_owner_next_q`` and of cluster port 0's ``pass_done``, and cluster 4
and 23 are lane 8's ``read_enable_gated`` stuck at 1 and the lost reset of
``request_valid``, all with the reasons given above. No test at the ports
can tell them from the RTL, so none was added. Two mutants of the top's draw fall
in the units that the derivative changes (the format error of
``model_slice``, and the write enable of bank 0's macro at record position
1), and both are caught.

Because the draw reaches little of the new logic, six faults of it were
also tried by hand. A scratch copy of the derivative's RTL
(``build/h_tb30/bad``) takes each fault under a plusarg, and all twelve runs
were made on it in Verilator. Every fault fails at least one run:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - fault
     - runs that fail
     - a failing line
   * - bank 1 never written (its port enable without the load)
     - ``reset`` (both), ``ecc``, ``models``, ``limits``
     - ``models``, cycle 26882: tag 0x000000f8 scored 0xfffe7b80, expected
       0xfffeaff5
   * - read select stuck at bank 0
     - ``reset`` (both), ``ecc``, ``models``, ``limits``
     - ``models``, cycle 26120: tag 0x000000f8 scored 0xfffef854, expected
       0xfffeaff5
   * - read select stuck at bank 1
     - all twelve
     - ``limits``, cycle 889: tag 0x00000000 scored 0x00000000, expected
       0x000042a0
   * - beats after the 4,096th stored (drop bit ignored)
     - ``limits``
     - cycle 145799 in the 4,166-beat model, and again at cycle 165144 after
       the 4,097-beat model
   * - release 1.5's tree count rule (64 on overflow, index bits 10:5)
     - ``reset`` (both), ``ecc``, ``models``, ``limits``, ``write_dropped``
     - ``limits``, cycle 150982: TREES after 4096 beats is 0x00000040,
       expected 0x00000080
   * - the cluster's last tree index of 6 bits
     - ``reset`` (both), ``ecc``, ``models``, ``limits``
     - ``reset`` seed 1, cycle 33489: tag 0x0000008e scored 0x00040e16,
       expected 0x0003d01a

The drop fault's second line and the ``TREES`` line come from a copy of
the bench that does not stop at 20 errors and prints the start of each
model case. With the wrap-around data of release 1.5's bench, the drop
fault would have passed, because beat 4,096 repeated beat 0.

Gate simulation and the mutants of a second draw were not run for the
derivative. A read select taken from the port stage instead of the array
stage changes no port, because the bank bit of the read address holds
still through each broadcast and until the next one starts. The bench cannot see it, nor which bank is
clocked, and the store bank bench (``make store-bank-sim``) checks both.

Store bank gate bench
~~~~~~~~~~~~~~~~~~~~~

The large-model derivative's ``model_store`` holds eight
``fakeram7_2048x39`` in two banks, with trees 0 to 63 in bank 0 and trees
64 to 127 in bank 1. Each macro keeps release 1.5's ``store_memory`` wrapper
and its clock gate, and both take the port enable of the macro's own bank,
so an access clocks four macros and leaves the other bank's four still. A
read carries its bank bit through the port and array stages to a 2:1
multiplexer for each record position ahead of the raw capture. The
wrappers' assertions compare each gate with its own enable, so a gate that
follows the wrong bank, or a select taken from the wrong stage, passes them.
``tests/power/store_bank_tb.sv`` checks the store as a unit, on the
derivative's copy of the sources (``build/large/src`` after ``make
large-sources``) with the kit's macro and clock gate models.

Checks
^^^^^^

The bench predicts every access from its own stimulus. A beat taken at edge
``e`` reaches the macros at ``e + 3`` and a read at ``e + 1``. A reset edge
cancels the accesses due in the three edges after it. Each macro's gated
clock is counted at every edge after the first reset edge and compared with
that prediction.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - check
     - rule
   * - ``read``
     - every broadcast or single read returns the decoded record last written
       to that bank and word, with no corrected or detected error, and with its
       group, last, slot and owner bits
   * - ``clock``
     - at an edge with an access, each macro pulses once if the access is to
       its own bank and not at all otherwise, for loads and reads alike
   * - ``idle``
     - at an edge with no access and no shift, no macro pulses, and no gated
       clock edge is unknown
   * - ``reset``
     - after every reset edge each macro's clock enable is 0
   * - ``shift``
     - with ``scan_en`` at 1 every macro pulses at every edge, and no macro
       sees ``ce_in`` at 1 at such an edge

Loads and reads never overlap, as in the top. A read starts only when the
store's ``idle`` output is 1 and ``write_hold`` holds the loads back, which
is what the sequencer does. The traffic, in this order:

* reset, idle cycles and a shift stretch with no traffic
* beats 1,920 to 2,175 (trees 60 to 67) back to back, so beat 2,048 is
  written in the edge after beat 2,047 (the bench stops if it is not)
* fourteen whole trees of both banks in random order, with random gaps and
  ``write_hold`` stalls
* 128 single beats to alternating banks, one in eight of them dropped
* every loaded tree broadcast in random order, a third of them back to back
  with the previous one, so adjacent reads switch banks
* 256 single reads of written words of either bank, mostly adjacent
* 16 loads and 16 reads of written words in shift, then the 16 loaded words
  read back after shift, unchanged
* six bank 0 trees loaded again over the words that bank 1 holds for trees
  64 to 67, 124 and 125, then all twelve trees broadcast
* a reset in a bank 1 load with beats in flight, then that tree loaded and
  broadcast, and tree 63 broadcast

Inputs that the store ignores in a cycle (the read address without
``read_valid``, the beat without ``beat_valid``) are random.

Run
^^^

The run below was made at commit 7b6e749 on CPU 14, from the copy of
``build/large/src`` that ``make large-sources`` gave at that commit, with
its outputs in ``build/sim_large/store_bank``:

.. code-block:: text

   make -f Makefile -f flow/store_bank_checks.mk SIM_CPUS=14 store-bank-sim store-bank-sim-bad

.. code-block:: text

   cycles: 2913, edges checked 2912, in shift 47, records checked 1424, in shift 16, bank changes between adjacent accesses 251
   bank 0: 1378 accesses (632 writes, 746 reads), 47 shift edges, pulses by position 1425 1425 1425 1425, 16 accesses blocked in shift
   bank 1: 1090 accesses (412 writes, 678 reads), 47 shift edges, pulses by position 1137 1137 1137 1137, 16 accesses blocked in shift
   failures: read 0, clock 0, idle 0, reset 0, shift 0
   store bank bench good: passed in 113 ms

.. list-table:: good run, 2,913 cycles
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - bank
     - writes
     - reads
     - shift edges
     - pulses of each macro
     - accesses blocked in shift
   * - 0
     - 632
     - 746
     - 47
     - 1,425
     - 16
   * - 1
     - 412
     - 678
     - 47
     - 1,137
     - 16

Each macro's pulses are its bank's accesses plus the shift edges, and no
store assertion fired. Both targets together took 1.8 s of wall time, each
simulator run between 61 and 113 ms.

Bad cases
^^^^^^^^^

Each bad case is a patch in ``tests/cases/store_bank_bad/``, applied to a
fresh copy of the store's five sources in its own folder. The target
requires the run to fail, the bench's failing checks to be exactly those
listed, and the store's assertions that fired to be exactly those listed.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - case
     - change
     - failing checks (count), assertions
   * - ``bank_one_gate_open``
     - bank 1's clock enable is the port enable of either bank, its array
       enable stays its own
     - ``clock`` (5,512), none
   * - ``bank_one_enable_open``
     - bank 1's port enable register loses the bank term
     - ``clock`` (5,512) and ``read`` (375), none
   * - ``select_port_stage``
     - the read multiplexer selects by ``port_bank_q``
     - ``read`` (169), none
   * - ``select_stuck_low``
     - the read multiplexer always selects bank 0
     - ``read`` (678), none
   * - ``enables_unreset``
     - ``port_enable_q`` loses its reset
     - ``idle`` (40) and ``reset`` (40), none
   * - ``gate_without_scan``
     - the gate's ``SE`` is tied to 0
     - ``shift`` (248), none
   * - ``shift_reaches_array``
     - the array enable is no longer held low in shift
     - ``shift`` (128), none
   * - ``gate_open``
     - the gate passes every edge
     - ``clock`` (9,872) and ``idle`` (3,176), ``a_clock_enabled`` at all
       eight memories (13,048)

The first failing line of each expected check:

.. code-block:: text

   bank_one_gate_open    FAIL clock: position 0 bank 1 clock pulse count 1, expected 0, unknown 0, at a bank 0 access, edge 27
   bank_one_enable_open  FAIL clock: position 0 bank 1 clock pulse count 1, expected 0, unknown 0, at a bank 0 access, edge 27
                         FAIL read: bank 1 tree 64 beat 0 read a3fc9b3e4177d3dda3de20c1458e6293 (corrected 0000, detected 0000), expected 852da2944add794820103e57713f5bf1, edge 1060
   select_port_stage     FAIL read: bank 0 tree 17 beat 31 read xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx (corrected xxxx, detected xxxx), expected e50783db7d1a77f2f3146cfcb26885fd, edge 990
   select_stuck_low      FAIL read: bank 1 tree 127 beat 0 read e50783db7d1a77f2f3146cfcb26885fd (corrected 0000, detected 0000), expected 303e4f630f9e7a141b9d2f7414b1d3c9, edge 991
   enables_unreset       FAIL idle: position 0 bank 0 clock pulse count 0, expected 0, unknown 1, with no access, edge 1
                         FAIL reset: position 0 bank 0 clock enable x after a reset edge, edge 0
   gate_without_scan     FAIL shift: position 0 bank 0 clock pulse count 0, expected 1, unknown 0, in shift, edge 14
   shift_reaches_array   FAIL shift: position 0 bank 0 array enabled at a shift edge, edge 2046
   gate_open             FAIL clock: position 0 bank 1 clock pulse count 1, expected 0, unknown 0, at a bank 0 access, edge 27
                         FAIL idle: position 0 bank 0 clock pulse count 1, expected 0, unknown 0, with no access, edge 1

The first four cases pass every assertion of the wrappers, because each
wrapper's clock enable still covers its own array enable. Only the bench's
edge count and record checks see them. ``select_port_stage`` fails at the
last word of a broadcast where the next cycle's read address names the
other bank, and at single reads next to a read of the other bank. The
bench shows only the first ten failures of a check, but the run has 36
broadcasts, so at least 133 of its 169 failures are single reads.

The targets were also seen to fail, with a "cannot run" line, on a missing
bench, on a simulator that does not start, on a run cut short by the time
limit (``STORE_BANK_TIMEOUT``, 300 s), on a missing case patch and on a
patch that does not apply. With a bad copy given as the good sources the
good run failed, and with a wrong expected check the bad case failed.

Findings and limits
^^^^^^^^^^^^^^^^^^^

The store's RTL agreed with the specification in every check, and no case
had to be listed as a miss.

The following were not checked:

* The bank bits' reset. A read always sets them before they are used, so an
  unreset bank bit would not fail the bench.
* The latency from a read to ``out_valid``. Records are compared in order
  only.
* ``ECC_INJECT`` and errors in either bank. The injection value is held at 0.
* The netlists. The run is RTL only, and in RTL shift does not move the
  scan chain, so only the gates and the array enables are checked in shift.
* Other draws. The bench runs one fixed draw of its random stimulus.

Top fixes (releases 1.5.1 and 1.6.1)
------------------------------------

The testbench takes ``eco/top_fixes/tb.patch`` after the earlier patches in
both releases, and ``eco/large_model/tb.patch`` applies after it with
offsets alone. The new cases join three runs, since sign-off allows twelve.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - cases
     - checked
   * - ``handover``
     - a flush with ``reg_req`` 1 to 11 cycles after the last beat of an
       80-document job on a one-tree model; 8 to 16 cycles after the
       release of 24 held scores of a 160-document job, so that its second
       pass starts behind the first one's drain; and once 5 cycles before
       the first pass's last score on the 64-tree reference workload
     - the job's last score carries ``m_score_tlast``, then a one-document
       job and a model are taken within 2,000 cycles (20,000 on the
       workload)
   * - ``write_dropped``
     - a ``NEXT_TAG`` write of 0x0A001234 with ``reg_req`` from 4 cycles
       before to 5 cycles after a job's first beat
     - the document's tag, ``WRITE_DROPPED`` against the outcome, the
       register read back, and the next document's tag
   * - ``models``
     - ``STATUS`` reads from 6 cycles before to 6 cycles after a model's
       first beat and from 8 cycles before to 6 after its last
     - every word is the one before or after the beat, and the exact word
       where the manual fixes it

The ``handover`` run grows from 15,701 to 110,569 cycles, most of it the
flush sweep, and every run stays under 5 s in the simulator. On the
mended RTL of both releases the twelve runs pass, and on the patched
testbench with release 1.5's ``feature_dispatch``, ``score_collector`` and
``register_port`` the three runs fail by their new checks (runs/top_fixes.rst
gives the lines). The offsets of the sweeps that fail there are ``t + 6``,
``r + 12``, ``s - 5`` and ``c + 1``.

The testbench also holds the design's assertions off (``$assertoff``) from
time 0 until the falling edge before cycle 9 after the first release of
``core_rst_n``, the first cycle in which the block takes beats and requests.
Sign-off's gate simulation of release 1.6.1's synthesized top failed all
twelve runs from its third random start with

::

   [2000] %Error: node_bank.sv:54: Assertion failed in tree_scorer_tb.dut.u_u_cluster_sw.u_window.g_bank[0].u_bank.no_read_write_collision: 'assert' failed.

at the second edge of the initial reset. The memory wrappers have no reset
input, so their assertions see the random enables and addresses of a start
until the reset has reached the registers that drive them. Release 1.5.1
passed from the same starts, because its random values fell otherwise. With
the change, all 48 runs of the synthesized netlist pass in sign-off's
simulator. A node bank copy with a read and a write of one address forced
at cycle 9 after the release, at 200 ns, and two cycles into a mid-run reset
still fails. Resets in mid-run keep the assertions on.

Sign-off's draw gives 29 of 30 and 18 of 20 mutants caught at the top of
both releases, with release 1.5's and 1.6's survivors, and line coverage of
100% at both levels.
