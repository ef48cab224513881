// Tree memory for the SF128 and SF256 delay lines
module rake_tree_mem (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  input  logic signed [14:0] level7_push_i,
  input  logic signed [14:0] level7_push_q,
  output logic signed [14:0] level7_pop_i,
  output logic signed [14:0] level7_pop_q,

  input  logic signed [15:0] level8_push_i,
  input  logic signed [15:0] level8_push_q,
  output logic signed [15:0] level8_pop_i,
  output logic signed [15:0] level8_pop_q
);

  // Level 7 uses words 0 to 31 on even cycles, level 8 words 32 to 95 on odd
  // cycles. A word holds two entries, {Q, I} of the later entry above the
  // earlier one. Entries are paired by cycle, so the delay of each line is
  // exactly 64 or 128 whatever the pass timing.
  localparam logic [6:0] LEVEL8_BASE = 7'd32;

  logic [6:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 7'd1;
    end
  end

  // Copy the cycle parity for each group of selects and for the clock gates.
  // One flop would drive some 350 loads and set the level 7 and 8 butterfly
  // path.
  logic setup_turn;
  logic pop_turn7;
  logic pop_turn8;
  logic even_turn;
  logic odd_turn;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_turn <= 1'b0;
      pop_turn7 <= 1'b0;
      pop_turn8 <= 1'b0;
      even_turn <= 1'b1;
      odd_turn <= 1'b0;
    end else begin
      setup_turn <= !setup_turn;
      pop_turn7 <= !pop_turn7;
      pop_turn8 <= !pop_turn8;
      even_turn <= !even_turn;
      odd_turn <= !odd_turn;
    end
  end

  // clock the pair registers on their own turn
  logic even_clk;
  logic odd_clk;

  rake_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (even_turn),
    .test_mode (test_mode),
    .gated_clk (even_clk)
  );

  rake_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_turn),
    .test_mode (test_mode),
    .gated_clk (odd_clk)
  );

  // hold the first entry of each pair
  logic [31:0] level7_first;
  logic [31:0] level8_first;
  logic [31:0] level7_entry;
  logic [31:0] level8_entry;

  assign level7_entry = {16'(level7_push_q), 16'(level7_push_i)};
  assign level8_entry = {level8_push_q, level8_push_i};

  always_ff @(posedge even_clk) begin
    level7_first <= level7_entry;
  end

  always_ff @(posedge odd_clk) begin
    level8_first <= level8_entry;
  end

  // Set up the next cycle's access from registers. The read is two words ahead
  // of the write in each line, so they never meet.
  logic       ram_ren;
  logic       ram_wen;
  logic [6:0] ram_raddr;
  logic [6:0] ram_waddr;
  logic [63:0] ram_wdata;
  logic [4:0] read7;
  logic [4:0] write7;
  logic [5:0] read8;
  logic [5:0] write8;

  assign read7 = 5'((count + 7'd3) >> 1);
  assign write7 = 5'((count - 7'd1) >> 1);
  assign read8 = 6'((count + 7'd2) >> 1);
  assign write8 = 6'((count - 7'd2) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ren <= 1'b0;
      ram_wen <= 1'b0;
    end else begin
      ram_ren <= 1'b1;
      ram_wen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_turn) begin
      ram_raddr <= {2'b00, read7};
      ram_waddr <= {2'b00, write7};
      ram_wdata <= {level7_entry, level7_first};
    end else begin
      ram_raddr <= LEVEL8_BASE + {1'b0, read8};
      ram_waddr <= LEVEL8_BASE + {1'b0, write8};
      ram_wdata <= {level8_entry, level8_first};
    end
  end

  logic [63:0] ram_rdata;

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ram_ren),
    .wen_in    (ram_wen),
    .raddr_in  (ram_raddr),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  ('1),
    .rdata_out (ram_rdata)
  );

  // register the read word of each line
  logic [3:0][14:0] level7_word;
  logic [63:0]      level8_word;

  always_ff @(posedge odd_clk) begin
    level7_word <= {ram_rdata[62:48], ram_rdata[46:32], ram_rdata[30:16], ram_rdata[14:0]};
  end

  always_ff @(posedge even_clk) begin
    level8_word <= ram_rdata;
  end

  // pop the earlier entry first
  assign level7_pop_i = pop_turn7 ? level7_word[2] : level7_word[0];
  assign level7_pop_q = pop_turn7 ? level7_word[3] : level7_word[1];
  assign level8_pop_i = pop_turn8 ? level8_word[15:0] : level8_word[47:32];
  assign level8_pop_q = pop_turn8 ? level8_word[31:16] : level8_word[63:48];

  // never a read and a write of one word in one cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ram_ren && ram_wen && ram_raddr == ram_waddr))
        else $error("tree memory: read and write of word %0d in one cycle", ram_raddr);
    end
  end

endmodule
