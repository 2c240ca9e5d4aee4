# clock group of each new register, by name: the counters feed the register
# port's early output registers, and the stall flag sits beside sent
set eco_clock_groups {
  u_register_port.* feed
  u_score_slice.stalled* south_in
  u_score_slice.* core
  u_score_collector.* core
}
set eco_leaf_sinks 64
# most sinks a leaf may carry after the change, by its driver
set eco_leaf_limit {
  BUFx12f_ASAP7_75t_L 44
  BUFx16f_ASAP7_75t_L 66
}

# new registers start beside these release registers
set eco_anchors {
  u_register_port.u_*_count.* u_register_port.wdata_q*
  u_score_slice.stalled* u_score_slice.sent*
  u_score_slice.* u_score_slice.skid_valid_q*
  u_score_collector.u_queue.* u_score_collector.u_queue.entry_q*
  u_score_collector.* u_score_collector.select_last_q*
}

# nets with more pins than this give no pull in the first placement
set eco_pull_pins 24
set eco_pull_rounds 12
set eco_density 0.5
set eco_padding 2

# the written read path change
set eco_read_registers {u_register_slice.rdata_q[*]}
set eco_ack_register {u_register_slice.ack_q*}
set eco_read_word {u_register_port.read_word_q[*]}
set eco_read_pending {u_register_port.read_pending_q*}
set eco_counters {u_score_count u_stall_count}
set eco_counter_words {0x00C 0x00D}

# repair of the new paths, at the slow and the fast corner
set eco_setup_margin 20
set eco_hold_margin 20
