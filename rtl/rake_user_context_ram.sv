// User context memory
module rake_user_context_ram #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] low_rdata;
  logic        low_ce;

  // Keep users 0 to 127 in u_ram at every LANES, so the macro's instance path does
  // not depend on a generate block.
  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (low_ce),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata),
    .rd_out  (low_rdata)
  );

  // add users 128 to 255 at LANES = 8
  if (LANES > 4) begin : g_high
    logic [63:0] high_rdata;
    logic        high_selected;

    fakeram7_128x64 u_ram (
      .clk     (clk),
      .ce_in   (ce & addr[7]),
      .we_in   (we),
      .addr_in (addr[6:0]),
      .wd_in   (wdata),
      .rd_out  (high_rdata)
    );

    always_ff @(posedge clk) begin
      if (ce) begin
        high_selected <= addr[7];
      end
    end

    assign low_ce = ce & ~addr[7];
    assign rdata = high_selected ? high_rdata : low_rdata;
  end else begin : g_low
    logic unused_addr;
    assign unused_addr = addr[7];

    assign low_ce = ce;
    assign rdata = low_rdata;
  end

endmodule
