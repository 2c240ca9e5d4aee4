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
   * - large, cluster, release 1.5's settings, kept
     - large cluster
     - sign-off passes
     - +124.7
     - 0
     - +12.4 (FF)
     - none
     - 0
     - 1,987.1
   * - large, top 1, LVT clock cells, west groups on a trunk branch
     - large top
     - final timing, clock check skew 147.3 ps
     - +20.7
     - 0
     - -17.1 (SS)
     -
     -
     - 4,098.2
   * - large, top 2, SLVT trunk, taps and trees
     - large top
     - final timing, clock check skew 111.9 ps, store gate slew 80.6 ps
     - +37.6
     - 0
     - +41.7 (SS)
     -
     -
     -
   * - large, top 3, new leads, one store a leaf
     - large top
     - final timing, clock check skew 105.2 ps
     - +9.0
     - 0
     -
     -
     -
     -
   * - large, top 4, feed and score stream leads
     - large top
     - final timing, store gate slew 80.1 ps
     - +35.9
     - 0
     - +38.8 (SS)
     -
     -
     -
   * - large, top 5, two stores a feed net
     - large top
     - final timing, slew 69.5 ps, skew 102.1 ps
     - +40.2
     - 0
     - +33.0 (SS)
     -
     -
     -
   * - large, top 6, a buffer per store pair
     - large top
     - final timing, skew 100.3 ps
     - +37.3
     - 0
     - +34.7 (SS)
     -
     -
     -
   * - large, top 7, feed and west input leads
     - large top
     - sign-off, port skew 58.7 ps
     - +36.2
     - 0
     - +31.7 (SS)
     -
     -
     -
   * - large, top 8, port group leads, kept
     - large top
     - sign-off passes
     - +29.1
     - 0
     - +15.1 (FF)
     - none
     - 0
     - 4,084.7
   * - top fixes, release 1.5.1 top 1, release 1.5's settings
     - power top
     - clock check, clock slew 88.1 ps at SS
     - +25.2 (layout tool)
     - 0
     - +17.6 (FF)
     - none
     -
     -
   * - top fixes, release 1.5.1 top 2, a buffer per store pair, kept
     - power top
     - sign-off passes
     - +33.5
     - 0
     - +19.8 (FF)
     - none
     - 0
     - 3,883.3
   * - top fixes, release 1.6.1 top 1, release 1.6's settings, kept
     - large top
     - sign-off passes once the testbench holds assertions off in the first reset
     - +31.2
     - 0
     - +18.1 (FF)
     - none
     - 0
     - 4,108.1

Records:

.. list-table::
   :header-rows: 1

   * - record
     - about
   * - ``top_fixes.rst``, ``top_route_power.png``, ``top_route_large.png``, ``large_flat_ports.csv``
     - releases 1.5.1 and 1.6.1: the three faults of the top's RTL and their mend, the tests that find them, the layouts of both tops, their sign-off against releases 1.5 and 1.6, and the flat check's hold at SS
   * - ``large.rst``, ``cluster_route_large.png``, ``top_placed_large.png``, ``top_congestion_large.png``
     - release 1.6, the large-model derivative: the floorplan's trial at placement and global route with its congestion map, the runs that set its clock, its sign-off, power by bank and drop, and the per-port flat timing with the unchanged cluster set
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
     - every release: what it is and how it is built, its targets against its figures, its weaknesses, and the clean ``make signoff`` run of each with its results and hand-off views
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

Continuous integration
----------------------

The test command is ``make ci``. ``.ci/run`` calls it after a check of free
space, which stops at once, with the figure in its message, where the
checkout or ``/tmp`` has less than 6 GB free (``CI_MIN_FREE_GB``), because a
full disk stops the mutant runs' compiles without a message of their own.
Every step runs and is reported, and the last line counts the passed and
failed steps. A trial in a clean clone of commit ``54970ad``, release 1.6,
passed 26 of 26 steps in 1,371 s, part of it beside a release run
(runs/release.rst).

.. list-table::
   :header-rows: 1

   * - release
     - steps
     - what runs
   * - 1.0
     - ``model``, ``cluster_function``, ``top_function``, ``cluster_flow``,
       ``equivalence``, ``cluster_early``, ``top_early``, ``floorplan``,
       ``floorplan_bad``
     - the model's tests, the sign-off function checks (lock, design, bench,
       mutants, coverage) of the cluster and the top, the cluster's flow
       through global placement with its constraint, macro and supply
       checks, the equivalence proof of that netlist against the RTL, the
       early constraint checks of the cluster and the top, and the floorplan
       and scan check with its bad case
   * - 1.1
     - ``eco_function``
     - the function checks of the ECO's patched top
   * - 1.4.1
     - ``write_dropped_function``
     - the function checks of the ECO's patched top with its bench and
       mutants
   * - 1.5.1
     - ``power_cluster_function``, ``power_top_function``,
       ``power_cluster_flow``, ``power_cluster_early``, ``power_floorplan``,
       ``power_gate``, ``clock_check_bad``
     - the function checks of both levels' patched RTL with release 1.4.1's
       testbench and the top fixes' tests, the cluster's flow through global placement, its early
       sign-off checks and its floorplan check, the unit bench of the gated
       memory wrappers with its bad cases, and the clock check's bad cases
   * - 1.6.1
     - ``large_cluster_function``, ``large_top_function``,
       ``large_cluster_flow``, ``large_equivalence``, ``large_cluster_early``,
       ``large_top_early``, ``large_floorplan``, ``large_store_bank``
     - the function checks of both levels' patched RTL with their testbench,
       the cluster's flow through global placement with the equivalence
       proof of its netlist, the early sign-off checks of the placed cluster
       and the synthesized top, the placed top's floorplan check with a
       store turned the wrong way, and the unit bench of the store's bank
       gates with its bad cases

Releases 1.2 (compact), 1.3 (speed grade) and the spare base of release 1.4
no longer change in RTL, testbench or scripts of their own, so their
clusters' flows through global placement, early sign-off and floorplan
checks, and the compact cluster's function checks, moved from CI to
``make signoff``, which lays out and signs off both of their levels whole
and runs their floorplan, spare and scan checks with the bad cases. CI thus
keeps the function checks of every released RTL that a later release builds
on, and the flows of the release cluster and of releases 1.5.1 and 1.6.1.

Whole sign-off
--------------

``make signoff`` rebuilds both levels of release 1.0 to GDS, the ECO's top of
release 1.1, both levels of the compact derivative, of the speed grade, of
the spare base, of release 1.5.1 and of release 1.6.1, and release 1.4.1's ECO
on the spare base. It runs the sign-off command on all fourteen
configurations, each cluster before its top because the top's levels check
reads the cluster's run. Then it runs the project's own checks on the eight
tops (floorplan with the bad cases, flat timing and clock, scan shift, reset),
the spare checks, release 1.5.1's gate bench, release 1.6.1's store bank bench
with their bad cases, and the testbench's run that sign-off's twelve-run
list leaves out (``stalls`` with seed 2) on release 1.4.1's top and both
levels of releases 1.5.1 and 1.6.1 (``make bench-runs``, with its bad case).
Each step's log is in ``build/signoff_steps``, and the last line counts the
steps as in CI.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make cluster-gds cluster-abstract``
     - the cluster routed to GDS, and its LEF, Liberty, netlist and SPEF views for the top
   * - ``make top``
     - the top of release 1.0 routed to GDS with its final timing, in ``build/tree_scorer``
   * - ``make eco``
     - release 1.1: the patched copy, its resynthesis, the ECO stage on the routed top of release 1.0, GDS and final timing, in ``build/tree_scorer_score_counters``
   * - ``make eco-checks``, ``make eco-scan-sim``, ``make eco-reset-sim``, ``make eco-floorplan-check``
     - the project's own checks on the top after the ECO
   * - ``make equiv-cluster``
     - the placed cluster proved equal to its RTL
   * - ``make floorplan-check``
     - the floorplan and scan targets of both placed levels
   * - ``make checks``
     - flat timing across both levels in all four contexts, insertion, skew and each output group's row of the clock budget, SLVT share, outlines and channels
   * - ``make scan-sim``, ``make reset-sim``
     - a shift through every chain of both placed and routed levels, and the four-state reset simulation on the RTL and the netlists
   * - ``make compact-TARGET``
     - any target above for the compact derivative, for example ``compact-top``, ``compact-checks``, ``compact-floorplan-check``, ``compact-scan-sim``, ``compact-reset-sim``
   * - ``make compact-bumps``, ``make compact-flat-record``
     - the derivative's bump feed points for its sign-off configuration, and its per-port flat timing record
   * - ``make speed-TARGET``
     - any target above for the speed grade, for example ``speed-top``, ``speed-checks``, ``speed-floorplan-check``, ``speed-scan-sim``, ``speed-reset-sim``, ``speed-flat-record``, ``speed-leakage``
   * - ``make spare-TARGET``
     - any target above for release 1.4's spare base, for example ``spare-cluster-gds``, ``spare-top``, ``spare-checks``, ``spare-scan-sim``, ``spare-reset-sim``, ``spare-floorplan-check-spares``
   * - ``make power-TARGET``
     - any target above for release 1.5, for example ``power-cluster-gds``, ``power-top``, ``power-checks``, ``power-floorplan-check``, ``power-scan-sim``, ``power-reset-sim``
   * - ``make power-gate-sim``, ``make power-gate-sim-bad``, ``make power-reset-sim-bad``
     - the unit bench of release 1.5's gated memory wrappers and its bad cases, and the reset simulation's bad case of an unreset gate enable
   * - ``make large-TARGET``
     - any target above for release 1.6, for example ``large-cluster-gds``, ``large-top``, ``large-checks``, ``large-floorplan-check``, ``large-scan-sim``, ``large-reset-sim``
   * - ``make large-floorplan-check-turned-store``, ``make large-bumps``, ``make large-flat-record``, ``make large-power-tables``, ``make large-top-congestion-map``
     - release 1.6's floorplan check on its placed top with one store turned from R0 to MY, which must fail; its bump feed points; its per-port flat timing record; its power tables from both levels' sign-off runs, in ``build/large``; and the congested gcells of a trial global route of its clock stage, ``runs/top_congestion_large.png``
   * - ``make store-bank-sim``, ``make store-bank-sim-bad``
     - the unit bench of release 1.6's store bank gates and its bad cases
   * - ``make bench-runs``, ``make bench-runs-bad``
     - the testbench's ``stalls`` run with seed 2, which the sign-off lists of release 1.4.1's top and of releases 1.5 and 1.6 leave out, on each of those designs, and its bad case
   * - ``make power-tables``, ``make power-estimate``
     - release 1.5's power by group, unit, memory pin and register bank from both levels' sign-off runs, and the layout tool's estimate of a stage database (``ESTIMATE_DB``) with a sign-off run's Liberty and activity (``ESTIMATE_RUN``), in ``build/power``
   * - ``make write-dropped``
     - release 1.4.1's metal-only ECO on the spare base's routed top: the patched copy and its resynthesis, the taps, branches and joins, the change mapped onto the spare kinds against the taps' arrivals, the plan, the edits, the changed nets and the branches routed in M2 to M4 and checked whole, GDS and final timing with each new register pair's setup and hold, in ``build/tree_scorer_write_dropped``
   * - ``make write-dropped-checks``, ``make write-dropped-scan-sim``, ``make write-dropped-reset-sim``
     - the project's own checks on the top after the ECO, with the new paths' register pairs in the clock check
   * - ``make write-dropped-masks``
     - the layers on which the ECO's GDS differs from the base's, in ``masks.txt``
   * - ``make write-dropped-picture``
     - the picture of the ECO's area with its spares in red, ``runs/write_dropped_area.png``
   * - ``make clock-correlation``
     - the cluster clock pins and the worst hold and setup into each cluster in the layout tool's extraction and in sign-off's, at SS and FF, in ``build/correlation`` (``CORRELATION_TOP`` names another top's folder)
   * - ``make leakage``
     - leakage at SS of each level's own cells and memories
   * - ``make handoff``
     - the views of release 1.1 for the chip in ``build/handoff``, the cluster and the top after the ECO, those of release 1.2 in ``build/handoff/compact``, those of release 1.3 in ``build/handoff/speed``, those of release 1.4 in ``build/handoff/spare`` (the spare base) and ``build/handoff/spare_write_dropped`` (its top after the ECO), those of release 1.5 in ``build/handoff/power`` and those of release 1.6 in ``build/handoff/large``: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner and SDC by mode
   * - ``make rebudget``
     - the top-side shares of the cluster ports from the first flat timing's per-port table
   * - ``make size-units``
     - cell counts by unit at both levels

Each stage saves its database and runs again only when the content of its
inputs changes.
