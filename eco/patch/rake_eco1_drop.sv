// ECO 1 drop pulse of the combiner
module rake_eco1_drop (
  input  logic clk,
  input  logic rst,
  input  logic drop_event,
  output logic drop_pulse
);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= drop_event;
    end
  end

endmodule
