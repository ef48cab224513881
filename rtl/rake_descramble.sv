// Long-code descrambler
module rake_descramble (
  input  logic              clk,
  input  logic              rst,

  input  logic [15:0]       early,
  input  logic [15:0]       prompt,
  input  logic [15:0]       late,
  input  logic              c1_neg,
  input  logic              s_neg,
  input  logic              first_in,
  input  logic              last_in,

  output logic signed [9:0] early_i,
  output logic signed [9:0] early_q,
  output logic signed [9:0] prompt_i,
  output logic signed [9:0] prompt_q,
  output logic signed [9:0] late_i,
  output logic signed [9:0] late_q,
  output logic              first_out,
  output logic              last_out
);

  // Give x times the conjugate code, y = c1 (xI + s xQ) + j c1 (xQ - s xI).
  function automatic logic signed [9:0] negate_if(input logic signed [7:0] value, input logic negate);
    logic signed [9:0] wide;
    wide = 10'(value);
    return negate ? -wide : wide;
  endfunction

  function automatic logic [19:0] descramble(input logic [15:0] sample, input logic c1, input logic s);
    logic signed [7:0] x_i;
    logic signed [7:0] x_q;
    logic              c1_times_s;
    logic signed [9:0] y_i;
    logic signed [9:0] y_q;
    x_i = sample[7:0];
    x_q = sample[15:8];
    c1_times_s = c1 ^ s;
    y_i = negate_if(x_i, c1) + negate_if(x_q, c1_times_s);
    y_q = negate_if(x_q, c1) + negate_if(x_i, !c1_times_s);
    return {y_q, y_i};
  endfunction

  always_ff @(posedge clk) begin
    {early_q, early_i} <= descramble(early, c1_neg, s_neg);
    {prompt_q, prompt_i} <= descramble(prompt, c1_neg, s_neg);
    {late_q, late_i} <= descramble(late, c1_neg, s_neg);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_out <= 1'b0;
      last_out <= 1'b0;
    end else begin
      first_out <= first_in;
      last_out <= last_in;
    end
  end

endmodule
