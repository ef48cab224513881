// Round and pass scheduler
module rake_scheduler
  import rake_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_mode,
  input  logic                   sample_rst,
  input  logic                   ctx_ready,

  input  logic                   round_request,
  input  logic [1:0]             round_block_sel,
  input  logic [7:0]             round_cell_block,
  input  logic                   round_running,

  output logic                   round_start,
  output logic [7:0]             round_cbi,
  output logic                   passes_active,

  output logic                   fetch_req,
  output logic [7:0]             fetch_pass,
  input  logic                   fetch_done,
  input  logic [LANES-1:0][47:0] fetch_finger_word,
  input  logic [62:0]            fetch_user_word,

  output logic                   sched_pass_start,
  output logic                   pass_retire,
  output logic [7:0]             cur_pass,
  output logic [7:0]             cur_user,
  output logic [LANES-1:0][47:0] cur_finger_word,
  output logic [62:0]            cur_user_word,
  output logic                   cur_last,

  output logic [LANES-1:0]       pass_start,
  output logic [LANES-1:0][10:0] pass_delay,
  output logic [LANES-1:0]       pass_antenna,
  output logic [LANES-1:0]       pass_finger_valid,
  output logic [LANES-1:0][7:0]  pass_est_i,
  output logic [LANES-1:0][7:0]  pass_est_q,
  output logic [LANES-1:0][1:0]  pass_block_sel,
  output logic [LANES-1:0][3:0]  pass_nodeset,
  output logic [LANES-1:0]       pass_user_valid,
  output logic [LANES-1:0][7:0]  pass_user,
  output logic [LANES-1:0][7:0]  pass_user_block,
  output logic [LANES-1:0][7:0]  pass_cell_block,
  output logic [LANES-1:0]       pass_first,
  output logic [LANES-1:0]       pass_last,

  output logic [7:0]             overrun_count,
  output logic                   overrun_pulse
);

  localparam int PASSES_PER_USER = FINGERS / LANES;
  localparam int PASS_SHIFT = $clog2(PASSES_PER_USER);

  // Pass 0 starts ROUND_LEAD + 1 cycles after the round request, so that setups
  // waiting for the round get ahead of its first fetch. Every later pass is fetched
  // PREFETCH_LEAD cycles ahead, which leaves room for one write-back burst. The round
  // lead can be the longer, so no prefetch is made before pass 0 starts.
  localparam int ROUND_PATIENCE = SETUP_CYCLES * (1 + LANES);
  localparam int FETCH_LATEST = ROUND_PATIENCE + 3;
  localparam int FETCH_CYCLES = 4;
  localparam int ROUND_LEAD = FETCH_LATEST + FETCH_CYCLES;
  localparam int PREFETCH_LEAD = 24;

  logic [8:0]  timer;
  logic [7:0]  next_pass;
  logic [1:0]  block_sel;
  logic        fetched;
  logic        launch;
  logic        start;
  logic        live;
  logic [8:0]  live_timer;
  logic [7:0]  next_user;
  logic        next_first;
  logic        next_last;

  logic [LANES-1:0][18:0] cur_acc_format;

  // start a round or count an overrun
  assign start = round_request & ctx_ready & ~sample_rst & ~passes_active & ~round_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_count <= '0;
    end else if (round_request & ctx_ready & (passes_active | round_running) & (overrun_count != 8'hff)) begin
      overrun_count <= overrun_count + 8'd1;
    end
  end

  // The interval counter sits in the report sender, so the overrun is
  // registered on its way there and counts one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_pulse <= 1'b0;
    end else begin
      overrun_pulse <= round_request & ctx_ready & (passes_active | round_running);
    end
  end

  // launch a pass when the timer expires
  assign launch = passes_active & (timer == '0) & ~sample_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      passes_active <= 1'b0;
      round_start <= 1'b0;
      fetch_req <= 1'b0;
      timer <= '0;
      next_pass <= '0;
    end else begin
      round_start <= start;
      fetch_req <= start | (passes_active & ~sample_rst & (next_pass != 8'd0) & (timer == 9'(PREFETCH_LEAD)));
      if (start) begin
        passes_active <= 1'b1;
        timer <= 9'(ROUND_LEAD - 1);
        next_pass <= '0;
      end else if (passes_active) begin
        if (sample_rst) begin
          passes_active <= 1'b0;
        end else if (launch) begin
          timer <= 9'(PASS_CYCLES - 1);
          next_pass <= next_pass + 8'd1;
          if (next_pass == 8'd255) begin
            passes_active <= 1'b0;
          end
        end else begin
          timer <= timer - 9'd1;
        end
      end
    end
  end

  assign fetch_pass = next_pass;

  // latch the round
  always_ff @(posedge clk) begin
    if (start) begin
      round_cbi <= round_cell_block;
      block_sel <= round_block_sel;
    end
  end

  // track the fetch of the next pass
  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
    end else if (launch) begin
      fetched <= 1'b0;
    end else if (fetch_done) begin
      fetched <= 1'b1;
    end
  end

  // retire each pass in its last cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
      live_timer <= '0;
    end else if (launch) begin
      live <= 1'b1;
      live_timer <= '0;
    end else if (live) begin
      live_timer <= live_timer + 9'd1;
      if (live_timer == 9'(PASS_CYCLES - 1)) begin
        live <= 1'b0;
      end
    end
  end

  assign pass_retire = live & (live_timer == 9'(PASS_CYCLES - 1));

  // decode the next pass
  assign next_user = next_pass >> PASS_SHIFT;

  if (PASS_SHIFT == 0) begin : g_single_pass
    assign next_first = 1'b1;
    assign next_last = 1'b1;
  end else begin : g_multi_pass
    assign next_first = (next_pass[PASS_SHIFT-1:0] == '0);
    assign next_last = (next_pass[PASS_SHIFT-1:0] == '1);
  end

  // hold the running pass for the long code and the update unit
  always_ff @(posedge clk) begin
    if (rst) begin
      sched_pass_start <= 1'b0;
    end else begin
      sched_pass_start <= launch;
    end
  end

  logic pass_clk;

  rake_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (launch),
    .test_mode (test_mode),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    cur_pass <= next_pass;
    cur_user <= next_user;
    cur_last <= next_last;
    cur_user_word <= fetch_user_word;
  end

  // pass bus registers, one copy per lane
  for (genvar l = 0; l < LANES; l++) begin : g_bus
    always_ff @(posedge clk) begin
      if (rst) begin
        pass_start[l] <= 1'b0;
      end else begin
        pass_start[l] <= launch;
      end
    end

    // gate each lane's copy on its own, so it can sit near the lane
    logic bus_clk;

    rake_clock_gate u_bus_gate (
      .clk       (clk),
      .enable    (launch),
      .test_mode (test_mode),
      .gated_clk (bus_clk)
    );

    logic [10:0] delay;
    logic        antenna;
    logic [7:0]  est_i;
    logic [7:0]  est_q;
    logic        finger_valid;
    logic [18:0] acc_format;
    logic [1:0]  sel;
    logic [3:0]  nodeset;
    logic        user_valid;
    logic [7:0]  user;
    logic [7:0]  user_block;
    logic [7:0]  cell_block;
    logic        first;
    logic        last;

    always_ff @(posedge bus_clk) begin
      delay <= fetch_finger_word[l][10:0];
      antenna <= fetch_finger_word[l][11];
      est_i <= fetch_finger_word[l][19:12];
      est_q <= fetch_finger_word[l][27:20];
      finger_valid <= fetch_finger_word[l][47];
      acc_format <= fetch_finger_word[l][46:28];
      sel <= block_sel;
      nodeset <= fetch_user_word[61:58];
      user_valid <= fetch_user_word[62];
      user <= next_user;
      user_block <= fetch_user_word[57:50];
      cell_block <= round_cbi;
      first <= next_first;
      last <= next_last;
    end

    assign pass_delay[l] = delay;
    assign pass_antenna[l] = antenna;
    assign pass_est_i[l] = est_i;
    assign pass_est_q[l] = est_q;
    assign pass_finger_valid[l] = finger_valid;
    assign cur_acc_format[l] = acc_format;
    assign pass_block_sel[l] = sel;
    assign pass_nodeset[l] = nodeset;
    assign pass_user_valid[l] = user_valid;
    assign pass_user[l] = user;
    assign pass_user_block[l] = user_block;
    assign pass_cell_block[l] = cell_block;
    assign pass_first[l] = first;
    assign pass_last[l] = last;

    assign cur_finger_word[l] = {pass_finger_valid[l], cur_acc_format[l], pass_est_q[l],
                                 pass_est_i[l], pass_antenna[l], pass_delay[l]};
  end

  // scheduling rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!launch || fetched)
        else $error("pass %0d launched before its context fetch completed", next_pass);
      assert (!(round_request && !ctx_ready))
        else $error("round request during the context sweep");
    end
  end

  logic [8:0] gap;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      gap <= '0;
    end else if (launch) begin
      gap <= 9'd1;
    end else if (gap != '0 && gap != 9'h1ff) begin
      gap <= gap + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && launch && next_pass != 8'd0) begin
      assert (gap == 9'(PASS_CYCLES))
        else $error("pass %0d started %0d cycles after the previous one", next_pass, gap);
    end
  end

endmodule
