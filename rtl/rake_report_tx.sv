// Report sender
module rake_report_tx
  import rake_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // packet receiver
  input  logic        err_valid,
  output logic        err_ready,
  input  logic [3:0]  err_reason,
  input  logic [3:0]  err_type,
  input  logic [7:0]  err_user,
  input  logic [7:0]  err_block,
  input  logic        status_req,
  input  logic        status_interval,

  // context unit
  input  logic        late_valid,
  output logic        late_ready,
  input  logic [3:0]  late_type,
  input  logic [7:0]  late_user,
  input  logic [7:0]  late_block,
  input  logic        ans_valid,
  output logic        ans_ready,
  input  logic [7:0]  ans_user,
  input  logic [2:0]  ans_finger,
  input  logic [7:0]  ans_block,
  input  logic [63:0] ans_word,
  input  logic        note_valid,
  output logic        note_ready,

  // counters kept elsewhere
  input  logic [7:0]  overrun_count,
  input  logic [15:0] drop_count,
  input  logic        overrun_pulse,
  input  logic        drop_pulse,

  // searcher reports
  output logic [31:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_tready
);

  // report queue, two reports of up to three beats
  logic [1:0]  queue_count;
  logic [1:0]  queue_write_ptr;
  logic [1:0]  queue_read_ptr;
  logic [1:0]  queue_beats [2];
  logic [31:0] queue_first [2];
  logic [63:0] queue_rest [2];
  logic        queue_space;

  // Occupancy comes from wrap-bit pointers, so rpt_tready only steps the read
  // pointer and the output register.
  assign queue_count = queue_write_ptr - queue_read_ptr;
  assign queue_space = (queue_count != 2'd2);

  // take one event a cycle: error, late, answer, status, sample reset
  logic take_error;
  logic take_late;
  logic take_answer;
  logic take_status;
  logic take_note;
  logic take_any;

  assign err_ready = queue_space & (err_valid | ~(late_valid | ans_valid));
  assign late_ready = queue_space & ~err_valid;
  assign ans_ready = queue_space & ~err_valid & ~late_valid;

  assign take_error = err_valid & err_ready;
  assign take_late = late_valid & late_ready;
  assign take_answer = ans_valid & ans_ready;
  assign take_status = status_req & err_ready;
  assign note_ready = queue_space & ~err_valid & ~status_req & ~late_valid & ~ans_valid;
  assign take_note = note_valid & note_ready;
  assign take_any = take_error | take_late | take_answer | take_status | take_note;

  // counters
  logic [15:0] refused_count;
  logic [7:0]  late_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_count <= '0;
      late_count <= '0;
    end else begin
      if ((take_error || take_late) && refused_count != 16'hffff) begin
        refused_count <= refused_count + 16'd1;
      end
      if (take_late && late_count != 8'hff) begin
        late_count <= late_count + 8'd1;
      end
    end
  end

  // interval counters
  // Each restarts in the cycle in which an interval report takes its value. An
  // overrun or drop pulse of that cycle counts in the next interval; an error or
  // late report is never taken in that cycle.
  logic        take_interval;
  logic [15:0] interval_dropped;
  logic [15:0] interval_refused;
  logic [7:0]  interval_overruns;
  logic [7:0]  interval_late;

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

  // format the report
  logic [1:0]  new_beats;
  logic [31:0] new_first;
  logic [63:0] new_rest;

  always_comb begin
    if (err_valid) begin
      new_beats = 2'd0;
      new_first = {4'h2, err_reason, err_type, err_user, err_block, 4'h0};
      new_rest = '0;
    end else if (late_valid) begin
      new_beats = 2'd0;
      new_first = {4'h2, ERR_LATE, late_type, late_user, late_block, 4'h0};
      new_rest = '0;
    end else if (ans_valid) begin
      new_beats = 2'd2;
      new_first = {4'h1, ans_user, ans_finger, ans_block, 9'h0};
      new_rest = ans_word;
    end else if (status_req && status_interval) begin
      new_beats = 2'd1;
      new_first = {4'h5, 12'h0, interval_dropped};
      new_rest = {32'h0, interval_refused, interval_overruns, interval_late};
    end else if (status_req) begin
      new_beats = 2'd1;
      new_first = {4'h3, 12'h0, drop_count};
      new_rest = {32'h0, refused_count, overrun_count, late_count};
    end else begin
      new_beats = 2'd0;
      new_first = {4'h4, 28'h0};
      new_rest = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_any) begin
      queue_beats[queue_write_ptr[0]] <= new_beats;
      queue_first[queue_write_ptr[0]] <= new_first;
      queue_rest[queue_write_ptr[0]] <= new_rest;
    end
  end

  // send beat by beat
  logic       load;
  logic       pop;
  logic [1:0] beat_index;
  logic [1:0] head_beats;

  assign load = ~rpt_tvalid | rpt_tready;
  assign head_beats = queue_beats[queue_read_ptr[0]];
  assign pop = load & (queue_count != 2'd0) & (beat_index == head_beats);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
      beat_index <= '0;
      rpt_tvalid <= 1'b0;
      rpt_tlast <= 1'b0;
    end else begin
      if (take_any) begin
        queue_write_ptr <= queue_write_ptr + 2'd1;
      end
      if (pop) begin
        queue_read_ptr <= queue_read_ptr + 2'd1;
      end
      if (load) begin
        rpt_tvalid <= (queue_count != 2'd0);
        if (queue_count != 2'd0) begin
          beat_index <= pop ? 2'd0 : beat_index + 2'd1;
          rpt_tlast <= (beat_index == head_beats);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && queue_count != 2'd0) begin
      case (beat_index)
        2'd0: rpt_tdata <= queue_first[queue_read_ptr[0]];
        2'd1: rpt_tdata <= queue_rest[queue_read_ptr[0]][31:0];
        default: rpt_tdata <= queue_rest[queue_read_ptr[0]][63:32];
      endcase
    end
  end

  // fault checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(err_valid && status_req))
        else $error("error and status request together");
      assert (!(take_interval && (take_error || take_late)))
        else $error("interval report taken with an error or late report");
    end
  end

endmodule
