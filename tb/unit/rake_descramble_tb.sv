// Descrambler unit testbench
module rake_descramble_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic [15:0]       early;
  logic [15:0]       prompt;
  logic [15:0]       late;
  logic              c1_neg;
  logic              s_neg;
  logic              first_in;
  logic              last_in;
  logic signed [9:0] y [6];
  logic              first_out;
  logic              last_out;

  rake_descramble dut (
    .clk       (clk),
    .rst       (rst),
    .early     (early),
    .prompt    (prompt),
    .late      (late),
    .c1_neg    (c1_neg),
    .s_neg     (s_neg),
    .first_in  (first_in),
    .last_in   (last_in),
    .early_i   (y[0]),
    .early_q   (y[1]),
    .prompt_i  (y[2]),
    .prompt_q  (y[3]),
    .late_i    (y[4]),
    .late_q    (y[5]),
    .first_out (first_out),
    .last_out  (last_out)
  );

  int errors = 0;
  int checks = 0;

  // y = c1 (xI + s xQ) + j c1 (xQ - s xI), with c1 and s as +-1
  function automatic void check(input logic [15:0] sample, input int c1, input int s,
                                input logic signed [9:0] got_i, input logic signed [9:0] got_q);
    int x_i;
    int x_q;
    int want_i;
    int want_q;
    x_i = int'($signed(sample[7:0]));
    x_q = int'($signed(sample[15:8]));
    want_i = c1 * (x_i + s * x_q);
    want_q = c1 * (x_q - s * x_i);
    checks++;
    if (int'(got_i) != want_i || int'(got_q) != want_q) begin
      errors++;
      if (errors < 10) begin
        $display("MISMATCH x (%0d, %0d) c1 %0d s %0d: got (%0d, %0d) want (%0d, %0d)",
                 x_i, x_q, c1, s, got_i, got_q, want_i, want_q);
      end
    end
  endfunction

  // Sweep every I and Q pair for the prompt sample with all four code signs,
  // and random early and late samples.
  initial begin
    logic [15:0] held [3];
    int c1;
    int s;
    early = '0;
    prompt = '0;
    late = '0;
    c1_neg = 1'b0;
    s_neg = 1'b0;
    first_in = 1'b0;
    last_in = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int signs = 0; signs < 4; signs++) begin
      $display("descramble: c1_neg %0d s_neg %0d", signs >> 1, signs & 1);
      for (int value = 0; value < 65536; value++) begin
        early = 16'($urandom);
        prompt = 16'(value);
        late = 16'($urandom);
        c1_neg = 1'(signs >> 1);
        s_neg = 1'(signs);
        first_in = value == 0;
        last_in = value == 255;
        held = '{early, prompt, late};
        c1 = c1_neg ? -1 : 1;
        s = s_neg ? -1 : 1;
        @(negedge clk);
        check(held[0], c1, s, y[0], y[1]);
        check(held[1], c1, s, y[2], y[3]);
        check(held[2], c1, s, y[4], y[5]);
        if (first_out != (value == 0) || last_out != (value == 255)) begin
          errors++;
          $display("MISMATCH chip markers at value %0d", value);
        end
      end
    end
    $display("descramble: %0d checks, %0d mismatches", checks, errors);
    if (errors != 0) begin
      $display("descramble: 0 passed, 1 failed");
      $fatal(1, "descramble test failed");
    end
    $display("descramble: 1 passed, 0 failed");
    $finish;
  end

endmodule
