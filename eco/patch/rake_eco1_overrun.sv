// ECO 1 overrun pulse of the scheduler
module rake_eco1_overrun (
  input  logic clk,
  input  logic rst,
  input  logic overrun_event,
  output logic overrun_pulse
);

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_pulse <= 1'b0;
    end else begin
      overrun_pulse <= overrun_event;
    end
  end

endmodule
