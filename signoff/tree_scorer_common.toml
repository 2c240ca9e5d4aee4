# the modes of the 1.0 GHz tops (release 1.0, its ECO and the compact
# derivative) and their registers clocked apart, which the clock check of
# flow/check.mk reads

[[mode]]
name = "func"
sdc = ["constraints/tree_scorer/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tree_scorer/shift.sdc"]

# The register port's output registers and the synchronizer that gates
# reg_ack are clocked about 75 ps ahead of the other registers, so that
# reg_ack and reg_rdata meet 550 ps counted from the core_clk edge at the pin.
[[timing.offset]]
name = ["u_register_slice.ack_q*", "u_register_slice.rdata_q*", "u_reset_sync_reg_ack.sync_q*"]
reason = "register port outputs timed from the core_clk edge at the pin, which leaves 420 ps for clock arrival, clock to output and the wire"
