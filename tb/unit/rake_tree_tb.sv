// Code tree unit testbench
module rake_tree_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic              start;
  logic signed [7:0] w_i;
  logic signed [7:0] w_q;
  logic [8:1][15:0]  level_i;
  logic [8:1][15:0]  level_q;
  logic [8:1]        level_first;

  rake_tree dut (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (1'b0),
    .start       (start),
    .w_i         (w_i),
    .w_q         (w_q),
    .level_i     (level_i),
    .level_q     (level_q),
    .level_first (level_first)
  );

  localparam int PASSES = 9;

  // chips of every pass, and the cycle chip 0 reached each level
  int chip_i [PASSES][256];
  int chip_q [PASSES][256];
  longint first_cycle [9][PASSES];
  longint start_cycle [PASSES];
  int seen [9];
  longint cycle = 0;
  int checks = 0;
  int errors = 0;

  function automatic int popcount(input int value);
    int n = 0;
    for (int b = 0; b < 16; b++) begin
      n += (value >> b) & 1;
    end
    return n;
  endfunction

  // Despread a node directly: the code of tree position q has chip k sign (-1)^popcount(q & k).
  function automatic int node(input int pass, input int level, input int q, input int group, input bit quadrature);
    int sum = 0;
    int span = 1 << level;
    for (int k = 0; k < span; k++) begin
      int value = quadrature ? chip_q[pass][group * span + k] : chip_i[pass][group * span + k];
      sum += popcount(q & k) % 2 == 1 ? -value : value;
    end
    return sum;
  endfunction

  // pick the chips of a pass
  function automatic void make_pass(input int pass);
    for (int c = 0; c < 256; c++) begin
      case (pass)
        0: begin
          chip_i[pass][c] = -128;
          chip_q[pass][c] = 127;
        end
        1: begin
          chip_i[pass][c] = popcount(c & 8'h55) % 2 == 1 ? -128 : 127;
          chip_q[pass][c] = popcount(c & 8'h02) % 2 == 1 ? 127 : -128;
        end
        default: begin
          chip_i[pass][c] = int'($signed(8'($urandom)));
          chip_q[pass][c] = int'($signed(8'($urandom)));
        end
      endcase
    end
  endfunction

  // record level tokens and check every output of every level
  always @(posedge clk) begin
    int half;
    longint position;
    int r;
    int group;
    int q;
    int want_i;
    int want_q;
    int got_i;
    int got_q;
    cycle <= cycle + 1;
    if (start) begin
      start_cycle[seen[0]] = cycle;
      seen[0] = seen[0] + 1;
    end
    if (!rst) begin
      for (int level = 1; level <= 8; level++) begin
        half = 1 << (level - 1);
        if (level_first[level]) begin
          // chip 0 reaches level L at T + 2^(L-1) - 1 + (L - 1), one cycle more to its register
          if (cycle - start_cycle[seen[level]] != longint'(half + level - 1)) begin
            errors++;
            $display("MISMATCH level %0d token at %0d cycles after chip 0", level, cycle - start_cycle[seen[level]]);
          end
          first_cycle[level][seen[level]] = cycle;
          seen[level] = seen[level] + 1;
        end
        for (int pass = 0; pass < seen[level]; pass++) begin
          position = cycle - first_cycle[level][pass];
          if (position >= longint'(half) && position < longint'(256 + half)) begin
            r = int'(position) % (1 << level);
            group = int'(position) >> level;
            q = r >= half ? r - half : r + half;
            if (r < half) begin
              group = group - 1;
            end
            want_i = node(pass, level, q, group, 1'b0);
            want_q = node(pass, level, q, group, 1'b1);
            got_i = int'($signed(level_i[level]));
            got_q = int'($signed(level_q[level]));
            checks++;
            if (got_i != want_i || got_q != want_q) begin
              errors++;
              if (errors < 10) begin
                $display("MISMATCH pass %0d level %0d position %0d: got (%0d, %0d) want (%0d, %0d)",
                         pass, level, position, got_i, got_q, want_i, want_q);
              end
            end
          end
        end
      end
    end
  end

  // Drive passes with 260-cycle spacing and some longer and odd gaps. Idle
  // cycles carry random values, which must not reach any node.
  int gaps [PASSES] = '{0, 0, 40, 1, 0, 0, 7, 0, 0};

  initial begin
    for (int b = 0; b < 9; b++) begin
      seen[b] = 0;
    end
    start = 1'b0;
    w_i = '0;
    w_q = '0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    for (int pass = 0; pass < PASSES; pass++) begin
      make_pass(pass);
      $display("tree: pass %0d at cycle %0d", pass, cycle);
      for (int c = 0; c < 256 + 4 + gaps[pass]; c++) begin
        start = c == 0;
        if (c < 256) begin
          w_i = 8'(chip_i[pass][c]);
          w_q = 8'(chip_q[pass][c]);
        end else begin
          w_i = 8'($urandom);
          w_q = 8'($urandom);
        end
        @(negedge clk);
      end
    end
    start = 1'b0;
    repeat (400) @(negedge clk);
    $display("tree: %0d node checks, %0d mismatches", checks, errors);
    if (errors != 0 || checks != PASSES * 256 * 8) begin
      $display("tree: 0 passed, 1 failed");
      $fatal(1, "tree test failed");
    end
    $display("tree: 1 passed, 0 failed");
    $finish;
  end

endmodule
