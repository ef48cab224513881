// ECO 1 interval flag of the packet receiver
module rake_eco1_receiver (
  input  logic       clk,
  input  logic       status_raise,
  input  logic [3:0] beat_type,
  output logic       event_interval
);

  always_ff @(posedge clk) begin
    if (status_raise) begin
      event_interval <= (beat_type == 4'd5);
    end
  end

endmodule
