Ugento-TS specification
=======================

Ugento-TS is the document-batched tree scorer of the ranking accelerator. It
scores gradient-boosted tree ensembles on batches of binned documents. A
batch walks one tree in lockstep, then the next tree, and the score of a
document is the sum of the leaf values that it reaches. Four copies of one
hardened scoring cluster stand in a 2x2 array around a central spine, which
holds the model staging store, the broadcast spine and the top logic. The
kit is ASAP7, the clock is ``core_clk`` at 1.0 GHz, and every cluster copy is
implemented from one netlist and one constraint set.

The ports, data formats and registers are defined in the interface manual,
and its tables are not repeated here. Figures marked as estimates come from
planning and are replaced by the first synthesis and the throughput model.
They are collected in `Planned and measured sizes`_.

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
     - sign-off configuration ``signoff/tree_scorer.toml``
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
     - default 8, allowed 6 to 10, set as a default of ``score_cluster`` and
       never overridden at instantiation

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - level
     - unit
     - function
   * - top
     - model loader
     - takes model beats, encodes each record and writes the store
   * - top
     - model store
     - four 2048x39 SRAMs holding 64 trees with SEC-DED check bits
   * - top
     - tree sequencer
     - reads, corrects and broadcasts trees, tracks slot release, starts passes
   * - top
     - feature dispatch
     - splits feature beats into entries, fills the clusters' loading batches,
       assigns tags
   * - top
     - score collector
     - drains the clusters in order, adds ``BASE_SCORE`` and the tag, marks errors
   * - top
     - register port
     - registers, counters and status
   * - cluster
     - node window
     - four 64x64 banks holding two tree slots
   * - cluster
     - lanes
     - ``LANES`` lanes, each with a 128x64 lane memory of four documents
   * - cluster
     - issue and gather crossbar
     - sends node requests to the banks, merges and arbitrates them, and
       returns records
   * - cluster
     - compare and step
     - compares the bin with the threshold and picks the child
   * - cluster
     - leaf accumulate
     - adds leaf values into the 32-bit document scores and retires documents
   * - cluster
     - pass control and drain
     - slot states, tree sequence of the pass, score drain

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
   * - node bank
     - record in bits 31:0, bits 63:32 unused
     - ``{slot, word[4:0]}``, see `Arbitration and merge`_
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

Model load
~~~~~~~~~~

A model is a sequence of trees, 32 beats a tree and four records a beat. The
loader writes the four records of beat ``k`` of tree ``t`` into the four
store SRAMs at ``{t, k}`` in one cycle, so beats after the first are
accepted at up to one a cycle. ``ECC_INJECT`` flips its chosen bits in the
encoded record as it is written.

The first beat of a model is accepted only when all of these hold:

* No job is open, that is, no document has started a job that neither its
  last document nor a flush has ended.
* No document is held in the block.
* No tree broadcast is in progress.

The first two conditions keep a model change between jobs, even where a job
has filled whole passes and all their scores have left. The store is
single-ported, so a load cannot overlap a broadcast. A host that holds a
model back behind an open job must end the job, by ``s_feat_tuser[0]`` or by
``CONTROL.FLUSH``.

On the first beat ``STATUS.MODEL_VALID`` falls and the sequencer forgets the
tree 0 that it may have prefetched for a next pass. After ``s_model_tlast``
the loader sets ``TREES``, ``MODEL_VALID`` rises, and the sequencer
broadcasts tree 0 of the new model. No pass starts until that broadcast is
complete. Malformed models are handled as the interface manual gives.

Feature dispatch
~~~~~~~~~~~~~~~~

Each feature beat carries two 64-bit entries of one document. The dispatch
writes them into the cluster over ``fw_*`` in two cycles, one entry a cycle,
so the feature stream is accepted at most every second cycle. Document ``p``
of a batch goes to lane ``p mod LANES``, half ``p div LANES``.

The dispatch fills the loading batch of cluster 0 with ``2 x LANES``
documents, then those of clusters 1, 2 and 3. When all four are full the
stream stops until a pass starts. After every pass start the fill begins
again at cluster 0, whichever clusters joined. For each cluster the dispatch
records the tag of document 0 of its batch and, where the batch holds it,
the number of the job's last document. Tags count up from ``NEXT_TAG``
modulo 2^32, one per document.

A document that starts a job (the first after reset, after a job's last
document, or after a flush) is accepted only when a complete model is
loaded, no model load is in progress from its first beat to
``s_model_tlast``, no model beat waits, and the pass that holds the previous
job's last document has started. Other documents are accepted as buffer
space allows.

After a job's last document, no further document is accepted until the pass
that contains it has started and swapped its batches. A pass therefore
holds documents of one job only, the job's last document is the last
document of its pass, and an error mark never reaches scores of another job.

The ready outputs are registered, so the block orders a model beat and a
job's first document from the valid inputs that it has already registered.
Where the first beat of a document that starts a job is transferred in a
cycle in which a model beat also waits, the beat is kept in the feature
input register and counts as arriving after the model. Until that model is
loaded it counts neither as a held document nor as an open job, and only
then is its document dispatched. In an idle block a model and a first
document that meet therefore always leave the model first.

Pass
~~~~

A pass starts when all of these hold:

* A model is loaded and its tree 0 is complete in slot 0 of every cluster.
* No cluster has a pass or a drain in progress.
* All four loading batches are full, or a job's last document is completely
  written into its cluster.

The sequencer then pulses ``ctl_pass_start`` to every cluster, with
``ctl_join`` high for each cluster that holds loaded documents and
``ctl_trees`` set to ``TREES``. Every cluster marks slot 1 empty. Each joined
cluster swaps its loading and active halves and scores trees 0 to
``ctl_trees - 1`` in turn, tree ``t`` from slot ``t mod 2`` once that slot is
complete. A cluster starts its next tree by itself as soon as all its active
documents have finished the current one and the other slot is complete.
``PASS_COUNT`` counts pass starts.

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
     - the granted record returns to each requesting lane
   * - 3
     - feature read
     - lane memory read at ``{document slot, feature[7:3]}``
   * - 4
     - compare
     - byte select by ``feature[2:0]``, compare, missing-value default,
       child select
   * - 5
     - step
     - next slot registered, or a leaf value accumulated and the document
       retired for this tree

A lane issues at most one request a cycle, for one of its two documents, so
a lane memory serves at most one feature read a cycle. Its write port takes
the feature writes of the loading documents at the same time. The issue
phases of the two halves are set by the throughput model.

Arbitration and merge
~~~~~~~~~~~~~~~~~~~~~

Record ``r`` of a tree is placed in bank ``r mod 4`` at word
``{slot, r div 4}``. The throughput model may replace ``r mod 4`` by a
folded index if that serves the reference workload better. A folded index
must still place the four records of a broadcast beat in four different
banks, so that a beat is written in one cycle.

Arbitration and merge take one cycle. Each bank grants one record a cycle.
Requests for the granted record from any lane are merged into the grant,
and a request that loses retries in the next cycle. The throughput model
sets the priority together with the bank mapping, and the RTL follows the
same rule. The default grants a request that has already lost once ahead of
new requests, and then the lowest lane.

A read and a write never meet on one address in a node bank or a lane
memory, because the broadcast writes only a released slot and the dispatch
writes only loading documents. The wrappers assert this in functional mode.

Compaction
~~~~~~~~~~

A document that has reached a leaf, or been ended by the step bound, leaves
the active set for the rest of the tree. Its lane then issues only for its
other document, whose retries no longer wait for a shared issue cycle. A
cluster has finished a tree when every active document has left the set.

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
with ``bc_last``. When every active document has finished tree ``t``, it
marks slot ``t mod 2`` empty and pulses ``st_tree_done``, with
``st_pass_done`` after the last tree. The sequencer writes a slot again only
after every joined cluster has released it. A broadcast therefore never
meets a read of the same slot, and a pass start never clears a slot that a
broadcast of the same pass has filled.

Score collection
~~~~~~~~~~~~~~~~

Each cluster reports its step-bound flag on ``sc_error`` with
``st_pass_done``. The collector sends no score of a pass until every joined
cluster has reported. It then drains cluster 0, 1, 2 and 3 in turn, giving
each joined cluster exactly ``n`` credits for its ``n`` documents, so scores
leave in arrival order. For document ``p`` of cluster ``c`` it sends the tag
base of that batch plus ``p``, and the cluster score plus ``BASE_SCORE``.
``m_score_tlast`` marks the job's last document, and ``m_score_tuser[0]``
marks every score of a pass with an error.

A cluster whose scores have not drained cannot start the next pass. A
stalled score stream therefore stops scoring at the end of the current pass
and then stops feature loading when the loading batches are full, and it
never drops a score.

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
     - ``LANES``
     - 32 at 8 lanes
     - written by the dispatch, read at the feature read stage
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

The cluster core is about 102 um wide and 123 um high, at a starting
utilization of 53%. Its ports sit on the east edge, which faces the spine
in every placed copy. The broadcast and clock pins are at the middle of that
edge. The edge carries 273 pins in 123 um, far fewer than the tracks of M4
and M6 along it.

The lane memories stand in two rows of four along the north and south edges,
in face-to-face pairs that share a pin channel. Each lane's logic sits
between its memory and the middle band. The four node banks stand in the
middle band near the port edge, in two face-to-face pairs, with the crossbar
between them and the lanes. Macros are placed in R0 or MY only, which keeps
their M4 supply pins across the M5 straps and lets the two macros of a pair
face each other.

Top
~~~

The top die is about 330 um wide and 286 um high. From west to east it holds
the west cluster column (SW below, NW above), the spine of about 113 um, and
the east column (SE below, NE above). The east column is mirrored about the
vertical axis, so every cluster's ports face the spine.

The west column stands on a plain channel of about 6 um along the south
edge, which carries the clock trunk. Between SW and NW runs the west band of
about 24 um. It holds the model, feature and register port slices next to
their pins on the west edge, and carries their wires to the spine. The
east column is centred on the die's horizontal mid-line, with a plain
channel of at most 12 um between SE and NE.

The four store SRAMs stand side by side in the spine, in two face-to-face
pairs centred on the die's horizontal mid-line. The SEC-DED encoders and
decoders sit in the pair channels, and the broadcast launch registers at the
die centre. Each cluster's broadcast pins are then about 130 um from the
launch registers, about the same for every copy. The score collector and
the score and scan pins sit at the spine's south end.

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
clock generator. Its trunk runs east in the south channel to the spine's
foot and north to a root at the die centre. From the root a balanced tree
reaches the four cluster clock pins and the top's registers and store
SRAMs. The trunk is about 430 to 440 um long to each cluster pin. It runs on
M6 and M7 under a double-width, double-spacing rule with LVT clock buffers.
Inside the cluster one balanced tree reaches every flop, clock gate and
macro clock pin.

The top's registers fall into two groups. The port registers, which capture
the inputs and launch the outputs at the top's pins, are clocked early
because of the output delays (see `Top ports`_). The other top registers and
the store SRAMs are clocked between the port registers and the clusters'
registers. No path runs from a port register straight to a cluster port.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - insertion delay from the ``core_clk`` port
     - limit
     - clock plan
   * - to each cluster clock pin
     - 300 ps
     - about 200 ps
   * - from a cluster clock pin to its flops and macros
     - 250 ps
     - about 230 ps
   * - to any flop or macro clock pin, every copy
     - 595 ps
     - about 430 ps
   * - to the top's port registers
     - 330 ps
     - 300 to 330 ps, within 30 ps of their mean
   * - to the other top registers and the store SRAMs
     - 595 ps
     - about 380 ps

Skew is the difference in clock arrival between the launching and the
capturing register or macro of a path, timed flat across both levels and
every copy, at the slow and the fast corner. It must not exceed 100 ps.
The targets above keep each pair of groups that share paths about 50 ps
apart, and the whole spread at about 100 ps.

These figures are rules for the clock tree work. They are checked after
clock tree synthesis and on the routed design, flat, in all four copies.
Every clock pin of the tree must also meet the sign-off slew limit.

Power
-----

The cluster grid has cell rails on M1 and M2 and straps on M5 and M6. The M5
straps run over the macros' M4 supply pins. The top grid has straps on M7
that reach the clusters' M6 supply pins, and M8 and M9 carry power only,
fed at bump points on M9. The top's own cells and store SRAMs use the same
M1, M2, M5 and M6 pattern as the cluster.

The static IR drop of the two levels adds, so the 3% per rail is shared out
as 1.0% inside a cluster and 2.0% at the top. The top takes the larger share
because its grid carries the current of all four clusters and the store from
the bumps, over up to half the die.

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
     - 16.0 mW
     -
     - 64.0 mW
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
workload run.

Scan
----

Every flop is a scan flop, except the two flops of the reset synchronizer.
Each cluster has four chains, stitched by location after global placement
and balanced to within one flop. The top has four chains of its own. Top
chain ``4c+i`` is chain ``i`` of cluster ``c``, and chains 16 to 19 run
through the top logic, which gives 20 chains at the top pins. Shift runs at
100 MHz in the ``shift`` mode.

These rules keep a shift from corrupting the chains or the memories:

* The synchronizer's flops stay out of the chains, and every other flop has
  a synchronous reset, so a shift never clears a chain.
* ``scan_en``, ``scan_in`` and ``scan_out`` are not registered at either
  level. ``scan_en`` reaches the flops and clock gates through a buffer tree.
* Clock gates are ICG cells behind a wrapper, with their test enable tied to
  ``scan_en``.
* Each SRAM wrapper holds its enables low while ``scan_en`` is high, and its
  collision assertion applies in functional mode only.

The scan shift simulation runs a pattern through every chain on the placed
and on the routed netlist of both levels, and checks that no SRAM enable
rises during the shift.

Reset
-----

``core_rst_n`` is the only reset, and there is one clock domain, so no
transfer crosses between clocks. The top synchronizes it in a two-stage
synchronizer whose flops are cleared asynchronously and released on the
second rising edge. It then sends each cluster its own registered copy,
which the cluster registers again next to its pin. Inside both levels the
reset is synchronous. Only control state is reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - effect of the reset
   * - port outputs
     - ``s_model_tready``, ``s_feat_tready``, ``reg_ack`` and
       ``m_score_tvalid`` are forced low at once by the synchronizer's output,
       which gates them after their port registers
   * - model loader
     - a load in progress is abandoned and ``MODEL_VALID`` and ``TREES`` are
       0, while the store keeps its records
   * - feature dispatch
     - held and partly received documents are dropped, no job is open, the
       fill starts at cluster 0, the tag counter takes ``NEXT_TAG``
   * - tree sequencer
     - no broadcast and no prefetched tree, both slots free, no pass
   * - score collector
     - pending scores, tag bases and error marks are dropped
   * - register port
     - ``BASE_SCORE``, ``NEXT_TAG`` and ``ECC_INJECT`` are 0, counters and
       ``STATUS`` are cleared, a request in flight gets no acknowledge
   * - cluster
     - both slots empty, no pass or drain, loading batch empty, no credit and
       the flag clear, while memories and datapath registers keep their
       contents

``core_rst_n`` must stay asserted for at least 8 cycles of ``core_clk``.
The reset passes through four register stages before it reaches the last
control flop that it clears: the synchronizer's two flops, the reset copy at
the top, and the cluster's input register. The minimum length counts all
four without relying on the synchronizer's asynchronous clear, and adds four
cycles of margin. A shorter reset is outside this specification.

On release the top's control leaves reset two cycles after ``core_rst_n``
rises and the clusters four cycles after. The top holds its ready and
acknowledge outputs low for the first 8 cycles, as the interface manual
gives, so no port accepts a transfer while the logic behind it is in reset.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - ``core_clk`` in ``func``
     - 1.0 GHz at SS, 0.63 V, 100 C, with 5% OCV; hold also at FF
   * - ``core_clk`` in ``shift``
     - 10 ns
   * - clock uncertainty
     - 30 ps for setup, 8 ps for hold
   * - SLVT cells
     - at most 25% of the cells at each level

Top ports
~~~~~~~~~

Each top port has the delay of its interface in ``func`` mode, for every
signal of the interface in both directions, with a minimum of 0. Each input
is captured by a port register within a few micrometres of its pin, and each
output leaves from one.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - interface
     - delay
     - edge
     - latest port register clock for the outputs
   * - model stream
     - 450 ps
     - west
     - 430 ps
   * - feature stream
     - 400 ps
     - west
     - 480 ps
   * - score stream
     - 500 ps
     - south
     - 380 ps
   * - register port
     - 550 ps
     - west
     - 330 ps

The maximum delays must be met counted from two references. The first is
the mean clock arrival at the port registers, as sign-off times them. The
second is the edge at the ``core_clk`` port, because nothing requires the
receiver outside to be clocked late. Counted from the port edge, an output
must reach its pin 1000 ps, less its delay and the 30 ps uncertainty, after
the edge. With about 90 ps from the port register's clock pin to the output
pin (estimate), that gives the latest clock arrival in the table. The
register port is the binding case, and every top port register is clocked
at most 330 ps after the ``core_clk`` port edge at the slow corner. Inputs
meet their delays from the port edge with room to spare, because their
capture clock arrives late.

Hold at the top ports is counted from the mean arrival only. Counted from
the port edge, every input would need hold delay for the fast-corner
insertion of its port register. At the slow corner that padding would take
about all of the 400 ps that the register port's 550 ps input delay leaves,
counted from the mean. The sender outside must therefore hold its data until
the clock reaches the port registers, at most 330 ps after the port edge,
and the integration notes say so.

Cluster ports
~~~~~~~~~~~~~

Every cluster port except ``core_clk`` and ``scan_en`` starts from one
budget for all four contexts. The top side takes 550 ps of each input and
output, and the cluster side keeps 450 ps. Both are counted from the mean
clock arrival at the cluster's port registers. The cluster side covers the
short path between the pin and its port register, that register's
clock-to-output or setup time, and the clock uncertainty. The top side
covers:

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

The cluster constraint set gives a minimum delay of 0 on its ports. Hold
across the boundary is checked flat in all four contexts and fixed on the
top side, because the cluster netlist is shared by all four copies.

The budget is revised exactly once, after the first flat timing with
extracted parasitics across both levels. For each group of ports that share
a budget, let ``s_top`` be the worst top-side slack and ``s_cluster`` the
worst cluster-side slack over the four contexts. The new top-side budget is
the old one less ``(s_top - s_cluster) / 2``, rounded to 10 ps, which leaves
equal slack on both sides. The per-port slack before and after is recorded
in ``runs/``, the cluster is hardened again with the revised set, and no
copy gets a variant. The design is closed when setup and hold are met at
every cluster port in all four contexts with that set.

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
check bits. The block has 16 node banks, 32 lane memories at 8 lanes and
4 store SRAMs, 52 macros in all.

Broadcast
~~~~~~~~~

A tree of 128 records at four a beat takes 32 cycles, and the broadcast
bus is 136 bits (``bc_valid``, ``bc_slot``, five bits of ``bc_group``, 128 of
``bc_record`` and ``bc_last``). A reference tree takes at least 42 cycles to
score (below), so the broadcast of tree ``t+2`` must complete within
42 cycles of the release of tree ``t`` by the last joined cluster. That
leaves 10 cycles for the round trip from ``st_tree_done`` through the
sequencer, the store read, the correction and the launch to the cluster's
bank write. The planned pipeline takes about 9 (estimate). Trees shallower
than the reference are limited by the broadcast, at about 41 cycles a tree.

Feature rate
~~~~~~~~~~~~

Four batches of 16 documents of 32 entries take 2,048 cycles of writes at
one entry a cycle. A pass of the reference workload takes about 3,300
cycles (64 trees at 52 cycles), so loading stays hidden behind scoring. A
model of fewer than about 40 trees is limited by the feature stream
instead.

Tree cycles
~~~~~~~~~~~

The reference workload is 64 trees, each a full tree of depth 6 (63 internal
records and 64 leaves) in breadth-first slots, with uniform random features,
thresholds and bins, and 1 bin in 16 missing. A walk reads seven records at
six cycles each, which is 42 cycles without conflicts. The second half
trails the first by 1 to 3 cycles, bank conflicts at levels 3 to 6 add about
5 cycles, and the slowest of the 64 documents of the four clusters sets the
end of each tree. The drain between passes, 64 scores at one a cycle and a
few cycles of latency, takes about 70 cycles (estimate) and adds about 1.1
cycles a tree. This gives about 51 cycles a tree at ``LANES = 8``.

The requirement is 56 cycles a tree or fewer, which is 64 documents every
56 ns, about 1.1 G document-trees per second for the block. The cycle-level
throughput model covers the loop, arbitration, retries, the per-tree barrier
of all four clusters, the broadcast and the pass gaps. It runs before the
RTL and must show 52 cycles or fewer at ``LANES = 8``, which leaves 4 cycles
of margin for what it leaves out.

The testbench's workload run (``+test=workload``) scores one job of at
least 512 documents, eight full passes, on the reference workload. It prints
``FIGURE tree_cycles N``, where ``N`` is the number of cycles from the start
of the second pass to the start of the last pass, divided by the number of
trees that each cluster scores in those passes.

Outlines
~~~~~~~~

The cluster holds about 3,500 um2 of cells (estimate) and 3,184 um2 of
macros, 6,684 um2 in all. At 53% utilization that is 12,611 um2 of core,
which at a height of 1.2 times the width gives 102.5 um by 123.0 um.

The west column stacks 6 um of south channel, 123 um of SW, 24 um of west
band and 123 um of NW, which is 276 um, so the die is 286 um high with 10 um
of margin. Two clusters of 102.5 um and the spine of 113 um are 318 um, so
the die is 330 um wide with 12 um of margin. The spine holds the four store
SRAMs, 81 um side by side, and the rest is the two pair channels and the
halos. The west edge carries 342 pins of the model stream, the feature
stream and the register port, which fit in the west band on M4 and M6 at two
tracks a pin.

Insertion delay
~~~~~~~~~~~~~~~

The limits of 300 ps to the cluster clock pin and 250 ps inside the cluster
add to 550 ps, within the 595 ps limit. The clock plan of about 200 ps and
230 ps keeps the total near 430 ps, which leaves room for the port registers
at 330 ps within the 100 ps skew limit.

Planned and measured sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis, the throughput model and the first layouts fill in the
measured column. The locked cell counts (48,000 for the cluster and 28,000
for the top) are ceilings at twice the estimates, for the size check only.
``LANES`` is set within 6 to 10 to come nearest the cluster estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - figure
     - planned
     - measured
   * - ``LANES``
     - 8
     -
   * - cluster cells
     - 24,000 (estimate)
     -
   * - top cells
     - 14,000 (estimate)
     -
   * - block cells
     - 110,000 (estimate)
     -
   * - cluster standard-cell area
     - 3,500 um2 (estimate)
     -
   * - cluster macro area
     - 3,184 um2
     -
   * - cluster core
     - 102.5 x 123.0 um (estimate)
     -
   * - top die
     - 330 x 286 um (estimate)
     -
   * - spine width
     - 113 um (estimate)
     -
   * - slowest loop stage, slow corner
     - 0.7 ns (estimate)
     -
   * - tree cycles, throughput model
     - 52 or fewer
     -
   * - drain between passes
     - 70 cycles (estimate)
     -
   * - slot release round trip
     - 9 cycles (estimate), 10 at most
     -
   * - insertion to the cluster clock pins
     - 200 ps (estimate)
     -
   * - insertion inside the cluster
     - 230 ps (estimate)
     -
   * - insertion to the top's port registers
     - 330 ps at most
     -
   * - insertion to the other top registers
     - 380 ps (estimate)
     -
   * - port register clock pin to output pin
     - 90 ps (estimate)
     -
