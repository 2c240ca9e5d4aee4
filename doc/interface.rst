Ugento-TS interface
===================

Ugento-TS scores gradient-boosted tree ensembles on batches of binned
documents. It has one clock (``core_clk``), one reset (``core_rst_n``) and
four interfaces at the top level: the model stream, the feature stream, the
score stream and the register port. This manual gives what is seen at the
ports of ``tree_scorer`` and of the hardened cluster ``score_cluster``. The
design itself is described in the specification.

Release 1.5 has the ports, registers and behaviour of release 1.4.1. Its
memory clock gates are not seen at the ports. Release 1.6, the large-model
derivative, takes models of up to 128 trees, and its own section at the end
gives the values that differ. Releases 1.5.1 and 1.6.1 behave as this manual
gives, and what it says of release 1.5 or 1.6 holds for them too. Releases
1.0 to 1.6 also differ from it in three points. A flush whose close falls in the
cycle in which a full pass starts loses the job end, and the block then
takes no job and no model until a reset. A ``NEXT_TAG`` write taken in the
cycle in which a document starts leaves ``NEXT_TAG`` one below the next
tag. ``LOADING`` changes one cycle ahead of ``MODEL_VALID`` and ``IDLE``.

Every port of ``tree_scorer`` is sampled and driven on the rising edge of
``core_clk``. The streams follow the AXI4-Stream handshake: a beat is
transferred in a cycle in which both ``tvalid`` and ``tready`` are high, and
a source must hold ``tvalid`` and its data until that cycle.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously and released synchronously inside
   * - ``s_model_tdata``
     - in
     - 128
     - four records of the model, record ``4k+b`` of a tree in bits ``32b+31:32b`` of beat ``k``
   * - ``s_model_tvalid``
     - in
     - 1
     - model beat valid
   * - ``s_model_tlast``
     - in
     - 1
     - last beat of the model
   * - ``s_model_tready``
     - out
     - 1
     - model beat accepted
   * - ``s_feat_tdata``
     - in
     - 128
     - two 64-bit entries of a document, entry ``2j`` in bits 63:0 and entry ``2j+1`` in bits 127:64 of beat ``j``
   * - ``s_feat_tvalid``
     - in
     - 1
     - feature beat valid
   * - ``s_feat_tlast``
     - in
     - 1
     - last beat of a document (beat 15)
   * - ``s_feat_tuser[0]``
     - in
     - 1
     - on the last beat of a document: the document ends its job
   * - ``s_feat_tready``
     - out
     - 1
     - feature beat accepted
   * - ``m_score_tdata``
     - out
     - 64
     - tag in bits 63:32, score in bits 31:0
   * - ``m_score_tvalid``
     - out
     - 1
     - score valid
   * - ``m_score_tlast``
     - out
     - 1
     - the score of the last document of a job
   * - ``m_score_tuser[0]``
     - out
     - 1
     - error mark: the score's pass met a double-bit error or a walk ended by the step bound
   * - ``m_score_tready``
     - in
     - 1
     - score accepted
   * - ``reg_req``
     - in
     - 1
     - register request, high for one cycle
   * - ``reg_we``
     - in
     - 1
     - with ``reg_req``: 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - with ``reg_req``: byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - with ``reg_req``: write data
   * - ``reg_ack``
     - out
     - 1
     - high for one cycle when a request is done
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high for a read, 0 otherwise and in
       the acknowledge of a write (outside reset)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs; chain ``4c+i`` runs through chain ``i`` of cluster ``c``, chains 16 to 19 through the top logic
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs

Port timing
~~~~~~~~~~~

Outputs are valid at their pin a set time after the ``core_clk`` edge at the
block's clock port, and stay valid until the block's own clock insertion has
passed after the next edge. Inputs are sampled by registers clocked later
than the port edge, so a sender must hold an input for the hold window after
each edge. The figures are for the slow (SS) and fast (FF) corners of the
layout as built.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - SS
     - FF
   * - ``s_model_tready`` valid after the edge, at most
     - 520 ps
     - 520 ps
   * - ``s_feat_tready`` valid after the edge, at most
     - 570 ps
     - 570 ps
   * - ``m_score_*`` valid after the edge, at most
     - 470 ps
     - 470 ps
   * - ``reg_ack``, ``reg_rdata`` valid after the edge, at most
     - 420 ps
     - 420 ps
   * - input hold window after the edge
     - 360 ps
     - 230 ps

An input must be stable from its setup point, 1000 ps less its interface
delay (450 ps for the model stream, 400 ps for the features, 500 ps for
``m_score_tready`` and 550 ps for the register port) counted from the mean
clock arrival at the block's registers, until the hold window after the
next edge has passed.

Data formats
------------

Tree records
~~~~~~~~~~~~

A tree has 128 record slots, and record 0 is its root. Every slot is
loaded from the model stream, so a child link that names a slot that the
tree does not use reads whatever the model put there.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bits
     - internal record
     - leaf record
   * - 31
     - 0
     - 1
   * - 30
     - default direction of a missing value, 1 for right
     - 0
   * - 29:22
     - feature index
     - 0
   * - 21:14
     - threshold bin
     - 0
   * - 13:7
     - left child slot
     - 0
   * - 6:0
     - right child slot
     - 0
   * - 15:0
     -
     - leaf value, signed

Bits that the table gives as 0 are not checked and have no effect.

Documents
~~~~~~~~~

A document has 256 features of 8 bits, sent as 32 entries of 64 bits in
16 beats. Feature ``8e+i`` is byte ``i`` (bits ``8i+7:8i``) of entry ``e``.
Bin 255 marks a missing value.

Walk and score
~~~~~~~~~~~~~~

A document walks each tree from the root. At an internal record it goes to
the left child when its bin is not missing and is at most the threshold, to
the right child when the bin is not missing and above the threshold, and in
the default direction when the bin is missing. At a leaf, the leaf value is
sign-extended to 32 bits and added into the document's score. The score of
a document is ``BASE_SCORE`` plus the leaf values of every tree of the
model, modulo 2^32.

A walk that has read 128 internal records in one tree without reaching a
leaf is ended. It adds nothing to the score for that tree, and its pass is
marked with an error (see `Errors`_).

Model stream
------------

A model is a sequence of trees, 32 beats a tree, with ``s_model_tlast`` on
its last beat. The number of trees is the number of beats divided by 32 and
rounded up, at most 64. A model of 1 to 64 whole trees is well formed.

* When ``s_model_tlast`` comes on a beat other than the last of a tree, the
  model ends there. The tree count is rounded up, the missing records of the
  last tree are undefined, and ``STATUS.MODEL_FORMAT`` is set.
* Beats after the 2048th of a model are accepted and dropped until
  ``s_model_tlast``, the tree count is 64, and ``STATUS.MODEL_FORMAT`` is
  set.

The first beat of a model is accepted only when no job is open (the last
accepted document ended its job, or no document has been accepted since
reset), no document is held in the block (every accepted document has left
the score stream) and no tree broadcast is in progress. From the first beat
to ``s_model_tlast`` no document that starts a job is accepted, and no
score of the old model can be pending. A model that has started loading is
no longer usable: ``STATUS.MODEL_VALID`` falls with the first beat and rises
after the last. The beats after the first are accepted at up to one a cycle.

A model beat that begins to wait (``s_model_tvalid`` high) in a cycle
blocks every document that starts a job from the second cycle after it.
Documents of a job that has already started are still accepted, so the model
is loaded after that job's last score has left. Where the first beats of a
model and of a document that starts a job wait in an idle block, the one
whose tvalid rose first goes first, and the model where both rose in the
same cycle.

Feature stream
--------------

A document is 16 beats. The block counts the beats, and ``s_feat_tlast`` is
expected on the 16th. A document whose ``s_feat_tlast`` is missing on beat
15, or present on another beat, is still taken as 16 beats, and
``STATUS.FEAT_FORMAT`` is set. ``s_feat_tuser[0]`` is read on beat 15 only.

A job is the sequence of documents up to and including one that carries
``s_feat_tuser[0]``, or up to a flush (``CONTROL.FLUSH``). Every document of
a job is scored with one model.

* The first beat of a document that starts a job is accepted only when a
  model is loaded (``STATUS.MODEL_VALID``), no model beat blocks it (see
  above), and the pass that holds the previous job's last document has
  started.
* Other beats are accepted as buffer space allows.

The sustained rate is one beat every two cycles, since each beat takes two
cycles of writes into a lane memory. Each document gets a tag, its arrival
number modulo 2^32 counted from ``NEXT_TAG``.

Score stream
------------

Each accepted document gives exactly one score beat, ``{tag, score}``.
Scores leave in arrival order: each tag is one more than the tag before,
modulo 2^32, so tag 0 follows tag 0xFFFFFFFF. ``m_score_tlast`` is set on
the score of a job's last document. ``m_score_tuser[0]`` is set on every
score of a pass with an error. Outside reset, both are 0 while
``m_score_tvalid`` is low.

A stalled score stream never drops a score. It stops scoring once every
cluster holds an unsent pass, and then stops feature loading when the
loading batches are full.

Register port
-------------

A request is a cycle with ``reg_req`` high. ``reg_ack`` comes 2 to 8 cycles
later, for one cycle, with ``reg_rdata`` valid for a read. The host must not
raise ``reg_req`` again before it has seen ``reg_ack``: a request that
arrives before the acknowledge of the one before is ignored and gets no
acknowledge. Every request to an address is acknowledged, mapped or not. An
unmapped address reads 0, and a write to it, or to a read-only field, has no
effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - name
     - access
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x55475453
   * - 0x004
     - ``CONFIG``
     - RO
     - bits 3:0 lanes per cluster (``LANES``), 7:4 clusters (4), 14:8 largest tree count (64)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - see below
   * - 0x00C
     - ``CONTROL``
     - WO
     - bit 0 ``FLUSH``: end the current job; reads 0
   * - 0x010
     - ``TREES``
     - RO
     - bits 6:0 tree count of the loaded model, 0 after reset and from a
       model's first beat until its last
   * - 0x014
     - ``BASE_SCORE``
     - RW
     - added to every score; 0 after reset; written only while idle
   * - 0x018
     - ``NEXT_TAG``
     - RW
     - tag of the next accepted document; 0 after reset; written only while idle
   * - 0x01C
     - ``ECC_INJECT``
     - RW
     - bit flips for the next stored record, see below; 0 after reset
   * - 0x020
     - ``ECC_CORRECTED``
     - RO, clear on write
     - bits 15:0 single-bit errors corrected, saturating
   * - 0x024
     - ``ECC_DETECTED``
     - RO, clear on write
     - bits 15:0 double-bit errors detected, saturating
   * - 0x028
     - ``BOUND_COUNT``
     - RO, clear on write
     - bits 15:0 cluster passes with a walk ended by the step bound (one count for each cluster whose pass had one), saturating
   * - 0x02C
     - ``PASS_COUNT``
     - RO
     - bits 31:0 passes started, modulo 2^32
   * - 0x030
     - ``SCORE_COUNT``
     - RW
     - bits 31:0 score beats transferred, saturating; 0 after reset
   * - 0x034
     - ``STALL_COUNT``
     - RW
     - bits 31:0 cycles with ``m_score_tvalid`` high and ``m_score_tready`` low, saturating; 0 after reset

Bits that the tables do not list read 0, and writes to them have no effect.

``STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - bit
     - name
     - access
     - meaning
   * - 0
     - ``IDLE``
     - RO
     - no document is held and no model load is in progress
   * - 1
     - ``MODEL_VALID``
     - RO
     - a model is completely loaded
   * - 2
     - ``LOADING``
     - RO
     - a model load is in progress (from its first beat to ``s_model_tlast``)
   * - 8
     - ``ECC_DOUBLE``
     - W1C
     - a double-bit error has been detected
   * - 9
     - ``STEP_BOUND``
     - W1C
     - a walk has been ended by the step bound
   * - 10
     - ``MODEL_FORMAT``
     - W1C
     - a model did not end on a tree boundary, or had over 64 trees
   * - 11
     - ``FEAT_FORMAT``
     - W1C
     - a document's ``s_feat_tlast`` was not on its 16th beat
   * - 12
     - ``WRITE_DROPPED``
     - W1C
     - a write to ``BASE_SCORE`` or ``NEXT_TAG`` was dropped because ``IDLE`` was 0 (release 1.4 ECO)
   * - 13
     - ``ERROR``
     - RO
     - 1 while any of bits 8 to 12 is 1 (release 1.4 ECO)

``LOADING``, ``MODEL_VALID``, ``IDLE``, ``MODEL_FORMAT`` and ``FEAT_FORMAT``
take their new values in the second cycle after the cycle in which the beat
that changes them is transferred. ``IDLE`` rises at most 8 cycles after the
last score leaves, when no beat has been accepted since. A write to
``BASE_SCORE`` or ``NEXT_TAG`` takes effect only where ``IDLE`` is 1 in the
cycle that the write is done, and is otherwise dropped. Where a feature beat
arrives while such a write is pending, the order is free: read the register
back to see which won.

Bits 12 and 13 exist in release 1.4's ECO'd top and in releases 1.5 to
1.6.1 only, and read 0 in every other release. ``WRITE_DROPPED`` is set by exactly the writes that
the rule above drops, so that a write to ``BASE_SCORE`` or ``NEXT_TAG``
either changes the register or sets the bit, never both and never neither.
It is cleared by a write to ``STATUS`` with bit 12 at 1; a write with bit 12
at 0 leaves it, as a clear of bits 8 to 11 does. Both events are writes of
the one port, so they never meet in a cycle, and a read issued after the
acknowledge of the write that set or cleared the bit returns the new value.
``ERROR`` is formed from bits 8 to 12 of the same read, so a read in the
cycle that an error event sets one of bits 8 to 11 returns either both
bits at 0 or both at 1. ``core_rst_n`` clears both bits. In scan shift the
``WRITE_DROPPED`` register shifts with its chain like every other register,
and ``core_rst_n`` clears it again after the shift.

``ECC_INJECT`` flips up to two bits of one record of the next model beat
stored after the write. Bits 5:0 give the first bit position (0 to 38,
where 0 to 31 are data and 32 to 38 the check bits), bit 6 enables it, bits
13:8 give the second position, bit 14 enables it, and bits 17:16 choose the
record ``b`` of the beat. The register clears itself when the beat is stored.
Positions above 38 flip nothing. Where both fields are enabled with the same
position, that bit is flipped twice and keeps its value.

``SCORE_COUNT`` counts the cycles in which a score beat is transferred, with
``m_score_tvalid`` and ``m_score_tready`` both high. ``STALL_COUNT`` counts
the cycles in which ``m_score_tvalid`` is high and ``m_score_tready`` is low.
Each adds one for each such cycle and holds at 0xFFFFFFFF. A write loads
the written value at any time, idle or not, so a write of 0 clears the
counter and starts a new measurement window.

Both counters take effect at one point for each request. Where ``reg_req``
is high in cycle ``c``, a read returns the count of every event up to and
including cycle ``c + 1`` and of none after it. A write replaces the count
at that same point: the events up to cycle ``c + 1`` are lost, and those
from cycle ``c + 2`` on are added to the written value. An event in cycle
``c + 1`` therefore meets the write, and the write wins.

``core_rst_n`` clears both counters. No event is counted while the block is
in reset, because ``m_score_tvalid`` stays low until the reset has passed, so
a read in the first cycle that the port accepts after a reset returns 0. The
counters count only in functional operation. A scan shift loads their flops
with chain data like every other register, and the reset that follows a
shift clears them (see `Reset`_).

A flush (``CONTROL.FLUSH``) ends the current job at the last document whose
beats have all been accepted, as if that document had carried
``s_feat_tuser[0]``. Where a document is partly received, the flush takes
effect at its end. Where no document has been accepted since the last job
ended, a flush has no effect. Where ``reg_req`` is high in cycle ``c``, the
flush counts the feature beats transferred up to and including cycle
``c + 2``, and the next beat is accepted in cycle ``c + 5`` at the earliest.
With the feature stream quiet, the flush takes effect in the cycle in which
``reg_ack`` answers its write. The score of the document at which it ends
the job then carries ``m_score_tlast`` if that score is first presented on
the score stream (``m_score_tvalid`` high with it) after that cycle. A score
presented in that cycle or before keeps ``m_score_tlast`` at 0, because a
beat does not change while it waits, and the job then ends with no score
carrying its ``m_score_tlast``. Release 1.0 gave ``m_score_tlast`` only
where the flush came before the score had left the pass's drain, so a score
queued in the block at the flush left without it.

Errors
------

Every stored record carries a (39,32) SEC-DED code. A single-bit error is
corrected when the record is broadcast and counted in ``ECC_CORRECTED``. A
double-bit error is counted in ``ECC_DETECTED``, sets
``STATUS.ECC_DOUBLE``, and marks every score of the pass that uses the tree.
Tree 0 of the next pass is broadcast ahead of that pass, and its error
belongs to that pass. A broadcast that is discarded by a new model marks no
score. A model's first beat taken up to 6 cycles after the last beat of the
model before cancels that model's tree-0 broadcast, and the errors of that
tree are not counted. A record with a double-bit error is used as read.

A walk ended by the step bound sets the cluster's error flag for the pass.
Each cluster that reports the flag adds one to ``BOUND_COUNT``, and the flag sets
``STATUS.STEP_BOUND`` and marks every score of its pass. No score of a
pass leaves before every cluster in the pass has finished its last tree, so
a late error marks scores of every cluster.

Passes and batches
------------------

Documents are loaded into one cluster's loading batch of ``2 x LANES``
documents at a time, in cluster order 0, 1, 2, 3. A pass starts when a
model is loaded and tree 0 has reached every cluster, no pass is running,
and either all four loading batches are full or a job has ended. Every
cluster with documents joins the pass. After the pass starts, loading
begins again at cluster 0. Scores drain from the clusters of a pass in
order 0, 1, 2, 3, each in document order, so they leave in arrival order.

The order of requests that meet on one resource:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - model beat and a job's first document, idle block
     - the one that waited first; the model where both began in the same cycle
   * - model beat while a job is open
     - the job's documents go on; the model waits until the job's last score has left
   * - model beat during a tree broadcast
     - waits until the broadcast ends
   * - document of a new job before the previous job's pass started
     - waits until that pass starts
   * - document before any model, or during a load
     - waits until the model is loaded
   * - register write to ``BASE_SCORE`` or ``NEXT_TAG`` while not idle
     - dropped
   * - register read during a pass
     - served; ``SCORE_COUNT`` and ``STALL_COUNT`` hold the events up to the cycle after ``reg_req`` (see `Register port`_), and the other counters and ``STATUS`` are read at a cycle between ``reg_req`` and ``reg_ack`` that this manual leaves free
   * - write to ``SCORE_COUNT`` or ``STALL_COUNT`` and a counted event in the cycle after the write's ``reg_req``
     - the written value is loaded and the event is not counted
   * - ``ECC_INJECT`` write during a model load
     - applies to the next beat stored after the write
   * - reset during a transfer
     - the transfer is lost; every ready and acknowledge output falls with the reset

Reset
-----

``core_rst_n`` must stay low for at least 8 cycles of ``core_clk``. Its
assertion is seen at once: ``s_model_tready``, ``s_feat_tready``,
``reg_ack`` and ``m_score_tvalid`` fall without waiting for a clock edge and
stay low until the reset has passed through the synchronizer and the cluster
copies. ``m_score_tlast`` and ``m_score_tuser`` are 0 from the second edge
in reset, and ``reg_rdata`` from the first. Counting the first rising edge
of ``core_clk`` at which ``core_rst_n`` is high as cycle 1, no beat is
accepted and every register request is ignored, with no acknowledge, in
cycles 1 to 8. From cycle 9 on, beats and requests are taken as in normal
operation. A reset clears the model (``MODEL_VALID`` is 0), every held
document and score, the counters and ``STATUS``, and sets ``BASE_SCORE``,
``NEXT_TAG`` and ``ECC_INJECT`` to 0. Stored records are not cleared.

After a shift, ``core_rst_n`` is asserted for its minimum length before the
block is used, and ``scan_en`` may fall before or during that reset.

Cluster ports
-------------

``score_cluster`` is driven only by the top level. All its ports sit on the
spine-facing edge, and every port but the scan ports is registered inside
the cluster next to its pin. Port budgets are given in the specification.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset copy
   * - ``bc_valid``
     - in
     - 1
     - broadcast beat valid
   * - ``bc_slot``
     - in
     - 1
     - node window slot written
   * - ``bc_group``
     - in
     - 5
     - beat number ``k`` within the tree
   * - ``bc_record``
     - in
     - 128
     - records ``4k`` to ``4k+3``, record ``4k+b`` in bits ``32b+31:32b``
   * - ``bc_last``
     - in
     - 1
     - beat 31, which completes the slot
   * - ``ctl_pass_start``
     - in
     - 1
     - one-cycle pulse that starts a pass
   * - ``ctl_join``
     - in
     - 1
     - with ``ctl_pass_start``: this cluster joins the pass
   * - ``ctl_trees``
     - in
     - 7
     - with ``ctl_pass_start``: trees in the pass, 1 to 64
   * - ``st_tree_done``
     - out
     - 1
     - one-cycle pulse: a tree is finished and its slot released
   * - ``st_pass_done``
     - out
     - 1
     - one-cycle pulse with the last tree's ``st_tree_done``
   * - ``fw_valid``
     - in
     - 1
     - feature entry write
   * - ``fw_doc``
     - in
     - 5
     - document ``p`` of the loading batch, 0 to ``2 x LANES - 1``
   * - ``fw_entry``
     - in
     - 5
     - entry 0 to 31
   * - ``fw_data``
     - in
     - 64
     - entry data
   * - ``sc_valid``
     - out
     - 1
     - one-cycle pulse with a score
   * - ``sc_ready``
     - in
     - 1
     - one-cycle pulse that grants one score
   * - ``sc_doc``
     - out
     - 5
     - with ``sc_valid``: document number ``p``, from which the top forms the score's tag
   * - ``sc_score``
     - out
     - 32
     - with ``sc_valid``: sum of the leaf values
   * - ``sc_error``
     - out
     - 1
     - the pass's step-bound flag, valid from ``st_pass_done`` to the end of the drain
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Broadcast
~~~~~~~~~

A beat with ``bc_valid`` writes records ``4k`` to ``4k+3`` into slot
``bc_slot``. A tree is always sent as 32 beats in order, ``bc_last`` on the
last. The cluster marks a slot empty on a beat with group 0 and complete on
the beat with ``bc_last``. The top writes a slot only after every joined
cluster has released it, so a broadcast never meets a read of the same slot.

Pass
~~~~

On ``ctl_pass_start`` every cluster marks slot 1 empty. A joined cluster
also swaps its loading and active documents, then scores trees 0 to
``ctl_trees - 1`` in turn, tree ``t`` from slot ``t mod 2`` once that slot
is complete. When every active document has finished tree ``t``, it marks
the slot empty and pulses ``st_tree_done``; after the last tree it pulses
``st_pass_done`` with it. The top starts a pass only when slot 0 holds tree
0 and no cluster has a pass or drain in progress.

Feature write
~~~~~~~~~~~~~

A cycle with ``fw_valid`` writes one entry of a loading document. A
document counts as loaded once its entry 31 is written. The top writes
documents in order from 0 and the entries of each in order, so the loaded
documents of a batch are 0 to ``n - 1``. Document ``p`` lives in lane
``p mod LANES``, half ``p div LANES``. Loading documents are never read, so
feature writes are allowed at any time, during a pass and during a drain.

Score drain
~~~~~~~~~~~

After ``st_pass_done`` the cluster sends the scores of its ``n`` documents
in order 0 to ``n - 1``. Each ``sc_ready`` pulse gives the cluster one
credit, and the cluster sends one score (``sc_valid`` for one cycle) in a
cycle in which it has a credit, at most one a cycle. The top gives exactly
``n`` credits, the first not before ``st_pass_done``. The cluster is ready
for the next ``ctl_pass_start`` one cycle after its last ``sc_valid``. The
top tags each score with the tag of the batch's document 0 plus ``sc_doc``,
so ``sc_doc`` must be the number of the document that the score belongs to.
``sc_error`` holds the pass's step-bound flag from ``st_pass_done`` until the
last score is sent.

Large-model derivative (release 1.6)
------------------------------------

Release 1.6 takes models of up to 128 trees. Its model stream limits,
``CONFIG``, ``TREES``, the rule of ``STATUS.MODEL_FORMAT`` and the cluster's
``ctl_trees`` are given below, and replace the values of the sections above
in release 1.6. Every other port and register, and all other behaviour, is
release 1.5's.

Model stream
~~~~~~~~~~~~

A model of 1 to 128 whole trees is well formed. The number of trees is the
number of beats divided by 32 and rounded up, at most 128.

* When ``s_model_tlast`` comes on a beat other than the last of a tree, the
  model ends there. The tree count is rounded up, the missing records of the
  last tree are undefined, and ``STATUS.MODEL_FORMAT`` is set.
* Beats after the 4,096th of a model are accepted and dropped until
  ``s_model_tlast``, the tree count is 128, and ``STATUS.MODEL_FORMAT`` is
  set.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - beats up to and including ``s_model_tlast``
     - release 1.5, ``TREES`` and ``MODEL_FORMAT``
     - release 1.6, ``TREES`` and ``MODEL_FORMAT``
   * - 2,048
     - 64, 0
     - 64, 0
   * - 2,049
     - 64, 1
     - 65, 1
   * - 2,080
     - 64, 1
     - 65, 0
   * - 4,096
     - 64, 1
     - 128, 0
   * - 4,097
     - 64, 1
     - 128, 1

The store holds trees 0 to 63 in one bank and trees 64 to 127 in another,
and a load writes only the bank of the trees that it sends. The records of
an earlier model stay where the new one does not overwrite them, as they
stay through a reset. Only trees 0 to ``TREES - 1`` are ever broadcast, so
a model of at most 64 trees loaded after a model of 128 reads no record of
the older model, although the second bank still holds its trees 64 to 127.
``ECC_INJECT`` applies to the next beat stored after the write, in
whichever bank holds its tree. A reset during a load leaves
``MODEL_VALID`` and ``TREES`` at 0 until the next complete model, as in
release 1.5.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - name
     - access
     - meaning in release 1.6
   * - 0x004
     - ``CONFIG``
     - RO
     - bits 3:0 lanes per cluster (``LANES``), 7:4 clusters (4), 15:8
       largest tree count (128), 31:16 read 0
   * - 0x010
     - ``TREES``
     - RO
     - bits 7:0 tree count of the loaded model, 1 to 128, 0 after reset and
       from a model's first beat until its last; bits 31:8 read 0

At ``LANES`` = 10, ``CONFIG`` reads 0x0000804A in release 1.6 and
0x0000404A in release 1.5, whose field is bits 14:8. Bit 15 of ``CONFIG``
is therefore 1 only where models of up to 128 trees are taken. ``TREES``
reads 0x80 after a model of 128 trees.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - bit
     - name
     - access
     - meaning in release 1.6
   * - 10
     - ``MODEL_FORMAT``
     - W1C
     - a model did not end on a tree boundary, or had over 128 trees
       (over 4,096 beats)

Port timing
~~~~~~~~~~~

The outputs are due at their pins at the times of release 1.5. Some
registers behind the ports are clocked later than in release 1.5, so the
input hold window grows at FF. The latest input register, the one that
samples ``m_score_tready``, takes its clock 353.9 ps after the edge at SS
and 251.2 ps at FF (clock check of the kept layout, runs/large.rst), and
the latest port register of release 1.6.1 at 350.0 ps and 250.7 ps
(runs/top_fixes.rst). A sender must therefore hold its inputs for 360 ps at
SS, as in release 1.5, and for 260 ps at FF, against 230 ps.

Cluster ports
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning in release 1.6
   * - ``ctl_trees``
     - in
     - 8
     - with ``ctl_pass_start``: trees in the pass, 1 to 128

The cluster scores trees 0 to ``ctl_trees - 1`` and takes the low seven
bits of ``ctl_trees - 1`` as its last tree. Bit 7 of ``ctl_trees`` is 1 only
for 128 trees and is not read. The cluster's other ports are release 1.5's.
