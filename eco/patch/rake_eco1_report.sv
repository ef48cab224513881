// ECO 1 interval counters of the report sender
module rake_eco1_report (
  input  logic        clk,
  input  logic        rst,
  input  logic        take_status,
  input  logic        take_error,
  input  logic        take_late,
  input  logic        status_interval,
  input  logic        overrun_pulse,
  input  logic        drop_pulse,
  output logic        take_interval,
  output logic [15:0] interval_dropped,
  output logic [15:0] interval_refused,
  output logic [7:0]  interval_overruns,
  output logic [7:0]  interval_late
);

  assign take_interval = take_status & status_interval;

  always_ff @(posedge clk) begin
    if (rst) begin
      interval_dropped <= '0;
      interval_refused <= '0;
      interval_overruns <= '0;
      interval_late <= '0;
    end else begin
      if (take_interval) begin
        interval_dropped <= 16'(drop_pulse);
      end else if (drop_pulse && interval_dropped != 16'hffff) begin
        interval_dropped <= interval_dropped + 16'd1;
      end
      if (take_interval) begin
        interval_overruns <= 8'(overrun_pulse);
      end else if (overrun_pulse && interval_overruns != 8'hff) begin
        interval_overruns <= interval_overruns + 8'd1;
      end
      if (take_interval) begin
        interval_refused <= '0;
      end else if ((take_error || take_late) && interval_refused != 16'hffff) begin
        interval_refused <= interval_refused + 16'd1;
      end
      if (take_interval) begin
        interval_late <= '0;
      end else if (take_late && interval_late != 8'hff) begin
        interval_late <= interval_late + 8'd1;
      end
    end
  end

endmodule
