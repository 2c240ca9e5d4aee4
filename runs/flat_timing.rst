Flat timing across both levels, first run
==========================================

Flat timing reads the final DEF of each level, extracts both with the kit's
one set of rules, and gives each of the four copies the cluster's parasitics
by ``read_spef -path``. Setup is timed at SS and hold at FF, in ``func`` and
in ``shift``, one corner a session, with the clock propagated. ``make checks``
ran it, and ``make flat-timing FLAT_CSV=runs/flat_timing_ports_before.csv`` wrote the
per-port table.

The per-port table (``flat_timing_ports_before.csv``) is the record before the one
rebudget. Each cluster port's slack is split at its pin against the cluster's
own port delays, counted from the mean clock arrival at that copy's
registers. The capturing side carries the setup time and the uncertainty, and
the wire that crosses the boundary counts to the top, because nearly all of it
runs there.

Runs
----

The layouts were read twice. In the first run the top had been built and
routed against the cluster's placed views. The top was then synthesized and
laid out again on the cluster's routed views, and the second run, on those
layouts, is the record.

.. list-table::
   :header-rows: 1

   * - figure
     - top on the placed views
     - top on the routed views
   * - ``func`` setup at SS, worst and total
     - -734.3 ps, -69,076 ps
     - +65.0 ps, 0
   * - ``func`` hold at FF, worst and total
     - -93.2 ps, -7,342 ps
     - +12.3 ps, 0
   * - ``shift`` setup at SS
     - +834.6 ps
     - +883.5 ps
   * - ``shift`` hold at FF
     - -93.2 ps
     - +12.3 ps
   * - worst cluster port setup, SW / NW / SE / NE
     - -734 / -262 / -596 / -656 ps
     - +433 / +273 / +400 / +339 ps
   * - worst cluster port hold, SW / NW / SE / NE
     - -53.4 / +38.4 / -45.8 / -93.2 ps
     - +33.1 / +36.0 / +34.0 / +34.1 ps
   * - mean register clock at SS, SW / NW / SE / NE
     - 717 / 578 / 406 / 404 ps
     - 395 / 395 / 394 / 394 ps
   * - hold buffers in the top netlist
     - 11,320
     - 2,186

In the first run the worst setup path ran from the top's broadcast register
into ``u_cluster_sw`` through 48 hold buffers worth 1,496 ps:

.. code-block:: text

       2.3  607.9 ^ g_port[0].u_cluster_port.cluster_bc_record[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      34.7 2260.6 v u_cluster_sw/input1283/Y (BUFx2_ASAP7_75t_R)
       0.3 2377.6 v u_cluster_sw/bc_record_q[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1.3 1670.3 ^ u_cluster_sw/bc_record_q[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
           -734.3   slack (VIOLATED)

The placed views have no clock tree inside. Against them the top's hold
repair padded the paths into the copies, and its tree reached the west copies
up to 616 ps after the port edge. Built on the routed views, the top clocks all four
copies within 1.5 ps of each other, and both misses are gone.

Port slack
----------

Worst slack of each budget group over the four contexts in ``func``, in ps,
and the budget that the specification's rule gives for the top side.

.. list-table::
   :header-rows: 1

   * - group
     - setup, top
     - setup, cluster
     - hold, top
     - hold, cluster
     - rule gives
   * - reset
     - 332.6
     - 225.4
     - 20.1
     - 39.2
     - 500
   * - broadcast
     - 217.7
     - 151.0
     - 14.7
     - 26.4
     - 520
   * - pass control in
     - 311.2
     - 228.3
     - 11.7
     - 24.6
     - 510
   * - pass control out
     - 217.4
     - 219.2
     - 17.3
     - 49.8
     - 550
   * - feature write
     - 246.5
     - 220.4
     - 9.7
     - 22.5
     - 540
   * - score drain in
     - 355.9
     - 261.2
     - 26.0
     - 27.1
     - 500
   * - score drain out
     - 190.2
     - 165.8
     - -11.3
     - 43.1
     - 540
   * - scan in
     - 155.2
     - 190.8
     - 4.7
     - 13.3
     - 570
   * - scan out
     - 77.3
     - 159.7
     - 44.0
     - 69.6
     - 590

Every port meets setup and hold in all four contexts. The only negative share
is the top's hold share of the score drain outputs (-11.3 ps), which the
cluster side covers. In ``shift`` the top's setup share of the scan ports is
-245 ps (in) and -323 ps (out), because the top's own scan ports take 500 ps
of their period, while the cluster side keeps over 9 ns.

Clock
-----

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
   * - latest flop or macro clock pin
     - 443.7 ps
     - 333.4 ps
     - 272.2 ps
     - 595 ps
   * - cluster clock pins
     - 272.0 to 273.5 ps
     - 208.9 to 210.3 ps
     - 173.4 to 174.6 ps
     - 300 ps
   * - each cluster's own tree
     - 170.2 ps
     - 123.1 ps
     - 97.6 ps
     - 250 ps
   * - setup and hold skew
     - 86.1, -90.3 ps
     - 60.0, -62.2 ps
     - 46.4, -48.2 ps
     - 100 ps
   * - latest port register
     - 388.5 ps
     - 294.6 ps
     - 243.1 ps
     - 330 ps at SS
   * - worst output from the ``core_clk`` edge
     - -240.8 ps
     - -24.6 ps
     - +84.1 ps
     - 0

The port registers miss their limit. At SS they are clocked 360.5 to
388.5 ps after the port edge, 363.9 ps on average, and every one of the 102
outputs of the four interfaces misses its delay counted from the port edge,
worst ``s_model_tready`` (-240.8 ps) and ``s_feat_tready`` (-192.4 ps). Every
input meets. The outputs also take longer than planned from the register's
clock pin to the pin: 376 ps for ``s_model_tready`` and 233 ps for
``reg_rdata[3]``, against the specification's estimate of 90 ps, so an earlier
clock alone does not close them.

Other targets
-------------

SLVT is 0% at both levels. The cluster's starting utilization is 52.9%
against the specification's 53%, and 58.3% as routed. Every copy is
93.744 x 112.080 um, equal to the routed cluster die, the west copies in R0
and the east copies in MY. The plain channels are 5.952 um under SW and
10.224 um between SE and NE, within 12 um.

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
* The figures rest on the register files' and the store SRAMs' typical-only
  views, with their 10% derate, so they are estimates there.
