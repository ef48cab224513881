// Lane sample fetch and window
module rake_lane_fetch
  import rake_pkg::*;
#(
  parameter int SAMPLE_LEAD = 16,
  parameter int READ_LATENCY = 3,
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         pass_start,
  input  logic [10:0]  pass_delay,
  input  logic         pass_antenna,
  input  logic [1:0]   pass_block_sel,

  output logic         rd_req,
  output logic         rd_antenna,
  output logic [7:0]   rd_addr,
  input  logic         rd_grant,
  input  logic         rd_data_valid,
  input  logic [255:0] rd_data,

  output logic [15:0]  early,
  output logic [15:0]  prompt,
  output logic [15:0]  late,
  output logic         chip_valid,
  output logic         chip_first,
  output logic         chip_last
);

  // Words a pass reads: 1,024 samples plus the early and late offsets span 65.
  localparam int PASS_WORDS = 65;
  localparam int PTR_W = $clog2(DEPTH);

  // the queue pointers wrap on their own
  if (DEPTH != (1 << PTR_W) || DEPTH < 2) begin : g_bad_depth
    $error("rake_lane_fetch: queue depth %0d is not a power of two", DEPTH);
  end

  // cycles since pass start
  logic [5:0] since_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_start <= '1;
    end else if (pass_start) begin
      since_start <= 6'd1;
    end else if (since_start != '1) begin
      since_start <= since_start + 6'd1;
    end
  end

  // capture the finger
  logic [10:0] finger_delay;
  logic        finger_antenna;
  logic [1:0]  finger_block_sel;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      finger_delay <= pass_delay;
      finger_antenna <= pass_antenna;
      finger_block_sel <= pass_block_sel;
    end
  end

  // Locate the early sample of chip 0, 1024 n + D - 2 modulo the buffer.
  logic [11:0] first_sample;
  logic        setup;

  assign first_sample = {finger_block_sel, 10'd0} + {1'b0, finger_delay} - 12'd2;
  assign setup = since_start == 6'd1;

  // read requests
  logic [6:0]       reads_left;
  logic [PTR_W:0]   reserved;
  logic             read_parity;
  logic             window_load;

  assign rd_req = reads_left != '0 && reserved < (PTR_W+1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_left <= '0;
    end else if (setup) begin
      reads_left <= 7'(PASS_WORDS);
    end else if (rd_grant) begin
      reads_left <= reads_left - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      rd_addr <= first_sample[11:4];
      rd_antenna <= finger_antenna;
      read_parity <= first_sample[0];
    end else if (rd_grant) begin
      rd_addr <= rd_addr + 8'd1;
    end
  end

  // Count words granted and not yet moved into the window, so the queue never overflows.
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (PTR_W+1)'(rd_grant) - (PTR_W+1)'(window_load);
    end
  end

  // carry the sample parity along with each read
  logic [READ_LATENCY-1:0] grant_pipe;
  logic [READ_LATENCY-1:0] parity_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_pipe <= '0;
    end else begin
      grant_pipe <= {grant_pipe[READ_LATENCY-2:0], rd_grant};
    end
    parity_pipe <= {parity_pipe[READ_LATENCY-2:0], read_parity};
  end

  // Keep only the samples of the pass's parity. The early, prompt and late
  // samples are two apart, so the other eight samples of a word are never used.
  logic [7:0][15:0] reduced;
  logic             word_parity;

  assign word_parity = parity_pipe[READ_LATENCY-1];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      reduced[j] = word_parity ? rd_data[32*j+16 +: 16] : rd_data[32*j +: 16];
    end
  end

  // word queue, each entry clocked only when written
  logic [7:0][15:0] queue [DEPTH];
  logic [PTR_W:0]   write_ptr;
  logic [PTR_W:0]   read_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (rd_data_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (window_load) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [7:0][15:0] word;

    rake_clock_gate u_gate (
      .clk       (clk),
      .enable    (rd_data_valid && write_ptr[PTR_W-1:0] == PTR_W'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= reduced;
    end

    assign queue[e] = word;
  end

  // window schedule
  logic [1:0] window_offset;
  logic       window_phase;
  logic       load_start;
  logic [6:0] loads_left;
  logic [1:0] load_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_offset <= '0;
      window_phase <= 1'b0;
    end else if (setup) begin
      window_offset <= first_sample[3:2];
      window_phase <= first_sample[1];
    end
  end

  // Load the first word 2 + offset cycles before chip 0 leaves the window.
  assign load_start = since_start == 6'(SAMPLE_LEAD - 3) - {4'd0, window_offset};
  assign window_load = load_start || (loads_left != '0 && load_phase == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      loads_left <= '0;
      load_phase <= '0;
    end else if (load_start) begin
      loads_left <= 7'(PASS_WORDS - 1);
      load_phase <= '0;
    end else if (loads_left != '0) begin
      load_phase <= load_phase + 2'd1;
      if (load_phase == 2'd3) begin
        loads_left <= loads_left - 7'd1;
      end
    end
  end

  // Shift two half-rate samples a cycle, one chip. A load refills entries 2 to 9.
  logic [9:0][15:0] window;

  always_ff @(posedge clk) begin
    if (window_load) begin
      window[1:0] <= window[3:2];
      window[9:2] <= queue[read_ptr[PTR_W-1:0]];
    end else begin
      window[7:0] <= window[9:2];
    end
  end

  // chip sequence
  logic       chip_start;
  logic [8:0] chips_left;
  logic       select_phase;
  logic       phase;

  assign chip_start = since_start == 6'(SAMPLE_LEAD - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      chips_left <= '0;
    end else if (chip_start) begin
      chips_left <= 9'(CHIPS - 1);
    end else if (chips_left != '0) begin
      chips_left <= chips_left - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chip_start) begin
      select_phase <= window_phase;
    end
  end

  assign phase = chip_start ? window_phase : select_phase;

  // select early, prompt and late
  always_ff @(posedge clk) begin
    early <= phase ? window[1] : window[0];
    prompt <= phase ? window[2] : window[1];
    late <= phase ? window[3] : window[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_valid <= 1'b0;
      chip_first <= 1'b0;
      chip_last <= 1'b0;
    end else begin
      chip_valid <= chip_start || chips_left != '0;
      chip_first <= chip_start;
      chip_last <= chips_left == 9'd1;
    end
  end

  // check the queue and the pass overlap
  logic [PTR_W:0] stored;

  assign stored = write_ptr - read_ptr;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rd_data_valid && stored == (PTR_W+1)'(DEPTH) && !window_load))
        else $error("lane fetch: word queue overflow, a sample word is lost");
      assert (!(window_load && stored == '0))
        else $error("lane fetch: window load from an empty queue, samples are stale");
      assert (rd_data_valid == grant_pipe[READ_LATENCY-1])
        else $error("lane fetch: read data out of step with its grant");
      assert (!(setup && reads_left != '0))
        else $error("lane fetch: new pass before the previous one read all its words");
      assert (!(load_start && loads_left != '0))
        else $error("lane fetch: window loads of two passes overlap");
      assert (!(chip_start && chips_left != '0))
        else $error("lane fetch: chips of two passes overlap");
    end
  end

endmodule
