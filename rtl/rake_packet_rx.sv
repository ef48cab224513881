// Packet receiver
module rake_packet_rx
  import rake_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,

  // searcher packets
  input  logic [63:0] pkt_tdata,
  input  logic        pkt_tvalid,
  input  logic        pkt_tlast,
  output logic        pkt_tready,

  // context unit
  input  logic        ctx_accept,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [3:0]  cmd_type,
  output logic [7:0]  cmd_user,
  output logic [2:0]  cmd_finger,
  output logic [7:0]  cmd_block,
  output logic [63:0] cmd_data,
  output logic        hold_valid,
  output logic [7:0]  hold_block,

  // report sender
  output logic        err_valid,
  input  logic        err_ready,
  output logic [3:0]  err_reason,
  output logic [3:0]  err_type,
  output logic [7:0]  err_user,
  output logic [7:0]  err_block,
  output logic        status_req,
  output logic        status_interval
);

  localparam int USERS = 32 * LANES;
  localparam logic [7:0] LAST_BLOCK = 8'(FRAME_BLOCKS - 1);

  typedef enum logic [1:0] {
    RX_HEADER,
    RX_DATA,
    RX_DROP
  } rx_state_t;

  rx_state_t state;

  // two-beat input buffer
  logic [1:0]  beat_count;
  logic [63:0] head_data;
  logic        head_last;
  logic [63:0] tail_data;
  logic        tail_last;
  logic        beat_in;
  logic        beat_out;
  logic [1:0]  beat_count_next;

  assign beat_in = pkt_tvalid & pkt_tready;
  assign beat_count_next = beat_count + 2'(beat_in) - 2'(beat_out);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else begin
      beat_count <= beat_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_in && (beat_count == 2'd0 || (beat_count == 2'd1 && beat_out))) begin
      head_data <= pkt_tdata;
      head_last <= pkt_tlast;
    end else if (beat_out) begin
      head_data <= tail_data;
      head_last <= tail_last;
    end
    if (beat_in) begin
      tail_data <= pkt_tdata;
      tail_last <= pkt_tlast;
    end
  end

  // decode the head beat as a header
  logic [3:0] beat_type;
  logic [7:0] beat_user;
  logic [2:0] beat_finger;
  logic [7:0] beat_block;
  logic       type_bad;
  logic       type_addressed;
  logic       type_two_beats;
  logic       user_bad;
  logic       block_bad;

  assign beat_type = head_data[63:60];
  assign beat_user = head_data[59:52];
  assign beat_finger = head_data[51:49];
  assign beat_block = head_data[48:41];

  assign type_bad = (beat_type > PKT_INTERVAL);
  assign type_addressed = (beat_type == PKT_USER) | (beat_type == PKT_FINGER) | (beat_type == PKT_QUERY);
  assign type_two_beats = (beat_type == PKT_USER) | (beat_type == PKT_FINGER);
  assign user_bad = (int'(beat_user) >= USERS);
  assign block_bad = (beat_block > LAST_BLOCK);

  // rank the header's faults, lowest reason first
  logic [3:0] header_reason;

  always_comb begin
    if (type_bad) begin
      header_reason = ERR_TYPE;
    end else if (type_addressed && user_bad) begin
      header_reason = ERR_USER;
    end else if (type_two_beats && head_last) begin
      header_reason = ERR_SHORT;
    end else if (!type_two_beats && !head_last) begin
      header_reason = ERR_LONG;
    end else if (type_addressed && block_bad) begin
      header_reason = ERR_FIELD;
    end else begin
      header_reason = 4'd0;
    end
  end

  // check the second beat of a setup
  logic [3:0] data_reason;
  logic       data_field_bad;

  assign data_field_bad = (cmd_type == PKT_USER) & ((head_data[57:50] > LAST_BLOCK) | (head_data[61:58] > 4'd9));

  always_comb begin
    if (!head_last) begin
      data_reason = ERR_LONG;
    end else if (data_field_bad) begin
      data_reason = ERR_FIELD;
    end else begin
      data_reason = 4'd0;
    end
  end

  // Both output slots must be free before a beat raises anything, so packets
  // leave in arrival order whichever unit takes them. A beat that raises an error or a
  // status report also waits until the context unit holds no packet, because that unit
  // answers a held query or reports a late packet later, and the report behind it must
  // not overtake. A command may still queue behind a held one, so that setups waiting for
  // the same slot boundary follow each other closely.
  logic event_valid;
  logic event_status;
  logic event_interval;
  logic head_event;
  logic cmd_slot_free;
  logic event_slot_free;
  logic slots_free;

  assign cmd_slot_free = (~cmd_valid | cmd_ready) & (~event_valid | err_ready);
  assign event_slot_free = ~cmd_valid & cmd_ready & (~event_valid | err_ready);
  assign slots_free = head_event ? event_slot_free : cmd_slot_free;

  // consume the head beat
  logic       head_valid;
  logic       raise_error;
  logic       raise_status;
  logic       type_status;
  logic       raise_cmd;
  logic       store_header;
  logic [3:0] reason;

  assign head_valid = (beat_count != 2'd0);
  assign type_status = (beat_type == PKT_STATUS) | (beat_type == PKT_INTERVAL);

  // beats that raise a report
  always_comb begin
    case (state)
      RX_HEADER: head_event = (header_reason != 4'd0) | type_status;
      RX_DATA: head_event = (data_reason != 4'd0);
      default: head_event = 1'b0;
    endcase
  end

  // Every beat that is not dropped waits for the slots that it needs
  assign beat_out = head_valid & ((state == RX_DROP) | slots_free);

  always_comb begin
    raise_error = 1'b0;
    raise_status = 1'b0;
    raise_cmd = 1'b0;
    store_header = 1'b0;
    reason = header_reason;
    if (head_valid && slots_free) begin
      case (state)
        RX_HEADER: begin
          if (header_reason != 4'd0) begin
            raise_error = 1'b1;
          end else if (type_status) begin
            raise_status = 1'b1;
          end else if (beat_type == PKT_QUERY) begin
            raise_cmd = 1'b1;
            store_header = 1'b1;
          end else if (type_two_beats) begin
            store_header = 1'b1;
          end
        end
        RX_DATA: begin
          reason = data_reason;
          raise_error = (data_reason != 4'd0);
          raise_cmd = (data_reason == 4'd0);
        end
        default: begin
        end
      endcase
    end
  end

  // step the packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RX_DROP;
    end else if (beat_out) begin
      case (state)
        RX_HEADER: begin
          if (raise_error && !head_last) begin
            state <= RX_DROP;
          end else if (store_header && !raise_cmd) begin
            state <= RX_DATA;
          end
        end
        RX_DATA: begin
          state <= (raise_error && !head_last) ? RX_DROP : RX_HEADER;
        end
        default: begin
          if (head_last) begin
            state <= RX_HEADER;
          end
        end
      endcase
    end
  end

  // command to the context unit
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (raise_cmd) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready || store_header) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_header) begin
      cmd_type <= beat_type;
      cmd_user <= beat_user;
      cmd_finger <= beat_finger;
      cmd_block <= beat_block;
    end
    if (raise_cmd) begin
      cmd_data <= (state == RX_DATA) ? head_data : 64'd0;
    end
  end

  // oldest command held here, a buffered header included
  assign hold_valid = cmd_valid | (state == RX_DATA) | ((state == RX_HEADER) & head_valid & type_addressed);
  assign hold_block = (cmd_valid | (state == RX_DATA)) ? cmd_block : beat_block;

  // error or status event to the report sender
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else if (raise_error || raise_status) begin
      event_valid <= 1'b1;
    end else if (err_ready) begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (raise_error || raise_status) begin
      event_status <= raise_status;
      err_reason <= reason;
      if (state == RX_DATA) begin
        err_type <= cmd_type;
        err_user <= cmd_user;
        err_block <= cmd_block;
      end else begin
        err_type <= beat_type;
        err_user <= beat_user;
        err_block <= beat_block;
      end
    end
  end

  // kind of the last status event
  always_ff @(posedge clk) begin
    if (raise_status) begin
      event_interval <= (beat_type == PKT_INTERVAL);
    end
  end

  // The status request is held like an error and taken on err_ready, so the
  // report sender can order it behind a late or answer event of the same cycle.
  assign err_valid = event_valid & ~event_status;
  assign status_req = event_valid & event_status;
  assign status_interval = event_interval;

  // registered ready
  // The port is closed while the context unit holds a packet (cmd_ready low)
  // or a command waits here, and at most one beat is taken beyond that.
  logic cmd_valid_next;

  assign cmd_valid_next = raise_cmd | (cmd_valid & ~cmd_ready & ~store_header);

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_tready <= 1'b0;
    end else begin
      pkt_tready <= ctx_accept & cmd_ready & ~cmd_valid_next & (beat_count_next != 2'd2);
    end
  end

  // fault checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_in && beat_count == 2'd2 && !beat_out))
        else $error("packet input buffer overflow");
      assert (!(store_header && cmd_valid && !cmd_ready))
        else $error("packet header stored over a waiting command");
    end
  end

endmodule
