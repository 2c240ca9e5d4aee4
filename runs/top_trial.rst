Top placement trial
===================

The top RTL was synthesized with the four clusters as black boxes, read
through the placed cluster's abstract, and taken through the floorplan,
the power grid, scan insertion, timing-driven global placement, chain
stitching and detailed placement with ``make top``. Timing was judged at
placement with ideal clocks at the SS corner, with 5% derates, the 30 ps setup
uncertainty and the cluster's SS view. Nothing was routed.

.. image:: top_placed.png
   :width: 360

Outline
-------

The die follows from the cluster outline of 85.968 x 102.720 um, which is
smaller than the 102 x 123 um of the estimate because the cluster RTL holds
about a third of the planned logic.

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - placed
   * - die width
     - 2 x (6.5 + 85.968) + 113 = 297.94 um
     - 297.918 um
   * - die height
     - 6 + 2 x 102.72 + 24 + 10 = 245.44 um
     - 245.430 um
   * - south channel under SW
     - 6 um
     - 5.952 um
   * - west band
     - 24 um
     - 24.192 um
   * - spine
     - 113 um
     - 113.022 um
   * - plain channel between SE and NE
     - 10 um (at most 12)
     - 9.792 um

Cluster positions snap so that their M4 pins fall on the routing tracks, which
moves each edge by a few nanometres to 0.5 um. The four store SRAMs
(20.33 x 166.6 um) stand in the spine as two face-to-face pairs (MY, R0) with
an 8 um pin channel each, 4 um from the clusters, centred on the die's
horizontal mid-line.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - synthesized
     - placed
   * - standard cells
     - 13,305
     - 16,695 (and 4,376 end caps and 739 taps)
   * - standard cell area
     - 2,268.6 um2
     - 2,907.1 um2
   * - registers
     - 4,642
     - 4,640 scan flops and the 2 synchronizer flops
   * - macros
     - 4 clusters and 4 SRAMs (32,209 um2)
     - the same

The top's cells fill 22.2% of its row area. The clusters start at 53.0%.
The top's four chains hold 1,160 flops each. The 16 cluster chains pass
through to ``scan_in[15:0]`` and ``scan_out[15:0]``. ``make floorplan-check``
passes all 58 items on both placed levels.

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - setup TNS
     - hold WNS (ideal clocks)
   * - func
     - -104.2 ps
     - -146.3 ps
     - -6.6 ps
   * - shift
     - +842.9 ps
     - 0
     - -6.6 ps

The first run spread the top logic over every free row, including the margins
east of the clusters, and tied the chain ends to distant flops with unbuffered
wires (a QN pin drove 64 fF at 1,014 ps of slew). Each fix below went into the
next run. The RTL of the top and the cluster views changed between some runs,
so the steps are indicative.

.. list-table::
   :header-rows: 1

   * - change
     - func WNS
     - func TNS
   * - first placement, density 0.55
     - -256.8 ps
     - -7,099.5 ps
   * - slew and load repaired after stitching
     - -209.0 ps
     - -9,425.8 ps
   * - soft blockages outside the spine and the west band, density 0.70
     - -105.6 ps
     - -382.2 ps
   * - port registers held in strips along their pins
     - -110.6 ps
     - -336.8 ps
   * - no rows east of the spine, density 0.60
     - -108.8 ps
     - -442.7 ps
   * - the same flow on the first complete top RTL
     - -104.2 ps
     - -146.3 ps

In one sweep with the port strips in place and nothing else changed, the
target density alone moved the func figures from -87.5 ps and -0.68 ns (0.60)
to -207.1 ps and -62.5 ns (0.50), so a single run says little at this size.
0.60 was kept as the best of the six densities tried.

On the first complete top RTL every register-to-register path meets. Five
port paths miss, all of them on the two cases below. The worst is a cluster
chain passing through to the spine foot, where the cluster view gives 277 ps
from its clock to ``scan_out[3]`` and the wire to the pin, with its buffers, takes another
297 ps::

   fanout  delay   time
        1  277.0  277.0 ^ u_cluster_nw/scan_out[3] (score_cluster)
        1   54.4  370.0 ^ rebuffer1666/Y (BUFx2_ASAP7_75t_L)
        1  108.5  478.5 ^ load_slew4076/Y (BUFx3_ASAP7_75t_R)
        1   26.9  573.5 ^ rebuffer3735/Y (BUFx6f_ASAP7_75t_L)
                  574.2 ^ scan_out[7] (out)
                 -104.2 slack (VIOLATED)

Before that RTL was complete, the worst path ran from the model slice's queue
count to the model store's load register, where the read select fans out to
all 128 bits of the load word (-108.8 ps).

Open items
----------

* The pass-through chains from the clusters to ``scan_out[15:0]`` miss in
  func by up to 104 ps against the 470 ps that the 500 ps output delay
  leaves. These ports carry data only in shift, where they pass with 843 ps
  to spare.
* ``reg_ack`` and ``s_model_tready`` miss by 11 ps and 2 ps. Both are gated by
  the synchronized reset, whose two flops also gate ``m_score_tvalid`` on the
  south edge, so the synchronizer sits between the two edges.
* The hold figures are input ports against their port registers with ideal
  clocks. Hold is not repaired before the clock tree.
* The clock tree, routing, IR drop and flat timing across both levels are not
  run yet. The south channel and the west margins keep soft blockages so that
  the clock trunk can use them.
