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

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of whole words, and the interface manual has bits 1:0 ignored"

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

# bumps on M9: each rail on a 43.2 um grid of 16 um pads, the rails staggered by half a grid (flow/top/bumps.py)
[power]
sources.VDD = [
  ["M9", 15.880, 4.000], ["M9", 15.880, 10.000], ["M9", 15.880, 16.000],
  ["M9", 15.880, 47.200], ["M9", 15.880, 53.200], ["M9", 15.880, 59.200],
  ["M9", 15.880, 90.400], ["M9", 15.880, 96.400], ["M9", 15.880, 102.400],
  ["M9", 15.880, 133.600], ["M9", 15.880, 139.600], ["M9", 15.880, 145.600],
  ["M9", 15.880, 176.800], ["M9", 15.880, 182.800], ["M9", 15.880, 188.800],
  ["M9", 15.880, 220.000], ["M9", 15.880, 226.000], ["M9", 15.880, 232.000],
  ["M9", 59.080, 4.000], ["M9", 59.080, 10.000], ["M9", 59.080, 16.000],
  ["M9", 59.080, 47.200], ["M9", 59.080, 53.200], ["M9", 59.080, 59.200],
  ["M9", 59.080, 90.400], ["M9", 59.080, 96.400], ["M9", 59.080, 102.400],
  ["M9", 59.080, 133.600], ["M9", 59.080, 139.600], ["M9", 59.080, 145.600],
  ["M9", 59.080, 176.800], ["M9", 59.080, 182.800], ["M9", 59.080, 188.800],
  ["M9", 59.080, 220.000], ["M9", 59.080, 226.000], ["M9", 59.080, 232.000],
  ["M9", 102.280, 4.000], ["M9", 102.280, 10.000], ["M9", 102.280, 16.000],
  ["M9", 102.280, 47.200], ["M9", 102.280, 53.200], ["M9", 102.280, 59.200],
  ["M9", 102.280, 90.400], ["M9", 102.280, 96.400], ["M9", 102.280, 102.400],
  ["M9", 102.280, 133.600], ["M9", 102.280, 139.600], ["M9", 102.280, 145.600],
  ["M9", 102.280, 176.800], ["M9", 102.280, 182.800], ["M9", 102.280, 188.800],
  ["M9", 102.280, 220.000], ["M9", 102.280, 226.000], ["M9", 102.280, 232.000],
  ["M9", 145.480, 4.000], ["M9", 145.480, 10.000], ["M9", 145.480, 16.000],
  ["M9", 145.480, 47.200], ["M9", 145.480, 53.200], ["M9", 145.480, 59.200],
  ["M9", 145.480, 90.400], ["M9", 145.480, 96.400], ["M9", 145.480, 102.400],
  ["M9", 145.480, 133.600], ["M9", 145.480, 139.600], ["M9", 145.480, 145.600],
  ["M9", 145.480, 176.800], ["M9", 145.480, 182.800], ["M9", 145.480, 188.800],
  ["M9", 145.480, 220.000], ["M9", 145.480, 226.000], ["M9", 145.480, 232.000],
  ["M9", 188.680, 4.000], ["M9", 188.680, 10.000], ["M9", 188.680, 16.000],
  ["M9", 188.680, 47.200], ["M9", 188.680, 53.200], ["M9", 188.680, 59.200],
  ["M9", 188.680, 90.400], ["M9", 188.680, 96.400], ["M9", 188.680, 102.400],
  ["M9", 188.680, 133.600], ["M9", 188.680, 139.600], ["M9", 188.680, 145.600],
  ["M9", 188.680, 176.800], ["M9", 188.680, 182.800], ["M9", 188.680, 188.800],
  ["M9", 188.680, 220.000], ["M9", 188.680, 226.000], ["M9", 188.680, 232.000],
  ["M9", 231.880, 4.000], ["M9", 231.880, 10.000], ["M9", 231.880, 16.000],
  ["M9", 231.880, 47.200], ["M9", 231.880, 53.200], ["M9", 231.880, 59.200],
  ["M9", 231.880, 90.400], ["M9", 231.880, 96.400], ["M9", 231.880, 102.400],
  ["M9", 231.880, 133.600], ["M9", 231.880, 139.600], ["M9", 231.880, 145.600],
  ["M9", 231.880, 176.800], ["M9", 231.880, 182.800], ["M9", 231.880, 188.800],
  ["M9", 231.880, 220.000], ["M9", 231.880, 226.000], ["M9", 231.880, 232.000],
  ["M9", 275.080, 4.000], ["M9", 275.080, 10.000], ["M9", 275.080, 16.000],
  ["M9", 275.080, 47.200], ["M9", 275.080, 53.200], ["M9", 275.080, 59.200],
  ["M9", 275.080, 90.400], ["M9", 275.080, 96.400], ["M9", 275.080, 102.400],
  ["M9", 275.080, 133.600], ["M9", 275.080, 139.600], ["M9", 275.080, 145.600],
  ["M9", 275.080, 176.800], ["M9", 275.080, 182.800], ["M9", 275.080, 188.800],
  ["M9", 275.080, 220.000], ["M9", 275.080, 226.000], ["M9", 275.080, 232.000],
]
sources.VSS = [
  ["M9", 5.080, 25.600], ["M9", 5.080, 31.600], ["M9", 5.080, 37.600],
  ["M9", 5.080, 68.800], ["M9", 5.080, 74.800], ["M9", 5.080, 80.800],
  ["M9", 5.080, 112.000], ["M9", 5.080, 118.000], ["M9", 5.080, 124.000],
  ["M9", 5.080, 155.200], ["M9", 5.080, 161.200], ["M9", 5.080, 167.200],
  ["M9", 5.080, 198.400], ["M9", 5.080, 204.400], ["M9", 5.080, 210.400],
  ["M9", 5.080, 241.600], ["M9", 5.080, 247.600], ["M9", 5.080, 253.600],
  ["M9", 48.280, 25.600], ["M9", 48.280, 31.600], ["M9", 48.280, 37.600],
  ["M9", 48.280, 68.800], ["M9", 48.280, 74.800], ["M9", 48.280, 80.800],
  ["M9", 48.280, 112.000], ["M9", 48.280, 118.000], ["M9", 48.280, 124.000],
  ["M9", 48.280, 155.200], ["M9", 48.280, 161.200], ["M9", 48.280, 167.200],
  ["M9", 48.280, 198.400], ["M9", 48.280, 204.400], ["M9", 48.280, 210.400],
  ["M9", 48.280, 241.600], ["M9", 48.280, 247.600], ["M9", 48.280, 253.600],
  ["M9", 91.480, 25.600], ["M9", 91.480, 31.600], ["M9", 91.480, 37.600],
  ["M9", 91.480, 68.800], ["M9", 91.480, 74.800], ["M9", 91.480, 80.800],
  ["M9", 91.480, 112.000], ["M9", 91.480, 118.000], ["M9", 91.480, 124.000],
  ["M9", 91.480, 155.200], ["M9", 91.480, 161.200], ["M9", 91.480, 167.200],
  ["M9", 91.480, 198.400], ["M9", 91.480, 204.400], ["M9", 91.480, 210.400],
  ["M9", 91.480, 241.600], ["M9", 91.480, 247.600], ["M9", 91.480, 253.600],
  ["M9", 134.680, 25.600], ["M9", 134.680, 31.600], ["M9", 134.680, 37.600],
  ["M9", 134.680, 68.800], ["M9", 134.680, 74.800], ["M9", 134.680, 80.800],
  ["M9", 134.680, 112.000], ["M9", 134.680, 118.000], ["M9", 134.680, 124.000],
  ["M9", 134.680, 155.200], ["M9", 134.680, 161.200], ["M9", 134.680, 167.200],
  ["M9", 134.680, 198.400], ["M9", 134.680, 204.400], ["M9", 134.680, 210.400],
  ["M9", 134.680, 241.600], ["M9", 134.680, 247.600], ["M9", 134.680, 253.600],
  ["M9", 177.880, 25.600], ["M9", 177.880, 31.600], ["M9", 177.880, 37.600],
  ["M9", 177.880, 68.800], ["M9", 177.880, 74.800], ["M9", 177.880, 80.800],
  ["M9", 177.880, 112.000], ["M9", 177.880, 118.000], ["M9", 177.880, 124.000],
  ["M9", 177.880, 155.200], ["M9", 177.880, 161.200], ["M9", 177.880, 167.200],
  ["M9", 177.880, 198.400], ["M9", 177.880, 204.400], ["M9", 177.880, 210.400],
  ["M9", 177.880, 241.600], ["M9", 177.880, 247.600], ["M9", 177.880, 253.600],
  ["M9", 221.080, 25.600], ["M9", 221.080, 31.600], ["M9", 221.080, 37.600],
  ["M9", 221.080, 68.800], ["M9", 221.080, 74.800], ["M9", 221.080, 80.800],
  ["M9", 221.080, 112.000], ["M9", 221.080, 118.000], ["M9", 221.080, 124.000],
  ["M9", 221.080, 155.200], ["M9", 221.080, 161.200], ["M9", 221.080, 167.200],
  ["M9", 221.080, 198.400], ["M9", 221.080, 204.400], ["M9", 221.080, 210.400],
  ["M9", 221.080, 241.600], ["M9", 221.080, 247.600], ["M9", 221.080, 253.600],
  ["M9", 264.280, 25.600], ["M9", 264.280, 31.600], ["M9", 264.280, 37.600],
  ["M9", 264.280, 68.800], ["M9", 264.280, 74.800], ["M9", 264.280, 80.800],
  ["M9", 264.280, 112.000], ["M9", 264.280, 118.000], ["M9", 264.280, 124.000],
  ["M9", 264.280, 155.200], ["M9", 264.280, 161.200], ["M9", 264.280, 167.200],
  ["M9", 264.280, 198.400], ["M9", 264.280, 204.400], ["M9", 264.280, 210.400],
  ["M9", 264.280, 241.600], ["M9", 264.280, 247.600], ["M9", 264.280, 253.600],
  ["M9", 307.480, 25.600], ["M9", 307.480, 31.600], ["M9", 307.480, 37.600],
  ["M9", 307.480, 68.800], ["M9", 307.480, 74.800], ["M9", 307.480, 80.800],
  ["M9", 307.480, 112.000], ["M9", 307.480, 118.000], ["M9", 307.480, 124.000],
  ["M9", 307.480, 155.200], ["M9", 307.480, 161.200], ["M9", 307.480, 167.200],
  ["M9", 307.480, 198.400], ["M9", 307.480, 204.400], ["M9", 307.480, 210.400],
  ["M9", 307.480, 241.600], ["M9", 307.480, 247.600], ["M9", 307.480, 253.600],
]
