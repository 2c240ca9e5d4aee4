include = ["signoff/score_cluster_speed.limits.toml", "signoff/score_cluster_shared.toml"]
design = "designs/score_cluster_speed.json"

# the 1.1 GHz speed grade: the release's cluster RTL in the release outline,
# verified by the bench of release 1.1
[files]
synth = "build/score_cluster_speed/synth.v"
def = "build/score_cluster_speed/final.def"
gds = "build/score_cluster_speed/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/score_cluster/func_speed.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/score_cluster/shift.sdc"]

# In func the top-side shares of constraints/score_cluster/budgets.tcl are
# scaled to the period, so they are bound here as percentages of it. Shift
# reads the same file unscaled against its 10 ns clock, which leaves the
# release's bounds in ns.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_pct = [0, 52]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_pct = [0, 51]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_pct = [0, 55]

[[timing.port]]
name = "fw_*"
modes = ["func"]
input_pct = [0, 54]

[[timing.port]]
name = "sc_ready"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "sc_*"
modes = ["func"]
output_pct = [0, 54]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 57]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 59]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "bc_*"
modes = ["shift"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 0.51]

[[timing.port]]
name = "st_*"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "fw_*"
modes = ["shift"]
input_ns = [0.0, 0.54]

[[timing.port]]
name = "sc_ready"
modes = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "sc_*"
modes = ["shift"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 0.57]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 54]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
