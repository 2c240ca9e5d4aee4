Cluster route
=============

The placed cluster (10,589 synthesized cells at ``LANES = 10``) was taken
through the clock tree, global and detailed routing, a routed repair, fill,
GDS and the views for the top with ``make cluster-abstract cluster-gds``,
and then through one whole sign-off run with ``--record``. Each stage reads
the database of the one before it from ``build/score_cluster`` and writes
its own, so a change reruns only the stages behind it. From the placed
database to the views the run takes under a minute on CPUs 0 to 7, and
repeated runs give the same DEF and GDS byte for byte.

.. image:: cluster_route.png
   :width: 320

The verdict is SIGNOFF OPEN: 24 checks pass, and ``ir``, ``gatesim`` and
``mutants`` fail as listed in ``signoff/pending``.

Outline and size
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 91.584 x 109.920 um (rows to 109.890 um)
   * - die
     - 93.744 x 112.080 um
   * - placed cells, without taps and fill
     - 13,811 (2,016.4 um2)
   * - macros
     - 14 (3,745.3 um2)
   * - utilization of the core
     - 58.3%
   * - signal wire
     - 146,079 um, no wire on M1 or above M6
   * - router markers, sign-off DRC markers
     - 0, 0

Clock tree
----------

The tree is built from ``core_clk`` at the middle of the east edge with
BUFx4, BUFx8 and BUFx12f cells, clock wires estimated on M5 and a skew bound
of 30 ps. Arrivals below are the mean of the early and late edge at each
clock pin of the routed layout, and the sign-off figures count the flops
alone.

.. list-table::
   :header-rows: 1

   * - corner
     - flops (2,561)
     - memories (14)
     - spread over all
     - sign-off latency
     - sign-off skew
   * - SS
     - 164 to 182 ps, mean 172
     - 177 to 191 ps
     - 27.2 ps
     - 171 ps
     - 17.7 ps
   * - FF
     - 89 to 100 ps, mean 94
     - 94 to 104 ps
     - 14.6 ps
     - 94 ps
     -

The clock slew at the clock pins is at most 30.7 ps at TT, and the registers
on port paths lie within 7.4 ps of the mean. The insertion stays below the
planned 230 ps. Delay can still be added in front of the cluster pin at the
top but not taken out inside the cluster, and at 171 ps the cluster's flops
come within 10 ps of the top's other registers at the planned 200 ps to the
cluster pin.

Memory clocks
~~~~~~~~~~~~~

Left on ``core_clk``, the register files get a tree of their own from the
builder. Taken off before the tree and fed afterwards from a buffer on the
net of the nearest leaf, they arrived about 50 ps after the flops, because
that buffer sits at the end of the leaf's wire. Each memory now gets one
BUFx12f beside its ``rclk`` and ``wclk`` pins before the tree is built,
marked dont_touch, and the builder balances through it like through any
other cell of the netlist.

The clock pins of the north memories face the pin channels, which are
blocked to cells, so the first legalization moved their buffers up to 33 um
away and the slew at ``rclk`` reached 132 ps at TT. The channel blockages are
now lifted while these buffers are legalized, and restored around them.

.. list-table::
   :header-rows: 1

   * - memory clocks
     - memories at SS
     - flops at SS
     - worst memory clock slew at TT, estimated after the tree
   * - fed from a leaf net after the tree
     - 219 to 246 ps
     - 170 to 180 ps
     - not read
   * - own buffer, legalized outside the channels
     - 211 to 227 ps
     - 209 to 222 ps
     - 133 ps
   * - own BUFx12f in the channel, final
     - 177 to 191 ps
     - 164 to 182 ps
     - 40 ps

The first run of the parasitics check then failed on the 14 memory clock
nets, which had the name of their buffer. The SPEF reader took the net's
inner nodes for pins of that instance, so the nets went unannotated. The
nets are now named ``memory_clock_*`` and the buffers
``memory_clock_buffer_*``.

Routing
-------

The global route on M2 to M6 ends with no overflow, with M6 the fullest at
24.7% and 4.1% of the die above the router's capacity. The first detailed
route did not close and left 1,360 markers, every one on the left pin column
of a memory in R0 (x = 20.7 um and 51.4 um). On those memories an M5 track
runs down the middle of the 24 nm M4 pins, so the router climbed to M5 at
each pin, and the stubs of neighbouring pins collided. On the mirrored
memories no track meets the pins and they are reached along M4. A 24 nm M5
blockage over the pin column of each memory that has a track on it (lanes
1, 3, 6, 8 and banks 1, 3) gives the same access. The router's own lines
for both runs are kept in ``tools/cluster_route_log.txt``.

.. list-table::
   :header-rows: 1

   * - detailed route
     - markers
     - opens
   * - M5 free over the R0 pin columns
     - 1,360
     - 3
   * - M5 blocked over them
     - 0
     - 0

The routed repair extracts the routed layout, repairs setup and hold at SS
and FF in one session, and routes again only the nets whose pins changed or
moved. No end missed, and the 95 hold buffers that padded narrow ends cost
194 rerouted nets and no marker. Fill then covers every row with RVT and LVT
fillers.

Timing after routing
--------------------

Sign-off's figures, on its own extraction of the final DEF. TNS is 0 in
every mode and corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - SS
     - +87.4 ps
     - +46.1 ps
   * - func
     - TT
     - +245.3 ps
     - +24.3 ps
   * - func
     - FF
     - +295.5 ps
     - +11.5 ps
   * - shift
     - SS
     - +9,087.4 ps
     - +46.1 ps
   * - shift
     - TT
     - +9,245.3 ps
     - +24.3 ps
   * - shift
     - FF
     - +9,295.5 ps
     - +11.5 ps

The worst setup path is still the score accumulator of a lane::

   0.1796 ^ g_lane[8].u_lane.step_doc$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.2875 ^ g_lane[8].u_lane.step_doc$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   0.3802 v _14877_/Y (OR2x2_ASAP7_75t_L)
   ...      seven full-adder carries, 38 to 44 ps each
   1.0221 ^ g_lane[8].u_lane.doc_score[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   1.1095   data required time
   0.0874   slack (MET)

The worst hold path is a scan link at FF::

   0.0844 ^ fw_data_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.1250 v fw_data_q[37]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   0.1135   data required time
   0.0115   slack (MET)

Sign-off
--------

From ``build/signoff/score_cluster/report.json``::

   "verdict": "OPEN",
   "router_violations": 0,
   "drc_violations": 0,
   "ir_drop_pct": 1.1897142857142862,
   "mutants_percent": 80.0,
   "setup_slack_ns": 0.087394,
   "hold_slack_ns": 0.011483,
   "clock_latency_ns": 0.1708754841858649,
   "clock_skew_ns": 0.017673000000000022,

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``ir``
     - VDD drop 1.19% against 1.0% (8.3 mV)
     - rows at the top of the lane 2 and 3 pin channel and east of lane 4
       reach the M6 pins through one M2 to M5 via stack every 5.4 um
   * - ``gatesim``
     - 14 of 14 runs fail from seed 3 and from all ones
     - a ready output of the top is high at the first clock of reset, on the
       synthesized netlist as on the final one
   * - ``mutants``
     - 80% caught against 85%
     - six survivors in the lane, lane memory, control and crossbar logic

The first whole run also failed ``structure`` on the unread input
``ctl_trees[6]``. The last tree index is the low six bits of
``ctl_trees - 1``, which bit 6 cannot change, so the input is listed under
``[[allow]]``. That run had no row in ``runs/signoff.csv``, and the second
run recorded one.

Checks
------

Each check of the new stages was shown to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - bad input
     - where it stopped
   * - a slack floor of +100 ps before the detailed route
     - route stage: setup slack 69.6 ps at global route is under 100 ps
   * - the GDS streamed without naming the register files as cells without a layout
     - GDS stage: cells without layout: fakeregfile_128x64 fakeregfile_64x64

Not done
--------

The grid was not changed, so the drop stays open until the power grid stage
gets closer M5 straps or straps in the pin channels. The shift mode is not
repaired on its own, since its scan links are timed in the func mode too,
and sign-off shows both modes met. Flat timing of the routed cluster in the
top's four contexts has not been run, and the top has not yet been built
from these views.
