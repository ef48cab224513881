// Lane pair unit testbench, two lanes on one sample bank
module rake_lane_tb;
  import rake_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  localparam int MAX_PASSES = 32;

  // sample bank with its write port
  logic              wr_valid = 1'b0;
  logic [7:0]        wr_addr = '0;
  logic [255:0]      wr_data_ant0 = '0;
  logic [255:0]      wr_data_ant1 = '0;
  logic [1:0]        rd_req;
  logic [1:0]        rd_antenna;
  logic [1:0][7:0]   rd_addr;
  logic [1:0]        rd_grant;
  logic [1:0]        rd_data_valid;
  logic [1:0][255:0] rd_data;

  rake_sample_bank u_bank (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (1'b0),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data_ant0  (wr_data_ant0),
    .wr_data_ant1  (wr_data_ant1),
    .rd_req        (rd_req),
    .rd_antenna    (rd_antenna),
    .rd_addr       (rd_addr),
    .rd_grant      (rd_grant),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // pass bus and lane outputs
  logic             pass_start = 1'b0;
  logic [1:0][10:0] pass_delay = '0;
  logic [1:0]       pass_antenna = '0;
  logic [1:0]       pass_finger_valid = '0;
  logic [1:0][7:0]  pass_est_i = '0;
  logic [1:0][7:0]  pass_est_q = '0;
  logic [3:0]       pass_nodeset = '0;
  logic             pass_user_valid = 1'b0;
  logic [7:0]       pass_user = '0;
  logic [7:0]       pass_user_block = '0;
  logic [7:0]       pass_cell_block = '0;
  logic             pass_first = 1'b0;
  logic             pass_last = 1'b0;
  logic             code_valid = 1'b0;
  logic             code_c1_neg = 1'b0;
  logic             code_s_neg = 1'b0;

  logic [1:0]       out_start;
  logic [1:0]       out_end;
  logic [1:0][7:0]  out_user;
  logic [1:0][7:0]  out_user_block;
  logic [1:0][7:0]  out_cell_block;
  logic [1:0][3:0]  out_nodeset;
  logic [1:0]       out_first;
  logic [1:0]       out_last;
  logic [1:0]       out_user_valid;
  logic [1:0]       sel_valid;
  logic [1:0][7:0]  sel_entry;
  logic [1:0][15:0] sel_i;
  logic [1:0][15:0] sel_q;
  logic [1:0]       dpcch_valid;
  logic [1:0][15:0] dpcch_i;
  logic [1:0][15:0] dpcch_q;
  logic [1:0]       corr_valid;
  logic [1:0][5:0][17:0] corr;

  logic [1:0] block_sel = '0;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    rake_lane #(.LANES(4), .LANE_INDEX(l)) u_lane (
      .clk               (clk),
      .rst               (rst),
      .test_mode         (1'b0),
      .pass_start        (pass_start),
      .pass_delay        (pass_delay[l]),
      .pass_antenna      (pass_antenna[l]),
      .pass_finger_valid (pass_finger_valid[l]),
      .pass_est_i        (pass_est_i[l]),
      .pass_est_q        (pass_est_q[l]),
      .pass_block_sel    (block_sel),
      .pass_nodeset      (pass_nodeset),
      .pass_user_valid   (pass_user_valid),
      .pass_user         (pass_user),
      .pass_user_block   (pass_user_block),
      .pass_cell_block   (pass_cell_block),
      .pass_first        (pass_first),
      .pass_last         (pass_last),
      .code_valid        (code_valid),
      .code_c1_neg       (code_c1_neg),
      .code_s_neg        (code_s_neg),
      .rd_req            (rd_req[l]),
      .rd_antenna        (rd_antenna[l]),
      .rd_addr           (rd_addr[l]),
      .rd_grant          (rd_grant[l]),
      .rd_data_valid     (rd_data_valid[l]),
      .rd_data           (rd_data[l]),
      .out_start         (out_start[l]),
      .out_end           (out_end[l]),
      .out_user          (out_user[l]),
      .out_user_block    (out_user_block[l]),
      .out_cell_block    (out_cell_block[l]),
      .out_nodeset       (out_nodeset[l]),
      .out_first         (out_first[l]),
      .out_last          (out_last[l]),
      .out_user_valid    (out_user_valid[l]),
      .sel_valid         (sel_valid[l]),
      .sel_entry         (sel_entry[l]),
      .sel_i             (sel_i[l]),
      .sel_q             (sel_q[l]),
      .dpcch_valid       (dpcch_valid[l]),
      .dpcch_i           (dpcch_i[l]),
      .dpcch_q           (dpcch_q[l]),
      .corr_valid        (corr_valid[l]),
      .corr_e_i          (corr[l][0]),
      .corr_e_q          (corr[l][1]),
      .corr_p_i          (corr[l][2]),
      .corr_p_q          (corr[l][3]),
      .corr_l_i          (corr[l][4]),
      .corr_l_q          (corr[l][5])
    );
  end

  // stimulus and expected values from rake_lane_ref.py
  string  folder;
  int     passes;
  int     gap [MAX_PASSES];
  int     steal [MAX_PASSES];
  int     finger [MAX_PASSES][2][13];
  logic [1:0] code [MAX_PASSES][256];
  int     expected_count [MAX_PASSES][2];
  int     expected [MAX_PASSES][2][256][3];
  int     expected_sums [MAX_PASSES][2][6];
  logic [255:0] buffer [512];
  longint start_cycle [MAX_PASSES];

  task automatic read_files();
    int file;
    int status;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/buffer.hex"}, buffer);
    file = $fopen({folder, "/passes.txt"}, "r");
    status = $fscanf(file, "%d", passes);
    for (int p = 0; p < passes; p++) begin
      status = $fscanf(file, "%d %d", gap[p], steal[p]);
      for (int l = 0; l < 2; l++) begin
        for (int f = 0; f < 13; f++) begin
          status = $fscanf(file, "%d", finger[p][l][f]);
        end
      end
      for (int c = 0; c < 256; c++) begin
        status = $fscanf(file, "%b", code[p][c]);
      end
    end
    $fclose(file);
    file = $fopen({folder, "/expected.txt"}, "r");
    for (int p = 0; p < passes; p++) begin
      for (int l = 0; l < 2; l++) begin
        status = $fscanf(file, "%d", expected_count[p][l]);
        for (int n = 0; n < expected_count[p][l]; n++) begin
          status = $fscanf(file, "%d %d %d", expected[p][l][n][0], expected[p][l][n][1], expected[p][l][n][2]);
        end
        for (int k = 0; k < 6; k++) begin
          status = $fscanf(file, "%d", expected_sums[p][l][k]);
        end
      end
    end
    $fclose(file);
    $display("lane: %0d passes read from %s", passes, folder);
  endtask

  longint cycle = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // collect and check each lane's pass outputs
  int window [2] = '{0, 0};
  int got_count [2];
  int got [2][256][3];
  int sums_seen [2] = '{0, 0};
  longint last_output [2];
  int worst_end = 0;
  int worst_corr = 0;

  function automatic void check_window(input int l, input int p);
    int found;
    if (got_count[l] != expected_count[p][l]) begin
      errors++;
      $display("MISMATCH lane %0d pass %0d: %0d outputs, %0d expected", l, p, got_count[l], expected_count[p][l]);
    end
    for (int n = 0; n < expected_count[p][l]; n++) begin
      found = 0;
      for (int m = 0; m < got_count[l]; m++) begin
        if (got[l][m][0] == expected[p][l][n][0]) begin
          found++;
          checks++;
          if (got[l][m][1] != expected[p][l][n][1] || got[l][m][2] != expected[p][l][n][2]) begin
            errors++;
            if (errors < 20) begin
              $display("MISMATCH lane %0d pass %0d entry %0d: got (%0d, %0d) want (%0d, %0d)", l, p,
                       expected[p][l][n][0], got[l][m][1], got[l][m][2], expected[p][l][n][1], expected[p][l][n][2]);
            end
          end
        end
      end
      if (found != 1) begin
        errors++;
        $display("MISMATCH lane %0d pass %0d entry %0d seen %0d times", l, p, expected[p][l][n][0], found);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int l = 0; l < 2; l++) begin
        if (out_start[l]) begin
          got_count[l] = 0;
          if (out_user[l] != 8'(finger[window[l]][l][8]) || out_user_block[l] != 8'(finger[window[l]][l][9]) ||
              out_cell_block[l] != 8'(finger[window[l]][l][10]) || out_nodeset[l] != 4'(finger[window[l]][l][6]) ||
              out_first[l] != 1'(finger[window[l]][l][11]) || out_last[l] != 1'(finger[window[l]][l][12]) ||
              out_user_valid[l] != 1'(finger[window[l]][l][7])) begin
            errors++;
            $display("MISMATCH lane %0d pass %0d: tags", l, window[l]);
          end
        end
        if (sel_valid[l]) begin
          got[l][got_count[l]] = '{int'(sel_entry[l]), int'($signed(sel_i[l])), int'($signed(sel_q[l]))};
          got_count[l]++;
          last_output[l] = cycle;
        end
        if (dpcch_valid[l]) begin
          got[l][got_count[l]] = '{0, int'($signed(dpcch_i[l])), int'($signed(dpcch_q[l]))};
          got_count[l]++;
          last_output[l] = cycle;
        end
        if (out_end[l]) begin
          check_window(l, window[l]);
          if (int'(cycle - start_cycle[window[l]]) > worst_end) begin
            worst_end = int'(cycle - start_cycle[window[l]]);
          end
          window[l]++;
        end
        if (corr_valid[l]) begin
          for (int k = 0; k < 6; k++) begin
            checks++;
            if (int'($signed(corr[l][k])) != expected_sums[sums_seen[l]][l][k]) begin
              errors++;
              $display("MISMATCH lane %0d pass %0d correlator %0d: got %0d want %0d", l, sums_seen[l], k,
                       int'($signed(corr[l][k])), expected_sums[sums_seen[l]][l][k]);
            end
          end
          if (int'(cycle - start_cycle[sums_seen[l]]) > worst_corr) begin
            worst_corr = int'(cycle - start_cycle[sums_seen[l]]);
          end
          sums_seen[l]++;
        end
      end
    end
  end

  // Rewrite a word with its own contents, away from the words the lanes are
  // about to read, so the write steals a slot without changing any sample.
  int writes = 0;

  task automatic write_word(input logic [7:0] avoid0, input logic [7:0] avoid1);
    logic [7:0] address;
    do begin
      address = 8'($urandom);
    end while (8'(address - avoid0) < 8'd8 || 8'(address - avoid1) < 8'd8);
    wr_addr = address;
    wr_data_ant0 = buffer[address];
    wr_data_ant1 = buffer[256 + int'(address)];
    wr_valid = 1'b1;
    @(negedge clk);
    wr_valid = 1'b0;
    writes++;
  endtask

  function automatic logic [7:0] first_word(input int p, input int l);
    return 8'((1024 * finger[p][l][5] + finger[p][l][0] - 2 + 4096) % 4096 >> 4);
  endfunction

  // fill the buffers through the write port
  logic filled = 1'b0;

  initial begin
    read_files();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    for (int w = 0; w < 256; w++) begin
      wr_addr = 8'(w);
      wr_data_ant0 = buffer[w];
      wr_data_ant1 = buffer[256 + w];
      wr_valid = 1'b1;
      @(negedge clk);
      wr_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
    $display("lane: buffers filled at cycle %0d", cycle);
    filled = 1'b1;
  end

  // pass bus and code bits
  initial begin
    int p;
    longint next_start;
    wait (filled);
    repeat (10) @(negedge clk);
    next_start = cycle;
    for (p = 0; p < passes; p++) begin
      if (p > 0) begin
        next_start = next_start + gap[p];
      end
      while (cycle < next_start) begin
        @(negedge clk);
      end
      start_cycle[p] = cycle;
      $display("lane: pass %0d at cycle %0d, nodeset %0d, delays %0d and %0d%s", p, cycle,
               finger[p][0][6], finger[p][0][0], finger[p][1][0], steal[p] != 0 ? ", first slot stolen" : "");
      pass_start = 1'b1;
      for (int l = 0; l < 2; l++) begin
        pass_delay[l] = 11'(finger[p][l][0]);
        pass_antenna[l] = 1'(finger[p][l][1]);
        pass_est_i[l] = 8'(finger[p][l][2]);
        pass_est_q[l] = 8'(finger[p][l][3]);
        pass_finger_valid[l] = 1'(finger[p][l][4]);
      end
      block_sel = 2'(finger[p][0][5]);
      pass_nodeset = 4'(finger[p][0][6]);
      pass_user_valid = 1'(finger[p][0][7]);
      pass_user = 8'(finger[p][0][8]);
      pass_user_block = 8'(finger[p][0][9]);
      pass_cell_block = 8'(finger[p][0][10]);
      pass_first = 1'(finger[p][0][11]);
      pass_last = 1'(finger[p][0][12]);
      @(negedge clk);
      pass_start = 1'b0;
    end
    repeat (700) @(negedge clk);
    $display("lane: %0d checks, %0d mismatches, %0d slot steals, pass windows %0d and %0d",
             checks, errors, writes, window[0], window[1]);
    $display("lane: last output at most %0d cycles after pass_start, corr_valid at most %0d", worst_end, worst_corr);
    if (errors != 0 || window[0] != passes || window[1] != passes || sums_seen[0] != passes || worst_end > 320) begin
      $display("lane: 0 passed, 1 failed");
      $fatal(1, "lane test failed");
    end
    $display("lane: 1 passed, 0 failed");
    $finish;
  end

  always @(negedge clk) begin
    code_valid = 1'b0;
    for (int p = 0; p < passes; p++) begin
      if (start_cycle[p] != 0 && cycle >= start_cycle[p] + CHIP_LEAD && cycle < start_cycle[p] + CHIP_LEAD + 256) begin
        code_valid = 1'b1;
        {code_c1_neg, code_s_neg} = code[p][int'(cycle - start_cycle[p] - CHIP_LEAD)];
      end
    end
  end

  // slot steals: one just after some pass starts, others at random
  initial begin
    int p;
    wait (filled);
    repeat (10) @(negedge clk);
    forever begin
      p = 0;
      for (int k = 0; k < passes; k++) begin
        if (start_cycle[k] != 0 && cycle == start_cycle[k] + 1 && steal[k] != 0) begin
          p = k + 1;
        end
      end
      if (p != 0) begin
        write_word(first_word(p - 1, 0), first_word(p - 1, 1));
        repeat (8) @(negedge clk);
      end else if ($urandom_range(0, 60) == 0) begin
        write_word(rd_addr[0], rd_addr[1]);
        repeat (8) @(negedge clk);
      end else begin
        @(negedge clk);
      end
    end
  end

endmodule
