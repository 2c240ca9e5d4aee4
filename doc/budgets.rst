Ugento-TS budgets
=================

Ugento-TS is built at two levels. The cluster ``score_cluster`` is hardened
once and placed four times, and the top level ``tree_scorer`` is built around
it. Three quantities
cross the boundary between the levels and are shared out between them by
budgets: the timing of every cluster port, the clock insertion delay and
skew, and the static IR drop. Each level is closed against its own share,
and the sum is checked flat over both levels. Every measured figure below
names the run that made it, on the layouts of release 1.0 (runs/release.rst).

Cluster port budgets
--------------------

Every cluster port except ``core_clk`` and ``scan_en`` has a maximum delay
outside the cluster, its top-side share of the 1000 ps period, counted from
the mean clock arrival at the cluster's port registers. The cluster keeps the
rest. The minimum delay is 0 on every port, because hold across the boundary
is checked flat in all four contexts and repaired on the top side, where each
copy has its own cells. The ports fall into nine groups, each with one
budget.

All groups started with a top-side share of 550 ps. The budget is revised
exactly once, from the first flat timing with extracted parasitics of both
levels. For each group, let ``s_top`` be the worst top-side setup slack and
``s_cluster`` the worst cluster-side setup slack in ``func`` over the four
contexts. The new top-side share is ``550 - (s_top - s_cluster) / 2``,
rounded to 10 ps, which moves the difference so that both sides are left with
equal slack. The figures come from the second run of the first flat timing,
with the top built on the cluster's routed views (Flat timing across both
levels, first run, Port slack).

.. list-table:: Top-side share by group
   :header-rows: 1

   * - group
     - ports
     - ``s_top`` (ps)
     - ``s_cluster`` (ps)
     - top side before (ps)
     - top side after (ps)
     - cluster side after (ps)
   * - reset
     - ``core_rst_n``
     - 332.6
     - 225.4
     - 550
     - 500
     - 500
   * - broadcast
     - ``bc_valid``, ``bc_slot``, ``bc_group``, ``bc_record``, ``bc_last``
     - 217.7
     - 151.0
     - 550
     - 520
     - 480
   * - pass control in
     - ``ctl_pass_start``, ``ctl_join``, ``ctl_trees``
     - 311.2
     - 228.3
     - 550
     - 510
     - 490
   * - pass control out
     - ``st_tree_done``, ``st_pass_done``
     - 217.4
     - 219.2
     - 550
     - 550
     - 450
   * - feature write
     - ``fw_valid``, ``fw_doc``, ``fw_entry``, ``fw_data``
     - 246.5
     - 220.4
     - 550
     - 540
     - 460
   * - score drain in
     - ``sc_ready``
     - 355.9
     - 261.2
     - 550
     - 500
     - 500
   * - score drain out
     - ``sc_valid``, ``sc_doc``, ``sc_score``, ``sc_error``
     - 190.2
     - 165.8
     - 550
     - 540
     - 460
   * - scan in
     - ``scan_in``
     - 155.2
     - 190.8
     - 550
     - 570
     - 430
   * - scan out
     - ``scan_out``
     - 77.3
     - 159.7
     - 550
     - 590
     - 410

The shares after the revision are the same in ``shift``, where the cluster
side keeps over 9 ns. There the top side of the scan ports overruns its
share (by 244.2 ps on ``scan_in`` and 302.5 ps on ``scan_out``), because the
top's own scan ports take 500 ps of the period, and the cluster side's slack
covers it. ``make rebudget`` writes them into the cluster
constraint set (``constraints/score_cluster/budgets.tcl``) from the table
of the first flat timing, and the cluster is hardened again with that set.
No copy gets a variant.

The shares are written in ps at the 1000 ps period, and the functional
constraints scale them to the period in force. The speed grade of release
1.3 therefore keeps each group's fraction at 909 ps (the reset's 500 ps
becomes 454.5 ps, the scan outputs' 590 ps 536.3 ps), and ``shift`` keeps
them unscaled against its 10 ns clock. The speed grade met every port in
all four contexts with that set and made no revision of its own
(runs/speed.rst).

Slack before the revision
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port's slack is split at its cluster pin against the cluster's own port
delays. The side that captures carries the setup time and the uncertainty,
and the wire that crosses the boundary counts to the top, where nearly all of
it runs. The per-port table, one row for each port, context and mode, is
``runs/flat_timing_ports_before.csv``, written by ``flow/check/flat_timing.py``.
Its worst rows in ``func`` by group, setup at SS and hold at FF, are given
below in ps.

.. list-table:: Before the revision, first flat timing, top on the cluster's routed views
   :header-rows: 1

   * - group
     - worst setup, at
     - setup, top
     - setup, cluster
     - worst hold, at
     - hold, top
     - hold, cluster
   * - reset
     - 561.3, SW ``core_rst_n``
     - 332.6
     - 225.4
     - 59.2, NE ``core_rst_n``
     - 20.1
     - 39.2
   * - broadcast
     - 487.7, NW ``bc_record[19]``
     - 217.7
     - 151.0
     - 45.0, SW ``bc_record[2]``
     - 14.7
     - 26.4
   * - pass control in
     - 584.1, SE ``ctl_join``
     - 311.2
     - 228.3
     - 37.3, NE ``ctl_trees[5]``
     - 11.7
     - 24.6
   * - pass control out
     - 459.2, NW ``st_pass_done``
     - 217.4
     - 219.2
     - 72.4, NE ``st_tree_done``
     - 17.3
     - 49.8
   * - feature write
     - 501.7, NW ``fw_valid``
     - 246.5
     - 220.4
     - 34.1, NE ``fw_data[60]``
     - 9.7
     - 22.5
   * - score drain in
     - 618.5, SE ``sc_ready``
     - 355.9
     - 261.2
     - 53.1, NE ``sc_ready``
     - 26.0
     - 27.1
   * - score drain out
     - 412.9, NW ``sc_error``
     - 190.2
     - 165.8
     - 42.4, NE ``sc_score[5]``
     - -11.3
     - 43.1
   * - scan in
     - 372.6, NW ``scan_in[3]``
     - 155.2
     - 190.8
     - 33.1, SW ``scan_in[1]``
     - 4.7
     - 13.3
   * - scan out
     - 272.9, NW ``scan_out[2]``
     - 77.3
     - 159.7
     - 118.6, SE ``scan_out[2]``
     - 44.0
     - 69.6

The shares are the worst of each side over the group, which need not fall on
the port with the worst total. Every port met setup and hold in all four
contexts. The one negative share, the top's hold share of the score drain
outputs, is covered by the cluster side. ``ctl_trees[6]`` and ``sc_doc`` are
left open by one side and carry no path.

Slack after the revision
~~~~~~~~~~~~~~~~~~~~~~~~

The design is closed when setup and hold are met at every cluster port in all
four contexts with the revised set. The table below takes the same figures
from the final layouts of both levels, from ``runs/flat_timing_ports_after.csv``,
which ``make flat-timing FLAT_CSV=runs/flat_timing_ports_after.csv`` writes
with the same generator.

.. list-table:: After the revision, final layouts
   :header-rows: 1

   * - group
     - worst setup, at
     - setup, top
     - setup, cluster
     - worst hold, at
     - hold, top
     - hold, cluster
   * - reset
     - 521.1, SE ``core_rst_n``
     - 233.8
     - 276.6
     - 43.6, NE ``core_rst_n``
     - 16.0
     - 27.0
   * - broadcast
     - 458.5, SE ``bc_valid``
     - 180.0
     - 160.6
     - 43.8, NE ``bc_last``
     - 16.4
     - 19.4
   * - pass control in
     - 438.7, SE ``ctl_join``
     - 152.6
     - 262.8
     - 37.8, NE ``ctl_trees[3]``
     - 13.4
     - 23.6
   * - pass control out
     - 466.8, SE ``st_tree_done``
     - 229.4
     - 231.2
     - 72.6, NW ``st_tree_done``
     - 20.7
     - 47.4
   * - feature write
     - 438.6, SE ``fw_data[16]``
     - 164.0
     - 233.8
     - 36.4, NE ``fw_data[23]``
     - 15.1
     - 18.8
   * - score drain in
     - 524.9, SE ``sc_ready``
     - 239.3
     - 285.1
     - 67.6, NE ``sc_ready``
     - 31.0
     - 31.3
   * - score drain out
     - 415.6, NW ``sc_error``
     - 198.0
     - 180.2
     - 52.2, NE ``sc_score[27]``
     - 1.9
     - 45.3
   * - scan in
     - 377.6, NW ``scan_in[3]``
     - 155.3
     - 208.6
     - 61.0, NE ``scan_in[2]``
     - 28.2
     - 17.3
   * - scan out
     - 264.9, NW ``scan_out[3]``
     - 97.4
     - 155.5
     - 136.7, SW ``scan_out[2]``
     - 61.6
     - 73.1

Every port meets setup and hold in all four contexts with the revised set,
in ``func`` and in ``shift``. The record of the revision (runs/rebudget.rst)
also gives the worst slack of each group in each context before and after.

Clock insertion and skew
------------------------

The insertion delay from the ``core_clk`` port to any flop or macro clock pin
of the block must not exceed 595 ps at SS, and the skew between the
launching and capturing pins of any path must not exceed 100 ps, timed flat
over both levels and every copy. The top brings the clock to each cluster
clock pin within 240 ps, and the cluster's own tree reaches its flops and
memories within 180 ps of its pin, 420 ps in all. The top balances its own
registers against the cluster's registers in groups, and clocks the register
port's output registers apart, about 75 ps ahead, for the outputs timed from
the port edge. The derivation stands in the specification's clock budget.

.. list-table:: Insertion and skew at SS, flat (``make clock-check``)
   :header-rows: 1

   * - figure
     - limit or budget
     - measured
   * - ``core_clk`` port to each cluster clock pin, at the pin
     - 240 ps
     - 216.8 to 222.8 ps
   * - cluster pin to its flops and memories
     - 180 ps
     - 163.9 to 165.5 ps
   * - skew inside the cluster, alone
     - 30 ps (tree bound)
     - 10.6 ps (cluster sign-off)
   * - register port's output registers, clocked apart
     - 270 ps
     - 225.7 to 262.0 ps
   * - register port, clock pin to output pin
     - 150 ps
     - 143.9 ps
   * - latest flop or memory clock pin of the block
     - 595 ps
     - 387.1 ps
   * - flat skew, setup and hold
     - 100 ps
     - 88.8 ps, 86.2 ps (53.8 ps, 52.0 ps at FF)
   * - flat skew without the registers clocked apart
     - 100 ps
     - 84.1 ps, 73.3 ps

Static IR drop
--------------

The static drops of the two levels add, so the 3% of each rail is shared out
as 1.0% inside a cluster and 2.0% at the top. The top takes the larger share,
because its grid carries the current of all four clusters and the model store
from the bumps, over up to half the die.

.. list-table:: Static drop
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - run
   * - cluster
     - 1.0%
     - 0.54%
     - 0.63%
     - cluster sign-off, runs/release.rst
   * - top
     - 2.0%
     - 1.47%
     - 1.68%
     - top sign-off, runs/release.rst
   * - block
     - 3.0%
     - 2.01%
     - 2.31%
     - sum of the two

Sign-off takes each memory's power from its Liberty view (103 mW for a
cluster's 14 memories), so both drops are estimates on the high side. Only the
static drop is judged.
