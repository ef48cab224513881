// Channel weight, prompt times the conjugate estimate
module rake_weight (
  input  logic              clk,
  input  logic              rst,

  input  logic              estimate_load,
  input  logic              finger_valid,
  input  logic signed [7:0] est_i,
  input  logic signed [7:0] est_q,

  input  logic signed [9:0] y_i,
  input  logic signed [9:0] y_q,
  input  logic              first_in,

  output logic signed [7:0] w_i,
  output logic signed [7:0] w_q,
  output logic              first_out
);

  // hold the estimate for the pass, zero for an invalid finger
  logic signed [7:0] h_i;
  logic signed [7:0] h_q;

  always_ff @(posedge clk) begin
    if (estimate_load) begin
      h_i <= finger_valid ? est_i : 8'sd0;
      h_q <= finger_valid ? est_q : 8'sd0;
    end
  end

  // Split each 10x8 product on the estimate's nibbles to fit a cycle: the
  // upper nibble is signed, the lower one unsigned.
  function automatic logic signed [13:0] times_high(input logic signed [9:0] y, input logic signed [3:0] nibble);
    return 14'(y) * 14'(nibble);
  endfunction

  function automatic logic signed [14:0] times_low(input logic signed [9:0] y, input logic [3:0] nibble);
    logic signed [4:0] positive;
    positive = {1'b0, nibble};
    return 15'(y) * 15'(positive);
  endfunction

  // stage 1, partial products
  logic signed [13:0] ii_high;
  logic signed [14:0] ii_low;
  logic signed [13:0] qq_high;
  logic signed [14:0] qq_low;
  logic signed [13:0] qi_high;
  logic signed [14:0] qi_low;
  logic signed [13:0] iq_high;
  logic signed [14:0] iq_low;

  always_ff @(posedge clk) begin
    ii_high <= times_high(y_i, h_i[7:4]);
    ii_low <= times_low(y_i, h_i[3:0]);
    qq_high <= times_high(y_q, h_q[7:4]);
    qq_low <= times_low(y_q, h_q[3:0]);
    qi_high <= times_high(y_q, h_i[7:4]);
    qi_low <= times_low(y_q, h_i[3:0]);
    iq_high <= times_high(y_i, h_q[7:4]);
    iq_low <= times_low(y_i, h_q[3:0]);
  end

  // stage 2, z = y conj(h) plus the rounding constant
  logic signed [18:0] z_i;
  logic signed [18:0] z_q;

  always_ff @(posedge clk) begin
    z_i <= (19'(ii_high) <<< 4) + 19'(ii_low) + (19'(qq_high) <<< 4) + 19'(qq_low) + 19'sd128;
    z_q <= (19'(qi_high) <<< 4) + 19'(qi_low) - (19'(iq_high) <<< 4) - 19'(iq_low) + 19'sd128;
  end

  // stage 3, shift and saturate
  function automatic logic signed [7:0] saturate(input logic signed [18:0] z);
    logic signed [10:0] shifted;
    shifted = 11'(z >>> 8);
    if (shifted > 11'sd127) begin
      return 8'sd127;
    end else if (shifted < -11'sd128) begin
      return -8'sd128;
    end
    return shifted[7:0];
  endfunction

  always_ff @(posedge clk) begin
    w_i <= saturate(z_i);
    w_q <= saturate(z_q);
  end

  // chip 0 marker
  logic [1:0] first_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pipe <= '0;
      first_out <= 1'b0;
    end else begin
      first_pipe <= {first_pipe[0], first_in};
      first_out <= first_pipe[1];
    end
  end

endmodule
