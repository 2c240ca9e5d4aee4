The one rebudget of the cluster ports
=====================================

The cluster port budgets were revised once, from the first flat timing
across both levels (runs/flat_timing.rst), and the cluster was hardened
again with the revised set. The same set serves all four copies in both
modes. ``make rebudget`` runs ``flow/budget/rebudget.py`` on the per-port
table of that first run (``flat_timing_ports_before.csv``) and writes the
top-side share of each group into ``constraints/score_cluster/budgets.tcl``,
which both cluster modes read.

Rule and result
---------------

For each group the worst top-side slack ``s_top`` and the worst cluster-side
slack ``s_cluster`` over the four contexts in ``func`` give the new top-side
share, the old one less ``(s_top - s_cluster) / 2``, rounded to 10 ps.

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - ``s_top`` (ps)
     - ``s_cluster`` (ps)
     - top share before
     - top share after
   * - reset
     - in
     - 332.6
     - 225.4
     - 550
     - 500
   * - broadcast
     - in
     - 217.7
     - 151.0
     - 550
     - 520
   * - pass control in
     - in
     - 311.2
     - 228.3
     - 550
     - 510
   * - pass control out
     - out
     - 217.4
     - 219.2
     - 550
     - 550
   * - feature write
     - in
     - 246.5
     - 220.4
     - 550
     - 540
   * - score drain in
     - in
     - 355.9
     - 261.2
     - 550
     - 500
   * - score drain out
     - out
     - 190.2
     - 165.8
     - 550
     - 540
   * - scan in
     - in
     - 155.2
     - 190.8
     - 550
     - 570
   * - scan out
     - out
     - 77.3
     - 159.7
     - 550
     - 590

The cluster's sign-off configuration holds each group to its new share, so
the sign-off command's ``sdc`` check fails a constraint set that drifts from
it.

The cluster hardened again
--------------------------

With the revised set and the LVT clock tree (runs/clock_plan.rst) the
cluster was taken again from synthesis to GDS. The revision leaves the
cluster side 30 to 50 ps more on the reset, broadcast, pass control, feature
and score drain groups and 20 to 40 ps less on the scan ports. The worst
setup path at SS is now inside a lane (``step_doc`` to ``doc_score[63]``,
+63.1 ps, against +89.2 ps before on the RVT tree), and the worst output is
``scan_out[1]`` at +135.0 ps. Hold at FF rose from 10.9 ps to 13.8 ps. The whole sign-off run passes
(``signoff run signoff/score_cluster.toml --record``)::

   PASS  slack        36 of 36 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PASS score_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flat timing after
-----------------

The top was then built on the new cluster views, and ``make checks`` timed
both levels flat with extracted parasitics in the four contexts, setup at SS
and hold at FF, in both modes::

   PASS flat setup func SS: worst 14.2 ps, total 0.0 ps, clocks propagated
   PASS flat setup shift SS: worst 659.7 ps, total 0.0 ps, clocks propagated
   PASS flat hold func FF: worst 14.9 ps, total 0.0 ps, clocks propagated
   PASS flat hold shift FF: worst 14.9 ps, total 0.0 ps, clocks propagated

Every cluster port meets setup and hold in every context and both modes;
1,080 port pins are timed in each session, and ``ctl_trees[6]`` is left open
by one side, as before (the cluster reads no bit 6). The worst setup at a
cluster port is 264.9 ps (``scan_out[3]`` of NW) and the worst hold 36.4 ps
(``fw_data[23]`` of NE). ``make flat-timing FLAT_CSV=runs/flat_timing_ports_after.csv``
wrote the per-port table after, from the same generator as the one before.

Worst slack of each group over the four contexts in ``func``, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup before
     - setup after
     - hold before
     - hold after
   * - reset
     - 561.3
     - 521.1
     - 59.2
     - 43.6
   * - broadcast
     - 487.7
     - 458.5
     - 45.0
     - 43.8
   * - pass control in
     - 584.1
     - 438.7
     - 37.3
     - 37.8
   * - pass control out
     - 459.2
     - 466.8
     - 72.4
     - 72.6
   * - feature write
     - 501.7
     - 438.6
     - 34.1
     - 36.4
   * - score drain in
     - 618.5
     - 524.9
     - 53.1
     - 67.6
   * - score drain out
     - 412.9
     - 415.6
     - 42.4
     - 52.2
   * - scan in
     - 372.6
     - 377.6
     - 33.1
     - 61.0
   * - scan out
     - 272.9
     - 264.9
     - 118.6
     - 136.7

The slack is a port's whole path, top and cluster side together, so it
moves with the layout and the clock trees of both levels as well as with the
budget. The reset group's hold slack fell from 59.2 to 43.6 ps and the
broadcast group's from 45.0 to 43.8 ps; every other group gained.

By group and context
--------------------

Worst slack of each group in each context, in ``func``, before and after.

.. table written by flow/budget/compare.py from runs/flat_timing_ports_before.csv and runs/flat_timing_ports_after.csv, mode func, in ps

.. list-table::
   :header-rows: 1

   * - group
     - check
     - SW before
     - SW after
     - NW before
     - NW after
     - SE before
     - SE after
     - NE before
     - NE after
   * - broadcast
     - setup
     - 520.8
     - 469.2
     - 487.7
     - 463.8
     - 531.8
     - 458.5
     - 533.9
     - 541.8
   * - broadcast
     - hold
     - 45.0
     - 72.7
     - 57.3
     - 63.3
     - 49.8
     - 50.4
     - 47.3
     - 43.8
   * - feature write
     - setup
     - 547.3
     - 491.3
     - 501.7
     - 577.3
     - 517.3
     - 438.6
     - 645.1
     - 558.9
   * - feature write
     - hold
     - 43.3
     - 73.3
     - 36.0
     - 60.9
     - 46.9
     - 65.5
     - 34.1
     - 36.4
   * - pass control in
     - setup
     - 593.6
     - 509.0
     - 664.3
     - 608.9
     - 584.1
     - 438.7
     - 672.0
     - 594.4
   * - pass control in
     - hold
     - 58.5
     - 82.9
     - 38.4
     - 61.1
     - 47.7
     - 55.4
     - 37.3
     - 37.8
   * - pass control out
     - setup
     - 576.7
     - 525.5
     - 459.2
     - 528.8
     - 507.6
     - 466.8
     - 533.7
     - 574.3
   * - pass control out
     - hold
     - 88.3
     - 134.4
     - 84.9
     - 72.6
     - 111.9
     - 135.8
     - 72.4
     - 75.8
   * - reset
     - setup
     - 561.3
     - 551.1
     - 629.1
     - 621.9
     - 571.4
     - 521.1
     - 651.8
     - 671.5
   * - reset
     - hold
     - 94.7
     - 85.3
     - 68.2
     - 63.6
     - 99.0
     - 105.9
     - 59.2
     - 43.6
   * - scan in
     - setup
     - 515.2
     - 439.8
     - 372.6
     - 377.6
     - 532.9
     - 509.7
     - 451.3
     - 442.9
   * - scan in
     - hold
     - 33.1
     - 94.5
     - 74.4
     - 83.0
     - 34.0
     - 68.2
     - 50.3
     - 61.0
   * - scan out
     - setup
     - 432.8
     - 433.3
     - 272.9
     - 264.9
     - 399.6
     - 384.3
     - 338.5
     - 298.2
   * - scan out
     - hold
     - 124.2
     - 136.7
     - 191.3
     - 202.4
     - 118.6
     - 141.3
     - 163.2
     - 186.0
   * - score drain in
     - setup
     - 643.1
     - 541.5
     - 642.6
     - 592.1
     - 618.5
     - 524.9
     - 664.7
     - 618.7
   * - score drain in
     - hold
     - 64.8
     - 102.0
     - 63.1
     - 75.3
     - 74.5
     - 109.6
     - 53.1
     - 67.6
   * - score drain out
     - setup
     - 512.4
     - 580.8
     - 412.9
     - 415.6
     - 522.9
     - 495.4
     - 457.6
     - 458.2
   * - score drain out
     - hold
     - 59.6
     - 54.3
     - 42.9
     - 58.4
     - 58.8
     - 58.8
     - 42.4
     - 52.2

Not done
--------

Shift mode is not in the tables above. Its cluster side keeps more than
9 ns in every group, and its worst flat slack is given above. No second
revision is made: later fixes go into the layouts.
