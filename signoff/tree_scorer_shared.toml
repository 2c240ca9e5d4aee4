# what every top shares, the speed grade's too: memories, scan, crossings
# and the port bounds of scan and shift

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

# In shift the outputs also count from the core_clk edge at the port, where
# the receiver is clocked. Read against the mean register clock at SS, as
# sign-off reads shift, a port-edge minimum of 0 lies 0.32 ns past the mean,
# hence the first bound of the outputs.
[[timing.port]]
name = "s_model_tready"
modes = ["shift"]
output_ns = [0.35, 0.45]

[[timing.port]]
name = "s_feat_tready"
modes = ["shift"]
output_ns = [0.35, 0.40]

[[timing.port]]
name = "m_score_tdata*"
modes = ["shift"]
output_ns = [0.35, 0.50]

[[timing.port]]
name = "m_score_tvalid"
modes = ["shift"]
output_ns = [0.35, 0.50]

[[timing.port]]
name = "m_score_tlast"
modes = ["shift"]
output_ns = [0.35, 0.50]

[[timing.port]]
name = "m_score_tuser*"
modes = ["shift"]
output_ns = [0.35, 0.50]

[[timing.port]]
name = "reg_ack"
modes = ["shift"]
output_ns = [0.35, 0.55]

[[timing.port]]
name = "reg_rdata*"
modes = ["shift"]
output_ns = [0.35, 0.55]

[[timing.port]]
name = "s_model_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "s_feat_*"
modes = ["shift"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "m_score_tready"
modes = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
