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

  // bypass in test mode
  assign rst_sync_n = test_mode ? rst_async_n : stage2_n;

endmodule
