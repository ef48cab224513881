// Channel estimate and timing loop update
module rake_update_unit
  import rake_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,

  input  logic                   pass_retire,
  input  logic [7:0]             cur_pass,
  input  logic [LANES-1:0][47:0] cur_finger_word,
  input  logic                   cur_user_valid,
  input  logic [7:0]             cur_user_block,

  input  logic [LANES-1:0]       corr_valid,
  input  logic [LANES-1:0][17:0] corr_e_i,
  input  logic [LANES-1:0][17:0] corr_e_q,
  input  logic [LANES-1:0][17:0] corr_p_i,
  input  logic [LANES-1:0][17:0] corr_p_q,
  input  logic [LANES-1:0][17:0] corr_l_i,
  input  logic [LANES-1:0][17:0] corr_l_q,

  output logic                   wb_valid,
  output logic                   wb_write,
  output logic                   wb_last,
  output logic [2:0]             wb_lane,
  output logic [7:0]             wb_entry,
  output logic [47:0]            wb_word
);

  localparam int LANE_BITS = $clog2(LANES);

  // hold the retired pass until its correlations arrive
  logic                   held;
  logic [7:0]             held_pass;
  logic                   held_user_valid;
  logic [3:0]             held_slot;
  logic [LANES-1:0][47:0] held_finger;
  logic                   scanning;
  logic [LANE_BITS-1:0]   scan_lane;
  logic                   scan_done;

  assign scan_done = scanning & (scan_lane == LANE_BITS'(LANES - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (pass_retire) begin
      held <= 1'b1;
    end else if (wb_valid && wb_last) begin
      held <= 1'b0;
    end
  end

  logic held_clk;

  rake_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (pass_retire),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_pass <= cur_pass;
    held_user_valid <= cur_user_valid;
    held_slot <= 4'(cur_user_block % 8'd10);
    held_finger <= cur_finger_word;
  end

  // keep the correlations, already scaled by 2^-8
  logic [LANES-1:0][9:0] prompt_i;
  logic [LANES-1:0][9:0] prompt_q;
  logic [LANES-1:0][9:0] early_i;
  logic [LANES-1:0][9:0] early_q;
  logic [LANES-1:0][9:0] late_i;
  logic [LANES-1:0][9:0] late_q;

  logic corr_clk;

  rake_clock_gate u_corr_gate (
    .clk       (clk),
    .enable    (corr_valid[0]),
    .test_mode (test_mode),
    .gated_clk (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    for (int l = 0; l < LANES; l++) begin
      prompt_i[l] <= corr_p_i[l][17:8];
      prompt_q[l] <= corr_p_q[l][17:8];
      early_i[l] <= corr_e_i[l][17:8];
      early_q[l] <= corr_e_q[l][17:8];
      late_i[l] <= corr_l_i[l][17:8];
      late_q[l] <= corr_l_q[l][17:8];
    end
  end

  logic [LANES-1:0][7:0] unused_corr;

  for (genvar l = 0; l < LANES; l++) begin : g_unused
    assign unused_corr[l] = {corr_p_i[l][0], corr_p_q[l][0], corr_e_i[l][0], corr_e_q[l][0],
                             corr_l_i[l][0], corr_l_q[l][0], ^corr_p_i[l][7:1] ^ ^corr_p_q[l][7:1],
                             ^corr_e_i[l][7:1] ^ ^corr_e_q[l][7:1] ^ ^corr_l_i[l][7:1] ^ ^corr_l_q[l][7:1]};
  end

  // visit the lanes in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      scan_lane <= '0;
    end else if (corr_valid[0]) begin
      scanning <= 1'b1;
      scan_lane <= '0;
    end else if (scanning) begin
      scan_lane <= scan_lane + LANE_BITS'(1);
      if (scan_done) begin
        scanning <= 1'b0;
      end
    end
  end

  // The held words and correlations stay put until the next retire, so the
  // pipeline carries only the lane and reads each field where it is needed.
  function automatic logic [9:0] magnitude(input logic [9:0] value);
    return value[9] ? 10'(-value) : value;
  endfunction

  function automatic logic signed [7:0] saturate8(input logic signed [11:0] value);
    if (value > 12'sd127) begin
      return 8'sd127;
    end else if (value < -12'sd128) begin
      return -8'sd128;
    end else begin
      return value[7:0];
    end
  endfunction

  // stage 1: turned prompt and early-late magnitudes
  logic                 s1_valid;
  logic [LANE_BITS-1:0] s1_lane;
  logic signed [9:0]    s1_r_i;
  logic signed [10:0]   s1_r_q;
  logic [3:0][9:0]      s1_magnitudes;
  logic signed [7:0]    s1_est_i;
  logic signed [7:0]    s1_est_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= scanning;
    end
  end

  always_ff @(posedge clk) begin
    s1_lane <= scan_lane;
    s1_est_i <= held_finger[scan_lane][19:12];
    s1_est_q <= held_finger[scan_lane][27:20];
    s1_r_i <= prompt_q[scan_lane];
    s1_r_q <= -11'(signed'(prompt_i[scan_lane]));
    s1_magnitudes[0] <= magnitude(early_i[scan_lane]);
    s1_magnitudes[1] <= magnitude(early_q[scan_lane]);
    s1_magnitudes[2] <= magnitude(late_i[scan_lane]);
    s1_magnitudes[3] <= magnitude(late_q[scan_lane]);
  end

  // stage 2: partial products
  logic                 s2_valid;
  logic [LANE_BITS-1:0] s2_lane;
  logic signed [14:0]   s2_dot_i_low;
  logic signed [14:0]   s2_dot_i_high;
  logic signed [15:0]   s2_dot_q_low;
  logic signed [15:0]   s2_dot_q_high;
  logic [3:0][14:0]     s2_square_low;
  logic [3:0][14:0]     s2_square_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_lane <= s1_lane;
    s2_dot_i_low <= 15'(s1_r_i * signed'({1'b0, s1_est_i[3:0]}));
    s2_dot_i_high <= 15'(s1_r_i * signed'(s1_est_i[7:4]));
    s2_dot_q_low <= 16'(s1_r_q * signed'({1'b0, s1_est_q[3:0]}));
    s2_dot_q_high <= 16'(s1_r_q * signed'(s1_est_q[7:4]));
    for (int k = 0; k < 4; k++) begin
      s2_square_low[k] <= 15'(s1_magnitudes[k] * s1_magnitudes[k][4:0]);
      s2_square_high[k] <= 15'(s1_magnitudes[k] * s1_magnitudes[k][9:5]);
    end
  end

  // stage 3: pilot decision and powers
  logic                 s3_valid;
  logic [LANE_BITS-1:0] s3_lane;
  logic                 s3_negative;
  logic [19:0]          s3_early;
  logic [19:0]          s3_late;

  logic signed [20:0] dot;

  assign dot = 21'(s2_dot_i_low) + (21'(s2_dot_i_high) <<< 4)
             + 21'(s2_dot_q_low) + (21'(s2_dot_q_high) <<< 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_lane <= s2_lane;
    s3_negative <= (dot < 21'sd0);
    s3_early <= 20'(s2_square_low[0]) + (20'(s2_square_high[0]) << 5)
              + 20'(s2_square_low[1]) + (20'(s2_square_high[1]) << 5);
    s3_late <= 20'(s2_square_low[2]) + (20'(s2_square_high[2]) << 5)
             + 20'(s2_square_low[3]) + (20'(s2_square_high[3]) << 5);
  end

  // stage 4: decided pilot symbol and power difference
  logic                 s4_valid;
  logic [LANE_BITS-1:0] s4_lane;
  logic signed [7:0]    s4_m_i;
  logic signed [7:0]    s4_m_q;
  logic signed [20:0]   s4_difference;

  logic signed [11:0] s3_r_i;
  logic signed [11:0] s3_r_q;

  assign s3_r_i = 12'(signed'(prompt_q[s3_lane]));
  assign s3_r_q = -12'(signed'(prompt_i[s3_lane]));

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_lane <= s3_lane;
    s4_m_i <= saturate8(s3_negative ? -s3_r_i : s3_r_i);
    s4_m_q <= saturate8(s3_negative ? -s3_r_q : s3_r_q);
    s4_difference <= signed'({1'b0, s3_early}) - signed'({1'b0, s3_late});
  end

  // stage 5: new estimate and accumulator
  logic                 s5_valid;
  logic [LANE_BITS-1:0] s5_lane;
  logic signed [7:0]    s5_est_i;
  logic signed [7:0]    s5_est_q;
  logic signed [15:0]   s5_acc;

  logic [46:12]       s4_word;
  logic signed [7:0]  s4_est_i;
  logic signed [7:0]  s4_est_q;
  logic signed [15:0] s4_acc;
  logic [3:0]         pilot_bits;
  logic               s4_pilot;
  logic signed [7:0]  step_i;
  logic signed [7:0]  step_q;
  logic signed [17:0] acc_sum;

  assign s4_word = held_finger[s4_lane][46:12];
  assign s4_est_i = s4_word[19:12];
  assign s4_est_q = s4_word[27:20];
  assign s4_acc = s4_word[43:28];

  // pilot bits of slot formats 0, 0A, 0B, 1, 2, 2A, 2B, 3
  always_comb begin
    case (s4_word[46:44])
      3'd0:    pilot_bits = 4'd6;
      3'd1:    pilot_bits = 4'd5;
      3'd2:    pilot_bits = 4'd4;
      3'd3:    pilot_bits = 4'd8;
      3'd4:    pilot_bits = 4'd5;
      3'd5:    pilot_bits = 4'd4;
      3'd6:    pilot_bits = 4'd3;
      default: pilot_bits = 4'd7;
    endcase
  end

  assign s4_pilot = (held_slot < pilot_bits);
  assign step_i = 8'((9'(s4_m_i) - 9'(s4_est_i)) >>> 2);
  assign step_q = 8'((9'(s4_m_q) - 9'(s4_est_q)) >>> 2);
  assign acc_sum = 18'(s4_acc) + 18'(s4_difference >>> 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_lane <= s4_lane;
    s5_est_i <= s4_pilot ? s4_est_i + step_i : s4_est_i;
    s5_est_q <= s4_pilot ? s4_est_q + step_q : s4_est_q;
    if (acc_sum > 18'sd32767) begin
      s5_acc <= 16'sd32767;
    end else if (acc_sum < -18'sd32768) begin
      s5_acc <= -16'sd32768;
    end else begin
      s5_acc <= acc_sum[15:0];
    end
  end

  // stage 6: move the delay and write back
  logic [47:44] s5_format_valid;
  logic [11:0]  s5_word;
  logic [10:0]  s5_delay;
  logic        early_stronger;
  logic        late_stronger;

  assign s5_format_valid = held_finger[s5_lane][47:44];
  assign s5_word = held_finger[s5_lane][11:0];
  assign s5_delay = s5_word[10:0];
  assign early_stronger = (s5_acc >= 16'sd4096);
  assign late_stronger = (s5_acc <= -16'sd4096);

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_write <= held_user_valid & s5_format_valid[47];
    wb_last <= (s5_lane == LANE_BITS'(LANES - 1));
    wb_lane <= 3'(s5_lane);
    wb_entry <= held_pass;
    wb_word[47:44] <= s5_format_valid;
    wb_word[43:28] <= (early_stronger | late_stronger) ? 16'd0 : s5_acc;
    wb_word[27:20] <= s5_est_q;
    wb_word[19:12] <= s5_est_i;
    wb_word[11] <= s5_word[11];
    if (early_stronger) begin
      wb_word[10:0] <= (s5_delay == 11'd0) ? s5_delay : s5_delay - 11'd1;
    end else if (late_stronger) begin
      wb_word[10:0] <= (s5_delay == 11'd2047) ? s5_delay : s5_delay + 11'd1;
    end else begin
      wb_word[10:0] <= s5_delay;
    end
  end

  // pass pairing rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(corr_valid[0] && !held))
        else $error("correlations without a retired pass");
      assert (!(corr_valid[0] && (scanning || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid)))
        else $error("correlations while the previous pass is still updated");
      assert (!(pass_retire && held))
        else $error("pass retired before the previous one was updated");
      assert (corr_valid == {LANES{corr_valid[0]}})
        else $error("lane correlation strobes disagree");
    end
  end

endmodule
