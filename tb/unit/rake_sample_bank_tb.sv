// Sample bank unit testbench
module rake_sample_bank_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic              wr_valid = 1'b0;
  logic [7:0]        wr_addr = '0;
  logic [255:0]      wr_data_ant0 = '0;
  logic [255:0]      wr_data_ant1 = '0;
  logic [1:0]        rd_req = '0;
  logic [1:0]        rd_antenna = '0;
  logic [1:0][7:0]   rd_addr = '0;
  logic [1:0]        rd_grant;
  logic [1:0]        rd_data_valid;
  logic [1:0][255:0] rd_data;

  rake_sample_bank dut (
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

  // shadow of both macros, written when the bank writes them
  logic [255:0] shadow [2][256];
  logic [255:0] due [2][$];
  int errors = 0;
  int checks = 0;
  int writes_done = 0;
  int longest_wait [2] = '{0, 0};
  int waited [2] = '{0, 0};
  int write_age = -1;
  logic [1:0] granted = '0;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      // a write in this cycle lands at this edge
      if (dut.ram_we[0] && dut.ram_ce[0]) begin
        shadow[0][dut.ram_addr[0]] = wr_data_ant0;
        shadow[1][dut.ram_addr[1]] = wr_data_ant1;
        writes_done++;
        write_age = -1;
      end
      if (write_age >= 0) begin
        write_age++;
        if (write_age > 4) begin
          errors++;
          $display("MISMATCH write not done 4 cycles after its pulse");
        end
      end
      if (wr_valid) begin
        write_age = 0;
      end

      for (int l = 0; l < 2; l++) begin
        // grants only in the lane's own slot
        granted[l] = rd_grant[l];
        if (rd_grant[l]) begin
          due[l].push_back(shadow[rd_antenna[l]][rd_addr[l]]);
          if (longest_wait[l] < waited[l]) begin
            longest_wait[l] = waited[l];
          end
          waited[l] = 0;
        end else if (rd_req[l]) begin
          waited[l]++;
        end
        if (rd_data_valid[l]) begin
          checks++;
          if (due[l].size() == 0 || rd_data[l] != due[l][0]) begin
            errors++;
            if (errors < 10) begin
              $display("MISMATCH lane %0d read data", l);
            end
          end
          if (due[l].size() != 0) begin
            void'(due[l].pop_front());
          end
        end
      end
      if (rd_grant == 2'b11) begin
        errors++;
        $display("MISMATCH both lanes granted in one cycle");
      end
    end
  end

  // Lanes ask at random and hold each request until it is granted. Writes
  // come every 8 to 40 cycles and avoid the words being asked for.
  initial begin
    repeat (3) @(negedge clk);
    for (int w = 0; w < 256; w++) begin
      shadow[0][w] = random_word();
      shadow[1][w] = random_word();
      dut.u_buf_ant0.u_ram.memory[w] = shadow[0][w];
      dut.u_buf_ant1.u_ram.memory[w] = shadow[1][w];
    end
    rst = 1'b0;
    fork
      for (int n = 0; n < 20000; n++) begin
        @(negedge clk);
        for (int l = 0; l < 2; l++) begin
          if (granted[l]) begin
            rd_req[l] = 1'b0;
          end
        end
        for (int l = 0; l < 2; l++) begin
          if (!rd_req[l] && $urandom_range(0, 3) != 0) begin
            rd_req[l] = 1'b1;
            rd_antenna[l] = 1'($urandom);
            rd_addr[l] = 8'($urandom);
          end
        end
        if (n % 5000 == 0) begin
          $display("bank: cycle %0d, %0d reads checked, %0d writes", n, checks, writes_done);
        end
      end
      forever begin
        repeat ($urandom_range(8, 40)) @(negedge clk);
        do begin
          wr_addr = 8'($urandom);
        end while (8'(wr_addr - rd_addr[0]) < 8'd2 || 8'(wr_addr - rd_addr[1]) < 8'd2);
        wr_data_ant0 = random_word();
        wr_data_ant1 = random_word();
        wr_valid = 1'b1;
        @(negedge clk);
        wr_valid = 1'b0;
      end
    join_any
    repeat (10) @(negedge clk);
    $display("bank: %0d reads checked, %0d writes, longest wait %0d and %0d cycles, %0d mismatches",
             checks, writes_done, longest_wait[0], longest_wait[1], errors);
    if (errors != 0 || checks < 10000 || longest_wait[0] > 3 || longest_wait[1] > 1) begin
      $display("bank: 0 passed, 1 failed");
      $fatal(1, "bank test failed");
    end
    $display("bank: 1 passed, 0 failed");
    $finish;
  end

endmodule
