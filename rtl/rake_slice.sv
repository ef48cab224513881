// Rake slice top
module rake_slice #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        core_rst_n,
  input  logic        smp_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] smp_tdata,
  input  logic [1:0]  smp_tuser,
  input  logic        smp_tvalid,
  output logic        smp_tready,

  input  logic [63:0] pkt_tdata,
  input  logic        pkt_tvalid,
  input  logic        pkt_tlast,
  output logic        pkt_tready,

  output logic [31:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready,

  output logic [63:0] sym_tdata,
  output logic        sym_tvalid,
  output logic        sym_tlast,
  input  logic        sym_tready
);

  localparam int COPIES = LANES / 2;

  // scan chains are stitched in the layout
  assign scan_out = 8'b0;

  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};

  // reset synchronizers
  logic core_rst_sync_n;
  logic fifo_rst_core_n;
  logic fifo_rst_smp_n;
  logic sample_rst_async_n;
  logic rst;
  logic fifo_rst;

  assign sample_rst_async_n = core_rst_n & smp_rst_n;

  rake_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_sync_n)
  );

  rake_reset_sync u_fifo_reset_core (
    .clk         (core_clk),
    .rst_async_n (sample_rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (fifo_rst_core_n)
  );

  rake_reset_sync u_fifo_reset_smp (
    .clk         (smp_clk),
    .rst_async_n (sample_rst_async_n),
    .test_mode   (test_mode),
    .rst_sync_n  (fifo_rst_smp_n)
  );

  assign rst = ~core_rst_sync_n;
  assign fifo_rst = ~fifo_rst_core_n;

  // sample ingress and time base
  logic         fifo_ready;
  logic         wr_valid;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data_ant0;
  logic [255:0] wr_data_ant1;
  logic         round_request;
  logic [1:0]   round_block_sel;
  logic [7:0]   round_cell_block;

  rake_sample_ingress u_ingress (
    .smp_clk          (smp_clk),
    .smp_rst_n        (fifo_rst_smp_n),
    .smp_tdata        (smp_tdata),
    .smp_tuser        (smp_tuser),
    .smp_tvalid       (smp_tvalid),
    .fifo_ready       (fifo_ready),
    .clk              (core_clk),
    .rst              (fifo_rst),
    .test_mode        (test_mode),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data_ant0     (wr_data_ant0),
    .wr_data_ant1     (wr_data_ant1),
    .round_request    (round_request),
    .round_block_sel  (round_block_sel),
    .round_cell_block (round_cell_block)
  );

  // close the sample port in reset
  assign smp_tready = fifo_ready & fifo_rst_smp_n;

  // pass bus, one register copy per lane
  logic [LANES-1:0]       pass_start;
  logic [LANES-1:0][10:0] pass_delay;
  logic [LANES-1:0]       pass_antenna;
  logic [LANES-1:0]       pass_finger_valid;
  logic [LANES-1:0][7:0]  pass_est_i;
  logic [LANES-1:0][7:0]  pass_est_q;
  logic [LANES-1:0][1:0]  pass_block_sel;
  logic [LANES-1:0][3:0]  pass_nodeset;
  logic [LANES-1:0]       pass_user_valid;
  logic [LANES-1:0][7:0]  pass_user;
  logic [LANES-1:0][7:0]  pass_user_block;
  logic [LANES-1:0][7:0]  pass_cell_block;
  logic [LANES-1:0]       pass_first;
  logic [LANES-1:0]       pass_last;

  // long-code bits, one register copy per lane
  logic [LANES-1:0] code_valid;
  logic [LANES-1:0] code_c1_neg;
  logic [LANES-1:0] code_s_neg;

  // scheduler and context unit
  logic                   ctx_ready;
  logic                   round_running;
  logic                   round_start;
  logic [7:0]             round_cbi;
  logic                   passes_active;
  logic                   fetch_req;
  logic [7:0]             fetch_pass;
  logic                   fetch_done;
  logic [LANES-1:0][47:0] fetch_finger_word;
  logic [62:0]            fetch_user_word;
  logic                   sched_pass_start;
  logic                   pass_retire;
  logic [7:0]             cur_pass;
  logic [7:0]             cur_user;
  logic [LANES-1:0][47:0] cur_finger_word;
  logic [62:0]            cur_user_word;
  logic                   cur_last;
  logic [7:0]             overrun_count;
  logic                   overrun_pulse;

  rake_scheduler #(.LANES(LANES)) u_sched (
    .clk               (core_clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .sample_rst        (fifo_rst),
    .ctx_ready         (ctx_ready),
    .round_request     (round_request),
    .round_block_sel   (round_block_sel),
    .round_cell_block  (round_cell_block),
    .round_running     (round_running),
    .round_start       (round_start),
    .round_cbi         (round_cbi),
    .passes_active     (passes_active),
    .fetch_req         (fetch_req),
    .fetch_pass        (fetch_pass),
    .fetch_done        (fetch_done),
    .fetch_finger_word (fetch_finger_word),
    .fetch_user_word   (fetch_user_word),
    .sched_pass_start  (sched_pass_start),
    .pass_retire       (pass_retire),
    .cur_pass          (cur_pass),
    .cur_user          (cur_user),
    .cur_finger_word   (cur_finger_word),
    .cur_user_word     (cur_user_word),
    .cur_last          (cur_last),
    .pass_start        (pass_start),
    .pass_delay        (pass_delay),
    .pass_antenna      (pass_antenna),
    .pass_finger_valid (pass_finger_valid),
    .pass_est_i        (pass_est_i),
    .pass_est_q        (pass_est_q),
    .pass_block_sel    (pass_block_sel),
    .pass_nodeset      (pass_nodeset),
    .pass_user_valid   (pass_user_valid),
    .pass_user         (pass_user),
    .pass_user_block   (pass_user_block),
    .pass_cell_block   (pass_cell_block),
    .pass_first        (pass_first),
    .pass_last         (pass_last),
    .overrun_count     (overrun_count),
    .overrun_pulse     (overrun_pulse)
  );

  // long-code generator
  logic        uwb_valid;
  logic        uwb_write;
  logic [7:0]  uwb_user;
  logic [62:0] uwb_word;

  rake_long_code #(.LANES(LANES)) u_longcode (
    .clk         (core_clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .pass_start  (sched_pass_start),
    .seed_word   (cur_user_word),
    .seed_user   (cur_user),
    .seed_last   (cur_last),
    .code_valid  (code_valid),
    .code_c1_neg (code_c1_neg),
    .code_s_neg  (code_s_neg),
    .uwb_valid   (uwb_valid),
    .uwb_write   (uwb_write),
    .uwb_user    (uwb_user),
    .uwb_word    (uwb_word)
  );

  // packet commands, late packets and query answers
  logic        cmd_valid;
  logic        cmd_ready;
  logic [3:0]  cmd_type;
  logic [7:0]  cmd_user;
  logic [2:0]  cmd_finger;
  logic [7:0]  cmd_block;
  logic [63:0] cmd_data;
  logic        ctx_accept;
  logic        rx_hold_valid;
  logic [7:0]  rx_hold_block;
  logic        late_valid;
  logic        late_ready;
  logic [3:0]  late_type;
  logic [7:0]  late_user;
  logic [7:0]  late_block;
  logic        ans_valid;
  logic        ans_ready;
  logic [7:0]  ans_user;
  logic [2:0]  ans_finger;
  logic [7:0]  ans_block;
  logic [63:0] ans_word;

  // update write-backs
  logic        wb_valid;
  logic        wb_write;
  logic        wb_last;
  logic [2:0]  wb_lane;
  logic [7:0]  wb_entry;
  logic [47:0] wb_word;

  logic        smp_note_valid;
  logic        smp_note_ready;

  rake_context_unit #(.LANES(LANES)) u_ctx (
    .clk               (core_clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .sample_rst        (fifo_rst),
    .round_start       (round_start),
    .round_cbi         (round_cbi),
    .passes_active     (passes_active),
    .pass_start        (sched_pass_start),
    .round_running     (round_running),
    .ctx_ready         (ctx_ready),
    .fetch_req         (fetch_req),
    .fetch_pass        (fetch_pass),
    .fetch_done        (fetch_done),
    .fetch_finger_word (fetch_finger_word),
    .fetch_user_word   (fetch_user_word),
    .wb_valid          (wb_valid),
    .wb_write          (wb_write),
    .wb_last           (wb_last),
    .wb_lane           (wb_lane),
    .wb_entry          (wb_entry),
    .wb_word           (wb_word),
    .uwb_valid         (uwb_valid),
    .uwb_write         (uwb_write),
    .uwb_user          (uwb_user),
    .uwb_word          (uwb_word),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_type          (cmd_type),
    .cmd_user          (cmd_user),
    .cmd_finger        (cmd_finger),
    .cmd_block         (cmd_block),
    .cmd_data          (cmd_data),
    .ctx_accept        (ctx_accept),
    .rx_hold_valid     (rx_hold_valid),
    .rx_hold_block     (rx_hold_block),
    .late_valid        (late_valid),
    .late_ready        (late_ready),
    .late_type         (late_type),
    .late_user         (late_user),
    .late_block        (late_block),
    .ans_valid         (ans_valid),
    .ans_ready         (ans_ready),
    .ans_user          (ans_user),
    .ans_finger        (ans_finger),
    .ans_block         (ans_block),
    .ans_word          (ans_word),
    .smp_note_valid    (smp_note_valid),
    .smp_note_ready    (smp_note_ready)
  );

  // lanes and sample banks
  logic [LANES-1:0]       corr_valid;
  logic [LANES-1:0][17:0] corr_e_i;
  logic [LANES-1:0][17:0] corr_e_q;
  logic [LANES-1:0][17:0] corr_p_i;
  logic [LANES-1:0][17:0] corr_p_q;
  logic [LANES-1:0][17:0] corr_l_i;
  logic [LANES-1:0][17:0] corr_l_q;

  logic [LANES-1:0]       out_start;
  logic [LANES-1:0]       out_end;
  logic [LANES-1:0][7:0]  out_user;
  logic [LANES-1:0][7:0]  out_user_block;
  logic [LANES-1:0][7:0]  out_cell_block;
  logic [LANES-1:0][3:0]  out_nodeset;
  logic [LANES-1:0]       out_first;
  logic [LANES-1:0]       out_last;
  logic [LANES-1:0]       out_user_valid;
  logic [LANES-1:0]       sel_valid;
  logic [LANES-1:0][7:0]  sel_entry;
  logic [LANES-1:0][15:0] sel_i;
  logic [LANES-1:0][15:0] sel_q;
  logic [LANES-1:0]       dpcch_valid;
  logic [LANES-1:0][15:0] dpcch_i;
  logic [LANES-1:0][15:0] dpcch_q;

  // lane to bank read ports
  logic [LANES-1:0]        rd_req;
  logic [LANES-1:0]        rd_antenna;
  logic [LANES-1:0][7:0]   rd_addr;
  logic [LANES-1:0]        rd_grant;
  logic [LANES-1:0]        rd_data_valid;
  logic [LANES-1:0][255:0] rd_data;

  for (genvar p = 0; p < COPIES; p++) begin : g_copy
    rake_sample_bank u_bank (
      .clk           (core_clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .wr_valid      (wr_valid),
      .wr_addr       (wr_addr),
      .wr_data_ant0  (wr_data_ant0),
      .wr_data_ant1  (wr_data_ant1),
      .rd_req        (rd_req[2*p+1:2*p]),
      .rd_antenna    (rd_antenna[2*p+1:2*p]),
      .rd_addr       (rd_addr[2*p+1:2*p]),
      .rd_grant      (rd_grant[2*p+1:2*p]),
      .rd_data_valid (rd_data_valid[2*p+1:2*p]),
      .rd_data       (rd_data[2*p+1:2*p])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rake_lane #(.LANES(LANES), .LANE_INDEX(l)) u_lane (
      .clk               (core_clk),
      .rst               (rst),
      .test_mode         (test_mode),
      .pass_start        (pass_start[l]),
      .pass_delay        (pass_delay[l]),
      .pass_antenna      (pass_antenna[l]),
      .pass_finger_valid (pass_finger_valid[l]),
      .pass_est_i        (pass_est_i[l]),
      .pass_est_q        (pass_est_q[l]),
      .pass_block_sel    (pass_block_sel[l]),
      .pass_nodeset      (pass_nodeset[l]),
      .pass_user_valid   (pass_user_valid[l]),
      .pass_user         (pass_user[l]),
      .pass_user_block   (pass_user_block[l]),
      .pass_cell_block   (pass_cell_block[l]),
      .pass_first        (pass_first[l]),
      .pass_last         (pass_last[l]),
      .code_valid        (code_valid[l]),
      .code_c1_neg       (code_c1_neg[l]),
      .code_s_neg        (code_s_neg[l]),
      .rd_req            (rd_req[l]),
      .rd_antenna        (rd_antenna[l]),
      .rd_addr           (rd_addr[l]),
      .rd_grant          (rd_grant[l]),
      .rd_data_valid     (rd_data_valid[l]),
      .rd_data           (rd_data[l]),
      .out_start         (out_start[l]),
      .out_end           (out_end[l]),
      .out_user          (out_user[l]),
      .out_user_block    (out_user_block[l]),
      .out_cell_block    (out_cell_block[l]),
      .out_nodeset       (out_nodeset[l]),
      .out_first         (out_first[l]),
      .out_last          (out_last[l]),
      .out_user_valid    (out_user_valid[l]),
      .sel_valid         (sel_valid[l]),
      .sel_entry         (sel_entry[l]),
      .sel_i             (sel_i[l]),
      .sel_q             (sel_q[l]),
      .dpcch_valid       (dpcch_valid[l]),
      .dpcch_i           (dpcch_i[l]),
      .dpcch_q           (dpcch_q[l]),
      .corr_valid        (corr_valid[l]),
      .corr_e_i          (corr_e_i[l]),
      .corr_e_q          (corr_e_q[l]),
      .corr_p_i          (corr_p_i[l]),
      .corr_p_q          (corr_p_q[l]),
      .corr_l_i          (corr_l_i[l]),
      .corr_l_q          (corr_l_q[l])
    );
  end

  // channel estimate and timing loop
  rake_update_unit #(.LANES(LANES)) u_update (
    .clk             (core_clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .pass_retire     (pass_retire),
    .cur_pass        (cur_pass),
    .cur_finger_word (cur_finger_word),
    .cur_user_valid  (cur_user_word[62]),
    .cur_user_block  (cur_user_word[57:50]),
    .corr_valid      (corr_valid),
    .corr_e_i        (corr_e_i),
    .corr_e_q        (corr_e_q),
    .corr_p_i        (corr_p_i),
    .corr_p_q        (corr_p_q),
    .corr_l_i        (corr_l_i),
    .corr_l_q        (corr_l_q),
    .wb_valid        (wb_valid),
    .wb_write        (wb_write),
    .wb_last         (wb_last),
    .wb_lane         (wb_lane),
    .wb_entry        (wb_entry),
    .wb_word         (wb_word)
  );

  // combiner and symbol stream
  logic        comb_sym_tvalid;
  logic [15:0] drop_count;
  logic        drop_pulse;

  rake_combiner #(.LANES(LANES)) u_comb (
    .clk            (core_clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .out_start      (out_start),
    .out_end        (out_end),
    .out_user       (out_user),
    .out_user_block (out_user_block),
    .out_cell_block (out_cell_block),
    .out_nodeset    (out_nodeset),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_user_valid (out_user_valid),
    .sel_valid      (sel_valid),
    .sel_entry      (sel_entry),
    .sel_i          (sel_i),
    .sel_q          (sel_q),
    .dpcch_valid    (dpcch_valid),
    .dpcch_i        (dpcch_i),
    .dpcch_q        (dpcch_q),
    .sym_tdata      (sym_tdata),
    .sym_tvalid     (comb_sym_tvalid),
    .sym_tlast      (sym_tlast),
    .sym_tready     (sym_tready),
    .drop_count     (drop_count),
    .drop_pulse     (drop_pulse)
  );

  assign sym_tvalid = comb_sym_tvalid & core_rst_sync_n;

  // packet receiver
  logic       rx_ready;
  logic       err_valid;
  logic       err_ready;
  logic [3:0] err_reason;
  logic [3:0] err_type;
  logic [7:0] err_user;
  logic [7:0] err_block;
  logic       status_req;
  logic       status_interval;

  rake_packet_rx #(.LANES(LANES)) u_pkt_rx (
    .clk        (core_clk),
    .rst        (rst),
    .pkt_tdata  (pkt_tdata),
    .pkt_tvalid (pkt_tvalid),
    .pkt_tlast  (pkt_tlast),
    .pkt_tready (rx_ready),
    .ctx_accept (ctx_accept),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_type   (cmd_type),
    .cmd_user   (cmd_user),
    .cmd_finger (cmd_finger),
    .cmd_block  (cmd_block),
    .cmd_data   (cmd_data),
    .hold_valid (rx_hold_valid),
    .hold_block (rx_hold_block),
    .err_valid  (err_valid),
    .err_ready  (err_ready),
    .err_reason (err_reason),
    .err_type   (err_type),
    .err_user   (err_user),
    .err_block  (err_block),
    .status_req (status_req),
    .status_interval (status_interval)
  );

  assign pkt_tready = rx_ready & core_rst_sync_n;

  // report sender
  logic tx_rpt_tvalid;

  rake_report_tx u_rpt_tx (
    .clk           (core_clk),
    .rst           (rst),
    .err_valid     (err_valid),
    .err_ready     (err_ready),
    .err_reason    (err_reason),
    .err_type      (err_type),
    .err_user      (err_user),
    .err_block     (err_block),
    .late_valid    (late_valid),
    .late_ready    (late_ready),
    .late_type     (late_type),
    .late_user     (late_user),
    .late_block    (late_block),
    .ans_valid     (ans_valid),
    .ans_ready     (ans_ready),
    .ans_user      (ans_user),
    .ans_finger    (ans_finger),
    .ans_block     (ans_block),
    .ans_word      (ans_word),
    .note_valid    (smp_note_valid),
    .note_ready    (smp_note_ready),
    .status_req    (status_req),
    .status_interval (status_interval),
    .overrun_count (overrun_count),
    .drop_count    (drop_count),
    .overrun_pulse (overrun_pulse),
    .drop_pulse    (drop_pulse),
    .rpt_tdata     (rpt_tdata),
    .rpt_tvalid    (tx_rpt_tvalid),
    .rpt_tlast     (rpt_tlast),
    .rpt_tready    (rpt_tready)
  );

  assign rpt_tvalid = tx_rpt_tvalid & core_rst_sync_n;

endmodule
