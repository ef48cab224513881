// Lane latency probe
module latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The lane count comes from the case (-GLANES), and must be the design's.
  parameter int LANES = 4;
  localparam int OPS = 8;
  localparam int LIMIT_DEFAULT = 290;

  rake_slice_tb bench ();

  int     limit = LIMIT_DEFAULT;
  longint cycle = 0;

  initial
    if (!$value$plusargs("limit=%d", limit))
      limit = LIMIT_DEFAULT;

  initial
    if ($bits(bench.dut.pass_start) != LANES) begin
      $display("latency: the probe is built for %0d lanes, the design has %0d", LANES, $bits(bench.dut.pass_start));
      $display("LATENCY FAIL");
      $finish(0);
    end

  always @(posedge bench.core_clk)
    cycle <= cycle + 1;

  // Passes are numbered from the core reset, at the fetch by pass_start and at the
  // combiner by its registered out_start, so the k-th of each is the same pass.
  localparam int KEEP = 4;

  longint read_last [KEEP][LANES];
  int     fetch_pass [LANES];
  int     chip_pass [LANES];
  int     lead_low = 1 << 30;
  int     lead_high = -1;

  for (genvar l = 0; l < LANES; l++) begin : g_read
    always @(posedge bench.core_clk) begin
      if (!bench.dut.core_rst_sync_n) begin
        fetch_pass[l] <= -1;
        chip_pass[l] <= -1;
      end else begin
        if (bench.dut.g_lane[l].u_lane.u_fetch.pass_start)
          fetch_pass[l] <= fetch_pass[l] + 1;
        // the macro sees the read a cycle after the grant
        if (bench.dut.g_lane[l].u_lane.u_fetch.rd_grant && fetch_pass[l] >= 0)
          read_last[fetch_pass[l] % KEEP][l] <= cycle + 1;

        // how far the reads run ahead of the last chip that leaves the fetch
        if (bench.dut.g_lane[l].u_lane.u_fetch.chip_first)
          chip_pass[l] <= chip_pass[l] + 1;
        if (bench.dut.g_lane[l].u_lane.u_fetch.chip_last && chip_pass[l] >= 0) begin
          if (int'(cycle - read_last[chip_pass[l] % KEEP][l]) < lead_low)
            lead_low <= int'(cycle - read_last[chip_pass[l] % KEEP][l]);
          if (int'(cycle - read_last[chip_pass[l] % KEEP][l]) > lead_high)
            lead_high <= int'(cycle - read_last[chip_pass[l] % KEEP][l]);
        end
      end
    end
  end

  // Follow each combine write back to its pass through the operation queue. The pass
  // tag alternates, and a tag comes back only two passes later.
  logic   op_tag [OPS];
  logic   write_tag;
  logic   write_pending = 1'b0;
  int     comb_pass = -1;
  int     pass_of_tag [2];
  int     nodeset_of_pass [KEEP];
  longint write_last [KEEP];
  logic   wrote [KEEP];

  int     measured = 0;
  int     worst = -1;
  int     worst_nodeset = 0;
  int     worst_pass = 0;
  int     worst_set [16];
  int     best_set [16];

  initial
    for (int s = 0; s < 16; s++) begin
      worst_set[s] = -1;
      best_set[s] = 1 << 30;
    end

  // close a pass two passes on, when its writes are surely done
  task automatic close_pass(input int pass);
    int slot;
    int latency;
    slot = pass % KEEP;
    if (pass < 0 || !wrote[slot])
      return;
    for (int l = 0; l < LANES; l++) begin
      latency = int'(write_last[slot] - read_last[slot][l]);
      if (latency > worst) begin
        worst = latency;
        worst_nodeset = nodeset_of_pass[slot];
        worst_pass = pass;
      end
      if (latency > worst_set[nodeset_of_pass[slot]])
        worst_set[nodeset_of_pass[slot]] = latency;
      if (latency < best_set[nodeset_of_pass[slot]])
        best_set[nodeset_of_pass[slot]] = latency;
    end
    measured++;
    wrote[slot] = 1'b0;
  endtask

  always @(posedge bench.core_clk) begin
    if (!bench.dut.core_rst_sync_n) begin
      comb_pass = -1;
      write_pending = 1'b0;
      for (int k = 0; k < KEEP; k++)
        wrote[k] = 1'b0;
    end else begin
      // the macro's write pin, a cycle after the retire
      if (write_pending && bench.dut.u_comb.ram_we) begin
        write_last[pass_of_tag[write_tag] % KEEP] = cycle;
        wrote[pass_of_tag[write_tag] % KEEP] = 1'b1;
      end
      write_pending = bench.dut.u_comb.retire_write;
      write_tag = op_tag[bench.dut.u_comb.token_index[3]];

      if (bench.dut.u_comb.push_op)
        op_tag[bench.dut.u_comb.op_write_ptr[2:0]] = bench.dut.u_comb.sum_item.tag;

      if (bench.dut.u_comb.start_a) begin
        comb_pass++;
        close_pass(comb_pass - 2);
        pass_of_tag[!bench.dut.u_comb.pass_tag] = comb_pass;
        nodeset_of_pass[comb_pass % KEEP] = int'(bench.dut.u_comb.nodeset_a);
      end
    end
  end

  // report at the end of the bench run
  final begin
    close_pass(comb_pass - 1);
    close_pass(comb_pass);
    $display("latency: %0d finger-block passes measured, limit %0d cycles", measured, limit);
    for (int s = 0; s < 16; s++)
      if (worst_set[s] >= 0)
        $display("latency: node set %0d from %0d to %0d cycles", s, best_set[s], worst_set[s]);
    if (measured == 0) begin
      $display("latency: no pass wrote the combine buffer");
      $display("LATENCY FAIL");
    end else begin
      $display("latency worst %0d cycles (node set %0d)", worst, worst_nodeset);
      $display("latency: worst in pass %0d (user %0d)", worst_pass % 256, (worst_pass % 256) / (8 / LANES));
      $display("latency: the last chip leaves the fetch %0d to %0d cycles after the last read", lead_low, lead_high);
      if (worst <= limit)
        $display("LATENCY PASS");
      else
        $display("LATENCY FAIL");
    end
  end

endmodule
