// Early, prompt and late correlators
module rake_correlators (
  input  logic               clk,
  input  logic               rst,

  input  logic               first_in,
  input  logic               last_in,
  input  logic signed [9:0]  early_i,
  input  logic signed [9:0]  early_q,
  input  logic signed [9:0]  prompt_i,
  input  logic signed [9:0]  prompt_q,
  input  logic signed [9:0]  late_i,
  input  logic signed [9:0]  late_q,

  output logic               corr_valid,
  output logic signed [17:0] corr_e_i,
  output logic signed [17:0] corr_e_q,
  output logic signed [17:0] corr_p_i,
  output logic signed [17:0] corr_p_q,
  output logic signed [17:0] corr_l_i,
  output logic signed [17:0] corr_l_q
);

  // accumulate, restart at chip 0
  logic [5:0][17:0] sum;
  logic [5:0][17:0] total;
  logic [5:0][9:0]  sample;

  assign sample = {late_q, late_i, prompt_q, prompt_i, early_q, early_i};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      total[k] = (first_in ? 18'd0 : sum[k]) + 18'($signed(sample[k]));
    end
  end

  always_ff @(posedge clk) begin
    sum <= total;
  end

  // Hold the block's sums until the next pass's, so the update unit can take
  // the lanes in turn.
  always_ff @(posedge clk) begin
    if (last_in) begin
      {corr_l_q, corr_l_i, corr_p_q, corr_p_i, corr_e_q, corr_e_i} <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= last_in;
    end
  end

endmodule
