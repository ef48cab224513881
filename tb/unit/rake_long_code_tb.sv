// Long-code generator unit test
module rake_long_code_tb
  import rake_pkg::*;
#(
  parameter int LANES = 4
);

  localparam int PASSES = 16;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             test_mode = 1'b0;
  logic             pass_start = 1'b0;
  logic [62:0]      seed_word = '0;
  logic [7:0]       seed_user = '0;
  logic             seed_last = 1'b0;
  logic [LANES-1:0] code_valid;
  logic [LANES-1:0] code_c1_neg;
  logic [LANES-1:0] code_s_neg;
  logic             uwb_valid;
  logic             uwb_write;
  logic [7:0]       uwb_user;
  logic [62:0]      uwb_word;

  rake_long_code #(.LANES(LANES)) dut (.*);

  always #1 clk = ~clk;

  // expected values
  logic [63:0]  expected_seed [PASSES];
  logic         expected_last [PASSES];
  logic [63:0]  expected_after [PASSES];
  logic [255:0] expected_c1 [PASSES];
  logic [255:0] expected_s [PASSES];

  initial begin
    int file;
    int count;
    string path;
    if (!$value$plusargs("vectors_dir=%s", path)) begin
      path = "build/unit";
    end
    path = {path, "/long_code.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int p = 0; p < PASSES; p++) begin
      count = $fscanf(file, "%h %h %h %h %h", expected_seed[p], expected_last[p], expected_after[p],
                      expected_c1[p], expected_s[p]);
      if (count != 5) begin
        $fatal(1, "short vector file at pass %0d", p);
      end
    end
    $fclose(file);
  end

  // check the code bits and the write-back of every pass
  int errors = 0;
  int checked_chips = 0;
  int checked_writebacks = 0;
  int cycle = 0;
  int start_cycle [PASSES];
  int current = -1;
  int chip = 0;
  int code_pass = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pass_start) begin
      current <= current + 1;
      start_cycle[current + 1] <= cycle;
    end
  end

  always @(posedge clk) begin
    if (!rst && code_valid[0]) begin
      int p;
      p = code_pass;
      if (chip == 0 && cycle != start_cycle[p] + CHIP_LEAD) begin
        $error("pass %0d: chip 0 in cycle %0d, expected %0d", p, cycle - start_cycle[p], CHIP_LEAD);
        errors++;
      end
      for (int l = 0; l < LANES; l++) begin
        if (code_c1_neg[l] !== expected_c1[p][chip] || code_s_neg[l] !== expected_s[p][chip]) begin
          if (errors < 10) begin
            $error("pass %0d chip %0d lane %0d: c1 %b s %b, expected %b %b", p, chip, l,
                   code_c1_neg[l], code_s_neg[l], expected_c1[p][chip], expected_s[p][chip]);
          end
          errors++;
        end
      end
      checked_chips++;
      chip <= (chip == 255) ? 0 : chip + 1;
      if (chip == 255) begin
        code_pass <= code_pass + 1;
      end
    end
  end

  int writeback_pass = 0;

  always @(posedge clk) begin
    if (!rst && uwb_valid) begin
      while (writeback_pass < PASSES && !expected_last[writeback_pass]) begin
        writeback_pass++;
      end
      if (uwb_word !== expected_after[writeback_pass][62:0] || uwb_user !== 8'(writeback_pass)
          || uwb_write !== expected_seed[writeback_pass][62]) begin
        $error("pass %0d: write-back %h user %0d write %b, expected %h", writeback_pass, uwb_word,
               uwb_user, uwb_write, expected_after[writeback_pass][62:0]);
        errors++;
      end
      if (cycle > start_cycle[writeback_pass] + PASS_CYCLES + CHIP_LEAD - 3) begin
        $error("pass %0d: write-back too late, cycle %0d", writeback_pass, cycle - start_cycle[writeback_pass]);
        errors++;
      end
      checked_writebacks++;
      writeback_pass++;
    end
  end

  // run the passes 260 cycles apart
  initial begin
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(negedge clk);
    for (int p = 0; p < PASSES; p++) begin
      pass_start <= 1'b1;
      seed_word <= expected_seed[p][62:0];
      seed_user <= 8'(p);
      seed_last <= expected_last[p];
      @(negedge clk);
      pass_start <= 1'b0;
      repeat (PASS_CYCLES - 1) @(negedge clk);
      $display("pass %0d done, %0d chips checked", p, checked_chips);
    end
    repeat (300) @(negedge clk);
    if (checked_chips != PASSES * 256) begin
      $error("checked %0d chips, expected %0d", checked_chips, PASSES * 256);
      errors++;
    end
    $display("%0d chips and %0d write-backs checked", checked_chips, checked_writebacks);
    if (errors == 0) begin
      $display("PASS rake_long_code_tb");
    end else begin
      $display("FAIL rake_long_code_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
