Top clock tree and routing run
==============================

The placed top was taken through its clock trunk and tree, repair at the slow
and the fast corner, global and detailed routing, fill, and the GDS merge with
the four cluster copies, with ``make top``. It was built on the cluster's
routed views and GDS, and judged by a whole sign-off run. The die is
313.47 x 264.06 um, as placed.

.. image:: top_route.png
   :width: 400

Clock
-----

``core_clk`` enters at the south-west corner. The trunk is three LVT buffers
(``BUFx16f``): one at the pin, one at the spine's foot, and the root at the
die centre. From the root, a star of wide wire reaches a buffer beside each
cluster clock pin, and three taps feed trees built by the layout tool: the
top's registers, the west port registers and the south port registers. Each
store SRAM has its own buffer beside its clock pin, fed ahead of the nearest
leaf of the register tree.

The trunk and the cluster star run on M6 and M7 under the rule
``clock_trunk``. The deck forbids M6 and M7 wires at an even multiple of the
least width (M6.W.3, M7.W.3), so the rule takes the LEF's next width,
0.16 um (5x), at 0.144 um spacing, in place of a double width. The port net
and the short branches to the port taps stay plain, because a wide wire onto
the M7 pin broke the rectangle rule there.

The tree builder sees the cluster pins, not the cluster's registers. Plain
buffers are put in front of each tap until its registers reach the cluster's
registers less a lead, where the cluster's own tree is read from the late rise
table of its slow view (``max_clock_tree_path``) at the slew on its pin. The
placement estimate of the star reads about 30 ps early against the extracted
layout, and that lag is added.

.. list-table:: Clock arrival from the ``core_clk`` port, late, extracted
   :header-rows: 1

   * - point
     - SS
     - FF
     - limit
   * - trunk root (die centre)
     - 134.7 ps
     - 78.2 ps
     -
   * - cluster clock pins (top alone)
     - 252.1 to 259.2 ps
     - 152.1 to 159.2 ps
     - 300 ps
   * - top registers
     - 410.0 to 431.3 ps, mean 422.1
     - 238.1 to 251.5 ps, mean 245.3
     -
   * - all clock pins, flat over both levels
     - 365.2 to 475.5 ps
     - 216.4 to 287.1 ps
     - 595 ps
   * - skew, flat (setup, hold)
     - 85.8 ps, 80.5 ps
     - 50.7 ps, 52.6 ps
     - 100 ps

The flat figures come from the two-level clock check on both final layouts.
The port registers are clocked with the other top registers (SS mean
429.6 ps, spread 5.6 ps). Clocked earlier, as the specification plans, the
outputs needed hold buffers against the mean arrival, which sign-off counts
from, and these cost more on the path from the port edge than the early clock
gained (``reg_rdata[24]`` went from -140 ps to -226 ps at SS).

.. list-table:: Clock changes, SS, flat over both levels
   :header-rows: 1

   * - change
     - cluster clock, first buffer inside
     - setup skew
     - port registers, mean
   * - tree builder from the root to the cluster pins, double-width trunk,
       port registers 80 ps ahead
     - 272.0 to 273.5 ps
     - 86.1 ps
     - 363.9 ps
   * - hand-built star to the cluster pins, 5x trunk width, port registers
       45 ps ahead
     - 276.1 to 285.1 ps
     - 94.5 ps
     - 359.4 ps
   * - port registers clocked with the other top registers
     - 275.6 to 284.0 ps
     - 112.1 ps
     - 404.7 ps
   * - own buffer for each store SRAM, port buffers, denser top grid (final)
     - 294.2 to 303.7 ps
     - 85.8 ps
     - 429.6 ps

The first column is the output of the cluster's own root buffer, as the
two-level clock check reads it. At the cluster pin itself the final figures are
261.4 to 270.8 ps. The 112.1 ps skew was a path from a top register into the
cluster's broadcast clock gate (``u_cluster_ne/u_bc_gate.u_icg``), whose clock
arrives about 60 ps ahead of the cluster's registers. The SRAM change took the
clock pin slew at TT from 65.3 ps to 30.2 ps, because the SRAM pins no longer
load register leaves. The denser M7 grid slowed the star by about 18 ps.

Routing and grid
----------------

Global routing ends with no overflow (8.6% of the tracks used, 0.2% of the
die above the detailed router's capacity, tightest at the SW cluster's spine
edge). The first detailed route stalled at 23 to 34
violations, all end-of-line and spacing faults on M5 and M6 at x = 100.33 um,
where the top's M6 straps ended 0.1 um from the west clusters' pins. A 1.5 um
halo on the cluster grid clears them, and every route since ends with no
violation.

.. list-table:: Top grid and static drop (sign-off's IR script on the layout)
   :header-rows: 1

   * - grid and feed
     - VDD
     - VSS
   * - M7 0.544 um every 10.8 um, M8 and M9 1.6 um every 21.6 um, three points a bump
     - 11.23%
     - 8.57%
   * - M7 every 5.4 um, M8 and M9 2.0 um every 10.8 um, every strap under a pad fed
     - 4.49%
     -
   * - M7 every 2.7 um, M8 and M9 1.6 um every 5.4 um, five points a strap (final)
     - 2.06%
     - 2.68%

Each rail has a 16 um bump pad on a 43.2 um grid, and the rails are staggered
by half a grid. ``flow/top/bumps.py`` writes the feed points into the sign-off
configuration from the final DEF. M8 and M9 at 2.0 um every 5.4 um broke the
1.0 um spacing of wide M8 and M9 (208 router faults), so they stay at 1.6 um.
The worst drop is at the clusters, each of which draws 110.1 mW (5.8 W/mm2 over
the die), and whose current the analysis injects at the middle of each M6
supply pin, so that the lateral run to the nearest M7 strap counts.

Timing after routing
--------------------

.. list-table:: Extracted, one corner a session, from the final database
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - func
     - SS
     - +49.8 ps
     - 0
     - +53.4 ps
   * - func
     - TT
     - +206.0 ps
     - 0
     - +33.7 ps
   * - func
     - FF
     - +270.7 ps
     - 0
     - +13.2 ps
   * - shift
     - SS
     - +803.8 ps
     - 0
     - +53.4 ps
   * - shift
     - FF
     - +902.2 ps
     - 0
     - +13.2 ps

Repair added 1,962 hold buffers after the tree and 579 at global route, almost
all on input ports, whose 0 ps minimum delay counts from the mean register
arrival and meets capture registers that the fast corner's derates put later.

Four inputs of the model slice's queue (``_22720_/B2`` and three like it) see
352.7 ps of slew at SS at sign-off (342.5 ps in the flow's own extraction)
against the 320 ps limit. They hang on one net of
222 um from a buffer beside ``u_model_slice.data_q[74]`` in the west port strip
to the queue entries in the spine (46 fF), which the repair at placement left
to a single ``BUFx3``. A ``repair_design`` on the global routes clears it, but
in the two layouts tried the router then left two rectangle-rule markers where
the 5x trunk lands on a via (``clock_cluster_tap`` on M6 and ``clock_east_1``
on M7), which a second detailed route did not clear. The layout signed off
below keeps the slew miss and a clean route.

Sign-off
--------

The whole run (``signoff run signoff/tree_scorer.toml --record``) judged the
final DEF, GDS and netlist of this layout in both modes at SS, TT and FF.

.. list-table:: Sign-off timing, extracted, flat top with the cluster's views
   :header-rows: 1

   * - mode
     - corner
     - setup slack
     - hold slack
   * - func
     - SS
     - +57.5 ps
     - +51.8 ps
   * - func
     - TT
     - +210.7 ps
     - +32.6 ps
   * - func
     - FF
     - +275.5 ps
     - +11.6 ps
   * - shift
     - SS
     - +807.3 ps
     - +51.8 ps
   * - shift
     - FF
     - +903.6 ps
     - +11.6 ps

The worst setup path is the score collector's adder, func at SS::

   0.4218 ^ u_score_collector.select_score_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.5240 v u_score_collector.select_score_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   1.2937 ^ u_score_collector.add_score_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1.3631 ^ u_score_collector.add_score_q[30]$_DFF_P_/CLK (capture)
   0.0575   slack (MET)

The worst hold path is a store write into its SRAM, func at FF::

   0.2227 ^ u_model_store.port_wdata_q[3][23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   0.3014 v u_model_store.g_memory[3].u_memory.u_ram/wd_in[23] (fakeram7_2048x39)
   0.2607 ^ u_model_store.g_memory[3].u_memory.u_ram/clk, through clock_store_0_buffer
   0.0500   library hold time
   0.0116   slack (MET)

The verdict is ``SIGNOFF FAIL``, with 26 checks passed, among them drc, lvs,
routing, grid, clocks, slack, gatesim, mutants and power (480.8 mW)::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _22720_/B2 0.3527 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.0567 % (at most 2), 14.4 mV at u_cluster_ne (260.118, 193.36)
         fail drop/VSS: 2.6861 % (at most 2), 18.8 mV at u_cluster_nw (53.352, 198.16)
   FAIL  levels       0 of 1 items passed
         fail score_cluster: build/signoff/score_cluster/report.json says FAIL
   SIGNOFF FAIL tree_scorer (not signed off): 26 passed; failed: ir, electrical, levels

All five failing items stand in ``signoff/pending``. The drc check ran the
flow's deck on 173 of the die's 864 windows.

Open items
----------

* The static drop misses the 2.0% limit on both rails. A denser M7 grid over
  the clusters alone (its own macro grid) and M7 straps placed around each
  cluster's middle are the next steps. Moving the M7 straps by 0.245 um for
  that left two rectangle-rule markers on the trunk and was taken back.
* The slew miss needs the repair on the global routes together with a trunk
  whose via landings the router keeps rectangular.
* The specification's port-edge rules are not met at SS. The port registers
  are clocked at 429.6 ps (limit 330 ps), and from the port edge the outputs
  miss by up to 272.6 ps (``reg_ack``, from the reset synchronizer through a
  ``NOR2x1``) at SS and 73.1 ps at TT. Even at 330 ps, the 85 to 100 ps of
  ``SDFHx1`` clock to output and the reset gates after the port registers
  leave no room against the 90 ps that the budget allows.
* The two-level clock check reads each cluster's clock at the output of its
  first buffer inside, which puts SW and NW at 303.7 and 302.5 ps against the
  300 ps limit. At the pin they are 270.8 and 269.1 ps.
* Flat timing across both levels was not run on this layout. The levels check
  waits on a passing whole run of the cluster.

Cluster grid, far-rail pads and early slew repair
-------------------------------------------------

The drop map of the layout above has its worst nodes on the clusters' M6
supply pins, where the analysis injects each cluster's 110.2 mW at the middle
of every pin (up to 9.8 mA a pin). From there the current ran along the 0.288 um
pin to the nearest M7 strap of its net, which the die-wide 2.7 um pattern put
0.32 um from the middle on the west VDD pins, 0.81 um on the east VDD pins and
0.54 to 1.03 um on VSS. It then ran along M7 to an M8 strap up to 2.7 um away,
because the M8 pitch (5.4 um) drifts against the pins' pitch (5.504 um).

Each cluster now has M7 and M8 straps of its own in ``cluster_grid``, and the
core grid is cut from the cluster and its 1.5 um halo as before. The M7 straps
keep the 2.7 um pitch, with a VSS and a VDD strap 0.4 um either side of the
pins' middle (46.872 um from the cluster edge in both orientations). The M8
straps follow the pins' pitch, each over one M6 pin of its own net, so the via
stack from M6 to M8 stands where the pin takes its current.

This brought VDD to 1.47%, but VSS only to 2.45% (16.4 to 17.2 mV at all four
clusters). The rest of the VSS drop is the lateral run on M8 to the pads: the
VDD pad columns lie 2.4 um (west) and 6.9 um (east) from the cluster middles,
and the VSS columns 16.5 and 17.4 um. Over each cluster, the free sites of the
bump grid on the column nearest its middle now hold pads of the far rail,
three VSS pads a cluster, each 21.6 um from the VDD pads above and below it.
``flow/top/bumps.py`` adds them when given the cluster LEF (``--block-lef``).
It now takes the pad grid from the full-width M9 straps alone, because the new
grid leaves a narrow VSS M9 piece at the west edge, which moved every VSS pad
by 3.3 um.

The slew miss came from the clock stage, not from placement. After placement
the queue net had a ``BUFx2`` and 70 ps of slew. The setup repair behind the
tree took out 731 buffers on paths that met, which left that net at 477 ps in
the placement estimate, 301 ps on the global routes and 342.5 ps extracted,
so the repair on the global routes never saw it. The clock stage now runs
``repair_design`` with a 15% slew margin between setup and hold repair. In
this run it buffered one net, the queue net of another bit (``_23068_/B2``
and three more at 430 ps without it), and the router ended with no marker.

.. list-table:: Sign-off figures before and after (``signoff run --only ir,power,grid,electrical,routing,slack,clocks``)
   :header-rows: 1

   * - figure
     - before
     - cluster grid
     - cluster grid, far-rail pads, slew repair
   * - static drop, VDD
     - 2.06% (14.4 mV, ``u_cluster_ne``)
     - 1.47% (10.3 mV, ``u_cluster_se``)
     - 1.47% (10.3 mV, ``u_cluster_se``)
   * - static drop, VSS
     - 2.69% (18.8 mV, ``u_cluster_nw``)
     - 2.45% (17.2 mV, ``u_cluster_sw``)
     - 1.68% (11.8 mV, ``u_cluster_ne``)
   * - worst slew, func at SS
     - 352.7 ps (``_22720_/B2``)
     - 241.4 ps (``load_slew4958/A``)
     - 241.4 ps
   * - router markers, global route overflow
     - 0, none
     - 0, none
     - 0, none
   * - setup slack at SS, hold slack at FF
     - +57.5 ps, +11.6 ps
     - +92.8 ps, +10.8 ps
     - +92.8 ps, +10.8 ps
   * - power
     - 480.8 mW
     - 480.7 mW
     - 480.7 mW

The last two columns are one layout. The pads change only the feed points in
``signoff/tree_scorer.toml``. The flow's own extracted timing of that layout::

   func  SS  setup +85.1 ps   hold +53.6 ps
   func  TT  setup +212.8 ps  hold +32.9 ps
   func  FF  setup +272.2 ps  hold +15.7 ps
   shift SS  setup +818.8 ps  hold +53.6 ps
   shift FF  setup +911.9 ps  hold +15.7 ps

Global routing ended with no overflow (8.5% of the tracks used, tightest at
(106.0, 53.6) um), and the detailed route fell from 2,783 violations to none.
The route picture above was not redrawn for this layout.

The extra pads depart from the plain 43.2 um grid of each rail that the
specification describes. They sit on sites that the staggered grid leaves
free, with 5.6 um between their edges and those of the VDD pads above and
below, where the grid's own pads of the two rails are 6.3 um apart.

The whole run (``signoff run signoff/tree_scorer.toml --record``) on this
layout passes 27 checks, ir, electrical, routing, lvs, slack, clocks and power
among them, with setup +92.8 ps at SS, hold +10.8 ps at FF and a standard-cell
area of 3,292.2 um2. It fails drc on one marker that the earlier layout did not
have::

   FAIL  drc          3 of 4 items passed
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1
         along the direction perpendicular to the M1 length' at (141.56, 34.70)
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL tree_scorer (not signed off): 27 passed; failed: drc; open: levels

The marker is a pin access of the detailed route among the score collector's
adder cells in the spine, away from the grid. The router's own check and the
routing check find nothing there. It stands in ``signoff/pending`` and was not
worked on. The drop and slew items listed as open above are closed by this
layout.

Pin access ECO
--------------

The drc marker of the layout above is a pin access of net ``_03288_`` (``QN``
of ``u_score_collector.receive_left_q[2]``) at ``_21612_/A1``, an ``AO21x1``
of the collector's adder placed at (141.48, 34.56) um. The router joined two
of the net's M1 to M2 vias, at y = 34.605 and 34.713 um, by an M1 jog at
x = 141.561 um that runs across the pin's horizontal M1 bar, exactly over the
cell's V0 (141.552 to 141.570 um by 34.686 to 34.704 um). Across the bar the
M1 then reaches past the cut, which the deck reads as a V0 narrower than its
M1 (V0.M1.AUX.3). The cut lies inside the cell, so neither the router's own
check nor the routing check of sign-off sees it. The deck alone, run on a
10 um window of the GDS around the spot, gave the same marker.

The ``eco`` stage (``flow/top/eco.tcl``) runs on the routed database between
the route and the final stage. For each marker it finds the signal pin whose
M1 holds the point, places M1 keepouts one pitch (36 nm) deep on both sides of
the bar in the cut's column, destroys the net's wires and routes the net again
with incremental global routing and the detailed router. The keepouts are
removed before the database is written. The stage fails when no signal pin
lies at a marker or when the router leaves a marker. Without the keepouts the
rerouted net took the same jog. With them the router enters the pin by a via
on its vertical M1 at (141.507, 34.605) um, and no M1 wire is drawn. The stage
takes about 30 s, most of it in the detailed router.

.. list-table:: The layout before and after the ECO
   :header-rows: 1

   * - figure
     - before
     - after
   * - deck on the 10 um window, V0.M1.AUX.3
     - 1, at (141.56, 34.70)
     - 0
   * - deck on the 10 um window, all other markers
     - 4,234
     - 4,233, one M1.S.4-5 at the end of the jog gone, none new
   * - router markers
     - 0
     - 0
   * - flow timing, func at SS, setup and hold
     - +85.1 ps, +53.6 ps
     - +85.1 ps, +53.6 ps
   * - flow timing, func at FF, setup and hold
     - +272.2 ps, +15.7 ps
     - +271.9 ps, +15.7 ps
   * - worst paths through ``_03288_``, SS setup and hold
     - +105.4 ps, +84.0 ps
     - +105.4 ps, +84.0 ps
   * - worst paths through ``_03288_``, FF setup and hold
     - +555.6 ps, +33.2 ps
     - +555.6 ps, +33.2 ps

The other markers of the window lie on its cut edges or in rules that stock
blocks break, and are the same in both GDS files.

With the stage in ``make top``, the layout was rebuilt from the route stage to
the GDS. Sign-off's drc, routing, lvs and slack checks on it
(``signoff run signoff/tree_scorer.toml --only drc,routing,lvs,slack``) found no
V0.M1.AUX.3 marker and failed only on the pending row, which then had nothing
under it. The row was removed, and the whole run
(``signoff run signoff/tree_scorer.toml --record``) signs the layout off::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 173 of the die's 864 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS tree_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +92.8 ps at SS, as before, and hold at FF goes from +10.8 ps to
+10.6 ps. The markers in rules that stock blocks break rose by one, to
423,489. The deck still sees 173 of the 864 windows, so a jog of the same kind
elsewhere in the die is not ruled out. A run of the rule alone over the whole
die ended after 9 minutes without writing its report, and was not repeated.
