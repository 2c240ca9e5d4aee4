Runs
====

Every layout run that decided something, with its record. Timing is at SS
with 5% derates and 30 ps setup uncertainty, in the functional mode; hold is
at the corner named, with ideal clocks before the clock tree. Area is the
standard-cell area of the level's own logic.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 9 9 9 9 8 14

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - cluster_trial, one repair (LANES 8)
     - cluster
     - detailed placement
     - -202.1
     - -1,452
     -
     -
     -
     - 1,579.6
   * - cluster_trial, second repair (LANES 8)
     - cluster
     - detailed placement
     - +65.0
     - 0
     - +20.3 (SS)
     - none (trial route)
     -
     - 1,579.6
   * - size, LANES 10
     - cluster
     - detailed placement
     - +68.9
     - 0
     - +19.5 (SS)
     -
     -
     - 1,898.6
   * - cluster_route, M5 free over the R0 pin columns
     - cluster
     - detailed route, not closed
     -
     -
     -
     - none
     - 1,360 (router)
     -
   * - cluster_route, M5 blocked over the R0 pin columns
     - cluster
     - sign-off
     - +87.4
     - 0
     - +11.5 (FF)
     - none
     - 0
     - 2,016.4
   * - cluster_route, M5 at 2.7 um, R0 memories shifted
     - cluster
     - sign-off
     - +89.2
     - 0
     - +10.9 (FF)
     - none
     - 0
     - 2,023.3
   * - top_trial, first run
     - top
     - detailed placement
     - -256.8
     - -7,100
     -
     -
     -
     -
   * - top_trial, logic held in the spine and the west band
     - top
     - detailed placement
     - -104.2
     - -146.3
     - -6.6 (SS)
     -
     -
     - 2,907.1
   * - size, a reset synchronizer for the score stream
     - top
     - detailed placement
     - -50.1
     - -72.4
     - -6.6 (SS)
     -
     -
     -
   * - size, a reset synchronizer for each edge
     - top
     - detailed placement
     - -90.1
     - -1,064.7
     - -6.6 (SS)
     -
     -
     -
   * - size, register request stage, LANES 10 views
     - top
     - detailed placement
     - +5.8
     - 0
     - -6.6 (SS)
     -
     -
     -
   * - top_route, M7 every 2.7 um, clock star and taps
     - top
     - sign-off
     - +57.5
     - 0
     - +11.6 (FF)
     - none
     - 0
     - 3,277
   * - top_route, cluster grid, far-rail pads, slew repair after the tree
     - top
     - sign-off
     - +92.8
     - 0
     - +10.8 (FF)
     - none
     - 1 (deck)
     - 3,292.2
   * - top_route, pin access ECO on the deck's V0 marker
     - top
     - sign-off
     - +92.8
     - 0
     - +10.6 (FF)
     - none
     - 0
     - 3,292.2
   * - rebudget, revised port budgets and LVT clock tree
     - cluster
     - sign-off
     - +63.1
     - 0
     - +13.8 (FF)
     - none
     - 0
     - 1,999.8
   * - clock_plan, output registers 80 ps ahead, one group
     - top
     - detailed route
     - -22.0
     -
     - +48.7 (SS)
     - none
     - 0
     -
   * - clock_plan, cluster ports and neighbours in groups of their own
     - top
     - detailed route, flat skew 96.3 ps
     - +25.0
     - 0
     - +13.5 (FF)
     - none
     - 0
     -
   * - clock_plan, new RTL, every output register early
     - top
     - detailed route, flat skew 109.0 ps
     - +31.4
     - 0
     - +15.9 (FF)
     - none
     - 0
     -
   * - clock_plan, only the register port early, shift outputs from the edge
     - top
     - sign-off
     - +6.8
     - 0
     - +15.0 (FF)
     - none
     - 0
     - 3,714.0
   * - release, clean checkout, both levels
     - both
     - sign-off, ``make signoff`` 8 of 8
     - +6.8 (top)
     - 0
     - +13.8 (cluster, FF)
     - none
     - 0
     - 1,999.8; 3,714.0
   * - eco_score_counters, first counter, cells at their pins' mean
     - top ECO
     - detailed route
     - -44.1
     - -308.6
     - +17.1 (FF)
     - none
     - 0
     -
   * - eco_score_counters, nibble carry, nearest leaves
     - top ECO
     - sign-off but bench, skew 94.5 ps, clock slew 70.6 ps at TT
     - +17.1
     - 0
     - +17.1 (FF)
     - none
     - 0
     -
   * - eco_score_counters, placer among locked cells, band leaf, two free sites
     - top ECO
     - sign-off but bench, 691 nets routed again
     - +5.5
     - 0
     - +10.5 (FF)
     - none
     - 0
     - 3,780.6
   * - eco_score_counters, with the late flush fix
     - top ECO
     - sign-off, 1,074 nets routed again
     - +6.8
     - 0
     - +8.6 (FF)
     - none
     - 0
     - 3,812.2
   * - compact, cluster trial, packed memories, 1.08 um halos
     - compact cluster
     - detailed placement, trial route
     - +82.0
     - 0
     - +20.3 (SS)
     - none
     -
     - 1,912.8
   * - compact, cluster
     - compact cluster
     - sign-off
     - +86.3
     - 0
     - +14.4 (FF)
     - none
     - 0
     - 2,011.2
   * - compact, top trial, release settings
     - compact top
     - global route, two trunk buffers on the south run
     - -61.2
     - -1,271
     - +19.8 (FF)
     - none
     -
     -
   * - compact, top, one trunk buffer, west input tree in BUFx12f
     - compact top
     - sign-off but slack and VDD drop (2.02%); register port clock to pin 154.7 ps
     - -4.3
     - -5.9
     - +14.2 (FF)
     - none
     - 0
     - 3,818.8
   * - compact, top, register pins in a 24 um band
     - compact top
     - global route, not closed
     -
     -
     -
     - 28 edges
     -
     -
   * - compact, top, 26 um band, release leads
     - compact top
     - final; skew 101.3 ps
     - +32.6
     - 0
     - +14.9 (FF)
     - none
     - 0
     -
   * - compact, top, leads 75 and 60 ps, routed repair, 27 um bumps
     - compact top
     - sign-off
     - +14.0
     - 0
     - +14.9 (FF)
     - none
     - 0
     - 3,726.2
   * - speed, release 1.1 timed at 909 ps
     - both levels, flat
     - routed databases of release 1.1
     - -67.0
     -
     - +33.8 (FF, ports)
     -
     -
     -
   * - speed, cluster, LVT clock tree
     - speed cluster
     - routed repair
     - +75.3
     - 0
     - +11.9 (FF)
     - none
     - 0
     -
   * - speed, cluster, SLVT clock tree
     - speed cluster
     - sign-off
     - +90.8
     - 0
     - +10.0 (FF)
     - none
     - 0
     - 1,961.6
   * - speed, top, SLVT trees, release leads
     - speed top
     - sign-off; skew 97.9 ps
     - +47.3
     - 0
     - +10.9 (FF)
     - none
     - 0
     - 3,711.4
   * - speed, top, LVT trees at both levels
     - speed top
     - global route, stopped
     - -53.7
     -
     -
     -
     -
     -
   * - speed, top, register port lead 100 ps
     - speed top
     - sign-off
     - +22.5
     - 0
     - +3.9 (FF)
     - none
     - 0
     - 3,679.9
   * - spare, cluster
     - spare cluster
     - sign-off
     - +59.7
     - 0
     - +11.7 (FF)
     - none
     - 0
     - 2,051.2
   * - spare, top, register port groups on slices
     - spare top
     - sign-off
     - +1.3
     - 0
     - +20.0 (FF)
     - none
     - 0
     -
   * - spare, top, register port groups at k-means centres
     - spare top
     - sign-off
     - +4.0
     - 0
     - +16.7 (FF)
     - none
     - 0
     - 3,941.8
   * - spare, top, two-row groups and two status groups
     - spare top
     - final, dropped
     - -3.2
     -
     -
     -
     -
     -
   * - spare, top, buffer and inverter beside each status register
     - spare top
     - final; clock budget row 152.5 ps, port skew over by 1.9 ps
     - +0.1
     - 0
     - +19.5 (FF)
     - none
     - 0
     -
   * - write_dropped, first base, taps on register outputs, joins at D
     - top ECO
     - final timing, routed to M7
     - -212.4
     -
     -
     -
     -
     -
   * - write_dropped, first base, taps by value, join on M5
     - top ECO
     - final timing, routed to M5
     - -626.8
     -
     -
     -
     -
     -
   * - write_dropped, second base, taps by value
     - top ECO
     - final timing
     - -488.3
     -
     -
     -
     -
     -
   * - write_dropped, second base, taps ranked by arrival
     - top ECO
     - final timing
     - -269.4
     -
     -
     -
     -
     -
   * - write_dropped, second base, gates placed by the joins they reach
     - top ECO
     - final timing
     - -31.8
     -
     -
     -
     -
     -
   * - write_dropped, second base, register outputs ranked 150 ps later, M1 to M4
     - top ECO
     - sign-off but slew, 570.4 ps at the new register's SI
     - +4.1
     - 0
     - +19.9 (FF)
     - none
     - 0
     -
   * - write_dropped, fourth base, scan links relayed, status buffers
     - top ECO
     - final timing, no slew over
     - +0.1
     - 0
     - +19.5 (FF)
     - none
     - 0
     -
   * - write_dropped, second base again, release 1.4
     - top ECO
     - sign-off but slack and slew
     - -3.9
     - -3.9
     - +16.9 (FF)
     - none
     - 0
     - 3,941.8
   * - write_dropped 1.4.1, mapped by arrival, register output buffered within 75 um
     - top ECO
     - final timing, slew 595 ps
     - -161.7
     - -161.7
     - +19.9 (FF)
     - none
     - 0
     -
   * - write_dropped 1.4.1, register output past 75 um a last resort
     - top ECO
     - final timing
     - -135.3
     - -135.3
     - +19.9 (FF)
     - none
     - 0
     -
   * - write_dropped 1.4.1, branch off the buffered copy
     - top ECO
     - final timing
     - -22.2
     - -22.2
     - +19.9 (FF)
     - none
     - 0
     -
   * - write_dropped 1.4.1, bit 13 joined past the multiplexer, kept
     - top ECO
     - sign-off passes
     - +4.0
     - 0
     - +16.9 (FF)
     - none
     - 0
     - 3,941.8
   * - power, cluster, the wrappers' x1 gates at the memory pins
     - power cluster
     - clock tree, 390 ps slew at the pins
     - +58.2
     - 0
     - +3.8 (FF)
     -
     -
     -
   * - power, cluster, strongest LVT gates beside the pins
     - power cluster
     - sign-off passes after the test enable repair
     - +75.0
     - 0
     - +11.9 (FF)
     - none
     - 0
     - 2,036.7
   * - power, cluster, x1 gates with a buffer behind each
     - power cluster
     - routed, dropped for the tree's latency
     - +72.3
     - 0
     - +15.2 (FF)
     - none
     - 0
     -
   * - power, cluster, SLVT gates and tree, kept
     - power cluster
     - sign-off passes
     - +129.8
     - 0
     - +12.0 (FF)
     - none
     - 0
     - 1,980.2
   * - power, cluster, register enables gated by synthesis
     - power cluster
     - routed, sign-off's power 49.26 mW
     - +93.0
     - 0
     - +11.8 (FF)
     - none
     - 0
     -
   * - power, top, around the LVT-gate cluster
     - power top
     - sign-off but output setup
     - -7.5
     - -7.5
     - +19.5 (FF)
     - none
     - 0
     -
   * - power, top, trunk buffers held while legalizing
     - power top
     - clock tree, legalizing failed
     -
     -
     -
     -
     -
     -
   * - power, top, around the SLVT cluster
     - power top
     - sign-off but port skew (63.0 ps)
     - +26.7
     - 0
     - +20.1 (FF)
     - none
     - 0
     -
   * - power, top, group leads 13 ps shorter, kept
     - power top
     - sign-off passes
     - +39.8
     - 0
     - +20.5 (FF)
     - none
     - 0
     - 3,908.1
   * - power, top, around the register-gated cluster
     - power top
     - final timing, clock check skew 110.8 ps
     - +36.4
     - 0
     - +20.1 (FF)
     - none
     -
     -

Records:

.. list-table::
   :header-rows: 1

   * - record
     - about
   * - ``power.rst``
     - release 1.5: the power breakdown before and after, the memory clock
       gates, the runs that chose the gates, trees and leads, and the
       register gating trial
   * - ``model_throughput.rst``
     - the cycle model: bank mapping, issue phases, cycles per tree by LANES
   * - ``cluster_trial.rst``
     - the first placed cluster, legalization and repair, congestion
   * - ``cluster_route.rst``
     - the routed cluster: clock tree, routing, sign-off, the grid and the memory pin columns
   * - ``top_trial.rst``
     - the first placed top: die, channels, port paths
   * - ``size.rst``
     - cell counts at first synthesis, the choice of LANES, placement of both levels
   * - ``top_route.rst``
     - the routed top: clock trunk and taps, routing, grid and static drop, sign-off, the pin access ECO
   * - ``flat_timing.rst``, ``flat_timing_ports_before.csv``
     - flat timing across both levels in the four contexts, and the per-port slack before the rebudget
   * - ``rebudget.rst``, ``flat_timing_ports_after.csv``
     - the one revision of the cluster port budgets, the cluster hardened again, and the per-port slack after
   * - ``clock_plan.rst``
     - the clock trees of both levels for outputs timed from the port edge: groups, leads, trunk and star
   * - ``release.rst``
     - releases 1.0 to 1.4: the clean ``make signoff`` runs, their results and the hand-off views
   * - ``eco_score_counters.rst``, ``eco_area.png``
     - release 1.1: the ECO on the routed top, its figures before and after, and the runs that decided it
   * - ``compact.rst``, ``compact_flat_ports.csv``, ``cluster_route_compact.png``, ``top_route_compact.png``
     - release 1.2, the compact derivative: the trials and runs that set its floorplan, clock and bumps, its figures against release 1.1, and the per-port flat timing with the unchanged cluster set
   * - ``speed.rst``, ``speed_flat_ports.csv``, ``cluster_route_speed.png``, ``top_route_speed.png``
     - release 1.3, the 1.1 GHz speed grade: release 1.1 timed at 909 ps by class, the runs that set its clock trees and leads, its figures against release 1.1, and the per-port flat timing with the scaled cluster set
   * - ``spare.rst``, ``cluster_route_spare.png``, ``top_route_spare.png``, ``write_dropped_area.png``
     - release 1.4: the two extractions at the cluster clock pins in releases 1.0 to 1.3, the spare base against release 1.1, the runs that set the base, the metal-only ECO's attempts, spares, masks, new paths and frozen figures; release 1.4.1: the ECO's path read stage by stage, its runs, the branch and the join past the multiplexer, and the path and slew pins before and after
   * - ``scan_and_reset_sim.rst``
     - the scan shift through every chain of both levels, and the four-state reset simulation
   * - ``verification.rst``
     - the testbench's runs, the second review's directed cases, mutants, coverage and gate simulation
   * - ``signoff.csv``
     - the main figures of the last recorded whole sign-off run of each level, written by the sign-off command
