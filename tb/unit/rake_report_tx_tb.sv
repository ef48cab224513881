// Report sender unit testbench
module rake_report_tx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rake_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic        err_valid;
  logic        err_ready;
  logic [3:0]  err_reason;
  logic [3:0]  err_type;
  logic [7:0]  err_user;
  logic [7:0]  err_block;
  logic        status_req;
  logic        status_interval;
  logic        late_valid;
  logic        late_ready;
  logic [3:0]  late_type;
  logic [7:0]  late_user;
  logic [7:0]  late_block;
  logic        ans_valid;
  logic        ans_ready;
  logic [7:0]  ans_user;
  logic [2:0]  ans_finger;
  logic [7:0]  ans_block;
  logic [63:0] ans_word;
  logic        note_valid;
  logic        note_ready;
  logic [7:0]  overrun_count;
  logic [15:0] drop_count;
  logic        overrun_pulse;
  logic        drop_pulse;
  logic [31:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic        rpt_tready;

  rake_report_tx dut (.*);

  logic [32:0] expected [$];
  int          errors;
  int          received;
  int          taken;
  int          refused_model;
  int          late_model;
  int          rx_left;
  int          late_left;
  int          ans_left;
  int          note_left;
  int          rx_gap;
  int          ctx_gap;
  int          ready_percent;
  int          interval_percent;
  int          pulse_percent;
  bit          directed;

  // receiver side: errors and status requests share one slot
  always @(negedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      status_req <= 1'b0;
      status_interval <= 1'b0;
    end else if (directed) begin
    end else if (!(err_valid || status_req) || err_ready_seen) begin
      if (rx_left > 0 && $urandom_range(99) >= rx_gap) begin
        if ($urandom_range(3) == 0) begin
          err_valid <= 1'b0;
          status_req <= 1'b1;
          status_interval <= ($urandom_range(99) < interval_percent);
        end else begin
          err_valid <= 1'b1;
          status_req <= 1'b0;
          err_reason <= 4'($urandom_range(1, 5));
          err_type <= 4'($urandom);
          err_user <= 8'($urandom);
          err_block <= 8'($urandom);
        end
        rx_left--;
      end else begin
        err_valid <= 1'b0;
        status_req <= 1'b0;
      end
    end
  end

  // context unit side
  always @(negedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
    end else if (directed) begin
    end else if (!late_valid || late_ready_seen) begin
      if ((late_left > 0) && ($urandom_range(99) >= ctx_gap)) begin
        late_valid <= 1'b1;
        late_type <= 4'($urandom_range(1, 3));
        late_user <= 8'($urandom);
        late_block <= 8'($urandom_range(149));
        late_left--;
      end else begin
        late_valid <= 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      ans_valid <= 1'b0;
    end else if (!ans_valid || ans_ready_seen) begin
      if ((ans_left > 0) && ($urandom_range(99) >= ctx_gap)) begin
        ans_valid <= 1'b1;
        ans_user <= 8'($urandom);
        ans_finger <= 3'($urandom);
        ans_block <= 8'($urandom_range(149));
        ans_word <= {32'($urandom), 32'($urandom)};
        ans_left--;
      end else begin
        ans_valid <= 1'b0;
      end
    end
  end

  // sample reset reports from the context unit
  always @(negedge clk) begin
    if (rst) begin
      note_valid <= 1'b0;
    end else if (!note_valid || note_ready_seen) begin
      if ((note_left > 0) && ($urandom_range(99) >= ctx_gap)) begin
        note_valid <= 1'b1;
        note_left--;
      end else begin
        note_valid <= 1'b0;
      end
    end
  end

  // other units' counters move on their own
  always @(negedge clk) begin
    if ($urandom_range(9) == 0) begin
      overrun_count <= 8'($urandom);
      drop_count <= 16'($urandom);
    end
    rpt_tready <= ($urandom_range(99) < ready_percent);
  end

  // registered overrun and drop events
  always @(negedge clk) begin
    if (rst) begin
      overrun_pulse <= 1'b0;
      drop_pulse <= 1'b0;
    end else if (!directed) begin
      overrun_pulse <= ($urandom_range(99) < pulse_percent);
      drop_pulse <= ($urandom_range(99) < pulse_percent);
    end
  end

  // note the handshakes of the last edge for the sources
  logic err_ready_seen;
  logic late_ready_seen;
  logic ans_ready_seen;
  logic note_ready_seen;

  always @(posedge clk) begin
    note_ready_seen <= note_ready;
    err_ready_seen <= err_ready;
    late_ready_seen <= late_ready;
    ans_ready_seen <= ans_ready;
  end

  // interval counts, saturating
  int interval_dropped;
  int interval_refused;
  int interval_overruns;
  int interval_late;
  int intervals_formed;

  function automatic int bump(input int count, input int top);
    return (count == top) ? top : count + 1;
  endfunction

  // expected beats in the order the events were taken
  always @(posedge clk) begin
    if (!rst) begin
      if (err_valid && err_ready) begin
        expected.push_back({1'b1, 4'h2, err_reason, err_type, err_user, err_block, 4'h0});
        refused_model = bump(refused_model, 65535);
        interval_refused = bump(interval_refused, 65535);
        taken++;
      end else if (late_valid && late_ready) begin
        expected.push_back({1'b1, 4'h2, ERR_LATE, late_type, late_user, late_block, 4'h0});
        refused_model = bump(refused_model, 65535);
        late_model = bump(late_model, 255);
        interval_refused = bump(interval_refused, 65535);
        interval_late = bump(interval_late, 255);
        taken++;
      end else if (ans_valid && ans_ready) begin
        expected.push_back({1'b0, 4'h1, ans_user, ans_finger, ans_block, 9'h0});
        expected.push_back({1'b0, ans_word[31:0]});
        expected.push_back({1'b1, ans_word[63:32]});
        taken++;
      end else if (status_req && err_ready && status_interval) begin
        expected.push_back({1'b0, 4'h5, 12'h0, 16'(interval_dropped)});
        expected.push_back({1'b1, 16'(interval_refused), 8'(interval_overruns), 8'(interval_late)});
        interval_dropped = 0;
        interval_refused = 0;
        interval_overruns = 0;
        interval_late = 0;
        intervals_formed++;
        taken++;
      end else if (status_req && err_ready) begin
        expected.push_back({1'b0, 4'h3, 12'h0, drop_count});
        expected.push_back({1'b1, 16'(refused_model), overrun_count, 8'(late_model)});
        taken++;
      end else if (note_valid && note_ready) begin
        expected.push_back({1'b1, 4'h4, 28'h0});
        taken++;
      end

      // one event a cycle, in the order error, late, answer, status, sample reset
      if ((err_valid && err_ready) + (late_valid && late_ready) + (ans_valid && ans_ready)
          + (status_req && err_ready) + (note_valid && note_ready) > 1) begin
        $display("tx: FAIL, two events taken in one cycle");
        errors++;
      end
      if ((late_valid && late_ready && err_valid) || (ans_valid && ans_ready && (err_valid || late_valid))
          || (status_req && err_ready && (late_valid || ans_valid))
          || (note_valid && note_ready && (err_valid || status_req || late_valid || ans_valid))) begin
        $display("tx: FAIL, an event was taken ahead of a higher one");
        errors++;
      end

      // a directed request is taken in the cycle it names, unless a late report goes first
      if (directed && status_req && !err_ready && !late_valid) begin
        $display("tx: FAIL, a directed request waited for the report queue");
        errors++;
      end

      // A pulse arrives a cycle after its event, so one in the forming cycle S stands for
      // an event in S - 1 and counts in the next interval.
      if (drop_pulse) begin
        interval_dropped = bump(interval_dropped, 65535);
      end
      if (overrun_pulse) begin
        interval_overruns = bump(interval_overruns, 255);
      end
    end
  end

  // compare the report stream
  logic        held_valid;
  logic [32:0] held_beat;
  logic [32:0] want;
  int          packet_beat;
  logic [31:0] interval_first;
  logic [63:0] intervals_seen [$];

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && (!rpt_tvalid || {rpt_tlast, rpt_tdata} != held_beat)) begin
        $display("tx: FAIL, beat changed while waiting for ready");
        errors++;
      end
      held_valid <= rpt_tvalid & ~rpt_tready;
      held_beat <= {rpt_tlast, rpt_tdata};
      if (rpt_tvalid && rpt_tready) begin
        if (expected.size() == 0) begin
          $display("tx: FAIL, unexpected beat %h", rpt_tdata);
          errors++;
        end else begin
          want = expected.pop_front();
          if ({rpt_tlast, rpt_tdata} != want) begin
            $display("tx: FAIL at beat %0d: got %b %h, expected %b %h", received, rpt_tlast, rpt_tdata,
                     want[32], want[31:0]);
            errors++;
          end
        end
        if (packet_beat == 0) begin
          interval_first = rpt_tdata;
        end else if (packet_beat == 1 && interval_first[31:28] == 4'h5) begin
          intervals_seen.push_back({interval_first, rpt_tdata});
        end
        packet_beat = rpt_tlast ? 0 : packet_beat + 1;
        received++;
        if (errors > 10) begin
          $error("tx: too many errors");
          $finish;
        end
      end
    end else begin
      held_valid <= 1'b0;
      packet_beat = 0;
    end
  end

  // run a phase until every event has left
  task automatic phase(input string name, input int rx_count, input int late_count, input int ans_count,
                       input int gap, input int ready, input int intervals, input int pulses);
    interval_percent = intervals;
    pulse_percent = pulses;
    rx_gap = gap;
    ctx_gap = gap;
    ready_percent = ready;
    rx_left = rx_count;
    late_left = late_count;
    ans_left = ans_count;
    note_left = late_count / 4;
    fork
      begin
        wait (rx_left == 0 && late_left == 0 && ans_left == 0 && note_left == 0 && !err_valid && !status_req
              && !late_valid && !ans_valid && !note_valid && expected.size() == 0);
        repeat (5) @(negedge clk);
      end
      begin
        repeat (200000 + 4 * (rx_count + late_count + ans_count)) @(negedge clk);
        $display("tx: FAIL, %s timed out", name);
        errors++;
      end
    join_any
    disable fork;
    pulse_percent = 0;
    repeat (3) @(negedge clk);
    $display("tx: %s done, %0d events, %0d beats so far, refused %0d, late %0d, %0d interval reports", name,
             taken, received, refused_model, late_model, intervals_formed);
  endtask

  // Directed cycles
  // The sources stand still, and each call drives the inputs for the next rising edge.
  task automatic drive(input bit request, input bit interval, input bit drop, input bit overrun, input bit late);
    @(negedge clk);
    status_req = request;
    status_interval = interval;
    err_valid = 1'b0;
    drop_pulse = drop;
    overrun_pulse = overrun;
    late_valid = late;
    late_type = PKT_QUERY;
    late_user = 8'd7;
    late_block = 8'd99;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic interval_now();
    drive(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
  endtask

  // wait until every report has left, then take the next interval report seen
  task automatic check_interval(input string name, input int dropped, input int refused, input int overruns,
                                input int late);
    logic [63:0] beats;
    idle(1);
    wait (expected.size() == 0 && !rpt_tvalid);
    idle(2);
    if (intervals_seen.size() == 0) begin
      $display("tx: FAIL, %s: no interval report", name);
      errors++;
      return;
    end
    beats = intervals_seen.pop_front();
    if (beats != {4'h5, 12'h0, 16'(dropped), 16'(refused), 8'(overruns), 8'(late)}) begin
      $display("tx: FAIL, %s: interval report %h %h, expected dropped %0d refused %0d overruns %0d late %0d",
               name, beats[63:32], beats[31:0], dropped, refused, overruns, late);
      errors++;
    end else begin
      $display("tx: %s: dropped %0d refused %0d overruns %0d late %0d", name, dropped, refused, overruns, late);
    end
  endtask

  // Start a fresh interval: form a report, let it leave and drop what it held
  task automatic restart();
    idle(1);
    wait (expected.size() == 0 && !rpt_tvalid);
    interval_now();
    idle(1);
    wait (expected.size() == 0 && !rpt_tvalid);
    idle(2);
    intervals_seen.delete();
  endtask

  function automatic string cycle_name(input int offset);
    if (offset == 0) begin
      return "S";
    end
    return $sformatf("S%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic directed_tests();
    int counted;
    string name;
    directed = 1'b1;
    ready_percent = 100;
    idle(3);

    // A drop or overrun event in S - 2 or earlier is in the report formed in S, one in
    // S - 1 or S in the next. The pulse comes a cycle after the event, so the pulse offsets
    // -2 to +1 stand for events in S - 3 to S.
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = -2; offset <= 1; offset++) begin
        restart();
        for (int step = -4; step <= 2; step++) begin
          drive(step == 0, 1'b1, kind == 0 && step == offset, kind == 1 && step == offset, 1'b0);
        end
        idle(4);
        interval_now();
        counted = (offset <= -1) ? 1 : 0;
        name = {(kind == 0) ? "drop" : "overrun", " pulse in ", cycle_name(offset)};
        check_interval({name, ", report formed in S"}, kind == 0 ? counted : 0, 0, kind == 1 ? counted : 0, 0);
        check_interval({name, ", next report"}, kind == 0 ? 1 - counted : 0, 0, kind == 1 ? 1 - counted : 0, 0);
      end
    end

    // Back to back: the second report holds the pulse of the first one's cycle, the third
    // the pulse of the second one's cycle.
    restart();
    drive(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    drive(1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    drive(1'b1, 1'b1, 1'b0, 1'b1, 1'b0);
    idle(8);
    interval_now();
    check_interval("back to back, first", 1, 0, 0, 0);
    check_interval("back to back, second", 1, 0, 0, 0);
    check_interval("back to back, third", 0, 0, 1, 0);

    // A late report waiting in the cycle of an interval query goes first and counts in it
    restart();
    drive(1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    drive(1'b1, 1'b1, 1'b0, 1'b0, 1'b0);
    idle(4);
    interval_now();
    check_interval("late in the query's cycle", 0, 1, 0, 1);
    check_interval("after the late report", 0, 0, 0, 0);

    // A status report between two interval reports clears nothing of the interval
    restart();
    drive(1'b0, 1'b0, 1'b1, 1'b1, 1'b1);
    idle(3);
    drive(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    drive(1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    idle(3);
    interval_now();
    check_interval("status between two interval reports", 2, 1, 1, 1);

    directed = 1'b0;
    idle(1);
  endtask

  initial begin
    errors = 0;
    received = 0;
    taken = 0;
    refused_model = 0;
    late_model = 0;
    rx_left = 0;
    late_left = 0;
    ans_left = 0;
    note_left = 0;
    ready_percent = 100;
    interval_percent = 0;
    pulse_percent = 0;
    directed = 1'b0;
    intervals_formed = 0;
    packet_beat = 0;
    interval_dropped = 0;
    interval_refused = 0;
    interval_overruns = 0;
    interval_late = 0;
    overrun_count = 8'd0;
    drop_count = 16'd0;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    phase("mixed traffic", 400, 200, 200, 50, 60, 50, 20);
    phase("dense traffic under back-pressure", 300, 300, 300, 0, 20, 50, 50);
    directed_tests();

    // no interval report from here to the directed one, so that every interval count saturates
    phase("late counter saturation", 20, 300, 10, 10, 90, 0, 100);
    phase("refused counter saturation", 90000, 0, 0, 0, 100, 0, 100);
    directed = 1'b1;
    interval_now();
    check_interval("every interval count saturated", 65535, 65535, 255, 255);
    interval_now();
    check_interval("after saturation", 0, 0, 0, 0);
    directed = 1'b0;
    phase("status after saturation", 40, 10, 10, 30, 70, 50, 20);

    if (refused_model != 65535 || late_model != 255) begin
      $display("tx: FAIL, counters did not reach saturation");
      errors++;
    end
    if (intervals_formed < 50) begin
      $display("tx: FAIL, only %0d interval reports formed", intervals_formed);
      errors++;
    end
    if (errors == 0) begin
      $display("tx: PASS, %0d events, %0d beats", taken, received);
    end else begin
      $error("tx: %0d errors", errors);
    end
    $finish;
  end

endmodule
