// Sample ingress unit test
module rake_sample_ingress_tb #(
  parameter int LANES = 4
);

  timeunit 1ps;
  timeprecision 1ps;

  logic         smp_clk = 1'b0;
  logic         smp_rst_n = 1'b0;
  logic [31:0]  smp_tdata = '0;
  logic [1:0]   smp_tuser = '0;
  logic         smp_tvalid = 1'b0;
  logic         fifo_ready;
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         test_mode = 1'b0;
  logic         wr_valid;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data_ant0;
  logic [255:0] wr_data_ant1;
  logic         round_request;
  logic [1:0]   round_block_sel;
  logic [7:0]   round_cell_block;

  rake_sample_ingress dut (.*);

  // unrelated clocks
  always #471 clk = ~clk;
  always #4069 smp_clk = ~smp_clk;

  int errors = 0;
  int unused_lanes = LANES;

  // reference word assembly
  typedef struct packed {
    logic [7:0]   addr;
    logic [255:0] ant0;
    logic [255:0] ant1;
    logic         request;
    logic [1:0]   block_sel;
    logic [7:0]   cell_block;
  } word_t;

  word_t        expected [$];
  logic [255:0] build_ant0;
  logic [255:0] build_ant1;
  int           position = 0;
  int           word_index = 0;
  bit           discarding = 1;
  int           block_count = 0;
  int           cell_block = 0;
  int           quarter_cell_block [4];  // each buffer quarter's cell block index, set at its block marker
  bit           aligned = 0;
  int           blocks_aligned = 0;

  task automatic reference_reset();
    position = 0;
    word_index = 0;
    discarding = 1;
    block_count = 0;
    cell_block = 0;
    aligned = 0;
    blocks_aligned = 0;
  endtask

  task automatic reference_beat(input logic [31:0] data, input logic [1:0] user);
    if (user != 2'b00) begin
      position = 0;
      word_index = 0;
      discarding = 0;
      block_count = (block_count + 1) % 4;
      cell_block = (user[1] || cell_block == 149) ? 0 : cell_block + 1;
      quarter_cell_block[block_count] = cell_block;
      if (user[1] && !aligned) begin
        aligned = 1;
        blocks_aligned = 0;
      end else if (aligned && blocks_aligned < 3) begin
        blocks_aligned++;
      end
    end else if (discarding) begin
      return;
    end
    build_ant0[16 * position +: 16] = data[15:0];
    build_ant1[16 * position +: 16] = data[31:16];
    position++;
    if (position == 16) begin
      word_t word;
      word.addr = 8'(64 * block_count + word_index);
      word.ant0 = build_ant0;
      word.ant1 = build_ant1;
      word.request = (word_index == 0) && aligned && (blocks_aligned == 3);
      word.block_sel = 2'(block_count + 1);
      // the round requested at block m processes block m - 3, in quarter block_count + 1,
      // with that block's own index, wherever the frame markers came
      word.cell_block = 8'(quarter_cell_block[(block_count + 1) % 4]);
      expected.push_back(word);
      position = 0;
      word_index++;
      if (word_index == 64) begin
        discarding = 1;
      end
    end
  endtask

  // compare every write
  int words_checked = 0;
  int requests_seen = 0;
  int requests_expected = 0;

  always @(posedge clk) begin
    if (!rst && wr_valid) begin
      if (expected.size() == 0) begin
        $error("unexpected write to address %0d", wr_addr);
        errors++;
      end else begin
        word_t word;
        word = expected.pop_front();
        if (wr_addr != word.addr || wr_data_ant0 != word.ant0 || wr_data_ant1 != word.ant1
            || round_request != word.request
            || (word.request && (round_block_sel != word.block_sel || round_cell_block != word.cell_block))) begin
          if (errors < 10) begin
            $error("write %0d: address %0d request %b sel %0d cbi %0d, expected %0d %b %0d %0d",
                   words_checked, wr_addr, round_request, round_block_sel, round_cell_block,
                   word.addr, word.request, word.block_sel, word.cell_block);
          end
          errors++;
        end
        requests_expected += int'(word.request);
      end
      words_checked++;
    end
    if (!rst && round_request) begin
      requests_seen++;
    end
  end

  // send beats by AXI rules, with random gaps
  int beats_sent = 0;

  task automatic send_beat(input logic [31:0] data, input logic [1:0] user, input int gap);
    @(negedge smp_clk);
    smp_tvalid <= 1'b1;
    smp_tdata <= data;
    smp_tuser <= user;
    @(posedge smp_clk);
    while (!fifo_ready) @(posedge smp_clk);
    reference_beat(data, user);
    beats_sent++;
    @(negedge smp_clk);
    smp_tvalid <= 1'b0;
    repeat (gap) @(negedge smp_clk);
  endtask

  task automatic send_block(input int beats, input logic [1:0] marker, input int seed);
    for (int b = 0; b < beats; b++) begin
      logic [31:0] data;
      data = 32'(seed * 1_000_003 + b * 7919) ^ {b[15:0], 16'(seed)};
      send_beat(data, (b == 0) ? marker : 2'b00, (b % 97 == 3) ? 2 : 0);
    end
  endtask

  task automatic sample_reset();
    @(negedge smp_clk);
    smp_rst_n <= 1'b0;
    rst <= 1'b1;
    repeat (4) @(negedge smp_clk);
    while (expected.size() != 0) void'(expected.pop_front());
    reference_reset();
    smp_rst_n <= 1'b1;
    rst <= 1'b0;
    repeat (4) @(negedge smp_clk);
  endtask

  initial begin
    sample_reset();

    // beats before the first marker are dropped, then frames align the time base
    send_block(40, 2'b00, 1);
    send_block(1024, 2'b01, 2);
    send_block(1024, 2'b11, 3);
    $display("aligned after %0d beats, %0d words checked", beats_sent, words_checked);
    send_block(100, 2'b01, 4);
    send_block(1100, 2'b01, 5);
    send_block(1024, 2'b01, 6);
    send_block(1024, 2'b01, 7);
    send_block(1024, 2'b11, 8);
    $display("%0d beats, %0d words checked, %0d round requests", beats_sent, words_checked, requests_seen);

    // a reset in mid-block loses the alignment until the next frame marker
    send_block(300, 2'b01, 9);
    sample_reset();
    send_block(1024, 2'b01, 10);
    send_block(1024, 2'b01, 11);
    send_block(1024, 2'b11, 12);
    send_block(1024, 2'b01, 13);
    send_block(1024, 2'b01, 14);
    send_block(1024, 2'b01, 15);
    send_block(20, 2'b01, 16);
    repeat (20) @(negedge smp_clk);
    $display("%0d beats, %0d words checked, %0d round requests", beats_sent, words_checked, requests_seen);

    if (expected.size() != 0) begin
      $error("%0d words never written", expected.size());
      errors++;
    end
    if (requests_seen != requests_expected || requests_expected != 6) begin
      $error("%0d round requests, expected %0d (6 planned)", requests_seen, requests_expected);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rake_sample_ingress_tb");
    end else begin
      $display("FAIL rake_sample_ingress_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
