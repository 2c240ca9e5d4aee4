Ugento-TS specification
=======================

Ugento-TS is the document-batched tree scorer of the ranking accelerator. It
scores gradient-boosted tree ensembles on batches of binned documents. A
batch walks one tree in lockstep, then the next tree, and the score of a
document is the sum of the leaf values that it reaches. Four copies of one
hardened scoring cluster stand in a 2x2 array around a central spine, which
holds the model store, the broadcast spine and the top logic. The kit is
ASAP7, the clock is ``core_clk`` at 1.0 GHz, and every cluster copy is
implemented from one netlist and one constraint set.

The ports, data formats and registers are defined in the interface manual,
and its tables are not repeated here. Measured figures name the run record
under ``runs/`` that made them, and figures still marked as estimates have
not been measured.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - item
     - name
     - notes
   * - top level
     - ``tree_scorer``
     - sign-off configuration ``signoff/tree_scorer.toml``, and
       ``signoff/tree_scorer_score_counters.toml`` for the top of release
       1.1 after its ECO
   * - hardened cluster
     - ``score_cluster``
     - placed as ``u_cluster_sw``, ``u_cluster_nw``, ``u_cluster_se`` and
       ``u_cluster_ne``, which are cluster numbers 0 to 3 in that order
   * - clock
     - ``core_clk``
     - one domain, with the same port name at both levels
   * - reset
     - ``core_rst_n``
     - active low, asserted asynchronously at the top port, synchronous inside
   * - modes
     - ``func``, ``shift``
     - ``shift`` holds ``scan_en`` at 1 and runs ``core_clk`` at 10 ns
   * - sizing parameter
     - ``LANES``
     - 10, allowed 6 to 10, set as the default of ``score_cluster`` and never
       overridden at instantiation. The top's localparam ``LANES`` must equal
       it, because ``CONFIG`` reports it.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - level
     - module
     - function
   * - top
     - ``model_slice``
     - model port registers, beat numbering, tree count, format check, queue
   * - top
     - ``model_store``
     - encodes and writes model beats, reads and corrects trees, four
       2048x39 SRAMs holding 64 trees
   * - top
     - ``tree_sequencer``
     - admits first beats of both streams, schedules broadcasts, tracks slot
       release, starts passes, assigns double-bit errors to passes
   * - top
     - ``broadcast_spine``
     - launch registers of the broadcast at the die centre
   * - top
     - ``feature_slice``
     - feature port registers, document and job state, flush, queue
   * - top
     - ``feature_dispatch``
     - splits feature beats into entries and fills the clusters' loading
       batches
   * - top
     - ``cluster_port``
     - one per cluster: the cluster's reset copy and a register stage on
       every signal in both directions
   * - top
     - ``score_collector``
     - drains the clusters in order, adds ``BASE_SCORE``, marks errors,
       tags the scores
   * - top
     - ``score_slice``
     - score port registers
   * - top
     - ``register_slice``, ``register_port``
     - register port registers at the west pins, and the registers, counters
       and status
   * - top
     - ``reset_sync``
     - six two-flop reset synchronizers
   * - cluster
     - ``node_window``
     - four 64x64 banks holding two tree slots
   * - cluster
     - ``document_lane``
     - ``LANES`` lanes, each with a 128x64 lane memory of four documents, the
       compare and step logic and the score accumulators
   * - cluster
     - ``issue_crossbar``
     - sends node requests to the banks, merges and arbitrates them, and
       returns records
   * - cluster
     - ``cluster_control``
     - slot states, tree sequence of the pass, tree barrier, step-bound flag
   * - cluster
     - ``score_drain``
     - sends the scores of a pass against credits from the top

Formats
-------

Records, documents, walks and scores are as the interface manual gives them.
A record is 32 bits, a tree has 128 record slots with the root in slot 0, and
a document is 256 features of 8 bits in 32 entries of 64 bits. Scores start
at 0 in the cluster, leaf values are sign-extended, and every sum wraps
modulo 2^32. The reference model wraps in the same way.

The internal words are:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - memory
     - word
     - address
   * - model store SRAM ``b``
     - record ``4k+b`` in bits 31:0, check bits in 38:32
     - ``{tree[5:0], k[4:0]}``
   * - node bank ``r mod 4``
     - record ``r`` in bits 31:0, bits 63:32 unused
     - ``{slot, r div 4}``
   * - lane memory
     - one 64-bit entry
     - ``{document slot[1:0], entry[4:0]}``

The check bits form an extended Hamming (39,32) code. Data bit ``d`` takes
the ``d``-th Hamming position that is not a power of two (3, 5, 6, 7, 9 and
so on up to 38). Check bit ``32+i``, for ``i`` from 0 to 5, is the parity of
the data bits whose position has bit ``i`` set, and bit 38 is the parity of
bits 0 to 37. An error in a check bit counts as a single-bit error like any
other.

The upper half of a node bank word is masked off on writes and never read,
because the kit offers no two-port register file of 64 words that is 32 bits
wide.

Operation
---------

Port registers
~~~~~~~~~~~~~~

Every input of the four interfaces is registered at its pin, and every data
output leaves straight from a register. Every ready, valid and acknowledge
output leaves from a register through one AND gate, whose other input is a
reset synchronizer that drives nothing else. A transfer on an input
stream is decided at the top from the registered ``tvalid`` and a registered
copy of the block's own ``tready``, one cycle after the edge at which it
took place.

``m_score_tready`` is the exception. It steers the score output register
and the valid flag of the skid register behind it directly, because a
registered copy would show the same beat twice after a transfer. The skid
register's data loads whenever it is empty, so the port does not reach it.

Model load
~~~~~~~~~~

A model is a sequence of trees, 32 beats a tree and four records a beat.
Each accepted beat passes a queue of four, a load register, an encode stage
and the store's port register, and its four records are written into the
four store SRAMs at ``{t, k}`` in one cycle. Beats after the first are
accepted at up to one a cycle. ``ECC_INJECT`` flips its chosen bits in the
encoded record of the next beat stored after the write, on its way to the
port register.

The first beat of a model is accepted only when all of these hold:

* No job is open, that is, no document has started a job that neither its
  last document nor a flush has ended.
* No document is held in the block, and the score collector has no pass.
* No tree broadcast is in progress or scheduled for a pass.

The first two conditions keep a model change between jobs, even where a job
has filled whole passes and all their scores have left. The store is
single-ported, so a load cannot overlap a broadcast. A host that holds a
model back behind an open job must end the job, by ``s_feat_tuser[0]`` or by
``CONTROL.FLUSH``.

On the first beat ``STATUS.MODEL_VALID`` falls and the sequencer forgets the
tree 0 that it may have prefetched for a next pass. After ``s_model_tlast``
the slice sets ``TREES``, ``MODEL_VALID`` rises, and the sequencer
broadcasts tree 0 of the new model. No pass starts until that broadcast is
complete. A model's first beat taken up to 6 cycles after the last beat of
the model before cancels that model's tree-0 broadcast, and the errors of
that tree are not counted. Malformed models are handled as the interface
manual gives.

Admission of first beats
~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer decides both the model's first beat and a document's first
beat that may start a job. It never offers ready for both in one cycle, and
each offer waits one cycle after the other, because a transfer at one edge
is seen only at the next. A document that starts a job is offered ready
only when a complete model is loaded, no model load is in progress, the
registered ``s_model_tvalid`` is low, and the pass that holds the previous
job's last document has started. A model beat that begins to wait
(``s_model_tvalid`` high) in a cycle blocks every document that starts a
job from the second cycle after it. Where the first beats of a model and of
a document that starts a job wait in an idle block, the one whose tvalid
rose first goes first, and the model where both rose in the same cycle.

The feature slice treats a beat as a possible job start when it follows a
job's end at a document boundary, and also when the beat before it may be a
document's last beat whose ``s_feat_tuser[0]`` has not yet been seen.

Feature dispatch
~~~~~~~~~~~~~~~~

Each feature beat carries two 64-bit entries of one document. The dispatch
writes them into the cluster over ``fw_*`` in two cycles, one entry a cycle,
so the feature stream is accepted at most every second cycle. Document ``p``
of a batch goes to lane ``p mod LANES``, half ``p div LANES``.

The dispatch fills the loading batch of cluster 0 with ``2 x LANES``
documents, then those of clusters 1, 2 and 3. When all four are full the
stream stops until a pass starts. After every pass start the fill begins
again at cluster 0, whichever clusters joined.

After a job's last document, no further document is taken until the pass
that contains it has started and swapped its batches. A pass therefore
holds documents of one job only, the job's last document is the last
document of its pass, and an error mark never reaches scores of another job.
A flush that comes after the pass holding the job's last document has
started sets ``m_score_tlast`` on that pass's final score, if that score is
first presented after the flush takes effect.

Pass
~~~~

A pass starts when all of these hold:

* A model is loaded and its tree 0 is complete in slot 0 of every cluster.
* No broadcast is in progress, and the score collector has finished the
  previous pass.
* All four loading batches are full, or a job's last document is completely
  written into its cluster.

The sequencer then pulses ``ctl_pass_start`` to every cluster, with
``ctl_join`` high for each cluster that holds loaded documents and
``ctl_trees`` set to ``TREES``. Every cluster marks slot 1 empty. Each joined
cluster swaps its loading and active halves and scores trees 0 to
``ctl_trees - 1`` in turn, tree ``t`` from slot ``t mod 2`` once that slot is
complete. A cluster starts its next tree by itself as soon as all its active
documents have finished the current one and the other slot is complete, at
the cost given in `Tree change`_. ``PASS_COUNT`` counts pass starts.

The sequencer broadcasts tree 1 of a pass only after ``ctl_pass_start``,
because the pass start clears slot 1. Tree 0 of the next pass is broadcast
into slot 0 as soon as every joined cluster has released slot 0, which
happens while the last tree is scored or the scores drain. The gap between
passes is the drain alone.

Scoring loop
~~~~~~~~~~~~

Each lane holds two active documents, one in each half of the active batch,
and the two halves run interleaved. One tree level of one document takes six
cycles from issue to next issue when no bank conflict delays it.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - cycle
     - stage
     - work
   * - 0
     - issue
     - lane requests reach the crossbar, each bank grants one record, and
       every request for that record is merged into the grant
   * - 1
     - bank read
     - node bank read
   * - 2
     - gather
     - the granted record returns to each requesting lane, and the lane
       memory is read at ``{document slot, feature[7:3]}``
   * - 3
     - feature read
     - byte select by ``feature[2:0]`` at the lane memory output
   * - 4
     - compare
     - compare, missing-value default, child select
   * - 5
     - step
     - next slot registered, or a leaf value accumulated and the document
       retired for this tree

A lane issues at most one request a cycle, for one of its two documents, so
a lane memory serves at most one feature read a cycle. Its write port takes
the feature writes of the loading documents at the same time. At the start
of a tree half 0 issues first and half 1 one cycle later. After that a lane
with both documents waiting issues the one that has waited longer.

Arbitration and merge
~~~~~~~~~~~~~~~~~~~~~

Record ``r`` of a tree is placed in bank ``r mod 4`` at word
``{slot, r div 4}``. The four records of a broadcast beat then fall in four
different banks and are written in one cycle, and the four grandchildren of
a node, which are consecutive slots, never share a bank.

Arbitration and merge take one cycle. Each bank grants one record a cycle.
Requests for the granted record from any lane are merged into the grant,
and a request that loses retries in the next cycle. A request that lost in
the cycle before goes ahead of new requests, and then the lowest lane wins.

A read and a write never meet on one address in a node bank or a lane
memory, because the broadcast writes only a released slot and the dispatch
writes only loading documents. The wrappers assert this in functional mode.

Compaction
~~~~~~~~~~

A document that has reached a leaf, or been ended by the step bound, leaves
the active set for the rest of the tree. Its lane then issues only for its
other document, whose retries no longer wait for a shared issue cycle. A
cluster has finished a tree when every active document has left the set.

Tree change
~~~~~~~~~~~

The tree barrier sees the step that retires the last active document of
tree ``t`` in the cycle of that step. When slot ``(t+1) mod 2`` is already
complete, ``tree_start`` is registered in the next cycle and the lanes issue
the first requests of tree ``t+1`` in the cycle after that. A tree change
therefore takes two cycles from the last step of tree ``t`` to the first
issue of tree ``t+1``, and every tree of a pass after the first adds these
two cycles to the pass.

When the slot is not yet complete, the cluster waits for it. The slot is
marked complete in the cycle after the bank write of its last beat, and the
first issue follows two cycles after that, three cycles after the bank
write. In both cases tree ``t+1`` issues first two cycles after the later of
the last step of tree ``t`` and the first cycle in which its slot is
complete.

Tree 0 starts in the same way from the pass start. Its first issue comes 5
cycles after the cycle in which the sequencer's ``ctl_pass_start`` is high:
the cluster port's register, the cluster's pin register, the set-up cycle of
the cluster's control, ``tree_start`` and the issue.

Step bound
~~~~~~~~~~

A walk that has read 128 internal records in one tree is ended. It adds
nothing for that tree, and the cluster sets its step-bound flag for the
pass. A walk that never returns to a slot reads at most 127 internal records
before it reaches a leaf, so the bound ends only a walk around a cycle of
child links, which would otherwise stop the pass.

The cluster has one flag for each pass and no count of walks at its ports.
``BOUND_COUNT`` therefore adds one for each joined cluster that reports the
flag in a pass, and ``STATUS.STEP_BOUND`` is set with it.

Broadcast and slot release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer reads the 32 words of tree ``t`` from the store, corrects them
and sends them as 32 beats in order, one a cycle, into slot ``t mod 2``.
Beat ``k`` carries ``bc_group = k`` and records ``4k`` to ``4k+3``, and
``bc_last`` marks beat 31. The same beat reaches all four clusters.

A cluster marks a slot empty on a beat with group 0 and complete on the beat
with ``bc_last``. ``bc_last`` wins over a release or a pass start in the same
cycle, because the records just written are the newest. When every active
document has finished tree ``t``, the cluster marks slot ``t mod 2`` empty and
pulses ``st_tree_done``, with ``st_pass_done`` after the last tree. The
sequencer keeps a count of released trees for each joined cluster and writes
a slot again only after every joined cluster has released it. A broadcast
therefore never meets a read of the same slot, and a pass start never clears
a slot that a broadcast of the same pass has filled.

Score collection
~~~~~~~~~~~~~~~~

Each cluster reports its step-bound flag on ``sc_error`` with
``st_pass_done``. The collector sends no score of a pass until every joined
cluster has reported. It then drains cluster 0, 1, 2 and 3 in turn, giving
each joined cluster exactly ``n`` credits for its ``n`` documents, at most
one a cycle and only while its queue of 16 has room for every score in
flight. Scores therefore leave in arrival order. Each score is selected
together with its ``sc_doc``, then ``BASE_SCORE`` is added and the tag is
formed, and score and tag enter the queue.

A tag register in the collector holds the tag of document 0 of the cluster
being drained. It is loaded from ``NEXT_TAG`` when that register is written
while idle, and it adds each cluster's document count when the drain moves
on from that cluster. Batches fill from cluster 0, so the tag register holds
the pass's first tag plus the documents of the clusters before, and after
the last cluster it holds the first tag of the next pass. A score's tag is
the tag register plus its ``sc_doc``. For a correct cluster that is the
document's arrival number modulo 2^32, and a wrong ``sc_doc`` gives a wrong
tag. Both additions are split into 16-bit halves. The upper half of the tag
register settles one cycle after the lower, long before the first score of
the next cluster returns. ``NEXT_TAG`` itself counts the documents that
start, so that it reads as the tag of the next document.

``m_score_tlast`` marks the job's last document, and ``m_score_tuser[0]``
marks every score of a pass with an error. Outside reset, both are 0 while
``m_score_tvalid`` is low.

A cluster whose scores have not drained cannot start the next pass. A
stalled score stream therefore stops scoring at the end of the current pass
and then stops feature loading when the loading batches are full, and it
never drops a score.

Register port
~~~~~~~~~~~~~

The register slice at the west pins registers the request, and the register
port registers it once more, because the registers that it writes stand
across the die. The port accepts a request when none is in progress, and
the slice drives ``reg_ack`` and ``reg_rdata`` from its output registers.
``reg_ack`` comes 4 cycles after ``reg_req``, inside the 2 to 8 of the
interface manual. While a request is in progress, another request sampled
at any edge up to and including the one at which ``reg_ack`` is high is
ignored, and one sampled a cycle later is served.

Release 1.1 adds the score stream counters ``SCORE_COUNT`` and
``STALL_COUNT`` (see `Score stream counters`_). The score slice registers
each cycle's transfer (``sent``, which the sequencer already reads) and
each stall (``stalled``, new) at the south pins, and two 32-bit counters in
the register port count them. A transfer or stall in cycle ``t`` is
registered at the end of cycle ``t`` and counted at the end of cycle
``t + 1``. A request with ``reg_req`` in cycle ``c`` is accepted in cycle
``c + 2``, so a write loads the counter at the end of cycle ``c + 2``, where
it meets the count of an event in cycle ``c + 1``, and a read selects the
counter in cycle ``c + 3``, which holds every event up to cycle ``c + 1``.
These are the points that the interface manual gives.

Errors
~~~~~~

Each record is checked as it is read for a broadcast. A single-bit error is
corrected and counted in ``ECC_CORRECTED``. A double-bit error is counted in
``ECC_DETECTED``, sets ``STATUS.ECC_DOUBLE``, and the record is broadcast as
read. A stored error is counted again each time its tree is broadcast.

A double-bit error marks every score of the pass that uses the tree. Tree 0
prefetched during a pass belongs to the next pass, and a broadcast that a
new model discards marks no score. A pass is also marked when any joined
cluster reports its step-bound flag.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 14 32

   * - use
     - macro
     - per cluster
     - total
     - ports used
   * - node window bank
     - ``fakeregfile_64x64``
     - 4
     - 16
     - written by the broadcast, read by the crossbar
   * - lane memory
     - ``fakeregfile_128x64``
     - ``LANES`` (10)
     - 40
     - written by the dispatch, read at the gather stage
   * - model store
     - ``fakeram7_2048x39``
     -
     - 4 at the top
     - one port, written at load, read at broadcast

Every macro stands behind a wrapper module, and the project writes its own
simulation model of each macro. Each wrapper holds its macro's read and
write enables low while ``scan_en`` is high.

Floorplan
---------

Cluster
~~~~~~~

The cluster core is 91.584 um wide and 109.920 um high, started at 53%
utilization (runs/size.rst). Its ports sit on the east edge, which faces the
spine in every placed copy, with the broadcast and clock pins at the middle
of that edge. The edge carries 273 pins in 110 um, far fewer than the tracks
of M4 and M6 along it.

The ten lane memories stand in two rows of five along the north and south
edges, as face-to-face pairs that share a pin channel of 8.64 um and one
single memory in each row. Each lane's logic sits between its memory and
the middle band. The four node banks stand in the middle band near the port
edge, in two face-to-face pairs, with the crossbar between them and the
lanes. Macros are placed in R0 or MY only, which keeps their M4 supply pins
across the M5 straps and lets the two macros of a pair face each other. The
memories in R0 stand 0.024 um east of the macro grid, so that their M4 pin
column lies midway between two M5 tracks and the router reaches it along M4
(runs/cluster_route.rst).

Top
~~~

The top die is 313.47 um wide and 264.06 um high, and the channels below are
as placed in the routed top of release 1.0 (runs/release.rst). From west to east it holds
the west cluster column (SW below, NW above), the spine of 113.0 um, and the
east column (SE below, NE above). The west copies are placed in R0 and the
east copies in MY, so every cluster's ports face the spine.

The west column stands on a plain channel of 5.95 um along the south edge,
which carries the clock trunk. Between SW and NW runs the west band of
24.0 um. It holds the model, feature and register port slices next to their
pins on the west edge, and carries their wires to the spine. The east column
is centred on the die's horizontal mid-line, with a plain channel of
10.2 um between SE and NE, within the 12 um allowed.

The four store SRAMs stand in the spine as two face-to-face pairs (MY and
R0) with an 8 um pin channel each, centred on the die's horizontal mid-line.
The broadcast launch registers sit at the die centre, so each cluster's
broadcast pins are about the same distance from them. The score collector
and the score and scan pins sit at the spine's south end.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - layer
     - use
   * - M1 to M6
     - cluster signals and cluster grid
   * - M7
     - top signals, and top straps that reach the clusters' M6 supply pins
   * - M8, M9
     - top power only, fed at bump points on M9

The top's own signals use M1 to M7, and its cells and store SRAMs use the
same lower grid as the cluster.

Clocking
--------

``core_clk`` enters at the south-west corner, next to the accelerator's
clock generator. The trunk is two LVT buffers (``BUFx16f``), one at the pin
and one at the spine's foot, and a single wire north from the foot to the
die centre. There it splits into two drivers: a ``BUFx24`` for the star to
the four cluster clock pins and a ``BUFx16f`` root for the top's own
registers. The star is built by hand, a wide wire from the centre to a
buffer beside each cluster pin. The trunk and the star run on M6 and M7
under a rule of 0.16 um width (5x) and 0.144 um spacing, because the deck
forbids wires at an even multiple of the least width on these layers. The
short hop from each star buffer to its cluster pin stays at plain width,
since a wide wire onto the M6 pin breaks the rectangle rule. The south
branch runs one M7 strap gap east of the trunk, because a gap between the
M7 straps holds a single wire of the trunk rule.

From the root, taps feed trees built by the layout tool for six groups of
top registers, with LVT buffers from ``BUFx8`` to ``BUFx16f`` and clock wires
estimated on M5. Each store SRAM has its own buffer beside its clock pin,
fed from the nearest leaf of the register tree. Plain buffers in front of a
tap delay a group to its share of the cluster registers' latency, and never
the other way.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - group
     - registers
     - lead on the cluster registers
   * - register port outputs
     - ``reg_ack``, ``reg_rdata`` and the synchronizer that gates ``reg_ack``
     - 135 ps
   * - neighbours
     - registers one logic stage ahead of or behind those outputs
     - 95 ps
   * - west and south ports
     - the other registers of the four interfaces
     - 95 ps
   * - core
     - the other top registers and the store SRAMs
     - 60 ps
   * - spine
     - the top-side registers of the cluster ports
     - 45 ps

Inside the cluster one tree of LVT buffers under a ``BUFx16f`` root, built
from the middle of the east edge with a skew bound of 30 ps, reaches every
flop, clock gate and memory. Each memory has its own ``BUFx12f`` beside its
clock pins, placed before the tree is built, so the builder balances through
it like any other cell. The clock gate of the broadcast pin registers sits
on the first level of the tree, about 60 ps ahead of the cluster's
registers.

Clock budget
~~~~~~~~~~~~

Outputs are timed from the ``core_clk`` edge at the port, so an output must
reach its pin 1000 ps, less its delay and the 30 ps uncertainty, after the
edge: 420 ps for the register port, 470 ps for the score stream, 520 ps for
``s_model_tready`` and 570 ps for ``s_feat_tready``. From a port register's
clock pin to its output pin the path is an LVT ``SDFHx1`` (QN only), an
inverter or the one gate, and the port buffer, about 140 ps at SS. The
register port's output registers must therefore be clocked by 270 ps, and
the others by 330 ps and more, which the port registers of the inputs meet.

Skew is the difference in clock arrival between the launching and the
capturing register or macro of a path, timed flat across both levels and
every copy, with the derates, at the slow and the fast corner. It must not
exceed 100 ps. At SS a pair near 300 ps loses about 30 ps to the 5% derates
on its unshared clock paths and regains about 14 ps of the trunk that they
share up to the die centre, so registers that exchange data must sit within
about 80 ps of each other. The groups above step from the register port's
outputs to the clusters in steps of 40, 35, 15 and 45 ps for that reason. The early
registers are listed as clocked apart for pin timing in the top's sign-off
configuration, and the clock check gives the skew both with and without
their paths.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - insertion delay from the ``core_clk`` port, SS
     - limit
     - budget
     - measured
   * - to each cluster clock pin, read at the pin
     -
     - 240 ps
     - 216.8 to 222.8 ps
   * - from a cluster clock pin to its flops and macros
     -
     - 180 ps
     - 163.9 to 165.5 ps
   * - to the register port's output registers (clocked apart)
     -
     - 270 ps
     - 225.7 to 262.0 ps
   * - to any flop or macro clock pin, every copy
     - 595 ps
     - 420 ps
     - 387.1 ps
   * - skew, with the registers clocked apart
     - 100 ps
     - 100 ps
     - 88.8 ps setup, 86.2 ps hold
   * - skew, without them
     - 100 ps
     - 100 ps
     - 84.1 ps setup, 73.3 ps hold

The measured figures are from ``make clock-check`` on the final layouts,
flat, in all four copies (runs/clock_plan.rst). At FF the skew is 53.8 ps
with and 50.3 ps without the registers clocked apart. Every clock pin of the
tree must also meet the sign-off slew limit.

Power
-----

The cluster grid has cell rails on M1 and M2 and straps on M5 and M6. The M5
straps have a pitch of 2.7 um over the core and 2.16 um over the memories'
M4 supply pins, and the M6 straps a pitch of 5.4 um. The short rows in the
pin channels need the close M5 pitch, because at 5.4 um each had a single
via stack of each net, far from the clock and hold buffers at its other end.
The top grid has M7 straps of 0.544 um every 2.7 um that reach the clusters'
M6 supply pins, and M8 and M9 straps of 1.6 um every 5.4 um. M8 and M9 carry
power only and are fed at 16 um bump pads on a 43.2 um grid for each rail,
the rails staggered by half a grid. The top's own cells and store SRAMs use
the same M1, M2, M5 and M6 pattern as the cluster. Each cluster also has a grid of
its own above M6: a VDD and a VSS M7 strap straddle the middle of its M6
supply pins, where the cluster draws its current, an M8 strap runs over
every M6 pin, and pads of the far rail take the free bump sites over the
cluster's middle column.

The static IR drop of the two levels adds, so the 3% per rail is shared out
as 1.0% inside a cluster and 2.0% at the top. The top takes the larger share
because its grid carries the current of all four clusters and the store from
the bumps, over up to half the die.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - level
     - VDD
     - VSS
     - run
   * - cluster, limit 1.0%
     - 0.54%
     - 0.63%
     - cluster sign-off, release 1.0 (runs/release.rst)
   * - top, limit 2.0%
     - 1.47%
     - 1.68%
     - top sign-off, release 1.0 (runs/release.rst)

The two levels add to 2.01% on VDD and 2.31% on VSS, inside the 3%. Both
drops are on the high side, because sign-off counts each memory's power from
its Liberty view (103 mW for a cluster's 14 memories) as well as the figures
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 16 20

   * - macro
     - power each
     - per cluster
     - at the top
     - block
   * - ``fakeregfile_128x64``
     - 2.0 mW
     - 20.0 mW
     -
     - 80.0 mW
   * - ``fakeregfile_64x64``
     - 1.5 mW
     - 6.0 mW
     -
     - 24.0 mW
   * - ``fakeram7_2048x39``
     - 4.0 mW
     -
     - 16.0 mW
     - 16.0 mW

The standard cells' power is taken from the activity of the testbench's
workload run. The routed cluster draws 110.2 mW at TT in its sign-off run.

Scan
----

Every flop is a scan flop, except the twelve flops of the six reset
synchronizers. Each cluster has four chains, stitched by location after
global placement and balanced to within one flop (641, 640, 640 and 640
flops). The top has four chains of its own, of 1,357, 1,357, 1,357 and 1,356
flops. Top chain ``4c+i``
is chain ``i`` of cluster ``c``, and chains 16 to 19 run through the top
logic, which gives 20 chains at the top pins. Shift runs at 100 MHz in the
``shift`` mode.

These rules keep a shift from corrupting the chains or the memories:

* The synchronizers' flops stay out of the chains, and every other reset is
  synchronous, so a shift never clears a chain.
* ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at either
  level. ``scan_en`` reaches the flops and clock gates through a buffer tree.
* Clock gates are ICG cells behind a wrapper, with their test enable tied to
  ``scan_en``.
* Each SRAM wrapper holds its enables low while ``scan_en`` is high, and its
  assertions apply in functional mode only.

``make scan-sim`` shifts a pattern through every chain of the placed and the
routed netlists of both levels and checks that no SRAM enable rises during
the shift.

Reset
-----

``core_rst_n`` is the only reset, and there is one clock domain, so no
transfer crosses between clocks. The raw reset reaches only the flops of six
two-flop synchronizers, which are cleared asynchronously and released on the
second rising edge. One synchronizer could not meet the output budgets of
both edges and the four cluster copies at once (runs/size.rst), so each
drives its own part of the block. Each gated output has a synchronizer that
drives its gate alone, so that the gate sits between two flops at the pin
and no reset net of high fanout lies on an output path.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - synchronizer
     - drives
   * - ``u_reset_sync``
     - the top's registered reset, from which every top control flop is
       reset, and the four cluster reset copies in the cluster ports
   * - ``u_reset_sync_port``
     - the clear of the ``reg_ack`` and ``reg_rdata`` registers in the
       register slice
   * - ``u_reset_sync_model_ready``
     - the gate of ``s_model_tready``
   * - ``u_reset_sync_feat_ready``
     - the gate of ``s_feat_tready``
   * - ``u_reset_sync_reg_ack``
     - the gate of ``reg_ack``
   * - ``u_reset_sync_score_valid``
     - the gate of ``m_score_tvalid``

Each cluster registers its reset copy again next to its pin. Inside both
levels the reset is synchronous, and only control state is reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - effect of the reset
   * - port outputs
     - ``s_model_tready``, ``s_feat_tready``, ``reg_ack`` and
       ``m_score_tvalid`` are forced low at once, because each is gated after
       its register by the output of its synchronizer. ``m_score_tlast`` and
       ``m_score_tuser`` are cleared, and ``reg_rdata`` falls one edge after
       ``reg_ack``.
   * - model slice
     - a load in progress is abandoned and ``MODEL_VALID`` and ``TREES`` are
       0, while the store keeps its records
   * - feature slice and dispatch
     - held and partly received documents are dropped, no job is open, the
       fill starts at cluster 0
   * - tree sequencer
     - no broadcast and no prefetched tree, both slots free, no pass
   * - score collector
     - pending scores and error marks are dropped, the tag counter is 0
   * - register port
     - ``BASE_SCORE``, ``NEXT_TAG`` and ``ECC_INJECT`` are 0, counters and
       ``STATUS`` are cleared, a request in flight gets no acknowledge
   * - cluster
     - both slots empty, no pass or drain, loading batch empty, no credit and
       the flag clear, while memories and datapath registers keep their
       contents

``core_rst_n`` must stay asserted for at least 8 cycles of ``core_clk``.
The reset passes through four register stages before it reaches the last
control flop that it clears: the synchronizer's two flops, the reset copy in
the cluster port, and the cluster's pin register. The minimum length counts
all four without relying on the synchronizer's asynchronous clear, and adds
four cycles of margin. A shorter reset is outside this specification.

Counting the first rising edge at which ``core_rst_n`` is high as cycle 1,
the synchronizer outputs rise at cycle 2, the top's registered reset and the
cluster copies at cycle 3, and the clusters' pin registers at cycle 4. The
top keeps its stream ports closed until a transfer at cycle 9 and ignores
register requests sampled before cycle 9, as the interface manual gives, so
no port accepts a transfer while the logic behind it is in reset.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - ``core_clk`` in ``func``
     - 1.0 GHz at SS, 0.63 V, 100 C, with 5% OCV, and hold also at FF
   * - ``core_clk`` in ``shift``
     - 10 ns
   * - clock uncertainty
     - 30 ps for setup, 8 ps for hold
   * - SLVT cells
     - at most 25% of the cells at each level (0% at both, runs/release.rst)

Top ports
~~~~~~~~~

Each top port has the delay of its interface, for every signal of the
interface in both directions, with a minimum of 0. The scan ports carry no
data in ``func`` and keep 100 ps outside the block in that mode, and 500 ps
in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 20 36

   * - interface
     - delay
     - edge
     - outputs due at the pin
     - registers of the outputs
   * - model stream
     - 450 ps
     - west
     - 520 ps
     - with the input registers
   * - feature stream
     - 400 ps
     - west
     - 570 ps
     - with the input registers
   * - score stream
     - 500 ps
     - south
     - 470 ps
     - with the input registers
   * - register port
     - 550 ps
     - west
     - 420 ps
     - clocked apart, about 75 ps ahead

Inputs count from the mean clock arrival at the top's registers, as sign-off
times them. Outputs count from the edge at the ``core_clk`` port, because
nothing requires the receiver outside to be clocked late, so an output is due
at its pin 1000 ps, less its delay and the 30 ps uncertainty, after the edge.
Output hold counts from the same edge and holds by the clock insertion alone.
Every output leaves from a register placed at its pin in LVT, through the
port buffer and at most an inverter or the one gate of its reset
synchronizer, about 140 ps at SS (the clock budget below). Only the register
port needs its registers clocked ahead of the others. In ``shift`` sign-off
reads the outputs against the mean arrival, so the top's configuration bounds
their minimum at 0.35 ns past the mean, which is the port edge as long as the
mean stays under 350 ps at SS.

Input hold counts from the mean arrival only. Counted from the port edge,
every input would need hold delay for the insertion of its port register, so
the sender must hold its data until the clock reaches the input registers.
As built that is at most 348.1 ps after the port edge at SS and 216.2 ps at
FF (``make clock-check``), and the interface manual gives the window.

Cluster ports
~~~~~~~~~~~~~

Every cluster port except ``core_clk`` and ``scan_en`` starts from one
budget for all four contexts. The top side takes 550 ps of each input and
output, and the cluster side keeps 450 ps. Both are counted from the mean
clock arrival at the cluster's port registers. The cluster side covers the
short path between the pin and its port register, that register's
clock-to-output or setup time, and the clock uncertainty. ``bc_valid`` also
enables the clock gate of the broadcast pin registers, whose clock arrives
about 60 ps ahead of the cluster's registers. The top side covers:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - top-side item, slow corner (estimates)
     - ps
   * - top register clock to output, or setup
     - 60
   * - spine wire with repeaters, up to 150 um
     - 150
   * - clock arrival between a top register and the cluster's port
       registers, 50 ps planned and 50 ps of spread among the four contexts
     - 100
   * - OCV on the unshared clock paths and the data path
     - 40
   * - margin
     - 200
   * - top-side budget
     - 550

Every signal but the scan ports crosses the boundary between a register in
the top's cluster port and a register of the cluster. The cluster constraint set gives a
minimum delay of 0 on its ports. Hold across the boundary is checked flat in
all four contexts and fixed on the top side, because the cluster netlist is
shared by all four copies.

The budget is revised exactly once, after the first flat timing with
extracted parasitics across both levels. For each group of ports that share
a budget, let ``s_top`` be the worst top-side slack and ``s_cluster`` the
worst cluster-side slack over the four contexts. The new top-side budget is
the old one less ``(s_top - s_cluster) / 2``, rounded to 10 ps, which leaves
equal slack on both sides. The cluster is then hardened again with the
revised set, and no copy gets a variant. The design is closed when setup and
hold are met at every cluster port in all four contexts with that set.

The first flat timing (runs/flat_timing.rst, on a top built from the
cluster's routed views) met setup and hold at every cluster port in all four
contexts, and gives the revised budget of each group. The only negative
share is the top's hold share of the score drain outputs (-11.3 ps), which
the cluster side covers.

The revised top-side shares are 500 ps for the reset, 520 ps for the
broadcast, 510 ps for the pass control inputs, 550 ps for its outputs,
540 ps for the feature write, 500 ps for ``sc_ready``, 540 ps for the score
drain outputs, 570 ps for ``scan_in`` and 590 ps for ``scan_out``, the same in
both modes (``make rebudget``). The cluster was hardened again with them, and
the flat timing of the final layouts meets setup and hold at every cluster
port in all four contexts and both modes, with 264.9 ps of setup and 36.4 ps
of hold at the worst ports (runs/rebudget.rst).

Sizes and margins
-----------------

Node window
~~~~~~~~~~~

The node window holds two slots, one tree being scored and the next one
arriving, of 128 records each. Spread over four banks that is 64 words a
bank, one record a word, which is the 64x64 register file. Four banks give
four reads a cycle, which the arbiter shares among the lanes.

Lane memory
~~~~~~~~~~~

A lane holds four documents, two active and two loading, of 32 entries of
64 bits each, which is 128 words of 64 bits.

Model store
~~~~~~~~~~~

64 trees of 32 beats give 2,048 words, and each of the four SRAMs holds one
record position ``b`` of every beat. A word is 39 bits, 32 of record and 7
check bits. The block has 16 node banks, 40 lane memories and 4 store SRAMs,
60 macros in all.

Broadcast
~~~~~~~~~

A tree of 128 records at four a beat takes 32 cycles, and the broadcast
bus is 136 bits (``bc_valid``, ``bc_slot``, five bits of ``bc_group``, 128 of
``bc_record`` and ``bc_last``). Tree ``t+2`` can be read only after the last
joined cluster has released tree ``t``, so the round trip must fit within
the time that a cluster takes for tree ``t+1``.

Counted from the RTL, the first store read of tree ``t+2`` comes 5 cycles
after the cycle in which the last joined cluster finishes tree ``t``
(the cluster's ``st_tree_done`` register, its capture in the cluster port,
the release count, the lowest count over the joined clusters and the read
register). The last read is followed 7 cycles later by its bank
write (store port register, array, raw capture, decode, launch at the die
centre, the cluster port's register and the cluster's pin register), and
the slot is complete one cycle after that. The slot is therefore complete
44 cycles after the release. A cluster starts tree ``t+1`` two cycles after
the release and needs at least 42 cycles for a full depth-6 tree, so it
waits about one cycle only for a tree with no bank conflict. The reference
trees take about 48 cycles in a cluster (48.18 at 10 lanes,
runs/model_throughput.rst), longer than the broadcast of a tree. Only
shallow trees wait for the single store port, which broadcasts a tree every
38 cycles.

Feature rate
~~~~~~~~~~~~

Four batches of 20 documents of 32 entries take 2,560 cycles of writes at
one entry a cycle. A pass of the reference workload takes about 3,220
cycles (64 trees at 50.32), so loading stays hidden behind scoring. A model
of fewer than about 50 trees is limited by the feature stream instead.

Tree cycles
~~~~~~~~~~~

The reference workload is 64 trees, each a full tree of depth 6 (63 internal
records and 64 leaves) in breadth-first slots, with uniform random features,
thresholds and bins, and 1 bin in 16 missing. A walk reads seven records at
six cycles each, which is 42 cycles without conflicts. The second half
trails the first, bank conflicts and retries add a few cycles, and the
slowest of the 80 documents of the four clusters sets the end of each tree.
The drain between passes, 80 scores at one a cycle and a few cycles of
latency, takes 85 cycles in the throughput model as planned. The RTL takes
112 cycles from the last step of a pass to the next ``ctl_pass_start`` (in
the workload run), because the collector gives a cluster its credits only
after the cluster before it has sent its last score, and the drain adds
about 1.75 cycles a tree.

The requirement is 56 cycles a tree or fewer, which is 80 documents every
56 ns, about 1.4 G document-trees per second for the block. The cycle-level
throughput model covers the loop, arbitration, retries, the per-tree barrier
of all four clusters, the broadcast and the pass gaps. It gives 49.70 cycles
at ``LANES = 10`` with the intervals planned before the RTL
(runs/model_throughput.rst), and 50.30 with the intervals of the RTL
(``python3 -m model throughput --seed 1 --passes 32 --lanes 10 --mappings
modulo --rtl-timing``).

The testbench's workload run (``+test=workload``) scores one job of eight
full passes (640 documents) on the reference workload. It prints
``FIGURE tree_cycles N``, where ``N`` is the number of cycles from the first
score of the second pass to the first score of the last pass, divided by the
64 trees of each of the six passes between. It gives 50.32 in the sign-off
runs of both levels (runs/verification.rst).

The length of a pass at the ports follows from the loop, the intervals of
`Tree change`_ and the port latencies. A pass that starts in an idle block,
with tree 0 in slot 0, the feature stream sending without gaps and the score
stream ready, sends its first score 28 cycles plus its scoring time after
the beat that ends its job is taken. The scoring time runs from the first
issue of tree 0 to the last step of the pass in the slowest joined cluster,
tree changes included. Of the 28 cycles, 10 run from that beat to
``ctl_pass_start`` (the capture registers, the feature queue, which holds
two beats ahead of it at the full rate, the dispatch's two entry writes, the
job end and the pass start register), 5 are the start of tree 0, and 13 run
from the last step to the first score (the pass-done report, a credit's
round trip to cluster 0, and the collector's select, add and queue stages).

Trees of a single leaf finish long before the next slot is complete, so
every tree change waits for the broadcast. The sequencer starts a broadcast
only after the last beat of the one before has left the spine, so the store
port idles 6 cycles between two broadcasts. Tree 1 issues first 42 cycles
after ``ctl_pass_start`` (its first store read in the next cycle, 31 more
reads, and 10 cycles from the last read to the issue), and every later tree
38 cycles after the one before. A pass of five such trees takes 185 cycles
from its last beat to its first score, and 184 with a single document,
which leaves half 1 empty.

Outlines
~~~~~~~~

The cluster outline comes from the synthesized cell area at ``LANES = 10``
and the macro area, (1,573.7 + 3,669.2) um2 / 0.53, at a height of 1.2 times
the width. Snapped to the macro grid that gives a core of 91.584 x 109.920 um
and a die of 93.744 x 112.080 um (runs/size.rst). The routed cluster fills
58.2% of its core (runs/release.rst).

The west column stacks 6 um of south channel, 112.08 um of SW, 24 um of west
band and 112.08 um of NW, which is 254.16 um, and with about 10 um of
margin the die is 264.06 um high on the placement grid. Two clusters of
93.744 um with 6.5 um of margin each and the spine of 113 um give 313.47 um
of width on the same grid. The east column is centred on the die's height,
so 14.70 um lie above NE and 14.98 um below SE. These strips are the die's edge, not
channels between blocks, and the 12 um limit on plain channels does not
apply to them. The spine holds the four
store SRAMs, 81 um side by side, and the rest is the two pair channels and
the spacing to the clusters. The west edge carries 342 pins of the model
stream, the feature stream and the register port, which fit in the west
band on M4 and M6 at two tracks a pin.

Insertion delay
~~~~~~~~~~~~~~~

The budgets of 240 ps to the cluster clock pin and 180 ps inside the cluster
add to 420 ps, which leaves 175 ps of the 595 ps limit. The top's registers
are balanced against the cluster's registers rather than against the pins,
and the latest clock pin of the block arrives at 387.1 ps at SS
(``make clock-check``).

Planned and measured sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked cell counts (48,000 for the cluster and 28,000 for the top) are
twice the estimates, and the size check allows half as much again, 72,000
and 42,000. ``LANES`` was set
within 6 to 10 to come nearest the cluster estimate after the first
synthesis. A cluster grows by about 1,000 cells a lane, 8,327 cells at 8
lanes and 10,589 at 10 at first synthesis, so no allowed setting reaches the planned 24,000,
and 10 comes nearest.

At ``LANES`` = 10 the cluster synthesizes to 10,583 cells and the top to
16,373, against estimates of 24,000 and 14,000. The cluster is below its
estimate because its lanes, 70% of it, take about 780 cells each. A lane
holds two 32-bit score accumulators on one adder, the node and step
registers of its two documents, a 64-bit feature word with its byte select
and the compare, and its state sits mostly in the lane memory, a macro. The
top is above its estimate because the score collector's queue carries each
score's tag beside the score, which added 1,646 cells to the collector and
took the top from 14,699 cells at first synthesis to 16,373.

The counts by unit come from a synthesis of each level with the modules
below its top kept (``make size-units``). Kept borders share no logic, so
these counts add to 5.5% above the flat cluster and 0.6% below the flat top,
and the flat counts are the level figures.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - level
     - unit
     - cells
     - share of the level
   * - cluster
     - ``document_lane`` (10, 776 to 792 cells each)
     - 7,827
     - 70.1%
   * - cluster
     - ``issue_crossbar``
     - 1,792
     - 16.1%
   * - cluster
     - ``score_drain``
     - 556
     - 5.0%
   * - cluster
     - pin registers in ``score_cluster``
     - 459
     - 4.1%
   * - cluster
     - ``cluster_control``
     - 264
     - 2.4%
   * - cluster
     - ``node_window``
     - 262
     - 2.3%
   * - cluster
     - ``clock_gate``
     - 1
     - 0.0%
   * - top
     - ``score_collector``
     - 3,952
     - 24.3%
   * - top
     - ``model_store``
     - 3,247
     - 20.0%
   * - top
     - ``cluster_port`` (4)
     - 2,136
     - 13.1%
   * - top
     - ``model_slice``
     - 1,889
     - 11.6%
   * - top
     - ``feature_slice``
     - 1,662
     - 10.2%
   * - top
     - ``register_port``
     - 1,003
     - 6.2%
   * - top
     - ``feature_dispatch``
     - 834
     - 5.1%
   * - top
     - ``tree_sequencer``
     - 490
     - 3.0%
   * - top
     - ``broadcast_spine``
     - 411
     - 2.5%
   * - top
     - ``score_slice``
     - 410
     - 2.5%
   * - top
     - ``register_slice``
     - 189
     - 1.2%
   * - top
     - wake counter and reset register in ``tree_scorer``
     - 25
     - 0.2%
   * - top
     - ``reset_sync`` (6)
     - 24
     - 0.1%

.. list-table::
   :header-rows: 1
   :widths: 32 20 26 22

   * - figure
     - planned
     - measured
     - run
   * - ``LANES``
     - 8
     - 10
     - runs/size.rst
   * - cluster cells, synthesized
     - 24,000 (estimate)
     - 10,583
     - runs/size.rst
   * - top cells, synthesized
     - 14,000 (estimate)
     - 16,373
     - runs/size.rst
   * - block cells, synthesized
     - 110,000 (estimate)
     - 58,705
     - runs/size.rst
   * - memories in the block
     - 52
     - 60
     - runs/size.rst
   * - cluster standard-cell area
     - 3,500 um2 (estimate)
     - 1,573.7 um2 synthesized, 1,999.8 um2 routed
     - runs/size.rst, runs/release.rst
   * - cluster macro area
     - 3,184 um2 (8 lanes)
     - 3,745.3 um2 (14 macros)
     - runs/release.rst
   * - cluster core
     - 102.5 x 123.0 um (estimate)
     - 91.584 x 109.920 um
     - runs/size.rst
   * - cluster die
     -
     - 93.744 x 112.080 um
     - runs/size.rst
   * - top die
     - 330 x 286 um (estimate)
     - 313.47 x 264.06 um
     - runs/release.rst
   * - spine width
     - 113 um (estimate)
     - 113.0 um
     - runs/release.rst
   * - worst setup slack of the cluster, SS
     - slowest loop stage 0.7 ns (estimate)
     - +63.1 ps, score accumulator
     - runs/release.rst
   * - tree cycles, throughput model
     - 52 or fewer at 8 lanes
     - 48.71 at 8 lanes, 49.70 at 10
     - runs/model_throughput.rst
   * - tree cycles, testbench
     - 56 or fewer
     - 50.32
     - runs/release.rst
   * - drain between passes
     - 70 cycles (estimate)
     - 85 cycles in the planning model, 112 in the RTL
     - runs/model_throughput.rst, runs/verification.rst
   * - release of tree ``t`` to slot of ``t+2`` complete
     - 42 cycles at most
     - 44 cycles, counted from the RTL
     - see `Broadcast`_
   * - insertion to the cluster clock pins
     - 240 ps
     - 216.8 to 222.8 ps
     - runs/clock_plan.rst
   * - insertion inside the cluster
     - 180 ps
     - 163.9 to 165.5 ps
     - runs/clock_plan.rst
   * - insertion to the register port's output registers
     - 270 ps
     - 225.7 to 262.0 ps
     - runs/clock_plan.rst
   * - register port, clock pin to output pin
     - 150 ps
     - 143.9 ps
     - runs/clock_plan.rst

Score stream counters
---------------------

Release 1.1 is release 1.0 with one functional ECO, the two score stream
counters of the interface manual. The cluster does not change. The top's
RTL change stands as a patch in ``eco/score_counters/`` and is applied to a
copy of ``rtl/`` in the build folder, so that ``make top`` still rebuilds
release 1.0 exactly. The ECO is a script on the routed top of release 1.0
(``flow/eco/``), with its own sign-off configuration
``signoff/tree_scorer_score_counters.toml``.

Function
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - unit
     - change
   * - ``score_slice``
     - new register ``stalled``, set in each cycle with ``m_score_tvalid``
       high and ``m_score_tready`` low, beside the existing ``sent``
   * - ``event_counter`` (new)
     - 32-bit counter with synchronous reset, a load that wins over a count
       in the same cycle, and a count that holds at 0xFFFFFFFF. The carry
       into each nibble is the AND of the nibbles below it, in the same
       cycle, so every bit steps at the edge that counts the event.
   * - ``register_port``
     - two ``event_counter`` instances (``u_score_count``, ``u_stall_count``)
       on ``sent`` and ``stalled``, loaded by a write to byte address 0x030 or
       0x034 (``reg_addr[11:2]`` of 0x00C or 0x00D), and two more read
       multiplexer inputs
   * - ``tree_scorer``
     - ``stalled`` wired from the score slice to the register port, and the
       final score marks from the collector to the score slice
   * - ``score_collector``, ``score_slice``
     - the fix of a late flush, below: each score carries a flag that marks
       the final score of its pass (the queue is 67 bits wide), the
       collector reports each final score that it takes and each late job
       end that comes after it, and the slice marks the job's last score
       as it loads

The counters clear on the register port's reset copy ``rst_n`` and count
in any cycle with ``scan_en`` low. In scan shift their flops shift chain
data like every other register.

The release's testbench found that a flush which comes after the pass's
final score has left the drain gives no score ``m_score_tlast``, even where
that score still waits in the collector's queue or the score slice, against
the interface manual. The collector fixed a score's ``m_score_tlast`` when
it took the score from the cluster, and ignored a late job end after that.
Release 1.1 carries a final-score flag with each score. A late job end that
comes once the last pass's final score is taken goes to the score slice,
which counts the final scores between the collector and its output register
and marks the newest of them, the job's last, as it loads into the output
register. A score already presented keeps its flags, because an
AXI4-Stream beat must not change while it waits. The slice counts a load
one cycle after it, so that ``m_score_tready`` reaches only the output
register's enable, as before. The register of ``m_score_tlast``
(``u_score_slice.out_flags_q[0]``) changes function, and the ECO gives it
its new cone from the resynthesized netlist and removes the three cells of
the old one.

ECO plan
~~~~~~~~

Synthesis of the patched RTL, with the release's script and settings,
gives the new registers their names. The ECO stage copies each new
register and its fan-in cone from that netlist into the routed database,
up to the registers, ports and macro pins that both netlists share. These
are matched by their RTL names, without the suffix after ``$`` that names
the kind of flop inferred, because two synthesis runs can give one register
different suffixes. Where a cone needs a signal that the release drives
through buffers (``rst_n``, ``scan_en``, the write data), the new pin joins
the buffered copy nearest to it.

The 32 read data registers (``u_register_slice.rdata_q``) change function.
They get a written gate change in place of a copied cone, so that nothing
of the release is removed. The release's read multiplexer gives 0 for the
words 0x00C and 0x00D (byte addresses 0x030 and 0x034), so the new function
of each bit is the old one with one more term::

    rdata_q[i].D = old_D[i] | ack_D & (sel_score & score_count[i] | sel_stall & stall_count[i])
    sel_score   = read_pending_q & (read_word_q == 0x00C)
    sel_stall   = read_pending_q & (read_word_q == 0x00D)

Here ``ack_D`` is the net on the D pin of ``u_register_slice.ack_q``, the
reset-gated ``ack_next`` that ``rdata_q`` already takes, so ``old_D`` equals
``ack_D`` and the old multiplexer together, and the equation holds in every
register state. Every scan flop of the kit has only a QN output, so the two
word decodes are built inverted from the QN pins of ``read_word_q`` and
``read_pending_q``, and one OAI22 per bit on the two counters' QN pins gives
the bracket. One AO21 per bit joins it to the old D net. Design repair
buffers ``ack_D`` once it has the 32 AO21 inputs as loads. The equivalence
checks prove the result against the resynthesized netlist and the patched
RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - plan
   * - new cells
     - 65 registers (64 counter bits and ``stalled``), the counter logic of
       the resynthesized netlist (333 cells), 32 OAI22, 32 AO21, the two
       word decodes, and the buffers that repair adds (estimate 600 in
       all). The flush fix adds 31 registers (16 for the queue's new
       column, the flag in the skid register and the collector's two
       stages, and the slice's 12 of count and mark) and about 220 cells,
       and removes the three cells of the old ``m_score_tlast`` cone.
   * - placement
     - the counter registers start at the median place of the register
       port's write data registers, most of which stand in the west band,
       and ``stalled`` at ``sent``. Every net between the spine and the
       west band passes the 24 um gap between the two west clusters, so
       the counters stay on the side of most of their pins. The other new
       cells start at the mean place of their pins. The placer then spreads
       the new cells among the start cells, all locked, and the detailed
       placer keeps two free sites beside each new cell, so that the router
       reaches its pins without moving its neighbours' wires. Fill is
       removed before and placed again after, so only fill under the new
       cells goes.
   * - clock
     - the counters feed the register port's early output registers, so
       they join the ``feed`` group, whose leaves lead the other top
       registers by 35 ps. Each new register takes the nearest leaf of its
       group that is driven by a BUFx12f or BUFx16f and has room, up to 44
       or 66 sinks. The counters all go to the west band's ``feed`` leaf,
       a BUFx16f with two sinks, which was the earliest leaf of the group.
       ``stalled`` takes the nearest ``south_in`` leaf, as ``sent`` does. No
       clock buffer is added or moved.
   * - scan
     - the new registers are split over the four top chains (16, 16, 16
       and 17), which keeps them balanced to within one flop at 1,373
       each. Each share goes in between the two consecutive flops of its
       chain nearest to it, and ``SE`` joins the nearest branch of the
       ``scan_en`` buffer tree.
   * - timing
     - release 1.0 meets setup into ``rdata_q`` at SS with 116.3 ps to
       spare, and the AO21 costs about 25 ps of that. A counter bit reaches
       ``rdata_q`` through the OAI22, buffered wire and the AO21, an
       estimated 350 ps after its clock against about 800 ps available.
       ``reg_ack`` (+6.8 ps from the port edge) keeps its register, clock
       and output wire.
   * - repair and routing
     - timing repair touches only new cells and the nets whose pins change,
       with every start cell locked and every other release net held, and
       only the new and changed nets are routed again, with the neighbours
       that the router moves to reach them

Compact derivative
------------------

Release 1.2 is a derivative for a smaller slot. It holds the function of
release 1.1, the released RTL with the ECO's RTL patch applied and verified
by the released testbench with its patch, in a cluster of at most
9,200 um2 and a top of at most 74,000 um2. Both levels are laid out again
from RTL by the release's scripts. The values that differ stand in
``flow/cluster/compact.tcl`` and ``flow/top/compact.tcl``, read after each
level's own settings, and ``make compact-TARGET`` makes any target of the
flow for the derivative in build folders of its own. The cluster is
hardened with the constraint set of release 1.0 after its one revision,
unchanged and the same for all four copies. Every other target of this
specification holds.

Two floorplan values are the derivative's own. The cluster starts at 61%
utilization, counted as for the release (cells and macros of the
synthesized netlist over the core), because the die goal fixes the core.
The near-square rule of 1:1 to 1.3:1 is read as the longer side over the
shorter, so the cluster may be wider than it is tall. The release keeps
53% and height over width, and each check holds its own values.

Cluster outline
~~~~~~~~~~~~~~~

The cluster is sized from the rows that its cells need, not from the
utilization. The routed release cluster holds 1,999.8 um2 of cells. At the
detailed placement of the release, its rows less the taps come to
3,707 um2, so the halos and pin channels of its 14 memories (3,745.3 um2)
take 2,615 um2 of its 10,067 um2 core. At the same loss a core of
8,730 um2 would keep 2,370 um2 of rows, and the routed cells would fill
84% of them, far past the 61% at which the release routed.

The derivative therefore packs the memories more tightly:

* Every halo is 1.08 um (four rows) instead of 2.16 um. The M4 pins of a
  memory face a pin channel or open rows, never a neighbour's back.
* Face-to-face pairs share a pin channel of 6.48 um, with a partial
  blockage that lets cells fill 50% of its rows, instead of 8.64 um at 40%.
* The lane memories stand in a north and a south row packed from the west
  edge, pairs back to back 1.08 um apart and the single memory of each row
  last, with its pins to the east.
* The four node banks stand as two face-to-face pairs stacked at the
  middle of the port edge, 12.96 um from it, next to the broadcast pins.

The same count then loses 1,084 um2 to halos and channels. Synthesis gives
the release's netlist (10,583 cells, 1,573.4 um2, with 3,745.3 um2 of
memories), so a start of 61% and a height of 0.84 of the width give a core
of 101.952 x 85.632 um and a die of 104.112 x 87.792 um (9,140.2 um2), 1.19
to 1 by its sides. The port edge of 87.8 um carries the 273 pins, the
broadcast and clock pins within 20 um of its middle as in the release.

The arrangement was proved at detailed placement with a trial global route
before the rest of the flow (runs/compact.rst):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - detailed placement, trial route
     - release 1.0
     - derivative
   * - core
     - 91.584 x 109.920 um
     - 101.952 x 85.632 um
   * - rows less taps
     - 3,707.0 um2
     - 3,900.9 um2
   * - cells over those rows
     - 51.3%
     - 49.0%
   * - overflow after the router's iterations
     - 0
     - 0
   * - die above 100% of the tracks, tightest spot
     - 4.0%, 124%
     - 4.7%, 118% (in a bank channel)
   * - wirelength
     - 175,452 um
     - 164,448 um
   * - setup at SS, placement estimate
     - +58.1 ps
     - +82.0 ps

Top outline
~~~~~~~~~~~

The top keeps the release's arrangement and widths: 6.5 um west of each
column, the spine of 113.0 um (four store SRAMs of 20.33 um, two pin
channels of 8 um, 4 um at each side and 7.68 um between the two pairs for
the broadcast launch registers), a south channel of 5.95 um, a
plain channel of 10 um between SE and NE, and 10 um of margin at the north.
The west band is 26 um, 2 um wider than the release's, because the band's
wires turn into the spine beside the SW cluster's corner, and with the
register pins kept to the band (below) the trial route overflowed there at
24 um (28 gcell edges, 133% at the corner). The band alone holds 473 pin
sites at two tracks a pin on M4 and M6 for the 342 model, feature and
register pins, which may also reach 12 um past it on each side.

A wider cluster takes less top area, because the spine and the west band
add to the width once but to the height of the west column. The store
SRAMs' 166.6 um fit in every case.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cluster die
     - top die, west band of 24 um unless stated
     - area
   * - about 87.5 x 105.1 um (release shape)
     - about 301 x 250 um
     - about 75,400 um2
   * - 95.9 x 95.9 um (square)
     - about 318 x 232 um
     - about 73,700 um2
   * - 104.112 x 87.792 um (derivative)
     - 334.206 x 217.620 um, west band of 26 um
     - 72,730 um2

The die is 334.206 x 217.620 um. The stores stand centred on its mid-line
with 25.5 um of spine above and below them, and the score collector and the
score and scan pins sit in the lower of the two. The register port's pins keep to the band
between the two west clusters. At their first placement they lay beside
the SW cluster, where only the side margin has rows, and their output
cells spread up to 20 um from the pins, which put ``reg_rdata`` 154.7 ps
from its register's clock pin against the 150 ps of the clock budget.

Power and IR drop
~~~~~~~~~~~~~~~~~

The clusters draw about 91% of the block's current (4 x 110.1 of
482 mW), so the top's drop follows their current and the pads over them,
not the die area. Each cluster draws its current at the middle of its M6
supply pins, and the derivative's has 15 VDD and 16 VSS pins, against 19
and 20 in the release, for the same current. With the release's pad grid
of 43.2 um a cluster of 87.8 um height lies under two pad rows of each
rail instead of three.

The pads of each rail therefore stand 27 um apart in both directions, five
M9 strap pitches, with the two rails staggered by half that both ways, so
that pads of opposite rails are 19.1 um apart. On this grid the release's
extra pads of the far rail over each cluster's middle would overlap the
pads beside them, and are left out. Every cluster then has 12 to 16 VDD and
12 VSS pads over it, against 4 to 9 and 9 in the release. The top and
cluster grids are the release's.

The drop at each cluster's feed point depends on where the nearest pads of
each rail fall, so the grid was chosen from trials on the routed top, each
a sign-off drop analysis of both rails (runs/compact.rst):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - pads of each rail
     - VDD
     - VSS
     - result
   * - release's columns and extra pads, rows 28.8 um apart
     - 2.02%
     - 1.25%
     - VDD over, pads overlap
   * - as above, and each rail in the other's column over the middle
     - 1.83%
     - 1.25%
     - pads overlap
   * - 28.8 um both ways
     - 2.11%
     - 1.51%
     - VDD over
   * - 32.4 um both ways
     - 2.63%
     - 0.81%
     - VDD over
   * - 27.0 um both ways
     - 1.61%
     - 1.89%
     - chosen

Inside the cluster the same current flows through a smaller grid of the
same pitch. By the ratio of the areas, 10,507 to 9,140, the plan expected
the release's 0.63% to rise to about 0.72% of the 1.0% share. The routed
derivative drops 0.54% on VDD and 0.58% on VSS, less than that, because its
banks, which draw the most, stand next to the port edge's M6 pins.

Clocking
~~~~~~~~

The trunk's first buffer stands at the clock pin, and its run along the
south channel to the spine's foot is 159 um, so the derivative lets a trunk
buffer drive up to 170 um and the run keeps one buffer, as in the release
(with the release's 150 um a second buffer made every register about 15 ps
later). From the foot the trunk runs 96 um north to the root instead of
130 um, and the star from the root to the cluster pins is 79 to 88 um long
instead of 91 to 138 um. The cluster clock pins are therefore reached at
192 to 195 ps at SS instead of 217 to 223 ps, and the cluster registers,
at their placement estimate, at 354 ps instead of 375 ps.

The taps of the top's groups are reached as in the release, and the trees
below them are as deep, so the groups that have no pads stay at their
release latencies: the core at 321 ps, the west input registers at 282 ps
and the register port's outputs at 234 ps (placement estimates). The tree
builder gave the west input tree BUFx8 at every level, 75 ps behind its
target, and that tree takes BUFx12f at every level instead, as much of the
release's tree had. A stronger core tree (BUFx16f at every level) made the
core no earlier and spread it over 40 ps, so the core keeps the builder's
sizes.

Leads counted from the 20 ps earlier clusters would put the padded groups
20 ps earlier than these trees. The registers next to the register port's
outputs stood 101 ps from the core registers that way, so the derivative
shortens the leads of those registers and of the port input registers from
95 to 75 ps, which keeps them at their release latencies (281 and 274 ps).
The spine registers lead by 60 ps instead of 45 ps and take no pad. With a
lead of 45 or 55 ps they took one pad of 20 ps and stood 100.3 ps behind
the NE cluster's broadcast clock gate, which sits on the first level of the
cluster's tree and is itself 20 ps earlier than in the release. Without the
pad the spine registers are clocked at about 287 ps, 37 ps earlier than in
the release, which the cluster ports' setup and hold margins absorb (below).

The register port's early clocking is unchanged: its output registers are
clocked at about 235 ps at SS (placement estimate), against the 270 ps of
the clock budget, and the output path from their clock pins must stay
within 150 ps, which the register pins' place in the band gives.

Cluster ports
~~~~~~~~~~~~~

Against the release, the spine registers launch and capture about 37 ps
earlier and the cluster registers about 20 ps earlier, so at the cluster's
inputs the top side gains about 17 ps of setup and loses as much of hold,
and at its outputs the reverse. The broadcast paths are a few micrometres
shorter, since the clusters stand closer to the die centre. Release 1.1's
worst cluster ports, flat across both levels in the four contexts, are
+264.6 ps setup (NW, ``scan_out[3]``) and +36.4 ps hold at FF (NE,
``fw_data[23]``), with the one revised set. The plan expects the hold
margin at the inputs to fall by up to 17 ps at SS and about 10 ps at FF,
which the top's hold repair restores where it goes below its 20 ps margin,
and setup to stay above 250 ps. The per-port table of the four contexts
with the unchanged set is kept in runs/compact_flat_ports.csv, beside
release 1.0's table after the revision (runs/flat_timing_ports_after.csv),
as a budget record, and runs/compact.rst compares the two by group.

1.1 GHz speed grade
-------------------

Release 1.3 is a speed grade for the parts of the accelerator that run
``core_clk`` at 1.1 GHz. It holds the function of release 1.1, the released
RTL with the ECO's RTL patch applied and verified by the released testbench
with its patch, in the release outline (10,506.8 and 82,774.9 um2, a 53%
start and the release's reading of the near-square rule). Both levels are
laid out again from RTL by the release's scripts with no RTL change. The
values that differ stand in ``flow/cluster/speed.tcl`` and
``flow/top/speed.tcl``, read after each level's own settings, and
``make speed-TARGET`` makes any target of the flow for the speed grade in
``build/score_cluster_speed`` and ``build/tree_scorer_speed``.

The functional period is 909 ps, and scan shift stays at 10 ns. Each
functional constraints file takes its period from ``::core_clk_period``,
which ``func_speed.sdc`` of each level sets to 909 before it reads the
release's file, so every port budget keeps its share of the period:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - budget
     - share
     - 1000 ps
     - 909 ps
   * - model stream, in and out
     - 45%
     - 450 ps
     - 409.05 ps
   * - features, in and out
     - 40%
     - 400 ps
     - 363.6 ps
   * - scores, in and out
     - 50%
     - 500 ps
     - 454.5 ps
   * - register port, in and out
     - 55%
     - 550 ps
     - 499.95 ps
   * - cluster, top-side share of each port group
     - 50 to 59%
     - 500 to 590 ps
     - 454.5 to 536.3 ps

The cluster is hardened with the release's one revised set at these shares,
the same for all four copies. The setup and hold uncertainties stay at 30
and 8 ps, and the memory power figures are the release's times 1.1, since
their energy per access is fixed. The cycles per tree are those of the
release (50.32 on the reference workload, 80 documents in flight at
``LANES`` = 10), so the block scores 80 / 50.32 x 1.1 GHz = 1.75 G
document-trees/s, against 1.59 G at 1.0 GHz.

Release 1.1 at 909 ps
~~~~~~~~~~~~~~~~~~~~~

The routed databases of release 1.1, the cluster and the top after the ECO,
were timed flat across both levels at 909 ps with extracted parasitics
before any layout (runs/speed.rst). Every failing endpoint was sorted by
the class of its worst path:

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - class, SS unless stated
     - worst slack
     - failing ends
     - worst path
   * - inside a cluster, four copies
     - -33.4 ps
     - 440
     - a lane's score accumulator, ``step_doc`` to ``doc_score[63]``
   * - inside the top
     - -67.0 ps
     - 14
     - the score collector's adder, ``select_score_q`` to ``add_score_q[30]``
   * - register port outputs
     - -26.4 ps
     - 33
     - ``reg_ack`` from its synchronizer
   * - score stream outputs
     - -24.1 ps
     - 67
     - ``m_score_tvalid``
   * - ``s_model_tready``
     - -13.1 ps
     - 1
     -
   * - ``s_feat_tready``
     - +1.0 ps
     - 0
     -
   * - top inputs, worst group
     - +38.8 ps
     - 0
     - ``m_score_tready`` into the score slice
   * - cluster ports, four contexts
     - over +100 ps
     - 0
     -
   * - hold at FF, both modes
     - +6.0 ps
     - 0
     - release 1.1's flat figure, which the period does not move

A path between registers loses the whole 91 ps of the shorter period, and
a path to or from a port loses the share of it that the port's budget
leaves (41 ps for the register port, 45.5 ps for the scores). The cluster
alone at its scaled shares misses by 32.5 ps on 102 endpoints of the same
accumulator in the layout tool's timing, 4.6 ps worse than sign-off's
+63.1 ps at 1.0 GHz less 91 ps, and none of its ports miss. The worst
cluster port over the four contexts, +264.6 ps at 1.0 GHz, comes to about
+174 ps.

Cell flavours
~~~~~~~~~~~~~

The speed grade reads the SLVT libraries besides RVT and LVT. SLVT cells
share the footprint of the other flavours, and the cluster's clock tree
is 15% faster at SS with them. They are barred (``set_dont_use``) in synthesis and in every step of
the layout except setup repair and the clock trees. Setup repair, at each of
its calls from detailed placement to the routed repair, may swap any cell of
a path short of its margin to SLVT, the scan flops included (``SDFHx1`` to
``SDFHx4``). From the clock tree on, hold repair runs after setup repair in
each stage with SLVT barred again, so the delay cells and buffers that it
puts on short paths are RVT or LVT, and every short path that a swap made
faster is padded again to the hold margin. The flat hold check at FF and
sign-off's hold at FF bound the result: +10.4 ps flat, and in sign-off
+10.0 ps in the cluster and +3.9 ps at the top. The top's worst is
``scan_in[11]`` into the SE cluster's scan input, in both modes, which the
layout tool reads at +27.9 ps: sign-off times the star to that cluster's
clock pin 43.9 ps later at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - SLVT cells
     - share (at most 25%)
   * - cluster
     - 1,514 of 13,716
     - 11.0%
   * - top
     - 1,813 of 22,692
     - 8.0%

Leakage at SS grows with the share, from 28 to 119 uW in the cluster's own
cells and from 67 to 207 uW at the top, against 1.8 mW of memory leakage in
each cluster, so it moves neither the power nor the drop by more than a few
tenths of a percent.

Clocking
~~~~~~~~

The clock trees of both levels are built of SLVT buffers instead of LVT:
the cluster's tree (``BUFx4`` to ``BUFx16f``) and the memories' own
buffers, and at the top the trunk, the cluster star, the taps, the trees
below them and their pads. Every register of both levels moves earlier with
them, and outputs timed from the port edge gain all of it. The cluster's
own tree at SS comes to 130.0 ps on average instead of 152.7 ps with LVT
buffers, the cluster clock pins to 185 to 196 ps instead of 217 to 223 ps,
and the latest clock pin of the block to 330.6 ps instead of 387.2 ps. The
5% derates act on the shorter unshared branches, so a pair of registers at
the same distance in the tree loses less skew. The groups do not all move
by the same amount. At the placement estimate the core comes 50 ps earlier,
the south port registers 56 ps, as their pads follow the clusters, and the
west input registers 80 ps. The registers next to the register port's
outputs hardly move (279.6 and 277.0 ps).

The top keeps its groups and the release's leads, except the register
port's outputs. With the clusters' registers 55 ps earlier and those next
to the register port's outputs no earlier, the release's lead of 135 ps put
the register port's outputs 98 ps of skew at SS ahead of a stall counter
behind ``reg_rdata``. Their lead is 100 ps instead, which clocks them about
20 ps later.

Every output group has a row of the clock budget. Its two bounds, the
latest clock pin of the group's registers and the path from such a clock
pin to the output pin, both derated as ``make clock-check`` reads them at
SS, must add to at most the group's due time: the period less the output
share and the 30 ps setup uncertainty. The clock check holds each group to
both bounds at every corner (``flow/check/clock_budget_speed.toml``).

.. list-table::
   :header-rows: 1
   :widths: 28 14 19 19 20

   * - group
     - due
     - latest register clock, bound and measured
     - clock pin to pin, bound and measured
     - release 1.1 (latest, path)
   * - register port
     - 379.05 ps
     - 255, 237.7 ps
     - 124, 110.9 ps
     - 262.1, 143.7 ps
   * - score stream
     - 424.5 ps
     - 290, 239.2 ps
     - 134, 112.5 ps
     - 304.1, 145.4 ps
   * - ``s_model_tready``
     - 469.95 ps
     - 319, 247.2 ps
     - 150, 132.9 ps
     - 337.9, 145.1 ps
   * - ``s_feat_tready``
     - 515.4 ps
     - 335, 247.0 ps
     - 180, 139.9 ps
     - 336.8, 177.6 ps

The release's bounds for the register port (270 and 150 ps) add to its
420 ps, and a layout at both would miss at 909 ps by 41 ps. The speed
grade's rows come from the SLVT trees and output paths. The trees take 65
to 91 ps off the clocks of the stream groups' registers, and 24 ps off the
register port's after its shorter lead. Setup repair takes SLVT port
registers, gates and port buffers on the output paths, 12 to 38 ps off each
path. Only the register port is clocked apart from the other registers, as
in the release, and the stream outputs meet their rows from the common
tree. The clock check reads the skew across both levels as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - skew, limit 100 ps
     - SS
     - TT
     - FF
   * - with the registers clocked apart, setup and hold
     - 80.4, 77.8 ps
     - 61.7, 63.9 ps
     - 57.0, 60.7 ps
   * - without them
     - 75.9, 77.8 ps
     - 61.0, 63.9 ps
     - 57.0, 60.7 ps

Inputs and cluster ports
~~~~~~~~~~~~~~~~~~~~~~~~

Inputs count from the mean register clock, which moves with the tree.
``m_score_tready`` is the tightest: it enables the score slice's 68 output
and skid registers behind their hold buffers, met at 1.0 GHz by 84.3 ps
and kept 38.8 ps when release 1.1 was timed at 909 ps. In the speed
grade its registers come earlier than the mean by more than in the
release, and setup repair takes the path to +82.3 ps, flat at SS; the
other input groups keep +153.6 ps (register port) and more. Each cluster
port path loses the share of the 91 ps that its top-side share leaves, and
the worst, on ``scan_out`` of the NW cluster, is +191.2 ps. The flat
timing of the four contexts with the scaled set, at every port, is kept in
runs/speed_flat_ports.csv beside release 1.0's after the revision, as a
budget record. The set needed no revision.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power rises with the clock, and the memories' figures with it. The
top's pad grid and both grids are the release's. The estimate of the drop
at 1.1 times the current, 0.69% in the cluster and 1.85% on the top's VSS
rail, held at the top and on the cluster's VDD rail. The cluster's VSS drop
rose by 13% for 10% more power, to 0.72%, at the same worst point as in
release 1.1, the clock buffer of node bank 1. The current drawn near it
rose more than the cluster's, which the SLVT buffers of the tree there
would explain, though no run separated that from the new placement:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - sign-off, TT on the workload
     - release 1.1
     - speed grade
     - share
   * - cluster power
     - 110.2 mW
     - 121.0 mW
     -
   * - block power
     - 482.4 mW
     - 529.9 mW
     -
   * - cluster IR drop, VDD and VSS
     - 0.54%, 0.63%
     - 0.59%, 0.72%
     - 1.0%
   * - top IR drop, VDD and VSS
     - 1.47%, 1.68%
     - 1.62%, 1.85%
     - 2.0%
   * - both levels added
     - 2.01%, 2.31%
     - 2.21%, 2.57%
     - 3.0%

Review rows
~~~~~~~~~~~

The plan's first review found four faults (doc/design_review.rst, S1 to
S4), each met here, and its second review five more in this section's
figures and wording (S5 to S9), which are corrected. The score stream's
outputs (S1) have their own row of the clock budget and meet it from the
SLVT trees and output paths, without being clocked apart. The register
port's row (S2) adds to 379 ps, and the clock check fails a row whose
bounds exceed the exact due time. The speed cluster's sign-off
configuration holds its own port entries (S3), as shares of the period in
``func`` and in ns for ``shift``. The throughput (S4) is 1.75 G
document-trees/s, from the 80 documents in flight.

Spare cells and a metal-only ECO (release 1.4)
----------------------------------------------

Release 1.4 holds the function of release 1.1 (the locked ``rtl/`` with
``eco/score_counters/rtl.patch``) at 1.0 GHz in the release outline, under
the release limits and its one revised cluster constraint set. Both levels
are laid out afresh with spare cells (``flow/cluster/spare.tcl`` and
``flow/top/spare.tcl``), and ``make spare-TARGET`` makes any target in
``build/score_cluster_spare`` and ``build/tree_scorer_spare``. A metal-only
ECO on the routed top (``make write-dropped``) then adds ``STATUS`` bits 12
(``WRITE_DROPPED``) and 13 (``ERROR``) of ``eco/write_dropped/rtl.patch``,
applied after ``eco/score_counters/``, as the interface manual's "Register
port" section defines them. Release 1.4.1 is the same base with the ECO
closed, and both tops are signed off.

Spare groups
~~~~~~~~~~~~

A group is one row segment of twelve cells, 5.292 um wide and 1.43 um2: a
``TIELOx1``, two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, an ``AOI22x1``,
an ``OAI22x1``, an ``XNOR2x1``, a ``BUFx4f`` and the release's scan flop
``SDFHx1``. The gates are x1 because the flow bars the xp sizes, and take
the flavour of most logic cells within 10 um (LVT in 1 of the 40 top
groups). The cluster has 23 spread groups and the top 26, with 8 more at
the register port (``u_register_port.*``, ``u_register_slice.*``), 3 at the
score collector and 3 at the tree sequencer. These come to about 2% of the
routed logic cells of release 1.1 (13,704 and 23,939).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - final layout
     - spares against all standard cells but taps and fill, by count and area
   * - cluster, 23 groups
     - 276 of 14,173 (1.95%), 32.86 of 2,051.2 um2 (1.60%)
   * - top, 40 groups
     - 480 of 25,601 (1.87%), 57.15 of 3,941.8 um2 (1.45%)

Groups are placed after global placement and scan stitching. Spread groups
go to a grid of 5 x 5 bins in the cluster and 6 x 6 at the top by logic cell
area (largest remainder), at each bin's logic centroid, and a region's
groups to the k-means centres of its cells. Each takes the nearest free row
segment clear of macros and their halos, fixed cells, the port regions and
the placement blockages, soft ones included, which keep the clock trunk's
channels clear.

Spares are LOCKED (FIXED in the DEF) and listed in ``spares.txt``. Inputs
other than the flop's clock are tied low, outputs are open, and no spare is
on a scan chain. The gates and each group's tie net carry dont_touch,
because without it repair gave the flop's inputs tie cells of their own.
The flops carry none, since the clock tree builder stops at such a flop,
and those at the register port hang from the ``feed`` clock leaves with the
status registers (``spare_feed_pattern``).

Extraction and hold
~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed DEF with the installed OpenROAD and the
platform's cut resistances, as ``flow/common/extract.tcl`` does. That
extractor gives the 0.16 um (5x) M6 and M7 wires of the clock trunk and star
a plain wire's resistance, where the layout tool's own credits their width.
On release 1.3's star net (``clock_cluster_tap``) it gives 5,311 ohm and
61.5 fF against 1,614 ohm and 94.5 fF, and elsewhere about 14% less
capacitance (median ratio 0.864). With these parasitics the layout tool
times release 1.3's SE cluster pin 43.9 ps later at FF (168.1 ps). ``make
clock-correlation`` gives for each release:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - release
     - cluster pins later in sign-off's extraction, SS and FF
     - worst hold into a cluster at FF, layout tool's and sign-off's
   * - 1.0
     - 22.1 to 34.1 ps, 36.9 to 46.8 ps
     - +39.1, +21.0 ps (NE, ``fw_data[23]``)
   * - 1.1
     - 22.3 to 34.3 ps, 37.1 to 46.9 ps
     - +39.1, +20.9 ps (NE, ``fw_data[23]``)
   * - 1.2
     - 12.8 to 17.5 ps, 26.1 to 30.5 ps
     - +35.9 ps (SE), +17.8 ps (SW)
   * - 1.3
     - 33.9 to 43.5 ps, 43.9 to 53.0 ps
     - +27.9, +2.1 ps (SE, ``scan_in[3]``)

The west clusters move the most. In sign-off's extraction release 1.1 fails
four rows of the clock budget at SS, the SW and NW cluster pins (244.1 and
248.2 ps against 240 ps) and both rows of the register port's output
registers (272.0 ps against 270 ps). Releases 1.0 to 1.3 stay as they are.
The spare top is repaired at SS and FF with 20 ps setup and hold margins
against sign-off's extraction of the routed DEF (``ROUTED_SPEF``), its final
timing and checks read that of the final DEF, and its star has a tap for
each column of clusters (``cluster_taps`` 2).

The ECO
~~~~~~~

The change (``flow/spare/write_dropped.v``) adds, removes, moves and resizes
no cell, and rewires M1 to M4 and their cuts alone, as the sign-off
configuration freezes M5 and V4 and up. The nets that it reads (taps) and
those where it enters the next state of ``u_register_slice.rdata_q[12]`` and
``rdata_q[13]`` (joins) are found by their values, since the read
multiplexer's nets near the read data registers run above M4. The taps stage
simulates 16,384 patterns, biased toward the decoded addresses, through the
base netlist from the cells' Liberty functions. A net in M1 to M4 that
equals a tap's function of base registers
(``flow/spare/write_dropped_taps.txt``) or its inverse can serve, and a
status tap need equal its register only while ``STATUS`` is read. The
cheapest serves, at its latest arrival in the base at SS
(``flow/spare/arrivals.tcl``) plus 2 ps for each um from the median centre
of all candidates, plus 150 ps on a register's output, where a new load
slows every path of the register. A register's output more than 75 um from
the centre serves only where no other net carries the tap, since its x1
output cannot drive that much wire within the slew limit.

Where the taps file allows it (``branch``), a tap may also be a branch:
new wiring in M1 to M4 from one load pin of a net that the base routes
higher, which keeps all of that net's own wiring. A branch costs the arrival
at that load pin plus 2 ps for each um from the pin to the centre. The
``model_format`` tap is such a branch. ``model_format_q`` stands in the
7.7 um channel between store memories 1 and 2, which M1 to M4 wiring leaves
only at its ends, 64 um to the north or 102 um to the south, and no spare
stands in the channel. Its buffered copy ``net3664`` (``rebuffer3664``,
``BUFx2``) runs on M5 to M7 to the read multiplexer, and the branch starts
at its load ``_18516_/A2`` beside the joins.

A join is a single-load net of the next-state cone in M1 to M4 where an OR
with the term, or an AND with its inverse, gives the patched next state and
disturbs no other register, port or macro. A join may take its term
qualified by taps that stand for the conditions that the base applies
between the join and the register. Of the joins on the lowest top layer,
the one nearest the register is taken, since fewer base gates then follow
both the old next state and the term. Bit 12 joins at ``_07049_`` (pin B of ``_18531_``, ``NOR2x1``, an AND
with the inverse). Bit 13's term is qualified by the read acknowledge and
the port's reset synchronizer, and it joins at ``_07055_`` (pin A of
``rebuffer4000``, an OR), past the read multiplexer's last ``AO32x1`` and
inverter. Both are routed up to M3. Equivalence checking at sign-off, not
the patterns, proves the result.

Synthesis maps the change onto the spare kinds against the taps' costs as
input arrivals (``change.sdc``), building for speed, so that the latest
inputs enter nearest the joins. The new register, the ``WRITE_DROPPED``
flag, is the register port's free spare flop nearest the mean place of the
taps and joins. Gates nearest the outputs choose first, each taking the
nearest free spare of its kind to the mean of the joins that it reaches.
Each spare already used in a group adds 5 um to that group's distance,
because the router leaves M2 end-of-line markers where the change's nets
crowd one group's pins. A net spanning more than 30 um takes the nearest
free spare buffer if one stands within 15 um of its driver, or within half
the span on a register's output. The flag enters the shortest top chain
ahead of its nearest member. Each of its scan links passes through the free
spare buffer nearest the link's driver, and through a second one halfway
along a link over 100 um. Its scan enable comes from the nearest scan flop
whose enable net is routed in M1 to M4.

The changed nets are routed in M2 to M4 with the other nets held as special
wiring, since the router moves any regular wire in its way. A branch net
keeps its wiring as fixed shapes of its own, and for the session only its
starting pin and its new pins stay on it, so that the router lays the
branch alone. Left with its whole wiring and M7 as the top layer, the
router laid the branch on M5 to M7 and moved the net's M3 wire, and held to
M2 to M4 it routed the whole net again. The pins cut off return after the
route, and markers on M1 between the net's own shapes and one of its cut
pins, inside that pin's cell, are of the session alone. The detailed route
is repeated up to twice from its own wires while other markers remain, a
marker left after that stops the flow, and the routed nets are spliced into
the edited DEF, a branch's wiring after its net's own. The final stage then
checks the spliced wiring whole with the router's own rule check and stops
on any marker.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - plan and route
     - figure
   * - spares used
     - 42 in 18 groups: the flag ``spare_register_port_28_flop0``, 31 gates
       (13 ``NAND2x1``, 7 ``NOR2x1``, 10 ``INVx1``, 1 ``OAI22x1``) and 10
       ``BUFx4f`` (6 on long nets, 4 on the scan links)
   * - taps, branches, joins, new and changed nets
     - 19, 1, 2, 42 and 82; none of the 82 has base wiring above M4, and
       the branch net keeps its M5 to M7 wiring
   * - scan chain
     - ``scan_in[19]``, 176.8 um to the next member, with 1,381 flops like
       the other three and inverted at ``scan_out[19]`` by one more
       ``SDFHx1`` QN stage
   * - routed wire
     - 2,796 um (M2 85, M3 1,761, M4 949 um), no marker but the session's
       four at the branch's cut pins
   * - GDS layers changed
     - V1, M2, V2, M3, V3 and M4

The ECO's sign-off configuration is
``signoff/tree_scorer_write_dropped.toml``. It takes the release's locked
limits, and its ``[frozen]`` table compares the result with the base's
routed DEF as the ECO stage wrote it, keeping ``base_layers``, ``ports``,
``pins``, ``pin_order`` and ``outline`` and holding the layers M5 to M9 and
V4 to V8. Its goals allow no cell to be added, removed or moved and at most
120 nets to be routed again, and sign-off measured 83. The register port's
change is ``eco/write_dropped/rtl.patch``, and
``eco/write_dropped/tb.patch`` adds the testbench's checks of both bits,
run as ``+test=write_dropped``.

The table gives the flow's final timing of both tops, which is the layout
tool's timer on sign-off's extraction. The clock check also holds the
change's 57 new register pairs (``pairs.txt``) to the skew limit, the scan
links into and out of the new register among them.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - top and mode
     - worst setup at SS, TT, FF
     - worst hold at SS, TT, FF
   * - base and ECO, ``func``
     - +4.1 (``reg_rdata[27]``), +99.0, +152.9 ps
     - +51.6, +33.4, +19.9 ps
   * - base and ECO, ``shift``
     - +704.2 ps at SS, +856.8 ps at FF
     - +51.6 ps at SS, +19.9 ps at FF

The new paths, worst pair into each register (``final_func_SS_new_paths.rpt``
and ``final_func_FF_new_paths.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - capture register
     - setup at SS
     - hold at FF
   * - ``rdata_q[13]``
     - +55.5 ps from ``read_word_q[5]``
     - +257.5 ps from ``u_reset_sync_port.sync_q``
   * - ``rdata_q[12]``
     - +48.3 ps from ``read_word_q[5]``
     - +211.3 ps from ``read_pending_q``
   * - ``spare_register_port_28_flop0``
     - +141.6 ps from ``word_q[2]``
     - +101.5 ps from itself
   * - ``u_model_store.code_q[1][36]`` (scan link out)
     - +582.5 ps
     - +148.5 ps

``model_format_q`` to ``rdata_q[13]`` meets setup by +89.1 ps. Sign-off's
own timer gives the ECO top a worst setup of +4.0 ps at SS on the base's
``reg_rdata[27]`` and a worst hold at FF of +16.9 ps, and finds no slew,
capacitance or fanout violation at either top. The branch leaves
``model_format_q``'s QN at the base's 38.8 ps of slew and raises
``rebuffer3664``'s output from 114.0 to 178.1 ps at SS.

Release 1.4's change read ``model_format_q``'s QN net itself, with an area
mapping that put it at the far end of six gates. That missed setup by
3.9 ps in sign-off and max slew on four pins of the QN net (419.9 ps
against 320 ps), and release 1.4.1 replaced it (runs/spare.rst).

Power recovery (release 1.5)
----------------------------

Release 1.5 holds the function of release 1.4.1 and clocks each memory port
only in cycles that may use it. The kit's memory views charge 1.345 pJ on
every edge of a memory clock pin, accessed or not, so in release 1.4.1 the
28 clock pins of a cluster drew 75.3 of its 110.2 mW and the store's four
10.8 mW. The change is the patch in ``eco/power/``, applied after those of
releases 1.1 and 1.4.1. It is built as ``VARIANT=power`` (``make
power-TARGET``) in the release outline, with the release's one cluster
constraint set, and signed off by ``signoff/score_cluster_power.toml`` and
``signoff/tree_scorer_power.toml``. The ports, the registers and the
interface manual are unchanged.

Memory clock gates
~~~~~~~~~~~~~~~~~~

``lane_memory`` and ``node_bank`` take a clock enable for each port, and
``store_memory`` one for its port. Each macro clock pin is driven through
the ``clock_gate`` wrapper, whose test enable is ``scan_en``, so the
memories are clocked in shift while their own enables stay held low, as
before. A gate latches its enable ahead of the macro's edge, so each enable
is an early term, which may cover more cycles than the access. The macro's
own enable still selects the access.

.. list-table::
   :header-rows: 1
   :widths: 20 8 26 26 10 10

   * - memory
     - pin
     - gate enable
     - macro enable
     - gate duty
     - pin, mW
   * - lane memory (10 a cluster)
     - ``rclk``
     - ``gather_valid``
     - ``gather_valid && !record_leaf``
     - 23.4%
     - 0.630
   * - lane memory
     - ``wclk``
     - ``write_here``
     - the same
     - 1.7%
     - 0.045
   * - node bank (4 a cluster)
     - ``rclk``
     - the bank's bit of any lane's ``request_bank``
     - the same
     - 23.2 to 25.7%
     - 0.623 to 0.691
   * - node bank
     - ``wclk``
     - ``bc_valid_q``
     - the same
     - 53.6%
     - 1.443
   * - store memory (4 at the top)
     - ``clk``
     - ``port_enable_q``
     - the same
     - 60.3%
     - 1.623

The duties are those of the workload run (``+test=workload``), from the
pins' power at sign-off, 2.69 mW being 100%. The lane memory's read enable
reads the gathered record of the same cycle, which comes from the bank's
read data, so its gate opens on ``gather_valid`` alone, and is open 3.3%
of cycles longer than the reads in cycles that gather a leaf. A bank's read
gate opens on the lanes' registered requests, not on the arbitration
result, and the tree-level loop gains no gate on its data path.

The memory wrappers assert that every access has its clock enable and that
each gated clock pulses only on its enable or in shift. The design's
testbench may not reach inside the design, so these assertions fire in
each of its runs on RTL. ``make power-gate-sim`` runs them in a unit bench
of the three wrappers, and ``make power-gate-sim-bad`` sees them fire on an
access without its clock enable and on a gate that passes every edge. The
four-state reset simulations also hold every memory clock pin known after
reset (``make power-reset-sim``), and fail when the crossbar's gather flags
lose their reset (``make power-reset-sim-bad``).

Clock trees
~~~~~~~~~~~

In the cluster each gate takes the place of the memory clock buffer beside
its macro's clock pins, and the tree balances through it. A memory clock
pin loads 25 fF, so the gate is swapped to ``ICGx8DC``, whose clock pin in
turn loads the tree with 5.7 fF. With 28 of them the LVT tree left the
registers 22 ps later than in the spare base and the flat skew at 108.9 ps,
so the cluster's tree takes SLVT buffers, as the speed grade's does: 136.4
to 144.8 ps at SS after the tree, and 135.5 to 136.2 ps past the cluster
pin on the routed layout. At the top each store gate takes the place of the
store's clock buffer, fed from the net ahead of the nearest register leaf.
Every group lead of the top is 13 ps shorter than the release's, by which
the SLVT tree brings the clusters' registers earlier, so that the groups
keep the spare base's places. The test enable now also reaches the gates
at the macro edges, and the routed repair lifts its constant once to repair
its slew. SLVT is read for setup repair and the clock trees only, as in the
speed grade.

The register port's output registers stand at 270.3 ps at SS and their way
out takes 109.9 ps, so release 1.5's clock budget splits the port's 420 ps
as 285 + 135 ps (``flow/check/clock_budget_power.toml``).

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Every register enable of both levels stays a multiplexer. Gating the
cluster's enables shared by 8 bits or more in synthesis (99 gates for 782
bits) saved 0.75 mW a cluster at sign-off, but the top's clock check then
read 110.8 ps of skew, and the release keeps the memory gates alone. At the
top the feed, west and south groups, the ``timing.offset`` list and the
reset synchronizers must stay ungated, since a gate made by synthesis would
fall into the core group and move them. The largest bank outside them, the
score collector's queue, draws 1.24 mW.

Power
~~~~~

Sign-off's power at TT on the workload run, with the same settings as the
releases, before and after (runs/power.rst). Before is release 1.1's
cluster (the function's cluster of release 1.4.1) and release 1.4.1's top,
which holds the spare cluster at 110.39 mW. The memory
figures rest on the kit's memory views and the specification's figures,
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - group, mW
     - cluster, 1.1
     - cluster, 1.5
     - top, 1.4.1
     - top, 1.5
   * - clock
     - 1.650
     - 1.599
     - 3.797
     - 3.705
   * - sequential
     - 3.414
     - 3.492
     - 7.348
     - 7.423
   * - combinational
     - 1.906
     - 1.853
     - 3.336
     - 3.534
   * - macro (memories, their figures and the clusters)
     - 103.219
     - 43.064
     - 468.867
     - 223.083
   * - total
     - 110.190
     - 50.008
     - 483.347
     - 237.745
   * - goal
     -
     - 75.0
     -
     - 340.0

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - unit, mW
     - cluster, 1.1
     - cluster, 1.5
     - top, 1.4.1
     - top, 1.5
   * - memory clock pins
     - 75.320
     - 15.165
     - 10.760
     - 6.490
   * - other memory power and the specification's figures
     - 27.899
     - 27.899
     - 16.551
     - 16.562
   * - four clusters
     -
     -
     - 441.556
     - 200.032
   * - clock tree and clock gates
     - 1.651
     - 1.599
     - 3.797
     - 3.706
   * - document lanes
     - 2.652
     - 2.716
     -
     -
   * - other standard cells
     - 2.668
     - 2.629
     - 10.683
     - 10.955
   * - total
     - 110.190
     - 50.008
     - 483.347
     - 237.745

The lanes' memories draw 28.115 mW of the cluster (6.781 mW internal, most
of it at the read pins, 1.289 mW of leakage and 20.0 mW of figures) and the
window's banks 14.949 mW. The top of release 1.4.1 also holds the spare
cells.

Timing and checks
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - cluster
     - top
   * - setup at SS, hold at FF (sign-off)
     - +129.8 ps, +12.0 ps
     - +39.8 ps (``reg_ack``), +20.5 ps
   * - flat, four contexts, both modes
     -
     - +39.8 ps setup, +12.1 ps hold; ports +331.9 ps, +35.9 ps
   * - insertion, skew (SS)
     - 136.2 ps past the pin
     - 354.6 ps, 93.3 ps
   * - clock slew at every gate, register and memory clock pin, both
       levels (clock check, 60 ps at every corner)
     -
     - 48.9 ps at SS, at a store gate
   * - sign-off port skew (SS)
     - 6.5 ps
     - 44.9 ps of 50
   * - SLVT share
     - 10.5%
     - 4.5%
   * - static IR drop, VDD and VSS
     - 0.42%, 0.52%
     - 0.71%, 0.76%

Large-model derivative (release 1.6)
------------------------------------

Release 1.6 scores models of up to 128 trees. It holds the function of
release 1.5, the locked ``rtl/`` with the patches of
``eco/score_counters/``, ``eco/write_dropped/`` and ``eco/power/``, with a
model store of twice the depth, and both levels are laid out afresh at
1.0 GHz. Its changes are the patches in ``eco/large_model/``, applied to the
build folder's copy after ``eco/power/``, so ``rtl/``, ``tb/`` and the
earlier patches stay as locked. It is built as ``VARIANT=large`` (``make
large-TARGET``) in ``build/score_cluster_large`` and
``build/tree_scorer_large``, and signed off by
``signoff/score_cluster_large.toml`` and ``signoff/tree_scorer_large.toml``.
These include the locked limits of the same names, which are release 1.5's
limits, power goals of 75.0 and 340.0 mW included, with a die-area goal of
112,000 um2 for the top in place of 82,775 um2. The cluster keeps the
release outline (10,507 um2, a 53% start) and the release's one revised
constraint set.

The figures below were planned from release 1.5's measured ones before the
first layout and are marked as planned, except where they name a run. The
derivative's measured figures are in runs/large.rst, and the clock rows
below give the bounds as built.

Function
~~~~~~~~

A model of 1 to 128 whole trees is well formed. Beats after the 4,096th
are accepted and dropped until ``s_model_tlast``, the tree count is 128, and
``STATUS.MODEL_FORMAT`` is set, as the 2,048-beat rule of the release does.
``TREES`` holds the count in bits 7:0, and ``CONFIG`` gives the largest tree
count, 128, in bits 15:8, one bit wider than release 1.5's field. The
interface manual gives both registers in full. Admission, the pass, the
broadcast and slot release, ECC, ``ECC_INJECT`` and the rest of the register
port are release 1.5's.

Beat ``n`` of a model belongs to tree ``n div 32`` as beat ``k = n mod 32``.
The model slice's beat index is 13 bits wide. It counts the accepted beats
from 0 and stops at 4,096, where bit 12 marks a beat to drop, so a model of
4,096 beats ends with index 4,095, 128 trees and no format error, and one of
4,097 beats ends with index 4,096, 128 trees and ``MODEL_FORMAT``. The tree
count at ``s_model_tlast`` is 128 for a dropped beat and index bits 11:5
plus one otherwise, which reads 0x80 in ``TREES`` for 128 trees. ``CONFIG``
reads 0x0000804A at ``LANES`` = 10, against 0x0000404A in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - unit
     - register or port
     - release 1.5
     - release 1.6
   * - ``model_slice``
     - beat index (``beat_count_q``)
     - 12 bits
     - 13 bits
   * - ``model_slice``
     - tree count (``trees_q``, ``TREES``)
     - 7 bits
     - 8 bits
   * - ``model_slice``, ``model_store``
     - queue entry towards the store, word address in it
     - 141, 11 bits
     - 142, 12 bits
   * - ``model_store``
     - port address (``port_addr_q``)
     - 11 bits
     - 12 bits
   * - ``model_store``
     - port enable (``port_enable_q``)
     - 1 bit
     - one bit a bank
   * - ``model_store``
     - bank bit of a read, port and array stages
     -
     - 1 bit each
   * - ``tree_sequencer``
     - broadcast tree index (``bc_tree_q``)
     - 6 bits
     - 7 bits
   * - ``tree_sequencer``
     - schedule index (``schedule_index_q``)
     - 7 bits
     - 8 bits
   * - ``tree_sequencer``
     - release counts of the four clusters and their lowest (``done_count_q``,
       ``released_q``)
     - 7 bits
     - 8 bits
   * - ``tree_sequencer``, ``cluster_port``
     - tree count to the clusters (``ctl_trees``)
     - 7 bits
     - 8 bits
   * - ``score_cluster``
     - ``ctl_trees`` and its pin register (``ctl_trees_q``)
     - 7 bits
     - 8 bits
   * - ``cluster_control``
     - last tree index (``last_tree``) and tree index (``tree_index``)
     - 6 bits
     - 7 bits

In the cluster the tree count register, the last tree index and the tree
index that counts up to it widen, and nothing else changes. The last tree
index is the low seven bits of ``ctl_trees - 1``. Bit 7 of ``ctl_trees`` is
set only for 128 trees, where the low seven bits of 127 are all it needs,
so synthesis drops ``ctl_trees_q[7]``. The derivative's cluster
configuration therefore lists ``ctl_trees[7]`` as its unread input, with
that reason, in place of release 1.5's ``ctl_trees[6]``.

Store
~~~~~

The store is eight ``fakeram7_2048x39`` in two banks of four. Bank 0 holds
trees 0 to 63 and bank 1 trees 64 to 127. The word address of beat ``k`` of
tree ``t`` is ``{t[6:0], k[4:0]}``, which equals the beat index ``n``. Bit
``t[6]`` (address bit 11) selects the bank, and ``{t[5:0], k}`` addresses
the macro. Record ``4k+b`` of a beat lives in the pair of position ``b``,
bank 0 or bank 1.

.. list-table::
   :header-rows: 1
   :widths: 30 24 23 23

   * - beats of a model
     - trees
     - bank
     - macro words
   * - 0 to 2,047
     - 0 to 63
     - 0
     - 0 to 2,047
   * - 2,048 to 4,095
     - 64 to 127
     - 1
     - 0 to 2,047
   * - 4,096 and later
     - dropped
     - none
     -

A load writes only the addressed bank. The bank is decoded ahead of the port
register, from address bit 11 of the read or of the encoded beat, and the port
enable is registered once for each bank. Each macro's enable and its release
1.5 clock gate both take its own bank's port enable, so the bank that is not
accessed is not clocked, and the wrappers' assertions of release 1.5 hold
unchanged. Load beats 2,047 and 2,048 may be written in consecutive cycles, in
which bank 0's gate closes and bank 1's opens at the same edge. The two banks
share the address and write data registers. Every gate enable is a reset
register, so it is 0 after reset and the store is not clocked until its first
access. A model of 64 trees or fewer never clocks bank 1 after its load, and a
load of such a model does not clock bank 1 at all.

A broadcast reads the 32 words of one tree from one bank. The bank bit of
the read is registered with the port register and again in the array stage,
beside the read's other tracking bits, so that it reaches the macros' read
data in the cycle of their clock-to-output. There a 2:1 multiplexer for
each record position, in that position's pair channel, feeds the raw
capture register ahead of the decoder. The bank bits are reset, so the
select is known from reset on. The store stays single-ported, and a load
and a broadcast never overlap. Two broadcasts of different banks (trees 63
and 64) are separated by the 6 idle cycles of the store port between
broadcasts, though the select travels with each read and would serve
adjacent reads too.

The multiplexer adds one gate to the raw capture stage, which exists because
the array's clock-to-output leaves no room for decoding. The planned budget
of that stage at SS (estimates):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - data from the macro
     - select from the array stage
   * - launch
     - clock to output, 218 ps in the kit's view, 240 ps with the 10% derate
     - register clock to output, about 60 ps
   * - wire
     - pins to the multiplexer in the same channel, under 10 um
     - one bit to 156 multiplexer inputs in four channels over about 170 um
   * - multiplexer, setup and uncertainty
     - about 100 ps
     - about 100 ps
   * - left of the 1000 ps period
     - over 600 ps
     - about 600 ps

The store's ECC, ``ECC_INJECT`` and the error counts are release 1.5's. An
injection applies to the next beat stored after the write, in the bank
that its tree selects. A reset during a load abandons it as in the release
(``MODEL_VALID`` and ``TREES`` are 0), and both banks keep their records.

Floorplan
~~~~~~~~~

The spine holds four face-to-face pairs instead of two. Each pair is the two
banks of one record position, bank 0 in MY and bank 1 in R0, with their pins
facing into the pair's 8 um channel, where that position's read multiplexer
and capture register sit. The pairs stand in the order of the record
positions from west to east, so the stores in the order of their names
(position, then bank) take the orientations MY R0 MY R0 MY R0 MY R0 (FN N FN
N FN N FN N in the DEF). They are centred on the die's horizontal mid-line,
with the broadcast launch registers at the die centre. Macros stay in R0 or
MY.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - spine, west to east
     - count
     - width
     - total
   * - side gap to the west column
     - 1
     - 4.0 um
     - 4.0 um
   * - store macro
     - 8
     - 20.33 um
     - 162.64 um
   * - pair channel
     - 4
     - 8.0 um
     - 32.0 um
   * - gaps between pairs, two halos (outer)
     - 2
     - 4.32 um
     - 8.64 um
   * - gap between pairs, at the die centre
     - 1
     - 7.68 um
     - 7.68 um
   * - side gap to the east column
     - 1
     - 4.0 um
     - 4.0 um
   * - spine
     -
     -
     - 218.96 um, about 219 um

The middle gap keeps the release's 7.68 um, which leaves 3.36 um of rows
between the 2.16 um halos, so that rows remain at the die centre for the
clock root and the broadcast launch registers. A gap of two halos has no
rows at all. The die is 6.5 + 93.744 + 218.96 + 93.744 + 6.5 = about
419.4 um wide and 264.06 um high, about 110,750 um2 against the goal of
112,000 um2. The settings round the spine to 219.0 um, and the floorplan
gives a die of 419.472 x 264.060 um, 110,765.8 um2. The die centre stands at
about x = 209.7 um, 53 um east of release 1.5's 156.7 um. A spine of
216 um, with a middle gap of two halos, would have moved it 51 um.

The height, the west band, the south channel, the east channel (10.2 um in
the release, at most 12 um) and the pin edges are the release's, and the
east column moves east by the spine's extra 106 um. The cluster outline and
arrangement are release 1.5's, with one more pin, ``ctl_trees[7]``, on its
spine-facing edge (274 pins). The floorplan script and the floorplan check
take the store count (eight) and the orientation order from the
derivative's settings, and the check also holds rows at the die centre.

Clocking
~~~~~~~~

The trunk ends at the die centre in the star's ``BUFx24`` and the top's
root, and the centre moves about 53 um east. The trunk's south run to the
spine's foot grows by as much, and so does each star arm, since the west
clusters' pins stay where they were and the east clusters' pins move east by
twice the centre's shift. Every sink is therefore later, not the east column
alone. The rows below are derived from release 1.5's measured 0.5 to 0.7 ps
per um at SS (the upper figure from a 20 um detour of the root's net, which
cost the register port 14 ps, runs/power.rst), before the first layout. At
that rate 53 um costs 26.5 to 37.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - distance
     - release 1.5
     - release 1.6 (planned)
     - change
   * - die centre, x
     - 156.7 um
     - 209.7 um
     - +53 um
   * - south run from the clock pin to the spine's foot
     - about 149 um
     - about 202 um
     - +53 um
   * - each star arm, die centre to a cluster clock pin
     -
     -
     - +53 um
   * - die centre to the clusters' inner edges, across
     - 56.5 um
     - 109.5 um
     - +53 um

The south run of about 202 um passes the 150 um that one trunk buffer may
drive in the release (170 um in the compact derivative). The rows below
assume that it keeps one buffer. In the compact derivative's trial a second
buffer on that run made every register about 15 ps later, which would come
out of the register port's margin below, because the west groups follow the
core. As built, the run takes its second buffer (the flow places one every
150 um), which the west groups' branch, leaving the run ahead of it, does not
see.

A sink that takes its clock through the root is later by the trunk's
26.5 to 37.1 ps. The clusters' registers and the spine group, the top-side
registers of the cluster ports, which stand near the clusters' inner
edges, are later by twice that, 53.0 to 74.2 ps, through the star arms and
the spine group's longer tree. The core and the south port group stand
around the spine's middle and south end, which move with the root, so they
are planned to move by the trunk's share alone. The groups at the west edge
would move by the full 53.0 to 74.2 ps as well, because the root is 53 um
farther from them, and that puts ``reg_ack`` at 380.2 + 53.0 to 74.2 =
433 to 454 ps against its 420 ps due time, 13 to 34 ps late.
``s_model_tready`` would come to 447.2 + 74.2 = 521.4 ps against 520 ps at
0.7 ps per um.

The register port's output registers, their neighbours and the west port
group therefore take their clock from a tap on the trunk's south run west of
release 1.5's foot (x = 156.7 um), so that none of the 53 um that the trunk
gains lies ahead of it. Their branch runs north to the west band, and pads
in front of each group put it at its lead. The groups keep their release 1.5
steps to the core, which leaves every pair that exchanges data between the
west groups and the core at its release skew. The leads on the clusters'
registers, which the flow counts from, grow for every group but the spine
group by the star's extra 26.5 to 37.1 ps, which the first layout measures.
The pair that sets release 1.5's skew, a spine register launching into a
cluster's broadcast clock gate (93.3 ps at SS), keeps its step because both
ends follow the star, and the steps from the core to the spine group grow
by the star's share.

.. list-table::
   :header-rows: 1
   :widths: 40 22 19 19

   * - clock budget row, SS
     - release 1.5, bound and measured
     - release 1.6, bound
     - release 1.6, planned
   * - cluster clock pin, read at the pin
     - 240, 206.2 to 218.4 ps
     - 295 ps
     - 259.2 to 292.6 ps
   * - inside a cluster, past its pin
     - 180, 135.5 to 136.2 ps
     - 180 ps
     - as release 1.5
   * - register port, latest register clock (clocked apart)
     - 285, 270.3 ps
     - 285 ps
     - 296.8 to 307.4 ps
   * - register port, clock pin to output pin
     - 135, 109.9 ps
     - 135 ps
     - 109.9 ps
   * - any flop, gate or macro clock pin, every copy
     - 595, 354.6 ps
     - 595 ps
     - 407.6 to 428.8 ps
   * - skew, with and without the registers clocked apart
     - 100, 93.3 ps
     - 100 ps
     - 93.3 ps at the same pair
   * - clock slew at every clock pin
     - 60, 48.9 ps
     - 60 ps
     -

Release 1.5's figures are those of its clock check (``make power-checks``).
The planned column keeps the west groups at their release steps to the core,
so that the register port's registers come to at most 270.3 + 37.1 =
307.4 ps, and a row of 308 + 112 ps would have left a margin at ``reg_ack``
of only 2.7 to 13.3 ps. As built, the branch leaves the trunk where the
south run passes the west column's inner edge (x = 97.2 um) and rises there
to the band, about 220 um from the clock pin against about 430 um through the
die centre in release 1.5. The west groups then reach their leads with pads
to spare, the register port's registers stand no later than in release 1.5,
and the bound keeps release 1.5's row of 285 + 135 ps. The measured figures
are in runs/large.rst. The other output groups are reported as in release
1.5:

.. list-table::
   :header-rows: 1
   :widths: 22 12 28 38

   * - output group
     - due
     - release 1.5, latest clock and path
     - release 1.6, planned latest clock and margin
   * - register port
     - 420 ps
     - 270.3 + 109.9 ps
     - 296.8 to 307.4 ps, +2.7 to +13.3 ps
   * - score stream
     - 470 ps
     - 290.6 + 111.2 ps
     - 317.1 to 327.7 ps, +31.1 to +41.7 ps
   * - ``s_model_tready``
     - 520 ps
     - 339.8 + 107.4 ps
     - 366.3 to 376.9 ps, +35.7 to +46.3 ps
   * - ``s_feat_tready``
     - 570 ps
     - 337.5 + 119.2 ps
     - 364.0 to 374.6 ps, +76.2 to +86.8 ps

The input registers move with their groups, so the window after the port
edge for which a sender must hold an input grows by up to 37 ps at SS, and
the interface manual gives the derivative's window. The cluster's own tree
is release 1.5's.

Cluster ports
~~~~~~~~~~~~~

The cluster constraint set is the release's one revised set, unchanged, one
set for all four copies. Flat timing across both levels must meet setup and
hold at every cluster port in the four new contexts, in both modes, with it.
The broadcast's 136 bits reach the clusters' inner edges about 53 um farther
from the die centre than in the release. At the top-side budget's rate for a
repeated spine wire (150 ps for 150 um) that costs about 53 ps against
release 1.5's worst cluster port of +331.9 ps, and the longer wire only adds
to hold, whose worst port was +35.9 ps at FF. The spine group's clock follows
the clusters', so the clock share of each port stays as in the release.

A miss at a cluster port is mended at the top, by placement, buffering or a
register stage in the broadcast, not by a second revision of the set. A
register stage lengthens each tree's broadcast by one cycle but not its
rate. The slot of tree ``t+2`` is then complete 45 cycles after the release
of tree ``t`` instead of 44, still under the reference trees' 48 cycles, and
the cycle model puts the cost at 0.07 cycles a tree (Throughput model run,
section "Large-model derivative (release 1.6)", runs/model_throughput.rst).

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off adds 4.0 mW for each store macro, 32.0 mW for the eight (16.0 mW in
release 1.5). Each macro also draws its clock pin's power on the edges that
its gate passes and its leakage. On the reference workload (64 trees) bank 1
is never accessed, so its gates stay closed, and bank 0 sees release 1.5's
traffic. The memory figures rest on the kit's memory views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - store at TT on the workload, mW
     - release 1.5 (4 macros)
     - bank 0, planned
     - bank 1, planned
   * - gate duty
     - 60.3%
     - 60.3%
     - 0%
   * - clock pins
     - 6.490
     - 6.490
     - 0
   * - other internal, switching and leakage
     - 0.562
     - 0.562
     - 0.516
   * - sign-off's figures
     - 16.000
     - 16.000
     - 16.000
   * - total
     - 23.052
     - 23.052
     - 16.516

Release 1.5's figures are from its sign-off power run (runs/power.rst). The
top therefore comes to 237.7 + 16.5 = about 254.3 mW before the new cells,
and the plan allows 237.7 + 16.0 + 2 = 256 mW, the 2 mW covering bank 1's
leakage and the new cells, against the goal of 340.0 mW. A model of 128
trees splits the broadcasts between the banks, so the store's clock pin
power follows the broadcast rate rather than the tree count. The cluster
stays near release 1.5's 50.0 mW against 75.0 mW, and each of the four
clusters is counted at its own run's power.

The static drop keeps the shares of 1.0% in the cluster and 2.0% at the
top. The cluster's grid and current are release 1.5's (0.42% and 0.52%).
At the top the spine's grid is sized for the store pairs' current. The M5
straps stand at the 2.16 um pitch over the M4 supply pins of all eight
macros, the four pair channels take the close pitch that the cluster's pin
channels need, and the M7 to M9 straps and the bump grid cover the wider
spine as in the release. The store draws about 40 mW of the block's
254 mW, and the top's drop is planned near release 1.5's 0.71% and 0.76%.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5
     - release 1.6, planned
   * - top cells
     -
     - about 200 more (four 39-bit multiplexers, the bank bits, wider counters)
   * - cluster cells
     -
     - a few more
   * - memories in the block
     - 60
     - 64 (16 node banks, 40 lane memories, 8 store macros)
   * - cluster pins
     - 273
     - 274
   * - top die
     - 313.47 x 264.06 um
     - about 419.4 x 264.06 um, 110,750 um2
   * - spine width
     - 113.0 um
     - 218.96 um

Releases 1.0 to 1.5 keep building exactly.

Verification
~~~~~~~~~~~~

The testbench is the locked one with the earlier patches and
``eco/large_model/tb.patch``. Where the patch changes an expected value from
64 to 128 (``CONFIG``, ``TREES``, the tree limit, the overflow model and its
beat count) it gives the reason from this section, and it removes no other
check. It adds models of 65 and 128 trees scored against the testbench's
own reference, a model of at most 64 trees loaded after a 128-tree model, ECC
errors injected into bank 1 records, and a reset in mid-load of bank 1. The
reference workload and its goal of 56 cycles a tree are unchanged. The new
cases join existing runs, since sign-off's testbench allows twelve. Mutants
and coverage are drawn on the derivative's RTL at both levels, and
equivalence proves each level's netlist against its patched RTL.

The reference model takes the tree limit as a parameter. At the 128-tree
limit it gives release 1.5's figures on the reference workload (49.70 cycles
a tree at ``LANES`` = 10 with the planning intervals, 50.30 with the RTL's),
and 49.49 with the RTL's intervals on a workload of 128 trees (Throughput
model run, section "Large-model derivative (release 1.6)",
runs/model_throughput.rst).

Review rows
~~~~~~~~~~~

The plan's review found four faults, given with what covers them in the
design review (L1 to L4), and each is met here. The west-edge groups take
their clock ahead of the spine's foot and the rows are derived from the
measured delay per um (L1). The middle gap keeps its rows at the die centre
(L2). The derivative's cluster configuration lists ``ctl_trees[7]`` (L3).
The block holds 64 memories, and the floorplan script and check take the
store count and the orientations from the derivative's settings (L4).

Top fixes (releases 1.5.1 and 1.6.1)
------------------------------------

Release 1.5.1 holds the function of release 1.5 and release 1.6.1 that of
release 1.6, each with the patch in ``eco/top_fixes/`` applied to the copy
after ``eco/power/`` and ahead of ``eco/large_model/``. The patch changes
three units of the top. Both tops are laid out afresh around the clusters
of releases 1.5 and 1.6, which do not change, and are built as those
releases were (``VARIANT=power`` and ``VARIANT=large``, ``make
power-TARGET`` and ``make large-TARGET``), with the same configurations
and limits. The ports and registers are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - change
   * - ``feature_dispatch``
     - A close of the job (a flush) in the cycle in which a pass starts is
       given as a late job end. That pass takes every loaded document, so
       it ends the job, and the feature slice's pending job end clears.
   * - ``score_collector``
     - The pass-start branch takes a late job end of the same cycle into
       the pass's job-end flag, so the pass's final score carries
       ``m_score_tlast``.
   * - ``register_port``
     - A document that starts in the cycle of a ``NEXT_TAG`` write taken
       while idle has the written tag, so ``NEXT_TAG`` loads the written
       value plus one. ``LOADING`` is registered once more, so that it
       changes in the same cycle as ``MODEL_VALID`` and ``IDLE``.

The cycle in which a pass starts is not seen at the ports, so a host cannot
keep a flush away from it. ``NEXT_TAG`` counts from the written value
through the same 16-bit halves as from its own. ``STATUS`` reads as one
cycle's state, and its status bits follow their
beats by the rule of the interface manual (Register port). Releases 1.0 to
1.6 lack these three changes (runs/release.rst gives what they do instead).

The testbench takes ``eco/top_fixes/tb.patch`` after the earlier patches. The
``handover`` run sweeps a flush from 1 to 11 cycles after the last beat of
a job that fills a pass, and from 8 to 16 cycles after the release of a
held drain, so that the job's second pass starts behind the first one's
drain, and each flush is followed by a one-document job and a model that
must be taken. The ``write_dropped`` run sweeps a ``NEXT_TAG`` write from
4 cycles before to 5 cycles after a job's first beat and reads the register
back. The ``models`` run reads ``STATUS`` from 6 cycles before to 6 cycles
after a model's first and last beats and checks each word.

The top of release 1.5.1 gives each store pair one clock buffer, as release
1.6 does, since in the first layout of the patched RTL one pair's gates
shared a long net of the register tree and saw 88.1 ps of clock slew at SS.

Open items
----------

Releases 1.0 to 1.6.1 have no open items. The release runs
(runs/release.rst) pass the whole sign-off on every configuration, with
every project check on each top. Releases 1.0 to 1.3 read their own clock
checks in the layout tool's extraction, in which they pass. In sign-off's
extraction release 1.1 misses four rows of the project's clock budget, and
the released layouts stay as recorded. The measured figures of this
specification are those of release 1.0 outside the "Compact derivative",
"1.1 GHz speed grade", "Spare cells and a metal-only ECO (release 1.4)",
"Power recovery (release 1.5)" and "Large-model derivative (release 1.6)"
sections, which give their own; release 1.1's ECO moves the clock figures
by 2 ps at most, and its own figures are in runs/eco_score_counters.rst.
The "Large-model derivative (release 1.6)" section gives its planned figures
beside the measured ones, and the figures of releases 1.5.1 and 1.6.1 are in
runs/top_fixes.rst.
