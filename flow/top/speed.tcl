# fill: SLVT cells need fillers of their own implant too
set top_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# clock trunk and taps
# SLVT buffers take about a fifth off each stage at SS. Every register moves
# earlier with the trunk, which the outputs timed from the port edge need,
# and OCV on the shorter tree costs less skew.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set cluster_tap_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set pad_buffer BUFx2_ASAP7_75t_SL

# group leads on the clusters' registers, in ps
# The SLVT trees bring the clusters' registers 55 ps earlier than in the
# release and the core 50 ps, but the neighbours of the register port's
# outputs no earlier. At the release's lead those outputs stood 98 ps of
# skew at SS from a stall counter behind reg_rdata, with sign-off setup
# 47 ps to spare on reg_ack, so they take a shorter lead.
set port_out_lead 100.0
