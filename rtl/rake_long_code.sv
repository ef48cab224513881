// Uplink long scrambling code generator
module rake_long_code
  import rake_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             pass_start,
  input  logic [62:0]      seed_word,
  input  logic [7:0]       seed_user,
  input  logic             seed_last,

  output logic [LANES-1:0] code_valid,
  output logic [LANES-1:0] code_c1_neg,
  output logic [LANES-1:0] code_s_neg,

  output logic             uwb_valid,
  output logic             uwb_write,
  output logic [7:0]       uwb_user,
  output logic [62:0]      uwb_word
);

  typedef logic [24:0][24:0] matrix_t;

  // Multiply two GF(2) matrices. Row i of a matrix is the mask of input bits
  // that feed output bit i.
  function automatic matrix_t matrix_product(input matrix_t left, input matrix_t right);
    matrix_t product;
    for (int row = 0; row < 25; row++) begin
      product[row] = '0;
      for (int column = 0; column < 25; column++) begin
        if (left[row][column]) begin
          product[row] = product[row] ^ right[column];
        end
      end
    end
    return product;
  endfunction

  // Build the frame wrap matrix. The x recursion has period 2^25 - 1, so the
  // 2^25 - 1 - 38,400 forward steps equal 38,400 steps of the inverse recursion.
  function automatic matrix_t frame_wrap_matrix();
    matrix_t power;
    matrix_t result;
    int steps;
    steps = FRAME_BLOCKS * CHIPS;
    for (int row = 0; row < 25; row++) begin
      result[row] = 25'(1) << row;
      power[row] = (row == 0) ? ((25'(1) << 24) | (25'(1) << 2)) : (25'(1) << (row - 1));
    end
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (steps[bit_index]) begin
        result = matrix_product(result, power);
      end
      power = matrix_product(power, power);
    end
    return result;
  endfunction

  localparam matrix_t WRAP = frame_wrap_matrix();

  // delay the load to chip 0 minus two
  logic [CHIP_LEAD-4:0] start_delay;
  logic                 load;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[CHIP_LEAD-5:0], pass_start};
    end
  end

  assign load = start_delay[CHIP_LEAD-4];

  // step the generator over the block
  logic [24:0] x;
  logic [24:0] y;
  logic [7:0]  chip;
  logic        running;
  logic        finish;
  logic [7:0]  active_block;
  logic [3:0]  active_nodeset;
  logic        active_valid;
  logic [7:0]  active_user;
  logic        active_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= running & (chip == 8'd255);
      if (load) begin
        running <= 1'b1;
      end else if (running && chip == 8'd255) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      x <= seed_word[24:0];
      y <= seed_word[49:25];
      chip <= '0;
      active_block <= seed_word[57:50];
      active_nodeset <= seed_word[61:58];
      active_valid <= seed_word[62];
      active_user <= seed_user;
      active_last <= seed_last;
    end else if (running) begin
      x <= {x[3] ^ x[0], x[24:1]};
      y <= {y[3] ^ y[2] ^ y[1] ^ y[0], y[24:1]};
      chip <= chip + 8'd1;
    end
  end

  // form the code bits
  logic z1;
  logic z2;
  logic z2_even;
  logic stage_valid;
  logic stage_c1_neg;
  logic stage_s_neg;

  assign z1 = x[0] ^ y[0];
  assign z2 = x[4] ^ x[7] ^ x[18] ^ y[4] ^ y[6] ^ y[17];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    stage_c1_neg <= z1;
    stage_s_neg <= chip[0] ? ~z2_even : z2;
    if (!chip[0]) begin
      z2_even <= z2;
    end
  end

  // register the bits near each lane
  for (genvar l = 0; l < LANES; l++) begin : g_out
    always_ff @(posedge clk) begin
      if (rst) begin
        code_valid[l] <= 1'b0;
      end else begin
        code_valid[l] <= stage_valid;
      end
    end

    always_ff @(posedge clk) begin
      code_c1_neg[l] <= stage_c1_neg;
      code_s_neg[l] <= stage_s_neg;
    end
  end

  // return the state 256 chips on, wrapped at the frame end
  logic        wrap;
  logic [24:0] x_wrapped;

  assign wrap = (active_block == 8'(FRAME_BLOCKS - 1));

  always_comb begin
    for (int row = 0; row < 25; row++) begin
      x_wrapped[row] = ^(WRAP[row] & x);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uwb_valid <= 1'b0;
    end else begin
      uwb_valid <= finish & active_last;
    end
  end

  logic finish_clk;

  rake_clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (finish),
    .test_mode (test_mode),
    .gated_clk (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    uwb_write <= active_valid;
    uwb_user <= active_user;
    uwb_word[24:0] <= wrap ? x_wrapped : x;
    uwb_word[49:25] <= wrap ? '1 : y;
    uwb_word[57:50] <= wrap ? 8'd0 : active_block + 8'd1;
    uwb_word[61:58] <= active_nodeset;
    uwb_word[62] <= active_valid;
  end

endmodule
