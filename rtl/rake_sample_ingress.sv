// Sample ingress and time base
module rake_sample_ingress
  import rake_pkg::*;
(
  input  logic         smp_clk,
  input  logic         smp_rst_n,
  input  logic [31:0]  smp_tdata,
  input  logic [1:0]   smp_tuser,
  input  logic         smp_tvalid,
  output logic         fifo_ready,

  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  output logic         wr_valid,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data_ant0,
  output logic [255:0] wr_data_ant1,

  output logic         round_request,
  output logic [1:0]   round_block_sel,
  output logic [7:0]   round_cell_block
);

  localparam int FIFO_DEPTH = 4;
  localparam int USED_W = $clog2(FIFO_DEPTH) + 1;

  // Write each accepted beat straight into the FIFO, whose entries are the input
  // register. The ready flag is registered, so it drops while one entry is still
  // free for a beat that arrives in the cycle it takes to fall.
  logic              accept;
  logic [USED_W-1:0] fifo_used;

  assign accept = smp_tvalid & fifo_ready & smp_rst_n;

  always_ff @(posedge smp_clk) begin
    if (!smp_rst_n) begin
      fifo_ready <= 1'b0;
    end else begin
      fifo_ready <= (fifo_used + USED_W'(accept)) <= USED_W'(FIFO_DEPTH - 1);
    end
  end

  // cross to the core clock
  logic        beat_valid;
  logic [33:0] beat;

  rake_async_fifo #(
    .WIDTH (34),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .write_clk  (smp_clk),
    .write_rst  (~smp_rst_n),
    .write_push (accept),
    .write_data ({smp_tuser, smp_tdata}),
    .write_used (fifo_used),
    .read_clk   (clk),
    .read_rst   (rst),
    .read_valid (beat_valid),
    .read_data  (beat)
  );

  // decode the markers
  logic       block_marker;
  logic       frame_marker;
  logic [3:0] position;
  logic [5:0] word_index;
  logic       block_full;
  logic [1:0] block_count;
  logic [7:0] cell_block;
  logic       aligned;
  logic [1:0] blocks_aligned;
  logic       word_done;
  logic [7:0] next_cell_block;

  assign frame_marker = beat[33];
  assign block_marker = beat[32] | beat[33];
  assign word_done = beat_valid & ~block_marker & ~block_full & (position == 4'd15);
  assign next_cell_block = (frame_marker || cell_block == 8'(FRAME_BLOCKS - 1)) ? '0 : cell_block + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      word_index <= '0;
      block_full <= 1'b1;
      block_count <= '0;
      cell_block <= '0;
      aligned <= 1'b0;
      blocks_aligned <= '0;
    end else if (beat_valid) begin
      if (block_marker) begin
        position <= 4'd1;
        word_index <= '0;
        block_full <= 1'b0;
        block_count <= block_count + 2'd1;
        cell_block <= next_cell_block;
        if (frame_marker && !aligned) begin
          aligned <= 1'b1;
          blocks_aligned <= '0;
        end else if (aligned && blocks_aligned != 2'd3) begin
          blocks_aligned <= blocks_aligned + 2'd1;
        end
      end else if (!block_full) begin
        position <= position + 4'd1;
        if (position == 4'd15) begin
          word_index <= word_index + 6'd1;
          block_full <= (word_index == 6'd63);
        end
      end
    end
  end

  // keep each block's cell block index with its buffer quarter
  // A frame marker may come off the 150-block grid, so the index of block m - 3 can't be
  // derived from block m's.
  logic [3:0][7:0] quarter_cell_block;

  always_ff @(posedge clk) begin
    if (beat_valid && block_marker) begin
      quarter_cell_block[block_count + 2'd1] <= next_cell_block;
    end
  end

  // collect samples 0 to 14, one gated slot each
  logic [14:0][31:0] slot;

  for (genvar k = 0; k < 15; k++) begin : g_slot
    logic slot_enable;
    logic slot_clk;

    if (k == 0) begin : g_first
      assign slot_enable = beat_valid & (block_marker | (~block_full & (position == 4'd0)));
    end else begin : g_other
      assign slot_enable = beat_valid & ~block_marker & ~block_full & (position == 4'(k));
    end

    rake_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_enable),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    logic [31:0] sample;

    always_ff @(posedge slot_clk) begin
      sample <= beat[31:0];
    end

    assign slot[k] = sample;
  end

  // hold the finished word for the banks
  logic word_clk;

  rake_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_done),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wr_data_ant0[255:240] <= beat[15:0];
    wr_data_ant1[255:240] <= beat[31:16];
    for (int k = 0; k < 15; k++) begin
      wr_data_ant0[16*k +: 16] <= slot[k][15:0];
      wr_data_ant1[16*k +: 16] <= slot[k][31:16];
    end
  end

  // write the word and request a round at word 0
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      round_request <= 1'b0;
    end else begin
      wr_valid <= word_done;
      round_request <= word_done & (word_index == '0) & aligned & (blocks_aligned == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      wr_addr <= {block_count, word_index};
      round_block_sel <= block_count + 2'd1;
      round_cell_block <= quarter_cell_block[block_count + 2'd1];
    end
  end

endmodule
