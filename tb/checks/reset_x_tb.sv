// Reset X check
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RELEASE_CYCLE = 20;
  localparam int CHECK_FROM = 3;
  localparam int RUN_CYCLES = 2500;

  logic        core_clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        smp_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] smp_tdata = '0;
  logic [1:0]  smp_tuser = '0;
  logic        smp_tvalid = 1'b0;
  logic        smp_tready;
  logic [63:0] pkt_tdata = '0;
  logic        pkt_tvalid = 1'b0;
  logic        pkt_tlast = 1'b0;
  logic        pkt_tready;
  logic [31:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic        rpt_tready = 1'b1;
  logic [63:0] sym_tdata;
  logic        sym_tvalid;
  logic        sym_tlast;
  logic        sym_tready = 1'b1;

  rake_slice dut (.*);

  string fault = "none";
  int    cycle = 0;
  int    checked = 0;
  int    unknown = 0;

  // In a layout netlist scan_out follows the last flop of each chain, which has no reset,
  // so it is known only once a shift has filled it; +scan_out_free leaves it unjudged.
  bit    scan_out_free;

  initial begin
    scan_out_free = $test$plusargs("scan_out_free");
    if (scan_out_free)
      $display("reset_x: scan_out not judged, since it follows chain flops without reset");
  end
  int    reports = 0;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    $display("reset_x: fault %s, resets released at cycle %0d, checks from cycle %0d to %0d", fault,
             RELEASE_CYCLE, CHECK_FROM, RUN_CYCLES);
  end

  // clocks
  always #0.4715ns core_clk = ~core_clk;

  initial begin
    #1.337ns;
    forever #4.069ns smp_clk = ~smp_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // assert both resets at once, release on a falling edge
  initial begin
    #0.1ns;
    if (fault != "no_reset") begin
      core_rst_n = 1'b0;
      smp_rst_n = 1'b0;
    end
    wait (cycle == RELEASE_CYCLE);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    smp_rst_n = 1'b1;
  end

  // Four blocks of 16 beats start a round within some 600 cycles, which then reads
  // words of the sample buffers that were never written.
  localparam int BLOCK_BEATS = 16;
  localparam int STREAM_BEATS = 4 * BLOCK_BEATS;

  int beats = 0;

  always @(posedge smp_clk) begin
    int next;
    next = beats + int'(smp_tvalid === 1'b1 && smp_tready === 1'b1);
    beats <= next;
    smp_tvalid <= (cycle > RELEASE_CYCLE + 10) && (next < STREAM_BEATS);
    smp_tuser <= (next == 0) ? 2'b11 : {1'b0, next % BLOCK_BEATS == 0};
    smp_tdata <= 32'h1020_3040 + 32'(next);
  end

  // send packets
  task automatic send(input logic [63:0] data, input logic last);
    pkt_tdata <= data;
    pkt_tlast <= last;
    pkt_tvalid <= 1'b1;
    @(posedge core_clk);
    while (!pkt_tready)
      @(posedge core_clk);
    pkt_tvalid <= 1'b0;
  endtask

  // User 0 with one finger and node set 1 waits for the round of cell block 0, then a
  // status query, an interval status query and a refused packet follow.
  initial begin
    wait (cycle == 300);
    @(posedge core_clk);
    send(64'h0, 1'b1);
    send({4'h1, 8'd0, 3'd0, 8'd0, 41'd0}, 1'b0);
    send({1'b0, 1'b1, 4'd1, 8'd0, 25'h1ff_ffff, 25'h100_0005}, 1'b1);
    send({4'h2, 8'd0, 3'd0, 8'd0, 41'd0}, 1'b0);
    send({32'd0, 1'b1, 3'd0, 8'sd0, 8'sd64, 1'b0, 11'd0}, 1'b1);
    send({4'h4, 60'd0}, 1'b1);
    send({4'h5, 60'd0}, 1'b1);
    send({4'h7, 8'h12, 3'd0, 8'h34, 41'd0}, 1'b1);
    if (fault == "x_input") begin
      $display("reset_x: pkt_tvalid driven unknown from cycle %0d", cycle);
      pkt_tvalid <= 1'bx;
    end
  end

  // count the packets on the output streams
  int symbols = 0;
  int symbol_beats = 0;
  int unknown_beats = 0;

  always @(posedge core_clk)
    if (sym_tvalid === 1'b1 && sym_tready) begin
      symbol_beats <= symbol_beats + 1;
      if ($isunknown(sym_tdata))
        unknown_beats <= unknown_beats + 1;
      if (sym_tlast === 1'b1)
        symbols <= symbols + 1;
    end

  // count the report beats
  always @(posedge core_clk)
    if (rpt_tvalid === 1'b1 && rpt_tready && rpt_tlast === 1'b1)
      reports <= reports + 1;

  // check the control outputs
  int unknown_by_output[string];

  task automatic check(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("reset_x: cycle %0d: %s is %b", cycle, name, value);
      unknown++;
      if (unknown_by_output.exists(name))
        unknown_by_output[name]++;
      else
        unknown_by_output[name] = 1;
    end
  endtask

  always @(posedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      check("pkt_tready", 8'(pkt_tready));
      check("rpt_tvalid", 8'(rpt_tvalid));
      check("rpt_tlast", 8'(rpt_tlast));
      check("sym_tvalid", 8'(sym_tvalid));
      check("sym_tlast", 8'(sym_tlast));
      if (!scan_out_free)
        check("scan_out", scan_out);
      checked++;
    end
  end

  always @(posedge smp_clk)
    if (cycle >= CHECK_FROM)
      check("smp_tready", 8'(smp_tready));

  // judge
  initial begin
    wait (cycle == RUN_CYCLES);
    $display("reset_x: %0d core cycles checked, %0d sample beats taken, %0d reports, %0d symbol packets", checked,
             beats, reports, symbols);
    $display("reset_x: %0d of %0d symbol beats carry unknown data", unknown_beats, symbol_beats);
    if (unknown == 0 && reports == 3 && symbols == 1) begin
      $display("reset_x: every control output known from cycle %0d on", CHECK_FROM);
      $display("PASS");
    end else if (unknown == 0) begin
      $display("reset_x: expected 3 reports and 1 symbol packet");
      $display("FAIL");
    end else begin
      $display("reset_x: %0d unknown values on the control outputs", unknown);
      foreach (unknown_by_output[name])
        $display("reset_x: %s unknown in %0d cycles of its clock", name, unknown_by_output[name]);
      $display("FAIL");
    end
    $finish;
  end

endmodule
