// Scan shift check
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 16384;
  localparam int TAIL = 64;

  logic        tester_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        smp_tready;
  logic        pkt_tready;
  logic [31:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic [63:0] sym_tdata;
  logic        sym_tvalid;
  logic        sym_tlast;

  // Both clocks come from the tester, and the resets stay released, which test mode passes
  // straight through.
  rake_slice dut (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .core_rst_n (1'b1),
    .smp_rst_n  (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_tdata  (32'd0),
    .smp_tuser  (2'd0),
    .smp_tvalid (1'b0),
    .smp_tready (smp_tready),
    .pkt_tdata  (64'd0),
    .pkt_tvalid (1'b0),
    .pkt_tlast  (1'b0),
    .pkt_tready (pkt_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tlast  (rpt_tlast),
    .rpt_tready (1'b1),
    .sym_tdata  (sym_tdata),
    .sym_tvalid (sym_tvalid),
    .sym_tlast  (sym_tlast),
    .sym_tready (1'b1)
  );

  always #5ns tester_clk = ~tester_clk;

  // Skew between the clock ports
  // Only the later clock is delayed from the tester clock. The bench drives and strobes on
  // the tester's falling edge, which stays at least 1 ns clear of both rising edges up to
  // MAX_SKEW_PS either way.
  localparam int MAX_SKEW_PS = 4000;
  int      skew_ps = 0;
  realtime core_delay = 0.0;
  realtime smp_delay = 0.0;

  initial begin
    void'($value$plusargs("skew_ps=%d", skew_ps));
    if (skew_ps > MAX_SKEW_PS || skew_ps < -MAX_SKEW_PS) begin
      $display("scan: a skew of %0d ps is beyond the bench's %0d ps either way", skew_ps, MAX_SKEW_PS);
      $display("FAIL");
      $finish;
    end
    if (skew_ps > 0)
      smp_delay = skew_ps * 1ps;
    else
      core_delay = -skew_ps * 1ps;
    $display("scan: core_clk %0d ps and smp_clk %0d ps behind the tester clock", skew_ps < 0 ? -skew_ps : 0,
             skew_ps > 0 ? skew_ps : 0);
  end

  always @(tester_clk) begin
    core_clk <= #(core_delay) tester_clk;
    smp_clk <= #(smp_delay) tester_clk;
  end

  // chain lengths from the chain list
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("scan: no +length%0d given", c);
        $display("FAIL");
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
    end
    if (2 * longest + TAIL > MAX_SHIFTS) begin
      $display("scan: chains of %0d flops are longer than the bench takes", longest);
      $display("FAIL");
      $finish;
    end
  end

  // Inputs change on the falling edge and outputs are read there too, half a period
  // from the shifting edge.
  logic [CHAINS-1:0] sent [MAX_SHIFTS];
  logic [CHAINS-1:0] seen [MAX_SHIFTS];
  logic [CHAINS-1:0] baseline;
  logic [31:0]       lfsr [CHAINS];
  int                errors = 0;

  function automatic logic [31:0] step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    int shifts;
    int measured;
    int compared;
    int wrong;
    logic inverted;

    @(negedge tester_clk);
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 32'h1234_5678 * (c + 1) + 32'd99;

    // flush every chain with zeros
    $display("scan: flushing with %0d zeros", longest + 16);
    scan_in = '0;
    repeat (longest + 16) @(negedge tester_clk);
    baseline = scan_out;

    // a one, then a pseudo-random pattern that fills every chain and comes out again
    shifts = 2 * longest + TAIL;
    $display("scan: shifting %0d pattern bits through every chain", shifts);
    for (int k = 0; k < shifts; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = (k == 0) ? 1'b1 : lfsr[c][0];
        lfsr[c] = step(lfsr[c]);
      end
      sent[k] = scan_in;
      @(negedge tester_clk);
      seen[k] = scan_out;
    end

    // each chain shows the one after its length, inverted once per flop
    for (int c = 0; c < CHAINS; c++) begin
      measured = 0;
      for (int k = shifts - 1; k >= 0; k--)
        if (seen[k][c] !== baseline[c])
          measured = k + 1;
      inverted = baseline[c];
      compared = 0;
      wrong = 0;
      for (int k = length[c] - 1; k < shifts; k++) begin
        compared++;
        if (seen[k][c] !== (sent[k - length[c] + 1][c] ^ 1'(length[c] % 2)))
          wrong++;
      end
      $display("scan: chain %0d: %0d flops listed, measured %0d, output %s, %0d of %0d bits wrong", c, length[c],
               measured, $isunknown(baseline[c]) ? "unknown" : (inverted ? "inverted" : "not inverted"), wrong,
               compared);
      if ($isunknown(baseline[c])) begin
        $display("scan: chain %0d still unknown after the flush", c);
        errors++;
      end else if (inverted != 1'(length[c] % 2)) begin
        $display("scan: chain %0d should %s its input after %0d flops", c, length[c] % 2 ? "invert" : "not invert",
                 length[c]);
        errors++;
      end
      if (measured != length[c]) begin
        $display("scan: chain %0d is %0d flops long, the list gives %0d", c, measured, length[c]);
        errors++;
      end
      if (wrong != 0)
        errors++;
    end

    if (errors == 0) begin
      $display("scan: %0d chains shift with their listed lengths and inversions", CHAINS);
      $display("PASS");
    end else begin
      $display("scan: %0d faults", errors);
      $display("FAIL");
    end
    $finish;
  end

endmodule
