// ECO 1 gate patch
// The logic that ECO 1 adds to the release 1.0 netlist. Inputs ending in _qn are the
// inverted outputs of released registers, inputs ending in _d are the nets on released
// registers' D pins, and the outputs ending in _next replace those nets there. The
// submodules carry the instance names of the patched RTL's units, so the new registers
// get the patched RTL's names.
module rake_eco1_patch (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        core_rst_n,
  input  logic        core_stage2_qn,

  // packet receiver
  input  logic [1:0]  rx_beat_count_qn,
  input  logic [1:0]  rx_state_qn,
  input  logic [3:0]  rx_head_type_qn,
  input  logic        rx_head_last_qn,
  input  logic        rx_cmd_valid_qn,
  input  logic        rx_event_valid_qn,
  input  logic        rx_event_status_qn,
  input  logic        rx_event_status_d,
  input  logic [3:0]  rx_err_reason_d,
  output logic        rx_event_status_next,
  output logic [3:0]  rx_err_reason_next,

  // context unit
  input  logic [2:0]  ctx_packet_state_qn,
  input  logic        ctx_sweeping_qn,
  input  logic [8:0]  ctx_started_count_qn,
  input  logic [8:0]  ctx_wb_count_qn,
  input  logic [8:0]  ctx_uwb_count_qn,

  // scheduler and sample ingress
  input  logic        sched_passes_active_qn,
  input  logic        ingress_round_request_qn,

  // combiner
  input  logic        comb_start_a_qn,
  input  logic        comb_user_valid_a_qn,
  input  logic        comb_first_a_qn,
  input  logic        comb_user_a0_qn,
  input  logic        comb_half_state0_qn,
  input  logic        comb_half_state1_qn,

  // report sender
  input  logic [1:0]  tx_write_ptr_qn,
  input  logic [1:0]  tx_read_ptr_qn,
  input  logic [17:0] tx_first0_d,
  input  logic [17:0] tx_first1_d,
  input  logic [31:0] tx_rest0_d,
  input  logic [31:0] tx_rest1_d,
  output logic [17:0] tx_first0_next,
  output logic [17:0] tx_first1_next,
  output logic [31:0] tx_rest0_next,
  output logic [31:0] tx_rest1_next
);

  // core reset as the units see it
  logic rst;

  assign rst = ~(~core_stage2_qn | (test_mode & core_rst_n));

  // released register values
  logic [1:0] beat_count;
  logic [1:0] state;
  logic [3:0] beat_type;
  logic       head_last;
  logic       cmd_valid;
  logic       event_valid;
  logic       event_status;
  logic [2:0] packet_state;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;

  assign beat_count = ~rx_beat_count_qn;
  assign state = ~rx_state_qn;
  assign beat_type = ~rx_head_type_qn;
  assign head_last = ~rx_head_last_qn;
  assign cmd_valid = ~rx_cmd_valid_qn;
  assign event_valid = ~rx_event_valid_qn;
  assign event_status = ~rx_event_status_qn;
  assign packet_state = ~ctx_packet_state_qn;
  assign write_ptr = ~tx_write_ptr_qn;
  assign read_ptr = ~tx_read_ptr_qn;

  // event slot of the packet receiver, as the release computes it
  logic cmd_ready;
  logic late_valid;
  logic ans_valid;
  logic queue_space;
  logic err_valid;
  logic err_ready;
  logic late_ready;
  logic event_slot_free;
  logic header_event;

  assign cmd_ready = (packet_state == 3'd0) & ctx_sweeping_qn;
  assign late_valid = (packet_state == 3'd4);
  assign ans_valid = (packet_state == 3'd3);
  assign queue_space = ((write_ptr - read_ptr) != 2'd2);
  assign err_valid = event_valid & ~event_status;
  assign err_ready = queue_space & (err_valid | ~(late_valid | ans_valid));
  assign late_ready = queue_space & ~err_valid;
  assign event_slot_free = ~cmd_valid & cmd_ready & (~event_valid | err_ready);
  assign header_event = (beat_count != 2'd0) & (state == 2'd0) & event_slot_free;

  // type 5 header taken this cycle
  logic interval_raise;
  logic status_raise;

  assign interval_raise = header_event & (beat_type == 4'd5);
  assign status_raise = header_event & head_last & ((beat_type == 4'd4) | (beat_type == 4'd5));

  assign rx_event_status_next = interval_raise ? head_last : rx_event_status_d;
  assign rx_err_reason_next = interval_raise ? {1'b0, ~head_last, 2'b00} : rx_err_reason_d;

  logic interval_flag;

  rake_eco1_receiver u_pkt_rx (
    .clk            (clk),
    .status_raise   (status_raise),
    .beat_type      (beat_type),
    .event_interval (interval_flag)
  );

  // report sender's takes
  logic take_error;
  logic take_late;
  logic take_status;

  assign take_error = err_valid & err_ready;
  assign take_late = late_valid & late_ready;
  assign take_status = event_valid & event_status & err_ready;

  // overrun and drop events
  logic [8:0] started_count;
  logic [8:0] wb_count;
  logic [8:0] uwb_count;
  logic       passes_active;
  logic       round_running;
  logic       overrun_event;
  logic       claim_ready_or_send;
  logic       drop_event;

  assign started_count = ~ctx_started_count_qn;
  assign wb_count = ~ctx_wb_count_qn;
  assign uwb_count = ~ctx_uwb_count_qn;
  assign passes_active = ~sched_passes_active_qn;
  assign round_running = passes_active | (wb_count != started_count) | (uwb_count != (started_count >> 1));
  assign overrun_event = ~ingress_round_request_qn & ctx_sweeping_qn & (passes_active | round_running);

  // A half in HALF_READY or HALF_SEND has its upper state bit set, which is all that the
  // half-state inputs carry.
  assign claim_ready_or_send = comb_user_a0_qn ? ~comb_half_state0_qn : ~comb_half_state1_qn;
  assign drop_event = ~comb_start_a_qn & ~comb_user_valid_a_qn & ~comb_first_a_qn & claim_ready_or_send;

  logic overrun_pulse;
  logic drop_pulse;

  rake_eco1_overrun u_sched (
    .clk           (clk),
    .rst           (rst),
    .overrun_event (overrun_event),
    .overrun_pulse (overrun_pulse)
  );

  rake_eco1_drop u_comb (
    .clk        (clk),
    .rst        (rst),
    .drop_event (drop_event),
    .drop_pulse (drop_pulse)
  );

  // interval counters
  logic        take_interval;
  logic [15:0] interval_dropped;
  logic [15:0] interval_refused;
  logic [7:0]  interval_overruns;
  logic [7:0]  interval_late;

  rake_eco1_report u_rpt_tx (
    .clk               (clk),
    .rst               (rst),
    .take_status       (take_status),
    .take_error        (take_error),
    .take_late         (take_late),
    .status_interval   (interval_flag),
    .overrun_pulse     (overrun_pulse),
    .drop_pulse        (drop_pulse),
    .take_interval     (take_interval),
    .interval_dropped  (interval_dropped),
    .interval_refused  (interval_refused),
    .interval_overruns (interval_overruns),
    .interval_late     (interval_late)
  );

  // Replace the status fields of the entry that takes an interval report
  // The first beat's fields are {bit 30, bit 29, bits 15:0}; tag 5 differs from tag 3 there.
  logic select0;
  logic select1;

  assign select0 = take_interval & ~write_ptr[0];
  assign select1 = take_interval & write_ptr[0];
  assign tx_first0_next = select0 ? {2'b10, interval_dropped} : tx_first0_d;
  assign tx_first1_next = select1 ? {2'b10, interval_dropped} : tx_first1_d;
  assign tx_rest0_next = select0 ? {interval_refused, interval_overruns, interval_late} : tx_rest0_d;
  assign tx_rest1_next = select1 ? {interval_refused, interval_overruns, interval_late} : tx_rest1_d;

endmodule
