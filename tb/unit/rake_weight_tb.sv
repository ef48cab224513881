// Weight unit testbench
module rake_weight_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic              estimate_load = 1'b0;
  logic              finger_valid = 1'b1;
  logic signed [7:0] est_i = '0;
  logic signed [7:0] est_q = '0;
  logic signed [9:0] y_i = '0;
  logic signed [9:0] y_q = '0;
  logic              first_in = 1'b0;
  logic signed [7:0] w_i;
  logic signed [7:0] w_q;
  logic              first_out;

  rake_weight dut (
    .clk           (clk),
    .rst           (rst),
    .estimate_load (estimate_load),
    .finger_valid  (finger_valid),
    .est_i         (est_i),
    .est_q         (est_q),
    .y_i           (y_i),
    .y_q           (y_q),
    .first_in      (first_in),
    .w_i           (w_i),
    .w_q           (w_q),
    .first_out     (first_out)
  );

  localparam int LATENCY = 3;

  int errors = 0;
  int checks = 0;
  int want_i [$];
  int want_q [$];
  int want_first [$];

  function automatic int sat8(input int value);
    return value > 127 ? 127 : (value < -128 ? -128 : value);
  endfunction

  // w = sat8((z + 128) >>> 8) with z = y conj(h), h zero for an invalid finger
  function automatic void expect_value(input int yi, input int yq, input int hi, input int hq, input int first);
    int zi;
    int zq;
    zi = yi * hi + yq * hq;
    zq = yq * hi - yi * hq;
    want_i.push_back(sat8((zi + 128) >>> 8));
    want_q.push_back(sat8((zq + 128) >>> 8));
    want_first.push_back(first);
  endfunction

  // check the output three cycles on
  always @(posedge clk) begin
    if (!rst && want_i.size() > LATENCY) begin
      int wi;
      int wq;
      int wf;
      wi = want_i.pop_front();
      wq = want_q.pop_front();
      wf = want_first.pop_front();
      checks++;
      if (int'(w_i) != wi || int'(w_q) != wq || int'(first_out) != wf) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH got (%0d, %0d, %0d) want (%0d, %0d, %0d)", w_i, w_q, first_out, wi, wq, wf);
        end
      end
    end
  end

  // Run blocks of chips under one estimate: the extremes of y and h, then
  // random ones, and an invalid finger.
  int corner [6] = '{-256, 256, -255, 255, 0, 1};
  int estimate [5] = '{-128, 127, 0, -1, 64};

  int held_h_i = 0;
  int held_h_q = 0;
  int held_y_i = 0;
  int held_y_q = 0;

  task automatic run_block(input int hi, input int hq, input bit valid, input int chips, input bit corners);
    int h_i;
    int h_q;
    // the load cycle still weights the held input by the old estimate
    first_in = 1'b0;
    expect_value(held_y_i, held_y_q, held_h_i, held_h_q, 0);
    est_i = 8'(hi);
    est_q = 8'(hq);
    finger_valid = valid;
    estimate_load = 1'b1;
    @(negedge clk);
    estimate_load = 1'b0;
    est_i = 8'($urandom);
    est_q = 8'($urandom);
    h_i = valid ? hi : 0;
    h_q = valid ? hq : 0;
    held_h_i = h_i;
    held_h_q = h_q;
    for (int c = 0; c < chips; c++) begin
      int yi;
      int yq;
      if (corners) begin
        yi = corner[c % 6];
        yq = corner[(c / 6) % 6];
      end else begin
        yi = $urandom_range(0, 512) - 256;
        yq = $urandom_range(0, 512) - 256;
      end
      y_i = 10'(yi);
      y_q = 10'(yq);
      first_in = c == 0;
      held_y_i = yi;
      held_y_q = yq;
      expect_value(yi, yq, h_i, h_q, c == 0);
      @(negedge clk);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    // prime the pipeline with known values
    for (int k = 0; k < LATENCY; k++) begin
      expect_value(0, 0, 0, 0, 0);
    end
    for (int a = 0; a < 5; a++) begin
      for (int b = 0; b < 5; b++) begin
        $display("weight: estimate (%0d, %0d)", estimate[a], estimate[b]);
        run_block(estimate[a], estimate[b], 1'b1, 36, 1'b1);
      end
    end
    for (int k = 0; k < 200; k++) begin
      run_block(int'($signed(8'($urandom))), int'($signed(8'($urandom))), k % 17 != 3, 64, 1'b0);
    end
    repeat (LATENCY + 2) @(negedge clk);
    $display("weight: %0d checks, %0d mismatches", checks, errors);
    if (errors != 0 || checks < 10000) begin
      $display("weight: 0 passed, 1 failed");
      $fatal(1, "weight test failed");
    end
    $display("weight: 1 passed, 0 failed");
    $finish;
  end

endmodule
