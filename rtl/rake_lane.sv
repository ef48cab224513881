// Correlator lane
module rake_lane
  import rake_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         pass_start,
  input  logic [10:0]  pass_delay,
  input  logic         pass_antenna,
  input  logic         pass_finger_valid,
  input  logic [7:0]   pass_est_i,
  input  logic [7:0]   pass_est_q,
  input  logic [1:0]   pass_block_sel,
  input  logic [3:0]   pass_nodeset,
  input  logic         pass_user_valid,
  input  logic [7:0]   pass_user,
  input  logic [7:0]   pass_user_block,
  input  logic [7:0]   pass_cell_block,
  input  logic         pass_first,
  input  logic         pass_last,

  input  logic         code_valid,
  input  logic         code_c1_neg,
  input  logic         code_s_neg,

  output logic         rd_req,
  output logic         rd_antenna,
  output logic [7:0]   rd_addr,
  input  logic         rd_grant,
  input  logic         rd_data_valid,
  input  logic [255:0] rd_data,

  output logic         out_start,
  output logic         out_end,
  output logic [7:0]   out_user,
  output logic [7:0]   out_user_block,
  output logic [7:0]   out_cell_block,
  output logic [3:0]   out_nodeset,
  output logic         out_first,
  output logic         out_last,
  output logic         out_user_valid,
  output logic         sel_valid,
  output logic [7:0]   sel_entry,
  output logic [15:0]  sel_i,
  output logic [15:0]  sel_q,
  output logic         dpcch_valid,
  output logic [15:0]  dpcch_i,
  output logic [15:0]  dpcch_q,

  output logic         corr_valid,
  output logic [17:0]  corr_e_i,
  output logic [17:0]  corr_e_q,
  output logic [17:0]  corr_p_i,
  output logic [17:0]  corr_p_q,
  output logic [17:0]  corr_l_i,
  output logic [17:0]  corr_l_q
);

  // Chip 0's samples reach the descrambler 16 cycles after pass_start. The
  // fetch needs that long to read its first word with a stolen slot, so the
  // code bits, due at CHIP_LEAD, wait in a short delay line.
  localparam int SAMPLE_LEAD = 16;
  localparam int CODE_DELAY = SAMPLE_LEAD - CHIP_LEAD;

  // cycles from chip 0 at the tree to out_start at the lane outputs
  localparam int OUT_START_DELAY = 9;

  if (LANE_INDEX >= LANES || CODE_DELAY < 1) begin : g_bad_setting
    $error("rake_lane: lane %0d of %0d, code delay %0d", LANE_INDEX, LANES, CODE_DELAY);
  end

  // sample fetch
  logic [15:0] early;
  logic [15:0] prompt;
  logic [15:0] late;
  logic        chip_valid;
  logic        chip_first;
  logic        chip_last;

  rake_lane_fetch #(.SAMPLE_LEAD(SAMPLE_LEAD)) u_fetch (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .pass_start     (pass_start),
    .pass_delay     (pass_delay),
    .pass_antenna   (pass_antenna),
    .pass_block_sel (pass_block_sel),
    .rd_req         (rd_req),
    .rd_antenna     (rd_antenna),
    .rd_addr        (rd_addr),
    .rd_grant       (rd_grant),
    .rd_data_valid  (rd_data_valid),
    .rd_data        (rd_data),
    .early          (early),
    .prompt         (prompt),
    .late           (late),
    .chip_valid     (chip_valid),
    .chip_first     (chip_first),
    .chip_last      (chip_last)
  );

  // align the code bits with the samples
  logic [CODE_DELAY-1:0][2:0] code_pipe;
  logic                       chip_code_valid;
  logic                       chip_c1_neg;
  logic                       chip_s_neg;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_pipe <= '0;
    end else begin
      code_pipe[0] <= {code_valid, code_c1_neg, code_s_neg};
      for (int k = 1; k < CODE_DELAY; k++) begin
        code_pipe[k] <= code_pipe[k-1];
      end
    end
  end

  assign {chip_code_valid, chip_c1_neg, chip_s_neg} = code_pipe[CODE_DELAY-1];

  // descramble
  logic signed [9:0] early_i;
  logic signed [9:0] early_q;
  logic signed [9:0] prompt_i;
  logic signed [9:0] prompt_q;
  logic signed [9:0] late_i;
  logic signed [9:0] late_q;
  logic              descrambled_first;
  logic              descrambled_last;

  rake_descramble u_descramble (
    .clk       (clk),
    .rst       (rst),
    .early     (early),
    .prompt    (prompt),
    .late      (late),
    .c1_neg    (chip_c1_neg),
    .s_neg     (chip_s_neg),
    .first_in  (chip_first),
    .last_in   (chip_last),
    .early_i   (early_i),
    .early_q   (early_q),
    .prompt_i  (prompt_i),
    .prompt_q  (prompt_q),
    .late_i    (late_i),
    .late_q    (late_q),
    .first_out (descrambled_first),
    .last_out  (descrambled_last)
  );

  // correlators for the update unit
  rake_correlators u_correlators (
    .clk        (clk),
    .rst        (rst),
    .first_in   (descrambled_first),
    .last_in    (descrambled_last),
    .early_i    (early_i),
    .early_q    (early_q),
    .prompt_i   (prompt_i),
    .prompt_q   (prompt_q),
    .late_i     (late_i),
    .late_q     (late_q),
    .corr_valid (corr_valid),
    .corr_e_i   (corr_e_i),
    .corr_e_q   (corr_e_q),
    .corr_p_i   (corr_p_i),
    .corr_p_q   (corr_p_q),
    .corr_l_i   (corr_l_i),
    .corr_l_q   (corr_l_q)
  );

  // weight the prompt value
  logic signed [7:0] w_i;
  logic signed [7:0] w_q;
  logic              tree_start;

  rake_weight u_weight (
    .clk           (clk),
    .rst           (rst),
    .estimate_load (chip_first),
    .finger_valid  (pass_finger_valid),
    .est_i         (pass_est_i),
    .est_q         (pass_est_q),
    .y_i           (prompt_i),
    .y_q           (prompt_q),
    .first_in      (descrambled_first),
    .w_i           (w_i),
    .w_q           (w_q),
    .first_out     (tree_start)
  );

  // code tree
  logic [8:1][15:0] level_i;
  logic [8:1][15:0] level_q;
  logic [8:1]       level_first;

  rake_tree u_tree (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .start       (tree_start),
    .w_i         (w_i),
    .w_q         (w_q),
    .level_i     (level_i),
    .level_q     (level_q),
    .level_first (level_first)
  );

  // code select
  logic        select_valid;
  logic [7:0]  select_entry;
  logic [15:0] select_i;
  logic [15:0] select_q;
  logic        select_dpcch_valid;
  logic [15:0] select_dpcch_i;
  logic [15:0] select_dpcch_q;
  logic        select_end;

  rake_code_select u_code_select (
    .clk          (clk),
    .rst          (rst),
    .nodeset      (pass_nodeset),
    .level_i      (level_i),
    .level_q      (level_q),
    .level_first  (level_first),
    .select_valid (select_valid),
    .select_entry (select_entry),
    .select_i     (select_i),
    .select_q     (select_q),
    .dpcch_valid  (select_dpcch_valid),
    .dpcch_i      (select_dpcch_i),
    .dpcch_q      (select_dpcch_q),
    .pass_end     (select_end)
  );

  // time out_start from chip 0 at the tree
  logic [OUT_START_DELAY-2:0] start_pipe;
  logic                       tags_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[OUT_START_DELAY-3:0], tree_start};
    end
  end

  assign tags_load = start_pipe[OUT_START_DELAY-2];

  // Latch the tags at the lane's own pass boundary. The pass bus still holds
  // this pass, since out_start comes 29 cycles after pass_start.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_user_valid <= 1'b0;
    end else if (tags_load) begin
      out_user_valid <= pass_user_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tags_load) begin
      out_user <= pass_user;
      out_user_block <= pass_user_block;
      out_cell_block <= pass_cell_block;
      out_nodeset <= pass_nodeset;
      out_first <= pass_first;
      out_last <= pass_last;
    end
  end

  // output registers toward the combiner
  logic sel_found;
  logic dpcch_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_start <= 1'b0;
      out_end <= 1'b0;
      sel_found <= 1'b0;
      dpcch_found <= 1'b0;
    end else begin
      out_start <= tags_load;
      out_end <= select_end;
      sel_found <= select_valid;
      dpcch_found <= select_dpcch_valid;
    end
  end

  always_ff @(posedge clk) begin
    sel_entry <= select_entry;
    sel_i <= select_i;
    sel_q <= select_q;
    dpcch_i <= select_dpcch_i;
    dpcch_q <= select_dpcch_q;
  end

  assign sel_valid = sel_found & out_user_valid;
  assign dpcch_valid = dpcch_found & out_user_valid;

  // Check the pass spacing and that every output lies between its own pass's
  // out_start and out_end.
  logic [8:0] pass_gap;
  logic       window_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_gap <= '1;
      window_open <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_gap <= 9'd1;
      end else if (pass_gap != '1) begin
        pass_gap <= pass_gap + 9'd1;
      end
      if (out_start) begin
        window_open <= 1'b1;
      end else if (out_end) begin
        window_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pass_start && pass_gap < 9'(PASS_CYCLES)))
        else $error("lane %0d: pass_start %0d cycles after the previous one", LANE_INDEX, pass_gap);
      assert (!((sel_found || dpcch_found) && !window_open))
        else $error("lane %0d: output outside its pass window", LANE_INDEX);
      assert (!(out_start && window_open && !out_end))
        else $error("lane %0d: out_start before the previous pass's out_end", LANE_INDEX);
      assert (!(chip_valid && !chip_code_valid))
        else $error("lane %0d: chip without its code bits", LANE_INDEX);
    end
  end

endmodule
