// Clock-gated delay line
module rake_delay_line #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int GROUP = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  input  logic [WIDTH-1:0] push,
  output logic [WIDTH-1:0] pop
);

  // The pop register is the last of the DEPTH words, the rest are split in groups.
  localparam int STORE = DEPTH - 1;
  localparam int GROUPS = (STORE + GROUP - 1) / GROUP;
  localparam int LAST = STORE - (GROUPS - 1) * GROUP;

  if (DEPTH < 2 || GROUP < 1 || GROUP > STORE) begin : g_bad_setting
    $error("rake_delay_line: depth %0d with groups of %0d", DEPTH, GROUP);
  end

  // group turn
  logic [GROUPS-1:0] turn;
  logic              turn_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= GROUPS'(1);
    end else if (turn_end) begin
      turn <= (turn << 1) | (turn >> (GROUPS - 1));
    end
  end

  // Count the cycles of a turn. The last group may be shorter.
  if (GROUP > 1) begin : g_count
    localparam int COUNT_W = $clog2(GROUP);

    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_end;

    assign count_end = turn[GROUPS-1] ? COUNT_W'(LAST - 1) : COUNT_W'(GROUP - 1);
    assign turn_end = count == count_end;

    always_ff @(posedge clk) begin
      if (rst || turn_end) begin
        count <= '0;
      end else begin
        count <= count + COUNT_W'(1);
      end
    end
  end else begin : g_single
    assign turn_end = 1'b1;
  end

  // Only the group on turn shifts. Its tail holds the word pushed one turn
  // around, STORE cycles, before.
  logic [GROUPS-1:0][WIDTH-1:0] tail;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int SIZE = g == GROUPS - 1 ? LAST : GROUP;

    logic                       group_clk;
    logic [SIZE-1:0][WIDTH-1:0] word;

    rake_clock_gate u_gate (
      .clk       (clk),
      .enable    (turn[g]),
      .test_mode (test_mode),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      word[0] <= push;
      for (int k = 1; k < SIZE; k++) begin
        word[k] <= word[k-1];
      end
    end

    assign tail[g] = word[SIZE-1];
  end

  // select the tail on turn
  logic [WIDTH-1:0] exit_word;

  always_comb begin
    exit_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      exit_word = exit_word | ({WIDTH{turn[g]}} & tail[g]);
    end
  end

  always_ff @(posedge clk) begin
    pop <= exit_word;
  end

endmodule
