// Round start unit testbench
module rake_round_start_tb
  import rake_pkg::*;
#(
  parameter int LANES = 8
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int P = FINGERS / LANES;
  localparam int MAX_PACKETS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;
  logic sample_rst = 1'b0;

  always #0.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // searcher port
  logic [63:0] pkt_tdata;
  logic        pkt_tvalid;
  logic        pkt_tlast;
  logic        pkt_tready;

  // receiver to context unit and report sender
  logic        ctx_accept;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [3:0]  cmd_type;
  logic [7:0]  cmd_user;
  logic [2:0]  cmd_finger;
  logic [7:0]  cmd_block;
  logic [63:0] cmd_data;
  logic        rx_hold_valid;
  logic [7:0]  rx_hold_block;
  logic        err_valid;
  logic [3:0]  err_reason;
  logic [3:0]  err_type;
  logic [7:0]  err_user;
  logic [7:0]  err_block;
  logic        status_req;
  logic        status_interval;

  rake_packet_rx #(.LANES(LANES)) u_rx (
    .clk             (clk),
    .rst             (rst),
    .pkt_tdata       (pkt_tdata),
    .pkt_tvalid      (pkt_tvalid),
    .pkt_tlast       (pkt_tlast),
    .pkt_tready      (pkt_tready),
    .ctx_accept      (ctx_accept),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_type        (cmd_type),
    .cmd_user        (cmd_user),
    .cmd_finger      (cmd_finger),
    .cmd_block       (cmd_block),
    .cmd_data        (cmd_data),
    .hold_valid      (rx_hold_valid),
    .hold_block      (rx_hold_block),
    .err_valid       (err_valid),
    .err_ready       (1'b1),
    .err_reason      (err_reason),
    .err_type        (err_type),
    .err_user        (err_user),
    .err_block       (err_block),
    .status_req      (status_req),
    .status_interval (status_interval)
  );

  // scheduler and context unit
  logic                   round_request = 1'b0;
  logic [7:0]             round_cell_block = '0;
  logic                   round_running;
  logic                   round_start;
  logic [7:0]             round_cbi;
  logic                   passes_active;
  logic                   ctx_ready;
  logic                   fetch_req;
  logic [7:0]             fetch_pass;
  logic                   fetch_done;
  logic [LANES-1:0][47:0] fetch_finger_word;
  logic [62:0]            fetch_user_word;
  logic                   sched_pass_start;
  logic                   pass_retire;
  logic [7:0]             cur_pass;
  logic [7:0]             cur_user;
  logic [LANES-1:0][47:0] cur_finger_word;
  logic [62:0]            cur_user_word;
  logic                   cur_last;
  logic [LANES-1:0]       pass_start;
  logic [LANES-1:0][10:0] pass_delay;
  logic [LANES-1:0]       pass_antenna;
  logic [LANES-1:0]       pass_finger_valid;
  logic [LANES-1:0][7:0]  pass_est_i;
  logic [LANES-1:0][7:0]  pass_est_q;
  logic [LANES-1:0][1:0]  pass_block_sel;
  logic [LANES-1:0][3:0]  pass_nodeset;
  logic [LANES-1:0]       pass_user_valid;
  logic [LANES-1:0][7:0]  pass_user;
  logic [LANES-1:0][7:0]  pass_user_block;
  logic [LANES-1:0][7:0]  pass_cell_block;
  logic [LANES-1:0]       pass_first;
  logic [LANES-1:0]       pass_last;
  logic [7:0]             overrun_count;
  logic                   overrun_pulse;
  logic                   late_valid;
  logic [3:0]             late_type;
  logic [7:0]             late_user;
  logic [7:0]             late_block;
  logic                   ans_valid;
  logic [7:0]             ans_user;
  logic [2:0]             ans_finger;
  logic [7:0]             ans_block;
  logic [63:0]            ans_word;
  logic                   smp_note_valid;

  rake_scheduler #(.LANES(LANES)) u_sched (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .sample_rst        (sample_rst),
    .ctx_ready         (ctx_ready),
    .round_request     (round_request),
    .round_block_sel   (2'd0),
    .round_cell_block  (round_cell_block),
    .round_running     (round_running),
    .round_start       (round_start),
    .round_cbi         (round_cbi),
    .passes_active     (passes_active),
    .fetch_req         (fetch_req),
    .fetch_pass        (fetch_pass),
    .fetch_done        (fetch_done),
    .fetch_finger_word (fetch_finger_word),
    .fetch_user_word   (fetch_user_word),
    .sched_pass_start  (sched_pass_start),
    .pass_retire       (pass_retire),
    .cur_pass          (cur_pass),
    .cur_user          (cur_user),
    .cur_finger_word   (cur_finger_word),
    .cur_user_word     (cur_user_word),
    .cur_last          (cur_last),
    .pass_start        (pass_start),
    .pass_delay        (pass_delay),
    .pass_antenna      (pass_antenna),
    .pass_finger_valid (pass_finger_valid),
    .pass_est_i        (pass_est_i),
    .pass_est_q        (pass_est_q),
    .pass_block_sel    (pass_block_sel),
    .pass_nodeset      (pass_nodeset),
    .pass_user_valid   (pass_user_valid),
    .pass_user         (pass_user),
    .pass_user_block   (pass_user_block),
    .pass_cell_block   (pass_cell_block),
    .pass_first        (pass_first),
    .pass_last         (pass_last),
    .overrun_count     (overrun_count),
    .overrun_pulse     (overrun_pulse)
  );

  rake_context_unit #(.LANES(LANES)) u_ctx (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .sample_rst        (sample_rst),
    .round_start       (round_start),
    .round_cbi         (round_cbi),
    .passes_active     (passes_active),
    .pass_start        (sched_pass_start),
    .round_running     (round_running),
    .ctx_ready         (ctx_ready),
    .fetch_req         (fetch_req),
    .fetch_pass        (fetch_pass),
    .fetch_done        (fetch_done),
    .fetch_finger_word (fetch_finger_word),
    .fetch_user_word   (fetch_user_word),
    .wb_valid          (1'b0),
    .wb_write          (1'b0),
    .wb_last           (1'b0),
    .wb_lane           (3'd0),
    .wb_entry          (8'd0),
    .wb_word           (48'd0),
    .uwb_valid         (1'b0),
    .uwb_write         (1'b0),
    .uwb_user          (8'd0),
    .uwb_word          (63'd0),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_type          (cmd_type),
    .cmd_user          (cmd_user),
    .cmd_finger        (cmd_finger),
    .cmd_block         (cmd_block),
    .cmd_data          (cmd_data),
    .ctx_accept        (ctx_accept),
    .rx_hold_valid     (rx_hold_valid),
    .rx_hold_block     (rx_hold_block),
    .late_valid        (late_valid),
    .late_ready        (1'b1),
    .late_type         (late_type),
    .late_user         (late_user),
    .late_block        (late_block),
    .ans_valid         (ans_valid),
    .ans_ready         (1'b1),
    .ans_user          (ans_user),
    .ans_finger        (ans_finger),
    .ans_block         (ans_block),
    .ans_word          (ans_word),
    .smp_note_valid    (smp_note_valid),
    .smp_note_ready    (1'b1)
  );

  // packet source, two beats a setup
  logic [63:0] beat_data [2 * MAX_PACKETS + 1];
  logic        beat_last [2 * MAX_PACKETS + 1];
  int          beat_total = 0;
  int          beat_sent = 0;

  task automatic add_user(input int user, input int block, input int nodeset);
    beat_data[beat_total] = {PKT_USER, 8'(user), 3'd0, 8'(block), 41'd0};
    beat_last[beat_total] = 1'b0;
    beat_data[beat_total + 1] = {1'b0, 1'b1, 4'(nodeset), 8'(user % 150), 50'(user * 77 + 5)};
    beat_last[beat_total + 1] = 1'b1;
    beat_total += 2;
  endtask

  task automatic add_finger(input int user, input int finger, input int block);
    beat_data[beat_total] = {PKT_FINGER, 8'(user), 3'(finger), 8'(block), 41'd0};
    beat_last[beat_total] = 1'b0;
    beat_data[beat_total + 1] = {32'd0, 1'b1, 3'(finger), 8'(finger * 9 + 1), 8'(user + finger), 1'b0,
                                 11'(finger * 100 + user)};
    beat_last[beat_total + 1] = 1'b1;
    beat_total += 2;
  endtask

  always @(posedge clk) begin
    if (pkt_tvalid && pkt_tready) begin
      beat_sent <= beat_sent + 1;
    end
  end

  // pause the source for a while, some cycles after the round start
  int pause_at = 0;
  int pause_length = 0;
  int pause_left = 0;
  int since_start = -1;

  always @(posedge clk) begin
    if (round_start) begin
      since_start <= 0;
    end else if (since_start >= 0) begin
      since_start <= since_start + 1;
    end
    if ((pause_at == 0 && round_start) || (pause_at != 0 && since_start + 1 == pause_at)) begin
      pause_left <= pause_length;
    end else if (pause_left != 0) begin
      pause_left <= pause_left - 1;
    end
  end

  assign pkt_tvalid = !rst && beat_sent < beat_total && pause_left == 0;
  assign pkt_tdata = beat_data[beat_sent <= 2 * MAX_PACKETS ? beat_sent : 0];
  assign pkt_tlast = beat_last[beat_sent <= 2 * MAX_PACKETS ? beat_sent : 0];

  // log the setups applied and the pass fetches against the round start
  int          start_cycle = -1;
  int          fetch0_cycle = -1;
  int          launch0_cycle = -1;
  int          applied_round = 0;
  int          applied_after = 0;
  int          last_applied = -1;
  int          late_reports = 0;
  logic [7:0]  round_block = '0;

  always @(posedge clk) begin
    if (!rst) begin
      if (round_start) begin
        start_cycle <= cycle;
      end
      if (u_ctx.fetch_grant && fetch_pass == 8'd0 && fetch0_cycle < 0) begin
        fetch0_cycle <= cycle;
      end
      if (sched_pass_start && cur_pass == 8'd0 && launch0_cycle < 0) begin
        launch0_cycle <= cycle;
      end
      if (u_ctx.packet_grant && !u_ctx.held_is_query && u_ctx.held_block == round_block) begin
        applied_round <= applied_round + 1;
        last_applied <= cycle;
        if (fetch0_cycle >= 0) begin
          applied_after <= applied_after + 1;
        end
      end
      if (late_valid) begin
        late_reports <= late_reports + 1;
      end
    end
  end

  int errors = 0;
  int latest_seen = 0;

  // run one reset and round: setups for the round's block, setups for the next block
  task automatic run_round(input string name, input int round_setups, input int other_setups,
                           input int least_applied, input int latest_fetch, input int pause = 0,
                           input int pause_cycle = 0, input bit sweep = 1'b0);
    rst = 1'b1;
    round_request = 1'b0;
    beat_total = 0;
    round_block = 8'd40;
    round_cell_block = round_block;

    // the receiver discards beats up to the first tlast after a reset
    beat_data[0] = '0;
    beat_last[0] = 1'b1;
    beat_total = 1;
    pause_length = pause;
    pause_at = pause_cycle;
    for (int n = 0; n < round_setups; n++) begin
      if (n % (FINGERS + 1) == 0) begin
        add_user(n / (FINGERS + 1), round_block, 9);
      end else begin
        add_finger(n / (FINGERS + 1), n % (FINGERS + 1) - 1, round_block);
      end
    end
    for (int n = 0; n < other_setups; n++) begin
      add_finger(3, n % FINGERS, round_block + 1);
    end
    repeat (5) @(negedge clk);
    beat_sent = 0;
    start_cycle = -1;
    since_start = -1;
    fetch0_cycle = -1;
    launch0_cycle = -1;
    applied_round = 0;
    applied_after = 0;
    last_applied = -1;
    late_reports = 0;
    rst = 1'b0;

    // request the round once the sweep is done
    wait (ctx_ready);
    repeat (20) @(negedge clk);
    round_request = 1'b1;
    @(negedge clk);
    round_request = 1'b0;
    wait (launch0_cycle >= 0);
    repeat (200) @(negedge clk);

    // a sweep run only looks for the latest fetch
    if (sweep) begin
      latest_seen = (fetch0_cycle - start_cycle > latest_seen) ? fetch0_cycle - start_cycle : latest_seen;
      return;
    end
    $display("round start: %s: fetch of pass 0 in cycle %0d, pass 0 in cycle %0d, %0d setups for the round's block applied (last in cycle %0d), %0d after the fetch, %0d late",
             name, fetch0_cycle - start_cycle, launch0_cycle - start_cycle, applied_round,
             last_applied < 0 ? -1 : last_applied - start_cycle, applied_after, late_reports);
    if (applied_round - applied_after < least_applied) begin
      $display("round start: FAIL %s: %0d setups applied before the fetch, expected at least %0d", name,
               applied_round - applied_after, least_applied);
      errors++;
    end
    if (fetch0_cycle - start_cycle > latest_fetch) begin
      $display("round start: FAIL %s: fetch of pass 0 in cycle %0d, expected by cycle %0d", name,
               fetch0_cycle - start_cycle, latest_fetch);
      errors++;
    end
    if (late_reports != 0) begin
      $display("round start: FAIL %s: %0d late reports", name, late_reports);
      errors++;
    end
  endtask

  // The scheduler's own check fails a pass launched before its fetch, which
  // ends the run with an error.
  initial begin
    $display("round start: LANES %0d, %0d passes a user", LANES, P);
    run_round("user 0 and its fingers", 1 + FINGERS, 0, 1 + LANES, 1000);
    run_round("user 0 and its fingers, then setups for the next block", 1 + FINGERS, 4, 1 + LANES, 1000);
    run_round("no setups", 0, 0, 0, 4);
    run_round("setups for the next block only", 0, 6, 0, 4);
    // Shift the setups against the round start, so that in one run a setup is applied
    // as the fetch runs out of patience.
    for (int pause = 0; pause < 3; pause++) begin
      run_round($sformatf("two users for the round's block, source paused for %0d cycles", pause),
                2 * (1 + FINGERS), 0, 1 + LANES, 1000, pause);
    end

    // One pause somewhere in the stream, in every place, finds the run in which a setup is
    // applied just as the fetch runs out of patience, the latest that pass 0 can be fetched.
    for (int at = 1; at <= SETUP_CYCLES * (1 + LANES); at++) begin
      for (int pause = 1; pause <= 2; pause++) begin
        run_round("sweep", 2 * (1 + FINGERS), 0, 0, 1000, pause, at, 1'b1);
      end
    end
    $display("round start: pause sweep: latest fetch of pass 0 in cycle %0d, pass 0 in cycle %0d", latest_seen,
             launch0_cycle - start_cycle);
    if (latest_seen != SETUP_CYCLES * (1 + LANES) + 2) begin
      $display("round start: FAIL pause sweep: latest fetch in cycle %0d, expected %0d", latest_seen,
               SETUP_CYCLES * (1 + LANES) + 2);
      errors++;
    end

    if (errors == 0) begin
      $display("round start: PASS");
    end else begin
      $error("round start: %0d errors", errors);
    end
    $finish;
  end

endmodule
