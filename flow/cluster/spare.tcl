# spare base: the release's settings, with spare groups placed after global
# placement in proportion to the logic

# spare groups
# About 2% of the routed release cluster's 13,704 logic cells, at 12 cells a
# group. Gates are the x1 sizes, since the flow bars the xp cells.
set spare_groups 23
set spare_bins 5
set spare_regions {}
set spare_gates {nand2 NAND2x1 nand2 NAND2x1 nor2 NOR2x1 nor2 NOR2x1 inv INVx1 inv INVx1 aoi22 AOI22x1 oai22 OAI22x1 xnor2 XNOR2x1 buf BUFx4f}
set spare_flop SDFHx1_ASAP7_75t_R
