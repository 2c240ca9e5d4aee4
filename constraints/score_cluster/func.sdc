# a faster grade sets its own period ahead of this file
if {![info exists ::core_clk_period]} {
    set ::core_clk_period 1000
}
create_clock -name core_clk -period $::core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files ship a typical view only, so their own delays take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The top keeps a share of every cluster path, counted from the mean register
# clock. Each group's share started at 550 ps and was revised once from the
# first flat timing across both levels.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
source constraints/score_cluster/budgets.tcl

# the shares are written at 1000 ps and keep their fraction of any other period
foreach group [array names top_share] {
    set top_share($group) [expr {$top_share($group) * $::core_clk_period / 1000.0}]
}

# reset
set_input_delay {*}$outside -max $top_share(reset) [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# broadcast
set broadcast [get_ports {bc_valid bc_slot bc_group[*] bc_record[*] bc_last}]
set_input_delay {*}$outside -max $top_share(broadcast) $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# pass control
set pass_in [get_ports {ctl_pass_start ctl_join ctl_trees[*]}]
set pass_out [get_ports {st_tree_done st_pass_done}]
set_input_delay {*}$outside -max $top_share(pass_in) $pass_in
set_input_delay {*}$outside -min 0 $pass_in
set_output_delay {*}$outside -max $top_share(pass_out) $pass_out
set_output_delay {*}$outside -min 0 $pass_out

# feature write
set feature [get_ports {fw_valid fw_doc[*] fw_entry[*] fw_data[*]}]
set_input_delay {*}$outside -max $top_share(feature) $feature
set_input_delay {*}$outside -min 0 $feature

# score drain
set drain_out [get_ports {sc_valid sc_doc[*] sc_score[*] sc_error}]
set_input_delay {*}$outside -max $top_share(drain_in) [get_ports sc_ready]
set_input_delay {*}$outside -min 0 [get_ports sc_ready]
set_output_delay {*}$outside -max $top_share(drain_out) $drain_out
set_output_delay {*}$outside -min 0 $drain_out

# scan chains, idle in this mode but still timed to the same budget
set_input_delay {*}$outside -max $top_share(scan_in) [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share(scan_out) [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
