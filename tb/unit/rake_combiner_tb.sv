// Combiner unit testbench
module rake_combiner_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rake_pkg::*;

  parameter int LANES = 4;

  localparam int STIM_W = 64 + 64 * LANES;
  localparam int MAX_CYCLES = 40000;
  localparam int MAX_BEATS = 8192;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_mode = 1'b0;

  always #0.5 clk = ~clk;

  // lane side
  logic [LANES-1:0]             out_start;
  logic [LANES-1:0]             out_end;
  logic [LANES-1:0][7:0]        out_user;
  logic [LANES-1:0][7:0]        out_user_block;
  logic [LANES-1:0][7:0]        out_cell_block;
  logic [LANES-1:0][3:0]        out_nodeset;
  logic [LANES-1:0]             out_first;
  logic [LANES-1:0]             out_last;
  logic [LANES-1:0]             out_user_valid;
  logic [LANES-1:0]             sel_valid;
  logic [LANES-1:0][7:0]        sel_entry;
  logic [LANES-1:0][SYM_W-1:0]  sel_i;
  logic [LANES-1:0][SYM_W-1:0]  sel_q;
  logic [LANES-1:0]             dpcch_valid;
  logic [LANES-1:0][SYM_W-1:0]  dpcch_i;
  logic [LANES-1:0][SYM_W-1:0]  dpcch_q;

  // decoder side
  logic [63:0] sym_tdata;
  logic        sym_tvalid;
  logic        sym_tlast;
  logic        sym_tready;
  logic [15:0] drop_count;
  logic        drop_pulse;

  rake_combiner #(.LANES(LANES)) dut (.*);

  logic [STIM_W-1:0] stim [MAX_CYCLES];
  logic [64:0]       expected [MAX_BEATS];
  logic [31:0]       config_word [3];
  string             folder;
  int                cycles;
  int                beats;
  int                received;
  int                errors;

  // apply one cycle of lane outputs
  task automatic drive(input logic [STIM_W-1:0] word);
    logic [63:0] control;
    control = word[63:0];
    for (int l = 0; l < LANES; l++) begin
      out_start[l] = control[0];
      out_end[l] = control[1];
      out_first[l] = control[2];
      out_last[l] = control[3];
      out_user_valid[l] = control[4];
      sel_valid[l] = control[5];
      dpcch_valid[l] = control[6];
      sel_entry[l] = control[15:8];
      out_user[l] = control[23:16];
      out_user_block[l] = control[31:24];
      out_cell_block[l] = control[39:32];
      out_nodeset[l] = control[43:40];
      sel_i[l] = word[64 + 32 * l +: 16];
      sel_q[l] = word[64 + 32 * l + 16 +: 16];
      dpcch_i[l] = word[64 + 32 * LANES + 32 * l +: 16];
      dpcch_q[l] = word[64 + 32 * LANES + 32 * l + 16 +: 16];
    end
    sym_tready = control[7];
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/combiner";
    end
    $readmemh({folder, "/config.hex"}, config_word);
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected);
    cycles = int'(config_word[0]);
    beats = int'(config_word[1]);
    $display("combiner: LANES %0d, %0d cycles, %0d beats expected, %0d drops", LANES, cycles, beats,
             config_word[2]);

    drive('0);
    sym_tready = 1'b1;
    repeat (10) @(negedge clk);
    rst = 1'b0;

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      drive(stim[c]);
      if (c % 2000 == 0) begin
        $display("combiner: cycle %0d, %0d of %0d beats received", c, received, beats);
      end
    end
    @(negedge clk);

    if (received != beats) begin
      $display("combiner: FAIL, %0d of %0d beats received", received, beats);
      errors++;
    end
    if (drop_count != config_word[2][15:0]) begin
      $display("combiner: FAIL, drop count %0d, expected %0d", drop_count, config_word[2]);
      errors++;
    end
    if (drop_pulses != int'(config_word[2])) begin
      $display("combiner: FAIL, %0d drop pulses, expected %0d", drop_pulses, config_word[2]);
      errors++;
    end
    if (errors == 0) begin
      $display("combiner: PASS, %0d beats, %0d drops", received, drop_count);
    end else begin
      $error("combiner: %0d errors", errors);
    end
    $finish;
  end

  // The drop pulse is registered once: it is high in the cycle after the count steps
  logic [15:0] count_before = '0;
  int          drop_pulses = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (count_before != 16'hffff && drop_pulse != (drop_count != count_before)) begin
        $display("combiner: FAIL, drop pulse %0d with the count going from %0d to %0d", drop_pulse, count_before,
                 drop_count);
        errors++;
      end
      drop_pulses += int'(drop_pulse);
    end
    count_before <= drop_count;
  end

  // count cycles for the messages
  int cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // compare every beat
  logic        held_valid;
  logic [64:0] held_beat;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && (!sym_tvalid || {sym_tlast, sym_tdata} != held_beat)) begin
        $display("combiner: FAIL, beat changed while waiting for ready");
        errors++;
      end
      held_valid <= sym_tvalid & ~sym_tready;
      held_beat <= {sym_tlast, sym_tdata};
      if (sym_tvalid && sym_tready) begin
        if (received >= beats) begin
          $display("combiner: FAIL, extra beat %h", sym_tdata);
          errors++;
        end else if ({sym_tlast, sym_tdata} != expected[received]) begin
          $display("combiner: FAIL at beat %0d: got %b %h, expected %b %h", received, sym_tlast, sym_tdata,
                   expected[received][64], expected[received][63:0]);
          errors++;
        end
        received++;
        if (errors > 10) begin
          $error("combiner: too many errors, drop count %0d at cycle %0d", drop_count, cycle_count);
          $finish;
        end
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

endmodule
