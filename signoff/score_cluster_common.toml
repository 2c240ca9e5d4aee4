# the modes and port budgets that the cluster and its compact derivative
# share at 1.0 GHz

[[mode]]
name = "func"
sdc = ["constraints/score_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/score_cluster/shift.sdc"]

# top-side shares of the cluster ports after the one revision
# (constraints/score_cluster/budgets.tcl), the same in both modes
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.50]

[[timing.port]]
name = "bc_*"
input_ns = [0.0, 0.52]

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.51]

[[timing.port]]
name = "st_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "fw_*"
input_ns = [0.0, 0.54]

[[timing.port]]
name = "sc_ready"
input_ns = [0.0, 0.50]

[[timing.port]]
name = "sc_*"
output_ns = [0.0, 0.54]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.57]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.59]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
