# the speed grade's modes and registers clocked apart, in place of
# signoff/tree_scorer_common.toml

[[mode]]
name = "func"
sdc = ["constraints/tree_scorer/func_speed.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tree_scorer/shift.sdc"]

# At 909 ps the register port's outputs are due 379 ps after the core_clk
# edge at the pin, and its output registers and the synchronizer that gates
# reg_ack are clocked about 75 ps ahead of the other registers. The stream
# outputs meet their due times from the common tree.
[[timing.offset]]
name = ["u_register_slice.ack_q*", "u_register_slice.rdata_q*", "u_reset_sync_reg_ack.sync_q*"]
reason = "register port outputs timed from the core_clk edge at the pin, which at 909 ps leaves 379 ps for clock arrival, clock to output and the wire"
