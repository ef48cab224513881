diff -ru a/rtl/rake_combiner.sv b/rtl/rake_combiner.sv
--- a/rtl/rake_combiner.sv
+++ b/rtl/rake_combiner.sv
@@ -31,7 +31,8 @@
   output logic                         sym_tlast,
   input  logic                         sym_tready,
 
-  output logic [15:0]                  drop_count
+  output logic [15:0]                  drop_count,
+  output logic                         drop_pulse
 );
 
   localparam int LEVELS = $clog2(LANES);
@@ -232,6 +233,16 @@
     end
   end
 
+  // The interval counter sits in the report sender, so the drop is registered
+  // on its way there and counts one cycle later.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      drop_pulse <= 1'b0;
+    end else begin
+      drop_pulse <= drop_event;
+    end
+  end
+
   // pass context
 
   logic       pass_active;
diff -ru a/rtl/rake_packet_rx.sv b/rtl/rake_packet_rx.sv
--- a/rtl/rake_packet_rx.sv
+++ b/rtl/rake_packet_rx.sv
@@ -30,7 +30,8 @@
   output logic [3:0]  err_type,
   output logic [7:0]  err_user,
   output logic [7:0]  err_block,
-  output logic        status_req
+  output logic        status_req,
+  output logic        status_interval
 );
 
   localparam int USERS = 32 * LANES;
@@ -95,7 +96,7 @@
   assign beat_finger = head_data[51:49];
   assign beat_block = head_data[48:41];
 
-  assign type_bad = (beat_type > PKT_STATUS);
+  assign type_bad = (beat_type > PKT_INTERVAL);
   assign type_addressed = (beat_type == PKT_USER) | (beat_type == PKT_FINGER) | (beat_type == PKT_QUERY);
   assign type_two_beats = (beat_type == PKT_USER) | (beat_type == PKT_FINGER);
   assign user_bad = (int'(beat_user) >= USERS);
@@ -144,6 +145,7 @@
   // the same slot boundary follow each other closely.
   logic event_valid;
   logic event_status;
+  logic event_interval;
   logic head_event;
   logic cmd_slot_free;
   logic event_slot_free;
@@ -157,16 +159,18 @@
   logic       head_valid;
   logic       raise_error;
   logic       raise_status;
+  logic       type_status;
   logic       raise_cmd;
   logic       store_header;
   logic [3:0] reason;
 
   assign head_valid = (beat_count != 2'd0);
+  assign type_status = (beat_type == PKT_STATUS) | (beat_type == PKT_INTERVAL);
 
   // beats that raise a report
   always_comb begin
     case (state)
-      RX_HEADER: head_event = (header_reason != 4'd0) | (beat_type == PKT_STATUS);
+      RX_HEADER: head_event = (header_reason != 4'd0) | type_status;
       RX_DATA: head_event = (data_reason != 4'd0);
       default: head_event = 1'b0;
     endcase
@@ -186,7 +190,7 @@
         RX_HEADER: begin
           if (header_reason != 4'd0) begin
             raise_error = 1'b1;
-          end else if (beat_type == PKT_STATUS) begin
+          end else if (type_status) begin
             raise_status = 1'b1;
           end else if (beat_type == PKT_QUERY) begin
             raise_cmd = 1'b1;
@@ -281,10 +285,18 @@
     end
   end
 
+  // kind of the last status event
+  always_ff @(posedge clk) begin
+    if (raise_status) begin
+      event_interval <= (beat_type == PKT_INTERVAL);
+    end
+  end
+
   // The status request is held like an error and taken on err_ready, so the
   // report sender can order it behind a late or answer event of the same cycle.
   assign err_valid = event_valid & ~event_status;
   assign status_req = event_valid & event_status;
+  assign status_interval = event_interval;
 
   // registered ready
   // The port is closed while the context unit holds a packet (cmd_ready low)
diff -ru a/rtl/rake_pkg.sv b/rtl/rake_pkg.sv
--- a/rtl/rake_pkg.sv
+++ b/rtl/rake_pkg.sv
@@ -28,6 +28,7 @@
   localparam logic [3:0] PKT_FINGER = 4'd2;
   localparam logic [3:0] PKT_QUERY = 4'd3;
   localparam logic [3:0] PKT_STATUS = 4'd4;
+  localparam logic [3:0] PKT_INTERVAL = 4'd5;
 
   // error report reasons
   localparam logic [3:0] ERR_TYPE = 4'd1;
diff -ru a/rtl/rake_report_tx.sv b/rtl/rake_report_tx.sv
--- a/rtl/rake_report_tx.sv
+++ b/rtl/rake_report_tx.sv
@@ -13,6 +13,7 @@
   input  logic [7:0]  err_user,
   input  logic [7:0]  err_block,
   input  logic        status_req,
+  input  logic        status_interval,
 
   // context unit
   input  logic        late_valid,
@@ -32,6 +33,8 @@
   // counters kept elsewhere
   input  logic [7:0]  overrun_count,
   input  logic [15:0] drop_count,
+  input  logic        overrun_pulse,
+  input  logic        drop_pulse,
 
   // searcher reports
   output logic [31:0] rpt_tdata,
@@ -92,6 +95,48 @@
     end
   end
 
+  // interval counters
+  // Each restarts in the cycle in which an interval report takes its value. An
+  // overrun or drop pulse of that cycle counts in the next interval; an error or
+  // late report is never taken in that cycle.
+  logic        take_interval;
+  logic [15:0] interval_dropped;
+  logic [15:0] interval_refused;
+  logic [7:0]  interval_overruns;
+  logic [7:0]  interval_late;
+
+  assign take_interval = take_status & status_interval;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      interval_dropped <= '0;
+      interval_refused <= '0;
+      interval_overruns <= '0;
+      interval_late <= '0;
+    end else begin
+      if (take_interval) begin
+        interval_dropped <= 16'(drop_pulse);
+      end else if (drop_pulse && interval_dropped != 16'hffff) begin
+        interval_dropped <= interval_dropped + 16'd1;
+      end
+      if (take_interval) begin
+        interval_overruns <= 8'(overrun_pulse);
+      end else if (overrun_pulse && interval_overruns != 8'hff) begin
+        interval_overruns <= interval_overruns + 8'd1;
+      end
+      if (take_interval) begin
+        interval_refused <= '0;
+      end else if ((take_error || take_late) && interval_refused != 16'hffff) begin
+        interval_refused <= interval_refused + 16'd1;
+      end
+      if (take_interval) begin
+        interval_late <= '0;
+      end else if (take_late && interval_late != 8'hff) begin
+        interval_late <= interval_late + 8'd1;
+      end
+    end
+  end
+
   // format the report
   logic [1:0]  new_beats;
   logic [31:0] new_first;
@@ -110,6 +155,10 @@
       new_beats = 2'd2;
       new_first = {4'h1, ans_user, ans_finger, ans_block, 9'h0};
       new_rest = ans_word;
+    end else if (status_req && status_interval) begin
+      new_beats = 2'd1;
+      new_first = {4'h5, 12'h0, interval_dropped};
+      new_rest = {32'h0, interval_refused, interval_overruns, interval_late};
     end else if (status_req) begin
       new_beats = 2'd1;
       new_first = {4'h3, 12'h0, drop_count};
@@ -178,6 +227,8 @@
     if (!rst) begin
       assert (!(err_valid && status_req))
         else $error("error and status request together");
+      assert (!(take_interval && (take_error || take_late)))
+        else $error("interval report taken with an error or late report");
     end
   end
 
diff -ru a/rtl/rake_scheduler.sv b/rtl/rake_scheduler.sv
--- a/rtl/rake_scheduler.sv
+++ b/rtl/rake_scheduler.sv
@@ -48,7 +48,8 @@
   output logic [LANES-1:0]       pass_first,
   output logic [LANES-1:0]       pass_last,
 
-  output logic [7:0]             overrun_count
+  output logic [7:0]             overrun_count,
+  output logic                   overrun_pulse
 );
 
   localparam int PASSES_PER_USER = FINGERS / LANES;
@@ -85,6 +86,16 @@
     end
   end
 
+  // The interval counter sits in the report sender, so the overrun is
+  // registered on its way there and counts one cycle later.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      overrun_pulse <= 1'b0;
+    end else begin
+      overrun_pulse <= round_request & ctx_ready & (passes_active | round_running);
+    end
+  end
+
   // launch a pass when the timer expires
   assign launch = passes_active & (timer == '0) & ~sample_rst;
 
diff -ru a/rtl/rake_slice.sv b/rtl/rake_slice.sv
--- a/rtl/rake_slice.sv
+++ b/rtl/rake_slice.sv
@@ -146,6 +146,7 @@
   logic [62:0]            cur_user_word;
   logic                   cur_last;
   logic [7:0]             overrun_count;
+  logic                   overrun_pulse;
 
   rake_scheduler #(.LANES(LANES)) u_sched (
     .clk               (core_clk),
@@ -186,7 +187,8 @@
     .pass_cell_block   (pass_cell_block),
     .pass_first        (pass_first),
     .pass_last         (pass_last),
-    .overrun_count     (overrun_count)
+    .overrun_count     (overrun_count),
+    .overrun_pulse     (overrun_pulse)
   );
 
   // long-code generator
@@ -425,6 +427,7 @@
   // combiner and symbol stream
   logic        comb_sym_tvalid;
   logic [15:0] drop_count;
+  logic        drop_pulse;
 
   rake_combiner #(.LANES(LANES)) u_comb (
     .clk            (core_clk),
@@ -449,7 +452,8 @@
     .sym_tvalid     (comb_sym_tvalid),
     .sym_tlast      (sym_tlast),
     .sym_tready     (sym_tready),
-    .drop_count     (drop_count)
+    .drop_count     (drop_count),
+    .drop_pulse     (drop_pulse)
   );
 
   assign sym_tvalid = comb_sym_tvalid & core_rst_sync_n;
@@ -463,6 +467,7 @@
   logic [7:0] err_user;
   logic [7:0] err_block;
   logic       status_req;
+  logic       status_interval;
 
   rake_packet_rx #(.LANES(LANES)) u_pkt_rx (
     .clk        (core_clk),
@@ -485,7 +490,8 @@
     .err_type   (err_type),
     .err_user   (err_user),
     .err_block  (err_block),
-    .status_req (status_req)
+    .status_req (status_req),
+    .status_interval (status_interval)
   );
 
   assign pkt_tready = rx_ready & core_rst_sync_n;
@@ -516,8 +522,11 @@
     .note_valid    (smp_note_valid),
     .note_ready    (smp_note_ready),
     .status_req    (status_req),
+    .status_interval (status_interval),
     .overrun_count (overrun_count),
     .drop_count    (drop_count),
+    .overrun_pulse (overrun_pulse),
+    .drop_pulse    (drop_pulse),
     .rpt_tdata     (rpt_tdata),
     .rpt_tvalid    (tx_rpt_tvalid),
     .rpt_tlast     (rpt_tlast),
