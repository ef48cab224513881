// Two-flop synchronizer
module rake_sync_bit (
  input  logic clk,
  input  logic data_async,
  output logic data_sync
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= data_async;
    data_sync <= stage1;
  end

endmodule
