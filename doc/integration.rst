Ugento-TS integration notes
===========================

``tree_scorer`` is a hard block of 313.47 x 264.06 um in ASAP7. It holds four placed copies of the hardened
``score_cluster``, the four store SRAMs and the top logic. It has one clock,
``core_clk`` at 1.0 GHz, one reset, ``core_rst_n``, the model, feature and
score streams, the register port and 20 scan chains. Their signals and
protocols are given in the interface manual.

The figures are those of release 1.1, the top after the score counters ECO
with the cluster of release 1.0: the clock check's from ``make eco-checks``
and the others from the sign-off command, both in the release run
(runs/release.rst). Release 1.1 adds ``SCORE_COUNT`` and ``STALL_COUNT`` to
the register map and gives the job's last score ``m_score_tlast`` at a late
flush while it waits in the block (interface manual, register port).
Release 1.2 is the same function in a block of 334.206 x 217.620 um for a
smaller slot. Its outline, pins, clock arrival, bumps and drops are in
`Compact derivative`_, and all else here holds for it. Release 1.3 is the
same function at 1.1 GHz in release 1.1's outline. Its port delays, clock
arrival, power and views are in `1.1 GHz speed grade`_. Release 1.4 is the
same function laid out again with spare cells, and its top after a
metal-only ECO adds two ``STATUS`` bits (`Spare base and ECO, release 1.4`_).
Release 1.5 is the function of release 1.4.1 with each memory clock gated by
access (`Power recovery (release 1.5)`_), and release 1.6 is release 1.5's
function with a store for up to 128 trees in a wider block
(`Large-model derivative (release 1.6)`_).

Outline and pins
----------------

The signal pins stand on the west and south edges, and the north and east
edges carry none. VDD and VSS are reached on M9 over the whole die. The block
uses M1 to M7 for signals and M8 and M9 for power only, and its LEF obstructs
M1 to M9 over the whole outline, so chip wiring must go around it. The
hand-off LEF gives every pin shape.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span
   * - west
     - model stream (131), feature stream (132), register port (79)
     - M4, M6
     - y = 106.1 to 154.0 um, centred on the 24 um west band between the SW
       and NW clusters and reaching 12 um past it on each side
   * - south
     - score stream (68)
     - M5, M7
     - x = 120.7 to 150.4 um
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out`` (41)
     - M5, M7
     - x = 100.2 to 213.2 um, the width of the spine
   * - south, at the south-west corner
     - ``core_clk``, ``core_rst_n``
     - M7, M5
     - x = 4.88 um, x = 5.96 um
   * - die area
     - VDD, VSS
     - M9
     - straps over the whole die

Clock
-----

``core_clk`` enters at the south-west corner, beside the clock generator of
the accelerator. Two LVT buffers carry it along the south edge to the foot
of the spine, and one wire runs north to the die centre. There a ``BUFx24``
drives a star of wide wire to a buffer beside each cluster clock pin, and a
root drives the taps of the top's register groups.

Each interface has one delay for all its signals, with a minimum of 0.
Outputs are timed from the ``core_clk`` edge at the block's pin, so an output
of an interface with delay ``D`` is valid at its pin ``1000 - D - 30`` ps
after that edge, and holds until the block's own clock insertion has passed
after the next edge. Inputs are timed from the mean clock arrival at the
block's registers: an input may reach its pin up to ``D`` after that arrival
and must be held for the hold window after the edge. The Liberty views of
the top carry both as arcs against ``core_clk`` at the pin.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - delay ``D``
     - outputs valid after the edge
   * - model stream
     - west
     - 450 ps
     - 520 ps
   * - feature stream
     - west
     - 400 ps
     - 570 ps
   * - score stream
     - south
     - 500 ps
     - 470 ps
   * - register port
     - west
     - 550 ps
     - 420 ps
   * - scan chains
     - south
     - 100 ps in ``func``, 500 ps in ``shift``
     - from the mean arrival

The chip's clock must therefore provide:

* ``core_clk`` at the pin with a period of 1000 ps in ``func`` and 10 ns in
  ``shift``. Jitter at the pin must fit in the clock uncertainty of the
  block's constraints (see `Corners and modes`_).
* A clock at each receiver of the block's outputs that is aligned to the edge
  at the block's pin. The receiver's wire, setup time and clock offset from
  that edge must fit in ``D``.
* Senders of the block's inputs that hold their data for the hold window:
  360 ps after the edge at SS and 230 ps at FF.

.. list-table:: Clock arrival from the ``core_clk`` pin (clock check)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - cluster clock pins
     - 216.9 to 222.9 ps
     - 166.2 to 171.8 ps
     - 137.9 to 143.3 ps
   * - register port output registers, clocked apart
     - 225.7 to 262.1 ps
     - 173.5 to 201.5 ps
     - 144.6 to 168.1 ps
   * - other port registers
     - 261.1 to 350.0 ps
     - 197.5 to 264.6 ps
     - 161.5 to 217.4 ps
   * - register port, clock pin to output pin
     - 143.7 ps
     - 101.7 ps
     - 78.0 ps
   * - latest clock pin of the block
     - 387.2 ps
     - 295.5 ps
     - 244.1 ps
   * - flat skew, setup and hold
     - 88.8 ps, 86.2 ps
     - 66.4 ps, 64.4 ps
     - 53.8 ps, 52.0 ps

The insertion limit is 595 ps at SS to any flop or memory clock pin, and the
skew limit is 100 ps between the launching and capturing pins of every
path. The register port's output registers are clocked about 75 ps ahead of
the other top registers, so that ``reg_ack`` and ``reg_rdata`` meet 420 ps
from the edge. At SS the worst output from the edge is ``reg_ack`` with
6.8 ps to spare in the top's sign-off.

Port loads and the clock pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were closed with every input driven by a ``BUFx4_ASAP7_75t_R``
and every output loaded with 10 fF, and the chip's drivers and loads must not
be weaker or heavier. ``core_clk`` presents 2.79 fF at SS and accepts a
transition of up to 319 ps (the top's Liberty view). The 30 ps of setup and
8 ps of hold uncertainty in the block's constraints hold the chip's jitter
and the block's own margin together.

The mean clock arrival at the top's registers, from which inputs count, is
323.8 ps at SS, 251.5 ps at TT and 211.0 ps at FF. The earliest output change
after an edge is ``reg_rdata`` at about 190 ps at FF, so a receiver at the
block's pin edge needs no more than that of hold.

Reset
-----

``core_rst_n`` is active low. Its assertion takes effect at once, and
``s_model_tready``, ``s_feat_tready``, ``reg_ack`` and ``m_score_tvalid``
fall without a clock edge. Its release passes through the block's own
two-flop synchronizers, so it need not be aligned to ``core_clk``. The path
from the pin to the synchronizers is bounded to 1000 ps and has no hold
check.

The reset must stay asserted for at least 8 cycles of ``core_clk``, with the
clock running, because the reset inside both levels is synchronous. Counting
the first rising edge at which ``core_rst_n`` is high as cycle 1, the block
takes its first beat or register request at cycle 9. A reset clears the
control state and keeps the memories' contents.

Power
-----

The top grid has M8 and M9 straps of 1.6 um every 5.4 um, which carry power
only, over M7 straps every 2.7 um that reach the clusters' M6 supply pins.
Each rail is fed at 16 um bump pads on a 43.2 um grid.

.. list-table::
   :header-rows: 1

   * - rail
     - pad centres (um)
   * - VDD
     - x = 7.78 + 43.2 i, y = 10.0 + 43.2 j
   * - VSS
     - x = 26.68 + 43.2 i, y = 31.6 + 43.2 j, and over each cluster the VSS
       rows of the VDD column nearest its middle, three pads a cluster

The feed points of every pad stand in the top's sign-off configuration
(``signoff/tree_scorer_bumps.toml``), written from the final DEF by
``flow/top/bumps.py``.

The block's static drop from its pads to the cells is limited to 3% of each
rail, shared as 1.0% inside a cluster and 2.0% at the top. The drop in the
chip's bumps and package comes on top of it.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - run
   * - static drop, cluster
     - 0.54%
     - 0.63%
     - cluster sign-off, runs/release.rst
   * - static drop, top
     - 1.47%
     - 1.68%
     - ECO'd top sign-off, runs/release.rst
   * - static drop, both levels
     - 2.01%
     - 2.31%
     - sum of the two

The block draws 482.4 mW at TT on the testbench's workload, and each
cluster 110.2 mW, in the sign-off runs of release 1.1 (runs/release.rst). Sign-off counts each memory's power from its Liberty view,
103 mW for a cluster's 14 memories. The planned figures are 2.0 mW for each
``fakeregfile_128x64``, 1.5 mW for each ``fakeregfile_64x64`` and 4.0 mW for
each ``fakeram7_2048x39``, 26 mW a cluster and 120 mW for the block, so the
power and the drops above are on the high side.

Corners and modes
-----------------

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - checked
   * - SS
     - 0.63 V, 100 C
     - setup and hold
   * - TT
     - 0.70 V, 25 C
     - setup and hold
   * - FF
     - 0.77 V, 0 C
     - setup and hold

Cells and wires take a derate of 5% early and late. The memories ship a
typical view only, so their own delays take 10% each way at every corner.
Clock uncertainty is 30 ps for setup and 8 ps for hold. ``func`` runs
``core_clk`` at 1000 ps with ``scan_en`` at 0, and ``shift`` at 10 ns with
``scan_en`` at 1.

Scan
----

The block has 20 chains. Top chain ``4c+i`` runs through chain ``i`` of
cluster ``c`` (641, 640, 640 and 640 flops), and chains 16 to 19 through the
top logic (1,381, 1,381, 1,381 and 1,380 flops). The scan flops have an
inverting output, so a chain inverts at every flop, and ``make scan-sim``
gives the traced length and polarity of each. ``scan_en`` is held by case
analysis in both modes and so is not timed, and the chip must treat it as a
static test signal. After a shift, ``core_rst_n`` is asserted for its
minimum length before the block is used, and ``scan_en`` may fall before or
during that reset. The hand-off
has Liberty views of ``func`` only.

Views
-----

``make handoff`` writes the views of release 1.1 into
``build/handoff/tree_scorer`` (the top after the ECO) and
``build/handoff/score_cluster``, from the final layouts. Each file is named after its level.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - serves
   * - GDS
     - ``.gds``
     - chip assembly, DRC and LVS. The top's GDS already holds the four
       cluster copies, and the 60 memories are empty outlines.
   * - LEF
     - ``.lef``
     - floorplan, placement and routing of the chip
   * - Liberty
     - ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - chip timing with the block as one cell. The top's views come from its
       ``func`` constraints without the driving cells.
   * - netlist
     - ``.v``
     - LVS, gate simulation and flat timing. The top's netlist instantiates
       ``score_cluster`` four times.
   * - SPEF
     - ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - flat timing with the netlists. The cluster's SPEF is read once for each
       copy.
   * - SDC
     - ``_func.sdc``, ``_shift.sdc``
     - each level's own constraints by mode, for flat timing

The SDC files are written out on the final layout of each level, so the port
budgets come resolved. Each input delay, each cluster output delay and the
top's ``scan_out`` delays name the register clock pin at the mean arrival as
their reference pin. The top's other output delays have no reference pin,
since they count from the ``core_clk`` edge at the port. The cluster's carry
its revised top-side shares.

Compact derivative
------------------

Release 1.2 is the same block in a smaller outline, for a smaller slot. Its
function, ports, protocols, port delays, corners, modes and scan chains are
those of release 1.1, and everything above holds for it except the figures
in this section. Its views come from ``make handoff`` in
``build/handoff/compact``, with the same names and contents as release
1.1's. The figures are from the derivative's sign-off runs and
``make compact-checks`` in the release run (runs/compact.rst).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
   * - outline
     - 334.206 x 217.620 um (72,730 um2); the clusters 104.112 x 87.792 um
   * - west pins, M4 and M6
     - model stream y = 81.8 to 131.2 um, feature stream y = 98.1 to
       132.0 um, register port y = 93.8 to 119.8 um, within the 26 um west
       band between the SW and NW clusters
   * - south pins, M5 and M7
     - score stream x = 127.8 to 179.6 um; scan x = 110.6 to 223.6 um, the
       width of the spine
   * - clock and reset pins
     - ``core_clk`` at x = 4.88 um (M7), ``core_rst_n`` at x = 5.96 um (M5),
       on the south edge at the south-west corner, as in release 1.1

.. list-table:: Clock arrival from the ``core_clk`` pin, release 1.2 (clock check)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - cluster clock pins
     - 192.7 to 194.8 ps
     - 145.6 to 147.6 ps
     - 119.5 to 121.5 ps
   * - register port output registers, clocked apart
     - 220.4 to 256.7 ps
     - 168.8 to 196.8 ps
     - 140.4 to 163.9 ps
   * - other port registers
     - 254.3 to 337.8 ps
     - 190.9 to 254.3 ps
     - 155.2 to 208.7 ps
   * - register port, clock pin to output pin
     - 146.9 ps
     - 104.4 ps
     - 81.5 ps
   * - latest clock pin of the block
     - 359.6 ps
     - 272.9 ps
     - 225.2 ps
   * - flat skew, setup and hold
     - 76.0 ps, 77.8 ps
     - 58.5 ps, 59.8 ps
     - 49.1 ps, 50.9 ps

At SS the worst output from the edge is ``reg_ack``, with 14.0 ps to spare
in the top's sign-off. The hold windows that the chip's senders must keep
are those of release 1.1.

Each rail of the derivative is fed at 16 um bump pads 27 um apart in both
directions, five M9 strap pitches, with the two rails staggered by half that
in both directions. The pad grid and its feed points are written into the
derivative's sign-off configuration (``signoff/tree_scorer_compact_bumps.toml``)
by ``make compact-bumps``. The top and cluster grids are release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - run
   * - pad centres (um)
     - x = 7.78 + 27 i, y = 10.0 + 27 j
     - x = 18.58 + 27 i, y = 23.5 + 27 j
     -
   * - static drop, cluster
     - 0.54%
     - 0.58%
     - derivative cluster sign-off
   * - static drop, top
     - 1.61%
     - 1.89%
     - derivative top sign-off
   * - static drop, both levels
     - 2.15%
     - 2.47%
     - sum of the two

The derivative draws 481.6 mW at TT on the workload and each cluster
110.1 mW, with the memories counted as in release 1.1, so these figures are
estimates on the high side in the same way.

1.1 GHz speed grade
-------------------

Release 1.3 is the same block for parts that run ``core_clk`` at 1.1 GHz
(909 ps). Its function, ports, protocols, outline, pins, corners, scan
chains, bumps and grids are those of release 1.1, and everything above holds
for it except the figures in this section. Its views come from
``make handoff`` in ``build/handoff/speed``, with the same names as release
1.1's: the cluster abstract with its constraint set, and GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF per corner and SDC per mode for both
levels. Its constraints give the 909 ps period. Shift stays at 10 ns. The
figures are from the speed grade's sign-off runs and ``make speed-checks``
in the release run (runs/speed.rst).

Each port delay keeps its share of the period. Inputs count from the mean
register clock and outputs from the ``core_clk`` edge at the pin, as in
release 1.1:

.. list-table::
   :header-rows: 1

   * - interface
     - share
     - input and output delay at 909 ps
     - output due at the pin after the edge
   * - model stream
     - 45%
     - 409.05 ps
     - 470 ps (``s_model_tready``)
   * - feature stream
     - 40%
     - 363.6 ps
     - 515 ps (``s_feat_tready``)
   * - score stream
     - 50%
     - 454.5 ps
     - 424.5 ps
   * - register port
     - 55%
     - 499.95 ps
     - 379 ps

.. list-table:: Clock arrival from the ``core_clk`` pin, release 1.3 (clock check)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - cluster clock pins
     - 185.2 to 195.9 ps
     - 148.0 to 158.3 ps
     - 128.9 to 138.9 ps
   * - register port output registers, clocked apart
     - 203.3 to 237.7 ps
     - 159.8 to 186.8 ps
     - 137.0 to 160.3 ps
   * - other port registers
     - 205.8 to 284.2 ps
     - 161.8 to 223.2 ps
     - 138.9 to 191.9 ps
   * - register port, clock pin to output pin
     - 110.9 ps
     - 79.8 ps
     - 62.7 ps
   * - score stream, clock pin to output pin
     - 112.5 ps
     - 82.6 ps
     - 65.8 ps
   * - latest clock pin of the block
     - 330.6 ps
     - 264.9 ps
     - 231.2 ps
   * - flat skew, setup and hold
     - 80.4 ps, 77.8 ps
     - 61.7 ps, 63.9 ps
     - 57.0 ps, 60.7 ps

At SS the worst output from the edge is ``reg_ack``, with 22.5 ps to spare
in the top's sign-off. The hold windows that the chip's senders must keep
are those of release 1.1.

The clock trees of both levels use SLVT buffers, and SLVT cells make up
11.0% of each cluster's cells and 8.0% of the top's. The block draws
529.9 mW at TT on the workload and each cluster 121.0 mW, with the
memories' figures at 1.1 times release 1.1's, so these are estimates on
the high side in the same way. Leakage at SS is 8.42 mW for the block,
against 7.92 mW in release 1.1. The static drops, on release 1.1's bumps,
are 0.59% (VDD) and 0.72% (VSS) in the cluster and 1.62% and 1.85% at the
top, 2.21% and 2.57% for both levels.

Spare base and ECO, release 1.4
-------------------------------

Release 1.4 is the block of release 1.1 laid out again at both levels with
spare cells, and its top after one metal-only ECO, which release 1.4.1 makes
again on the same base. Its function apart from
the two bits below, ports, protocols, outline, pins, port delays, corners,
scan chains, bumps and grids are those of release 1.1, and everything above
holds for it except the figures in this section. The spare cells are tied
off, locked and off the scan chains, and the chip sees none of them.

``STATUS`` bits 12 and 13 exist in release 1.4.1's top after the ECO alone.
In the spare base and in every other release they read 0 and a write to
them has no effect. The interface manual's "Register port" section gives
their exact behaviour.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - bit
     - name
     - access
     - for the chip's software
   * - 12
     - ``WRITE_DROPPED``
     - W1C
     - set when a write to ``BASE_SCORE`` or ``NEXT_TAG`` is dropped because
       ``IDLE`` was 0, and cleared by writing ``STATUS`` with bit 12 at 1.
       After such a write, a read of ``STATUS`` shows whether it took
       effect, so the register need not be read back.
   * - 13
     - ``ERROR``
     - RO
     - 1 while any of bits 8 to 12 is 1, so one bit can be polled for every
       error flag. It clears when the flags that set it are cleared.

Software that must run on every release reads back ``BASE_SCORE`` or
``NEXT_TAG`` after a write, as the interface manual describes, and tests
bits 8 to 11 itself. ``core_rst_n`` clears both bits.

The ECO puts the ``WRITE_DROPPED`` register on top chain 19, which grows
from 1,380 to 1,381 flops and becomes inverting, so all four top chains
hold 1,381 flops and invert. ``make write-dropped-scan-sim`` gives each
chain's length and polarity.

``make handoff`` writes the spare base's views into ``build/handoff/spare``
and those of its top after the ECO into
``build/handoff/spare_write_dropped``, each with the spare cluster, with the
same names and contents as release 1.1's. Use the latter for a chip that
needs bits 12 and 13. The figures below are from the project's clock check
of the spare base (``make spare-checks``), which reads sign-off's
extraction where the other releases' read the layout tool's
(runs/spare.rst). The ECO rewires M1 to M4 alone and leaves the clock tree
as it is.

.. list-table:: Clock arrival from the ``core_clk`` pin, release 1.4 (clock check)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - cluster clock pins
     - 207.9 to 224.4 ps
     - 169.4 to 184.6 ps
     - 147.2 to 161.2 ps
   * - register port output registers, clocked apart
     - 228.6 to 268.4 ps
     - 183.9 to 216.1 ps
     - 158.8 to 186.6 ps
   * - other port registers
     - 249.6 to 350.4 ps
     - 197.7 to 269.0 ps
     - 168.4 to 227.3 ps
   * - register port, clock pin to output pin
     - 147.7 ps
     - 105.0 ps
     - 80.6 ps
   * - latest clock pin of the block
     - 381.1 ps
     - 302.0 ps
     - 258.5 ps
   * - flat skew, setup and hold
     - 96.1 ps, 81.6 ps
     - 69.0 ps, 57.1 ps
     - 54.6 ps, 47.3 ps

At SS the worst output from the edge is ``reg_rdata[27]``, with 4.0 ps to
spare in the spare base's sign-off and in that of the top after the ECO.
The static drops at the top are 1.48% (VDD) and 1.68% (VSS) in both
sign-off runs, and the cluster's are 0.54% and 0.63%. The block's power at
TT on the workload is 483.3 mW. The spare base is signed off at both
levels, and release 1.4.1's top after the ECO is signed off too. The new
paths into ``STATUS`` bits 12 and 13 meet setup at SS by +48.3 ps or more
and hold at FF by +101.5 ps or more. Release 1.4's own ECO missed setup at
SS by 3.9 ps on bit 13 and the slew limit on one net, so use release
1.4.1's views.

Spares for later ECOs
~~~~~~~~~~~~~~~~~~~~~

The spares below are left at the top of release 1.4.1 for later ECOs,
counted from the spare lists against those that the ECO used
(``spares_used.txt``).

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - groups
     - NAND2
     - NOR2
     - INV
     - AOI22
     - OAI22
     - XNOR2
     - BUF
     - flop
   * - cluster, 23 spread (each copy)
     - 46
     - 46
     - 46
     - 23
     - 23
     - 23
     - 23
     - 23
   * - top, 26 spread
     - 45
     - 48
     - 49
     - 26
     - 26
     - 26
     - 18
     - 26
   * - top, 8 at the register port
     - 12
     - 13
     - 11
     - 8
     - 7
     - 8
     - 6
     - 7
   * - top, 3 at the score collector
     - 4
     - 6
     - 4
     - 3
     - 3
     - 3
     - 3
     - 3
   * - top, 3 at the tree sequencer
     - 6
     - 6
     - 6
     - 3
     - 3
     - 3
     - 3
     - 3

Every group keeps its tie cell. The register port's groups 26, 30, 32 and
33 are untouched, at (102.6, 3.8), (96.6, 128.0), (79.7, 121.0) and
(33.2, 121.2) um. Its groups 27, 28 and 29, at about y = 46 um where the
change stands, keep 7, 5 and 6 of their 11 gates and flop, group 28
without its flop, and group 31 has lost its buffer. No spare stands in the
channels between the store memories, where the status registers are.

Power recovery (release 1.5)
----------------------------

Release 1.5 is release 1.4.1's function with each memory clock gated by
access, laid out again at both levels in the release outline. Its ports,
registers, pins, outline, grid and bump pads are those of the release, and
``make handoff`` writes its views into ``build/handoff/power`` with the
same names as release 1.1's. The figures below are from its sign-off runs
and the project's clock check (``make power-checks``), which reads
sign-off's extraction as the spare base's does.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.1
     - release 1.5
   * - block at TT on the workload
     - 483.3 mW
     - 237.7 mW
   * - each cluster
     - 110.4 mW
     - 50.0 mW
   * - static drop at the top, VDD and VSS
     - 1.48%, 1.68%
     - 0.71%, 0.76%
   * - static drop in a cluster, VDD and VSS
     - 0.54%, 0.63%
     - 0.42%, 0.52%
   * - SLVT share, cluster and top
     - 0%, 0%
     - 10.5%, 4.5%

The memory clock pins draw power only on the edges that their gates pass,
so the block's power follows its traffic more closely than before. The
specification's memory figures (26 mW a cluster, 16 mW in the store) are
counted at any traffic. The memory figures rest on the kit's memory views
and are estimates. SLVT cells hold the cluster's clock tree and some of both
levels' setup repairs, and their leakage is counted in the figures.

.. list-table:: Clock arrival from the ``core_clk`` pin, release 1.5 (clock check)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - cluster clock pins
     - 206.2 to 218.4 ps
     - 167.7 to 178.0 ps
     - 145.5 to 154.6 ps
   * - register port output registers, clocked apart
     - 229.7 to 270.3 ps
     - 183.8 to 216.8 ps
     - 158.3 to 186.7 ps
   * - other port registers
     - 246.3 to 340.3 ps
     - 194.0 to 267.1 ps
     - 164.6 to 225.7 ps
   * - register port, clock pin to output pin
     - 109.9 ps
     - 79.3 ps
     - 63.0 ps
   * - latest clock pin of the block
     - 354.6 ps
     - 285.8 ps
     - 248.6 ps
   * - flat skew, setup and hold
     - 93.3 ps, 78.6 ps
     - 65.0 ps, 56.7 ps
     - 55.4 ps, 50.1 ps

At SS the worst output from the edge is ``reg_ack``, with 39.8 ps to spare
in sign-off. The memories are clocked in shift, with their enables held
low, and the chains have release 1.4.1's lengths: the four top chains hold
1,381 flops each and invert.

Large-model derivative (release 1.6)
------------------------------------

Release 1.6 is release 1.5's function with a model store of twice the
depth, for models of up to 128 trees, laid out again at both levels. Its
protocols, port delays, corners, modes, reset and scan chains are those of
release 1.5. What differs for the chip is below, and the interface manual
gives the derivative's register and stream values. ``make handoff`` writes
its views into ``build/handoff/large`` with the same names as release 1.1's.
The figures are from its sign-off runs and its clock check (``make
large-checks``, which reads sign-off's extraction) on the kept layout
(runs/large.rst).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.6
   * - outline
     - 419.472 x 264.060 um (110,765.8 um2); the clusters are release 1.5's,
       93.744 x 112.080 um, and the east column stands 106 um further east
   * - west pins, M4 and M6
     - model stream y = 106.8 to 154.0 um, feature stream y = 112.7 to
       150.3 um, register port y = 106.1 to 152.9 um, on the 24 um west
       band between the SW and NW clusters as in release 1.5
   * - south pins, M5 and M7
     - score stream x = 140.8 to 176.0 um; scan x = 100.2 to 319.2 um, the
       width of the spine
   * - clock and reset pins
     - ``core_clk`` at x = 5.96 um (M5), ``core_rst_n`` at x = 5.90 um
       (M7), on the south edge at the south-west corner
   * - memories
     - 64: 16 ``fakeregfile_64x64`` and 40 ``fakeregfile_128x64`` in the
       clusters, and 8 ``fakeram7_2048x39`` in the spine, in four pairs
   * - ``CONFIG``
     - the largest tree count, 128, in bits 15:8 (64 in bits 14:8 before);
       ``TREES`` holds the count in bits 7:0
   * - cluster abstract
     - one more pin, ``ctl_trees[7]``, on the spine-facing edge. The
       cluster's last tree index is the low seven bits of ``ctl_trees - 1``,
       so bit 7 is not read inside the cluster.

.. list-table:: Clock arrival from the ``core_clk`` pin, release 1.6 (clock check)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - cluster clock pins
     - 226.1 to 266.0 ps
     - 189.5 to 228.2 ps
     - 171.4 to 209.3 ps
   * - register port output registers, clocked apart
     - 226.8 to 265.8 ps
     - 178.7 to 209.1 ps
     - 152.1 to 177.9 ps
   * - other port registers
     - 263.4 to 353.9 ps
     - 214.6 to 285.8 ps
     - 183.6 to 251.2 ps
   * - register port, clock pin to output pin
     - 112.4 ps
     - 81.5 ps
     - 65.4 ps
   * - latest clock pin of the block
     - 411.3 ps
     - 343.4 ps
     - 310.3 ps
   * - flat skew, setup and hold
     - 87.6 ps, 91.4 ps
     - 83.3 ps, 82.8 ps
     - 82.6 ps, 78.7 ps

The register port's registers and the west port groups take their clock
from a branch that leaves the trunk at the west column's inner edge, ahead
of the spine's foot. At SS the worst output from the edge is ``reg_ack``,
with 41.8 ps to spare in sign-off. The senders of the block's inputs must
hold them for 360 ps after the edge at SS and 260 ps at FF, 30 ps longer
at FF than for release 1.5.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - block at TT on the workload
     - 237.7 mW
     - 255.3 mW (goal 340.0 mW)
   * - each cluster
     - 50.0 mW
     - 50.1 mW (goal 75.0 mW)
   * - the eight store macros, bank 1 idle
     - 23.1 mW for four
     - 39.5 mW
   * - static drop at the top, VDD and VSS
     - 0.71%, 0.76%
     - 0.75%, 0.66%
   * - static drop in a cluster, VDD and VSS
     - 0.42%, 0.52%
     - 0.29%, 0.46%
   * - SLVT share, cluster and top
     - 10.5%, 4.5%
     - 9.7%, 6.9%

The store's figures count 4.0 mW a macro at any traffic on top of the
kit's Liberty, and rest on the kit's typical views, so they are estimates.
On the reference workload of 64 trees the four bank 1 macros are never
clocked. A model of more than 64 trees clocks them on every broadcast of
its trees 64 to 127. Each rail is fed at 16 um bump pads on release 1.5's
43.2 um grid over the wider die, with the feed points in
``signoff/tree_scorer_large_bumps.toml`` (``make large-bumps``), and the
top and cluster grids are release 1.5's.

Top fixes (releases 1.5.1 and 1.6.1)
------------------------------------

Releases 1.5.1 and 1.6.1 mend three faults of the top's RTL in releases 1.5
and 1.6 (the interface manual's opening section gives what the older
releases do). Their ports, registers, pins, outlines, grids, bump pads,
clusters and views are those of releases 1.5 and 1.6, and ``make handoff``
writes them into ``build/handoff/power`` and ``build/handoff/large``. Each
top is laid out again, so its clock arrivals move, and the top of release
1.5.1 gives each store pair one clock buffer as release 1.6 does. The
senders' hold windows stand: 360 ps after the edge at SS, and 230 ps at FF
for release 1.5.1 and 260 ps for release 1.6.1.

.. list-table:: Clock arrival from the ``core_clk`` pin (clock check), SS, TT and FF
   :header-rows: 1

   * - figure
     - release 1.5.1
     - release 1.6.1
   * - cluster clock pins
     - 207.6 to 224.4, 168.6 to 184.5, 146.1 to 161.1 ps
     - 238.8 to 260.1, 202.4 to 222.4, 184.3 to 203.7 ps
   * - register port output registers, clocked apart
     - 235.7 to 277.9, 189.2 to 223.4, 163.1 to 192.8 ps
     - 228.7 to 267.3, 180.2 to 210.0, 153.3 to 178.5 ps
   * - other port registers
     - 244.4 to 341.0, 195.2 to 262.0, 167.0 to 218.6 ps
     - 269.0 to 350.0, 219.2 to 283.8, 188.9 to 250.7 ps
   * - register port, clock pin to output pin
     - 108.8, 78.2, 61.6 ps
     - 112.3, 82.1, 65.0 ps
   * - latest clock pin of the block
     - 360.8, 292.4, 255.3 ps
     - 405.6, 337.9, 304.9 ps
   * - flat skew at SS, setup and hold
     - 82.0 ps, 80.4 ps
     - 92.0 ps, 87.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5.1
     - release 1.6.1
   * - block at TT on the workload
     - 237.7 mW
     - 255.6 mW
   * - static drop at the top, VDD and VSS
     - 0.71%, 0.88%
     - 0.75%, 0.62%
   * - SLVT share of the top
     - 4.0%
     - 6.2%
   * - worst output from the edge at SS, sign-off
     - ``reg_ack``, +33.5 ps
     - ``reg_ack``, +40.4 ps

Limitations
-----------

The register files and the store SRAMs have typical views only, with the
10% derate at every corner. The figures that rest on them are estimates:

* setup and hold slack on the paths into and out of the memories, at every
  corner, at both levels and in the flat timing
* the arcs of both levels' Liberty views through the memories
* the memories' power (103 mW a cluster), the block's 482.3 mW and the
  static drops

The memories have no layout in the GDS, so the chip's DRC and LVS must take
them from their own source: 16 ``fakeregfile_64x64``, 40 ``fakeregfile_128x64``
and 4 ``fakeram7_2048x39``. The kit has no LVS deck. The block's own check
traced the GDS's metal and vias to the cells' pins and extracted no device.

The equivalence proofs compared both levels with ``scan_en`` at 0 and left
``scan_out`` out. At the top, 135 of 17,543 compare points, the model
store's decoded words, rest on 20,000 random cycles rather than a proof.

No release has open items of its sign-off configuration
(``signoff/pending`` is empty), and the README gives the state of each
release. The limitations above hold for the
derivative and the speed grade too, with their own counts of DRC windows.

The DRC deck ran on 173 of the top die's 864 windows and 36 of the cluster's
120. Only the static drop was judged. Sign-off's antenna check does not
apply to either level, and the LEF views carry no antenna figures.
