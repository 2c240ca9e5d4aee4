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
runs take about 4 s together in Verilator, against the 40 s that gate
simulation and mutants allow.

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
     - leaves at both ends of the signed range, ``BASE_SCORE`` limits, tag wrap
     - 32,225
     - 125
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
     - chains that keep lanes on one bank or on four banks, and retries on one bank beside a lane on another
     - 16,948
     - 220

The workload figure is 50.32 cycles a tree (``FIGURE tree_cycles``), from
eight passes as the specification's tree cycles section asks. With six
passes it was 50.26.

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
not covered by the manual, and the bench fails rather than guess.

Mutants
-------

Mutants are drawn with the default seed, so the before and after columns
have the same mutants. Both levels now meet both bars. The survivors left
have no row in the open items, because sign-off refuses a row under which
nothing fails, and their reasons are given below instead.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - level
     - draw
     - before
     - after
     - bar
   * - cluster
     - all
     - 24 of 30 (80%)
     - 28 of 30 (93%)
     - 26 of 30
   * - cluster
     - control
     - 18 of 20
     - 18 of 20
     - 14 of 20
   * - top
     - all
     - 27 of 30
     - 29 of 30
     - 26 of 30
   * - top
     - control
     - 17 of 20
     - 18 of 20
     - 14 of 20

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
     - lane 6 alone on bank 1 loses a cycle a tree to retries of lane 7 on bank 0
   * - cluster 29
     - ``steps[0]`` stuck at 1 (bound after 64 records)
     - ``marks``
     - a chain of 127 internal records must reach its leaf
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
   * - cluster 95
     - ``next_ready`` stuck at 0 as the condition for ``WAIT_TREE``
     - costs one cycle when the next tree is already complete (730 to 733
       cycles in ``banks``, the same in every configuration). The
       specification bounds throughput at 56 cycles a tree and sets no cost
       for a tree change.
   * - cluster 96
     - ``send`` inverted in the ``sc_doc`` register
     - ``tree_scorer`` leaves ``sc_doc`` unconnected, and the cluster has no
       bench of its own
   * - top 14
     - ``meta_q`` of the score port synchronizer stuck at 1
     - the port gate opens a cycle early while the score register is still
       held by the later control reset, so ``m_score_tvalid`` stays low
   * - top 99
     - ``bc_owner_next_q`` without reset
     - every broadcast start loads it before it is used
   * - top 103
     - the ``pass_done`` capture of cluster port 0 without reset
     - it copies the cluster's ``st_pass_done``, which the cluster reset
       holds low, and the collector is in reset in the cycles between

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
     - 100% (899 of 899)
     - 99.49% (392 of 394)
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

Each new check was run once on a bad input and failed:

.. code-block:: text

   score stream stalled 92% in the workload
   ERROR cycle 36077: 60.77 cycles a tree, above the 56 that the specification requires

   chain 0 cut to 13 records against 26 on the other chains
   ERROR cycle 2752: chains in four banks (spread 1) took 730 cycles against 418 on one shared chain

   model queued before the job's first beat was taken, so the model went first
   ERROR cycle 30928: 160 scores marked under a double error in tree 0, expected 240

   no looping document in the middle pass
   ERROR cycle 16697: 0 scores marked around a late step bound in cluster 0, expected 80

   bins that reach the leaf in the looping passes
   ERROR cycle 67027: 0 of 160 looping scores marked

   mutant 21 of the cluster (same_bank of lane 6 against lane 7)
   ERROR cycle 16899: retries on bank 0 moved a pass set by bank 1 from 1010 to 1016 cycles

   load paused after beat 11, and a one-tree model for the job end case
   ERROR cycle 387: bench: the load did not pause after beat 10
   ERROR cycle 9170: bench: the five documents were not loaded while the first pass ran

Open items
----------

The row ``score_cluster:mutants:all`` in the sign-off open items now fails
the check as stale ("nothing fails under the pending row"), since the
cluster reaches 93%, and it has to be removed. Arbitration is checked only
through timing at the ports, with the retrying pair at lanes 0 and 7 and the
lane beside them at lane 6, and not for every other choice of lanes. A step
bound above 128 records cannot be told from one at 128, because a walk that
has read 128 internal records is in a cycle and never reaches a leaf, so only
bounds below 128 are checked.
