include = "signoff/tree_scorer.limits.toml"
design = "designs/tree_scorer.json"
patience = 2

[files]
synth = "build/tree_scorer/synth.v"
def = "build/tree_scorer/final.def"
gds = "build/tree_scorer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tree_scorer/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tree_scorer/shift.sdc"]

[[macro]]
name = "score_cluster"
lef = "build/score_cluster/views/score_cluster.lef"
gds = "build/score_cluster/final.gds"
lib = { slow = "build/score_cluster/views/score_cluster_SS.lib", typical = "build/score_cluster/views/score_cluster_TT.lib", fast = "build/score_cluster/views/score_cluster_FF.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the outside reset is asserted asynchronously and released through the two-flop reset synchronizer"

# in functional mode the chains carry no data, and their ports keep 100 ps outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "s_model_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_feat_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "m_score_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
