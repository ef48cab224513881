// Lane combiner and symbol streamer
module rake_combiner
  import rake_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,

  // lane outputs
  input  logic [LANES-1:0]             out_start,
  input  logic [LANES-1:0]             out_end,
  input  logic [LANES-1:0][7:0]        out_user,
  input  logic [LANES-1:0][7:0]        out_user_block,
  input  logic [LANES-1:0][7:0]        out_cell_block,
  input  logic [LANES-1:0][3:0]        out_nodeset,
  input  logic [LANES-1:0]             out_first,
  input  logic [LANES-1:0]             out_last,
  input  logic [LANES-1:0]             out_user_valid,
  input  logic [LANES-1:0]             sel_valid,
  input  logic [LANES-1:0][7:0]        sel_entry,
  input  logic [LANES-1:0][SYM_W-1:0]  sel_i,
  input  logic [LANES-1:0][SYM_W-1:0]  sel_q,
  input  logic [LANES-1:0]             dpcch_valid,
  input  logic [LANES-1:0][SYM_W-1:0]  dpcch_i,
  input  logic [LANES-1:0][SYM_W-1:0]  dpcch_q,

  // decoder stream
  output logic [63:0]                  sym_tdata,
  output logic                         sym_tvalid,
  output logic                         sym_tlast,
  input  logic                         sym_tready,

  output logic [15:0]                  drop_count,
  output logic                         drop_pulse
);

  localparam int LEVELS = $clog2(LANES);
  localparam int SUM_W = SYM_W + LEVELS;
  localparam int SLOTS = 8;
  // At node set 9 the last SF4 words, the DPCCH word and the block end arrive
  // while three read-modify-writes hold the port, so five operations can wait.
  localparam int OPS = 8;
  localparam int OP_BITS = $clog2(OPS);
  localparam int FIFO_DEPTH = 4;

  typedef enum logic [1:0] {
    HALF_EMPTY,
    HALF_ACCUM,
    HALF_READY,
    HALF_SEND
  } half_state_t;

  typedef enum logic [1:0] {
    TOKEN_NONE,
    TOKEN_WRITE,
    TOKEN_DONE,
    TOKEN_STREAM
  } token_kind_t;

  function automatic logic [7:0] symbol_count(input logic [3:0] nodeset);
    case (nodeset)
      4'd1: symbol_count = 8'd65;
      4'd2: symbol_count = 8'd33;
      4'd3: symbol_count = 8'd17;
      4'd4: symbol_count = 8'd9;
      4'd5: symbol_count = 8'd5;
      4'd6: symbol_count = 8'd3;
      4'd7: symbol_count = 8'd2;
      4'd8: symbol_count = 8'd65;
      4'd9: symbol_count = 8'd193;
      default: symbol_count = 8'd1;
    endcase
  endfunction

  // clamp by the top bits, which is shorter than a compare after the adder
  function automatic logic [15:0] sat16(input logic [SUM_W:0] value);
    if (value[SUM_W:15] == '0 || value[SUM_W:15] == '1) begin
      sat16 = value[15:0];
    end else begin
      sat16 = value[SUM_W] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  // register the lane outputs

  logic                  start_a;
  logic [7:0]            user_a;
  logic [7:0]            user_block_a;
  logic [7:0]            cell_block_a;
  logic [3:0]            nodeset_a;
  logic                  first_a;
  logic                  last_a;
  logic                  user_valid_a;
  logic                  sel_valid_a;
  logic [LANES-1:0]      sel_pick_a;
  logic [7:0]            entry_a;
  logic [SYM_W-1:0]      sel_i_a [LANES];
  logic [SYM_W-1:0]      sel_q_a [LANES];
  logic                  dpcch_fresh_a;
  logic [SYM_W-1:0]      dpcch_i_a [LANES];
  logic [SYM_W-1:0]      dpcch_q_a [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      start_a <= 1'b0;
      sel_valid_a <= 1'b0;
      sel_pick_a <= '0;
      dpcch_fresh_a <= 1'b0;
    end else begin
      start_a <= out_start[0];
      sel_valid_a <= sel_valid[0];
      sel_pick_a <= sel_valid;
      dpcch_fresh_a <= dpcch_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    user_a <= out_user[0];
    user_block_a <= out_user_block[0];
    cell_block_a <= out_cell_block[0];
    nodeset_a <= out_nodeset[0];
    first_a <= out_first[0];
    last_a <= out_last[0];
    user_valid_a <= out_user_valid[0];
    entry_a <= sel_entry[0];
    for (int l = 0; l < LANES; l++) begin
      sel_i_a[l] <= sel_i[l];
      sel_q_a[l] <= sel_q[l];
    end
  end

  // The DPCCH bank loads once a pass and holds until the tree is free.
  logic dpcch_clk;

  rake_clock_gate u_dpcch_gate (
    .clk       (clk),
    .enable    (dpcch_valid[0]),
    .test_mode (test_mode),
    .gated_clk (dpcch_clk)
  );

  always_ff @(posedge dpcch_clk) begin
    for (int l = 0; l < LANES; l++) begin
      dpcch_i_a[l] <= dpcch_i[l];
      dpcch_q_a[l] <= dpcch_q[l];
    end
  end

  // halves and claims

  half_state_t half_state [2];
  logic [7:0]  half_user [2];
  logic [7:0]  half_user_block [2];
  logic [7:0]  half_cell_block [2];
  logic [3:0]  half_nodeset [2];

  logic        stream_finish;
  logic        stream_half;
  logic        retire_done;
  logic        retire_half;
  logic        commit;
  logic        commit_half;

  // judge the pass at its start
  logic        claim_half;
  half_state_t claim_state;
  logic        claim;
  logic        drop_ready;
  logic        drop_claimer;
  logic        start_active;

  // A claim in the cycle of a block's last beat still sees the block being
  // sent, which keeps sym_tready out of the claim logic.
  assign claim_half = user_a[0];
  assign claim_state = half_state[claim_half];

  always_comb begin
    claim = 1'b0;
    drop_ready = 1'b0;
    drop_claimer = 1'b0;
    start_active = 1'b0;
    if (start_a && user_valid_a) begin
      if (first_a) begin
        if (claim_state == HALF_SEND) begin
          drop_claimer = 1'b1;
        end else begin
          claim = 1'b1;
          drop_ready = (claim_state == HALF_READY);
          start_active = 1'b1;
        end
      end else begin
        start_active = (claim_state == HALF_ACCUM) && (half_user[claim_half] == user_a);
      end
    end
  end

  // A half left in accumulation by a sample reset is overwritten by the next
  // claim without a count, since its user's passes did not all run.
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (rst) begin
        half_state[h] <= HALF_EMPTY;
      end else if (claim && claim_half == 1'(h)) begin
        half_state[h] <= HALF_ACCUM;
      end else if (retire_done && retire_half == 1'(h)) begin
        half_state[h] <= HALF_READY;
      end else if (commit && commit_half == 1'(h)) begin
        half_state[h] <= HALF_SEND;
      end else if (stream_finish && stream_half == 1'(h)) begin
        half_state[h] <= HALF_EMPTY;
      end
    end

    always_ff @(posedge clk) begin
      if (claim && claim_half == 1'(h)) begin
        half_user[h] <= user_a;
        half_user_block[h] <= user_block_a;
        half_cell_block[h] <= cell_block_a;
        half_nodeset[h] <= nodeset_a;
      end
    end
  end

  // count drops
  logic drop_event;
  logic drop_flag;

  assign drop_event = drop_ready | drop_claimer;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
      drop_flag <= 1'b0;
    end else begin
      if (drop_event && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
      drop_flag <= (drop_flag & ~commit) | drop_event;
    end
  end

  // The interval counter sits in the report sender, so the drop is registered
  // on its way there and counts one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= drop_event;
    end
  end

  // pass context

  logic       pass_active;
  logic       pass_first;
  logic       pass_last;
  logic       pass_half;
  logic       pass_tag;
  logic [7:0] pass_symbols;
  logic [7:0] pass_count;
  logic [7:0] pass_count_next;

  logic       sel_take;
  logic       dpcch_new;

  assign sel_take = sel_valid_a & pass_active;
  assign dpcch_new = dpcch_fresh_a & pass_active;
  assign pass_count_next = pass_count + 8'(sel_take) + 8'(dpcch_new);

  // Outputs that arrive with out_start still belong to the previous pass, so
  // the pass context changes only after this cycle's entries are counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_tag <= 1'b0;
      pass_count <= '0;
    end else if (start_a) begin
      pass_active <= start_active;
      pass_tag <= ~pass_tag;
      pass_count <= '0;
    end else begin
      pass_count <= pass_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_a) begin
      pass_first <= first_a;
      pass_last <= last_a;
      pass_half <= claim_half;
      pass_symbols <= symbol_count(nodeset_a);
    end
  end

  // merge the selected values, the DPCCH value and the block end

  typedef struct packed {
    logic       valid;
    logic       done;
    logic [7:0] entry;
    logic       first;
    logic       half;
    logic       tag;
    logic       solo;
  } item_t;

  logic dpcch_pending;
  logic dpcch_first;
  logic dpcch_half;
  logic dpcch_tag;
  logic dpcch_solo;
  logic dpcch_avail;
  logic merge_sel;
  logic merge_dpcch;
  logic merge_done;
  logic done_pending;
  logic done_half;

  // The DPCCH value waits behind any selected value, taken or not, so each
  // lane's leaf multiplexer follows that lane's own registered strobe.
  assign dpcch_avail = dpcch_new | dpcch_pending;
  assign merge_sel = sel_take;
  assign merge_dpcch = dpcch_avail & ~sel_valid_a;
  assign merge_done = done_pending & ~sel_valid_a & ~dpcch_avail;

  always_ff @(posedge clk) begin
    if (rst) begin
      dpcch_pending <= 1'b0;
    end else begin
      dpcch_pending <= dpcch_avail & sel_valid_a;
    end
  end

  always_ff @(posedge clk) begin
    if (dpcch_new && sel_valid_a) begin
      dpcch_first <= pass_first;
      dpcch_half <= pass_half;
      dpcch_tag <= pass_tag;
      dpcch_solo <= (pass_symbols == 8'd1);
    end
  end

  // note the block end once its last pass has delivered every entry
  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= 1'b0;
    end else if (pass_active && pass_last && (sel_take || dpcch_new) && pass_count_next == pass_symbols) begin
      done_pending <= 1'b1;
    end else if (merge_done) begin
      done_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_active && pass_last && (sel_take || dpcch_new) && pass_count_next == pass_symbols) begin
      done_half <= pass_half;
    end
  end

  item_t merge_item;

  always_comb begin
    merge_item = '0;
    if (merge_sel) begin
      merge_item.valid = 1'b1;
      merge_item.entry = entry_a;
      merge_item.first = pass_first;
      merge_item.half = pass_half;
      merge_item.tag = pass_tag;
      merge_item.solo = (entry_a == pass_symbols - 8'd1) & ~entry_a[0];
    end else if (merge_dpcch) begin
      merge_item.valid = 1'b1;
      merge_item.entry = 8'd0;
      merge_item.first = dpcch_new ? pass_first : dpcch_first;
      merge_item.half = dpcch_new ? pass_half : dpcch_half;
      merge_item.tag = dpcch_new ? pass_tag : dpcch_tag;
      merge_item.solo = dpcch_new ? (pass_symbols == 8'd1) : dpcch_solo;
    end else if (merge_done) begin
      merge_item.done = 1'b1;
      merge_item.half = done_half;
    end
  end

  // lane sum, one register per adder level

  for (genvar k = 0; k <= LEVELS; k++) begin : g_level
    localparam int COUNT = LANES >> k;
    localparam int WIDTH = SYM_W + k;

    logic signed [WIDTH-1:0] node_i [COUNT];
    logic signed [WIDTH-1:0] node_q [COUNT];
    item_t                   item;

    if (k == 0) begin : g_leaf
      assign item = merge_item;

      for (genvar j = 0; j < COUNT; j++) begin : g_node
        assign node_i[j] = sel_pick_a[j] ? sel_i_a[j] : dpcch_i_a[j];
        assign node_q[j] = sel_pick_a[j] ? sel_q_a[j] : dpcch_q_a[j];
      end
    end else begin : g_add
      for (genvar j = 0; j < COUNT; j++) begin : g_node
        always_ff @(posedge clk) begin
          node_i[j] <= WIDTH'(g_level[k-1].node_i[2*j]) + WIDTH'(g_level[k-1].node_i[2*j+1]);
          node_q[j] <= WIDTH'(g_level[k-1].node_q[2*j]) + WIDTH'(g_level[k-1].node_q[2*j+1]);
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          item <= '0;
        end else begin
          item <= g_level[k-1].item;
        end
      end
    end
  end

  item_t                   sum_item;
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  assign sum_item = g_level[LEVELS].item;
  assign sum_i = g_level[LEVELS].node_i[0];
  assign sum_q = g_level[LEVELS].node_q[0];

  // pair the two entries of a word

  // Each word is written once a pass, when its second entry arrives, so a
  // read-modify-write never overlaps another on the same word.
  logic                    slot_valid [SLOTS];
  logic [6:0]              slot_word [SLOTS];
  logic                    slot_half [SLOTS];
  logic                    slot_tag [SLOTS];
  logic                    slot_odd [SLOTS];
  logic signed [SUM_W-1:0] slot_i [SLOTS];
  logic signed [SUM_W-1:0] slot_q [SLOTS];

  logic [6:0]              item_word;
  logic [SLOTS-1:0]        slot_match;
  logic [SLOTS-1:0]        slot_free;
  logic [SLOTS-1:0]        slot_alloc;
  logic                    pair_found;
  logic signed [SUM_W-1:0] partner_i;
  logic signed [SUM_W-1:0] partner_q;
  logic                    partner_odd;

  assign item_word = sum_item.entry[7:1];

  always_comb begin
    partner_i = '0;
    partner_q = '0;
    partner_odd = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_match[s] = slot_valid[s] & (slot_word[s] == item_word) & (slot_half[s] == sum_item.half)
                    & (slot_tag[s] == sum_item.tag);
      slot_free[s] = ~slot_valid[s];
      if (slot_match[s]) begin
        partner_i = partner_i | slot_i[s];
        partner_q = partner_q | slot_q[s];
        partner_odd = partner_odd | slot_odd[s];
      end
    end
  end

  assign pair_found = |slot_match;

  // pick the lowest free slot
  always_comb begin
    slot_alloc = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        slot_alloc = '0;
        slot_alloc[s] = 1'b1;
      end
    end
  end

  logic park;
  logic push_op;

  assign park = sum_item.valid & ~sum_item.solo & ~pair_found;
  assign push_op = sum_item.done | (sum_item.valid & (sum_item.solo | pair_found));

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
      end else if (park && slot_alloc[s]) begin
        slot_valid[s] <= 1'b1;
      end else if (sum_item.valid && slot_match[s]) begin
        slot_valid[s] <= 1'b0;
      end
    end
  end

  // Load the lowest free slot with every entry, which keeps the compare
  // out of the gate's enable. Only a parked entry marks the slot valid, and
  // a free slot is never read.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                    slot_clk;
    logic [6:0]              word;
    logic                    half;
    logic                    tag;
    logic                    odd;
    logic signed [SUM_W-1:0] value_i;
    logic signed [SUM_W-1:0] value_q;

    rake_clock_gate u_gate (
      .clk       (clk),
      .enable    (sum_item.valid & slot_alloc[s]),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= item_word;
      half <= sum_item.half;
      tag <= sum_item.tag;
      odd <= sum_item.entry[0];
      value_i <= sum_i;
      value_q <= sum_q;
    end

    assign slot_word[s] = word;
    assign slot_half[s] = half;
    assign slot_tag[s] = tag;
    assign slot_odd[s] = odd;
    assign slot_i[s] = value_i;
    assign slot_q[s] = value_q;
  end

  // word operations in order

  logic                    op_done [OPS];
  logic                    op_rmw [OPS];
  logic [7:0]              op_addr [OPS];
  logic signed [SUM_W-1:0] op_even_i [OPS];
  logic signed [SUM_W-1:0] op_even_q [OPS];
  logic signed [SUM_W-1:0] op_odd_i [OPS];
  logic signed [SUM_W-1:0] op_odd_q [OPS];
  logic [OP_BITS:0]        op_write_ptr;
  logic [OP_BITS:0]        op_issue_ptr;
  logic [OP_BITS:0]        op_retire_ptr;

  logic                    item_odd;
  logic                    item_any;
  logic                    op_full;
  logic                    op_room;

  assign item_odd = sum_item.entry[0];
  assign item_any = sum_item.valid | sum_item.done;

  // Load the entry at the write pointer with every entry or block end, which
  // keeps the pairing out of the gates' enables. The pointer moves only for
  // an operation, so the entry stays free until then. A full queue is
  // loaded only as its oldest entry retires.
  for (genvar o = 0; o < OPS; o++) begin : g_op
    logic                    op_clk;
    logic                    done;
    logic                    rmw;
    logic [7:0]              addr;
    logic signed [SUM_W-1:0] even_i;
    logic signed [SUM_W-1:0] even_q;
    logic signed [SUM_W-1:0] odd_i;
    logic signed [SUM_W-1:0] odd_q;

    rake_clock_gate u_gate (
      .clk       (clk),
      .enable    (item_any & op_room & (op_write_ptr[OP_BITS-1:0] == OP_BITS'(o))),
      .test_mode (test_mode),
      .gated_clk (op_clk)
    );

    always_ff @(posedge op_clk) begin
      done <= sum_item.done;
      rmw <= ~sum_item.first;
      addr <= {sum_item.half, item_word};
      if (sum_item.solo || !item_odd) begin
        even_i <= sum_i;
        even_q <= sum_q;
        odd_i <= sum_item.solo ? '0 : partner_i;
        odd_q <= sum_item.solo ? '0 : partner_q;
      end else begin
        even_i <= partner_i;
        even_q <= partner_q;
        odd_i <= sum_i;
        odd_q <= sum_q;
      end
    end

    assign op_done[o] = done;
    assign op_rmw[o] = rmw;
    assign op_addr[o] = addr;
    assign op_even_i[o] = even_i;
    assign op_even_q[o] = even_q;
    assign op_odd_i[o] = odd_i;
    assign op_odd_q[o] = odd_q;
  end

  // memory port: write-backs first, then operations, then the streamer

  // A token follows each issue for three cycles. Read data lands in
  // read_word in the third, where the write-back or the stream takes it.
  token_kind_t token_kind [1:3];
  logic [OP_BITS-1:0] token_index [1:3];
  logic        token_last [1:3];

  logic        head_avail;
  logic [OP_BITS-1:0] head;
  logic        retire_write;
  logic        issue_op;
  logic        issue_stream;
  logic        stream_want;
  logic        stream_last_word;

  assign head_avail = (op_issue_ptr != op_write_ptr);
  assign head = op_issue_ptr[OP_BITS-1:0];
  assign retire_write = (token_kind[3] == TOKEN_WRITE);
  assign retire_done = (token_kind[3] == TOKEN_DONE);
  assign op_full = (op_write_ptr == {~op_retire_ptr[OP_BITS], op_retire_ptr[OP_BITS-1:0]});
  assign op_room = ~op_full | retire_write | retire_done;
  assign retire_half = op_addr[token_index[3]][7];
  assign issue_op = head_avail & (op_done[head] | ~op_rmw[head] | ~retire_write);
  assign issue_stream = ~issue_op & stream_want & ~retire_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_kind[1] <= TOKEN_NONE;
      token_kind[2] <= TOKEN_NONE;
      token_kind[3] <= TOKEN_NONE;
    end else begin
      if (issue_op) begin
        token_kind[1] <= op_done[head] ? TOKEN_DONE : TOKEN_WRITE;
      end else if (issue_stream) begin
        token_kind[1] <= TOKEN_STREAM;
      end else begin
        token_kind[1] <= TOKEN_NONE;
      end
      token_kind[2] <= token_kind[1];
      token_kind[3] <= token_kind[2];
    end
  end

  always_ff @(posedge clk) begin
    token_index[1] <= head;
    token_last[1] <= stream_last_word;
    token_index[2] <= token_index[1];
    token_last[2] <= token_last[1];
    token_index[3] <= token_index[2];
    token_last[3] <= token_last[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_write_ptr <= '0;
      op_issue_ptr <= '0;
      op_retire_ptr <= '0;
    end else begin
      if (push_op) begin
        op_write_ptr <= op_write_ptr + 1'b1;
      end
      if (issue_op) begin
        op_issue_ptr <= op_issue_ptr + 1'b1;
      end
      if (retire_write || retire_done) begin
        op_retire_ptr <= op_retire_ptr + 1'b1;
      end
    end
  end

  // stage the write-back operands a cycle early
  logic                    wb_rmw;
  logic [7:0]              wb_addr;
  logic signed [SUM_W-1:0] wb_even_i;
  logic signed [SUM_W-1:0] wb_even_q;
  logic signed [SUM_W-1:0] wb_odd_i;
  logic signed [SUM_W-1:0] wb_odd_q;

  logic wb_clk;

  rake_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (token_kind[2] == TOKEN_WRITE),
    .test_mode (test_mode),
    .gated_clk (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_rmw <= op_rmw[token_index[2]];
    wb_addr <= op_addr[token_index[2]];
    wb_even_i <= op_even_i[token_index[2]];
    wb_even_q <= op_even_q[token_index[2]];
    wb_odd_i <= op_odd_i[token_index[2]];
    wb_odd_q <= op_odd_q[token_index[2]];
  end

  // add the stored value and saturate
  logic [63:0]             read_word;
  logic [63:0]             old_word;
  logic [63:0]             new_word;

  assign old_word = wb_rmw ? read_word : 64'd0;

  always_comb begin
    new_word[15:0] = sat16((SUM_W + 1)'($signed(old_word[15:0])) + (SUM_W + 1)'(wb_even_i));
    new_word[31:16] = sat16((SUM_W + 1)'($signed(old_word[31:16])) + (SUM_W + 1)'(wb_even_q));
    new_word[47:32] = sat16((SUM_W + 1)'($signed(old_word[47:32])) + (SUM_W + 1)'(wb_odd_i));
    new_word[63:48] = sat16((SUM_W + 1)'($signed(old_word[63:48])) + (SUM_W + 1)'(wb_odd_q));
  end

  // drive the memory from flops
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic [6:0]  stream_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= retire_write | (issue_op & op_rmw[head] & ~op_done[head]) | issue_stream;
      ram_we <= retire_write;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_write) begin
      ram_addr <= wb_addr;
    end else if (issue_op) begin
      ram_addr <= op_addr[head];
    end else begin
      ram_addr <= {stream_half, stream_word};
    end
  end

  // clock the write word on a write-back only
  logic write_clk;

  rake_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (retire_write),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_wdata <= new_word;
  end

  rake_combine_ram u_cbuf (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // take the read word only for a write-back or the stream
  logic read_clk;

  rake_clock_gate u_read_gate (
    .clk       (clk),
    .enable    ((token_kind[2] == TOKEN_WRITE) | (token_kind[2] == TOKEN_STREAM)),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= ram_rdata;
  end

  // streamer

  logic       stream_busy;
  logic [6:0] stream_words;
  logic [1:0] stream_inflight;
  logic [2:0] fifo_count;
  logic [7:0] stream_sent;

  // take the next ready block once the previous one has left
  logic [1:0] ready_halves;

  for (genvar h = 0; h < 2; h++) begin : g_ready
    assign ready_halves[h] = (half_state[h] == HALF_READY) & ~(claim && claim_half == 1'(h));
  end

  assign commit = ~stream_busy & (|ready_halves);
  assign commit_half = ~ready_halves[0];

  // form the header
  logic [7:0]  commit_symbols;
  logic [63:0] header;

  assign commit_symbols = symbol_count(half_nodeset[commit_half]);
  assign header = {half_user[commit_half], half_user_block[commit_half], half_cell_block[commit_half],
                   half_nodeset[commit_half], commit_symbols, drop_flag, 11'd0, drop_count};

  always_comb begin
    stream_inflight = 2'd0;
    for (int t = 1; t <= 3; t++) begin
      stream_inflight = stream_inflight + 2'(token_kind[t] == TOKEN_STREAM);
    end
  end

  assign stream_want = stream_busy & (stream_word != stream_words)
                     & ((fifo_count + 3'(stream_inflight)) < 3'(FIFO_DEPTH));
  assign stream_last_word = (stream_word == stream_words - 7'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_busy <= 1'b0;
    end else if (commit) begin
      stream_busy <= 1'b1;
    end else if (stream_finish) begin
      stream_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      stream_half <= commit_half;
      stream_words <= 7'((commit_symbols + 8'd1) >> 1);
      stream_word <= '0;
    end else if (issue_stream) begin
      stream_word <= stream_word + 7'd1;
    end
  end

  // symmetric soft symbols
  // A value of -32768 in a symbol beat leaves as -32767. Headers take the other arm of
  // the entry select, and the write-back reads read_word itself.
  function automatic logic [63:0] symmetric(input logic [63:0] word);
    symmetric = word;
    for (int value = 0; value < 4; value++) begin
      if (word[16*value+15] && word[16*value+1 +: 14] == 14'd0) begin
        symmetric[16*value] = 1'b1;
      end
    end
  endfunction

  // beat queue ahead of the port
  // Occupancy comes from wrap-bit pointers, so sym_tready only steps the read
  // pointer and the output register.
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic        fifo_last [FIFO_DEPTH];
  logic [2:0]  fifo_write_ptr;
  logic [2:0]  fifo_read_ptr;
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_may_push;
  logic        load;

  assign fifo_count = fifo_write_ptr - fifo_read_ptr;
  assign fifo_push = commit | (token_kind[3] == TOKEN_STREAM);
  assign load = ~sym_tvalid | sym_tready;
  assign fifo_pop = load & (fifo_count != 3'd0);

  // Load the entry at the write pointer whenever a header or beat may come.
  // The enable leaves out the claim that can hold a header back, and the
  // entry stays free until the pointer moves.
  assign fifo_may_push = (~stream_busy & ((half_state[0] == HALF_READY) | (half_state[1] == HALF_READY)))
                       | (token_kind[3] == TOKEN_STREAM);

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    rake_clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_may_push & (fifo_count != 3'(FIFO_DEPTH)) & (fifo_write_ptr[1:0] == 2'(e))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= commit ? header : symmetric(read_word);
      last <= ~commit & token_last[3];
    end

    assign fifo_data[e] = data;
    assign fifo_last[e] = last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 3'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_tvalid <= 1'b0;
      sym_tlast <= 1'b0;
    end else if (load) begin
      sym_tvalid <= fifo_pop;
      sym_tlast <= fifo_pop & fifo_last[fifo_read_ptr[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      sym_tdata <= fifo_data[fifo_read_ptr[1:0]];
    end
  end

  assign stream_finish = sym_tvalid & sym_tready & sym_tlast;

  // checks

  // count the beats of the block on the port
  always_ff @(posedge clk) begin
    if (rst || commit) begin
      stream_sent <= '0;
    end else if (sym_tvalid && sym_tready) begin
      stream_sent <= stream_sent + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int l = 1; l < LANES; l++) begin
        assert (out_start[l] == out_start[0] && out_end[l] == out_end[0])
          else $error("lane %0d pass strobes differ from lane 0", l);
        assert (sel_valid[l] == sel_valid[0] && dpcch_valid[l] == dpcch_valid[0])
          else $error("lane %0d output strobes differ from lane 0", l);
        assert (!sel_valid[0] || sel_entry[l] == sel_entry[0])
          else $error("lane %0d entry differs from lane 0", l);
        assert (!out_start[0] || (out_user[l] == out_user[0] && out_user_block[l] == out_user_block[0]
                && out_cell_block[l] == out_cell_block[0] && out_nodeset[l] == out_nodeset[0]
                && out_first[l] == out_first[0] && out_last[l] == out_last[0]
                && out_user_valid[l] == out_user_valid[0]))
          else $error("lane %0d tags differ from lane 0", l);
      end

      assert (!(dpcch_new && dpcch_pending))
        else $error("second DPCCH value while one waits");
      assert (!sel_take || (entry_a != 8'd0 && entry_a < pass_symbols))
        else $error("entry %0d outside the node set", entry_a);
      assert (!(start_a && pass_active) || pass_count_next == pass_symbols)
        else $error("pass ended with %0d of %0d entries", pass_count_next, pass_symbols);

      assert (!park || |slot_free)
        else $error("pairing slots exhausted");
      assert (!sum_item.valid || $onehot0(slot_match))
        else $error("entry matches two parked halves");
      assert (!sum_item.valid || !pair_found || partner_odd != sum_item.entry[0])
        else $error("entry %0d meets a parked half of the same parity", sum_item.entry);
      assert (!(push_op && !retire_write && !retire_done
                && (op_write_ptr - op_retire_ptr) == (OP_BITS + 1)'(OPS)))
        else $error("word operation queue overflow");
      assert (!(fifo_push && fifo_count == 3'(FIFO_DEPTH)))
        else $error("stream queue overflow");
      assert (!(commit && (stream_inflight != 2'd0 || fifo_count != 3'd0)))
        else $error("block committed while the previous one drains");

      assert (!(retire_done && half_state[retire_half] != HALF_ACCUM))
        else $error("block end in a half that is not accumulating");
      assert (!(claim && (retire_done && retire_half == claim_half)))
        else $error("claim and block end on one half");
      assert (!(&ready_halves && !stream_busy))
        else $error("two blocks ready at once");

      // a block is never sent in part
      assert (!stream_busy || half_state[stream_half] == HALF_SEND)
        else $error("streamed half lost its block");
      assert (!stream_finish || stream_sent == {1'b0, stream_words})
        else $error("block ended after %0d beats, expected %0d", stream_sent + 8'd1, stream_words + 7'd1);
    end
  end

  // the streamer never reads a word that is still accumulating
  always_ff @(posedge clk) begin
    if (!rst && issue_stream) begin
      for (int t = 1; t <= 3; t++) begin
        assert (!(token_kind[t] == TOKEN_WRITE && op_addr[token_index[t]][7] == stream_half))
          else $error("stream read of half %0d behind a pending write", stream_half);
      end
      for (int o = 0; o < OPS; o++) begin
        if ((OP_BITS + 1)'(o) < op_write_ptr - op_retire_ptr) begin
          assert (op_done[OP_BITS'(op_retire_ptr + (OP_BITS + 1)'(o))]
                  || op_addr[OP_BITS'(op_retire_ptr + (OP_BITS + 1)'(o))][7] != stream_half)
            else $error("stream read of half %0d with a queued operation", stream_half);
        end
      end
    end
  end

  // a read-modify-write never overlaps another on the same word
  always_ff @(posedge clk) begin
    if (!rst && issue_op && op_rmw[head] && !op_done[head]) begin
      for (int t = 1; t <= 3; t++) begin
        assert (!(token_kind[t] == TOKEN_WRITE && op_addr[token_index[t]] == op_addr[head]))
          else $error("read of word %0h before its write-back", op_addr[head]);
      end
    end
  end

endmodule
