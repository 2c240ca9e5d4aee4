# release 1.5: the release's settings, with the memories' clock gates in the
# place of their clock buffers and SLVT in the clock tree

# fill: SLVT cells need fillers of their own implant too
set cluster_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# clock tree
# A memory clock pin loads 25 fF, on which the wrapper's x1 gate gave 390 ps
# of slew and pulled the whole tree 120 ps later to balance it. The strongest
# gate loads the tree with 28 clock pins of 5.7 fF, which left the cluster's
# registers 22 ps later than in the spare base and the flat skew at 108.9 ps,
# so the tree takes SLVT buffers, as the speed grade's does.
set memory_clock_gate ICGx8DC_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# routed repair
# The test enable now also reaches the 28 gates at the macro edges, and
# sign-off read 353 ps of slew on it against 320 ps.
set test_enable_repair 1
