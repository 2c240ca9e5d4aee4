Score counters ECO
==================

Release 1.1 adds ``SCORE_COUNT`` and ``STALL_COUNT`` and fixes the late
flush, as one ECO on the routed top of release 1.0 (``make eco``,
``flow/eco/eco.tcl``). The stage reads ``build/tree_scorer/final.odb``,
copies the cones of the 96 new registers and of the ``m_score_tlast``
register from the resynthesized patched RTL, adds the written read path
change of 32 AO21s, 32 OAI22s and the two word decodes, places and clocks
the new cells, stitches them into the four top chains, repairs the new
paths and reroutes the new and changed nets. The figures below come from
the sign-off and check runs of that stage on this machine, and the release
run (runs/release.rst) repeated them.

.. image:: eco_area.png
   :width: 600

The picture (``make eco-picture``) shows the west band between the two west
clusters, with the spine and its store memories to the right. The new cells
are red: the counters and their logic beside the register port's write data
registers in the band, and a few decode, read and repair cells in the spine
channel.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - cells added, removed, moved, resized
     -
     - 784, 3, 0, 0 (goals 1,000, 3, 0)
   * - nets routed again
     -
     - 1,074: 789 new, 185 with new pins, 100 moved by the router (goal 1,200)
   * - top cells, synthesized
     - 16,373
     - 16,716 (the patched RTL resynthesized)
   * - registers at the top
     - 5,439
     - 5,535
   * - top chains
     - 1,357, 1,357, 1,357, 1,356
     - 1,381, 1,381, 1,381, 1,380
   * - setup at SS, top, outputs from the port edge
     - +6.8 ps (``reg_ack``)
     - +6.8 ps (``reg_ack``)
   * - worst register port output after ``reg_ack``
     - +9.4 ps (``reg_rdata[9]``)
     - +9.6 ps (``reg_rdata[9]``)
   * - hold at FF, top
     - +15.0 ps
     - +8.6 ps (``u_reset_sync_port``, see below)
   * - flat setup at SS, flat hold at FF, both modes
     - +14.2 ps, +14.9 ps
     - +14.5 ps, +6.0 ps
   * - worst cluster port, setup and hold, four contexts
     - +264.9 ps, +36.4 ps
     - +264.6 ps, +36.4 ps
   * - latest clock pin at SS
     - 387.1 ps
     - 387.2 ps
   * - skew at SS, with and without the registers clocked apart
     - 88.8 ps, 84.1 ps
     - 88.8 ps, 84.0 ps
   * - register port, clock pin to output pin
     - 143.9 ps
     - 143.7 ps
   * - static IR drop, worst rail
     - 1.68%
     - 1.68%
   * - power
     - 482.3 mW
     - 482.4 mW
   * - DRC and router markers
     - none
     - none

Sign-off of the ECO'd top, ``signoff run signoff/tree_scorer_score_counters.toml``::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed

Timing at SS from that run (worst endpoints)::

    u_reset_sync_reg_ack.sync_q$_DFF_PN0_ -> reg_ack          +6.8 ps
    u_register_slice.rdata_q[9]$_DFF_P_   -> reg_rdata[9]     +9.6 ps
    u_score_slice.out_valid_q$_DFFE_PP_   -> m_score_tvalid  +15.1 ps

Decisions
---------

The counter as first written stepped a 32-bit saturating increment through
ripple logic that synthesis built from OR2 cells. After the first ECO it
missed setup at SS by 44.1 ps on ``count_q[16]`` to ``count_q[31]``. The
carry into each nibble now comes from the nibbles below it, and the path met
with room.

The first placements put each new cell at the mean of its pins. The counters
then sat inside the SW cluster's outline, the legalizer moved 1,088 cells up
to 63 um, and repair ran on those places. The placer now spreads the new
cells among the locked start cells. Repair moved start cells as well,
despite held instances, until every start cell was locked through repair.

The router moved neighbour nets to reach the new pins: 369 release nets
changed wire, 250 of them without new pins, and the ECO came to 978 nets
against a goal of 800. Holding the release nets for the router changed
nothing (362). Two free sites beside each new cell halved the moved
neighbours. Most of the rest lay in the gap between the west clusters, which
every net between the spine and the west band crosses, so the counters now
start beside the write data registers in the band. 691 nets were routed
again, within the goal, before the flush fix joined the ECO.

The counters first took the nearest ``feed`` leaf with room, among them a
BUFx8 with one sink, whose 15 new sinks arrived at up to 339.3 ps. Skew rose
to 94.5 ps and clock slew to 70.6 ps at TT against 60. Only BUFx12f and
BUFx16f leaves take new sinks now, and the counters all take the band's
BUFx16f leaf, the earliest of the group, which leaves the skew at 88.8 ps.
That leaf also clocks the second flop of the register port's reset
synchronizer, whose hold at FF falls from +15.0 to +8.6 ps (+6.0 ps flat).

The release bench's new flush run found that a job's last score still
queued in the block left without ``m_score_tlast`` (design review, B1). The
fix changes the next state of ``u_score_slice.out_flags_q[0]``, so the stage
gives that register its new cone from the resynthesized netlist and removes
the three cells of the old one, which the frozen check lists with their
reason. Its first form decremented the slice's count of final scores on
each load into the output register, so ``m_score_tready`` reached the count
and the flat setup missed by 4.0 ps. The count now takes each load a cycle
later. The goals were set again from the revised plan before that run's
sign-off.

Not checked
-----------

Hold of the register port's reset synchronizer is the figure that the ECO
lowers most. The counters' scan sentence in the interface manual is checked
by the scan simulation's shift alone, not by a bench run.
