Spare cells and a metal-only ECO
================================

Release 1.4 lays out the function of release 1.1 again at both levels with
spare cells (``make spare-TARGET``, ``VARIANT=spare``, in
``build/score_cluster_spare`` and ``build/tree_scorer_spare``) and adds
``STATUS`` bits 12 (``WRITE_DROPPED``) and 13 (``ERROR``) to the routed top
as a metal-only ECO (``make write-dropped``, in
``build/tree_scorer_write_dropped``). The plan is the specification's
"Spare cells and a metal-only ECO (release 1.4)" section. Before the base
was laid out, sign-off's hold on release 1.3's top was traced to the two
extractors, so the spare top is repaired and timed in sign-off's
extraction. The cluster passed sign-off at its first layout. The top was
laid out four times, and the released base is the second layout, made again.
The ECO was tried four times on the first base and one change at a time on
the second and fourth. The released base passes sign-off at both levels.
Release 1.4's ECO on it missed setup at SS by 3.9 ps in sign-off, max slew
at SS on one tap wire and the project's flat setup by 4.5 ps. Release 1.4.1
makes the change again on the same base, reading that register from a
branch off its buffered copy and joining bit 13 past the read multiplexer,
and the ECO'd top passes sign-off.

.. image:: cluster_route_spare.png
   :width: 320

.. image:: top_route_spare.png
   :width: 420

The cluster picture is the final cluster, and the top picture the second
top layout, which is the released base.

Hold correlation
----------------

Sign-off timed release 1.3's star to the SE cluster's clock pin at 168.1 ps
at FF, and the layout tool 124.2 ps, 43.9 ps apart. Both read the same
database and libraries, and only the parasitics differ: with sign-off's
SPEF the layout tool reads 168.1 ps and +3.8 ps of hold (sign-off +3.9 ps).
``flow/common/extract.tcl`` runs the installed OpenROAD extractor on the
routed DEF with the platform's cut resistances, as sign-off does, and gave
sign-off's SPEF byte for byte apart from the header on release 1.3's
``final.def``.

The cause is the clock trunk's non-default wires, 0.16 um (5x) on M6 and
M7. The layout tool's extractor credits their width, and sign-off's gives
them a plain wire's resistance. On the star net ``clock_cluster_tap`` the
segment resistances add to 5,311 ohm in sign-off's extraction against
1,614 ohm, and the capacitance is 61.5 fF against 94.5 fF. On other nets the
layout tool's capacitance is the higher, by a median ratio of 1.157. With
the cut resistances set to 0 instead of the platform's, the layout tool
reads the SE pin at 134.9 ps instead of 124.2 ps and sign-off's extraction
157.0 ps instead of 168.1 ps, so the extractors and not the cuts account for
the 43.9 ps.

``make clock-correlation`` (``CORRELATION_TOP`` for another top) times the
four cluster pins and the worst hold into each cluster with both
extractions. From ``build/correlation/*/{layout,shared}_{SS,FF}.txt``:

.. list-table::
   :header-rows: 1
   :widths: 20 22 16 16 26

   * - release, build folder
     - cluster pins at FF, layout tool's and sign-off's extraction
     - later in sign-off's, SS
     - later in sign-off's, FF
     - worst hold into a cluster at FF, layout tool's and sign-off's
   * - 1.0, ``tree_scorer``
     - 132.8 to 137.5 ps, 169.7 to 184.3 ps
     - 22.1 to 34.1 ps
     - 36.9 to 46.8 ps
     - +39.1, +21.0 ps (NE ``fw_data[23]``)
   * - 1.1, ``tree_scorer_score_counters``
     - 132.9 to 137.6 ps, 170.0 to 184.5 ps
     - 22.3 to 34.3 ps
     - 37.1 to 46.9 ps
     - +39.1, +20.9 ps (NE ``fw_data[23]``)
   * - 1.2, ``tree_scorer_compact``
     - 117.1 to 119.6 ps, 143.4 to 150.0 ps
     - 12.8 to 17.5 ps
     - 26.1 to 30.5 ps
     - +35.9 ps (SE ``scan_in[1]``), +17.8 ps (SW ``scan_in[0]``)
   * - 1.3, ``tree_scorer_speed``
     - 123.6 to 130.2 ps, 168.1 to 182.2 ps
     - 33.9 to 43.5 ps
     - 43.9 to 53.0 ps
     - +27.9, +2.1 ps (SE ``scan_in[3]``)

The west clusters move the most in every release. The correlation script
reads +2.1 ps on release 1.3's worst path where sign-off reads +3.9 ps.
Release 1.1's clock check in sign-off's extraction
(``build/checks/shared_trial/clock_run.log``) fails four rows of the clock
budget at SS and passes the rest::

    FAIL SS u_cluster_sw clock pin: 244.1 ps (at most 240)
    FAIL SS u_cluster_nw clock pin: 248.2 ps (at most 240)
    FAIL SS offset registers: latest 272.0 ps at u_register_slice.rdata_q[31]$_DFF_P_/CLK, earliest 232.9 ps, 34 registers (at most 270)
    FAIL SS register port latest register clock: 272.0 ps behind reg_rdata[31], 33 ports (at most 270)
    PASS SS register port clock to pin: 141.3 ps at reg_ack (at most 150)
    PASS SS setup skew: 87.5 ps, source 347.1, target 232.9 (at most 100)
    PASS SS insertion: latest 408.9 ps at u_cluster_nw/g_lane[2].u_lane.u_memory.u_macro/rclk, earliest 232.9 ps, 15839 clock pins (at most 595)
    48 passed, 4 failed

The fix applies to the spare variant alone, and releases 1.0 to 1.3 are
unchanged. The spare top's routed ECO stage repairs setup and hold at SS and
FF with 20 ps margins against sign-off's extraction of the routed DEF
(``route_shared.spef``), and its final timing and the project's checks read
sign-off's extraction of the final DEF. The star to the clusters has a tap
for each column (``cluster_taps`` 2), a west and an east.

Spare base against release 1.1
------------------------------

Release 1.1's figures are those of runs/speed.rst and runs/release.rst, from the
release run, and read the layout tool's extraction. The spare base's come
from its sign-off runs (``signoff run signoff/score_cluster_spare.toml`` and
``signoff/tree_scorer_spare.toml``, ``build/signoff/*/report.json``), the
floorplan check (``make spare-floorplan-check-spares``) and the project's
checks (``make spare-checks``), which read sign-off's extraction.

Cluster:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - cluster
     - release 1.1
     - spare base
   * - die, start and routed utilization
     - 93.744 x 112.080 um, 52.8%, 58.2%
     - the same, 52.8%, 58.7%
   * - cells, synthesized and routed; cell area
     - 10,583; 13,704; 1,999.8 um2
     - 10,583; 14,173; 2,051.2 um2
   * - spare cells
     - none
     - 276 in 23 groups, 32.86 um2, none on a chain
   * - setup at SS, hold at FF
     - +63.1 ps, +13.8 ps
     - +59.7 ps, +11.7 ps
   * - own tree, clock pin to flops and memories, SS
     - 163.9 to 165.5 ps
     - 155.7 to 156.7 ps
   * - clock slew at TT, worst pin
     - 31.8 ps
     - 28.0 ps
   * - IR drop, VDD and VSS
     - 0.54%, 0.63%
     - 0.54%, 0.63%
   * - power at TT, workload
     - 110.2 mW
     - 110.4 mW
   * - wirelength
     - 145,964 um
     - 147,837 um
   * - DRC and router markers
     - none
     - none

Top, with the flat figures over both levels in the four contexts. The
checks are ``make spare-checks`` on the released layout, in
``build/checks_spare/final``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top
     - release 1.1
     - spare base
   * - top cells, synthesized; routed; cell area
     - 16,716; 23,939; 3,812.2 um2
     - 16,751; 25,601; 3,941.8 um2
   * - spare cells
     - none
     - 480 in 40 groups, 57.15 um2
   * - utilization of the rows
     - 26.2%
     - 27.0%
   * - setup at SS, outputs from the port edge
     - +6.8 ps (``reg_ack``)
     - +4.0 ps (``reg_rdata[27]``)
   * - hold at FF
     - +8.6 ps
     - +16.7 ps (``s_feat_tdata[2]``)
   * - flat setup at SS, flat hold at FF, both modes
     - +14.5 ps, +6.0 ps
     - +4.1 ps, +14.8 ps
   * - worst cluster port, setup and hold, four contexts
     - +264.6 ps, +36.4 ps
     - +272.0 ps (NW), +39.8 ps (NE)
   * - latest clock pin at SS (insertion)
     - 387.2 ps
     - 381.1 ps
   * - cluster clock pins at SS
     - 216.8 to 222.8 ps
     - 207.9 to 224.4 ps
   * - skew at SS, with and without the registers clocked apart
     - 88.8 ps, 84.0 ps
     - 96.1 ps, 96.1 ps
   * - register port, latest register clock and clock pin to output pin, SS
     - 262.1 ps, 143.7 ps
     - 268.4 ps, 147.7 ps
   * - port skew at SS in sign-off
     -
     - 48.7 ps (limit 50 ps)
   * - clock slew at TT, worst pin
     - 55.6 ps
     - 33.3 ps
   * - IR drop, VDD and VSS
     - 1.47%, 1.68%
     - 1.48%, 1.68%
   * - power at TT, workload, block
     - 482.4 mW
     - 483.3 mW
   * - wirelength
     - 350,570 um
     - 346,722 um
   * - DRC and router markers
     - none
     - none

The spare base's setup on the register port's outputs is 4.0 ps, the
least of any release at 1.0 GHz. The top's sign-off counts each cluster at
the 110.4 mW of the cluster's own run.

Runs that decided the base
--------------------------

Cluster. The first layout passed sign-off on its own. The spare gates and
each group's tie net carry dont_touch, because without it repair gave every
spare flop input its own tie cell (92 ties instead of 23 in the cluster).

Top, first layout. The register port's six groups stood on slices along
the long side of its region, three of them in the spine and one in the
south trunk channel. The base met sign-off on both levels (setup +1.3 ps on
``reg_rdata[27]``, hold +20.0 ps), but every ECO on it left the spare gates
far from the read decodes or on long wires (the attempts below).

Top, second layout. The register port's groups are placed at the k-means
centres of the region's cells (8 groups, with 26 spread). Setup was +4.1 ps
on ``reg_rdata[27]`` and hold +19.9 ps at FF. The ECO on this base met
every path, but sign-off failed its max slew (see below), because no spare
buffer stood within 55 um of the status registers, which sit in the
channels between the store memories.

Top, third layout. Two-row groups and two status groups in the channels
gave setup -3.2 ps, lost the tap for ``word == 5``, and the status groups
landed 28 um and 70 um from their registers. It was dropped.

Top, fourth layout. The second layout's groups, and for each of the four
status registers a group of a ``TIELOx1``, a ``BUFx4f`` and an ``INVx1``,
44 groups and 492 cells in all. The status groups took the nearest free row
segments, 0.6 to 54 um from their registers. Setup was +0.1 ps on
``reg_rdata[27]`` and hold +19.5 ps at FF, and the ECO on it met every path
(+24.4 ps on the worst new one) and slew. Its clock check failed the
register port's clock-to-pin row at SS (152.5 ps at ``reg_rdata[27]``
against 150 ps), and sign-off's port skew missed its limit by 1.9 ps. It
was dropped, and the second layout was made again as the released base
(``build/tree_scorer_spare``, 23:04): setup +4.1 ps and hold +19.9 ps in
the final timing, 480 spares in 40 groups.

The ECO
-------

Gates are spare gates chosen for the change that synthesis maps onto the
spare kinds. Setup is the worst at SS in the layout tool's final timing
after the change.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - attempt
     - what changed
     - result and why it was dropped
   * - first base, 1
     - taps on the registers' own outputs, the change joined at the read
       data registers' D pins, gates at the taps' centre, 55 gates
     - -212.4 ps (``read_word_q[6]`` to ``rdata_q[13]``); x1 gates on wires
       of about 100 um and loaded flop outputs (QN 218 ps, slew 333 ps), and
       8 of 41 taps on nets above M4, so routed up to M7
   * - first base, 2
     - each gate at the mean of its nets' ends
     - -523.5 ps; gates spread over a dozen groups
   * - first base, 3
     - gates driving the D pins beside the registers
     - -215.7 ps
   * - first base, 4
     - taps found by value over random patterns, joins inside the
       next-state cone, 26 gates
     - -626.8 ps; bit 13's cone had no single-load net in M1 to M4, so the
       join took an M5 net and the change was routed to M5, and the spares
       stood far from the decodes
   * - second base, 1
     - taps by value
     - -488.3 ps; ``model_format_q``'s own output carried 42.9 fF to a far
       buffer
   * - second base, 2
     - long nets buffered from spare buffers
     - -415.9 and -463.4 ps
   * - second base, 3
     - status taps with a care set (equal to the bit whenever ``STATUS`` is
       read)
     - -446.1 ps; the multiplexer's nets arrive at about 900 ps
   * - second base, 4
     - taps ranked by the base's arrival plus 2 ps/um
     - -269.4 ps
   * - second base, 5
     - gates placed by the joins of the outputs they reach
     - -31.8 ps; the ``rst_n`` tap on its QN, and the flag's QN carried
       43 fF through the scan link
   * - second base, 6
     - the scan link through a spare buffer
     - -10.8 ps
   * - second base, 7
     - gates nearest the outputs choose first
     - -34.9 ps; the load on ``rst_n``'s QN broke ``rst_n`` to ``valid_q``
   * - second base, 8
     - register outputs cost 150 ps more in the ranking, changed nets routed
       up to M4
     - +4.1 ps (the base's own ``reg_rdata[27]``), new paths +9.9 to
       +17.4 ps; sign-off failed max slew at SS on 9 pins, the new
       register's SI at 570.4 ps (limit 320 ps) and ``model_format_q``'s QN
       tap at 372 ps
   * - fourth base
     - scan links relayed by a second spare buffer past 100 um, the scan
       enable from the nearest flop, a spare already used in a group costs
       5 um more, a buffer and an inverter beside each status register
     - +0.1 ps (the base's own ``reg_rdata[27]``), new paths +24.4 ps and
       more, no slew over the limit; the base failed the clock budget's
       register port row and sign-off's port skew
   * - second base again
     - the status bit read from a multiplexer net
     - -163.3 ps (``signoff/pending``)
   * - second base again, kept
     - as on the fourth base, without its status spares; the tap ranking
       takes a register's own output where it reaches
     - -4.5 ps (sign-off -3.9 ps) on ``model_format_q`` to ``rdata_q[13]``,
       and max slew 420.3 ps at SS on the tap wire; both open in
       ``signoff/pending``

On the second base every tap and join was on a net routed in M1 to M4, so
the change was routed up to M4 and its GDS differed from the base's on V1,
M2, V2, M3, V3 and M4 alone. Sign-off's electrical check on that ECO read::

    FAIL  electrical   7 of 13 items passed, 73 s
            fail slew/func/SS: 9 pins over; worst spare_register_port_28_flop0/SI 0.5704 ns (at most 0.32), _26131_/B3 0.4925 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst spare_register_port_28_flop0/SI 0.4224 ns (at most 0.32), spare_register_port_28_flop0/SE 0.3904 ns (at most 0.32)

The first routing of the change on the fourth base stopped with markers
left. The route stage now calls the router up to twice more on markers, and
on the kept base its first call closed with no marker (``route.log``:
2,470 um, M2 75 um, M3 1,676 um, M4 718 um, 1,688 vias).

Release 1.4.1: the change closed on the released base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4.1 keeps the released base as it stands (its DEFs, sign-off and
figures) and makes the change again. Sign-off's path at SS on release 1.4
(``timing/func/SS/setup.rpt`` of its ECO run), stage by stage:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - stage
     - ps
     - note
   * - launch clock after capture clock, less the common path
     - 54.9
     - 306.7 against 229.6 ps, 22.2 ps of pessimism removed
   * - ``model_format_q`` QN
     - 190.7
     - 23.9 fF: its two base buffers and 122 um of tap wire
   * - tap wire and the first spare ``NAND2x1``
     - 131.2
     - 420 ps of slew at the gate's input
   * - five more spare gates (INV, NAND2, three NOR2)
     - 280.3
     - the area mapping put this input at the far end
   * - the join, the base's ``AO32x1`` and inverter
     - 85.9
     -
   * - the base's four buffers to the D pin
     - 199.5
     - the read multiplexer's wire back to the register slice
   * - setup time and uncertainty
     - 61.5
     -
   * - slack
     - -3.9
     -

The flop's x1 output drove the whole tap wire, which cost about 230 ps in
the first two stages and alone gave the slew rows. ``model_format_q``
stands in the 7.7 um channel between store memories 1 and 2, which M1 to M4
wiring leaves only at its ends (64 um north, 102 um south, where the join
is), and no spare stands in the channel. Mapping by arrival gains on the
gate count, for setup alone. Taking the load off the QN net gains on the
first two stages and is the only fix of the slew rows. The flat setup row
is the same path. Reading the base buffer's output instead of the QN net
needs a branch, since both buffered copies of the QN net (``net3664`` and
``net4532``) run on M5 to M7.

Both fixes went into each run, and the last added what its predecessor's
worst path showed. Setup is the layout tool's final timing at SS on
sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - run
     - what changed
     - result and why it was dropped
   * - 1.4.1, 1
     - mapping by arrival (``change.sdc``), and a register's own output
       over 75 um buffered by the nearest free buffer within 75 um
     - -161.7 ps; the buffer (``spare_logic_12_buf0``, 66.7 um by
       distance) stands west of store memory 0, the wire left the channel
       northward, 31.6 fF on QN and 595 ps of slew
   * - 1.4.1, 2
     - mapping by arrival, and a register's output over 75 um from the
       taps' centre a last resort (``--register-reach 75``)
     - -135.3 ps; the tap moved to the read multiplexer net ``_07035_``
       beside the join, which carries the ``STATUS`` select and arrives at
       834 ps
   * - 1.4.1, 3
     - the tap as a branch off ``net3664`` at ``_18516_/A2``
     - -22.2 ps from ``read_word_q[5]``: the old next state's ``OA332x1``
       now drove 32 um down to the spare groups and back up to the join
   * - 1.4.1, 4, kept
     - bit 13's term qualified by the read acknowledge and the port's
       reset, joining at ``_07055_`` past the multiplexer's ``AO32x1`` and
       inverter, beside the spare groups
     - +4.1 ps (the base's ``reg_rdata[27]``), new paths +48.3 ps and more,
       no slew over the limit; sign-off passes

Two trials on the base routed a branch off ``net3664`` without the route
stage's holding. Left with its wiring and M7 as the top layer, the router
laid the branch on M5 to M7 and moved the net's M3 wire. Held to M2 to M4
by ``set_net_routing``, it routed the whole net again in M2 to M4 and
dropped its M5 to M7 wiring. Both change held masks. The route stage now
keeps a branch net's wiring as fixed shapes of its own and leaves only the
starting pin and the new pins on it for the session; the router then laid
a branch of 25 um of M3. Markers on M1 between the net's shapes and one of
its cut pins are excused inside that pin's cell, and every other marker
stops the stage. A route with one tie net held by mistake
(``spare_logic_20_low`` left out of the changed nets) stopped on ten
markers not of the cut pins, with the four of the cut pins excused. The
final stage checks the spliced wiring whole with the router's own rule
check: 0 markers on the kept change, and 3,197 on a copy whose branch had
one M3 segment moved by 0.144 um, which stopped the stage.

The kept change (``build/tree_scorer_write_dropped``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - figure
     - release 1.4.1
   * - taps, branches and joins
     - 19 (``read_ack`` and ``port_reset_n`` new), 1 (``net3664`` from
       ``_18516_/A2``), 2 (``_07049_`` for bit 12 as before, ``_07055_``
       at pin A of ``rebuffer4000`` for bit 13, an OR)
   * - mapped change
     - 31 gates (``change.log``); ``model_format`` now enters seven gates
       ahead of the join, since at 544.4 ps it is no longer the latest
       input, and the qualifiers and ``step_bound`` enter last
   * - spares used
     - 42 of 480 in 18 groups: 13 ``NAND2x1``, 7 ``NOR2x1``, 10 ``INVx1``,
       1 ``OAI22x1``, 10 ``BUFx4f`` (6 on long nets, 4 on the scan links),
       1 ``SDFHx1``
   * - spares left at the top
     - 398 of 440 besides the 40 tie cells: 67 ``NAND2x1``, 73
       ``NOR2x1``, 70 ``INVx1``, 40 ``AOI22x1``, 39 ``OAI22x1``, 40
       ``XNOR2x1``, 30 ``BUFx4f``, 39 ``SDFHx1`` (by group in doc/integration.rst)
   * - new register and scan chain
     - ``spare_register_port_28_flop0``, ahead of
       ``u_model_store.code_q[1][36]`` on ``scan_in[19]``, 1,381 flops
   * - new and changed nets
     - 42 and 82, and the branch; nets routed again at sign-off 83
   * - routed wire
     - 2,796 um (M2 85, M3 1,761, M4 949 um), 1,806 vias
   * - layers that differ from the base's GDS
     - V1, M2, V2, M3, V3 and M4 (``masks.txt``); M1 and V4 to M9 none

Before and after on the path and the slew pins, at SS:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.4
     - release 1.4.1
   * - ``model_format_q`` to ``rdata_q[13]``, final timing
     - -4.5 ps
     - +89.1 ps
   * - sign-off's worst setup of the top
     - -3.9 ps (this path)
     - +4.0 ps (the base's ``reg_rdata[27]``)
   * - load on ``model_format_q`` QN
     - 23.9 fF
     - 1.3 fF, the base's
   * - slew at QN, ``load_slew4536/A`` and ``rebuffer3664/A``
     - 389.2 to 389.3 ps
     - 38.8 ps
   * - slew at the change's first input from ``model_format_q``
     - 420.3 ps (``spare_collector_34_nand21/A``)
     - 200.8 ps (``spare_logic_20_nand20/B``, on the branch)
   * - slew at ``rebuffer3664/Y``
     - 114.0 ps (the base's)
     - 178.1 ps
   * - flat setup at SS
     - -4.5 ps
     - +4.1 ps

On release 1.4.1 the path runs from QN (88.4 ps) through ``rebuffer3664``
(77.8 ps) and 34.5 ps of branch wire to seven spare gates (389.0 ps with
their wires) and the base's four buffers (203.7 ps).

The new paths, worst pair into each register, from the final timing's
``final_func_SS_new_paths.rpt`` and ``final_func_FF_new_paths.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - capture register
     - setup at SS
     - hold at FF
   * - ``rdata_q[13]``
     - +55.5 ps from ``read_word_q[5]``
     - +257.5 ps from ``u_reset_sync_port.sync_q``
   * - ``rdata_q[12]``
     - +48.3 ps from ``read_word_q[5]``
     - +211.3 ps from ``read_pending_q``
   * - ``spare_register_port_28_flop0``
     - +141.6 ps from ``word_q[2]``
     - +101.5 ps from itself
   * - ``u_model_store.code_q[1][36]``, the scan link out
     - +582.5 ps
     - +148.5 ps

Sign-off's frozen figures for release 1.4.1: 0 cells added, removed, moved
and resized, 83 nets routed again against a bound of 120, and 15 of 15
frozen items (M5 to M9, V4 to V8, ports, pins and outline unchanged).

.. image:: write_dropped_area.png
   :width: 420

The picture (``make write-dropped-picture``) shows the kept change's 42
spares in red, most in the row under the store memories at about
y = 46 um, between the join and the decodes.

Release 1.4's change
~~~~~~~~~~~~~~~~~~~~

Release 1.4's run of the stages (commit ``ce3162a``, whose build files
release 1.4.1 replaces) found 17 taps and the two joins, ``_07049_`` at pin
B of ``_18531_`` for ``rdata_q[12]`` and ``_07051_`` at pin A1 of
``_18535_`` for ``rdata_q[13]``, both routed up to M3 and taking an AND with
the inverse. Synthesis mapped the change for area to 28 gates. From its
plan, spare list and GDS comparison:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - figure
     - final ECO
   * - spares used
     - 37 of 480 in 16 groups: 8 ``NAND2x1``, 10 ``NOR2x1``, 9 ``INVx1``,
       1 ``AOI22x1``, 8 ``BUFx4f``, 1 ``SDFHx1``
   * - buffers
     - 4 on long nets (the ``read_pending_q`` and ``wdata_q[12]`` taps, the
       flag's QN and one change net), and 2 on each scan link; none on the
       ``model_format_q`` tap
   * - where
     - register port groups 27, 28 and 29 (14 spares) and 31 (1), spread
       groups 5, 6, 7, 9, 10, 12, 13, 20, 21 and 22 (18), collector groups
       34 and 35 (4)
   * - new register
     - ``spare_register_port_28_flop0`` at (129.06, 45.63) um
   * - scan chain
     - ``scan_in[19]``, ahead of ``u_model_store.code_q[1][36]``, 176.8 um
       away; 1,380 flops before the change and 1,381 after
   * - new and changed nets
     - 37 and 74, none with base wiring above M4
   * - layers that differ from the base's GDS
     - V1, M2, V2, M3, V3 and M4 (``masks.txt``); M1 and V4 to M9 none

The new paths, timed by the layout tool at SS on the final DEF with
sign-off's extraction, worst path to each pin:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - endpoint
     - setup at SS
     - worst path
   * - ``u_register_slice.rdata_q[13]`` D
     - -4.5 ps
     - ``model_format_q`` QN, 23.9 fF, straight into six spare gates
   * - ``u_register_slice.rdata_q[12]`` D
     - +116.3 ps
     - ``read_word_q[5]`` through the base's decode, two spare gates and
       the join
   * - ``spare_register_port_28_flop0`` D
     - +251.9 ps
     - ``word_q[3]`` through six spare gates
   * - ``spare_register_port_28_flop0`` SI
     - +519.8 ps
     - through two spare buffers
   * - ``u_model_store.code_q[1][36]`` SI
     - +587.1 ps
     - from the new register through two spare buffers

The final timing's electrical report at SS::

    spare_collector_34_nand21/A           320.00  420.34 -100.34 (VIOLATED)
    load_slew4536/A                       320.00  389.29  -69.29 (VIOLATED)
    rebuffer3664/A                        320.00  389.27  -69.27 (VIOLATED)
    u_register_port.model_format_q$_SDFF_PP0_/QN  320.00  389.24  -69.24 (VIOLATED)

The status registers stand between the store memories, about 84 um from
the read multiplexer's last stage. The tap net spans at least 122.6 um, and
the nearest free spare buffer, ``spare_collector_36_buf0``, is 67.6 um from
``model_format_q``, beyond half that span (about 61 um), so the tap is not
buffered. The hold of the new paths at FF was not reported path by path,
and sign-off's worst hold at FF over the whole top after the ECO was
+16.9 ps, on ``s_feat_tdata[2]``.

The frozen figures of release 1.4's ECO sign-off
(``signoff run signoff/tree_scorer_write_dropped.toml``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - goal
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 0, 0, 0
     - 0 each
   * - ``cells_resized``
     - 0
     -
   * - ``nets_rerouted``
     - 74
     - 120 at most
   * - frozen layers M5 to M9, V4 to V8, ports, pins and outline
     - 0 changes
     - 15 of 15 items


Project checks
--------------

``make spare-checks`` on the released base: flat timing 24 of 24, clock 52
of 52 and layout 11 of 11 (``build/checks_spare/final``). ``make
write-dropped-checks`` on release 1.4.1's change: flat timing 24 of 24,
clock 223 of 223 with the change's 57 register pairs at each corner (the two
scan links of the new register among them), layout 11 of 11
(``build/checks_spare/write_dropped``)::

    PASS flat setup func SS: worst 4.1 ps, total 0.0 ps, clocks propagated
    PASS flat hold func FF: worst 14.8 ps, total 0.0 ps, clocks propagated
    PASS FF pair u_reset_sync_port.sync_q$_DFF_PN0_ to u_register_slice.rdata_q[13]$_SDFF_PP0_: -13.2 ps, launch 199.4, capture 186.2 (at most 100)

On the same change the floorplan and scan check passed 49 of 49, with
chain 19 at 1,381 flops and 42 of 480 spares used, and the scan shift
simulation and the reset simulations of the patched RTL, its synthesized
netlist and the routed netlist passed. Sign-off's ``gatesim`` runs the
patched testbench on the ECO'd top's final netlist (24 of 24). The RTL
patch did not change, so its bench, coverage and mutant results stand, and
sign-off ran them again (``bench``, ``coverage`` and ``mutants`` passed).

Release 1.4's change failed flat setup by 4.5 ps on the
``model_format_q`` path, and its ``pairs.txt`` gained the two scan link
pairs after its clock check had run.

Sign-off excerpts
-----------------

Cluster, ``signoff run signoff/score_cluster_spare.toml``
(``build/signoff_cluster_spare.log``)::

    PASS  slack        36 of 36 items passed, 38 s
    PASS  power        3 of 3 items passed, 163 s
    PASS  ir           2 of 2 items passed, 178 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    figures: bench_tree_cycles=50.32 synth_cells=10583 die_area_um2=10507 core_area_um2=10064 cell_area_um2=2051.2 wire_length_um=1.4784e+05 power_mw=110.39 period_ns=1 setup_slack_ns=0.059707 hold_slack_ns=0.011738 timed_endpoints=12276 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS score_cluster_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Spare base top, ``signoff run signoff/tree_scorer_spare.toml``
(``build/signoff_top_spare.log``)::

    PASS  slack        42 of 42 items passed, 79 s
    PASS  power        3 of 3 items passed, 185 s
            note: each score_cluster counts with the 110.4 mW of its own run
    PASS  clocks       10 of 10 items passed, 195 s
    PASS  ir           2 of 2 items passed, 329 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_tree_cycles=50.32 synth_cells=16751 die_area_um2=82775 core_area_um2=55566 cell_area_um2=3941.8 wire_length_um=3.4672e+05 power_mw=483.34 period_ns=1 setup_slack_ns=0.003998 hold_slack_ns=0.016742 timed_endpoints=24580 exceptions=6 excepted_endpoints=48 max_delays_ns=1
    SIGNOFF PASS tree_scorer_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its report (``build/signoff/tree_scorer_spare/report.json``) gives drops of
1.48% on VDD at ``u_cluster_se`` and 1.68% on VSS at ``u_cluster_ne``, and
a port skew at SS of 48.7 ps on ``u_score_slice.sent``, with none of the 394
port registers over.

Top after release 1.4.1's ECO, ``signoff run
signoff/tree_scorer_write_dropped.toml`` in the release run
(runs/release.rst)::

    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        42 of 42 items passed, 80 s
    PASS  frozen       15 of 15 items passed, 108 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_tree_cycles=50.32 synth_cells=16740 die_area_um2=82775 core_area_um2=55566 cell_area_um2=3941.8 wire_length_um=3.4936e+05 power_mw=483.35 period_ns=1 setup_slack_ns=0.003997 hold_slack_ns=0.016869 timed_endpoints=24584 exceptions=6 excepted_endpoints=48 max_delays_ns=1
    SIGNOFF PASS tree_scorer_write_dropped: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.4's ECO read, on the same configuration::

    OPEN  electrical   11 of 13 items passed, 74 s
            fail slew/func/SS: 4 pins over; worst spare_collector_34_nand21/A 0.4199 ns (at most 0.32), load_slew4536/A 0.3888 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed, 80 s
            fail setup/func/SS: -0.003888 ns (at least 0), u_register_port.model_format_q$_SDFF_PP0_/QN to u_register_slice.rdata_q[13]$_SDFF_PP0_/D; 1 of 12162 endpoints miss, by 0.003888 ns in all

Both tops pass ``levels`` against the cluster's run. Release 1.4.1's
change adds 2,633 um of wire to the base's 346,722 um, the drops are those
of the base, and the block's power rises by 0.01 mW.

Failed, not checked, and weak
-----------------------------

- Release 1.4's ECO failed sign-off on setup (-3.9 ps) and max slew at SS,
  and the project's flat setup (-4.5 ps), all on the ``model_format_q``
  tap. Release 1.4.1 replaced that change, and the three rows left
  ``signoff/pending``.
- The setup at SS is +4.0 ps in sign-off on the base's own
  ``reg_rdata[27]``, so a change of the layout can break it. The fourth
  base, with four status groups more, came to +0.1 ps and missed the clock budget's
  register port row.
- The skew at SS is 96.1 ps against 100 ps, and sign-off's port skew
  48.7 ps against 50 ps.
- The taps are chosen by their values over 16,384 random patterns through
  the base's netlist, and the four status taps only equal their registers
  while ``STATUS`` is read. The join of bit 13 and its two qualifiers are
  found the same way. Sign-off's equivalence check is the proof.
- The branch raises the slew at ``rebuffer3664``'s output from 114.0 to
  178.1 ps and slows the base's own paths through that net by 26 to 34 ps
  at SS (into ``rdata_q[10]`` from +383.0 to +348.7 ps, into
  ``model_format_q`` from +702.0 to +675.6 ps).
- The route stage excuses the markers between a branch net's own shapes
  and the pins cut off it inside those pins' cells. Sign-off's routing,
  DRC and LVS checks of the result passed, and they are the check of the
  joined wiring.
- The method needs a base whose read multiplexer cone has a single-load
  join net in M1 to M4. On the first base bit 13 had none.
- The new register's clock comes 37 ps after the read data registers' at
  SS, which the setup of its paths into them pays for.
- Releases 1.0 to 1.3 are still repaired and timed in the layout tool's
  extraction, whose clock pins come 13 to 53 ps earlier than sign-off's.
