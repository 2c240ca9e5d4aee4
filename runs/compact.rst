Compact derivative
==================

Release 1.2 lays out the function of release 1.1 again in a cluster of
9,140.2 um2 and a top of 72,730 um2, against goals of 9,200 and 74,000 um2,
with the release's one revised cluster constraint set unchanged in all four
copies. The plan is the specification's "Compact derivative" section and the
review is in doc/design_review.rst (C1 to C11). The figures below come from
the layouts that the release run rebuilt (runs/release.rst), which are the
same files as the runs recorded here: the flow repeats exactly at its fixed
thread counts.

.. image:: cluster_route_compact.png
   :width: 320

.. image:: top_route_compact.png
   :width: 420

Release 1.1 against the derivative
----------------------------------

Cluster. Timing and power are from each level's sign-off run, the clock
figures from its own tree in the flat clock check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cluster
     - release 1.1
     - release 1.2
   * - die, core
     - 93.744 x 112.080 um, 10,506.8 um2; core 10,064.2 um2
     - 104.112 x 87.792 um, 9,140.2 um2; core 8,726.1 um2
   * - utilization, start and routed
     - 52.8%, 58.2%
     - 61.0%, 66.9%
   * - cells, synthesized and routed
     - 10,583; 13,704 (1,999.8 um2)
     - 10,583; 13,747 (2,011.2 um2)
   * - setup at SS, hold at FF
     - +63.1 ps, +13.8 ps
     - +86.3 ps, +14.4 ps
   * - own tree, clock pin to flops and memories, SS
     - 163.9 to 165.5 ps
     - 162.7 to 165.0 ps
   * - clock slew, worst pin
     - 31.8 ps
     - 32.8 ps
   * - IR drop, VDD and VSS
     - 0.54%, 0.63%
     - 0.54%, 0.58%
   * - power at TT, workload
     - 110.2 mW
     - 110.1 mW
   * - wirelength
     - 145,964 um
     - 133,760 um
   * - DRC and router markers
     - none
     - none

Top, with the flat figures over both levels in the four contexts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top
     - release 1.1
     - release 1.2
   * - die, core
     - 313.47 x 264.06 um, 82,774.9 um2; core 55,566.3 um2
     - 334.206 x 217.620 um, 72,730 um2; core 47,947 um2
   * - top cells, synthesized; cell area
     - 16,716; 3,812.2 um2
     - 16,739; 3,726.2 um2
   * - setup at SS, outputs from the port edge
     - +6.8 ps (``reg_ack``)
     - +14.0 ps (``reg_ack``)
   * - hold at FF
     - +8.6 ps
     - +14.9 ps
   * - flat setup at SS, flat hold at FF, both modes
     - +14.5 ps, +6.0 ps
     - +17.9 ps, +14.1 ps
   * - worst cluster port, setup and hold: SW
     - +433.1 ps, +54.3 ps
     - +401.4 ps, +38.5 ps
   * - NW
     - +264.6 ps, +58.5 ps
     - +278.0 ps, +36.9 ps
   * - SE
     - +384.2 ps, +50.4 ps
     - +392.7 ps, +39.6 ps
   * - NE
     - +298.1 ps, +36.4 ps
     - +340.7 ps, +40.2 ps
   * - latest clock pin at SS (insertion)
     - 387.2 ps
     - 359.6 ps
   * - cluster clock pins at SS
     - 216.8 to 222.8 ps
     - 192.7 to 194.8 ps
   * - skew at SS, with and without the registers clocked apart
     - 88.8 ps, 84.0 ps
     - 76.0 ps, 76.0 ps
   * - register port, clock pin to output pin, SS
     - 143.7 ps
     - 146.9 ps
   * - clock slew, worst pin
     - 55.6 ps
     - 28.7 ps
   * - IR drop, VDD and VSS
     - 1.47%, 1.68%
     - 1.61%, 1.89%
   * - both levels added, VDD and VSS
     - 2.01%, 2.31%
     - 2.15%, 2.47%
   * - power at TT, workload
     - 482.4 mW
     - 481.6 mW
   * - wirelength
     - 350,570 um
     - 352,550 um
   * - DRC and router markers
     - none
     - none

The derivative's sign-off, ``signoff run signoff/tree_scorer_compact.toml``::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS tree_scorer_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    slack  0.014046 ns (at least 0), u_register_slice.ack_q$_DFF_P_/QN to reg_ack
    ir     1.6051 % (at most 2), 11.2 mV at u_cluster_sw (58.536, 51.024)
    ir     1.8906 % (at most 2), 13.2 mV at u_cluster_nw (58.536, 165.072)
    goals  72730 (at most 74000)

and of the cluster, ``signoff run signoff/score_cluster_compact.toml``::

    PASS  slack        (setup +86.3 ps, hold +14.4 ps)
    PASS  ir           0.54457 % and 0.57986 % (at most 1)
    PASS  goals        9140.2 (at most 9200)
    SIGNOFF PASS score_cluster_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the derivative, ``make compact-checks``,
``compact-floorplan-check``, ``compact-scan-sim`` and ``compact-reset-sim``,
all pass: 24, 48 and 11 items of flat timing, clock and layout, 58 of the
floorplan and scan targets, a shift through all 4 cluster and 20 top chains
of the placed and routed netlists, and the reset simulation of both levels
on the RTL, the synthesized and the routed netlists.

Runs that decided something
---------------------------

Cluster trial. The packed arrangement was placed and routed globally before
anything else. Its rows less taps came to 3,900.9 um2 against the release's
3,707.0, and the placed cells filled 49.0% of them. The router's first
routes overflowed on 1,698 gcell edges, its iterations left none, and 4.7%
of the die asked for more than 100% of its tracks, up to 118% in the
channel of the upper bank pair (the release had 4.0% and 124%). Setup was
+82.0 ps at the placement estimate against the release's +58.1 ps, and
wirelength 164,448 um against 175,452 um. The rest of the cluster's flow
then ran once: setup +74.9 ps and hold +14.6 ps after the routed repair,
which routed 148 nets again, with no router marker.

Top, first trial. With the release's settings the trunk's south run of
159 um took two buffers, and every register came 15 ps later. One buffer
over up to 170 um put the cluster registers at 354 ps at SS (placement
estimate). A clock tree of BUFx12f and BUFx16f only, tried for the late west
input registers, put the ``feed`` and ``spine`` groups at 350 ps and was
dropped.

Top, skew. The first routed top passed sign-off's timing but the flat clock
check read 112.5 ps of skew at SS, from ``u_register_slice.word[7]``
(west input tree, 361.2 ps) to ``u_register_slice.ack_q`` (225.8 ps). The
tree builder had sized the west input tree with BUFx8 at every level, 75 ps
behind its target. Taking BUFx12f at every level put the group at 305 ps
(placement estimate) and the skew at 89.5 ps.

Top, register port outputs. The next routed top missed sign-off setup by
4.3 ps on ``reg_rdata[16]``, and the clock check read 154.7 ps from that
register's clock pin to its output pin, over the 150 ps of the clock
budget. The register port's pins lay between 81.8 and 105.5 um, half of
them beside the SW cluster, where only the 6.5 um side margin has rows. The
output inverter of ``reg_rdata[16]`` stood 20 um from its pin and the port
buffer 14 um. Routed repair, at the tool's own weight of area and at a
heavier one, found no step that paid, and a buffer on the three scan links
taken straight from output registers gained under 1 ps; both were dropped.
The register pins now keep to the band between the two west clusters.

That crowded the band's mouth: the trial route overflowed on 28 gcell
edges, 133% at (111.7, 91.2) um, the SW cluster's corner on the spine. A
band of 26 um instead of 24 routed without overflow (127% at the same
spot), and the register port's outputs came out at +29 ps in the flow.

Top, skew again. With the release's leads the ``feed`` group (the
registers next to the register port's outputs) met its target 20 ps
earlier than in the release, while the core, with no pads, stayed at
321 ps. The clock check read 101.3 ps from ``rst_n`` (core, 348.7 ps) to
``u_model_slice.ready_seen_q`` (``feed``, 230.4 ps). A core tree of
BUFx16f at every level made it no earlier and spread it over 40 ps, and was
dropped. Leads of 75 ps for ``feed`` and the port inputs gave 100.3 ps,
now from a spine register (346.5 ps, one pad) to the NE cluster's broadcast
clock gate (235.2 ps). A spine lead of 55 ps still took that pad; 60 ps
took none, and the skew fell to 76.0 ps at SS.

Top, routed repair. The last routed top met setup by 13.4 ps in the flow,
about 4 ps below sign-off's reading. The ECO stage's repair, against the
extracted layout with a margin of 30 ps, took it to +27.0 ps and routed
192 nets again, with no marker. Sign-off reads +14.0 ps on ``reg_ack``.

Top, IR drop. Each trial is a sign-off drop analysis of both rails on a
routed top:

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

The first two ran on the top before its band was widened, whose clusters
stood 2.16 um lower in the north row; the rest on the final top. The
worst point of each rail is the middle of a cluster's supply pins, where
the analysis draws the cluster's current, so the result follows the
distance from there to the nearest pads of each rail. The review found
that the extra pads in the first two overlapped their neighbours (C6).

Flat timing with the unchanged cluster set
------------------------------------------

``runs/compact_flat_ports.csv`` is the per-port slack of the derivative's
four contexts, written by the flat timing check, and
``runs/flat_timing_ports_after.csv`` is release 1.0's after its one
revision. Both are timed with the same cluster constraint set. This is a
budget record, not a revision. The worst port of each group and context, in
the functional mode, from ``make compact-flat-record``:

.. table written by flow/budget/compare.py from runs/flat_timing_ports_after.csv and runs/compact_flat_ports.csv, mode func, in ps

.. list-table::
   :header-rows: 1

   * - group
     - check
     - SW 1.0
     - SW 1.2
     - NW 1.0
     - NW 1.2
     - SE 1.0
     - SE 1.2
     - NE 1.0
     - NE 1.2
   * - broadcast
     - setup
     - 469.2
     - 506.7
     - 463.8
     - 515.7
     - 458.5
     - 451.4
     - 541.8
     - 540.2
   * - broadcast
     - hold
     - 72.7
     - 38.5
     - 63.3
     - 43.3
     - 50.4
     - 39.9
     - 43.8
     - 42.1
   * - feature write
     - setup
     - 491.3
     - 553.5
     - 577.3
     - 569.1
     - 438.6
     - 488.6
     - 558.9
     - 579.6
   * - feature write
     - hold
     - 73.3
     - 48.8
     - 60.9
     - 37.5
     - 65.5
     - 43.1
     - 36.4
     - 42.0
   * - pass control in
     - setup
     - 509.0
     - 452.2
     - 608.9
     - 673.5
     - 438.7
     - 496.9
     - 594.4
     - 603.1
   * - pass control in
     - hold
     - 82.9
     - 51.2
     - 61.1
     - 36.9
     - 55.4
     - 41.3
     - 37.8
     - 40.2
   * - pass control out
     - setup
     - 525.5
     - 427.7
     - 528.8
     - 611.5
     - 466.8
     - 466.9
     - 574.3
     - 614.9
   * - pass control out
     - hold
     - 134.4
     - 156.2
     - 72.6
     - 87.9
     - 135.8
     - 149.7
     - 75.8
     - 88.9
   * - reset
     - setup
     - 551.1
     - 654.2
     - 621.9
     - 699.9
     - 521.1
     - 598.4
     - 671.5
     - 646.2
   * - reset
     - hold
     - 85.3
     - 56.3
     - 63.6
     - 39.8
     - 105.9
     - 79.8
     - 43.6
     - 61.5
   * - scan in
     - setup
     - 439.8
     - 561.6
     - 377.6
     - 481.8
     - 509.7
     - 580.9
     - 442.9
     - 520.9
   * - scan in
     - hold
     - 94.5
     - 40.8
     - 83.0
     - 62.8
     - 68.2
     - 39.6
     - 61.0
     - 52.3
   * - scan out
     - setup
     - 433.3
     - 401.4
     - 264.9
     - 278.0
     - 384.3
     - 392.7
     - 298.2
     - 340.7
   * - scan out
     - hold
     - 136.7
     - 123.0
     - 202.4
     - 165.1
     - 141.3
     - 110.4
     - 186.0
     - 137.2
   * - score drain in
     - setup
     - 541.5
     - 451.3
     - 592.1
     - 656.8
     - 524.9
     - 515.8
     - 618.7
     - 673.2
   * - score drain in
     - hold
     - 102.0
     - 137.7
     - 75.3
     - 51.5
     - 109.6
     - 121.7
     - 67.6
     - 48.3
   * - score drain out
     - setup
     - 580.8
     - 440.9
     - 415.6
     - 534.7
     - 495.4
     - 419.4
     - 458.2
     - 573.7
   * - score drain out
     - hold
     - 54.3
     - 61.5
     - 58.4
     - 62.5
     - 58.8
     - 65.5
     - 52.2
     - 55.3

Not checked here: the memories' figures rest on typical views only, and
the DRC deck samples windows of each die, as in the release.
