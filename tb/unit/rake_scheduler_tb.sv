// Scheduler unit test
module rake_scheduler_tb
  import rake_pkg::*;
#(
  parameter int LANES = 4
);

  localparam int P = FINGERS / LANES;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   test_mode = 1'b0;
  logic                   sample_rst = 1'b0;
  logic                   ctx_ready = 1'b1;
  logic                   round_request = 1'b0;
  logic [1:0]             round_block_sel = '0;
  logic [7:0]             round_cell_block = '0;
  logic                   round_running;
  logic                   round_start;
  logic [7:0]             round_cbi;
  logic                   passes_active;
  logic                   fetch_req;
  logic [7:0]             fetch_pass;
  logic                   fetch_done = 1'b0;
  logic [LANES-1:0][47:0] fetch_finger_word = '0;
  logic [62:0]            fetch_user_word = '0;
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

  rake_scheduler #(.LANES(LANES)) dut (.*);

  always #1 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // context words that name their pass and lane
  function automatic logic [47:0] finger_of(input int pass, input int lane);
    return {1'(pass % 3 != 0), 3'(lane), 16'(pass * 8 + lane), 8'(pass + lane), 8'(pass), 1'(lane % 2),
            11'(pass * 8 + lane)};
  endfunction

  function automatic logic [62:0] user_of(input int pass);
    return {1'(pass / P % 5 != 0), 4'(pass / P % 10), 8'(pass / P), 25'(pass / P), 25'(pass * 3)};
  endfunction

  // answer each fetch a few cycles later
  int fetch_cycle = 0;
  int fetched = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (fetch_req) begin
        int pass;
        pass = fetch_pass;
        fetch_cycle = cycle;
        repeat (2 + pass % 4) @(posedge clk);
        @(negedge clk);
        fetch_done = 1'b1;
        for (int l = 0; l < LANES; l++) begin
          fetch_finger_word[l] = finger_of(pass, l);
        end
        fetch_user_word = user_of(pass);
        fetched++;
        @(negedge clk);
        fetch_done = 1'b0;
      end
    end
  end

  // model the write-back tail of a round
  int tail = 0;

  always @(posedge clk) begin
    if (rst) begin
      tail <= 0;
    end else if (passes_active) begin
      tail <= 300;
    end else if (tail != 0) begin
      tail <= tail - 1;
    end
  end

  assign round_running = passes_active | (tail != 0);

  // check every pass start
  int          last_start = 0;
  int          pass_index = 0;
  int          request_cycle = 0;
  int          starts = 0;
  int          pass0_delay = 4 * (1 + LANES) + 8;  // the specification's pass-0 offset: 20, 28 and 44 cycles at 2, 4 and 8 lanes

  initial begin
    void'($value$plusargs("pass0_delay=%d", pass0_delay));
  end
  logic [1:0]  expected_sel;
  logic [7:0]  expected_cbi;

  always @(posedge clk) begin
    if (!rst && pass_start[0]) begin
      int u;
      u = pass_index / P;
      if (pass_index == 0 && cycle - request_cycle != pass0_delay) begin
        $error("pass 0 started %0d cycles after the request, expected %0d", cycle - request_cycle, pass0_delay);
        errors++;
      end
      if (pass_index != 0 && cycle - last_start != PASS_CYCLES) begin
        $error("pass %0d started %0d cycles after the previous one", pass_index, cycle - last_start);
        errors++;
      end
      if (cycle - fetch_cycle < 8) begin
        $error("pass %0d fetched only %0d cycles ahead", pass_index, cycle - fetch_cycle);
        errors++;
      end
      for (int l = 0; l < LANES; l++) begin
        logic [47:0] word;
        logic [62:0] user;
        word = finger_of(pass_index, l);
        user = user_of(pass_index);
        if (!pass_start[l] || pass_delay[l] != word[10:0] || pass_antenna[l] != word[11]
            || pass_est_i[l] != word[19:12] || pass_est_q[l] != word[27:20] || pass_finger_valid[l] != word[47]
            || pass_block_sel[l] != expected_sel || pass_cell_block[l] != expected_cbi
            || pass_nodeset[l] != user[61:58] || pass_user_valid[l] != user[62]
            || pass_user_block[l] != user[57:50] || pass_user[l] != 8'(u)
            || pass_first[l] != (pass_index % P == 0) || pass_last[l] != (pass_index % P == P - 1)
            || cur_finger_word[l] != word) begin
          if (errors < 10) begin
            $error("pass %0d lane %0d: wrong pass bus d%h a%b i%h q%h v%b s%h c%h n%h uv%b ub%h u%h f%b l%b cw%h w%h", pass_index, l, pass_delay[l], pass_antenna[l], pass_est_i[l], pass_est_q[l], pass_finger_valid[l], pass_block_sel[l], pass_cell_block[l], pass_nodeset[l], pass_user_valid[l], pass_user_block[l], pass_user[l], pass_first[l], pass_last[l], cur_finger_word[l], word);
          end
          errors++;
        end
      end
      if (!sched_pass_start || cur_pass != 8'(pass_index) || cur_user != 8'(u)
          || cur_user_word != user_of(pass_index) || cur_last != (pass_index % P == P - 1)) begin
        $error("pass %0d: wrong pass registers", pass_index);
        errors++;
      end
      last_start <= cycle;
      pass_index <= pass_index + 1;
      starts++;
    end
  end

  always @(posedge clk) begin
    if (round_request && !round_running) begin
      request_cycle <= cycle;
    end
  end

  // The overrun pulse is registered once: it is high in the cycle after the count steps
  logic [7:0] count_before = '0;
  int         pulses = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (count_before != 8'hff && overrun_pulse != (overrun_count != count_before)) begin
        $error("overrun pulse %0d with the count going from %0d to %0d", overrun_pulse, count_before,
               overrun_count);
        errors++;
      end
      pulses += int'(overrun_pulse);
    end
    count_before <= overrun_count;
  end

  // check the retire pulse
  always @(posedge clk) begin
    if (!rst && pass_retire && cycle - last_start != PASS_CYCLES - 1) begin
      $error("retire %0d cycles after the pass start", cycle - last_start);
      errors++;
    end
  end

  task automatic request(input logic [1:0] sel, input logic [7:0] cbi);
    @(negedge clk);
    round_request <= 1'b1;
    round_block_sel <= sel;
    round_cell_block <= cbi;
    @(negedge clk);
    round_request <= 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (10) @(negedge clk);

    // a whole round
    expected_sel = 2'd2;
    expected_cbi = 8'd77;
    request(2'd2, 8'd77);
    repeat (3) @(negedge clk);
    if (!passes_active || round_cbi != 8'd77) begin
      $error("round did not start");
      errors++;
    end

    // a request in the round is an overrun
    repeat (1000) @(negedge clk);
    request(2'd3, 8'd78);
    while (passes_active) @(negedge clk);
    repeat (2) @(negedge clk);
    if (starts != 256 || overrun_count != 8'd1) begin
      $error("round ran %0d passes with %0d overruns", starts, overrun_count);
      errors++;
    end
    $display("round 1: %0d passes, %0d overruns", starts, overrun_count);

    // a request in the tail is an overrun too
    repeat (100) @(negedge clk);
    request(2'd0, 8'd79);
    while (round_running) @(negedge clk);
    if (overrun_count != 8'd2 || passes_active) begin
      $error("request in the write-back tail not counted");
      errors++;
    end

    // a sample reset stops the round after the running pass
    repeat (20) @(negedge clk);
    pass_index = 0;
    starts = 0;
    expected_sel = 2'd1;
    expected_cbi = 8'd149;
    request(2'd1, 8'd149);
    while (starts < 10) @(negedge clk);
    repeat (100) @(negedge clk);
    sample_rst <= 1'b1;
    repeat (2000) @(negedge clk);
    if (starts != 10 || passes_active) begin
      $error("%0d passes after the sample reset, expected 10", starts);
      errors++;
    end
    $display("round 2: stopped after %0d passes", starts);

    // requests in the sample reset are refused, and the next one starts again
    request(2'd1, 8'd0);
    repeat (50) @(negedge clk);
    if (passes_active) begin
      $error("round started during the sample reset");
      errors++;
    end
    sample_rst <= 1'b0;
    while (round_running) @(negedge clk);
    pass_index = 0;
    starts = 0;
    expected_sel = 2'd0;
    expected_cbi = 8'd3;
    request(2'd0, 8'd3);
    while (passes_active) @(negedge clk);
    repeat (300) @(negedge clk);
    $display("round 3: %0d passes, %0d fetches in all", starts, fetched);
    if (starts != 256 || overrun_count != 8'd2) begin
      $error("round 3 ran %0d passes with %0d overruns", starts, overrun_count);
      errors++;
    end
    if (pulses != 2) begin
      $error("%0d overrun pulses for 2 overruns", pulses);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rake_scheduler_tb LANES=%0d", LANES);
    end else begin
      $display("FAIL rake_scheduler_tb LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
