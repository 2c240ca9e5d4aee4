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

Second route: grid and pin columns
----------------------------------

The static drop of the first route came from the rows beside the memories.
Rows stop 2.16 um short of a memory, while the core's M5 straps run up to
0.54 um from it, so a strap in between reaches no rail. The rows in a pin
channel are only 4.6 um long, and at the 5.4 um pitch each had a single
stack of each net from M2 to M5. In the top row of the lane 2 and 3 channel
that VDD stack stood at x = 44.8 um, while the memory clock buffer of lane 3
(BUFx12f) and two hold buffers drew 88 uA at the other end of the row. Of
the 8.3 mV at that buffer, 5.3 mV fell along the 18 nm M1 and M2 rails and
3.0 mV in the stack and the M5 run to the nearest M6 strap. East of lane 4
the rows start at x = 83.5 um with their first VDD stack at 88.6 um, 5 um
from a group of repair and hold buffers that drew 71 uA. The same pattern
gave 6.0 mV on VSS at the clock buffer of lane 6.

The core's M5 pitch is now 2.7 um (2.78 um on the M5 tracks), which doubles
the stacks along every row. The top row of the lane 2 and 3 channel now has
VDD stacks at x = 45.6 um and 48.3 um, the second under the clock buffer,
which sees 1.6 mV. The rows east of lane 4 have their first at 84.5 um. The
straps over the memories' M4 supply pins and the M6 supply pins for the top
are unchanged. Rebuilt on the routed layout of the first route and solved
with the sign-off's own currents, this grid gave 3.8 mV on VDD and 4.4 mV on
VSS before any stage was run again, and the rerun gave the same. The worst
VDD point is now the middle of the node banks, where sign-off spreads each
memory's current. The worst VSS point is the clock buffer of bank 1, 1.7 um
of rail from the only VSS stack of its 2.4 um row in the bank channel.

The memories placed in R0 now stand 0.024 um east of the 0.432 um macro
grid. Their 24 nm pin column then lies midway between two M5 tracks, and the
route stage no longer needs its M5 blockage over those columns. The macro
stage stops if any M5 track runs inside a memory's pin column. Without the
shift it named lanes 1, 3, 6 and 8 and banks 1 and 3. A shift of 0.016 um,
which puts a track 4 nm outside the west edge just as the mirrored memories
have one outside their east edge, also routed clean. Its first pass still
placed vias on that track beside the R0 columns, which overlap the pins by
8 nm, so the midway place was kept.

Every stage from the macros on was run again, and one whole sign-off run
was recorded with ``--record``. It passed 25 checks, ``ir`` among them.
``gatesim`` passed all 14 runs with the current testbench and failed only
because its row in ``signoff/pending`` no longer covers a fault, and
``mutants`` stays open at 80%. Sign-off takes each memory's power from its
Liberty view, 103 mW for the 14 memories against the 22 mW of the
specification, so both drops are estimates on the high side.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second route
   * - VDD drop
     - 1.19% (8.33 mV) at the clock buffer of lane 3 (48.4, 108.8 um)
     - 0.54% (3.76 mV) inside bank 0 (32.3, 56.0 um)
   * - VSS drop
     - 0.86% (6.00 mV) at the clock buffer of lane 6 (17.7, 32.4 um)
     - 0.63% (4.39 mV) at the clock buffer of bank 1 (40.3, 67.5 um)
   * - M5 capacity at global route
     - 334,767
     - 319,973
   * - M5 usage at global route
     - 16.7%
     - 16.5%
   * - die above the router's capacity
     - 4.1%
     - 2.7%
   * - markers after the first detailed pass
     - 1,353
     - 2,971
   * - router markers, opens, sign-off DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - placed cells, without taps and fill
     - 13,811 (2,016.4 um2)
     - 13,888 (2,023.3 um2)
   * - signal wire
     - 146,079 um
     - 148,210 um
   * - setup WNS, func SS
     - +87.4 ps
     - +89.2 ps
   * - hold WNS, func FF
     - +11.5 ps
     - +10.9 ps
   * - clock latency and skew, SS
     - 171 ps, 17.7 ps
     - 180 ps, 20.7 ps
   * - power, TT
     - 110.1 mW
     - 110.2 mW

The detailed route starts from about twice as many markers and takes 21 s
where it took 7 s, but ends with none. TNS stays 0 in every mode and corner.
The insertion at SS rose by 9 ps with the new placement, and the views in
``build/score_cluster/views`` carry it, so the top must be balanced against
180 ps, not 171 ps.

Not checked: the drop under switching (only the static drop is judged), and
current density, for which ASAP7 gives no limit. The picture above still
shows the first route.

Whole run on the frozen RTL
---------------------------

With the testbench's added runs, the whole sign-off run of the cluster on
this layout ends::

   PASS  mutants      2 of 2 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS score_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Four mutants survive, with the reasons in ``verification.rst``, and the
deck ran on 36 of the die's 120 windows.
