Scan shift and reset simulations, first run
===========================================

Sign-off neither traces the scan chains nor simulates in four states, so
both levels have two simulations of their own. ``make scan-sim`` shifts a
pattern through every chain of the placed and the routed netlists.
``make reset-sim`` resets each level from X and checks that its control
outputs are known, on the RTL, the synthesized and the routed netlists. Both
run in the simulator on CPUs 12 to 14 with three threads. The netlists run
with the kit's cell models and the timing paths off, and the SRAMs with the
project's own models.

Scan shift
----------

Each chain is traced in the netlist from ``scan_in[i]`` to ``scan_out[i]``
through buffers, inverters and, at the top, the cluster's own chains. The
trace gives the chain's length and polarity, and it fails where a scan flop
is on no chain or a top chain does not run through chain ``i`` of cluster
``c``. Every flop inverts, because the scan flops have QN only, so a chain of
odd length is inverted. The bench resets the level for 10 cycles, releases
the reset, then holds ``scan_en`` at 1 and shifts a pseudo-random stream
into each chain at a 10 ns clock. Each chain must give the stream back after
exactly its traced length, with the traced polarity, and no read or write
enable of an SRAM model (``ren_in`` and ``wen_in``, ``ce_in`` and ``we_in``)
may leave 0 while ``scan_en`` is high.

The routed netlists are the cluster's ``final.v`` and the top's ``final.v``.
The placed netlists are written from the cluster's detailed placement and
from the top's placement. At the top the four clusters are always the routed
cluster netlist of its views.

.. list-table::
   :header-rows: 1

   * - level and netlist
     - chains
     - lengths (flops)
     - shift cycles
     - SRAM models watched
     - result
   * - cluster, routed
     - 4
     - 641 (inverted), 640, 640, 640
     - 769
     - 14
     - pass
   * - cluster, placed
     - 4
     - 641 (inverted), 640, 640, 640
     - 769
     - 14
     - pass
   * - top, routed
     - 20
     - 641 (inverted), 640, 640, 640 for each cluster, then 1214 x 4
     - 1342
     - 60
     - pass
   * - top, placed
     - 20
     - as routed
     - 1342
     - 60
     - pass

The cluster has 2561 scan flops and the top 4856 of its own, and every one
of them is on a traced chain. The lengths equal those that the stitch wrote
at placement (``chain_lengths 641 640 640 640`` and ``1214 1214 1214
1214``). The six flops of the three reset synchronizers have no scan input.

Two faults were injected into a copy of the routed cluster netlist, and each
failed the run by its own miss (``make scan-sim-bad``):

.. code-block:: text

   edit: \u_control.doc_count[2]$_SDFFE_PP0P_ SI now on 1'b0
   FAIL chain 2: no delay matches, expected 640 cycles

   edit: \u_window.g_bank[0].u_bank.u_macro ren_in now on _02264_
   FAIL enables: 231 changes away from 0 during the shift

Four-state reset
----------------

The top is held in reset for its minimum of 8 cycles and the cluster for 4.
From the first cycle after the release to the end of the run, every control
output is sampled in each cycle and must be 0 or 1. The bench then reads
``ID``, loads a model of one tree and sends one document that ends its job.
At the cluster it broadcasts one tree, writes one document, runs a pass of
one tree and drains the score. Every record is a leaf of value 7, so the one
score must be 7 (at the top with tag 0, ``m_score_tlast`` set and
``m_score_tuser`` clear). At the top ``s_model_tready``, ``s_feat_tready``,
``m_score_tvalid`` and ``reg_ack`` must also be 0 during the reset and its
first 8 cycles, and ``reg_rdata`` must be 0 while ``reg_ack`` is low.

.. list-table::
   :header-rows: 1

   * - level
     - outputs checked
     - cycles after reset
     - RTL
     - synthesized
     - routed
   * - cluster
     - ``st_tree_done``, ``st_pass_done``, ``sc_valid``, ``sc_error``
     - 101
     - pass
     - pass
     - pass
   * - top
     - ``s_model_tready``, ``s_feat_tready``, ``m_score_tvalid``,
       ``m_score_tlast``, ``m_score_tuser``, ``reg_ack``, ``reg_rdata``
     - 136
     - fail
     - fail
     - fail

The score came out right at every level and in every netlist, at the top
37 cycles after the document was sent. Every ready, valid and
acknowledge output was known and held low as required. The top fails on two
outputs, alike in all three views:

.. code-block:: text

   FAIL unknown m_score_tlast in 135 of 136 cycles, first in cycle 0 and last in cycle 135 after reset
   FAIL unknown m_score_tuser in 135 of 136 cycles, first in cycle 0 and last in cycle 135 after reset

Both are known only in the cycle of the score beat. The output register of
the score slice loads the collector's head entry in every cycle in which it
holds no beat, and that entry is the unreset storage of the collector's
queue while the queue is empty. ``m_score_tvalid`` is gated by the reset, but
``m_score_tlast`` and ``m_score_tuser`` are taken straight from that
register. Gating both with ``m_score_tvalid``, or loading the register only
when a beat moves, would clear the miss. The RTL is unchanged here, so
``make reset-sim`` fails until it is fixed.

A copy of the cluster RTL without the reset of ``sc_error`` failed the
cluster run, which shows that the check sees a missing reset
(``make reset-sim-bad``):

.. code-block:: text

   edit: rtl/cluster/cluster_control.sv line 95 removed: sc_error <= 1'b0;
   FAIL unknown sc_error in 69 of 101 cycles, first in cycle 0 and last in cycle 68 after reset

Not covered
-----------

The netlists run without timing, so neither simulation checks shift or
functional timing, which the timing runs cover. Register and latch outputs
have a 20 ps delay in the simulation library to avoid zero-delay races along
the clock tree. Capture cycles are not simulated, and only one small model
and one document run after the reset.
