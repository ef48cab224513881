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

  // receiver side: errors and status requests share one slot
  always @(negedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      status_req <= 1'b0;
    end else if (!(err_valid || status_req) || err_ready_seen) begin
      if (rx_left > 0 && $urandom_range(99) >= rx_gap) begin
        if ($urandom_range(3) == 0) begin
          err_valid <= 1'b0;
          status_req <= 1'b1;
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

  // expected beats in the order the events were taken
  always @(posedge clk) begin
    if (!rst) begin
      if (err_valid && err_ready) begin
        expected.push_back({1'b1, 4'h2, err_reason, err_type, err_user, err_block, 4'h0});
        refused_model = (refused_model == 65535) ? 65535 : refused_model + 1;
        taken++;
      end else if (late_valid && late_ready) begin
        expected.push_back({1'b1, 4'h2, ERR_LATE, late_type, late_user, late_block, 4'h0});
        refused_model = (refused_model == 65535) ? 65535 : refused_model + 1;
        late_model = (late_model == 255) ? 255 : late_model + 1;
        taken++;
      end else if (ans_valid && ans_ready) begin
        expected.push_back({1'b0, 4'h1, ans_user, ans_finger, ans_block, 9'h0});
        expected.push_back({1'b0, ans_word[31:0]});
        expected.push_back({1'b1, ans_word[63:32]});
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
    end
  end

  // compare the report stream
  logic        held_valid;
  logic [32:0] held_beat;
  logic [32:0] want;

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
        received++;
        if (errors > 10) begin
          $error("tx: too many errors");
          $finish;
        end
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  // run a phase until every event has left
  task automatic phase(input string name, input int rx_count, input int late_count, input int ans_count,
                       input int gap, input int ready);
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
    $display("tx: %s done, %0d events, %0d beats so far, refused %0d, late %0d", name, taken, received,
             refused_model, late_model);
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
    overrun_count = 8'd0;
    drop_count = 16'd0;
    repeat (5) @(negedge clk);
    rst = 1'b0;

    phase("mixed traffic", 400, 200, 200, 50, 60);
    phase("dense traffic under back-pressure", 300, 300, 300, 0, 20);
    phase("late counter saturation", 20, 300, 10, 10, 90);
    phase("refused counter saturation", 90000, 0, 0, 0, 100);
    phase("status after saturation", 40, 10, 10, 30, 70);

    if (refused_model != 65535 || late_model != 255) begin
      $display("tx: FAIL, counters did not reach saturation");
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
