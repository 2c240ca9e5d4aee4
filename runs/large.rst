Large-model derivative (release 1.6)
====================================

Release 1.6 holds release 1.5's function with a model store of eight
``fakeram7_2048x39`` in two banks, for models of up to 128 trees. Both
levels are laid out afresh (``make large-cluster-gds large-cluster-abstract``
and ``make large-top``) with ``flow/cluster/large.tcl`` and
``flow/top/large.tcl`` on top of release 1.5's settings. The cluster changes
by one register bit and one pin, and its layout is release 1.5's in every
figure that matters here. The top's spine is 219 um wide, and the runs below
are about its floorplan and its clock. All figures are at SS unless a corner
is named, from the layout tool's final timing and the project's clock and
flat checks (``make large-checks``) unless sign-off is named.

Trial: floorplan, placement and global route
--------------------------------------------

The floorplan script placed the eight stores by query, in the order of their
names, as four pairs in record position order from west to east. Each pair
holds bank 0 in MY and bank 1 in R0 with an 8 um channel between their pins.
The west two pairs stand from the spine's west edge and the east two from its
east edge, with gaps of two halos inside each half and the release's 7.68 um
in the middle.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - die
     - 313.470 x 264.060 um
     - 419.472 x 264.060 um, 110,765 um2 (goal 112,000)
   * - spine
     - 113.0 um
     - 219.024 um
   * - die centre, x
     - 156.735 um
     - 209.736 um, in a row (floorplan check)
   * - first routes' overflow
     - 10,400 tracks on 6,386 gcell edges
     - 35,796 tracks on 9,397 gcell edges
   * - after rip-up
     - none
     - none
   * - tightest area
     - 128% at (104.9, 140.2) um, 0.3% of the die above 100%
     - 117% at (126.5, 164.2) um, in position 0's pair channel, 0.5% of the die above 100%
   * - detailed route
     - 0 violations
     - 0 violations

.. image:: top_placed_large.png
   :width: 480

.. image:: top_congestion_large.png
   :width: 480

The congestion map (``make large-top-congestion-map``, a global route of the
final clock stage with no rounds of rip-up) marks the gcell edges that the
first routes leave overfilled. All 196 lie in one column over the SW
cluster's east edge, on the net of the trunk's first buffer: the west groups'
branch rises there on M7, which holds two tracks a gcell between the
cluster's straps, under the trunk's wide rule. The router clears them in its
rounds and no other area comes near, so the floorplan went on unchanged. The
pair channels, where each position's 78 data pins, the read multiplexer and
the raw capture registers stand, are the tightest logic areas at 117%.

Clock
-----

The first top on release 1.5's clock settings gave the west band's groups
their own branch from the trunk, as the plan asks. Seven more runs decided the
clock. Latencies are the clock stage's group means (the pads' targets are
the clusters' registers less each group's lead). The clock check lines are
those of ``make large-checks``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 28

   * - run
     - clusters' registers
     - core
     - spine
     - feed
     - west in, out
     - south in
     - result
   * - 1, LVT clock cells, release leads
     - 392.5
     - 384.5
     - 412.9
     - 317.3
     - 315.5, 271.9
     - 306.0
     - setup +20.7, hold -17.1 ps; skew 147.3 ps, cluster pins 275 to 301 ps, offset registers 293.4 ps, store gate slew 62.0 ps
   * - 2, SLVT trunk, taps and trees
     - 360.4
     - 334.5
     - 342.3
     - 288.2
     - 267.1, 245.8
     - 284.9
     - setup +37.6 ps; skew 111.9 ps (model slice's input registers to the store's load), store gate slew 80.6 ps
   * - 3, west inputs lead 35 ps, feed 65 ps, one store a leaf
     - 360.4
     - 335.0
     - 341.7
     - 288.2
     - 323.8, 245.8
     - 322.3
     - setup +9.0 ps; skew 105.2 ps (core into the feed), hold skew 116.2 ps (register port into the score stream), slew 81.8 ps
   * - 4, feed 38 ps, score stream 95 ps
     - 360.4
     - 335.9
     - 341.7
     - 327.1
     - 327.5, 245.8
     - 265.9
     - setup +35.9 ps; skew passes; slew 80.1 ps
   * - 5, two stores a feed net
     - 360.4
     - 334.9
     - 338.7
     - 327.1
     - 327.5, 245.8
     - 265.9
     - slew 69.5 ps, position 2's gates 34 to 42 um from their feed; setup skew 102.1 ps
   * - 6, a buffer per store pair
     - 360.4
     - 334.9
     - 338.7
     - 327.1
     - 327.5, 245.8
     - 265.9
     - slew 38.8 ps; setup skew 100.3 ps (west input into the register port)
   * - 7, feed 46 ps, west inputs 45 ps
     - 360.4
     - 334.9
     - 338.7
     - 308.2
     - 308.6, 245.8
     - 265.9
     - clock check 55 of 55; sign-off's port skew 58.7 ps against 50 ps
   * - 8, west inputs 50 ps, score stream 70 ps, kept
     - 360.4
     - 334.9
     - 338.7
     - 308.2
     - 308.6, 245.8
     - 285.1
     - setup +29.0 ps, hold +32.7 ps; clock check 55 of 55; sign-off's clocks 10 of 10

Run 1 showed the wider die as the plan had it: every group through the root
came 55 to 70 ps later than in release 1.5, the clusters' pins 35 to 60 ps,
and the spine group 95 ps. The speed grade's SLVT trunk, taps and tree
buffers took about a fifth off each stage (run 2) and brought every group
back within 30 ps of release 1.5.

With the west groups on their own branch, their leads are met where release
1.5 never met them, and the branch shares only the trunk's first buffer with
the core, so little of their skew is taken back as common path. The leads
were set from the pairs that the clock check and sign-off named, never from
a sweep: the model slice's input registers into the store's load stage
(run 2), the reset register into a feed register and the register port's
outputs into the score stream (run 3), a west input register into the
register port (run 6), and the port skew of the score stream's registers
against the mean port register (run 7). Run 8 places the feed group between
the core and the register port's outputs and every port group within 50 ps
of the mean.

At SS on the final layout, the groups stand as below (mean early and late
arrivals with the derates, in ps, read from the clock check's sinks by the
tap that feeds each):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.5
     - release 1.6
   * - core
     - 287.5, 337.1
     - 303.9, 352.2
   * - spine (the cluster ports' top-side registers)
     - 289.8, 340.3
     - 308.5, 358.1
   * - feed
     - 287.4, 333.4
     - 270.3, 311.3
   * - west inputs
     - 290.5, 338.5
     - 277.5, 320.9
   * - register port's outputs
     - 230.7, 269.2
     - 228.5, 264.8
   * - south port registers
     - 247.7, 289.6
     - 265.0, 307.5
   * - clusters' pins
     - 178.3 to 189.1, 206.2 to 218.4
     - 196.2 to 231.6, 226.1 to 266.0

The store's gates first hung on the leaves' feed nets as in release 1.5. Two
pairs, four gate clock pins of 6 fF, on one net of the spine tree 38 um from
its driver gave 80 ps of slew at SS against 60 ps. Taking one pair a feed net
moved position 2's gates 34 to 42 um from their feed and left 69.5 ps. Each
pair's two gates now share a ``BUFx8`` in their channel, which leaves the
tree's net one small input per pair, and the slew at every clock pin is at
most 38.2 ps.

Final figures of run 8 from the clock check: insertion at most 411.3 ps
(595), the clusters' pins 226.1 to 266.0 ps against the derived row of
295 ps, each cluster's own tree 144.4 to 146.2 ps (180), the register
port's registers at most 265.8 ps (285) and 112.4 ps to the pin (135), skew
87.6 ps and -91.4 ps (100). The flat timing across both levels meets at
+29.0 ps setup (SS) and +12.4 ps hold (FF), and every cluster port in the
four contexts meets in both modes with the release's one revised set.

Per-port flat timing
--------------------

The per-port table is ``runs/large_flat_ports.csv`` (``make large-checks``
then ``make large-flat-record``), from release 1.6.1's top, which is laid
out again around the same cluster (runs/top_fixes.rst). The worst port of
each group in each context, against release 1.0 after the one revision:

.. table written by flow/budget/compare.py from runs/flat_timing_ports_after.csv and runs/large_flat_ports.csv, mode func, in ps

.. list-table::
   :header-rows: 1

   * - group
     - check
     - SW 1.0
     - SW 1.6.1
     - NW 1.0
     - NW 1.6.1
     - SE 1.0
     - SE 1.6.1
     - NE 1.0
     - NE 1.6.1
   * - broadcast
     - setup
     - 469.2
     - 532.7
     - 463.8
     - 481.3
     - 458.5
     - 451.3
     - 541.8
     - 426.8
   * - broadcast
     - hold
     - 72.7
     - 34.5
     - 63.3
     - 36.4
     - 50.4
     - 44.6
     - 43.8
     - 45.7
   * - feature write
     - setup
     - 491.3
     - 532.7
     - 577.3
     - 506.2
     - 438.6
     - 496.9
     - 558.9
     - 537.8
   * - feature write
     - hold
     - 73.3
     - 37.5
     - 60.9
     - 37.2
     - 65.5
     - 47.5
     - 36.4
     - 35.2
   * - pass control in
     - setup
     - 509.0
     - 519.4
     - 608.9
     - 634.9
     - 438.7
     - 395.7
     - 594.4
     - 559.6
   * - pass control in
     - hold
     - 82.9
     - 41.6
     - 61.1
     - 38.4
     - 55.4
     - 56.6
     - 37.8
     - 38.6
   * - pass control out
     - setup
     - 525.5
     - 463.3
     - 528.8
     - 487.6
     - 466.8
     - 420.9
     - 574.3
     - 421.9
   * - pass control out
     - hold
     - 134.4
     - 154.5
     - 72.6
     - 72.2
     - 135.8
     - 165.8
     - 75.8
     - 107.9
   * - reset
     - setup
     - 551.1
     - 581.7
     - 621.9
     - 652.8
     - 521.1
     - 629.8
     - 671.5
     - 647.8
   * - reset
     - hold
     - 85.3
     - 65.3
     - 63.6
     - 40.8
     - 105.9
     - 58.0
     - 43.6
     - 49.2
   * - scan in
     - setup
     - 439.8
     - 485.6
     - 377.6
     - 423.8
     - 509.7
     - 541.5
     - 442.9
     - 423.3
   * - scan in
     - hold
     - 94.5
     - 44.4
     - 83.0
     - 50.7
     - 68.2
     - 42.7
     - 61.0
     - 59.4
   * - scan out
     - setup
     - 433.3
     - 485.9
     - 264.9
     - 315.9
     - 384.3
     - 434.0
     - 298.2
     - 364.2
   * - scan out
     - hold
     - 136.7
     - 107.0
     - 202.4
     - 189.1
     - 141.3
     - 143.9
     - 186.0
     - 169.1
   * - score drain in
     - setup
     - 541.5
     - 562.8
     - 592.1
     - 429.2
     - 524.9
     - 495.7
     - 618.7
     - 453.2
   * - score drain in
     - hold
     - 102.0
     - 75.7
     - 75.3
     - 139.1
     - 109.6
     - 122.7
     - 67.6
     - 143.6
   * - score drain out
     - setup
     - 580.8
     - 484.3
     - 415.6
     - 410.6
     - 495.4
     - 488.5
     - 458.2
     - 452.9
   * - score drain out
     - hold
     - 54.3
     - 68.4
     - 58.4
     - 66.5
     - 58.8
     - 73.6
     - 52.2
     - 56.5

Sign-off
--------

Both levels were signed off on the kept layouts with ``signoff run
--record`` (``build/signoff/score_cluster_large`` and
``build/signoff/tree_scorer_large``). The first runs failed on two things
of the configuration, not of the design: the record check, since
``runs/signoff.csv`` had no rows for the derivative yet, and, at the top, a
cluster ``include`` in the top's macro entry, which sign-off does not take
there. The top's first full run on run 7's layout failed one item:

::

   FAIL  clocks       9 of 10 items passed, 499 s
         fail port_skew/func/SS/core_clk: 0.058691 ns (at most 0.05), u_score_slice.sent$_SDFF_PP0_/CLK at 0.2659, mean 0.3246; 69 of 394 port registers over

Run 8 moved the score stream's registers 19 ps later and the west inputs
by one pad, and sign-off's clock checks then passed alone (``--only
clocks``) before the full run:

::

   SIGNOFF PASS score_cluster_large: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tree_scorer_large: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   clocks port_skew/func/SS/core_clk 0.040303 ns (at most 0.05), u_score_slice.sent$_SDFF_PP0_/CLK at 0.2844, mean 0.3247
   slack output_setup/func/SS 0.041836 ns (at least 0), u_reset_sync_reg_ack.sync_q$_DFF_PN0_/QN to reg_ack
   slack setup/func/SS 0.029063 ns (at least 0), u_register_port.base_q[0]$_SDFFE_PP0P_/QN to u_score_collector.add_score_q[14]$_DFF_P_/D
   drop/VDD 0.75286 % (at most 2), 5.27 mV at rebuffer1169 (4.05, 105.57)
   drop/VSS 0.66414 % (at most 2), 4.65 mV at rebuffer2554 (3.294, 105.84)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
     - limit
   * - cluster setup at SS, hold at FF
     - +129.8 ps, +12.0 ps
     - +124.7 ps, +12.4 ps
     - 0 ps
   * - top setup at SS, hold
     - +39.8 ps (``reg_ack``), +20.5 ps
     - +29.1 ps (a core path), +15.1 ps; ``reg_ack`` +41.8 ps
     - 0 ps
   * - top port skew at SS
     - 44.9 ps
     - 40.3 ps
     - 50 ps
   * - top die area
     - 82,774.9 um2
     - 110,765.8 um2
     - 112,000 um2
   * - synthesized cells, cluster and top
     - 10,652, 16,755
     - 10,713, 17,023
     -
   * - power at TT on the workload, cluster
     - 50.01 mW
     - 50.08 mW
     - 75.0 mW
   * - power at TT on the workload, top with four clusters
     - 237.74 mW
     - 255.34 mW
     - 340.0 mW
   * - static drop, cluster (VDD, VSS)
     - 0.42%, 0.52%
     - 0.29%, 0.46%
     - 1.0%
   * - static drop, top (VDD, VSS)
     - 0.71%, 0.76%
     - 0.75%, 0.66%
     - 2.0%
   * - SLVT share, cluster and top (layout check)
     - 10.5%, 4.5%
     - 9.7%, 6.9%
     - 25%
   * - mutants, all and control, cluster; top
     - 28, 20; 29, 18 of 30, 20
     - 28, 20; 29, 18 of 30, 20
     - 26, 14
   * - line and branch coverage, cluster; top
     - 100%, 98.98%; 100%, 99.51%
     - 100%, 98.98%; 100%, 99.52%
     - 90%

Power and drop
--------------

The store's power by bank, from sign-off's run at TT on the reference
workload (``make large-power-tables``), each macro counted at the kit's
Liberty and the 4.0 mW of the specification's figure:

.. list-table::
   :header-rows: 1

   * - store macros
     - clock pin
     - leakage and other
     - figure added
     - total
     - ``ce_in`` duty
   * - bank 0, each of four
     - 1.623 mW
     - 0.13 mW
     - 4.0 mW
     - 5.75 mW
     - 60.32%
   * - bank 1, each of four
     - 0
     - 0.13 mW
     - 4.0 mW
     - 4.13 mW
     - 0%

Bank 0's gates open at release 1.5's duty, and bank 1 is never clocked,
since the reference model has 64 trees. The eight macros draw 39.5 mW of
the top's 255.3 mW, 32.0 mW of it the added figures. The top's own cells
draw 15.5 mW and the four clusters 200.3 mW. Every memory figure rests on
the kit's views, which are typical only, so power and drop are estimates.
The spine's grid is the release's: M5 straps every 5.4 um over the stores'
M4 supply pins, with M8 and M9 above, and the top's drop stays at 0.75%
with its worst point at the west edge, far from the stores.

What failed and what is left
----------------------------

- The broadcast needed no register stage: the worst cluster port is
  +281.3 ps setup (NW, ``scan_out[2]``) and +24.8 ps hold (SW,
  ``bc_record[57]``) in the flat timing of run 8.
- The floorplan went on from its first trial. The west groups' branch
  crosses the SW cluster on a two-track M7 column, which the router clears
  only in its rip-up rounds.
- The register port's clock-to-pin of 112.4 ps is 2.5 ps more than release
  1.5's, and one earlier layout of the same floorplan (run 3) read 138.8 ps
  at ``reg_rdata[8]`` with its register placed far from its pin. Nothing
  holds those registers to the west edge but their pads' tap.
- The leads rest on the eight runs above. A change of the spine's logic can
  move the feed group and the port groups by a pad's 20 ps, which is about
  the room left under the skew limits (87.6 and 91.4 ps) and the port skew
  (40.3 ps of 50).
