# release 1.5: the release's settings, the star to the clusters split in two,
# and routed repair against the extraction that sign-off reads

# fill: SLVT cells need fillers of their own implant too
set top_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# clock
set cluster_taps 2

# The store's clock pin loads 25 fF, which the wrapper's x1 gate drives with
# hundreds of ps of slew, so each store gate takes the strongest size.
set store_clock_gate ICGx8DC_ASAP7_75t_SL

# A store pair whose gates joined a long net of the register tree (101 um
# from a BUFx8 to five loads) saw 88 ps of clock slew at SS against 60 ps,
# so each pair's gates share a buffer, as in release 1.6.
set store_pair_buffer BUFx8_ASAP7_75t_SL

# routed repair, against sign-off's extraction of the routed DEF
set eco_setup_margin 20
set eco_hold_margin 20

# group leads on the clusters' registers, in ps
# The SLVT tree brings the clusters' registers 13 ps earlier than in the spare
# base, and at the release's leads the south inputs lost their pads and stood
# 63 ps ahead of the mean port register at SS, against sign-off's 50 ps. Each
# lead is the release's less those 13 ps, so that every group keeps the
# spare base's place.
set core_lead 47.0
set feed_lead 82.0
set spine_lead 32.0
set port_in_lead 82.0
set port_out_lead 122.0
