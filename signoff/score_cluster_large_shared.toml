# what the large-model derivative's cluster has in place of the release's
# shared file: its memories and scan as every cluster's, and its own unread input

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

[[allow]]
what = "unread_input"
names = ["ctl_trees[7]"]
reason = "trees run from 1 to 128, and the last tree index is the low seven bits of ctl_trees - 1, which bit 7 cannot change"
