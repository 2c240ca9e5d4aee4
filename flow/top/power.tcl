# release 1.5: the release's settings, the star to the clusters split in two,
# and routed repair against the extraction that sign-off reads

# fill: SLVT cells need fillers of their own implant too
set top_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# clock
set cluster_taps 2

# The store's clock pin loads 25 fF, which the wrapper's x1 gate drives with
# hundreds of ps of slew, so each store gate takes the strongest size.
set store_clock_gate ICGx8DC_ASAP7_75t_SL

# routed repair, against sign-off's extraction of the routed DEF
set eco_setup_margin 20
set eco_hold_margin 20
