Cluster placement trial
=======================

The first version of the cluster RTL was taken through synthesis, floorplan,
macro and pin placement, the power grid, scan insertion, timing-driven global
placement and detailed placement with ``make cluster-abstract``. Timing was
judged at placement with ideal clocks, at the SS corner, with 5% derates and
the 30 ps setup uncertainty. Only a trial global route was run, to measure
congestion, and its result was not kept.

.. image:: cluster_trial.png
   :width: 320

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - synthesized
     - placed
   * - standard cells
     - 8,586
     - 10,563 (and 3,424 taps)
   * - standard cell area
     - 1,283.9 um2
     - 1,579.6 um2
   * - macros
     - 12 (3,183.5 um2 by LEF)
     - 12
   * - registers
     - 2,135
     - 2,135 scan flops
   * - utilization of the core
     - 0.530
     - 0.578

The outline comes from the synthesized area before scan, (1,283.9 + 3,183.5)
um2 / 0.53 = 8,429 um2, at a height of 1.2 times the width. Snapped to the
macro grid this gives a core of 83.808 x 100.560 um (aspect 1.200) and a die
of 85.968 x 102.720 um with a 1.08 um margin. The core is about 22 um lower
than the estimate of the specification because the RTL has about a third of
the planned logic. The growth from synthesis to placement is the scan flops,
about 900 buffers behind the constant write masks of the memories, 270 port
buffers and timing repair.

The four scan chains hold 534, 534, 534 and 533 flops. Their links add
5,222 um of wire to the 87,446 um of the placement, so the cluster is not
placed again after stitching.

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS (ideal clocks)
   * - func
     - +60.0 ps
     - 0
     - +20.3 ps
   * - shift
     - +9,060 ps
     - 0
     - +20.3 ps

The worst func path runs from ``u_control.first_tree`` to
``g_lane[3].u_lane.doc_score[10]``, in 20 stages::

   fanout  delay   time
        1   77.4   77.4 ^ u_control.first_tree$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        4   16.9   94.3 v rebuffer720/Y (INVx2_ASAP7_75t_L)
        7   32.9  127.2 v rebuffer442/Y (BUFx3_ASAP7_75t_L)
       20   48.6  175.8 v _11540_/Y (OR2x6_ASAP7_75t_L)
        2   34.5  210.2 ^ _11542_/Y (OAI22x1_ASAP7_75t_L)
        2   25.0  235.3 v _11543_/Y (NAND2x1_ASAP7_75t_L)
        2   48.9  284.1 ^ _11548_/CON (FAx1_ASAP7_75t_L)
          ... nine more full adders, 50 to 60 ps each
        2   37.5  837.8 v _11591_/SN (FAx1_ASAP7_75t_R)
        1   40.4  878.1 v _11593_/Y (AO32x1_ASAP7_75t_L)
                  938.2   data required time
                   60.0   slack (MET)

About 176 ps carry ``first_tree`` from the control block into the lane,
through two buffers and an OR gate with a fan-out of 20. The next 600 ps are
a ripple carry of ten full adders in the score accumulator. A copy of
``first_tree`` registered in each lane would return most of the first part.

Legalization and repair
-----------------------

In the first run the detailed placement stage repaired timing once and then
legalized. Repair reported no setup violation, but legalization moved cells
by up to 18.3 um (2.4 um on average), and the slack read afterwards was far
worse::

   worst slack max 56.54       after repair_timing
   max displacement 18.3 u
   worst slack max -231.49     after detailed_placement

The moved cells sat on the full-adder chain above, whose carry nets grew to
8.8 fF with slews of 230 ps. Timing is now repaired a second time from legal
places and legalized again, which moved nothing further.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS
     - func TNS
   * - one repair, then legalization
     - -202.1 ps
     - -1,452 ps
   * - second repair after legalization
     - +65.0 ps
     - 0

Both rows come from the same netlist, an earlier RTL version of 8,113 cells.

Routability
-----------

A trial global route of the placed cluster on M2 to M6, not kept, ends with
no overflow after five extra iterations::

   Layer    Resource   Demand   Usage (%)
   M2         192136    17146       8.92%
   M3         259336    49889      19.24%
   M4         191868    34801      18.14%
   M5         281749    40900      14.52%
   M6         200665    70094      34.93%
   Total     1125754   212830      18.91%
   Tightest area (63.8, 47.9) (66.1, 50.2) um: 129% of what detailed routing can fill; 12.1% of the die is above 100%.

The tightest spot is the pin edge of the fourth node bank, and the crowded
share lies in the pin channels. M6 carries the most, because it holds the
port pins and the routes over the memories. A lane pin channel of 10.8 um in
place of 8.64 um, tried on an earlier netlist, moved the tightest spot over a
north lane memory and raised the crowded share from 11% to 14%, so the
channel stayed at 8.64 um.

Checks
------

``make ci-cluster`` was shown to fail on each of these inputs, each made
in the working tree and then undone:

.. list-table::
   :header-rows: 1

   * - bad input
     - where it stopped
   * - the scan_out output delays removed from the func constraints
     - placement log: 4 unconstrained endpoints
   * - ``set_load`` on ``sc_scores*``, a port that does not exist, in func
     - synthesis log (SDC-002)
   * - the same line in the shift constraints
     - placement timing log in shift mode (STA-0366)
   * - a macro spacing of 3.0 um, above the 2.06 um between node banks and lane memories
     - macro stage: the first bank and lane 0 are closer than 3.0 um
   * - the VDD connection limited to unnamed instances
     - power grid stage: 5,593 supply pins are not connected

The early sign-off run on the placed DEF passed the tap, constraint and
exception checks in both modes. Its sdc check failed only because the
cluster's sign-off configuration gives no ``[[timing.port]]`` entry for the
550 ps port budget, the driver and the load. With one such entry for every
port (input and output 0 to 0.55 ns, BUFx4_ASAP7_75t_R, 10 fF) in a scratch
copy of the configuration, the early run ended SIGNOFF PARTIAL with every
judged check passed.

Not done
--------

Clock tree, hold repair, detailed routing, extraction and IR drop were not
run. The
LEF and Liberty views in ``build/score_cluster/views`` come from the placed
database with ideal clocks, so their clock latency is zero.
