// Delay line unit testbench
module rake_delay_line_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;

  always #1 clk = !clk;

  // The first four are the tree's levels 3 to 6, behind the head register
  // from level 4. The rest cover one group, a last group of one word, the
  // shortest line, equal groups and wide groups.
  localparam int CONFIGS = 10;
  localparam int WIDTHS [CONFIGS] = '{22, 24, 26, 28, 5, 7, 6, 9, 3, 4};
  localparam int DEPTHS [CONFIGS] = '{4, 7, 15, 31, 2, 5, 8, 32, 16, 12};
  localparam int SIZES [CONFIGS] = '{1, 2, 4, 4, 1, 2, 4, 8, 15, 5};
  localparam int CYCLES = 40000;

  int checks [CONFIGS];
  int errors [CONFIGS];
  int gate_checks [CONFIGS];
  int gate_errors [CONFIGS];

  for (genvar c = 0; c < CONFIGS; c++) begin : g_config
    localparam int WIDTH = WIDTHS[c];
    localparam int DEPTH = DEPTHS[c];
    localparam int GROUP = SIZES[c];
    localparam int GROUPS = (DEPTH - 1 + GROUP - 1) / GROUP;

    logic [WIDTH-1:0]            push;
    logic [WIDTH-1:0]            pop;
    logic [DEPTH-1:0][WIDTH-1:0] line;
    logic [WIDTH-1:0]            last_push;
    int                          clean;
    logic                        was_test;

    rake_delay_line #(.WIDTH(WIDTH), .DEPTH(DEPTH), .GROUP(GROUP)) dut (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .push      (push),
      .pop       (pop)
    );

    // reference shift register
    always @(posedge clk) begin
      line <= {line[DEPTH-2:0], push};
      last_push <= push;
      was_test <= test_mode;
      clean <= rst || test_mode ? 0 : clean + 1;
    end

    // drive a new word each cycle
    always @(negedge clk) begin
      push <= WIDTH'({$urandom, $urandom});
    end

    // Compare once every word in the line was pushed after the last reset or test cycle.
    always @(negedge clk) begin
      if (!rst && !test_mode && clean >= DEPTH) begin
        checks[c]++;
        if (pop !== line[DEPTH-1]) begin
          errors[c]++;
          if (errors[c] <= 5) begin
            $display("MISMATCH depth %0d group %0d: pop %h, expected %h", DEPTH, GROUP, pop, line[DEPTH-1]);
          end
        end
      end
    end

    // In test mode every group takes the word pushed.
    for (genvar g = 0; g < GROUPS; g++) begin : g_gate
      always @(negedge clk) begin
        if (was_test) begin
          gate_checks[c]++;
          if (dut.g_group[g].word[0] !== last_push) begin
            gate_errors[c]++;
            if (gate_errors[c] <= 5) begin
              $display("MISMATCH depth %0d group %0d: group %0d not clocked in test mode", DEPTH, GROUP, g);
            end
          end
        end
      end
    end
  end

  // Release reset, then run with short resets and test mode phases at random.
  initial begin
    int total_checks;
    int total_errors;
    for (int c = 0; c < CONFIGS; c++) begin
      checks[c] = 0;
      errors[c] = 0;
      gate_checks[c] = 0;
      gate_errors[c] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      rst = $urandom_range(999) == 0;
      if (test_mode) begin
        test_mode = $urandom_range(9) != 0;
      end else begin
        test_mode = $urandom_range(1999) == 0;
      end
      if (cycle % 10000 == 0) begin
        $display("delay line: cycle %0d", cycle);
      end
    end
    rst = 1'b0;
    test_mode = 1'b0;
    repeat (40) @(negedge clk);

    total_checks = 0;
    total_errors = 0;
    for (int c = 0; c < CONFIGS; c++) begin
      $display("delay line: depth %0d group %0d, %0d checks, %0d mismatches, %0d test mode checks, %0d misses",
               DEPTHS[c], SIZES[c], checks[c], errors[c], gate_checks[c], gate_errors[c]);
      total_checks += checks[c];
      total_errors += errors[c] + gate_errors[c];
      if (checks[c] < CYCLES / 2 || gate_checks[c] == 0) begin
        total_errors++;
        $display("delay line: too few checks at depth %0d", DEPTHS[c]);
      end
    end
    $display("delay line: %0d checks, %0d mismatches", total_checks, total_errors);
    if (total_errors != 0) begin
      $display("delay line: 0 passed, 1 failed");
      $fatal(1, "delay line test failed");
    end
    $display("delay line: 1 passed, 0 failed");
    $finish;
  end

endmodule
