Flat timing across both levels, first run
==========================================

The first flat run read both final layouts as they stood after fill
(``build/score_cluster/final.def`` and ``build/tree_scorer/final.def``). The
top had been routed against the cluster's placed views, since the routed
views were not yet written. Each level was extracted from its DEF with the
kit's one set of rules, and the four copies took the cluster's parasitics by
``read_spef -path``. Setup was timed at SS and hold at FF, in ``func`` and in
``shift``, one corner a session, with the clock propagated. The run was made
with ``make checks``, and ``make flat-timing
FLAT_CSV=runs/flat_timing_ports.csv`` wrote the per-port table.

The per-port table (``flat_timing_ports.csv``) is the record before the one
rebudget. Each cluster port's slack is split at its pin against the cluster's
own port delays, counted from the mean clock arrival at that copy's
registers. The capturing side carries the setup time and the uncertainty, and
the wire that crosses the boundary counts to the top, because nearly all of it
runs there.

Results
-------

The placed run used the placed databases with estimated wires and ideal
clocks (``make flat-timing-placed``). The routed run is the first run with
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - placed, ideal clocks
     - routed, propagated
   * - ``func`` setup at SS, worst and total
     - -89.4 ps, -171 ps
     - -734.3 ps, -69,076 ps
   * - ``func`` hold at FF, worst and total
     - -6.5 ps, -1,425 ps
     - -93.2 ps, -7,342 ps
   * - ``shift`` setup at SS
     - +708.1 ps
     - +834.6 ps
   * - ``shift`` hold at FF
     - -6.5 ps
     - -93.2 ps
   * - worst cluster port setup, SW / NW / SE / NE
     - +472 / +272 / +410 / +288 ps
     - -734 / -262 / -596 / -656 ps
   * - worst cluster port hold, SW / NW / SE / NE
     - +4.6 / +49.6 / +7.9 / +49.3 ps
     - -53.4 / +38.4 / -45.8 / -93.2 ps

Worst slack of each budget group over the four contexts in ``func``, in ps.
The revised budget is what the rule of the specification gives on this run.

.. list-table::
   :header-rows: 1

   * - group
     - setup, top
     - setup, cluster
     - hold, top
     - hold, cluster
     - rule gives
   * - reset
     - -395.8
     - 199.3
     - -60.4
     - 35.1
     - 850
   * - broadcast
     - -961.0
     - 135.8
     - -61.0
     - 13.6
     - 1100
   * - pass control in
     - -835.3
     - 204.9
     - -60.4
     - 18.5
     - 1070
   * - pass control out
     - 260.2
     - 198.7
     - -103.1
     - 38.2
     - 520
   * - feature write
     - -814.3
     - 201.9
     - -66.1
     - 15.1
     - 1060
   * - score drain in
     - -441.8
     - 211.9
     - -46.7
     - 33.1
     - 880
   * - score drain out
     - 276.1
     - 123.0
     - -139.2
     - 35.3
     - 470
   * - scan in
     - -495.6
     - 179.8
     - -75.2
     - 8.4
     - 890
   * - scan out
     - 175.0
     - 143.0
     - -67.2
     - 63.7
     - 530

The cluster side keeps 123 ps of setup slack or more and 8 ps of hold slack or
more in every context, so the cluster meets its share everywhere. Every miss
is on the top side.

Causes
------

The worst setup path runs from the top's broadcast register to
``u_cluster_sw``, through 48 hold buffers that add 1,496 ps:

.. code-block:: text

       2.3  607.9 ^ g_port[0].u_cluster_port.cluster_bc_record[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      34.7 2260.6 v u_cluster_sw/input1283/Y (BUFx2_ASAP7_75t_R)
       0.3 2377.6 v u_cluster_sw/bc_record_q[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1.3 1670.3 ^ u_cluster_sw/bc_record_q[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           1643.3   data required time
           -734.3   slack (VIOLATED)

The top netlist holds 11,320 hold buffers, added by its hold repair against
the cluster's placed views, which have no clock tree inside. In the flat run
this padding costs the setup above and still leaves hold misses at the same
copies.

The copies are clocked far apart. At SS the mean register arrival is 717 ps
in SW, 578 ps in NW, 406 ps in SE and 404 ps in NE, and the clock check
finds these figures:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - measured
     - limit
   * - latest flop or macro clock pin
     - 785.8 ps (SW lane memory)
     - 595 ps
   * - SW / NW / SE / NE clock pin
     - 615.6 / 468.4 / 285.1 / 283.4 ps
     - 300 ps
   * - cluster's own tree
     - 170.2 ps
     - 250 ps
   * - latest port register
     - 614.9 ps (``s_feat_tready``)
     - 330 ps
   * - worst port from the ``core_clk`` edge
     - -523.8 ps (``reg_rdata[20]``)
     - 0
   * - setup and hold skew
     - 279.0 and -310.1 ps
     - 100 ps

The trunk to the west copies is over its 300 ps share, and the top's
registers, port registers among them, sit behind a chain of twelve pad
buffers (about 220 ps). The hold misses at the cluster ports (SW
``scan_in[3]``, NE ``sc_score[0]``) follow from that spread.

The rebudget waits. The rule would hand the top up to 1,100 ps, which no
budget can give inside a 1,000 ps period. The misses come from the hold
padding and the clock spread, so the top is to be rebuilt on the cluster's
routed views with its tree balanced to the copies' registers, and this run
repeated before the budget is revised.

Other targets
-------------

SLVT is 0% at both levels (13,980 cluster cells and 29,478 top cells). The
cluster's starting utilization is 52.9% against the specification's 53%, and
58.4% as routed. Every copy is 93.744 x 112.080 um, equal to the routed
cluster die, the west copies in R0 and the east copies in MY. The plain
channels are 5.952 um under SW and 10.224 um between SE and NE, within 12 um.

The constraints set no ``set_max_transition -clock_path``, so no clock-slew
script was written.

Unchecked
---------

* The top's own ports are timed in the flat run against the mean arrival of
  all registers, cluster registers included, which differs from the top's own
  sign-off.
* ``ctl_trees[6]`` and ``sc_doc[4:0]`` are left open by one side in every
  context, so no path crosses them.
* Extraction guessed the via resistances that the technology LEF leaves out,
  and tie cells and unloaded nets carry no parasitics.
* The flat run's figures rest on the register files' and the store SRAMs'
  typical-only views, with their 10% derate, so they are estimates there.
