Throughput model run
====================

The cycle model in ``model/cycles.py`` was run on the reference workload
before the cluster RTL existed, to fix the bank mapping of the node window
and the issue phases of the two interleaved batches, and to show the 52
cycles per tree that the specification asks of the model at ``LANES`` = 8.

Run
---

The run takes about two minutes on one thread::

   OMP_NUM_THREADS=1 python3 -m model throughput --seed 1 --passes 32 --sweep-phases --limit 52

Seed 1 builds the 64 trees (full depth 6, breadth-first slots) and
32 passes of 4 x 2 x ``LANES`` documents, 1 bin in 16 missing. Every setting
sees the same documents in the same order. The run ended with::

   PASS: 48.71 cycles per tree at LANES 8, limit 52.0

What the model holds
--------------------

Each active document goes through the six-cycle loop, and a granted request
reaches the step stage 5 cycles after its issue. Each bank grants one node a
cycle and serves every request for that node. A lane issues for one of its
two documents a cycle, and a document that loses arbitration asks again in
the next cycle. A cluster starts its next tree once all its documents have
finished and the slot is complete. The slot of tree t+2 is refilled only
after all four clusters have released tree t, and tree 0 of the next pass is
refilled during the last tree. The pass gap is the drain of 4 x 2 x
``LANES`` scores at one a cycle. The score stream is taken as always ready
and the feature stream as running at its full rate, which fills the four
batches in 2,048 cycles at ``LANES`` = 8, well inside a pass.

The cycle counts around the loop are not yet fixed by RTL, so the model takes
the following values.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - interval
     - cycles
   * - last step of a tree to the first issue of the next
     - 2
   * - ``ctl_pass_start`` to the first issue of tree 0
     - 2
   * - last step of the slowest cluster to the first store read
     - 3
   * - last store read of a broadcast to the first issue from its slot
     - 6
   * - last step of a pass to the next ``ctl_pass_start``, beyond one cycle a score
     - 5

Results
-------

``tree`` is the sustained figure, the cycles from one ``ctl_pass_start`` to
the next divided by the 64 trees, so it contains the pass gap. ``slowest`` is
the mean tree time of the slowest cluster and ``mean`` that of an average
cluster, both inside a pass. ``retry`` is the share of requests that lost
arbitration, and ``lane wait`` the share held back because the lane's other
document was issuing. ``gap`` runs from the last step of a pass to the next
``ctl_pass_start``. The phase is 1 and arbitration gives priority to a
retried request.

.. list-table::
   :header-rows: 1

   * - LANES
     - mapping
     - tree
     - slowest
     - mean
     - retry %
     - lane wait %
     - gap
   * - 6
     - modulo
     - 47.64
     - 47.57
     - 46.69
     - 10.2
     - 3.4
     - 53
   * - 6
     - xor
     - 47.98
     - 47.92
     - 47.01
     - 11.8
     - 3.7
     - 53
   * - 6
     - rotate
     - 48.01
     - 47.94
     - 47.06
     - 12.2
     - 3.9
     - 53
   * - 7
     - modulo
     - 48.18
     - 48.01
     - 47.07
     - 11.4
     - 3.6
     - 61
   * - 7
     - xor
     - 48.54
     - 48.42
     - 47.42
     - 13.2
     - 3.9
     - 61
   * - 7
     - rotate
     - 48.53
     - 48.39
     - 47.44
     - 13.6
     - 4.1
     - 61
   * - 8
     - modulo
     - 48.71
     - 48.54
     - 47.47
     - 12.8
     - 3.9
     - 69
   * - 8
     - xor
     - 49.05
     - 48.90
     - 47.81
     - 14.5
     - 4.2
     - 69
   * - 8
     - rotate
     - 49.03
     - 48.81
     - 47.80
     - 14.8
     - 4.4
     - 69
   * - 9
     - modulo
     - 49.19
     - 48.93
     - 47.81
     - 13.8
     - 4.0
     - 77
   * - 9
     - xor
     - 49.60
     - 49.44
     - 48.20
     - 15.7
     - 4.4
     - 77
   * - 9
     - rotate
     - 49.56
     - 49.33
     - 48.20
     - 16.0
     - 4.5
     - 77
   * - 10
     - modulo
     - 49.70
     - 49.42
     - 48.18
     - 15.0
     - 4.2
     - 85
   * - 10
     - xor
     - 50.13
     - 49.97
     - 48.59
     - 16.8
     - 4.7
     - 85
   * - 10
     - rotate
     - 50.07
     - 49.77
     - 48.54
     - 17.0
     - 4.7
     - 85

The mappings are ``modulo`` (bank ``r mod 4``), ``xor`` (bank
``(r xor r div 4 xor r div 16) mod 4``) and ``rotate`` (bank
``(r + r div 4) mod 4``). All three keep the address ``{slot, r div 4}``.

Sustained cycles per tree at ``LANES`` = 8 with the modulo mapping, by
arbitration and by the delay of half 1 behind half 0 at the start of a tree:

.. list-table::
   :header-rows: 1

   * - arbitration
     - phase 1
     - phase 2
     - phase 3
     - phase 4
     - phase 5
   * - lowest lane
     - 49.17
     - 49.09
     - 49.50
     - 50.84
     - 52.47
   * - round robin per bank
     - 48.74
     - 48.78
     - 49.28
     - 50.30
     - 51.72
   * - retried request first
     - 48.71
     - 48.77
     - 49.27
     - 50.27
     - 51.55
   * - most requesters
     - 49.07
     - 49.04
     - 49.49
     - 50.82
     - 52.38

The remaining figures come from the same command with ``--lanes 8``
(and ``10``), ``--mappings modulo`` and the option named. Seeds 2 and 3
(``--seed``) give 48.72 and 48.76 at ``LANES`` = 8. The figure moves by
one cycle for each cycle of turnaround between trees (``--turnaround``), as
follows.

.. list-table::
   :header-rows: 1

   * - turnaround
     - LANES 8
     - LANES 10
   * - 2
     - 48.71
     - 49.70
   * - 3
     - 49.68
     - 50.67
   * - 4
     - 50.66
     - 51.65
   * - 5
     - 51.64
     - 52.64
   * - 6
     - 52.63
     - 53.62

The broadcast costs little until its refill is later than the tree beside
it. Beyond about 16 cycles from the last store read to the first issue from
the slot (``--broadcast-tail``), the refill of tree t+2 waits on the release
of tree t and sets the pace.

.. list-table::
   :header-rows: 1

   * - last store read to first issue
     - LANES 8
   * - 6
     - 48.71
   * - 10
     - 48.76
   * - 14
     - 49.02
   * - 16
     - 49.58
   * - 18
     - 50.45
   * - 20
     - 51.40
   * - 22
     - 52.37

Choice
------

Record ``r`` of a tree is placed in bank ``r mod 4`` at address
``{slot, r div 4}``. The four grandchildren of a node are consecutive slots,
so they sit in four different banks, and documents that split recently
never meet in a bank. Both folded indices break this and cost 0.3 to 0.4
cycles a tree at every ``LANES``.

Both documents of a lane are ready at the start of a tree, and the lane's
single issue port takes half 0 first, so half 1 issues one cycle later.
After that each document asks again 6 cycles after its own grant, and a lane
with both documents waiting issues the one that has waited longer (half 0 on
a tie). A wider phase of 3 keeps the two halves apart in the lane, but half
1 then finishes 2 cycles later in every tree, which costs more than the
extra lane waits of phase 1.

Each bank gives priority to a request that lost in the cycle before, then to
the lowest lane. A round robin per bank is as good. Fixed lane priority
costs 0.5 cycles a tree but still passes.

The margin at ``LANES`` = 8 is 3.3 cycles under 52 and 7.3 under the 56 of
the specification. It holds while the cluster starts its next tree within 5
cycles of the last step and the broadcast path adds no more than 20 cycles
after the last store read. The first is set by the cluster and the
second by the top.

Check of the limit
------------------

The limit fails when it should. A deliberately slow setting exits with
status 1::

   python3 -m model throughput --seed 1 --passes 4 --lanes 8 --mappings modulo --phase 5 --policy lane --turnaround 6 --limit 52
   FAIL: 56.36 cycles per tree at LANES 8, limit 52.0

Not covered
-----------

The interval values above are estimates until the cluster and the top are
built, and the testbench's ``FIGURE tree_cycles`` on the RTL replaces the
model's figure. The model has no back-pressure on the score stream, no
gaps in the feature stream and no step bound on the reference workload,
whose trees have no cycles.

Large-model derivative (release 1.6)
------------------------------------

The cycle model takes the tree limit as a setting (``max_trees``, 64 unless
given, 128 for the derivative), and the throughput command takes it as
``--max-trees`` beside the number of reference trees (``--trees``, 64 unless
given). A pass of more trees than the limit stops the model with an error,
and the command refuses such a run. No interval of the model depends on the
limit, because the derivative's read multiplexer stands in the store's
existing raw capture stage and adds no cycle to a broadcast. At the default
limit the command gives the figures above unchanged (48.71 and 49.70).

The runs took 6 to 12 s each on one thread, with the output in
``build/h_spec30``::

   OMP_NUM_THREADS=1 python3 -m model throughput --seed 1 --passes 32 --lanes 8 10 --mappings modulo --max-trees 128 --limit 52
   OMP_NUM_THREADS=1 python3 -m model throughput --seed 1 --passes 32 --lanes 8 10 --mappings modulo --max-trees 128 --trees 128 --limit 52

and each again with ``--rtl-timing``, and with ``--rtl-timing
--broadcast-tail 11`` for a register stage in the broadcast. Both limit runs
ended with a pass::

   PASS: 48.71 cycles per tree at LANES 8, limit 52.0
   PASS: 48.18 cycles per tree at LANES 8, limit 52.0

.. list-table:: Sustained cycles per tree at the 128-tree limit, modulo mapping
   :header-rows: 1

   * - trees
     - intervals
     - LANES 8
     - LANES 10
     - gap at 8 and 10
   * - 64
     - planning
     - 48.71
     - 49.70
     - 69, 85
   * - 64
     - RTL
     - 49.30
     - 50.30
     - 96, 112
   * - 64
     - RTL, broadcast stage
     - 49.37
     - 50.37
     - 96, 112
   * - 128
     - planning
     - 48.18
     - 49.11
     - 69, 85
   * - 128
     - RTL
     - 48.55
     - 49.49
     - 96, 112
   * - 128
     - RTL, broadcast stage
     - 48.62
     - 49.56
     - 96, 112

The reference workload at the 128-tree limit gives release 1.5's figures
exactly. A model of 128 trees spreads each pass gap over twice the trees,
so at ``LANES`` = 10 with the RTL's intervals the figure falls from 50.30 to
49.49. Its slowest cluster takes 49.54 cycles a tree against 49.42, because
the run draws its documents after 128 trees and so scores other documents
than the 64-tree run (the first 64 trees are the same). A register stage in
the broadcast, one more cycle from the last store read to the first issue,
costs 0.07 cycles a tree at both counts, since the refill of a slot still
comes before the cluster wants it.

The limit is refused where it should be::

   python3 -m model throughput --seed 1 --passes 4 --lanes 8 --mappings modulo --trees 128
   FAIL: 128 trees over the tree limit of 64

The model has no store addresses or banks, so bank selection, the switch to
bank 1 at beat 2,048 and stale bank 1 records are left to the testbench. The
derivative's testbench figure on its own RTL has not been run.
