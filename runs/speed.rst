1.1 GHz speed grade
===================

Release 1.3 lays out the function of release 1.1 again at a 909 ps period
in the release outline, with no RTL change. The plan is the specification's
"1.1 GHz speed grade" section and its review is in doc/design_review.rst
(S1 to S4 and the findings after them). Both levels passed sign-off at
their first layout; one change of the top's clock plan followed, which
traded 25 ps of the register port's setup margin for 17 ps of skew margin.
The figures below come from the layouts that the release run rebuilt
(runs/release.rst), which are the same files as the runs recorded here.

.. image:: cluster_route_speed.png
   :width: 320

.. image:: top_route_speed.png
   :width: 420

Release 1.1 at 909 ps
---------------------

Before any layout, the routed cluster and top of release 1.1 (after the
ECO) were timed flat across both levels with their extracted parasitics
and the speed grade's constraints, by ``flow/check/path_classes.tcl`` on
the views of ``make eco-checks``. It sorts every failing endpoint by the
class of its worst path and gives the worst slack of each port group:

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - class, func mode
     - worst at SS
     - failing ends
     - worst path
   * - inside a cluster, four copies
     - -33.4 ps
     - 440
     - ``u_cluster_se/g_lane[0].u_lane.step_doc`` to ``doc_score[63]``
   * - inside the top
     - -67.0 ps
     - 14
     - ``u_score_collector.select_score_q[0]`` to ``add_score_q[30]``
   * - register port outputs
     - -26.4 ps
     - 33
     - ``u_reset_sync_reg_ack.sync_q`` to ``reg_ack``
   * - score stream outputs
     - -24.1 ps
     - 67
     - ``u_score_slice.out_valid_q`` to ``m_score_tvalid``
   * - ``s_model_tready``
     - -13.1 ps
     - 1
     - ``u_model_slice.ready_q``
   * - ``s_feat_tready``
     - +1.0 ps
     - 0
     - ``u_feature_slice.ready_q``
   * - inputs: score, register port, model, features
     - +38.8, +77.6, +157.3, +208.1 ps
     - 0
     - ``m_score_tready`` to ``u_score_slice.late_skip_q[0]``
   * - cluster ports, four contexts
     - none failing
     - 0
     -
   * - hold at FF, inputs and outputs
     - +33.8 ps and more
     - 0
     - ``m_score_tready`` to ``u_score_slice.loaded_q``

Shift mode failed nowhere at either corner, and no endpoint failed hold at
FF in either mode. The cluster alone, with its constraint set at 909 ps,
missed by 32.5 ps on 102 endpoints, all between registers of the same
accumulator, and no port; sign-off's +63.1 ps at 1000 ps less the 91 ps
would give -27.9 ps, so the layout tool reads this path 4.6 ps worse. The plan expected the outputs at about -34 ps
(``reg_ack``) and -30 ps (``m_score_tvalid``) from sign-off's readings at
1.0 GHz; flat timing reads them 8 and 6 ps better.

Release 1.1 against the speed grade
-----------------------------------

Cluster. Timing, power and drops are from each level's sign-off run, the
clock figures from the flat clock check, and leakage from ``make leakage``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cluster
     - release 1.1
     - release 1.3
   * - die, start and routed utilization
     - 93.744 x 112.080 um, 52.8%, 58.2%
     - the same, 53.0%, 57.8%
   * - cells, synthesized and routed; cell area
     - 10,583; 13,704; 1,999.8 um2
     - 10,732; 13,716; 1,961.6 um2
   * - SLVT cells
     - 0
     - 1,514 (11.0%)
   * - setup at SS, hold at FF
     - +63.1 ps, +13.8 ps (at 1000 ps)
     - +90.8 ps, +10.0 ps (at 909 ps)
   * - own tree, clock pin to flops and memories, SS
     - 163.9 to 165.5 ps
     - 134.8 to 135.9 ps
   * - clock slew at TT, worst pin
     - 31.8 ps
     - 32.3 ps
   * - IR drop, VDD and VSS
     - 0.54%, 0.63%
     - 0.59%, 0.72%
   * - power at TT, workload
     - 110.2 mW
     - 121.0 mW
   * - leakage at SS, cells and memories
     - 0.028 and 1.805 mW
     - 0.119 and 1.805 mW
   * - wirelength
     - 145,964 um
     - 142,627 um
   * - DRC and router markers
     - none
     - none

Top, with the flat figures over both levels in the four contexts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top
     - release 1.1
     - release 1.3
   * - top cells, synthesized; routed; cell area
     - 16,716; 23,939; 3,812.2 um2
     - 16,808; 22,692; 3,679.9 um2
   * - SLVT cells
     - 0
     - 1,813 (8.0%)
   * - setup at SS, outputs from the port edge
     - +6.8 ps (``reg_ack``, at 1000 ps)
     - +22.5 ps (``reg_ack``, at 909 ps)
   * - hold at FF
     - +8.6 ps
     - +3.9 ps (``scan_in[11]`` into ``u_cluster_se``)
   * - flat setup at SS, flat hold at FF, both modes
     - +14.5 ps, +6.0 ps
     - +30.5 ps, +10.4 ps
   * - worst cluster port, setup and hold: SW
     - +433.1 ps, +54.3 ps
     - +297.1 ps, +57.3 ps
   * - NW
     - +264.6 ps, +58.5 ps
     - +191.2 ps, +55.5 ps
   * - SE
     - +384.2 ps, +50.4 ps
     - +284.3 ps, +38.2 ps
   * - NE
     - +298.1 ps, +36.4 ps
     - +300.9 ps, +39.6 ps
   * - latest clock pin at SS (insertion)
     - 387.2 ps
     - 330.6 ps
   * - cluster clock pins at SS
     - 216.8 to 222.8 ps
     - 185.2 to 195.9 ps
   * - skew at SS, with and without the registers clocked apart
     - 88.8 ps, 84.0 ps
     - 80.4 ps, 75.9 ps
   * - register port, latest register clock and clock pin to output pin, SS
     - 262.1 ps, 143.7 ps
     - 237.7 ps, 110.9 ps
   * - score stream, the same
     - 304.1 ps, 145.4 ps
     - 239.2 ps, 112.5 ps
   * - clock slew at TT, worst pin
     - 55.6 ps
     - 34.2 ps
   * - IR drop, VDD and VSS
     - 1.47%, 1.68%
     - 1.62%, 1.85%
   * - both levels added, VDD and VSS
     - 2.01%, 2.31%
     - 2.21%, 2.57%
   * - power at TT, workload (block)
     - 482.4 mW
     - 529.9 mW
   * - leakage at SS, top cells and store
     - 0.067 and 0.516 mW
     - 0.207 and 0.516 mW
   * - leakage at SS, block (four clusters and the top)
     - 7.92 mW
     - 8.42 mW
   * - wirelength
     - 350,570 um
     - 347,794 um
   * - DRC and router markers
     - none
     - none

The speed grade's sign-off, ``signoff run signoff/tree_scorer_speed.toml``::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS tree_scorer_speed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    slack  output_setup/func/SS 0.022548 ns (at least 0), u_reset_sync_reg_ack.sync_q$_DFF_PN0_/QN to reg_ack
    slack  setup/func/SS 0.04803 ns (at least 0), u_register_port.base_q[9]$_SDFFE_PP0P_/QN to u_score_collector.add_score_q[31]$_DFF_P_/D
    slack  hold/func/FF 0.003878 ns (at least 0), scan_in[11] to u_cluster_se/scan_in[3]
    clocks port_skew/func/SS/core_clk 0.039042 ns (at most 0.04545), u_score_slice.sent$_SDFF_PP0_/CLK at 0.228, mean 0.2671
    ir     1.6187 % (at most 2), 11.3 mV at u_cluster_se (260.118, 71.056)
    ir     1.8459 % (at most 2), 12.9 mV at u_cluster_ne (260.118, 193.36)
    power  529.9 mW on the run test=workload, mode func, corner TT

and of the cluster, ``signoff run signoff/score_cluster_speed.toml``::

    PASS  slack        (setup +90.8 ps, hold +10.0 ps)
    PASS  ir           0.58914 % and 0.71643 % (at most 1)
    PASS  power        121 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS score_cluster_speed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the speed grade, ``make speed-checks``,
``speed-floorplan-check``, ``speed-scan-sim`` and ``speed-reset-sim``, all
pass: 24, 73 and 11 items of flat timing, clock and layout, 58 of the
floorplan and scan targets, a shift through all 4 cluster and 20 top chains
of the placed and routed netlists, and the reset simulation of both levels
on the RTL, the synthesized and the routed netlists.

Runs that decided something
---------------------------

Cluster. The first layout kept the release's LVT clock tree and read SLVT
for setup repair alone. It met 909 ps at every stage: +76.7 ps at the
placement estimate (the release had +58.1 ps at 1000 ps), +75.3 ps and
+11.9 ps hold after routing, no marker. Setup repair had taken 1,448 cells
to SLVT by detailed placement. The tree averaged 152.7 ps at SS. The same
cluster with an SLVT tree averaged 130.0 ps, with a spread of 9.2 ps
against 11.3 ps, and came to +84.8 ps and +12.1 ps after the routed
repair; this is the released cluster.

Top, first layout. With SLVT trees at both levels and the release's
settings otherwise, the top met sign-off at the first layout: setup
+47.3 ps on ``reg_ack``, hold +10.9 ps, and every project check passed.
The clock check read 97.9 ps of skew at SS, from
``u_register_port.u_stall_count.count_q[7]`` (core tree, 294.6 ps) to
``u_register_slice.rdata_q[7]`` (182.0 ps). The SLVT trees had brought the
clusters' registers from 374.5 to 318.9 ps and the core from 321.6 to
271.4 ps (placement estimates). The registers next to the register port's
outputs stayed at 276.2 ps against 278.5 ps: their tree, with no pads in
either layout, gained nothing from the SLVT buffers. The register
port's outputs, on their 135 ps lead, stood at 197.3 ps, about 80 ps ahead
of the counters that their read path starts from.

Top, register port lead. A lead of 100 ps instead clocked those outputs
20 ps later (216.6 ps mean at the placement estimate). The skew fell to
80.4 ps at SS, and sign-off read +22.5 ps on ``reg_ack``. Sign-off's worst
hold moved from +10.9 ps (``s_feat_tdata[28]``) to +3.9 ps, on
``scan_in[11]`` into the SE cluster's scan input, in both modes. The
layout tool reads that path at +27.9 ps, over its 20 ps hold margin, while
sign-off times the star to the SE cluster's clock pin 43.9 ps later at FF
(168.1 against 124.2 ps). The path's hold in the first layout was not
recorded. This is the released top.

Top, LVT trees. To size the trees' share, the top was laid out once more
with the release's LVT trees at both levels, and stopped at global route.
Its cluster registers came at 371.8 ps (placement estimate), and after
repair at global route ``reg_ack`` stood at -53.7 ps against +2.9 ps for
the first layout with SLVT trees (the same settings otherwise). Routing
took the first layout from +2.9 to +47.3 ps at sign-off, so the LVT-tree
top would have missed by about 10 ps.

Flat timing with the scaled cluster set
---------------------------------------

``runs/speed_flat_ports.csv`` is the per-port slack of the speed grade's
four contexts, written by the flat timing check, and
``runs/flat_timing_ports_after.csv`` is release 1.0's after its one
revision. The speed grade's set is that revision with each top-side share
scaled to the period, and needed no revision of its own. This is a budget
record. The worst port of each group and context, in the functional mode,
from ``make speed-flat-record``:

.. table written by flow/budget/compare.py from runs/flat_timing_ports_after.csv and runs/speed_flat_ports.csv, mode func, in ps

.. list-table::
   :header-rows: 1

   * - group
     - check
     - SW 1.0
     - SW 1.3
     - NW 1.0
     - NW 1.3
     - SE 1.0
     - SE 1.3
     - NE 1.0
     - NE 1.3
   * - broadcast
     - setup
     - 469.2
     - 384.2
     - 463.8
     - 445.4
     - 458.5
     - 460.4
     - 541.8
     - 479.1
   * - broadcast
     - hold
     - 72.7
     - 57.3
     - 63.3
     - 60.5
     - 50.4
     - 38.2
     - 43.8
     - 42.6
   * - feature write
     - setup
     - 491.3
     - 411.5
     - 577.3
     - 471.4
     - 438.6
     - 393.4
     - 558.9
     - 497.1
   * - feature write
     - hold
     - 73.3
     - 59.6
     - 60.9
     - 57.9
     - 65.5
     - 42.8
     - 36.4
     - 39.6
   * - pass control in
     - setup
     - 509.0
     - 424.4
     - 608.9
     - 527.4
     - 438.7
     - 456.8
     - 594.4
     - 585.0
   * - pass control in
     - hold
     - 82.9
     - 73.6
     - 61.1
     - 60.6
     - 55.4
     - 48.9
     - 37.8
     - 42.1
   * - pass control out
     - setup
     - 525.5
     - 297.1
     - 528.8
     - 501.3
     - 466.8
     - 284.3
     - 574.3
     - 543.2
   * - pass control out
     - hold
     - 134.4
     - 180.2
     - 72.6
     - 107.2
     - 135.8
     - 174.3
     - 75.8
     - 85.5
   * - reset
     - setup
     - 551.1
     - 491.3
     - 621.9
     - 570.0
     - 521.1
     - 552.3
     - 671.5
     - 614.3
   * - reset
     - hold
     - 85.3
     - 79.3
     - 63.6
     - 62.6
     - 105.9
     - 69.3
     - 43.6
     - 44.1
   * - scan in
     - setup
     - 439.8
     - 379.7
     - 377.6
     - 368.8
     - 509.7
     - 461.8
     - 442.9
     - 365.0
   * - scan in
     - hold
     - 94.5
     - 83.9
     - 83.0
     - 79.8
     - 68.2
     - 45.0
     - 61.0
     - 71.9
   * - scan out
     - setup
     - 433.3
     - 374.0
     - 264.9
     - 191.2
     - 384.3
     - 357.8
     - 298.2
     - 300.9
   * - scan out
     - hold
     - 136.7
     - 103.7
     - 202.4
     - 185.3
     - 141.3
     - 114.2
     - 186.0
     - 168.2
   * - score drain in
     - setup
     - 541.5
     - 429.9
     - 592.1
     - 533.2
     - 524.9
     - 517.7
     - 618.7
     - 585.0
   * - score drain in
     - hold
     - 102.0
     - 104.8
     - 75.3
     - 65.8
     - 109.6
     - 78.4
     - 67.6
     - 49.5
   * - score drain out
     - setup
     - 580.8
     - 478.8
     - 415.6
     - 457.2
     - 495.4
     - 475.2
     - 458.2
     - 364.4
   * - score drain out
     - hold
     - 54.3
     - 62.2
     - 58.4
     - 55.5
     - 58.8
     - 69.0
     - 52.2
     - 55.2

Not checked, and weak
---------------------

- Sign-off's hold at FF on the top is +3.9 ps, on ``scan_in[11]`` into the
  SE cluster, which carries the chain in shift. The layout tool reads the
  star to the cluster clock pins about 44 ps earlier at FF than sign-off,
  so its 20 ps hold margin does not cover paths into a cluster by as much
  as elsewhere.
- The register port's setup is +22.5 ps and the clock check's skew
  80.4 ps at SS; the lead of the register port's outputs sets the one
  against the other.
- SLVT cells are chosen by setup repair alone, so the share follows the
  margins of each run (11.0% and 8.0%), not a list of cones. Leakage at
  SS is read from Liberty on the routed netlists.
- The memories' timing and power are typical-only views, so the figures
  through them, the power and the drops are estimates.
- The DRC deck samples windows of each die, as in the other releases.
