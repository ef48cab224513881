// Packet receiver unit testbench
module rake_packet_rx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rake_pkg::*;

  parameter int LANES = 4;

  localparam int USERS = 32 * LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic [63:0] pkt_tdata;
  logic        pkt_tvalid;
  logic        pkt_tlast;
  logic        pkt_tready;
  logic        ctx_accept;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [3:0]  cmd_type;
  logic [7:0]  cmd_user;
  logic [2:0]  cmd_finger;
  logic [7:0]  cmd_block;
  logic [63:0] cmd_data;
  logic        hold_valid;
  logic [7:0]  hold_block;
  logic        err_valid;
  logic        err_ready;
  logic [3:0]  err_reason;
  logic [3:0]  err_type;
  logic [7:0]  err_user;
  logic [7:0]  err_block;
  logic        status_req;
  logic        status_interval;

  rake_packet_rx #(.LANES(LANES)) dut (.*);

  // expected events: kind 1 command, 2 error, 3 status, 4 interval status
  typedef struct {
    int          kind;
    logic [3:0]  code;
    logic [3:0]  ptype;
    logic [7:0]  user;
    logic [2:0]  finger;
    logic [7:0]  block;
    logic [63:0] data;
  } event_t;

  event_t expected [$];
  logic [64:0] beats [$];
  int errors;
  int seen;
  int gap_percent;
  int hold_percent;
  bit ready_low_ok;

  function automatic logic [63:0] header(input logic [3:0] ptype, input logic [7:0] user,
                                         input logic [2:0] finger, input logic [7:0] block);
    return {ptype, user, finger, block, 41'h0_1234_5678};
  endfunction

  function automatic logic [63:0] user_word(input logic [7:0] index, input logic [3:0] nodeset);
    return {1'b0, 1'b1, nodeset, index, 25'h1ff_fff0, 25'h155_5555};
  endfunction

  // queue one packet and its outcome
  task automatic packet(input logic [63:0] first, input int extra, input bit last_on_first,
                        input logic [63:0] second, input bit last_on_second, input event_t outcome);
    beats.push_back({last_on_first, first});
    for (int n = 0; n < extra; n++) begin
      beats.push_back({(n == 0) ? last_on_second : (n == extra - 1), (n == 0) ? second : 64'(n)});
    end
    if (outcome.kind != 0) begin
      expected.push_back(outcome);
    end
  endtask

  function automatic event_t make(input int kind, input logic [3:0] code, input logic [63:0] head,
                                  input logic [63:0] data);
    event_t e;
    e.kind = kind;
    e.code = code;
    e.ptype = head[63:60];
    e.user = head[59:52];
    e.finger = head[51:49];
    e.block = head[48:41];
    e.data = data;
    return e;
  endfunction

  // the packet list
  task automatic build;
    logic [63:0] h;
    event_t none;
    none.kind = 0;

    // resync after reset: the first packet is discarded whatever it holds
    packet(header(PKT_QUERY, 8'd1, 3'd1, 8'd1), 2, 1'b0, 64'h5, 1'b0, none);
    packet(header(PKT_NOP, 8'd0, 3'd0, 8'd0), 0, 1'b1, 64'h0, 1'b0, none);

    // well-formed packets
    h = header(PKT_USER, 8'(USERS - 1), 3'd5, 8'd149);
    packet(h, 1, 1'b0, user_word(8'd149, 4'd9), 1'b1, make(1, PKT_USER, h, user_word(8'd149, 4'd9)));
    h = header(PKT_FINGER, 8'd17, 3'd6, 8'd0);
    packet(h, 1, 1'b0, 64'hffff_ffff_8123_4567, 1'b1, make(1, PKT_FINGER, h, 64'hffff_ffff_8123_4567));
    h = header(PKT_QUERY, 8'd3, 3'd7, 8'd42);
    packet(h, 0, 1'b1, 64'h0, 1'b0, make(1, PKT_QUERY, h, 64'h0));
    h = header(PKT_STATUS, 8'd255, 3'd0, 8'd255);
    packet(h, 0, 1'b1, 64'h0, 1'b0, make(3, 4'd0, h, 64'h0));
    h = header(PKT_INTERVAL, 8'd255, 3'd7, 8'd255);
    packet(h, 0, 1'b1, 64'h0, 1'b0, make(4, 4'd0, h, 64'h0));
    h = header(PKT_INTERVAL, 8'd1, 3'd0, 8'd2);
    packet(h, 0, 1'b1, 64'h0, 1'b0, make(4, 4'd0, h, 64'h0));
    h = header(PKT_STATUS, 8'd1, 3'd0, 8'd2);
    packet(h, 0, 1'b1, 64'h0, 1'b0, make(3, 4'd0, h, 64'h0));
    packet(header(PKT_NOP, 8'd255, 3'd7, 8'd255), 0, 1'b1, 64'h0, 1'b0, none);

    // bad type, one beat and three beats
    h = header(4'd6, 8'd1, 3'd0, 8'd2);
    packet(h, 0, 1'b1, 64'h0, 1'b0, make(2, ERR_TYPE, h, 64'h0));
    h = header(4'd6, 8'd1, 3'd0, 8'd2);
    packet(h, 2, 1'b0, 64'h0, 1'b0, make(2, ERR_TYPE, h, 64'h0));
    h = header(4'd15, 8'd200, 3'd0, 8'd250);
    packet(h, 2, 1'b0, 64'h0, 1'b0, make(2, ERR_TYPE, h, 64'h0));

    // user out of range, with and without a second beat
    if (LANES < 8) begin
      h = header(PKT_FINGER, 8'(USERS), 3'd0, 8'd1);
      packet(h, 1, 1'b0, 64'h0, 1'b1, make(2, ERR_USER, h, 64'h0));
      h = header(PKT_QUERY, 8'd255, 3'd0, 8'd1);
      packet(h, 0, 1'b1, 64'h0, 1'b0, make(2, ERR_USER, h, 64'h0));
      h = header(PKT_USER, 8'd250, 3'd0, 8'd200);
      packet(h, 0, 1'b1, 64'h0, 1'b0, make(2, ERR_USER, h, 64'h0));
    end

    // tlast early and late
    h = header(PKT_USER, 8'd4, 3'd0, 8'd4);
    packet(h, 0, 1'b1, 64'h0, 1'b0, make(2, ERR_SHORT, h, 64'h0));
    h = header(PKT_QUERY, 8'd4, 3'd1, 8'd4);
    packet(h, 1, 1'b0, 64'h0, 1'b1, make(2, ERR_LONG, h, 64'h0));
    h = header(PKT_FINGER, 8'd4, 3'd2, 8'd4);
    packet(h, 3, 1'b0, 64'h0, 1'b0, make(2, ERR_LONG, h, 64'h0));
    h = header(PKT_NOP, 8'd4, 3'd2, 8'd4);
    packet(h, 1, 1'b0, 64'h0, 1'b1, make(2, ERR_LONG, h, 64'h0));
    h = header(PKT_STATUS, 8'd4, 3'd2, 8'd4);
    packet(h, 2, 1'b0, 64'h0, 1'b0, make(2, ERR_LONG, h, 64'h0));
    h = header(PKT_INTERVAL, 8'd4, 3'd2, 8'd4);
    packet(h, 1, 1'b0, 64'h0, 1'b1, make(2, ERR_LONG, h, 64'h0));
    h = header(PKT_INTERVAL, 8'd250, 3'd2, 8'd200);
    packet(h, 2, 1'b0, 64'h0, 1'b0, make(2, ERR_LONG, h, 64'h0));

    // fields out of range
    h = header(PKT_QUERY, 8'd9, 3'd1, 8'd150);
    packet(h, 0, 1'b1, 64'h0, 1'b0, make(2, ERR_FIELD, h, 64'h0));
    h = header(PKT_USER, 8'd9, 3'd1, 8'd10);
    packet(h, 1, 1'b0, user_word(8'd150, 4'd3), 1'b1, make(2, ERR_FIELD, h, 64'h0));
    h = header(PKT_USER, 8'd9, 3'd1, 8'd10);
    packet(h, 1, 1'b0, user_word(8'd3, 4'd10), 1'b1, make(2, ERR_FIELD, h, 64'h0));
    h = header(PKT_FINGER, 8'd9, 3'd1, 8'd10);
    packet(h, 1, 1'b0, 64'hffff_ffff_ffff_ffff, 1'b1, make(1, PKT_FINGER, h, 64'hffff_ffff_ffff_ffff));

    // first fault in beat order: B is wrong in the header, tlast late in the data
    h = header(PKT_USER, 8'd9, 3'd1, 8'd151);
    packet(h, 2, 1'b0, 64'h0, 1'b0, make(2, ERR_FIELD, h, 64'h0));
    // within a beat the lowest reason wins
    h = header(PKT_QUERY, 8'd9, 3'd1, 8'd151);
    packet(h, 1, 1'b0, 64'h0, 1'b1, make(2, ERR_LONG, h, 64'h0));
    h = header(PKT_USER, 8'd9, 3'd1, 8'd1);
    packet(h, 2, 1'b0, user_word(8'd200, 4'd12), 1'b0, make(2, ERR_LONG, h, 64'h0));

    // a run of good commands to load the handshakes
    for (int n = 0; n < 40; n++) begin
      h = header(PKT_FINGER, 8'(n % USERS), 3'(n), 8'(n));
      packet(h, 1, 1'b0, 64'(n * 977), 1'b1, make(1, PKT_FINGER, h, 64'(n * 977)));
      h = header((n % 2 == 1) ? PKT_INTERVAL : PKT_STATUS, 8'(n), 3'(n), 8'(n));
      packet(h, 0, 1'b1, 64'h0, 1'b0, make((n % 2 == 1) ? 4 : 3, 4'd0, h, 64'h0));
      h = header(4'(6 + n % 10), 8'(n), 3'(n), 8'(n));
      packet(h, n % 3, (n % 3) == 0, 64'h0, (n % 3) == 1, make(2, ERR_TYPE, h, 64'h0));
    end
  endtask

  // source of beats with random gaps
  int sent;

  initial begin
    pkt_tvalid = 1'b0;
    pkt_tdata = '0;
    pkt_tlast = 1'b0;
    sent = 0;
    wait (!rst);
    forever begin
      @(negedge clk);
      if (!pkt_tvalid && beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
        {pkt_tlast, pkt_tdata} = beats.pop_front();
        pkt_tvalid = 1'b1;
      end
      @(posedge clk);
      if (pkt_tvalid && pkt_tready && !rst) begin
        sent++;
        #0.1 pkt_tvalid = 1'b0;
      end
    end
  end

  // context unit and report sender with random holds
  always @(negedge clk) begin
    cmd_ready <= ($urandom_range(99) >= hold_percent);
    err_ready <= ($urandom_range(99) >= hold_percent);
  end

  // compare events in order
  task automatic check(input event_t got);
    event_t want;
    if (expected.size() == 0) begin
      $display("rx: FAIL, unexpected event kind %0d", got.kind);
      errors++;
      return;
    end
    want = expected.pop_front();
    seen++;
    if (got.kind != want.kind || (got.kind == 1 && (got.ptype != want.ptype || got.user != want.user
        || got.finger != want.finger || got.block != want.block || got.data != want.data))
        || (got.kind == 2 && (got.code != want.code || got.ptype != want.ptype || got.user != want.user
        || got.block != want.block))) begin
      $display("rx: FAIL at event %0d: got kind %0d code %0d type %0d user %0d block %0d data %h",
               seen, got.kind, got.code, got.ptype, got.user, got.block, got.data);
      $display("rx:     expected kind %0d code %0d type %0d user %0d block %0d data %h",
               want.kind, want.code, want.ptype, want.user, want.block, want.data);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    event_t got;
    if (!rst) begin
      if (cmd_valid && cmd_ready) begin
        got.kind = 1;
        got.code = 4'd0;
        got.ptype = cmd_type;
        got.user = cmd_user;
        got.finger = cmd_finger;
        got.block = cmd_block;
        got.data = cmd_data;
        check(got);
      end
      if (err_valid && err_ready) begin
        got.kind = 2;
        got.code = err_reason;
        got.ptype = err_type;
        got.user = err_user;
        got.block = err_block;
        got.finger = 3'd0;
        got.data = 64'd0;
        check(got);
      end
      if (status_req && err_ready) begin
        got.kind = status_interval ? 4 : 3;
        check(got);
      end
      if (!ctx_accept && pkt_tready) begin
        $display("rx: FAIL, pkt_tready high before ctx_accept");
        errors++;
      end
    end
  end

  // the port closes while the context unit holds a packet
  int closed_late;

  always @(posedge clk) begin
    if (!rst && pkt_tready && !$past(cmd_ready) && !$past(cmd_ready, 2)) begin
      closed_late++;
    end
  end

  initial begin
    errors = 0;
    seen = 0;
    closed_late = 0;
    ctx_accept = 1'b0;
    gap_percent = 30;
    hold_percent = 40;
    build();
    $display("rx: LANES %0d, %0d beats, %0d events expected", LANES, beats.size(), expected.size());
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // the sweep keeps the port closed
    repeat (40) @(negedge clk);
    ctx_accept = 1'b1;

    fork
      begin
        wait (beats.size() == 0 && !pkt_tvalid && expected.size() == 0);
        repeat (20) @(negedge clk);
      end
      begin
        repeat (20000) @(negedge clk);
        $display("rx: FAIL, timeout with %0d beats and %0d events left", beats.size(), expected.size());
        errors++;
      end
    join_any

    // reset in the middle of a packet: its rest is discarded up to tlast
    if (errors == 0) begin
      logic [63:0] h;
      int sent_before;
      event_t none;
      none.kind = 0;
      $display("rx: reset in the middle of a finger setup");
      hold_percent = 0;
      gap_percent = 0;
      packet(header(PKT_FINGER, 8'd7, 3'd1, 8'd7), 1, 1'b0, 64'h77, 1'b1, none);
      h = header(PKT_QUERY, 8'd8, 3'd2, 8'd9);
      packet(h, 0, 1'b1, 64'h0, 1'b0, make(1, PKT_QUERY, h, 64'h0));
      sent_before = sent;
      wait (sent == sent_before + 1);
      @(negedge clk);
      rst = 1'b1;
      ctx_accept = 1'b0;
      repeat (3) @(negedge clk);
      rst = 1'b0;
      repeat (10) @(negedge clk);
      ctx_accept = 1'b1;
      fork
        begin
          wait (beats.size() == 0 && !pkt_tvalid && expected.size() == 0);
          repeat (20) @(negedge clk);
        end
        begin
          repeat (2000) @(negedge clk);
          $display("rx: FAIL, timeout after the reset with %0d events left", expected.size());
          errors++;
        end
      join_any
    end

    if (closed_late != 0) begin
      $display("rx: FAIL, pkt_tready high %0d times while the context unit held a packet", closed_late);
      errors++;
    end
    if (errors == 0) begin
      $display("rx: PASS, %0d beats, %0d events", sent, seen);
    end else begin
      $error("rx: %0d errors", errors);
    end
    $finish;
  end

endmodule
