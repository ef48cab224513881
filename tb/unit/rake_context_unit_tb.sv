// Context unit test
module rake_context_unit_tb
  import rake_pkg::*;
#(
  parameter int LANES = 4
);

  localparam int P = FINGERS / LANES;
  localparam int USERS = 32 * LANES;
  localparam int SPACING = 40;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   test_mode = 1'b0;
  logic                   sample_rst = 1'b0;
  logic                   smp_note_valid;
  logic                   smp_note_ready = 1'b0;
  logic                   round_start = 1'b0;
  logic [7:0]             round_cbi = '0;
  logic                   passes_active = 1'b0;
  logic                   pass_start = 1'b0;
  logic                   round_running;
  logic                   ctx_ready;
  logic                   fetch_req = 1'b0;
  logic [7:0]             fetch_pass = '0;
  logic                   fetch_done;
  logic [LANES-1:0][47:0] fetch_finger_word;
  logic [62:0]            fetch_user_word;
  logic                   wb_valid = 1'b0;
  logic                   wb_write = 1'b0;
  logic                   wb_last = 1'b0;
  logic [2:0]             wb_lane = '0;
  logic [7:0]             wb_entry = '0;
  logic [47:0]            wb_word = '0;
  logic                   uwb_valid = 1'b0;
  logic                   uwb_write = 1'b0;
  logic [7:0]             uwb_user = '0;
  logic [62:0]            uwb_word = '0;
  logic                   cmd_valid = 1'b0;
  logic                   cmd_ready;
  logic [3:0]             cmd_type = '0;
  logic [7:0]             cmd_user = '0;
  logic [2:0]             cmd_finger = '0;
  logic [7:0]             cmd_block = '0;
  logic [63:0]            cmd_data = '0;
  logic                   ctx_accept;
  logic                   rx_hold_valid = 1'b0;
  logic [7:0]             rx_hold_block = '0;
  logic                   late_valid;
  logic                   late_ready = 1'b0;
  logic [3:0]             late_type;
  logic [7:0]             late_user;
  logic [7:0]             late_block;
  logic                   ans_valid;
  logic                   ans_ready = 1'b0;
  logic [7:0]             ans_user;
  logic [2:0]             ans_finger;
  logic [7:0]             ans_block;
  logic [63:0]            ans_word;

  rake_context_unit #(.LANES(LANES)) dut (.*);

  always #1 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // expected contents
  logic [47:0] expected_finger [LANES][256];
  logic [62:0] expected_user [256];
  int          round_number = 0;
  int          started = -1;
  int          written_back = -1;
  int          users_written_back = -1;
  int          fetches_checked = 0;

  // check each fetch against the expected contents
  logic [LANES-1:0][47:0] fetched_finger;
  logic [62:0]            fetched_user;

  always @(posedge clk) begin
    if (!rst && fetch_done) begin
      for (int l = 0; l < LANES; l++) begin
        if (fetch_finger_word[l] !== expected_finger[l][fetch_pass]) begin
          if (errors < 10) begin
            $error("round %0d pass %0d lane %0d: fetched %h, expected %h", round_number, fetch_pass, l,
                   fetch_finger_word[l], expected_finger[l][fetch_pass]);
          end
          errors++;
        end
      end
      if (fetch_user_word !== expected_user[fetch_pass / P]) begin
        if (errors < 10) begin
          $error("round %0d pass %0d: fetched user word %h, expected %h", round_number, fetch_pass,
                 fetch_user_word, expected_user[fetch_pass / P]);
        end
        errors++;
      end
      fetched_finger <= fetch_finger_word;
      fetched_user <= fetch_user_word;
      fetches_checked++;
    end
  end

  // write back one pass the way the update unit and long code do
  task automatic write_back(input int pass, input logic [LANES-1:0][47:0] words, input logic [62:0] user);
    @(negedge clk);
    for (int l = 0; l < LANES; l++) begin
      logic [47:0] updated;
      updated = words[l];
      updated[10:0] = updated[10:0] + 11'd1;
      updated[43:28] = 16'(round_number + 1);
      wb_valid <= 1'b1;
      wb_write <= (pass % 17 != 5);
      wb_last <= (l == LANES - 1);
      wb_lane <= 3'(l);
      wb_entry <= 8'(pass);
      wb_word <= updated;
      @(negedge clk);
      if (pass % 17 != 5) begin
        expected_finger[l][pass] = updated;
      end
    end
    wb_valid <= 1'b0;
    written_back = pass;
    if (pass % P == P - 1) begin
      logic [62:0] advanced;
      advanced = user;
      advanced[57:50] = (user[57:50] == 8'd149) ? 8'd0 : user[57:50] + 8'd1;
      advanced[24:0] = user[24:0] ^ 25'h1;
      repeat (pass % 3) @(negedge clk);
      uwb_valid <= 1'b1;
      uwb_write <= 1'b1;
      uwb_user <= 8'(pass / P);
      uwb_word <= advanced;
      @(negedge clk);
      uwb_valid <= 1'b0;
      expected_user[pass / P] = advanced;
      users_written_back = pass / P;
    end
  endtask

  // run one round with passes SPACING cycles apart
  task automatic run_round(input logic [7:0] cbi);
    logic [LANES-1:0][47:0] words [256];
    logic [62:0]            users [256];
    @(negedge clk);
    round_cbi <= cbi;
    round_start <= 1'b1;
    passes_active <= 1'b1;
    started = -1;
    written_back = -1;
    users_written_back = -1;
    fetch_pass <= 8'd0;
    fetch_req <= 1'b1;
    @(negedge clk);
    round_start <= 1'b0;
    fetch_req <= 1'b0;
    repeat (SPACING / 2) @(negedge clk);

    // Write back the previous pass while the next one is fetched, so the two
    // meet at the ports in some passes.
    for (int p = 0; p < 256; p++) begin
      pass_start <= 1'b1;
      words[p] = fetched_finger;
      users[p] = fetched_user;
      started = p;
      if (p == 255) begin
        passes_active <= 1'b0;
      end
      @(negedge clk);
      pass_start <= 1'b0;
      repeat (SPACING / 2 - 4 + p % 4) @(negedge clk);
      if (p % 2 == 0 && p < 255) begin
        fetch_pass <= 8'(p + 1);
        fetch_req <= 1'b1;
        @(negedge clk);
        fetch_req <= 1'b0;
      end
      if (p > 0) begin
        write_back(p - 1, words[p - 1], users[p - 1]);
      end
      if (p % 2 == 1 && p < 255) begin
        fetch_pass <= 8'(p + 1);
        fetch_req <= 1'b1;
        @(negedge clk);
        fetch_req <= 1'b0;
      end
      while (cycle % SPACING != 0) @(negedge clk);
    end
    repeat (10) @(negedge clk);
    write_back(255, words[255], users[255]);
    repeat (10) @(negedge clk);
    if (round_running) begin
      $error("round %0d still running after its last write-back", round_number);
      errors++;
    end
    $display("round %0d (cell block %0d) done, %0d fetches checked", round_number, cbi, fetches_checked);
    round_number++;
  endtask

  // send one command
  task automatic send(input logic [3:0] kind, input int user, input int finger, input int block,
                      input logic [63:0] data);
    @(negedge clk);
    cmd_valid <= 1'b1;
    cmd_type <= kind;
    cmd_user <= 8'(user);
    cmd_finger <= 3'(finger);
    cmd_block <= 8'(block);
    cmd_data <= data;
    @(posedge clk);
    while (!cmd_ready) @(posedge clk);
    @(negedge clk);
    cmd_valid <= 1'b0;
  endtask

  function automatic logic [47:0] finger_word(input logic [63:0] data);
    return {data[31], data[30:28], 16'd0, data[27:0]};
  endfunction

  function automatic int entry_of(input int user, input int finger);
    return user * P + finger / LANES;
  endfunction

  task automatic wait_pass(input int pass);
    while (started < pass) @(negedge clk);
  endtask

  task automatic expect_late(input logic [3:0] kind, input int user, input int block);
    int waited = 0;
    @(negedge clk);
    while (!late_valid && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!late_valid || late_type != kind || late_user != 8'(user) || late_block != 8'(block)) begin
      $error("no late report for type %0d user %0d block %0d", kind, user, block);
      errors++;
    end
    late_ready <= 1'b1;
    @(negedge clk);
    late_ready <= 1'b0;
  endtask

  task automatic expect_answer(input int user, input int finger, input int block, input logic [47:0] word);
    int waited = 0;
    @(negedge clk);
    while (!ans_valid && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (!ans_valid || ans_word !== {16'd0, word} || ans_user != 8'(user) || ans_finger != 3'(finger)
        || ans_block != 8'(block)) begin
      $error("query user %0d finger %0d: answer %b %h, expected %h", user, finger, ans_valid, ans_word, word);
      errors++;
    end
    ans_ready <= 1'b1;
    @(negedge clk);
    ans_ready <= 1'b0;
  endtask

  // packets against the rounds
  logic [63:0] data_a;
  logic [63:0] data_b;
  logic [63:0] data_c;
  logic [63:0] data_d;
  logic [63:0] data_e;
  int          far_user;

  initial begin
    data_a = 64'h0000_0000_8abc_d123;
    data_b = 64'h0000_0000_a123_4567;
    data_c = 64'h0000_0000_f0f0_0777;
    data_d = {1'b0, 1'b1, 4'd9, 8'd40, 25'h1abcdef, 25'h0123456};
    data_e = {1'b0, 1'b1, 4'd3, 8'd149, 25'h1ffffff, 25'h1000005};
    far_user = USERS - 1;
    wait (!rst);
    @(negedge clk);
    wait (ctx_ready);

    // a user setup before the first round waits for its round
    send(PKT_USER, 0, 0, 148, {1'b0, 1'b1, 4'd2, 8'd148, 25'h1ffffff, 25'h1000001});
    repeat (50) @(negedge clk);
    if (cmd_ready) begin
      $error("user setup for a future round was not held");
      errors++;
    end
    expected_user[0] = {1'b1, 4'd2, 8'd148, 25'h1ffffff, 25'h1000001};

    // finger setups queued behind it must also reach pass 0 of the round
    for (int f = 0; f < ((LANES < 4) ? LANES : 4); f++) begin
      logic [63:0] data;
      data = {32'd0, 1'b1, 3'(f), 8'(f), 8'(16 * f), 1'b0, 11'(100 + f)};
      expected_finger[f][0] = finger_word(data);
      send(PKT_FINGER, 0, f, 148, data);
    end

    // in round 0: in-window setup, late setup, query, and a setup waiting for its write-back
    wait_pass(2);
    send(PKT_FINGER, 200 / P, (200 % P) * LANES + (LANES - 1), 148, data_a);
    expected_finger[LANES - 1][200] = finger_word(data_a);
    wait_pass(20);
    send(PKT_FINGER, 5 / P, (5 % P) * LANES, 148, data_b);
    expect_late(PKT_FINGER, 5 / P, 148);
    wait_pass(30);
    send(PKT_QUERY, 10 / P, (10 % P) * LANES + 1, 149, '0);
    expect_answer(10 / P, (10 % P) * LANES + 1, 149, expected_finger[1][10]);
    wait_pass(40);
    send(PKT_FINGER, 100 / P, (100 % P) * LANES, 149, data_c);
    repeat (10) @(negedge clk);
    if (cmd_ready) begin
      $error("finger setup for the next round was not held until its write-back");
      errors++;
    end
    while (written_back < 100) @(negedge clk);
    @(negedge clk);
    expected_finger[0][100] = finger_word(data_c);
    repeat (8) @(negedge clk);
    if (!cmd_ready) begin
      $error("finger setup not applied after its write-back");
      errors++;
    end
    wait_pass(120);
    send(PKT_USER, 20, 0, 149, data_d);
    expected_user[20] = data_d[62:0];
    wait_pass(130);
    send(PKT_USER, far_user, 0, 149, data_e);
    while (users_written_back < far_user) @(negedge clk);
    @(negedge clk);
    expected_user[far_user] = data_e[62:0];

    // in round 1: late query, then a setup across the frame wrap
    wait (round_start);
    wait_pass(5);
    send(PKT_QUERY, 3 / P, (3 % P) * LANES, 149, '0);
    expect_late(PKT_QUERY, 3 / P, 149);
    wait_pass(10);
    send(PKT_FINGER, 200 / P, (200 % P) * LANES, 0, data_b);
    while (written_back < 200) @(negedge clk);
    @(negedge clk);
    expected_finger[0][200] = finger_word(data_b);

    // in round 2: a query in its window
    wait (round_start);
    wait_pass(3);
    send(PKT_QUERY, 250 / P, (250 % P) * LANES + 1, 0, '0);
    expect_answer(250 / P, (250 % P) * LANES + 1, 0, expected_finger[1][250]);

    // A setup naming the block of a round that has ended is late, and so is one that names
    // a block more than EARLY_BLOCKS ahead, which has passed.
    wait (round_number == 3);
    send(PKT_USER, 1, 0, 0, data_e);
    expect_late(PKT_USER, 1, 0);
    send(PKT_FINGER, 2, 0, 1 + EARLY_BLOCKS, data_b);
    expect_late(PKT_FINGER, 2, 1 + EARLY_BLOCKS);

    // in round 3: a setup far ahead stays held
    wait (round_start);
    wait_pass(3);
    if (late_valid) begin
      $error("held user setup reported late at the start of its round");
      errors++;
    end
    send(PKT_FINGER, 0, 0, 3, data_a);
  end

  always @(posedge clk) begin
    if (0) $display("c%0d cv=%b cr=%b st=%0d rs=%b fr=%b fp=%b fg=%b pg=%b win=%b late=%b rv=%b rb=%0d hb=%0d rc=%0d run=%b uce=%b uwe=%b ua=%0d", cycle, cmd_valid, cmd_ready, dut.packet_state, round_start, fetch_req, dut.fetch_pending, dut.fetch_grant, dut.packet_grant, dut.packet_in_window, dut.packet_late, dut.round_valid, dut.round_block, dut.held_block, dut.read_count, round_running, dut.user_ce, dut.user_we, dut.user_addr);
  end

  // rounds and final checks
  initial begin
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 256; e++) begin
        expected_finger[l][e] = '0;
      end
    end
    for (int u = 0; u < 256; u++) begin
      expected_user[u] = '0;
    end
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk);
    if (ctx_accept || cmd_ready) begin
      $error("packets accepted during the sweep");
      errors++;
    end
    wait (ctx_ready);
    $display("sweep done in cycle %0d", cycle);
    repeat (100) @(negedge clk);
    run_round(8'd148);
    repeat (50) @(negedge clk);
    run_round(8'd149);
    repeat (50) @(negedge clk);
    run_round(8'd0);
    repeat (200) @(negedge clk);
    run_round(8'd0);
    repeat (50) @(negedge clk);
    if (cmd_ready || late_valid || ans_valid) begin
      $error("setup for a later block was not held");
      errors++;
    end

    // A sample reset clears every context once released and reports it; the held setup
    // keeps waiting and is judged at the first round after it.
    sample_rst <= 1'b1;
    repeat (5) @(negedge clk);
    sample_rst <= 1'b0;
    @(negedge clk);
    if (ctx_ready) begin
      $error("no context sweep after the sample reset");
      errors++;
    end
    wait (ctx_ready);
    repeat (2) @(negedge clk);
    if (!smp_note_valid || cmd_ready || late_valid) begin
      $error("sample reset report %b, held setup released %b, late %b", smp_note_valid, cmd_ready, late_valid);
      errors++;
    end
    smp_note_ready <= 1'b1;
    @(negedge clk);
    smp_note_ready <= 1'b0;
    @(negedge clk);
    if (smp_note_valid) begin
      $error("sample reset report raised twice");
      errors++;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 256; e++) begin
        expected_finger[l][e] = '0;
      end
    end
    for (int u = 0; u < 256; u++) begin
      expected_user[u] = '0;
    end
    expected_finger[0][0] = finger_word(data_a);
    repeat (100) @(negedge clk);
    run_round(8'd3);
    repeat (50) @(negedge clk);
    // a query EARLY_BLOCKS ahead of the latest round waits
    send(PKT_QUERY, 4, 1, 3 + EARLY_BLOCKS, '0);
    repeat (50) @(negedge clk);
    if (cmd_ready || late_valid || ans_valid) begin
      $error("query %0d blocks ahead was not held", EARLY_BLOCKS);
      errors++;
    end
    if (fetches_checked != 5 * 256) begin
      $error("%0d fetches checked, expected %0d", fetches_checked, 5 * 256);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rake_context_unit_tb LANES=%0d", LANES);
    end else begin
      $display("FAIL rake_context_unit_tb LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
