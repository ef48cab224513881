// Code select, the user's DPDCH nodes and DPCCH
module rake_code_select (
  input  logic              clk,
  input  logic              rst,

  input  logic [3:0]        nodeset,
  input  logic [8:1][15:0]  level_i,
  input  logic [8:1][15:0]  level_q,
  input  logic [8:1]        level_first,

  output logic              select_valid,
  output logic [7:0]        select_entry,
  output logic [15:0]       select_i,
  output logic [15:0]       select_q,
  output logic              dpcch_valid,
  output logic [15:0]       dpcch_i,
  output logic [15:0]       dpcch_q,
  output logic              pass_end
);

  typedef enum logic [1:0] {
    MODE_NONE,
    MODE_SUM,
    MODE_DIFF,
    MODE_MULTI
  } mode_t;

  // Delay the SF4 stream by three cycles. Its first node then comes after the
  // previous pass's last SF256 node, so the passes' outputs never touch.
  localparam int SF4_DELAY = 3;

  logic [SF4_DELAY-1:0][31:0] sf4_pipe;
  logic [SF4_DELAY-1:0]       sf4_first_pipe;

  always_ff @(posedge clk) begin
    sf4_pipe <= {sf4_pipe[SF4_DELAY-2:0], level_q[2], level_i[2]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sf4_first_pipe <= '0;
    end else begin
      sf4_first_pipe <= {sf4_first_pipe[SF4_DELAY-2:0], level_first[2]};
    end
  end

  // streams seen by the select, level 2 delayed
  logic [8:2][31:0] stream;
  logic [8:2]       stream_first;

  always_comb begin
    for (int level = 3; level <= 8; level++) begin
      stream[level] = {level_q[level], level_i[level]};
      stream_first[level] = level_first[level];
    end
    stream[2] = sf4_pipe[SF4_DELAY-1];
    stream_first[2] = sf4_first_pipe[SF4_DELAY-1];
  end

  // level and mode of a node set
  logic [3:0] next_level;
  mode_t      next_mode;

  always_comb begin
    next_level = 4'd8;
    next_mode = MODE_NONE;
    if (nodeset == 4'd1 || nodeset == 4'd8) begin
      next_level = 4'd2;
      next_mode = MODE_DIFF;
    end else if (nodeset == 4'd9) begin
      next_level = 4'd2;
      next_mode = MODE_MULTI;
    end else if (nodeset >= 4'd2 && nodeset <= 4'd7) begin
      next_level = nodeset + 4'd1;
      next_mode = MODE_SUM;
    end
  end

  // Take the new pass's setting when chip 0 reaches its level. The previous
  // pass's last node of any level has gone by then.
  logic       switch_now;
  logic [3:0] active_level;
  mode_t      active_mode;
  logic [8:0] position;
  logic [8:0] position_now;
  logic       armed;

  always_comb begin
    switch_now = 1'b0;
    for (int level = 2; level <= 8; level++) begin
      if (next_level == 4'(level)) begin
        switch_now = stream_first[level];
      end
    end
  end

  assign position_now = switch_now ? '0 : position;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_level <= 4'd8;
      active_mode <= MODE_NONE;
      position <= '1;
      armed <= 1'b0;
    end else begin
      if (switch_now) begin
        active_level <= next_level;
        active_mode <= next_mode;
        armed <= 1'b1;
      end
      if (position_now != '1) begin
        position <= position_now + 9'd1;
      end else begin
        position <= position_now;
      end
    end
  end

  // candidate node, at most one a cycle
  logic [8:0] phase_mask;
  logic [8:0] sum_phase;
  logic [8:0] phase;
  logic [7:0] group;
  logic [1:0] sf4_phase;
  logic [6:0] sf4_group;
  logic       early_enough;
  logic       found;
  logic [7:0] entry;

  assign phase_mask = (9'd1 << active_level) - 9'd1;
  assign sum_phase = (9'd1 << (active_level - 4'd1)) + 9'd2;
  assign phase = position_now & phase_mask;
  assign group = 8'(position_now >> active_level);
  assign sf4_phase = position_now[1:0];
  assign sf4_group = position_now[8:2];
  assign early_enough = position_now < 9'd258;

  always_comb begin
    found = 1'b0;
    entry = '0;
    case (active_mode)
      MODE_SUM: begin
        found = phase == sum_phase && !position_now[8];
        entry = 8'd1 + group;
      end
      MODE_DIFF: begin
        found = sf4_phase == 2'd0 && position_now >= 9'd4 && early_enough;
        entry = 8'(sf4_group);
      end
      MODE_MULTI: begin
        if (sf4_phase == 2'd3) begin
          found = !position_now[8];
          entry = 8'd129 + 8'(sf4_group);
        end else if (sf4_phase == 2'd0) begin
          found = position_now >= 9'd4 && early_enough;
          entry = 8'(sf4_group);
        end else if (sf4_phase == 2'd1) begin
          found = position_now >= 9'd5 && early_enough;
          entry = 8'd64 + 8'(sf4_group);
        end
      end
      default: begin
        found = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    select_entry <= entry;
    for (int level = 2; level <= 8; level++) begin
      if (active_level == 4'(level)) begin
        {select_q, select_i} <= stream[level];
      end
    end
  end

  // DPCCH and the pass end on the SF256 stream
  logic [7:0] dpcch_position;
  logic [7:0] dpcch_position_now;

  assign dpcch_position_now = level_first[8] ? '0 : dpcch_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      dpcch_position <= '1;
      dpcch_valid <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      dpcch_position <= dpcch_position_now == '1 ? '1 : dpcch_position_now + 8'd1;
      dpcch_valid <= dpcch_position_now == 8'd128;
      pass_end <= dpcch_position_now == 8'd131;
    end
  end

  always_ff @(posedge clk) begin
    {dpcch_q, dpcch_i} <= {level_q[8], level_i[8]};
  end

  // Count each pass's nodes. A short count at the next switch means the
  // passes came closer than 260 cycles and their outputs collided.
  logic [7:0] node_count;
  logic [7:0] node_expected;

  always_comb begin
    case (active_mode)
      MODE_SUM: node_expected = 8'(9'd256 >> active_level);
      MODE_DIFF: node_expected = 8'd64;
      MODE_MULTI: node_expected = 8'd192;
      default: node_expected = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || switch_now) begin
      node_count <= '0;
    end else if (found) begin
      node_count <= node_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(switch_now && armed && node_count != node_expected))
        else $error("code select: pass had %0d nodes, %0d expected", node_count, node_expected);
    end
  end

endmodule
