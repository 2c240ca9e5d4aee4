# written by flow/budget/rebudget.py from runs/flat_timing_ports_before.csv
# top-side share of each cluster port group, in ps, after the one revision
set top_share(reset) 500
set top_share(broadcast) 520
set top_share(pass_in) 510
set top_share(pass_out) 550
set top_share(feature) 540
set top_share(drain_in) 500
set top_share(drain_out) 540
set top_share(scan_in) 570
set top_share(scan_out) 590
