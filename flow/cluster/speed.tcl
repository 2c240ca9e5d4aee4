# fill: SLVT cells need fillers of their own implant too
set cluster_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# clock tree
# SLVT buffers take about a fifth off each stage at SS, and every register of
# both levels moves earlier with them, which the outputs timed from the port
# edge need. OCV on the shorter tree costs less skew too.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
