Clock plan for pin timing
=========================

The locked limits now time every top output from the ``core_clk`` edge at
the port. On the layouts of the earlier record (runs/top_route.rst) the port
registers were clocked at 428.7 ps on average at SS, and ``s_model_tready``
missed its delay from the port edge by 297.2 ps. This record covers the
clock work that closed it at both levels: the cluster's tree, the top's
trunk and star, the groups of top registers and their leads, and the
routing faults that the new trunk met. Figures are at SS unless named;
"est." marks the top's placement estimate at its clock stage, and the rest
are flat, extracted, from ``make clock-check``.

Cluster tree
------------

The cluster's tree was built from RVT buffers under a ``BUFx12f`` root. A
path from the clock port took four stages of 30 to 50 ps each. With LVT
buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``) under a ``BUFx16f`` root, and an
LVT ``BUFx12f`` beside each memory, the routed cluster's mean flop latency
fell from 182.4 ps to 151.4 ps, with a spread of 11.5 ps. Flat, the tree
takes 163.9 to 165.5 ps past the cluster's clock pin.

Trunk and star
--------------

The star to the four cluster pins hung below the top's root, which cost a
``BUFx16f`` stage of about 50 ps before the ``BUFx24`` that drives the star.
The trunk's wire from the spine's foot now ends at the die centre in two
drivers side by side, the star's ``BUFx24`` and the top's root. The cluster
pins moved from 219.3 ps est. to 187.5 ps est., and read 216.8 to 222.8 ps
flat at the pin.

Register groups
---------------

The top's registers hang from the root by groups, each with a tap and a
tree of its own, and plain buffers ahead of a tap delay the group to its
lead on the cluster registers. The runs that decided the groups:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - groups and leads
     - output edge slack
     - skew, setup / hold
     - worst pair
   * - one group for all port registers, 40 ps (earlier record)
     - -297.2 ps (``s_model_tready``)
     - 95.7 / 78.3 ps
     -
   * - output registers apart, 80 ps
     - -22.0 ps (``reg_rdata[6]``, top's own)
     - not run
     -
   * - output registers 125 ps, core 60 ps
     - +20.5 ps (``reg_ack``)
     - 97.1 / 99.6 ps
     - cluster ``st_tree_done`` to the top's ``tree_done``
   * - and the cluster ports' registers apart, 30 ps
     - -10.5 ps (``reg_ack``)
     - 106.4 / 93.8 ps
     - cluster port ``bc_valid`` to the cluster's broadcast clock gate
   * - and the outputs' logic neighbours apart, 95 ps, cluster ports 60 ps
     - +16.4 ps
     - 96.3 / 91.9 ps
     - ``pass_count_q`` to ``rdata_q[3]``
   * - RTL with the synchronizers of its own, all outputs early
     - +22.1 ps
     - 109.0 / 105.7 ps
     - ``read_pending_q`` to ``rdata_q[24]``
   * - only the register port's outputs early, 135 ps
     - +14.2 ps (``reg_ack``)
     - 88.8 / 86.2 ps
     - ``last_q`` to ``rdata_q[2]``

The score and ready outputs have 470 to 570 ps after the port edge, which
the input registers' clock leaves them, so only the register port (420 ps)
needs registers clocked apart. Clocking every output register early also
pulled the score collector's queue, 1,056 registers, into the neighbours,
whose tree then came out as late as the core's. With the register port
alone the neighbours are 193 registers.

.. list-table:: Groups as built, mean latency est.
   :header-rows: 1

   * - group
     - registers
     - lead
     - pads
     - mean est.
   * - register port outputs
     - 34
     - 135 ps
     - 0
     - 236.2 ps
   * - neighbours
     - 193
     - 95 ps
     - 0
     - 279.6 ps
   * - west ports
     - 309
     - 95 ps
     - 0
     - 312.1 ps
   * - south ports
     - 69
     - 95 ps
     - 2
     - 277.3 ps
   * - core
     - 3,782
     - 60 ps
     - 0
     - 322.6 ps
   * - cluster ports
     - 1,052
     - 45 ps
     - 1
     - 323.9 ps

Output paths
------------

Every output register is placed at its pin in LVT, with an LVT port
buffer, and the ready, valid and acknowledge gates take a synchronizer of
their own. From clock pin to output pin the register port's paths take at
most 143.9 ps at SS (``reg_ack``), against 233 to 376 ps in the first flat
run. In ``shift`` the outputs counted from the mean arrival missed hold by
30.9 ps at FF flat, so ``shift`` times them from the port edge as well, and
the flat hold of ``shift`` at FF is +14.9 ps.

Routing faults of the trunk
---------------------------

The trunk rule (0.16 um width, 0.144 um spacing on M6 and M7) left the
router's markers in three places over the runs:

* Metal spacing on M7 at x = 156.32 um on the trunk's wire north to the
  centre and on the root, where the south branch ran in the same gap
  between two M7 straps. A gap holds one wire of the rule, so the south
  branch now runs one gap east.
* A rectangle-only marker on M6 at the NW cluster pin, where the star's wide
  wire met the pin. The hop from each star buffer to its pin is now of plain
  width.
* Spacing and grid markers on M7 of the trunk that moved with each layout.
  The ECO stage reroutes every net within 1 um of a router marker with the
  marked net; rerouting the marked net alone left the same marker.

Final figures
-------------

.. code-block:: text

   PASS SS u_cluster_nw clock pin: 222.8 ps (at most 240)
   PASS SS u_cluster_se own tree: 165.5 ps past its pin (at most 180)
   PASS SS offset registers: latest 262.0 ps at u_register_slice.rdata_q[28]$_DFF_P_/CLK, earliest 225.7 ps, 34 registers (at most 270)
   PASS SS register port clock to pin: 143.9 ps at reg_ack (at most 150)
   PASS SS setup skew: 88.8 ps, source 337.9, target 225.7 (at most 100)
   PASS SS hold skew: -86.2 ps, source 227.3, target 336.9 (at most 100)
   PASS SS setup skew without the offset registers: 84.1 ps, source 351.8, target 256.9 (at most 100)
   PASS SS hold skew without the offset registers: -73.3 ps, source 260.4, target 351.9 (at most 100)
   PASS FF setup skew: 53.8 ps, source 212.8, target 144.6 (at most 100)
   48 passed, 0 failed

The latest clock pin is 387.1 ps at SS, against 473.6 ps before. The skew
still comes within 11 ps of its limit at SS, so a layout change that moves a
group can break it, and the clock check would then fail. The plan was reviewed
afterwards, and its findings stand in the design review under "Clock plan
review".
