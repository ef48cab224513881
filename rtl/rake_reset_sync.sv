// Reset synchronizer
module rake_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // Assert at once, release on the second edge. These are the only flops with an
  // asynchronous reset, and they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  logic bypass_n;

  // Bypass in test mode with an AND and an OR rather than a mux. stage2_n is low whenever
  // rst_async_n is, so this equals the mux, and test_mode = 0 cuts the raw reset off by
  // constant propagation alone, where synthesis would build the mux with a consensus term.
  assign bypass_n = test_mode & rst_async_n;
  assign rst_sync_n = stage2_n | bypass_n;

endmodule
