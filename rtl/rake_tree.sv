// OVSF code tree, SF4 to SF256
module rake_tree (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  input  logic              start,
  input  logic signed [7:0] w_i,
  input  logic signed [7:0] w_q,

  output logic [8:1][15:0]  level_i,
  output logic [8:1][15:0]  level_q,
  output logic [8:1]        level_first
);

  // level inputs, 16 bits wide and trimmed at each level
  logic [8:0][15:0] feed_i;
  logic [8:0][15:0] feed_q;
  logic [8:0]       feed_start;

  assign feed_i[0] = 16'(w_i);
  assign feed_q[0] = 16'(w_q);
  assign feed_start[0] = start;

  // the last level feeds nothing
  logic unused_feed;

  assign unused_feed = ^{feed_i[8], feed_q[8], feed_start[8]};

  // level 7 and 8 delay lines
  logic signed [14:0] level7_push_i;
  logic signed [14:0] level7_push_q;
  logic signed [14:0] level7_pop_i;
  logic signed [14:0] level7_pop_q;
  logic signed [15:0] level8_push_i;
  logic signed [15:0] level8_push_q;
  logic signed [15:0] level8_pop_i;
  logic signed [15:0] level8_pop_q;

  rake_tree_mem u_tree_mem (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .level7_push_i (level7_push_i),
    .level7_push_q (level7_push_q),
    .level7_pop_i  (level7_pop_i),
    .level7_pop_q  (level7_pop_q),
    .level8_push_i (level8_push_i),
    .level8_push_q (level8_push_q),
    .level8_pop_i  (level8_pop_i),
    .level8_pop_q  (level8_pop_q)
  );

  for (genvar L = 1; L <= 8; L++) begin : g_level
    localparam int IN_W = 7 + L;
    localparam int OUT_W = 8 + L;
    localparam int DEPTH = 1 << (L - 1);

    logic signed [OUT_W-1:0] pop_i;
    logic signed [OUT_W-1:0] pop_q;
    logic signed [OUT_W-1:0] push_i;
    logic signed [OUT_W-1:0] push_q;
    logic signed [OUT_W-1:0] out_i;
    logic signed [OUT_W-1:0] out_q;

    rake_tree_level #(.LEVEL(L)) u_level (
      .clk       (clk),
      .rst       (rst),
      .start_in  (feed_start[L-1]),
      .in_i      (feed_i[L-1][IN_W-1:0]),
      .in_q      (feed_q[L-1][IN_W-1:0]),
      .pop_i     (pop_i),
      .pop_q     (pop_q),
      .push_i    (push_i),
      .push_q    (push_q),
      .out_i     (out_i),
      .out_q     (out_q),
      .out_first (level_first[L]),
      .start_out (feed_start[L])
    );

    assign feed_i[L] = 16'(out_i);
    assign feed_q[L] = 16'(out_q);
    assign level_i[L] = 16'(out_i);
    assign level_q[L] = 16'(out_q);

    // registers for levels 1 and 2, gated lines for 3 to 6, the tree memory above
    if (L == 1) begin : g_register
      logic [2*OUT_W-1:0] line;

      always_ff @(posedge clk) begin
        line <= {push_q, push_i};
      end

      assign {pop_q, pop_i} = line;
    end else if (L == 2) begin : g_registers
      logic [DEPTH-1:0][2*OUT_W-1:0] line;

      always_ff @(posedge clk) begin
        line <= {line[DEPTH-2:0], {push_q, push_i}};
      end

      assign {pop_q, pop_i} = line[DEPTH-1];
    end else if (L == 3) begin : g_line
      rake_delay_line #(.WIDTH(2 * OUT_W), .DEPTH(DEPTH), .GROUP(1)) u_line (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .push      ({push_q, push_i}),
        .pop       ({pop_q, pop_i})
      );
    end else if (L <= 6) begin : g_line
      // Register the push ahead of the groups. The adders into it set the
      // tree's worst paths, so each push bit keeps a single load.
      localparam int GROUP = L == 4 ? 2 : 4;

      logic [2*OUT_W-1:0] head;

      always_ff @(posedge clk) begin
        head <= {push_q, push_i};
      end

      rake_delay_line #(.WIDTH(2 * OUT_W), .DEPTH(DEPTH - 1), .GROUP(GROUP)) u_line (
        .clk       (clk),
        .rst       (rst),
        .test_mode (test_mode),
        .push      (head),
        .pop       ({pop_q, pop_i})
      );
    end else if (L == 7) begin : g_memory7
      assign level7_push_i = push_i;
      assign level7_push_q = push_q;
      assign pop_i = level7_pop_i;
      assign pop_q = level7_pop_q;
    end else begin : g_memory8
      assign level8_push_i = push_i;
      assign level8_push_q = push_q;
      assign pop_i = level8_pop_i;
      assign pop_q = level8_pop_q;
    end
  end

endmodule
