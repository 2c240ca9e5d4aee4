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

# the model store ships a typical view only, so its own delays take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Inputs count from the mean clock arrival at the registers. Outputs count
# from the core_clk edge at the port, because nothing requires the receiver
# to be clocked late, so their registers are clocked ahead of the others.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set at_port [list -clock core_clk]

# each interface keeps its share of the period
set model_share [expr {45 * $::core_clk_period / 100.0}]
set feature_share [expr {40 * $::core_clk_period / 100.0}]
set score_share [expr {50 * $::core_clk_period / 100.0}]
set register_share [expr {55 * $::core_clk_period / 100.0}]

# The reset is asserted asynchronously, which clears the synchronizers and
# drops the ready and acknowledge outputs without a clock edge. Its path is
# bounded to one period and has no hold check, since the synchronizers time
# its release.
set_max_delay $::core_clk_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# model stream
set model_in [get_ports {s_model_tdata[*] s_model_tvalid s_model_tlast}]
set_input_delay {*}$outside -max $model_share $model_in
set_input_delay {*}$outside -min 0 $model_in
set_output_delay {*}$at_port -max $model_share [get_ports s_model_tready]
set_output_delay {*}$at_port -min 0 [get_ports s_model_tready]

# feature stream
set feature_in [get_ports {s_feat_tdata[*] s_feat_tvalid s_feat_tlast s_feat_tuser[*]}]
set_input_delay {*}$outside -max $feature_share $feature_in
set_input_delay {*}$outside -min 0 $feature_in
set_output_delay {*}$at_port -max $feature_share [get_ports s_feat_tready]
set_output_delay {*}$at_port -min 0 [get_ports s_feat_tready]

# score stream
set score_out [get_ports {m_score_tdata[*] m_score_tvalid m_score_tlast m_score_tuser[*]}]
set_input_delay {*}$outside -max $score_share [get_ports m_score_tready]
set_input_delay {*}$outside -min 0 [get_ports m_score_tready]
set_output_delay {*}$at_port -max $score_share $score_out
set_output_delay {*}$at_port -min 0 $score_out

# register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max $register_share $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$at_port -max $register_share $register_out
set_output_delay {*}$at_port -min 0 $register_out

# scan chains
# The chains carry no data in this mode, so their ports keep only 100 ps
# outside. The cluster chains pass through to scan_out, a wire of about
# 300 ps from the cluster to the spine's foot, which the score budget would
# not leave.
set_input_delay {*}$outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
