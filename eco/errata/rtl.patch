--- a/rtl/srio_link_ctrl.sv
+++ b/rtl/srio_link_ctrl.sv
@@ -109,7 +109,8 @@
     end
   end
 
-  // count status symbols for link initialization
+  // Count status symbols for link initialization. A status sent counts only while an
+  // error-free status has been received since the last error.
   logic [1:0] status_arrivals;
   logic [3:0] status_seen_sum;
 
@@ -133,7 +134,7 @@
       status_seen_count_q <= '0;
       initialized_q <= 1'b0;
     end else begin
-      if (status_sent && status_sent_count_q != 4'd15) begin
+      if (status_sent && status_seen_count_q != 3'd0 && status_sent_count_q != 4'd15) begin
         status_sent_count_q <= status_sent_count_q + 4'd1;
       end
       if (rx_sym_error) begin
@@ -365,11 +366,19 @@
     end
   end
 
-  // register window events, cut and special symbol requests
+  // Register window events, cut and special symbol requests. The window takes an
+  // initialization's link-response as a recovery's, releasing the packets before its
+  // ackID when that lies in the window.
   logic request_expired;
+  logic request_timeout;
 
   assign request_expired = request_sent_q && request_timer_q == 22'd1;
 
+  // A link-request sent again for want of a link-response counts as an error. While one
+  // is outstanding the output is in first-request or error-stopped, where nothing starts a
+  // recovery, so only a link drop or a link-response in the same cycle stops the resend.
+  assign request_timeout = request_expired & link_up & ~take_response & ~take_initial;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       state_q <= STATE_DOWN;
@@ -391,13 +400,13 @@
       state_q <= state_d;
       event_ack_q <= take_ack;
       event_retry_q <= take_retry;
-      event_response_q <= take_response;
+      event_response_q <= take_response | take_initial;
       event_initial_q <= take_initial;
       event_ackid_q <= head_ackid;
       cut_q <= start_retry || start_recovery || (!link_up && state_q != STATE_DOWN);
       send_enable_q <= state_d == STATE_NORMAL && !start_retry && !start_recovery;
       retry_count_q <= count_retry;
-      error_count_q <= count_error;
+      error_count_q <= count_error | request_timeout;
 
       if (cmd_link_request) begin
         command_pending_q <= 1'b1;
--- a/rtl/srio_pkg.sv
+++ b/rtl/srio_pkg.sv
@@ -35,7 +35,8 @@
   // port status in link-response
   parameter logic [4:0] PORT_STATUS_OK = 5'b10000;
 
-  // packet-not-accepted causes
+  // packet-not-accepted causes as the receive side codes them; the transmit side sends
+  // RapidIO's codes (srio_tx_merge)
   parameter logic [4:0] CAUSE_UNEXPECTED_ACKID = 5'b00001;
   parameter logic [4:0] CAUSE_UNEXPECTED_CONTROL = 5'b00010;
   parameter logic [4:0] CAUSE_BAD_PACKET_CRC = 5'b00100;
--- a/rtl/srio_ring_node.sv
+++ b/rtl/srio_ring_node.sv
@@ -40,7 +40,7 @@
   input  logic [15:0] tx_drops
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5352_0004;
+  localparam logic [31:0] BLOCK_ID = 32'h5352_0005;
 
   localparam logic [5:0] WORD_ID = 6'h00;
   localparam logic [5:0] WORD_CONTROL = 6'h01;
--- a/rtl/srio_rx_packet.sv
+++ b/rtl/srio_rx_packet.sv
@@ -168,7 +168,7 @@
     state = input_state_q;
     expected = expected_ackid_q;
     in_packet = in_packet_q;
-    discard = discard_q;
+    discard = discard_q | cmd_set_inbound_ackid;
     writing = writing_q;
     count = count_q;
     ackid_ok = ackid_ok_q;
@@ -307,7 +307,9 @@
       end
     end
 
-    // a new inbound ackID discards the packet in progress
+    // A new inbound ackID discards the packet in progress, one that ends in this cycle
+    // (above; outside a packet the flag is unused until a start sets it) and one that
+    // starts in it
     if (cmd_set_inbound_ackid) begin
       discard = discard | in_packet;
     end
--- a/rtl/srio_tx_merge.sv
+++ b/rtl/srio_tx_merge.sv
@@ -81,9 +81,21 @@
   logic [12:0] ack_head;
   logic        ack_take;
 
+  // RapidIO's packet-not-accepted cause from the receive side's code: 00101 gives 00010
+  // (bad control CRC), 00110 gives 00101 (invalid character), 00010 gives 11111 (general
+  // error), and 00001, 00100, 11111 and the link-response's 10000 pass unchanged.
+  // Other codes never arrive.
+  logic [4:0] ack_req_cause;
+
+  assign ack_req_cause = {ack_req_param1[4] | (ack_req_param1[1] & ~ack_req_param1[2]),
+                         ack_req_param1[3] | (ack_req_param1[1] & ~ack_req_param1[2]),
+                         ack_req_param1[1] | (ack_req_param1[2] & ~ack_req_param1[0]),
+                         (ack_req_param1[2] & ack_req_param1[0]) | (ack_req_param1[1] & ~ack_req_param1[2]),
+                         ack_req_param1[1] | ~(ack_req_param1[2] | ack_req_param1[4])};
+
   assign ack_pending = ack_count_q != 4'd0 || ack_req_valid;
   assign ack_head = (ack_count_q != 4'd0) ? ack_q[ack_read_q]
-                                          : {ack_req_stype0, ack_req_param0, ack_req_param1};
+                                          : {ack_req_stype0, ack_req_param0, ack_req_cause};
 
   always_ff @(posedge clk) begin
     if (rst || !link_up) begin
@@ -100,7 +112,7 @@
       ack_count_q <= ack_count_q + {3'b000, ack_req_valid} - {3'b000, ack_take};
     end
     if (ack_req_valid) begin
-      ack_q[ack_write_q] <= {ack_req_stype0, ack_req_param0, ack_req_param1};
+      ack_q[ack_write_q] <= {ack_req_stype0, ack_req_param0, ack_req_cause};
     end
   end
 
