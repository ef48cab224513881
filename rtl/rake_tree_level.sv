// Code tree level, radix-2 delay-feedback butterfly
module rake_tree_level #(
  parameter int LEVEL = 1,
  localparam int IN_W = 7 + LEVEL,
  localparam int OUT_W = 8 + LEVEL
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    start_in,
  input  logic signed [IN_W-1:0]  in_i,
  input  logic signed [IN_W-1:0]  in_q,

  input  logic signed [OUT_W-1:0] pop_i,
  input  logic signed [OUT_W-1:0] pop_q,
  output logic signed [OUT_W-1:0] push_i,
  output logic signed [OUT_W-1:0] push_q,

  output logic signed [OUT_W-1:0] out_i,
  output logic signed [OUT_W-1:0] out_q,
  output logic                    out_first,
  output logic                    start_out
);

  localparam logic [LEVEL-1:0] HALF = LEVEL'(1) << (LEVEL - 1);

  // group phase, restarted by chip 0
  logic [LEVEL-1:0] position;
  logic [LEVEL-1:0] phase;
  logic             first_group;
  logic             in_first_group;
  logic             midpoint;

  assign phase = start_in ? '0 : position;
  assign in_first_group = start_in | first_group;
  assign midpoint = in_first_group && phase == HALF;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      first_group <= 1'b0;
      start_out <= 1'b0;
      out_first <= 1'b0;
    end else begin
      position <= phase + LEVEL'(1);
      first_group <= in_first_group && !midpoint;
      start_out <= midpoint;
      out_first <= start_in;
    end
  end

  // Store in the first half of a group and emit the stored difference. In
  // the second half emit the sum and store the difference.
  logic                    second_half;
  logic signed [OUT_W-1:0] wide_i;
  logic signed [OUT_W-1:0] wide_q;

  assign second_half = phase[LEVEL-1];
  assign wide_i = OUT_W'(in_i);
  assign wide_q = OUT_W'(in_q);
  assign push_i = second_half ? pop_i - wide_i : wide_i;
  assign push_q = second_half ? pop_q - wide_q : wide_q;

  always_ff @(posedge clk) begin
    out_i <= second_half ? pop_i + wide_i : pop_i;
    out_q <= second_half ? pop_q + wide_q : pop_q;
  end

endmodule
