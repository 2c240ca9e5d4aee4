# spare base: the release's settings, with spare groups placed after global
# placement, the star to the clusters split in two, and routed repair against
# the extraction that sign-off reads

# spare groups
# About 2% of the routed release 1.1 top's 23,939 logic cells, at 12 cells a
# group, plus groups where control changes land.
set spare_groups 26
set spare_bins 6
set spare_regions {
  {register_port {u_register_port.* u_register_slice.*} 8}
  {collector {u_score_collector.*} 3}
  {sequencer {u_tree_sequencer.*} 3}
}
set spare_gates {nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 inv INVx1 inv INVx1 aoi22 AOI22x1 oai22 OAI22x1 xnor2 XNOR2x1 buf BUFx4f}
set spare_flop SDFHx1_ASAP7_75t_R
# A spare flop at the register port may later feed the read data registers,
# which are clocked early. It hangs from the leaves of the status registers,
# the read data registers' own feed, so that the new pair keeps their skew.
set spare_feed_pattern spare_register_port_*_flop*

# clock
# Sign-off's extraction puts the release's cluster pins 22 to 35 ps later at
# SS than the layout tool's, since it gives the star's wide wires a plain
# wire's resistance. A tap for each column halves the load on each star net.
set cluster_taps 2

# routed repair, against sign-off's extraction of the routed DEF
set eco_setup_margin 20
set eco_hold_margin 20
