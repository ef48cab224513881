# Ports of the ECO 1 gate patch and the released objects that they join
# kind qn: the register's inverted output; d: the net now on the register's D pin;
# next: the register's D pin, which the port then drives; port: a top-level port's net;
# clock: the clock net of a released register near the new register.
# Bit ranges pair from the left.
port                          kind    object
clk                           clock   -
test_mode                     port    test_mode
core_rst_n                    port    core_rst_n
core_stage2_qn                qn      u_core_reset.stage2_n
rx_beat_count_qn[1:0]         qn      u_pkt_rx.beat_count[1:0]
rx_state_qn[1:0]              qn      u_pkt_rx.state[1:0]
rx_head_type_qn[3:0]          qn      u_pkt_rx.head_data[63:60]
rx_head_last_qn               qn      u_pkt_rx.head_last
rx_cmd_valid_qn               qn      u_pkt_rx.cmd_valid
rx_event_valid_qn             qn      u_pkt_rx.event_valid
rx_event_status_qn            qn      u_pkt_rx.event_status
rx_event_status_d             d       u_pkt_rx.event_status
rx_err_reason_d[3:0]          d       u_pkt_rx.err_reason[3:0]
rx_event_status_next          next    u_pkt_rx.event_status
rx_err_reason_next[3:0]       next    u_pkt_rx.err_reason[3:0]
ctx_packet_state_qn[2:0]      qn      u_ctx.packet_state[2:0]
ctx_sweeping_qn               qn      u_ctx.sweeping
ctx_started_count_qn[8:0]     qn      u_ctx.started_count[8:0]
ctx_wb_count_qn[8:0]          qn      u_ctx.wb_count[8:0]
ctx_uwb_count_qn[8:0]         qn      u_ctx.uwb_count[8:0]
sched_passes_active_qn        qn      u_sched.passes_active
ingress_round_request_qn      qn      u_ingress.round_request
comb_start_a_qn               qn      u_comb.start_a
comb_user_valid_a_qn          qn      u_comb.user_valid_a
comb_first_a_qn               qn      u_comb.first_a
comb_user_a0_qn               qn      u_comb.user_a[0]
comb_half_state0_qn           qn      u_comb.half_state[0][1]
comb_half_state1_qn           qn      u_comb.half_state[1][1]
tx_write_ptr_qn[1:0]          qn      u_rpt_tx.queue_write_ptr[1:0]
tx_read_ptr_qn[1:0]           qn      u_rpt_tx.queue_read_ptr[1:0]
tx_first0_d[17:16]            d       u_rpt_tx.queue_first[0][30:29]
tx_first0_d[15:0]             d       u_rpt_tx.queue_first[0][15:0]
tx_first1_d[17:16]            d       u_rpt_tx.queue_first[1][30:29]
tx_first1_d[15:0]             d       u_rpt_tx.queue_first[1][15:0]
tx_rest0_d[31:0]              d       u_rpt_tx.queue_rest[0][31:0]
tx_rest1_d[31:0]              d       u_rpt_tx.queue_rest[1][31:0]
tx_first0_next[17:16]         next    u_rpt_tx.queue_first[0][30:29]
tx_first0_next[15:0]          next    u_rpt_tx.queue_first[0][15:0]
tx_first1_next[17:16]         next    u_rpt_tx.queue_first[1][30:29]
tx_first1_next[15:0]          next    u_rpt_tx.queue_first[1][15:0]
tx_rest0_next[31:0]           next    u_rpt_tx.queue_rest[0][31:0]
tx_rest1_next[31:0]           next    u_rpt_tx.queue_rest[1][31:0]
