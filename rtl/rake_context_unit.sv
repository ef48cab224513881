// Finger and user context unit
module rake_context_unit
  import rake_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   sample_rst,

  input  logic                   round_start,
  input  logic [7:0]             round_cbi,
  input  logic                   passes_active,
  input  logic                   pass_start,
  output logic                   round_running,
  output logic                   ctx_ready,

  input  logic                   fetch_req,
  input  logic [7:0]             fetch_pass,
  output logic                   fetch_done,
  output logic [LANES-1:0][47:0] fetch_finger_word,
  output logic [62:0]            fetch_user_word,

  input  logic                   wb_valid,
  input  logic                   wb_write,
  input  logic                   wb_last,
  input  logic [2:0]             wb_lane,
  input  logic [7:0]             wb_entry,
  input  logic [47:0]            wb_word,

  input  logic                   uwb_valid,
  input  logic                   uwb_write,
  input  logic [7:0]             uwb_user,
  input  logic [62:0]            uwb_word,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [3:0]             cmd_type,
  input  logic [7:0]             cmd_user,
  input  logic [2:0]             cmd_finger,
  input  logic [7:0]             cmd_block,
  input  logic [63:0]            cmd_data,
  output logic                   ctx_accept,
  input  logic                   rx_hold_valid,
  input  logic [7:0]             rx_hold_block,

  output logic                   late_valid,
  input  logic                   late_ready,
  output logic [3:0]             late_type,
  output logic [7:0]             late_user,
  output logic [7:0]             late_block,

  output logic                   ans_valid,
  input  logic                   ans_ready,
  output logic [7:0]             ans_user,
  output logic [2:0]             ans_finger,
  output logic [7:0]             ans_block,
  output logic [63:0]            ans_word,

  output logic                   smp_note_valid,
  input  logic                   smp_note_ready
);

  localparam int PASSES_PER_USER = FINGERS / LANES;
  localparam int PASS_SHIFT = $clog2(PASSES_PER_USER);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int USER_DEPTH = (LANES > 4) ? 256 : 128;
  localparam int ROUND_PATIENCE = SETUP_CYCLES * (1 + LANES);
  localparam int PASS_PATIENCE = 8;
  localparam int PATIENCE_W = $clog2(ROUND_PATIENCE + 1);

  // reset sweep
  // A core reset sweeps at once. A sample reset sweeps once it is released and the
  // running pass is written back, since the contexts then hold the code states of a block
  // that will not be processed; the sweep ends with a report to the searcher.
  logic       sweeping;
  logic       sweep_from_smp;
  logic [7:0] sweep_index;
  logic       smp_pending;
  logic       smp_sweep_start;
  logic       round_running_int;

  assign smp_sweep_start = smp_pending & ~sample_rst & ~round_running_int & ~sweeping;

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_pending <= 1'b0;
    end else if (sample_rst) begin
      smp_pending <= 1'b1;
    end else if (smp_sweep_start) begin
      smp_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_from_smp <= 1'b0;
      sweep_index <= '0;
    end else if (smp_sweep_start) begin
      sweeping <= 1'b1;
      sweep_from_smp <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  // the sample reset report, raised when its sweep ends
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_note_valid <= 1'b0;
    end else if (sweeping && sweep_from_smp && sweep_index == 8'd255) begin
      smp_note_valid <= 1'b1;
    end else if (smp_note_ready) begin
      smp_note_valid <= 1'b0;
    end
  end

  assign ctx_ready = ~sweeping;
  assign ctx_accept = ~sweeping;

  // round progress
  logic       round_valid;
  logic [7:0] round_block;
  logic [8:0] read_count;
  logic [8:0] started_count;
  logic [8:0] wb_count;
  logic [8:0] uwb_count;
  logic       fetch_pending;
  logic       fetch_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      started_count <= '0;
      wb_count <= '0;
      uwb_count <= '0;
    end else if (round_start) begin
      read_count <= '0;
      started_count <= '0;
      wb_count <= '0;
      uwb_count <= '0;
    end else begin
      if (fetch_grant) begin
        read_count <= read_count + 9'd1;
      end
      if (pass_start) begin
        started_count <= started_count + 9'd1;
      end
      if (wb_valid && wb_last) begin
        wb_count <= wb_count + 9'd1;
      end
      if (uwb_valid) begin
        uwb_count <= uwb_count + 9'd1;
      end
    end
  end

  // The sample stream restarts at a frame marker after a sample reset, so the latest
  // round then says nothing about the blocks that follow.
  always_ff @(posedge clk) begin
    if (rst || sample_rst) begin
      round_valid <= 1'b0;
    end else if (round_start) begin
      round_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (round_start) begin
      round_block <= round_cbi;
    end
  end

  // The round runs until the write-backs of every started pass and user are done.
  assign round_running_int = passes_active
                           | (wb_count != started_count)
                           | (uwb_count != (started_count >> PASS_SHIFT));
  assign round_running = round_running_int;

  // hold the pass fetch until granted
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
    end else if (fetch_req) begin
      fetch_pending <= 1'b1;
    end else if (fetch_grant) begin
      fetch_pending <= 1'b0;
    end
  end

  // packet holding register
  typedef enum logic [2:0] {
    PACKET_IDLE,
    PACKET_HOLD,
    PACKET_READ,
    PACKET_ANSWER,
    PACKET_LATE
  } packet_state_t;

  packet_state_t packet_state;
  logic [3:0]    held_type;
  logic [7:0]    held_user;
  logic [2:0]    held_finger;
  logic [7:0]    held_block;
  logic [62:0]   held_data;
  logic [7:0]    held_entry;
  logic [LANE_BITS-1:0] held_lane;
  logic          held_is_user;
  logic          held_is_query;

  assign cmd_ready = (packet_state == PACKET_IDLE) & ~sweeping;

  logic unused_cmd_data;
  assign unused_cmd_data = cmd_data[63];

  // locate the packet's entry
  logic [7:0]           cmd_entry;
  logic [LANE_BITS-1:0] cmd_lane;

  assign cmd_lane = cmd_finger[LANE_BITS-1:0];

  if (LANE_BITS == 3) begin : g_entry_single
    assign cmd_entry = cmd_user;
  end else begin : g_entry_multi
    assign cmd_entry = 8'({cmd_user, cmd_finger[2:LANE_BITS]});
  end

  // judge the packet's window
  logic [8:0] entry_read_pass;
  logic       entry_read;
  logic       entry_written_back;
  logic [7:0] block_ahead;
  logic       same_round;
  logic       next_round;
  logic       block_passed;
  logic       packet_late;
  logic       packet_in_window;

  assign entry_read_pass = held_is_user ? (9'(held_user) << PASS_SHIFT) : 9'(held_entry);
  assign entry_read = (read_count > entry_read_pass);
  assign entry_written_back = held_is_user ? (uwb_count > 9'(held_user)) : (wb_count > 9'(held_entry));
  // blocks from the latest round's block to the packet's, modulo the frame
  assign block_ahead = (held_block >= round_block) ? (held_block - round_block)
                                                   : (held_block + 8'(FRAME_BLOCKS) - round_block);
  assign same_round = round_valid & (block_ahead == 8'd0);
  assign next_round = round_valid & (block_ahead == 8'd1);
  assign block_passed = round_valid & (block_ahead > 8'(EARLY_BLOCKS));
  // Judge nothing in a round start cycle, because the counters and the round's block
  // still describe the round before it. Once the round for the packet's block has read
  // the entry, whether it still runs or not, the packet is late.
  assign packet_late = ~round_start & ((same_round & entry_read) | block_passed);
  assign packet_in_window = ~round_start
                          & ((round_running_int & same_round & ~entry_read)
                             | (next_round & (~round_running_int | entry_written_back)));

  // arbitrate the memory ports
  logic                  fetch_staged;
  logic                  packet_grant;
  logic                  target_busy;
  logic [LANES-1:0]      lane_wb;
  logic                  user_wb;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_wb
    assign lane_wb[l] = wb_valid & wb_write & (wb_lane == 3'(l));
  end

  assign user_wb = uwb_valid & uwb_write;
  // Let packets in their window, and a command about to be judged, go ahead of the
  // pass fetch until the fetch runs out of patience. Pass 0 has more, because no
  // write-back competes at a round start and setups often wait for it. It also waits
  // while the receiver holds a command for the round's block, because the receiver
  // hands setups over one at a time and is empty for a cycle between two of them.
  logic [PATIENCE_W-1:0] fetch_patience;
  logic                  fetch_yield;
  logic                  round_setup_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_patience <= '0;
    end else if (fetch_req) begin
      fetch_patience <= (fetch_pass == 8'd0) ? PATIENCE_W'(ROUND_PATIENCE) : PATIENCE_W'(PASS_PATIENCE);
    end else if (fetch_patience != '0) begin
      fetch_patience <= fetch_patience - 1'b1;
    end
  end

  assign round_setup_held = (fetch_pass == 8'd0) & rx_hold_valid & (rx_hold_block == round_block);

  assign fetch_yield = (fetch_patience != '0)
                     & (((packet_state == PACKET_HOLD) & packet_in_window)
                        | ((packet_state == PACKET_IDLE) & cmd_valid & cmd_ready)
                        | round_setup_held);
  assign fetch_grant = fetch_pending & ~sweeping & ~wb_valid & ~uwb_valid & ~packet_grant & ~fetch_yield;

  always_comb begin
    if (held_is_user) begin
      target_busy = user_wb;
    end else begin
      target_busy = lane_wb[held_lane];
    end
  end

  assign packet_grant = (packet_state == PACKET_HOLD) & packet_in_window & ~target_busy
                      & ~(held_is_query & fetch_staged);

  // keep the fetched words until the pass takes them
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_staged <= 1'b0;
    end else if (fetch_grant) begin
      fetch_staged <= 1'b1;
    end else if (pass_start || !passes_active) begin
      fetch_staged <= 1'b0;
    end
  end

  // packet state machine
  logic [2:0] query_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_state <= PACKET_IDLE;
    end else begin
      case (packet_state)
        PACKET_IDLE: begin
          if (cmd_valid && cmd_ready) begin
            packet_state <= PACKET_HOLD;
          end
        end
        PACKET_HOLD: begin
          if (packet_late) begin
            packet_state <= PACKET_LATE;
          end else if (packet_grant) begin
            packet_state <= held_is_query ? PACKET_READ : PACKET_IDLE;
          end
        end
        PACKET_READ: begin
          if (query_delay[2]) begin
            packet_state <= PACKET_ANSWER;
          end
        end
        PACKET_ANSWER: begin
          if (ans_ready) begin
            packet_state <= PACKET_IDLE;
          end
        end
        PACKET_LATE: begin
          if (late_ready) begin
            packet_state <= PACKET_IDLE;
          end
        end
        default: begin
          packet_state <= PACKET_IDLE;
        end
      endcase
    end
  end

  logic held_clk;

  rake_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (cmd_valid & cmd_ready),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_type <= cmd_type;
    held_user <= cmd_user;
    held_finger <= cmd_finger;
    held_block <= cmd_block;
    held_data <= cmd_data[62:0];
    held_entry <= cmd_entry;
    held_lane <= cmd_lane;
    held_is_user <= (cmd_type == PKT_USER);
    held_is_query <= (cmd_type == PKT_QUERY);
  end

  // time the query read
  always_ff @(posedge clk) begin
    if (rst) begin
      query_delay <= '0;
    end else begin
      query_delay <= {query_delay[1:0], packet_grant & held_is_query};
    end
  end

  assign late_valid = (packet_state == PACKET_LATE);
  assign late_type = held_type;
  assign late_user = held_user;
  assign late_block = held_block;

  assign ans_valid = (packet_state == PACKET_ANSWER);
  assign ans_user = held_user;
  assign ans_finger = held_finger;
  assign ans_block = held_block;

  // form the packet's context word
  logic [47:0] packet_finger_word;

  assign packet_finger_word = {held_data[31], held_data[30:28], 16'd0, held_data[27:0]};

  // finger context ports
  logic [LANES-1:0]       finger_ce;
  logic [LANES-1:0]       finger_we;
  logic [LANES-1:0][7:0]  finger_addr;
  logic [LANES-1:0][47:0] finger_wdata;
  logic [LANES-1:0]       finger_read_issued;
  logic [LANES-1:0][63:0] finger_rdata;
  logic [LANES-1:0][47:0] finger_word;

  for (genvar l = 0; l < LANES; l++) begin : g_fctx
    logic packet_here;

    assign packet_here = packet_grant & ~held_is_user & (held_lane == LANE_BITS'(l));

    always_ff @(posedge clk) begin
      if (rst) begin
        finger_ce[l] <= 1'b0;
        finger_we[l] <= 1'b0;
      end else begin
        finger_ce[l] <= sweeping | lane_wb[l] | fetch_grant | packet_here;
        finger_we[l] <= sweeping | lane_wb[l] | (packet_here & ~held_is_query);
      end
    end

    always_ff @(posedge clk) begin
      if (sweeping) begin
        finger_addr[l] <= sweep_index;
        finger_wdata[l] <= '0;
      end else if (lane_wb[l]) begin
        finger_addr[l] <= wb_entry;
        finger_wdata[l] <= wb_word;
      end else if (fetch_grant) begin
        finger_addr[l] <= fetch_pass;
      end else if (packet_here) begin
        finger_addr[l] <= held_entry;
        finger_wdata[l] <= packet_finger_word;
      end
    end

    rake_finger_context_ram u_fctx (
      .clk   (clk),
      .ce    (finger_ce[l]),
      .we    (finger_we[l]),
      .addr  (finger_addr[l]),
      .wdata ({16'd0, finger_wdata[l]}),
      .rdata (finger_rdata[l])
    );

    // register the read word
    always_ff @(posedge clk) begin
      if (rst) begin
        finger_read_issued[l] <= 1'b0;
      end else begin
        finger_read_issued[l] <= finger_ce[l] & ~finger_we[l];
      end
    end

    logic word_clk;

    rake_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (finger_read_issued[l]),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    logic [47:0] word;

    always_ff @(posedge word_clk) begin
      word <= finger_rdata[l][47:0];
    end

    assign finger_word[l] = word;

    logic [15:0] unused_rdata;
    assign unused_rdata = finger_rdata[l][63:48];
  end

  assign fetch_finger_word = finger_word;

  // user context port
  logic        user_ce;
  logic        user_we;
  logic [7:0]  user_addr;
  logic [62:0] user_wdata;
  logic        user_read_issued;
  logic [63:0] user_rdata;
  logic [62:0] user_word;
  logic        packet_user;

  assign packet_user = packet_grant & held_is_user;

  always_ff @(posedge clk) begin
    if (rst) begin
      user_ce <= 1'b0;
      user_we <= 1'b0;
    end else begin
      user_ce <= (sweeping & (9'(sweep_index) < 9'(USER_DEPTH))) | user_wb | fetch_grant | packet_user;
      user_we <= sweeping | user_wb | packet_user;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      user_addr <= sweep_index;
      user_wdata <= '0;
    end else if (user_wb) begin
      user_addr <= uwb_user;
      user_wdata <= uwb_word;
    end else if (fetch_grant) begin
      user_addr <= 8'(fetch_pass >> PASS_SHIFT);
    end else if (packet_user) begin
      user_addr <= held_user;
      user_wdata <= held_data;
    end
  end

  rake_user_context_ram #(.LANES(LANES)) u_uctx (
    .clk   (clk),
    .ce    (user_ce),
    .we    (user_we),
    .addr  (user_addr),
    .wdata ({1'b0, user_wdata}),
    .rdata (user_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      user_read_issued <= 1'b0;
    end else begin
      user_read_issued <= user_ce & ~user_we;
    end
  end

  logic user_word_clk;

  rake_clock_gate u_user_word_gate (
    .clk       (clk),
    .enable    (user_read_issued),
    .test_mode (test_mode),
    .gated_clk (user_word_clk)
  );

  always_ff @(posedge user_word_clk) begin
    user_word <= user_rdata[62:0];
  end

  logic unused_user_rdata;
  assign unused_user_rdata = user_rdata[63];

  assign fetch_user_word = user_word;

  // signal the fetched words
  logic [2:0] fetch_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_delay <= '0;
    end else begin
      fetch_delay <= {fetch_delay[1:0], fetch_grant};
    end
  end

  assign fetch_done = fetch_delay[2];

  // register the query answer
  logic answer_clk;

  rake_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (query_delay[2]),
    .test_mode (test_mode),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ans_word <= {16'd0, finger_word[held_lane]};
  end

  // context access rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fetch_grant && packet_grant))
        else $error("pass fetch and packet granted in one cycle");
      assert (!(packet_grant && !held_is_user && lane_wb[held_lane]))
        else $error("packet and write-back to one finger context in one cycle");
      assert (!(packet_grant && held_is_user && user_wb))
        else $error("packet and user write-back to one user context in one cycle");
      assert (!(wb_valid && wb_write && sweeping))
        else $error("write-back during the reset sweep");
      assert (!(wb_valid && wb_write && {1'b0, wb_entry} >= read_count))
        else $error("write-back of entry %0d before its read in this round", wb_entry);
      assert (!(fetch_req && fetch_pending))
        else $error("pass fetch requested while the previous one waits");
      assert (!(smp_sweep_start && packet_state == PACKET_HOLD && packet_in_window))
        else $error("sample reset sweep while a packet is in its window");
      assert (!(sweeping && packet_grant))
        else $error("packet granted during the context sweep");
    end
  end

endmodule
