# what the cluster and its compact derivative share: modes, memories, scan,
# the port budgets of the one revision and the unread input

[[mode]]
name = "func"
sdc = ["constraints/score_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/score_cluster/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# the model store stands in the rest of the design, around the cluster in the testbench
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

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

[[allow]]
what = "unread_input"
names = ["ctl_trees[6]"]
reason = "trees run from 1 to 64, and the last tree index is the low six bits of ctl_trees - 1, which bit 6 cannot change"
