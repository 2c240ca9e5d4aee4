Releases
========

Every release builds from this checkout. The RTL of release 1.0 stays in
``rtl/``, and each later release applies patches to a copy of it.

.. list-table::
   :header-rows: 1

   * - release
     - what it is
     - how it is built
   * - 1.0
     - the cluster (10 lanes) and the top, from ``rtl/``
     - ``make cluster-gds cluster-abstract`` and ``make top``, in
       ``build/score_cluster`` and ``build/tree_scorer``
   * - 1.1
     - release 1.0 with one functional ECO on its routed top, which adds the
       score stream counters and fixes a late flush
       (runs/eco_score_counters.rst)
     - ``make eco``, which applies the patches in ``eco/score_counters/`` to
       a copy and runs the ECO stage on the routed top of release 1.0, in
       ``build/tree_scorer_score_counters``
   * - 1.2
     - the compact derivative, the function of release 1.1 laid out again at
       both levels in a cluster of 9,140 um2 and a top of 72,730 um2
       (runs/compact.rst)
     - ``make compact-cluster-gds compact-cluster-abstract`` and
       ``make compact-top``, the same scripts with ``flow/cluster/compact.tcl``
       and ``flow/top/compact.tcl`` on the RTL of release 1.1, in
       ``build/score_cluster_compact`` and ``build/tree_scorer_compact``
   * - 1.3
     - the 1.1 GHz speed grade, the function of release 1.1 laid out again at
       both levels at a 909 ps period in the release outline, with SLVT cells
       for setup repair and the clock trees (runs/speed.rst)
     - ``make speed-cluster-gds speed-cluster-abstract`` and
       ``make speed-top``, the same scripts with ``flow/cluster/speed.tcl``,
       ``flow/top/speed.tcl`` and each level's ``func_speed.sdc`` on the RTL
       of release 1.1, in ``build/score_cluster_speed`` and
       ``build/tree_scorer_speed``
   * - 1.4
     - the spare base, the function of release 1.1 laid out again at both
       levels in the release outline with spare cells (23 groups in the
       cluster, 40 at the top), and one metal-only ECO on its routed top that
       makes ``STATUS`` bits 12 (``WRITE_DROPPED``) and 13 (``ERROR``) from
       spare cells with M1 to M4 and their cuts alone (runs/spare.rst)
     - ``make spare-cluster-gds spare-cluster-abstract`` and
       ``make spare-top``, the same scripts with ``flow/cluster/spare.tcl``
       and ``flow/top/spare.tcl`` on the RTL of release 1.1, in
       ``build/score_cluster_spare`` and ``build/tree_scorer_spare``. Its own
       ECO is not built again, since ``make write-dropped`` makes release
       1.4.1's.
   * - 1.4.1
     - release 1.4's spare base as released, with the metal-only ECO made
       again. ``model_format_q`` is read from a branch off its buffered copy,
       bit 13 is joined past the read multiplexer, and the change is mapped
       by arrival (runs/spare.rst).
     - ``make write-dropped``, which applies the patches in
       ``eco/write_dropped/`` after those of release 1.1, maps the change onto
       the base's spares and routes it, in ``build/tree_scorer_write_dropped``
   * - 1.5
     - power recovery, the function of release 1.4.1 laid out again at both
       levels in the release outline, with each memory clock pin driven
       through a clock gate enabled by its port's access, 50.0 mW a cluster
       and 237.7 mW for the block (runs/power.rst)
     - ``make power-cluster-gds power-cluster-abstract`` and
       ``make power-top``, the same scripts with ``flow/cluster/power.tcl``
       and ``flow/top/power.tcl`` on the patches of releases 1.1 and 1.4.1
       and then ``eco/power/rtl.patch``, in ``build/score_cluster_power`` and
       ``build/tree_scorer_power``

``make top``, ``make eco`` and ``make compact-top`` still rebuild releases
1.0, 1.1 and 1.2 exactly, and the sign-off record check holds them to their
recorded figures. The RTL and testbench changes of release 1.1's ECO are the
patches in ``eco/score_counters/``, which the compact derivative, the speed
grade and the spare base apply in the same way. Release 1.4's metal-only ECO
applies the patches in ``eco/write_dropped/`` after them, and its stages are
in ``flow/spare/``. The compact cluster and the spare cluster are hardened
with release 1.0's cluster constraint set after its one revision, unchanged.
The speed grade's cluster takes the same set with each top-side share kept
as its fraction of the 909 ps period.

Release 1.0 gives a job's last score no ``m_score_tlast`` where a flush comes
while that score still waits in the block, against the interface manual.
Release 1.1 fixes it, and the later releases keep the fix.

Targets and figures
===================

The figures of releases 1.1 to 1.3 come from release 1.3's run (commit
``1f082df``, 45 min 57 s), those of release 1.4.1 from its release run and
runs/spare.rst, and those of release 1.5 from its release run of commit
``9641d10``. Release 1.0's figures are in its own section below.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.1
     - release 1.2 (compact)
     - release 1.3 (speed)
     - release 1.4.1 (spare)
     - release 1.5 (power)
     - run
   * - clock
     - 1.0 GHz (1.1, 1.2, 1.4); 1.1 GHz, 909 ps (1.3)
     - 1000 ps
     - 1000 ps
     - 909 ps
     - 1000 ps
     - 1000 ps
     - sign-off
   * - tree cycles per cluster, reference workload
     - 56 at most
     - 50.32 (testbench), 50.30 (cycle model)
     - 50.32
     - 50.32; 1.75 G document-trees/s
     - 50.32
     - 50.32
     - ``+test=workload``
   * - cells per cluster, synthesized
     - 72,000 at most (locked 48,000, planned 24,000)
     - 10,583 (lanes 70%)
     - 10,583
     - 10,732
     - 10,583
     - 10,652
     - runs/size.rst
   * - top cells, synthesized
     - 42,000 at most (locked 28,000, planned 14,000)
     - 16,716
     - 16,739
     - 16,808
     - 16,751
     - 16,755
     - sign-off
   * - die area, cluster and top
     - 10,507 and 82,775 um2 (1.1, 1.3, 1.4); 9,200 and 74,000 um2 (1.2)
     - 10,506.8 and 82,774.9 um2
     - 9,140.2 and 72,730 um2
     - 10,506.8 and 82,774.9 um2
     - 10,506.8 and 82,774.9 um2
     - 10,506.8 and 82,774.9 um2
     - sign-off goals
   * - outline, cluster and top
     - near square, 1.0 to 1.3
     - 93.744 x 112.080 um, 313.47 x 264.06 um
     - 104.112 x 87.792 um (1.19 by its sides), 334.206 x 217.620 um
     - as 1.1
     - as 1.1
     - as 1.1
     - floorplan checks
   * - cluster starting utilization
     - 53% (1.1, 1.3, 1.4), 61% (1.2)
     - 52.8%
     - 60.9%
     - 53.0%
     - 52.8%
     - 52.9%
     - floorplan checks
   * - ECO: cells added, removed and moved, nets routed again
     - 1,000, 3, 0, 1,200 (1.1); 0, 0, 0, 120 (1.4); goals from the plans
     - 784, 3, 0, 1,074
     -
     -
     - 0, 0, 0, 83
     -
     - runs/eco_score_counters.rst, runs/spare.rst
   * - spare cells, cluster and top; used by the ECO
     - about 2% of the logic cells
     -
     -
     -
     - 276 and 480; 42 at the top
     -
     - floorplan checks
   * - setup at SS, hold at FF, cluster
     - 0 ps or better
     - +63.1 ps, +13.8 ps
     - +86.3 ps, +14.4 ps
     - +90.8 ps, +10.0 ps
     - +59.7 ps, +11.7 ps
     - +129.8 ps, +12.0 ps
     - sign-off
   * - setup at SS, hold at FF, top, outputs from the port edge
     - 0 ps or better
     - +6.8 ps (``reg_ack``), +8.6 ps
     - +14.0 ps (``reg_ack``), +14.9 ps
     - +22.5 ps (``reg_ack``), +3.9 ps
     - +4.0 ps (``reg_rdata[27]``), +16.7 ps; after the ECO +4.0 ps, +16.9 ps
     - +39.8 ps (``reg_ack``), +20.5 ps
     - sign-off
   * - flat timing over both levels, four contexts, both modes
     - 0 ps or better at every cluster port
     - +14.5 ps setup, +6.0 ps hold; ports +264.6 ps, +36.4 ps
     - +17.9 ps setup, +14.1 ps hold; ports +278.0 ps, +36.9 ps
     - +30.5 ps setup, +10.4 ps hold; ports +191.2 ps, +38.2 ps
     - +4.1 ps setup, +14.8 ps hold; ports +272.0 ps, +39.8 ps; the same after the ECO
     - +39.8 ps setup, +12.1 ps hold; ports +331.9 ps, +35.9 ps
     - checks
   * - insertion delay to every flop and macro clock pin
     - 595 ps
     - 387.2 ps at SS
     - 359.6 ps at SS
     - 330.6 ps at SS
     - 381.1 ps at SS
     - 354.6 ps at SS
     - checks
   * - skew across both levels, with and without the registers clocked apart
     - 100 ps
     - 88.8 ps and 84.0 ps at SS
     - 76.0 ps and 76.0 ps at SS
     - 80.4 ps and 75.9 ps at SS
     - 96.1 ps and 96.1 ps at SS
     - 93.3 ps and 93.3 ps at SS
     - checks
   * - register port, clock pin to output pin
     - 150 ps (1.1, 1.2, 1.4); 124 ps (1.3); 135 ps (1.5), clock budget
     - 143.7 ps
     - 146.9 ps
     - 110.9 ps
     - 147.7 ps
     - 109.9 ps
     - checks
   * - static IR drop, cluster and top (VDD, VSS)
     - 1.0% and 2.0% (3% in all)
     - 0.54%, 0.63%; 1.47%, 1.68%
     - 0.54%, 0.58%; 1.61%, 1.89%
     - 0.59%, 0.72%; 1.62%, 1.85%
     - 0.54%, 0.63%; 1.48%, 1.68%
     - 0.42%, 0.52%; 0.71%, 0.76%
     - sign-off
   * - power at TT on the workload, block
     - 340.0 mW (1.5)
     - 482.4 mW
     - 481.6 mW
     - 529.9 mW
     - 483.3 mW
     - 237.7 mW
     - sign-off
   * - power at TT on the workload, cluster
     - 75.0 mW (1.5)
     - 110.2 mW
     - 110.1 mW
     - 121.0 mW
     - 110.4 mW
     - 50.0 mW
     - sign-off
   * - SLVT share per level (cluster; top)
     - 25%
     - 0%
     - 0%
     - 11.0%; 8.0%
     - 0%
     - 10.5%; 4.5%
     - checks
   * - plain channels, south and between SE and NE
     - 12 um
     - 5.95 and 10.2 um
     - 5.95 and 10.3 um
     - 5.95 and 10.2 um
     - 5.95 and 10.2 um
     - 5.95 and 10.2 um
     - checks
   * - router and DRC markers
     - none
     - none at both levels
     - none at both levels
     - none at both levels
     - none at both levels
     - none at both levels
     - sign-off
   * - mutants caught, all and control (cluster; top)
     - 26 of 30, 14 of 20
     - 28, 20; 30, 18
     - 28, 20; 30, 18
     - 28, 20; 30, 18
     - 28, 20; 30, 18
     - 28, 20; 29, 18
     - sign-off
   * - line and branch coverage (cluster; top)
     - 90%
     - 100%, 98.98%; 100%, 99.51%
     - 100%, 98.98%; 100%, 99.51%
     - 100%, 98.98%; 100%, 99.51%
     - 100%, 98.98%; 100%, 99.51%
     - 100%, 98.98%; 100%, 99.51%
     - sign-off

In the table, "checks" is ``make eco-checks`` for release 1.1,
``make compact-checks`` for release 1.2, ``make speed-checks`` for release
1.3, ``make spare-checks`` for release 1.4 (``make write-dropped-checks``
after the ECO) and ``make power-checks`` for release 1.5. "Floorplan checks"
is the floorplan check of each, with its own start and reading of the
near-square rule, and "sign-off" the sign-off command on each level's
configuration. Release 1.4.1's figures are those of the spare base, with the
top after the ECO named where it differs. Its checks and those of release
1.5 read sign-off's extraction where the other releases' read the layout
tool's (runs/spare.rst).

The one rebudget of the cluster ports is applied in all five releases of the
table. The per-port flat timing of the derivative and of the speed grade with
that set is kept as a budget record beside release 1.0's (runs/compact.rst,
runs/speed.rst). The top's outputs meet their delays from the ``core_clk``
edge at the pin, with the register port's output registers clocked ahead of
the others (runs/clock_plan.rst). In the speed grade every output group is
held to its own row of the clock budget.

Weaknesses
==========

These weaknesses are known, and none is open in ``signoff/pending``. The
first four hold for several releases.

- The memories ship typical views only, so every figure through them, their
  power and the static drops are estimates. Sign-off counts each memory's
  Liberty power, 103 mW a cluster against the specification's 26 mW, so the
  drops are on the high side.
- The DRC deck samples windows of each die (173 of release 1.1's top's 864,
  36 of its cluster's 120).
- Mutants survive with no port-level test that reaches them: cluster 4 and
  23, top 101 and 105 of the ECO's draw (lost resets of ``bc_owner_next_q``
  and ``pass_done``), the same in releases 1.2 and 1.3, and six of fifteen
  hand mutants of the flush fix that need states no test reaches
  (runs/verification.rst).
- Releases 1.0 to 1.3 are still repaired and timed in the layout tool's
  extraction, which puts the cluster clock pins 13 to 53 ps earlier than
  sign-off's. In sign-off's extraction release 1.1 misses four rows of the
  clock budget at SS by up to 8.2 ps (runs/spare.rst).
- Release 1.5's register port stands at 270.3 ps at SS, behind a trunk foot
  that legalizing moved 9.5 um out of its column, and its row of the clock
  budget is split 285 + 135 ps where the other releases' is 270 + 150 ps.
  Its sign-off port skew is 44.9 ps against 50 ps.
- Release 1.5 keeps every register enable as a multiplexer. Gating the
  cluster's registers in synthesis saved 0.75 mW a cluster but moved the
  top's skew past 100 ps, and the top's own candidates (about 1.7 mW) were
  not tried (runs/power.rst).
- Release 1.5's lane read gates open on ``gather_valid`` alone, 3.3% of
  cycles more than the reads, and its memory power rests on the kit's
  memory views.
- Release 1.4.1 reads ``model_format_q`` from a branch off its buffered
  copy, which slows the base's own paths through that net by up to 34 ps
  at SS (they keep +348.7 ps and more). The route stage excuses the
  markers between the branch net's own shapes and the pins that it cuts
  off for the session, and sign-off's routing, DRC and LVS checks are the
  check of the joined wiring.
- The metal-only ECO needs a base whose read multiplexer cone has a
  single-load join net in M1 to M4. The first spare base had none for
  bit 13, and its change had to be routed up to M5.
- The ECO's new register hangs from a ``feed`` leaf and is clocked 37 ps
  after the read data registers at SS, which its paths into
  ``reg_rdata[12]`` and ``reg_rdata[13]`` pay for.
- The ECO's taps are chosen by their values over 16,384 random patterns
  through the base's netlist, and the four status taps equal their
  registers only while ``STATUS`` is read. Sign-off's equivalence check is
  the only proof of the change.
- Release 1.4's setup at SS is +4.0 ps in sign-off on the base's own
  ``reg_rdata[27]``, so any change of the layout, an ECO's included, can
  break it. Its skew at SS is 96.1 ps against 100 ps in the spare base's
  clock check, and sign-off's port skew 48.7 ps against 50 ps.
- Release 1.3's top meets hold at FF by +3.9 ps in sign-off, on a scan
  input into the SE cluster that carries the chain in shift (+10.4 ps is
  the flat figure). Sign-off times the star to the cluster clock pins about
  44 ps later at FF than the layout tool, whose 20 ps hold margin therefore
  covers paths into a cluster by less (runs/speed.rst).
- Release 1.3's register port meets setup by +22.5 ps, and the lead of its
  output registers trades that against the skew (80.4 ps at SS).
- Release 1.3 takes SLVT where setup repair chooses it (11.0% and 8.0% of
  the cells), so the share follows each layout's margins rather than a
  fixed list of cones.
- Release 1.2's top meets setup at SS by +14.0 ps on ``reg_ack``, and its
  register port's clock-to-pin path is 146.9 ps against the 150 ps of the
  clock budget. A layout change can break either, and sign-off or the clock
  check would then fail.
- Release 1.2's top VSS drop is 1.89% against its 2.0% share. The drop at
  each cluster's supply pins follows the distance to the nearest pads, and
  three of five pad grids tried missed on VDD (runs/compact.rst).
- Release 1.1's top meets setup at SS by +6.8 ps on ``reg_ack``, and a
  layout change can break it in the same way.
- Release 1.1's counters load the ``feed`` leaf that also clocks the second
  flop of the register port's reset synchronizer, whose hold at FF is
  +8.6 ps at the top and +6.0 ps flat.
- The ECO's flush tests of release 1.1 run in one run with one seed, and the
  scan behaviour of the counters is covered by the scan shift alone.

Release 1.5
===========

Release 1.5 is commit ``9641d10``. A clean clone of it, with no build
folder, ran ``make signoff`` on this machine on 2026-12-26 from 06:27:12 to
08:00:21 UTC, 93 min 9 s, with the flow's fixed CPU sets and thread counts,
part of it beside a CI trial, and then ``make handoff`` (63 s). The signoff
target rebuilt releases 1.0 to 1.4.1 as before, laid out release 1.5 at
both levels, ran the sign-off command on all twelve configurations and the
project's own checks on the seven tops. Later commits change documents, run
records and the tools' README only.

The final DEFs of releases 1.0 to 1.3, of release 1.4's spare base and of
release 1.4.1's ECO'd top are the same files, byte for byte, as those of
release 1.4.1's run. Those of release 1.5 are the same as the development
build that runs/power.rst records. Every configuration's figures match the
recorded ones (``record``).

Result of every step
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - what runs
     - result
   * - releases 1.0 to 1.4.1
     - the layout and sign-off steps of release 1.4.1's run
     - passed; SIGNOFF PASS on all ten configurations
   * - release 1.5, cluster and top
     - ``make power-cluster-gds power-cluster-abstract``, ``make power-top`` and their sign-off
     - passed; SIGNOFF PASS, 29 and 30 checks, the power goals and ``record`` included
   * - floorplan and scan targets
     - every release's targets, and the clock check's bad cases
     - passed; 58 of 58 on release 1.5, every bad case failed as it must
   * - flat timing, clock check, layout check
     - every release's targets
     - passed; 24, 55 and 11 on release 1.5, with every clock gate and memory clock pin and its slew
   * - scan shift
     - every release's targets
     - passed; release 1.5's 20 chains at both levels, placed and routed, with the gated clocks
   * - four-state reset and gate bench
     - every release's targets, and release 1.5's memory clocks, unit bench and bad cases
     - passed on the RTL, synthesized and routed netlists of every level; the bad cases failed as they must
   * - hand-off views
     - ``make handoff``
     - written, release 1.5's in ``build/handoff/power``

The run ended ``28 passed, 0 failed``. Release 1.5's top sign-off
(``build/signoff_steps/power_top_signoff.log``)::

    PASS  slack        42 of 42 items passed, 74 s
    PASS  clocks       10 of 10 items passed, 188 s
    PASS  power        3 of 3 items passed, 205 s
    PASS  ir           2 of 2 items passed, 351 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_tree_cycles=50.32 synth_cells=16755 die_area_um2=82775 core_area_um2=55566 cell_area_um2=3908.1 wire_length_um=3.5638e+05 power_mw=237.74 period_ns=1 setup_slack_ns=0.039765 hold_slack_ns=0.020459 timed_endpoints=24592 exceptions=6 excepted_endpoints=48 max_delays_ns=1
    SIGNOFF PASS tree_scorer_power: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the cluster's ends::

    figures: bench_tree_cycles=50.32 synth_cells=10652 die_area_um2=10507 core_area_um2=10064 cell_area_um2=1980.2 wire_length_um=1.4419e+05 power_mw=50.008 period_ns=1 setup_slack_ns=0.12978 hold_slack_ns=0.01205 timed_endpoints=12332 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS score_cluster_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A CI trial in a clean clone of commit ``5c13a3a``, which adds only
documents and the tools' README to the release commit, with an empty HOME,
passed 28 of 28 steps in 1,043 s, alone on the machine. An earlier trial of
commit ``8c416bb`` passed 27 of 27 in 1,220 s beside a release run.

CI on commit ``ce10dc3`` then failed one step of 28 after 1,092 s. The
mutant runs of ``power_top_function`` stopped while compiling the bench's
precompiled header (``Vbench__pch.h.slow.gch``, error 1, no other message),
and the disk held 2.0 GB free after the step, with old trial build folders
still on it. A CI run takes 2.0 GB at most in its checkout. With 58 GB
free, a trial in a clean clone of ``ce10dc3`` passed 28 of 28 in 1,105 s.
``.ci/run`` now stops at once, with the free space in its message, where
its checkout or ``/tmp`` has less than 6 GB free (``CI_MIN_FREE_GB``). Run
with a limit of 100,000 GB it fails, and with the default it goes on.

Release 1.4.1
=============

Release 1.4.1 is commit ``a6b6ff3``. A clean clone of it, with no build
folder, ran ``make signoff`` on this machine on 2026-12-26 from 02:48:26 to
04:04:15 UTC, 75 min 49 s, with the flow's fixed CPU sets and thread counts,
part of it beside a CI trial, and then ``make handoff`` (51 s). The signoff
target rebuilt releases 1.0 to 1.3 and release 1.4's spare base at both
levels as before, made release 1.4.1's metal-only ECO on that base, ran the
sign-off command on all ten configurations and the project's own checks on
the six tops. Later commits change documents and run records only.

The final DEFs of releases 1.0 to 1.3 are the same files, byte for byte, as
those of release 1.3's run, those of the spare base the same as release
1.4's run, and the ECO'd top's the same as the layout of runs/spare.rst.
Every configuration's figures match the recorded ones (``record``). The
GDS files differ only in the dates that the stream carries.

Result of every step
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - what runs
     - result
   * - releases 1.0 to 1.3
     - the layout and sign-off steps of release 1.3's run
     - passed; SIGNOFF PASS on all seven configurations (29, 30, 31, 29, 30, 29 and 30 checks)
   * - spare cluster and top
     - ``make spare-cluster-gds spare-cluster-abstract``, ``make spare-top`` and their sign-off
     - passed; SIGNOFF PASS, 29 and 30 checks
   * - metal-only ECO
     - ``make write-dropped``, ``signoff run signoff/tree_scorer_write_dropped.toml``
     - passed; SIGNOFF PASS, 31 checks, ``frozen``, ``goals`` and ``record`` included
   * - floorplan and scan targets
     - release 1.4's targets
     - passed; 63 of 63 on the spare base, 49 of 49 on the ECO'd top, every bad case failed as it must
   * - flat timing, clock check, layout check
     - release 1.4's targets
     - passed; 24, 52 and 11 on the spare base, 24, 223 and 11 on the ECO'd top with its 57 register pairs
   * - scan shift
     - release 1.4's targets
     - passed, the unused spare flops left out, chain 19 of the ECO'd top at 1,381 flops
   * - four-state reset
     - release 1.4's targets
     - passed on the RTL, synthesized and routed netlists of every level
   * - hand-off views
     - ``make handoff``
     - written, the ECO'd top's in ``build/handoff/spare_write_dropped``

The run ended ``24 passed, 0 failed``. The ECO's sign-off
(``build/signoff_steps/write_dropped_signoff.log``)::

    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        42 of 42 items passed, 80 s
    PASS  frozen       15 of 15 items passed, 108 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_tree_cycles=50.32 synth_cells=16740 die_area_um2=82775 core_area_um2=55566 cell_area_um2=3941.8 wire_length_um=3.4936e+05 power_mw=483.35 period_ns=1 setup_slack_ns=0.003997 hold_slack_ns=0.016869 timed_endpoints=24584 exceptions=6 excepted_endpoints=48 max_delays_ns=1
    SIGNOFF PASS tree_scorer_write_dropped: 31 passed; not applicable: antenna, rebuilt, faults

A CI trial in a clean clone of the same commit, with an empty HOME, passed
21 of 21 steps in 897 s beside the release run.

Release 1.4
===========

Release 1.4 is commit ``ce3162a``. A clean clone with its tree (git tree
``5d98ebd``), with no build folder, ran ``make signoff`` on this machine on
2026-12-25 from 23:53:13 to 01:16:03 UTC the next day, 82 min 50 s, with the
flow's fixed CPU sets and thread counts, part of it beside a CI trial, and
then ``make handoff`` (50 s). The signoff target rebuilt releases 1.0 to 1.3
as before and release 1.4's spare base at both levels and its metal-only
ECO, ran the sign-off command on all ten configurations and the project's
own checks on the six tops. Later commits change documents and run records
only.

The final DEFs of releases 1.0 to 1.3 in this run are the same files, byte
for byte, as those of release 1.3's run, and those of release 1.4 the same as
the layouts of runs/spare.rst. Every configuration's figures match the
recorded ones (``record``). The GDS files differ only in the date that the
stream carries.

Result of every step
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - what runs
     - result
   * - releases 1.0 to 1.3
     - the layout and sign-off steps of release 1.3's run
     - passed; SIGNOFF PASS on all seven configurations (29, 30, 31, 29, 30, 29 and 30 checks)
   * - spare cluster
     - ``make spare-cluster-gds spare-cluster-abstract``, ``signoff run signoff/score_cluster_spare.toml``
     - passed; SIGNOFF PASS, 29 checks
   * - spare top
     - ``make spare-top``, ``signoff run signoff/tree_scorer_spare.toml``
     - passed; SIGNOFF PASS, 30 checks
   * - metal-only ECO
     - ``make write-dropped``, ``signoff run signoff/tree_scorer_write_dropped.toml``
     - passed; SIGNOFF OPEN, 29 checks passed, ``slack`` and ``electrical`` open on the rows of ``signoff/pending``
   * - floorplan and scan targets
     - release 1.3's targets, ``spare-floorplan-check-spares``, ``spare-write-dropped-floorplan-check``, ``spare-scan-check-bad``, ``clock-pairs-check-bad``
     - passed; 63 of 63 on the spare base, 49 of 49 on the ECO'd top, both bad cases failed as they must
   * - flat timing, clock check, layout check
     - release 1.3's targets, ``spare-checks``, ``write-dropped-checks``
     - failed on the ECO'd top's flat setup alone (-4.5 ps at SS, the pending row ``write_dropped_flat_timing``); 24, 52 and 11 passed on the spare base, 23 of 24, 187 and 11 on the ECO'd top with its 45 register pairs
   * - scan shift
     - release 1.3's targets, ``spare-scan-sim``, ``write-dropped-scan-sim``, ``spare-scan-sim-bad``
     - passed, the unused spare flops left out, chain 19 of the ECO'd top at 1,381 flops
   * - four-state reset
     - release 1.3's targets, ``spare-reset-sim``, ``write-dropped-reset-sim``
     - passed on the RTL, synthesized and routed netlists of every level
   * - hand-off views
     - ``make handoff``
     - written, release 1.4's in ``build/handoff/spare`` and ``build/handoff/spare_write_dropped``

The run ended ``23 passed, 1 failed``. The failed step is the checks step,
on the one miss that ``signoff/pending`` lists for the project's own flat
timing. The ECO's sign-off was open on setup at SS (-3.9 ps from
``model_format_q`` to ``rdata_q[13]``) and on the max slew at SS on that
register's tap wire (419.9 ps against 320 ps). Release 1.4.1 closes all
three misses (runs/spare.rst).

Release 1.3
===========

Release 1.3 is commit ``1f082df``. A clean clone of it, with no build
folder, ran ``make signoff`` on this machine on 2026-12-25 from 18:48:30 to
19:34:27 UTC, 45 min 57 s, with the flow's fixed CPU sets (clusters 0 to 7,
tops 8 to 11, checks 12 to 14) and thread counts, and then
``make handoff`` (30 s). The signoff target rebuilt releases 1.0, 1.1 and
1.2 as before and both levels of the speed grade from RTL to GDS, ran the
sign-off command on all seven configurations and the project's own checks
on the four tops. Later commits change documents and run records only. An
earlier run of commit ``13ae2ac``, which differs only in a comment of the
speed top's settings and in documents, gave the same result in 49 min 21 s.

The final layouts of every level in this run are the same files, byte for
byte, as those of the runs recorded for releases 1.0 to 1.2 and in
runs/speed.rst, and every configuration's figures match the recorded ones
(``record``).

Result of every step
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - what runs
     - result
   * - cluster layout and sign-off
     - ``make cluster-gds cluster-abstract``, ``signoff run signoff/score_cluster.toml``
     - passed; SIGNOFF PASS, 29 checks
   * - top of release 1.0
     - ``make top``, ``signoff run signoff/tree_scorer.toml``
     - passed; SIGNOFF PASS, 30 checks
   * - ECO of release 1.1
     - ``make eco``, ``signoff run signoff/tree_scorer_score_counters.toml``
     - passed; SIGNOFF PASS, 31 checks
   * - compact cluster and top
     - ``make compact-cluster-gds compact-cluster-abstract``, ``make compact-top``, and their sign-off
     - passed; SIGNOFF PASS, 29 and 30 checks
   * - speed cluster
     - ``make speed-cluster-gds speed-cluster-abstract``, ``signoff run signoff/score_cluster_speed.toml``
     - passed; SIGNOFF PASS, 29 checks, goals and record included
   * - speed top
     - ``make speed-top``, ``signoff run signoff/tree_scorer_speed.toml``
     - passed; SIGNOFF PASS, 30 checks, levels, goals and record included
   * - floorplan and scan targets
     - ``make floorplan-check eco-floorplan-check compact-floorplan-check compact-floorplan-check-bad speed-floorplan-check``
     - 58 of 58 on each top; the derivative's check failed the release cluster's start, as it must
   * - flat timing, clock check, layout check
     - ``make checks eco-checks compact-checks speed-checks``
     - 24, 52 and 11 on each of the three 1.0 GHz tops, 24, 73 and 11 on the speed grade, none failed
   * - scan shift
     - ``make scan-sim eco-scan-sim compact-scan-sim speed-scan-sim``
     - passed, 4 and 20 chains of the placed and routed netlists of every level
   * - four-state reset
     - ``make reset-sim eco-reset-sim compact-reset-sim speed-reset-sim``
     - passed on the RTL, synthesized and routed netlists of every level
   * - hand-off views
     - ``make handoff``
     - 11 views at each level, in ``build/handoff``, ``build/handoff/compact`` and ``build/handoff/speed``; the speed grade's SDC and views at 909 ps

The summary line of the run was ``18 passed, 0 failed``. The clock check
now holds each output group to a row of the clock budget, which adds four
items at each of the 1.0 GHz tops (48 in release 1.2's run) and passes.

Speed grade sign-off excerpts
-----------------------------

.. code-block:: text

   SIGNOFF PASS score_cluster_speed: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: die_area_um2=10507 period_ns=0.909 setup_slack_ns=0.090781 hold_slack_ns=0.010037 power_mw=121

   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS tree_scorer_speed: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: die_area_um2=82775 period_ns=0.909 setup_slack_ns=0.022548 hold_slack_ns=0.003878 power_mw=529.89

The speed grade's figures against release 1.1, its decisions and its flat
timing record are in runs/speed.rst.

Release 1.2
===========

Release 1.2 is commit ``3a6033a``. A clean clone of it, with no build
folder, ran ``make signoff`` on this machine on 2026-12-25 from 14:59:37 to
15:38:31 UTC, 38 min 54 s, with the flow's fixed CPU sets (clusters 0 to 7,
tops 8 to 11, checks 12 to 14) and thread counts, and then
``make handoff``. The signoff target rebuilt releases 1.0 and 1.1 as before
and both levels of the compact derivative from RTL to GDS, ran the sign-off
command on all five configurations and the project's own checks on the
three tops. Later commits change documents and run records only.

The final layouts of releases 1.0 and 1.1 in this run are the same files,
byte for byte, as those made before the derivative's changes to the shared
scripts, and their sign-off figures match the recorded ones (``record``).

Result of every step
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - what runs
     - result
   * - cluster layout
     - ``make cluster-gds cluster-abstract``
     - passed
   * - cluster sign-off
     - ``signoff run signoff/score_cluster.toml``
     - SIGNOFF PASS, 29 checks
   * - top layout, release 1.0
     - ``make top``
     - passed
   * - top sign-off, release 1.0
     - ``signoff run signoff/tree_scorer.toml``
     - SIGNOFF PASS, 30 checks
   * - ECO layout, release 1.1
     - ``make eco``
     - passed
   * - ECO sign-off, release 1.1
     - ``signoff run signoff/tree_scorer_score_counters.toml``
     - SIGNOFF PASS, 31 checks
   * - compact cluster layout
     - ``make compact-cluster-gds compact-cluster-abstract``
     - passed
   * - compact cluster sign-off
     - ``signoff run signoff/score_cluster_compact.toml``
     - SIGNOFF PASS, 29 checks, goals and record included
   * - compact top layout
     - ``make compact-top``
     - passed
   * - compact top sign-off
     - ``signoff run signoff/tree_scorer_compact.toml``
     - SIGNOFF PASS, 30 checks, levels, goals and record included
   * - floorplan and scan targets
     - ``make floorplan-check eco-floorplan-check compact-floorplan-check compact-floorplan-check-bad``
     - 58 of 58 on each top; the derivative's check failed the release cluster's start, as it must
   * - flat timing, clock check, layout check
     - ``make checks eco-checks compact-checks``
     - 24, 48 and 11 of each on each top, none failed
   * - scan shift
     - ``make scan-sim eco-scan-sim compact-scan-sim``
     - passed, 4 and 20 chains of the placed and routed netlists of both releases' levels
   * - four-state reset
     - ``make reset-sim eco-reset-sim compact-reset-sim``
     - passed on the RTL, synthesized and routed netlists of every level
   * - hand-off views
     - ``make handoff``
     - 11 views at each level, in ``build/handoff`` for release 1.1 and ``build/handoff/compact`` for release 1.2

The summary line of the run was ``14 passed, 0 failed``.

Compact sign-off excerpts
-------------------------

.. code-block:: text

   SIGNOFF PASS score_cluster_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: die_area_um2=9140.2 setup_slack_ns=0.086258 hold_slack_ns=0.014366 power_mw=110.06

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS tree_scorer_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: die_area_um2=72730 setup_slack_ns=0.014046 hold_slack_ns=0.014866 power_mw=481.6

The derivative's figures against release 1.1, its decisions and its flat
timing record are in runs/compact.rst.

Release 1.1
===========

Release 1.1 is commit ``cee7746``. A clean clone of it, with no build
folder, ran ``make signoff`` and then ``make handoff`` on this machine on
2026-12-25 from 12:19:04 to 12:44:33 UTC, with the flow's fixed CPU sets
(cluster 0 to 7, top 8 to 11, checks 12 to 14) and thread counts. The
signoff target rebuilt the cluster and the top of release 1.0 from RTL to
GDS, made the ECO of release 1.1 on that top, ran the sign-off command on
all three and the project's own checks, and took 25 min 19 s. Later commits
change documents and run records only.

Release 1.0 was commit ``55b9392`` (the section below). ``make top`` still
rebuilds it, and in this run it passed its own sign-off again, with the
testbench's new flush run.

.. image:: top_route.png
   :width: 420

.. image:: eco_area.png
   :width: 420

Result of every step
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - what runs
     - result
   * - cluster layout
     - ``make cluster-gds cluster-abstract``
     - passed
   * - cluster sign-off
     - ``signoff run signoff/score_cluster.toml``
     - SIGNOFF PASS, 29 checks
   * - top layout, release 1.0
     - ``make top``
     - passed
   * - top sign-off, release 1.0
     - ``signoff run signoff/tree_scorer.toml``
     - SIGNOFF PASS, 30 checks, the cluster's level included
   * - ECO layout, release 1.1
     - ``make eco``
     - passed
   * - ECO sign-off, release 1.1
     - ``signoff run signoff/tree_scorer_score_counters.toml``
     - SIGNOFF PASS, 31 checks, frozen, levels and goals included
   * - floorplan and scan targets
     - ``make floorplan-check eco-floorplan-check``
     - 58 of 58 on each top
   * - flat timing, clock check, layout check
     - ``make checks eco-checks``
     - 24, 48 and 11 of each on each top, none failed
   * - scan shift
     - ``make scan-sim eco-scan-sim``
     - passed, 4 and 20 chains on the placed and routed netlists, and 20 on the ECO'd top
   * - four-state reset
     - ``make reset-sim eco-reset-sim``
     - passed on the RTL, synthesized and routed netlists of both levels and of the ECO
   * - hand-off views
     - ``make handoff``
     - 11 views at each level, the top's from the ECO

The summary line of the run was ``10 passed, 0 failed``.

ECO sign-off excerpts
---------------------

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       14 of 14 items passed
   SIGNOFF PASS tree_scorer_score_counters: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Main figures of the top
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, worst
     - +6.8 ps, ``reg_ack`` from the port edge
     - +6.8 ps, ``reg_ack`` from the port edge
   * - hold at FF, worst
     - +15.0 ps
     - +8.6 ps, the register port's reset synchronizer
   * - cells added, removed, moved; nets routed again
     -
     - 784, 3, 0; 1,074
   * - static IR drop, VDD and VSS
     - 1.47%, 1.68% (limit 2.0%)
     - 1.47%, 1.68%
   * - power at TT, workload
     - 482.3 mW
     - 482.4 mW
   * - synthesized cells
     - 16,373
     - 16,716
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.49%
     - 100%, 99.51%
   * - router and DRC markers
     - 0, 0
     - 0, 0

The cluster is the same in both: setup +63.1 ps, hold +13.8 ps, IR drop
0.54% and 0.63%, 110.2 mW, mutants 28 of 30 and 20 of 20, coverage 100%
and 98.98%.

Project checks of the ECO'd top
-------------------------------

.. code-block:: text

   PASS flat setup func SS: worst 14.5 ps, total 0.0 ps, clocks propagated
   PASS flat hold func FF: worst 6.0 ps, total 0.0 ps, clocks propagated
   PASS func u_cluster_nw ports setup: worst 264.6 ps at scan_out[3]
   PASS func u_cluster_ne ports hold: worst 36.4 ps at fw_data[23]
   PASS SS insertion: latest 387.2 ps at u_cluster_nw/g_lane[2].u_lane.u_memory.u_macro/rclk, earliest 225.7 ps, 15839 clock pins (at most 595)
   PASS SS register port clock to pin: 143.7 ps at reg_ack (at most 150)
   PASS SS setup skew: 88.8 ps, source 338.0, target 225.8 (at most 100)
   PASS SS setup skew without the offset registers: 84.0 ps, source 351.8, target 257.0 (at most 100)
   PASS top SLVT share: 0.0% (0 of 23939 cells, at most 25%)
   PASS top chain balance: lengths [1381, 1381, 1381, 1380]
   PASS scan eco_routed: 20 chains shifted, no SRAM enable rose
   PASS reset eco_routed: every control output known after reset

Hand-off views
--------------

``make handoff`` wrote into ``build/handoff`` the views of release 1.1: the
cluster's, and the ECO'd top's GDS (with the four cluster copies merged in
and the memories as empty outlines), LEF, Liberty at SS, TT and FF,
netlist, SPEF for each corner, and the SDC of ``func`` and ``shift``
written out on the final layout. The top's GDS is 87.2 MB.

What stands
-----------

No item is open in ``signoff/pending``. The top's setup at SS leaves
6.8 ps, the flat skew is 11.2 ps inside its limit, the port reset
synchronizer's hold is +8.6 ps, and the weaknesses listed under
`Weaknesses`_ remain.

Release 1.0
===========

Release 1.0 is commit ``55b9392``. A clean clone of it, with no build
folder, ran ``make signoff`` and then ``make handoff`` on this machine on
2026-12-25 from 08:29:01 to 08:40:46 UTC, with the flow's fixed CPU sets
(cluster 0 to 7, top 8 to 11, checks 12 to 14) and thread counts. The
signoff target rebuilt both levels from RTL to GDS, ran the sign-off command
at each level and the project's own checks, and took 11 min 35 s. Later
commits change documents and run records only. An earlier clean run of
commit ``972fc5a``, which differs in comments and documents alone, gave the
same figures and the same per-port table.

.. image:: top_route.png
   :width: 420

.. image:: cluster_route.png
   :width: 200

Steps of release 1.0
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - what runs
     - result
   * - cluster layout
     - ``make cluster-gds cluster-abstract``
     - passed
   * - cluster sign-off
     - ``signoff run signoff/score_cluster.toml``
     - SIGNOFF PASS, 29 checks
   * - top layout
     - ``make top``
     - passed
   * - top sign-off
     - ``signoff run signoff/tree_scorer.toml``
     - SIGNOFF PASS, 30 checks, the cluster's level included
   * - floorplan and scan targets
     - ``make floorplan-check``
     - 58 of 58
   * - flat timing, clock check, layout check
     - ``make checks``
     - 24, 48 and 11 of each, none failed
   * - scan shift
     - ``make scan-sim``
     - passed, 4 and 20 chains on the placed and routed netlists
   * - four-state reset
     - ``make reset-sim``
     - passed on the RTL, synthesized and routed netlists of both levels
   * - hand-off views
     - ``make handoff``
     - 11 views at each level

The summary line of the run was ``8 passed, 0 failed``. The flat per-port
table that the run wrote is byte for byte ``flat_timing_ports_after.csv``.

Sign-off of release 1.0
-----------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS score_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed
   PASS  sdc          20 of 20 items passed
   PASS  clocks       10 of 10 items passed
         note: 34 listed registers are not held to the mean arrival
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 173 of the die's 864 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS tree_scorer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - ``score_cluster``
     - ``tree_scorer``
   * - setup at SS, worst
     - +63.1 ps, ``step_doc`` to ``doc_score[63]``
     - +6.8 ps, ``reg_ack`` from the port edge
   * - hold at FF, worst
     - +13.8 ps
     - +15.0 ps
   * - clock insertion, skew (the level's own registers)
     - 150.1 ps, 10.6 ps
     - 323.7 ps mean, 81.4 ps
   * - static IR drop, VDD and VSS
     - 0.54%, 0.63% (limit 1.0%)
     - 1.47%, 1.68% (limit 2.0%)
   * - power at TT, workload
     - 110.2 mW
     - 482.3 mW
   * - synthesized cells, die
     - 10,583, 10,507 um2
     - 16,373, 82,775 um2
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 98.98%
     - 100%, 99.49%
   * - router and DRC markers
     - 0, 0
     - 0, 0

Checks of release 1.0
---------------------

.. code-block:: text

   PASS flat setup func SS: worst 14.2 ps, total 0.0 ps, clocks propagated
   PASS flat hold func FF: worst 14.9 ps, total 0.0 ps, clocks propagated
   PASS flat hold shift FF: worst 14.9 ps, total 0.0 ps, clocks propagated
   PASS SS insertion: latest 387.1 ps at u_cluster_nw/g_lane[2].u_lane.u_memory.u_macro/rclk, earliest 225.7 ps, 15743 clock pins (at most 595)
   PASS SS u_cluster_nw clock pin: 222.8 ps (at most 240)
   PASS SS register port clock to pin: 143.9 ps at reg_ack (at most 150)
   PASS SS setup skew: 88.8 ps, source 337.9, target 225.7 (at most 100)
   PASS SS setup skew without the offset registers: 84.1 ps, source 351.8, target 256.9 (at most 100)
   PASS cluster SLVT share: 0.0% (0 of 13704 cells, at most 25%)
   PASS top SLVT share: 0.0% (0 of 23158 cells, at most 25%)
   PASS east channel: 10.224 um between u_cluster_se and u_cluster_ne (at most 12)

Views of release 1.0
--------------------

``make handoff`` wrote into ``build/handoff``, for each level: the GDS (the
top's with the four cluster copies merged in and the memories as empty
outlines), the LEF, Liberty at SS, TT and FF, the netlist, SPEF for each
corner, and the SDC of ``func`` and ``shift`` written out on the final
layout. The top's GDS is 86.3 MB and the cluster's 23.7 MB.

What stood in release 1.0
-------------------------

No item is open in ``signoff/pending``. The top's setup at SS leaves
6.8 ps, the flat skew is 11.2 ps inside its limit, and the weaknesses that
several releases share remain (`Weaknesses`_): memory figures from typical
views, memory power counted from Liberty, the deck's sampled windows, and
four mutants that no port-level test reaches.
