// Sample buffer copy for a lane pair
module rake_sample_bank (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  wr_valid,
  input  logic [7:0]            wr_addr,
  input  logic [255:0]          wr_data_ant0,
  input  logic [255:0]          wr_data_ant1,

  input  logic [1:0]            rd_req,
  input  logic [1:0]            rd_antenna,
  input  logic [1:0][7:0]       rd_addr,
  output logic [1:0]            rd_grant,
  output logic [1:0]            rd_data_valid,
  output logic [1:0][255:0]     rd_data
);

  // Cycles from a grant to its word in rd_data. The lane fetch counts on it.
  localparam int READ_LATENCY = 3;

  // slot owner and pending write
  logic odd_slot;
  logic write_pending;
  logic do_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_slot <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      odd_slot <= !odd_slot;
      write_pending <= wr_valid | (write_pending & !do_write);
    end
  end

  // The write takes the even lane's slot, and that lane retries two cycles later.
  assign do_write = !odd_slot && write_pending;
  assign rd_grant[0] = !odd_slot && !write_pending && rd_req[0];
  assign rd_grant[1] = odd_slot && rd_req[1];

  // macro inputs, one register set per antenna
  logic [1:0]       ram_ce;
  logic [1:0]       ram_we;
  logic [1:0][7:0]  ram_addr;
  logic [7:0]       grant_addr;
  logic             grant_antenna;
  logic [1:0]       access;

  assign grant_addr = rd_grant[1] ? rd_addr[1] : rd_addr[0];
  assign grant_antenna = rd_grant[1] ? rd_antenna[1] : rd_antenna[0];

  for (genvar a = 0; a < 2; a++) begin : g_port
    assign access[a] = do_write | ((|rd_grant) && grant_antenna == 1'(a));

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_ce[a] <= 1'b0;
        ram_we[a] <= 1'b0;
      end else begin
        ram_ce[a] <= access[a];
        ram_we[a] <= do_write;
      end
    end

    always_ff @(posedge clk) begin
      if (access[a]) begin
        ram_addr[a] <= do_write ? wr_addr : grant_addr;
      end
    end
  end

  // The write data comes straight from the ingress word registers, which hold
  // it for 64 cycles after the pulse.
  logic [1:0][255:0] ram_rdata;

  rake_sample_ram u_buf_ant0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (wr_data_ant0),
    .rdata (ram_rdata[0])
  );

  rake_sample_ram u_buf_ant1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (wr_data_ant1),
    .rdata (ram_rdata[1])
  );

  // register each macro output before the antenna select
  logic [1:0]        ram_read;
  logic [1:0][255:0] hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_read <= '0;
    end else begin
      ram_read <= ram_ce & ~ram_we;
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_hold
    logic hold_clk;

    rake_clock_gate u_gate (
      .clk       (clk),
      .enable    (ram_read[a]),
      .test_mode (test_mode),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold[a] <= ram_rdata[a];
    end
  end

  // track each grant to its word
  logic [READ_LATENCY-1:0][1:0] grant_pipe;
  logic [READ_LATENCY-1:0]      antenna_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_pipe <= '0;
    end else begin
      grant_pipe <= {grant_pipe[READ_LATENCY-2:0], rd_grant};
    end
  end

  always_ff @(posedge clk) begin
    antenna_pipe <= {antenna_pipe[READ_LATENCY-2:0], grant_antenna};
  end

  // Only one read is in each cycle, so both lanes share one select.
  logic [255:0] word;

  assign word = antenna_pipe[READ_LATENCY-1] ? hold[1] : hold[0];
  assign rd_data_valid = grant_pipe[READ_LATENCY-1];
  assign rd_data[0] = word;
  assign rd_data[1] = word;

  // check writes and reads
  logic [2:0] write_wait;

  always_ff @(posedge clk) begin
    if (rst || !write_pending) begin
      write_wait <= '0;
    end else begin
      write_wait <= write_wait + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_valid && write_pending))
        else $error("sample bank: write pulse while a write is pending, a word is lost");
      assert (write_wait < 3'd4)
        else $error("sample bank: write not done within 4 cycles");
      assert (!(write_pending && (|rd_grant) && grant_addr == wr_addr))
        else $error("sample bank: read of word %0d while its write is pending", wr_addr);
    end
  end

  // a refused request stays up with its address
  logic [1:0]      waiting;
  logic [1:0][7:0] waiting_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= rd_req & ~rd_grant;
    end
    waiting_addr <= rd_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < 2; k++) begin
        assert (!waiting[k] || (rd_req[k] && rd_addr[k] == waiting_addr[k]))
          else $error("sample bank: lane %0d dropped a refused read", k);
      end
    end
  end

endmodule
