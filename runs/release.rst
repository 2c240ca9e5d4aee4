Release 1.0
===========

Release 1.0 is commit ``55b9392``. A clean clone of it, with no build
folder, ran ``make signoff`` and then ``make handoff`` on this machine on
2026-12-25 from 08:29:01 to 08:40:46 UTC, with the flow's fixed CPU sets
(cluster 0 to 7, top 8 to 11, checks 12 to 14) and thread counts. The
signoff target rebuilt both levels from RTL to GDS, ran the sign-off command
at each level and the project's own checks, and took 11 min 35 s. Later
commits change documents and run records only. An earlier clean run of
commit ``972fc5a``, which differs in comments and documents alone, gave the
same figures and the same per-port table.

.. image:: top_route.png
   :width: 420

.. image:: cluster_route.png
   :width: 200

Result of every step
--------------------

.. list-table::
   :header-rows: 1

   * - step
     - what runs
     - result
   * - cluster layout
     - ``make cluster-gds cluster-abstract``
     - passed
   * - cluster sign-off
     - ``signoff run signoff/score_cluster.toml``
     - SIGNOFF PASS, 29 checks
   * - top layout
     - ``make top``
     - passed
   * - top sign-off
     - ``signoff run signoff/tree_scorer.toml``
     - SIGNOFF PASS, 30 checks, the cluster's level included
   * - floorplan and scan targets
     - ``make floorplan-check``
     - 58 of 58
   * - flat timing, clock check, layout check
     - ``make checks``
     - 24, 48 and 11 of each, none failed
   * - scan shift
     - ``make scan-sim``
     - passed, 4 and 20 chains on the placed and routed netlists
   * - four-state reset
     - ``make reset-sim``
     - passed on the RTL, synthesized and routed netlists of both levels
   * - hand-off views
     - ``make handoff``
     - 11 views at each level

The summary line of the run was ``8 passed, 0 failed``. The flat per-port
table that the run wrote is byte for byte ``flat_timing_ports_after.csv``.

Sign-off excerpts
-----------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS score_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  slack        42 of 42 items passed
   PASS  sdc          20 of 20 items passed
   PASS  clocks       10 of 10 items passed
         note: 34 listed registers are not held to the mean arrival
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 173 of the die's 864 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS tree_scorer: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - ``score_cluster``
     - ``tree_scorer``
   * - setup at SS, worst
     - +63.1 ps, ``step_doc`` to ``doc_score[63]``
     - +6.8 ps, ``reg_ack`` from the port edge
   * - hold at FF, worst
     - +13.8 ps
     - +15.0 ps
   * - clock insertion, skew (the level's own registers)
     - 150.1 ps, 10.6 ps
     - 323.7 ps mean, 81.4 ps
   * - static IR drop, VDD and VSS
     - 0.54%, 0.63% (limit 1.0%)
     - 1.47%, 1.68% (limit 2.0%)
   * - power at TT, workload
     - 110.2 mW
     - 482.3 mW
   * - synthesized cells, die
     - 10,583, 10,507 um2
     - 16,373, 82,775 um2
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 30 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 98.98%
     - 100%, 99.49%
   * - router and DRC markers
     - 0, 0
     - 0, 0

Project checks
--------------

.. code-block:: text

   PASS flat setup func SS: worst 14.2 ps, total 0.0 ps, clocks propagated
   PASS flat hold func FF: worst 14.9 ps, total 0.0 ps, clocks propagated
   PASS flat hold shift FF: worst 14.9 ps, total 0.0 ps, clocks propagated
   PASS SS insertion: latest 387.1 ps at u_cluster_nw/g_lane[2].u_lane.u_memory.u_macro/rclk, earliest 225.7 ps, 15743 clock pins (at most 595)
   PASS SS u_cluster_nw clock pin: 222.8 ps (at most 240)
   PASS SS register port clock to pin: 143.9 ps at reg_ack (at most 150)
   PASS SS setup skew: 88.8 ps, source 337.9, target 225.7 (at most 100)
   PASS SS setup skew without the offset registers: 84.1 ps, source 351.8, target 256.9 (at most 100)
   PASS cluster SLVT share: 0.0% (0 of 13704 cells, at most 25%)
   PASS top SLVT share: 0.0% (0 of 23158 cells, at most 25%)
   PASS east channel: 10.224 um between u_cluster_se and u_cluster_ne (at most 12)

Hand-off views
--------------

``make handoff`` wrote into ``build/handoff``, for each level: the GDS (the
top's with the four cluster copies merged in and the memories as empty
outlines), the LEF, Liberty at SS, TT and FF, the netlist, SPEF for each
corner, and the SDC of ``func`` and ``shift`` written out on the final
layout. The top's GDS is 86.3 MB and the cluster's 23.7 MB.

What stands
-----------

No item is open in ``signoff/pending``. The top's setup at SS leaves
6.8 ps, the flat skew is 11.2 ps inside its limit, and the weaknesses in the README remain:
memory figures from typical views, memory power counted from Liberty, the
deck's sampled windows, and four mutants that no port-level test reaches.
