diff -ruN a/tb/srio_scoreboard_pkg.sv b/tb/srio_scoreboard_pkg.sv
--- a/tb/srio_scoreboard_pkg.sv
+++ b/tb/srio_scoreboard_pkg.sv
@@ -15,7 +15,7 @@
     int checked_encodings = 0;
     int line_cycles[$];
     tb_packet recent[$];
-    tb_packet duplicable[$];
+    int duplicates_allowed = 0;
 
     function void add(tb_packet packet);
       packet.order = order_next++;
@@ -55,16 +55,6 @@
       end
     endfunction
 
-    // After the link comes back, every packet still in the replay buffer is sent again, so packets the
-    // partner accepted shortly before the link went down may arrive twice.
-    function void allow_duplicates(int since_cycle);
-      foreach (recent[i]) begin
-        if (recent[i].accept_cycle >= since_cycle) begin
-          duplicable.push_back(recent[i]);
-        end
-      end
-    endfunction
-
     function int find(byte_queue_t fabric, int prio);
       foreach (expected[prio][i]) begin
         if (same_bytes(expected[prio][i].data, fabric)) begin
@@ -99,11 +89,21 @@
         lost_count++;
       end
       position = find(fabric, prio);
+
+      // A packet that the partner accepted before reaches its fabric twice. That is allowed only
+      // where a test expects it, after a reset of the partner.
       if (position < 0) begin
-        foreach (duplicable[i]) begin
-          if (same_bytes(duplicable[i].data, fabric)) begin
+        foreach (recent[i]) begin
+          if (same_bytes(recent[i].data, fabric)) begin
             duplicate_count++;
-            duplicable.delete(i);
+            recent[i].accepted_times++;
+            recent[i].accepted_ackid = ackid;
+            if (duplicates_allowed > 0) begin
+              duplicates_allowed--;
+            end else begin
+              fail($sformatf("transmit: packet %0d reached the partner's fabric twice, the second time with ackID %0d",
+                             recent[i].id, ackid));
+            end
             return;
           end
         end
@@ -150,11 +150,13 @@
         end
       end
       packet.accept_cycle = cycle;
+      packet.accepted_times++;
+      packet.accepted_ackid = ackid;
       line_cycles.push_back(cycle);
       expected[prio].delete(position);
       accepted_count++;
       recent.push_back(packet);
-      if (recent.size() > 64) begin
+      if (recent.size() > 256) begin
         void'(recent.pop_front());
       end
     endfunction
diff -ruN a/tb/srio_tb.sv b/tb/srio_tb.sv
--- a/tb/srio_tb.sv
+++ b/tb/srio_tb.sv
@@ -165,6 +165,12 @@
   int lrst_edges = 0;
   int status_probe_edge = 0;
 
+  // A test can have the partner start a held packet at a chosen lclk edge, and the bench notes the
+  // edge at which the block samples each end delimiter at pcs_rx.
+  int partner_release_cycle = -1;
+  int rx_end_cycle = -1;
+  int rx_end_slot = -1;
+
   // time of the latest lclk edge, for the phase of fclk against it
   realtime lclk_edge_time = 0.0;
 
@@ -186,6 +192,15 @@
       partner.restart_status_count(7);
       status_probe_edge = 0;
     end
+    for (int s = 0; s < 2; s++) begin
+      if (pcs_rx_kind[2 * s +: 2] == KIND_CONTROL && pcs_rx_data[32 * s + 16 +: 3] == STYPE1_END_OF_PACKET) begin
+        rx_end_cycle = lclk_cycle;
+        rx_end_slot = s;
+      end
+    end
+    if (partner != null && lclk_cycle == partner_release_cycle) begin
+      partner.hold_packets = 1'b0;
+    end
     if (partner != null) begin
       partner.step(pcs_tx_data, pcs_tx_kind, data, kind);
       pcs_rx_data <= data;
@@ -818,6 +833,10 @@
   int ring_first_edge = 5;
   int ring_probe_tag = -1;
 
+  // lclk cycle in which the master presented the access with a marked tag
+  int ring_mark_tag = -1;
+  int ring_mark_cycle = -1;
+
   function automatic void ring_defaults();
     ring_shadow[REG_CONTROL] = 32'h0000_0001;
     ring_shadow[REG_DEVICE_ID] = 32'h0000_0000;
@@ -846,7 +865,7 @@
     word_address = {address[7:2], 2'b00};
     value = 32'h0;
     case (word_address)
-      REG_ID: value = 32'h5352_0004;
+      REG_ID: value = 32'h5352_0005;
       REG_CONTROL, REG_DEVICE_ID, REG_TIMEOUT, REG_CLOCK_COMP: value = ring_shadow[word_address];
       REG_STATUS, REG_RX_PACKETS, REG_TX_PACKETS, REG_RX_ERRORS, REG_RX_RETRIES, REG_TX_RETRIES, REG_TX_ERRORS,
       REG_DEST_DROPS, REG_TX_DROPS: return 1'b0;
@@ -933,6 +952,9 @@
       // next access, presented at the next edge
       if (ring_requests.size() > 0 && ring_reset_edges >= ring_first_edge - 1) begin
         access = ring_requests.pop_front();
+        if (access.valid && access.tag == ring_mark_tag) begin
+          ring_mark_cycle = lclk_cycle;
+        end
       end else begin
         access = '{default: 0};
       end
diff -ruN a/tb/srio_tb_pkg.sv b/tb/srio_tb_pkg.sv
--- a/tb/srio_tb_pkg.sv
+++ b/tb/srio_tb_pkg.sv
@@ -7,6 +7,16 @@
   // link-request command that the block ignores
   localparam logic [2:0] CMD_RESET_DEVICE = 3'b011;
 
+  // Packet-not-accepted causes, typed here and not taken from srio_pkg, so that a wrong code in the
+  // design's package shows as a failure. Bad control-symbol CRC and bad packet CRC are those of the
+  // RapidIO serial testbench with parallel symbols, test case TC3, steps 12 and 13. That testbench
+  // has no case for the others, which are RapidIO's codes as the interface page gives them.
+  localparam logic [4:0] NOT_ACCEPTED_UNEXPECTED_ACKID = 5'b00001;
+  localparam logic [4:0] NOT_ACCEPTED_BAD_CONTROL_CRC = 5'b00010;
+  localparam logic [4:0] NOT_ACCEPTED_BAD_PACKET_CRC = 5'b00100;
+  localparam logic [4:0] NOT_ACCEPTED_INVALID_CHARACTER = 5'b00101;
+  localparam logic [4:0] NOT_ACCEPTED_GENERAL = 5'b11111;
+
   // Outstanding packets (WINDOW_DEPTH) and replay slots of the specification, kept apart from the
   // RTL's parameter so that a change there shows as a failure here.
   localparam int OUTSTANDING_LIMIT = 30;
@@ -129,7 +139,7 @@
     line = words_to_bytes(words);
     ackid = 0;
     if (line.size() == 0) begin
-      return CAUSE_GENERAL;
+      return NOT_ACCEPTED_GENERAL;
     end
     ackid = line[0][7:3];
     ending = line.size();
@@ -137,7 +147,7 @@
       ending -= 2;
     end
     if (line_crc(line, ending) != 0) begin
-      return CAUSE_BAD_PACKET_CRC;
+      return NOT_ACCEPTED_BAD_PACKET_CRC;
     end
     for (int i = 0; i < ending - 2; i++) begin
       fabric.push_back(line[i]);
@@ -145,17 +155,17 @@
     if (fabric.size() >= INTERMEDIATE_CRC_AFTER + 4) begin
       if (line_crc(fabric, INTERMEDIATE_CRC_AFTER + 2) != 0) begin
         fabric = {};
-        return CAUSE_BAD_PACKET_CRC;
+        return NOT_ACCEPTED_BAD_PACKET_CRC;
       end
       fabric.delete(INTERMEDIATE_CRC_AFTER);
       fabric.delete(INTERMEDIATE_CRC_AFTER);
     end else if (fabric.size() > INTERMEDIATE_CRC_AFTER) begin
       fabric = {};
-      return CAUSE_GENERAL;
+      return NOT_ACCEPTED_GENERAL;
     end
     if (fabric.size() < MIN_PACKET_BYTES || fabric.size() > MAX_PACKET_BYTES || fabric.size() % 2 != 0) begin
       fabric = {};
-      return CAUSE_GENERAL;
+      return NOT_ACCEPTED_GENERAL;
     end
     fabric[0] = fabric[0] & 8'h03;
     return 5'd0;
@@ -231,6 +241,8 @@
     bit may_duplicate = 0;
     bit delivered = 0;
     bit seen = 0;
+    int accepted_times = 0;
+    int accepted_ackid = -1;
 
     function new(int id = 0);
       this.id = id;
@@ -357,7 +369,7 @@
     // receive-side faults
     int retry_next = 0;
     int not_accept_next = 0;
-    logic [4:0] not_accept_cause = CAUSE_BAD_PACKET_CRC;
+    logic [4:0] not_accept_cause = NOT_ACCEPTED_BAD_PACKET_CRC;
     int drop_ack_next = 0;
     int drop_packet_next = 0;
     int drop_packet_skip = 0;
@@ -418,6 +430,9 @@
     int status_spacing_late = 0;
     int status_spacings_checked = 0;
 
+    // statuses received from the peer up to its link-request of an initialization
+    int statuses_at_request = -1;
+
     bit restart_expected = 0;
     int restart_deadline = 0;
     bit request_expected = 0;
@@ -618,7 +633,7 @@
       entry.param0 = in_expected;
       entry.param1 = BUF_STATUS_DEFAULT;
       entry.bad_crc = 1'b1;
-      expect_cause = CAUSE_BAD_CONTROL_CRC;
+      expect_cause = NOT_ACCEPTED_BAD_CONTROL_CRC;
       inject(entry);
     endfunction
 
@@ -626,7 +641,7 @@
       response_t entry;
       entry = '{default: 0};
       entry.error_symbol = 1'b1;
-      expect_cause = CAUSE_INVALID_CHARACTER;
+      expect_cause = NOT_ACCEPTED_INVALID_CHARACTER;
       inject(entry);
     endfunction
 
@@ -775,10 +790,10 @@
       end
       case (kind)
         KIND_IDLE: ;
-        KIND_ERROR: symbol_error(CAUSE_INVALID_CHARACTER);
+        KIND_ERROR: symbol_error(NOT_ACCEPTED_INVALID_CHARACTER);
         KIND_CONTROL: begin
           if (!control_crc_ok(symbol)) begin
-            symbol_error(CAUSE_BAD_CONTROL_CRC);
+            symbol_error(NOT_ACCEPTED_BAD_CONTROL_CRC);
           end else begin
             control_received(symbol);
           end
@@ -915,7 +930,7 @@
           if (in_state == IN_RETRY_STOPPED) begin
             in_state = IN_NORMAL;
           end else if (in_state == IN_NORMAL && ackid_known && initialized) begin
-            respond(STYPE0_PACKET_NOT_ACCEPTED, 5'd0, CAUSE_UNEXPECTED_CONTROL);
+            respond(STYPE0_PACKET_NOT_ACCEPTED, 5'd0, NOT_ACCEPTED_GENERAL);
             in_state = IN_ERROR_STOPPED;
           end
         end
@@ -987,6 +1002,9 @@
       got_link_requests++;
       status_burst = -1;
       link_request_cycles.push_back(cycle - 1);
+      if (!peer_synced) begin
+        statuses_at_request = peer_status_count;
+      end
       if (check_mode) begin
         if (!peer_synced) begin
           if (peer_status_count < 15) begin
@@ -1057,7 +1075,7 @@
         error($sformatf("peer sent ackID %0d, expected %0d", ackid, in_expected));
       end
       if (ackid != in_expected) begin
-        respond(STYPE0_PACKET_NOT_ACCEPTED, 5'd0, CAUSE_UNEXPECTED_ACKID);
+        respond(STYPE0_PACKET_NOT_ACCEPTED, 5'd0, NOT_ACCEPTED_UNEXPECTED_ACKID);
         in_state = IN_ERROR_STOPPED;
       end else if (cause != 0) begin
         respond(STYPE0_PACKET_NOT_ACCEPTED, 5'd0, cause);
@@ -1088,7 +1106,7 @@
           if (retry_twice) begin
             respond(STYPE0_PACKET_RETRY, ackid, BUF_STATUS_DEFAULT);
           end else begin
-            respond(STYPE0_PACKET_NOT_ACCEPTED, 5'd0, CAUSE_GENERAL);
+            respond(STYPE0_PACKET_NOT_ACCEPTED, 5'd0, NOT_ACCEPTED_GENERAL);
             in_state = IN_ERROR_STOPPED;
           end
           retry_twice = 1'b0;
@@ -1148,11 +1166,11 @@
 
     function int expected_cause(tb_packet packet);
       case (packet.applied_fault)
-        FAULT_PACKET_CRC, FAULT_INTERMEDIATE_CRC: return CAUSE_BAD_PACKET_CRC;
-        FAULT_CONTROL_CRC: return CAUSE_BAD_CONTROL_CRC;
-        FAULT_ERROR_SYMBOL: return CAUSE_INVALID_CHARACTER;
-        FAULT_ACKID: return CAUSE_UNEXPECTED_ACKID;
-        default: return packet.expect_general ? int'(CAUSE_GENERAL) : -1;
+        FAULT_PACKET_CRC, FAULT_INTERMEDIATE_CRC: return NOT_ACCEPTED_BAD_PACKET_CRC;
+        FAULT_CONTROL_CRC: return NOT_ACCEPTED_BAD_CONTROL_CRC;
+        FAULT_ERROR_SYMBOL: return NOT_ACCEPTED_INVALID_CHARACTER;
+        FAULT_ACKID: return NOT_ACCEPTED_UNEXPECTED_ACKID;
+        default: return packet.expect_general ? int'(NOT_ACCEPTED_GENERAL) : -1;
       endcase
     endfunction
 
@@ -1193,7 +1211,7 @@
             return;
           end
           if (check_mode) begin
-            if (early_discard_allowed && param1 == CAUSE_UNEXPECTED_ACKID) begin
+            if (early_discard_allowed && param1 == NOT_ACCEPTED_UNEXPECTED_ACKID) begin
               early_discard_allowed = 1'b0;
               $display("%s cycle %0d: packet-not-accepted for an ackID after packets sent before the peer had initialized",
                        name, cycle);
diff -ruN a/tb/srio_tb_tests.svh b/tb/srio_tb_tests.svh
--- a/tb/srio_tb_tests.svh
+++ b/tb/srio_tb_tests.svh
@@ -123,6 +123,17 @@
     $display("%s: reference vectors checked", test_name);
   endtask
 
+  // cause of packet-not-accepted for each event of the response vectors
+  function automatic logic [4:0] vector_cause(int event_code);
+    case (event_code)
+      2: return NOT_ACCEPTED_BAD_PACKET_CRC;
+      3: return NOT_ACCEPTED_UNEXPECTED_ACKID;
+      4, 11: return NOT_ACCEPTED_INVALID_CHARACTER;
+      7: return NOT_ACCEPTED_BAD_CONTROL_CRC;
+      default: return NOT_ACCEPTED_GENERAL;
+    endcase
+  endfunction
+
   // the partner's receiver against the reference model's outcomes
   task automatic check_response_vectors();
     srio_partner probe;
@@ -153,6 +164,11 @@
       expected_response[0] = vector_words[at + 3];
       expected_response[1] = vector_words[at + 4];
       expected_response[2] = vector_words[at + 5];
+
+      // The reference model codes the causes of release 1.2, so the bench's own causes replace them.
+      if (expected_response[0] == 32'(STYPE0_PACKET_NOT_ACCEPTED)) begin
+        expected_response[2] = 32'(vector_cause(event_code));
+      end
       if (probe.in_expected != 5'(vector_words[at + 1]) || probe.in_state != vector_words[at + 2]) begin
         failures++;
       end
@@ -670,6 +686,8 @@
     power_up(12, 9);
     configure(REG_DEVICE_ID, 32'h5a5a_edad);
 
+    // R7-2: each refused packet's cause is checked against the bench's own codes, a bad CRC-16 giving
+    // 00100 as in the RapidIO serial testbench with parallel symbols, test case TC3, step 13
     packet = make_packet(64, 0);
     packet.fault = FAULT_PACKET_CRC;
     faulty_link_packet(packet, 3, "bad CRC-16");
@@ -691,7 +709,7 @@
     packet.fault = FAULT_ACKID;
     faulty_link_packet(packet, 2, "wrong ackID");
 
-    // outside packets
+    // outside packets, a bad CRC-5 giving 00010 as in test case TC3, step 12
     partner.inject_bad_control();
     wait_quiet(2000, "bad CRC-5 outside a packet");
     if (partner.expect_cause >= 0) begin
@@ -787,10 +805,10 @@
     partner.inject_delimiter(STYPE1_LINK_REQUEST, srio_tb_pkg::CMD_RESET_DEVICE);
     repeat (200) @(posedge lclk);
 
-    // restart-from-retry without a retry is not accepted, and a second one right behind it finds the
-    // input error-stopped and is discarded
+    // restart-from-retry without a retry is not accepted, with the general error as its cause, and a
+    // second one right behind it finds the input error-stopped and is discarded
     earlier = partner.got_not_accepted;
-    partner.expect_cause = CAUSE_UNEXPECTED_CONTROL;
+    partner.expect_cause = NOT_ACCEPTED_GENERAL;
     partner.inject_delimiter(STYPE1_RESTART_FROM_RETRY, 3'd0);
     partner.inject_delimiter(STYPE1_RESTART_FROM_RETRY, 3'd0);
     for (int i = 0; i < 200 && partner.got_not_accepted == earlier; i++) begin
@@ -1569,9 +1587,13 @@
   // beat of the first packet to the fclk edge at which its returned credit is shown again, the
   // first one shown after the credits ran out. The restart runs from that first beat to the first
   // beat of the packet started on the returned credit. With align set, the burst is queued in the
-  // fclk cycle whose number modulo eight is align.
+  // fclk cycle whose number modulo eight is align. The fabric source offers the burst without
+  // random gaps, so that the burst ends within one credit round trip: with gaps, a fifth packet
+  // can start on a credit already returned, which the interface page allows. The test's gap
+  // setting is restored afterwards.
   task automatic credit_burst(int prio, int length, int align, output int count, output real round_trip,
                               output real restart, output int phase);
+    int saved_gap_percent;
     bit in_packet;
     bit low_before;
     bit exhausted;
@@ -1593,6 +1615,8 @@
         return;
       end
     end
+    saved_gap_percent = source_gap_percent;
+    source_gap_percent = 0;
     while (align >= 0 && fclk_cycle % 8 != align) begin
       @(posedge fclk);
     end
@@ -1639,6 +1663,7 @@
       fail($sformatf("credit burst: priority %0d, %0d-byte packets, no packet started on a credit shown again after %0d started",
                      prio, length, count));
     end
+    source_gap_percent = saved_gap_percent;
     wait_quiet(2000, "credit burst");
   endtask
 
@@ -2040,9 +2065,8 @@
     send_fabric(make_packet(40, 1));
     wait_link_requests(first + 2, 5 * timeout_cycles);
     wait_quiet(5 * timeout_cycles, "link-response lost");
-    expected_timeouts++;
+    expected_timeouts += 2;
     slack_tx_packets++;
-    slack_tx_errors++;
     if (partner.link_request_cycles.size() != first + 2) begin
       fail($sformatf("link-response lost: %0d link-requests", partner.link_request_cycles.size() - first));
     end else begin
@@ -2055,6 +2079,8 @@
       end
     end
 
+    link_request_timeouts_counted(timeout_cycles);
+
     // a lost acknowledgement inside a stream is covered by the next one
     for (int i = 0; i < 6; i++) begin
       send_fabric(make_packet(64, 2));
@@ -2082,7 +2108,7 @@
     partner.response_delay = 60;
     partner.inject_control(STYPE0_PACKET_ACCEPTED, partner.in_expected + 5'd5, BUF_STATUS_DEFAULT);
     wait_link_requests(first + 1, 200);
-    partner.inject_control_now(STYPE0_PACKET_NOT_ACCEPTED, 5'd0, CAUSE_GENERAL);
+    partner.inject_control_now(STYPE0_PACKET_NOT_ACCEPTED, 5'd0, NOT_ACCEPTED_GENERAL);
     partner.inject_control_now(STYPE0_PACKET_ACCEPTED, partner.in_expected + 5'd6, BUF_STATUS_DEFAULT);
     partner.sent_not_accepted++;
     repeat (200) @(posedge lclk);
@@ -2252,6 +2278,40 @@
     check_registers();
   endtask
 
+  // R7-5: the acknowledgement of a packet is lost and the partner ignores two link-requests. TX_ERRORS
+  // counts the packet timeout and both link-requests sent again for want of a link-response
+  // (interface page, register table).
+  task automatic link_request_timeouts_counted(int timeout_cycles);
+    string what;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    int first;
+    what = "R7-5 two link-responses lost";
+    wait_quiet(1000, what);
+    repeat (20) @(posedge rclk);
+    ring_read(REG_TX_ERRORS, count_before);
+    partner.drop_ack_next = 1;
+    partner.ignore_link_requests = 2;
+    first = partner.link_request_cycles.size();
+    send_fabric(make_packet(40, 2));
+    wait_link_requests(first + 3, 7 * timeout_cycles);
+    wait_quiet(7 * timeout_cycles, what);
+    repeat (20) @(posedge rclk);
+    ring_read(REG_TX_ERRORS, count_after);
+    $display("%s: %s, %0d link-requests, TX_ERRORS up by %0d", test_name, what,
+             partner.link_request_cycles.size() - first, 16'(count_after[15:0] - count_before[15:0]));
+    if (partner.link_request_cycles.size() != first + 3) begin
+      fail($sformatf("%s: %0d link-requests, expected 3", what, partner.link_request_cycles.size() - first));
+    end
+    if (16'(count_after[15:0] - count_before[15:0]) != 16'd3) begin
+      fail($sformatf("%s: TX_ERRORS up by %0d for a packet timeout and two link-request timeouts, expected 3", what,
+                     16'(count_after[15:0] - count_before[15:0])));
+    end
+    partner.requests_allowed = 0;
+    expected_timeouts += 3;
+    slack_tx_packets++;
+  endtask
+
   // R4-7: the partner loses the acknowledgements of a group of packets, so the oldest one times
   // out, and it holds the link-response while four new packets enter the replay buffer and wait
   // there. The link-response releases the group, or a cumulative packet-accepted does so two cycles
@@ -2862,30 +2922,86 @@
     credits_low_through_flush();
     check_registers();
 
-    // the PCS loses the lanes in mid-traffic without a reset, twice
+    // the PCS loses the lanes in mid-traffic without a reset, twice, then in the sequence of R7-1
     queue_traffic(30, device_id_setting);
     wait_busy("link down");
     link_drop(1'b0, "link down in mid-traffic");
     queue_traffic(10, device_id_setting);
     wait_quiet(30000, "traffic after the link came back");
     partner.early_discard_allowed = 1'b0;
+    tally_link_drop("link down in mid-traffic");
     check_registers();
     queue_traffic(30, device_id_setting);
     wait_busy("link down with acknowledgements held");
     link_drop(1'b1, "link down with acknowledgements held");
     wait_quiet(30000, "traffic after the link came back with acknowledgements held");
     partner.early_discard_allowed = 1'b0;
-    $display("%s: %0d packets sent twice after the link came back, as allowed", test_name,
-             transmit_board.duplicate_count);
+    tally_link_drop("link down with acknowledgements held");
+    check_registers();
+    link_drop_lost_acknowledgements();
     check_registers();
+    link_drop_during_initialization();
+    check_registers();
+    $display("FIGURE link_drop_delivered_twice %0d", drop_delivered_twice);
+    $display("FIGURE link_drop_lost %0d", drop_lost);
+
+    // a partner that was reset while the lanes were down
+    link_drop_partner_reset();
+    check_registers();
+
+    // a partner that stays quiet after pcs_link_up rises
+    quiet_partner_initialization();
+    check_registers();
+  endtask
+
+  // Packets of the fabric that a link drop can touch: those that the partner has not accepted yet and
+  // the last ones that it accepted, whose acknowledgements may still be on the line. Each must reach
+  // the partner's fabric exactly once.
+  tb_packet drop_watch[int];
+  int drop_duplicates_before = 0;
+  int drop_delivered_twice = 0;
+  int drop_lost = 0;
+
+  function automatic void watch_link_drop();
+    drop_watch.delete();
+    for (int p = 0; p < 4; p++) begin
+      foreach (transmit_board.expected[p][i]) begin
+        drop_watch[transmit_board.expected[p][i].id] = transmit_board.expected[p][i];
+      end
+    end
+    foreach (transmit_board.recent[i]) begin
+      drop_watch[transmit_board.recent[i].id] = transmit_board.recent[i];
+    end
+    drop_duplicates_before = transmit_board.duplicate_count;
+  endfunction
+
+  // count the watched packets delivered twice or never, once the traffic has finished
+  task automatic tally_link_drop(string what);
+    int twice;
+    int lost;
+    twice = transmit_board.duplicate_count - drop_duplicates_before;
+    lost = 0;
+    foreach (drop_watch[id]) begin
+      if (drop_watch[id].accepted_times == 0 && !drop_watch[id].may_lose) begin
+        lost++;
+      end
+    end
+    $display("%s: %s, %0d packets watched, %0d delivered twice and %0d lost at the partner's fabric", test_name,
+             what, drop_watch.num(), twice, lost);
+    if (lost > 0) begin
+      fail($sformatf("%s: %0d packets never reached the partner's fabric", what, lost));
+    end
+    drop_delivered_twice += twice;
+    drop_lost += lost;
+    drop_watch.delete();
   endtask
 
-  // pcs_link_up falls without a reset and rises again: the link initializes again, a link-request
-  // gives the next ackID, and every packet in the replay buffer is sent again from it
+  // pcs_link_up falls for 100 cycles without a reset and rises again. The partner keeps its link layer,
+  // so at the next initialization its link-response names the first packet that it has not accepted.
+  // The packets before it are released and counted in TX_PACKETS, and those from it on are sent again
+  // from that ackID, so each reaches the partner's fabric once (interface page, Link initialization).
   task automatic link_drop(bit hold_acknowledgements, string what);
     logic [31:0] value;
-    int since;
-    int duplicable;
     int requests;
     $display("%s: %s at cycle %0d", test_name, what, lclk_cycle);
     if (hold_acknowledgements) begin
@@ -2894,14 +3010,11 @@
       partner.response_delay = 0;
     end
 
-    // The link goes down after the partner's step at this edge, so a packet it accepts there is
-    // counted among those that may arrive twice.
+    // The link goes down after the partner's step at this edge, so a packet it accepts there has its
+    // acknowledgement lost or held.
     @(posedge lclk);
     #0.13;
-    since = lclk_cycle - 120;
-    duplicable = transmit_board.duplicable.size();
-    transmit_board.allow_duplicates(since);
-    deficit_tx_packets += transmit_board.duplicable.size() - duplicable;
+    watch_link_drop();
     pcs_link_up = 1'b0;
     partner.link_down(hold_acknowledgements);
     partner.response_check = 1'b0;
@@ -2929,6 +3042,322 @@
     partner.response_check = 1'b1;
   endtask
 
+  // minimum packets one at a time until the next outbound ackID is first, then TX_PACKETS
+  task automatic outbound_ackid_to(logic [4:0] first, string what, output logic [31:0] tx_packets);
+    wait_quiet(4000, what);
+    while (partner.in_expected != first) begin
+      send_fabric(make_packet(MIN_PACKET_BYTES, 1));
+      wait_quiet(1000, $sformatf("%s, outbound ackID to %0d", what, first));
+    end
+    repeat (20) @(posedge rclk);
+    ring_read(REG_TX_PACKETS, tx_packets);
+  endtask
+
+  // Send three fabric packets of priority 1 in a row, 8, 8 and 272 bytes long, starting at the next
+  // outbound ackID first. The partner accepts the first two and holds their acknowledgements, and
+  // pcs_link_up falls while the third is on the line.
+  task automatic three_packets_then_link_down(logic [4:0] first, string what, output tb_packet packets[3]);
+    int waited;
+    partner.response_delay = 100000;
+    foreach (packets[i]) begin
+      packets[i] = make_packet((i < 2) ? MIN_PACKET_BYTES : MAX_PACKET_BYTES, 1);
+      send_fabric(packets[i]);
+    end
+    waited = 0;
+    while (!(partner.in_expected == 5'(first + 2) && partner.in_active && partner.in_words.size() >= 40) &&
+           waited < 3000) begin
+      @(posedge lclk);
+      waited++;
+    end
+    if (waited >= 3000) begin
+      fail($sformatf("%s: the partner never accepted two packets with the third on the line", what));
+    end
+    @(posedge lclk);
+    #0.13;
+    pcs_link_up = 1'b0;
+    partner.link_down(1'b0);
+    partner.response_delay = 0;
+    partner.response_check = 1'b0;
+    $display("%s: %s, pcs_link_up fell at cycle %0d with packet-accepted for ackIDs %0d and %0d not yet sent and ackID %0d on the line",
+             test_name, what, lclk_cycle, first, 5'(first + 1), 5'(first + 2));
+  endtask
+
+  // STATUS while the link is down: the window and both ackIDs are kept. A read that ends before 16
+  // rclk cycles have passed since the fall may return a copy from before it, which is checked only for
+  // the window, since that was full before the fall.
+  task automatic check_status_while_down(bit settled, int down_cycle, int outstanding, logic [4:0] next_outbound,
+                                         string what, output logic [31:0] value);
+    if (settled) begin
+      repeat (17) @(posedge rclk);
+    end else begin
+      while (lclk_cycle < down_cycle + 80) begin
+        @(posedge lclk);
+      end
+    end
+    ring_read(REG_STATUS, value);
+    $display("%s: %s, STATUS %h while the link is down", test_name, what, value);
+    if ((settled && (value[0] !== 1'b0 || value[5:4] !== 2'd3)) || value[29:24] !== 6'(outstanding) ||
+        value[20:16] !== next_outbound) begin
+      fail($sformatf("%s: STATUS %h while the link is down, expected %0d outstanding and next outbound ackID %0d",
+                     what, value, outstanding, next_outbound));
+    end
+  endtask
+
+  // bring the link up after 100 cycles down, and wait until the partner has synchronized
+  task automatic link_up_again(int down_cycle, string what);
+    int requests;
+    requests = partner.got_link_requests;
+    while (lclk_cycle < down_cycle + 100) begin
+      @(posedge lclk);
+    end
+    #0.13;
+    pcs_link_up = 1'b1;
+    partner.bring_up();
+    wait_until_synced(6000, what);
+    if (partner.got_link_requests != requests + 1) begin
+      fail($sformatf("%s: %0d link-requests after the link came back", what, partner.got_link_requests - requests));
+    end
+    partner.response_check = 1'b1;
+  endtask
+
+  // R7-1, the case that the model of the link protocol found, step by step:
+  //   1. packets 5, 6 and 7 are sent and outstanding;
+  //   2. the partner accepts 5 and 6, and their packet-accepted symbols are lost when pcs_link_up falls
+  //      for 100 cycles with 7 on the line;
+  //   3. the partner is not reset and still expects 7;
+  //   4. at the next initialization its link-response names 7, which lies in the window 5 to 8, so 5
+  //      and 6 are released and counted in TX_PACKETS, and 7 alone is sent again with ackID 7.
+  task automatic link_drop_lost_acknowledgements();
+    string what;
+    tb_packet packets[3];
+    logic [31:0] value;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    int down_cycle;
+    int sent;
+    what = "R7-1 link down with packet-accepted 5 and 6 lost";
+    outbound_ackid_to(5'd5, what, count_before);
+
+    // steps 1 and 2
+    three_packets_then_link_down(5'd5, what, packets);
+    watch_link_drop();
+    down_cycle = lclk_cycle;
+    sent = partner.got_packets;
+
+    // step 3
+    check_status_while_down(1'b0, down_cycle, 3, 5'd8, what, value);
+    if (partner.in_expected != 5'd7) begin
+      fail($sformatf("%s: the partner expects ackID %0d, not 7", what, partner.in_expected));
+    end
+
+    // step 4
+    link_up_again(down_cycle, what);
+    wait_quiet(4000, what);
+    tally_link_drop(what);
+    repeat (20) @(posedge rclk);
+    ring_read(REG_TX_PACKETS, count_after);
+    $display("%s: %0d packets sent after the link came back, ackIDs %0d %0d %0d at the partner's fabric, TX_PACKETS up by %0d",
+             test_name, partner.got_packets - sent, packets[0].accepted_ackid, packets[1].accepted_ackid,
+             packets[2].accepted_ackid, count_after[15:0] - count_before[15:0]);
+    foreach (packets[i]) begin
+      if (packets[i].accepted_times != 1 || packets[i].accepted_ackid != 5 + i) begin
+        fail($sformatf("%s: packet with ackID %0d reached the partner's fabric %0d times, last with ackID %0d",
+                       what, 5 + i, packets[i].accepted_times, packets[i].accepted_ackid));
+      end
+    end
+    if (partner.got_packets - sent != 1) begin
+      fail($sformatf("%s: %0d packets sent after the link came back, expected packet 7 alone", what,
+                     partner.got_packets - sent));
+    end
+    if (16'(count_after[15:0] - count_before[15:0]) != 16'd3) begin
+      fail($sformatf("%s: TX_PACKETS up by %0d, expected 3", what, 16'(count_after[15:0] - count_before[15:0])));
+    end
+  endtask
+
+  // Test case LP-18 of the link-protocol page: pcs_link_up falls again after the block's link-request
+  // of initialization has reached the partner and before the partner's link-response is on the line.
+  // The partner is not reset; its link-response is lost with the lanes. At the next initialization the
+  // block sends a second link-request, the first link-response is never sent, the two packets that the
+  // partner accepted before the first drop are released, and the third is sent again, so each packet
+  // reaches the partner's fabric once and TX_PACKETS rises by three.
+  task automatic link_drop_during_initialization();
+    string what;
+    tb_packet packets[3];
+    logic [31:0] value;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [4:0] first;
+    int down_cycle;
+    int requests;
+    int responses_on_line;
+    int waited;
+    what = "LP-18 link down again before the link-response of initialization";
+    first = partner.in_expected + 5'd3;
+    outbound_ackid_to(first, what, count_before);
+    three_packets_then_link_down(first, what, packets);
+    watch_link_drop();
+    down_cycle = lclk_cycle;
+    check_status_while_down(1'b1, down_cycle, 3, first + 5'd3, what, value);
+
+    // the link comes back, and the partner holds its link-response to the block's link-request
+    requests = partner.got_link_requests;
+    responses_on_line = partner.link_response_sent_cycles.size();
+    while (lclk_cycle < down_cycle + 100) begin
+      @(posedge lclk);
+    end
+    #0.13;
+    partner.response_delay = 100000;
+    pcs_link_up = 1'b1;
+    partner.bring_up();
+    waited = 0;
+    while (partner.got_link_requests == requests && waited < 6000) begin
+      @(posedge lclk);
+      waited++;
+    end
+    if (waited >= 6000) begin
+      fail($sformatf("%s: no link-request within 6000 cycles of the link coming back", what));
+    end
+
+    // the lanes are lost again with the link-response held
+    @(posedge lclk);
+    #0.13;
+    pcs_link_up = 1'b0;
+    partner.link_down(1'b0);
+    partner.response_delay = 0;
+    partner.response_check = 1'b0;
+    down_cycle = lclk_cycle;
+    $display("%s: %s, link-request received at cycle %0d, pcs_link_up fell again at cycle %0d", test_name, what,
+             partner.link_request_cycles[partner.link_request_cycles.size() - 1], down_cycle);
+
+    // the second initialization
+    link_up_again(down_cycle, what);
+    wait_quiet(4000, what);
+    tally_link_drop(what);
+    repeat (20) @(posedge rclk);
+    ring_read(REG_TX_PACKETS, count_after);
+    $display("%s: %s, %0d link-requests and %0d link-responses on the line since the first drop, ackIDs %0d %0d %0d at the partner's fabric, TX_PACKETS up by %0d",
+             test_name, what, partner.got_link_requests - requests,
+             partner.link_response_sent_cycles.size() - responses_on_line, packets[0].accepted_ackid,
+             packets[1].accepted_ackid, packets[2].accepted_ackid, 16'(count_after[15:0] - count_before[15:0]));
+    if (partner.got_link_requests - requests != 2) begin
+      fail($sformatf("%s: %0d link-requests over the two initializations, expected 2", what,
+                     partner.got_link_requests - requests));
+    end
+    if (partner.link_response_sent_cycles.size() - responses_on_line != 1) begin
+      fail($sformatf("%s: %0d link-responses on the line over the two initializations, expected 1", what,
+                     partner.link_response_sent_cycles.size() - responses_on_line));
+    end
+    foreach (packets[i]) begin
+      if (packets[i].accepted_times != 1 || packets[i].accepted_ackid != 5'(first + i)) begin
+        fail($sformatf("%s: packet with ackID %0d reached the partner's fabric %0d times, last with ackID %0d",
+                       what, 5'(first + i), packets[i].accepted_times, packets[i].accepted_ackid));
+      end
+    end
+    if (16'(count_after[15:0] - count_before[15:0]) != 16'd3) begin
+      fail($sformatf("%s: TX_PACKETS up by %0d, expected 3", what, 16'(count_after[15:0] - count_before[15:0])));
+    end
+  endtask
+
+  // The partner is reset while the lanes are down. Its software reads STATUS and sets the partner's
+  // inbound ackID to the block's oldest outstanding one, next outbound less outstanding modulo 32. The
+  // link-response then names the oldest packet, none is released, and every outstanding packet is sent
+  // again, so the two that the partner had delivered reach its fabric twice (interface page, Link
+  // initialization).
+  task automatic link_drop_partner_reset();
+    string what;
+    tb_packet packets[3];
+    logic [31:0] value;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [4:0] oldest;
+    logic [4:0] first;
+    int down_cycle;
+    int sent;
+    what = "R7-1 link down with the partner reset";
+    first = partner.in_expected + 5'd3;
+    outbound_ackid_to(first, what, count_before);
+    three_packets_then_link_down(first, what, packets);
+    down_cycle = lclk_cycle;
+    sent = partner.got_packets;
+    check_status_while_down(1'b1, down_cycle, 3, first + 5'd3, what, value);
+
+    // the partner's link layer starts over with the ackIDs that its software reads from STATUS
+    oldest = value[20:16] - value[28:24];
+    partner.in_expected = oldest;
+    partner.next_ackid = value[12:8];
+    partner.window = {};
+    partner.pending = {};
+    transmit_board.duplicates_allowed = 2;
+    deficit_tx_packets += 2;
+    $display("%s: partner's inbound ackID set to %0d", test_name, oldest);
+
+    link_up_again(down_cycle, what);
+    wait_quiet(4000, what);
+    repeat (20) @(posedge rclk);
+    ring_read(REG_TX_PACKETS, count_after);
+    $display("%s: %0d packets sent after the link came back, ackIDs %0d %0d %0d, TX_PACKETS up by %0d", test_name,
+             partner.got_packets - sent, packets[0].accepted_ackid, packets[1].accepted_ackid,
+             packets[2].accepted_ackid, count_after[15:0] - count_before[15:0]);
+    if (transmit_board.duplicates_allowed != 0) begin
+      fail($sformatf("%s: %0d of the two packets delivered before the reset were not sent again", what,
+                     transmit_board.duplicates_allowed));
+      transmit_board.duplicates_allowed = 0;
+    end
+    foreach (packets[i]) begin
+      if (packets[i].accepted_times != ((i < 2) ? 2 : 1) || packets[i].accepted_ackid != 32'(5'(oldest + i))) begin
+        fail($sformatf("%s: packet %0d reached the partner's fabric %0d times, last with ackID %0d, expected %0d times and ackID %0d",
+                       what, i, packets[i].accepted_times, packets[i].accepted_ackid, (i < 2) ? 2 : 1,
+                       5'(oldest + i)));
+      end
+    end
+    if (partner.got_packets - sent != 3) begin
+      fail($sformatf("%s: %0d packets sent after the link came back, expected 3", what, partner.got_packets - sent));
+    end
+    if (16'(count_after[15:0] - count_before[15:0]) != 16'd3) begin
+      fail($sformatf("%s: TX_PACKETS up by %0d, expected 3", what, 16'(count_after[15:0] - count_before[15:0])));
+    end
+  endtask
+
+  // R7-3: the partner stays quiet for 300 cycles after pcs_link_up rises, more than the 240 in which
+  // the block sends 15 status symbols, and then sends a status every 16 cycles. The block counts the
+  // statuses that it sends only after the partner's first error-free one, so it must have sent 15
+  // since then before its link-request (RapidIO serial testbench with parallel symbols, test case
+  // TC2, step 3). Those that the partner receives in the round trip after its first were sent before
+  // it arrived, so the count can exceed the block's own by one.
+  task automatic quiet_partner_initialization();
+    string what;
+    int requests;
+    int quiet_from;
+    what = "R7-3 partner quiet for 300 cycles";
+    wait_quiet(4000, what);
+    @(posedge lclk);
+    #0.13;
+    pcs_link_up = 1'b0;
+    partner.link_down(1'b0);
+    partner.response_check = 1'b0;
+    requests = partner.got_link_requests;
+    repeat (100) @(posedge lclk);
+    #0.13;
+    pcs_link_up = 1'b1;
+    repeat (300) @(posedge lclk);
+    partner.bring_up();
+    quiet_from = lclk_cycle;
+    partner.statuses_at_request = -1;
+    while (partner.got_link_requests == requests && lclk_cycle < quiet_from + 1000) begin
+      @(posedge lclk);
+    end
+    $display("%s: link-request %0d cycles after the partner's first status, %0d statuses of the block received since then",
+             test_name, lclk_cycle - quiet_from, partner.statuses_at_request);
+    if (partner.got_link_requests == requests) begin
+      fail($sformatf("%s: no link-request within 1000 cycles of the partner's first status", what));
+    end else if (partner.statuses_at_request < 15) begin
+      fail($sformatf("%s: the block initialized after %0d status symbols since the partner's first error-free status, expected at least 15",
+                     what, partner.statuses_at_request));
+    end
+    wait_until_synced(6000, what);
+    partner.response_check = 1'b1;
+  endtask
+
   // an fclk reset, after which a fresh packet waits for the first credit and the sink takes the first
   // m_axis beat at once
   task automatic fclk_reset(int low_cycles, bit stop_lclk, string what, bit fresh = 1'b1, bit at_once = 1'b0);
@@ -3767,6 +4196,9 @@
     partner.timeout_cycles = 4096;
     partner.expect_timeouts = 1'b0;
 
+    // SET_INBOUND_ACKID in the cycle of an end-of-packet
+    set_ackid_at_packet_end();
+
     // the clock-compensation interval clamped at 64 cycles, under traffic
     configure(REG_CLOCK_COMP, 32'h0000_0000);
     saturated_gaps(20, "clock compensation every 64 cycles");
@@ -3789,6 +4221,159 @@
     check_registers(1'b0);
   endtask
 
+  // R7-4: SET_INBOUND_ACKID taking effect in the cycle in which a packet's end-of-packet arrives, in
+  // either slot, discards the packet without response and without a count; a packet that ends in the
+  // cycle before is accepted (interface page, requests that meet in one cycle).
+  //
+  // The command reaches lclk through a handshake from rclk, so the cycle in which it takes effect is
+  // set by the phase of rclk against lclk at the ring access. The bench presents the write at an rclk
+  // edge of one phase and places the end-of-packet at pcs_rx a number of lclk cycles after that edge.
+  // The ports do not show the cycle of the effect, so the offset at which the two meet was measured
+  // once with the command and the end delimiter watched inside the block, in a copy of the bench that
+  // is not kept, since the bench must not reach inside the design. At this phase the command reaches
+  // the receive checks 17 cycles after the rclk edge, and an end delimiter 3 cycles after the block
+  // samples it at pcs_rx.
+  localparam int SET_ACKID_END_OFFSET = 14;
+  localparam int SET_ACKID_PHASE_PS = 300;
+
+  task automatic set_ackid_at_packet_end();
+    int lead[2];
+    bit discarded;
+    for (int slot = 0; slot < 2; slot++) begin
+      set_ackid_trial(-1, slot, 0, lead[slot], discarded);
+    end
+    $display("%s: R7-4, end-of-packet at pcs_rx %0d and %0d cycles after the partner starts, slots 0 and 1", test_name,
+             lead[0], lead[1]);
+    for (int slot = 0; slot < 2; slot++) begin
+      for (int offset = SET_ACKID_END_OFFSET - 2; offset <= SET_ACKID_END_OFFSET + 2; offset++) begin
+        int measured;
+        string outcome;
+        set_ackid_trial(offset, slot, lead[slot], measured, discarded);
+        outcome = discarded ? "discarded" : "accepted";
+        $display("%s: R7-4, end-of-packet in slot %0d %0d cycles after the command's rclk edge: %s", test_name, slot,
+                 measured, outcome);
+        if (measured != offset) begin
+          fail($sformatf("R7-4: end-of-packet placed %0d cycles after the command's rclk edge, wanted %0d", measured,
+                         offset));
+        end else if (offset < SET_ACKID_END_OFFSET && discarded) begin
+          fail($sformatf("R7-4: packet ending in slot %0d in the cycle before SET_INBOUND_ACKID took effect was discarded",
+                         slot));
+        end else if (offset == SET_ACKID_END_OFFSET && !discarded) begin
+          fail($sformatf("R7-4: packet ending in slot %0d in the cycle in which SET_INBOUND_ACKID took effect was accepted",
+                         slot));
+        end else if (offset > SET_ACKID_END_OFFSET && !discarded) begin
+          fail($sformatf("R7-4: packet ending in slot %0d after SET_INBOUND_ACKID took effect was accepted", slot));
+        end
+      end
+    end
+  endtask
+
+  // One packet of 64 bytes from the partner, started in a slot and held until a chosen cycle. With an
+  // offset, SET_INBOUND_ACKID with the ackID after the packet's own is written, and the end-of-packet
+  // reaches pcs_rx that many lclk cycles after the rclk edge at which the write is presented. Without
+  // one, the cycles from the partner's start to the end-of-packet are measured. Either way the
+  // block expects the ackID after the packet's own afterwards, and the partner continues from it.
+  task automatic set_ackid_trial(int offset, int start_slot, int lead, output int measured, output bit discarded);
+    tb_packet packet;
+    ring_access_t access;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [31:0] status;
+    logic [4:0] next;
+    int refused;
+    int waited;
+    measured = -1;
+    discarded = 1'b0;
+    wait_quiet(2000, "R7-4 before a trial");
+    repeat (20) @(posedge rclk);
+    ring_read(REG_RX_PACKETS, count_before);
+    next = partner.next_ackid + 5'd1;
+    refused = partner.got_not_accepted + partner.got_retries;
+    packet = make_packet(64, 1);
+    partner.hold_packets = 1'b1;
+    partner.start_slot = start_slot;
+    send_link(packet);
+    rx_end_cycle = -1;
+
+    // the write at the rclk edge after one of the chosen phase
+    if (offset >= 0) begin
+      waited = 0;
+      @(posedge rclk);
+      while (int'(1000.0 * ($realtime - lclk_edge_time)) != SET_ACKID_PHASE_PS && waited < 8) begin
+        @(posedge rclk);
+        waited++;
+      end
+      if (waited >= 8) begin
+        fail("R7-4: no rclk edge of the chosen phase");
+      end
+      #1.0;
+      access = '{valid: 1'b1, write: 1'b1, ack: 1'b0, address: {RING_NODE_ID, REG_COMMAND},
+                 data: {19'h0, next, 8'h01}, tag: ring_tag_next++};
+      ring_mark_tag = access.tag;
+      ring_mark_cycle = -1;
+      ring_requests.push_back(access);
+      while (ring_mark_cycle < 0) begin
+        @(posedge lclk);
+      end
+      partner_release_cycle = ring_mark_cycle + offset - lead;
+      if (partner_release_cycle <= lclk_cycle) begin
+        fail($sformatf("R7-4: end-of-packet %0d cycles after the command cannot be placed", offset));
+      end
+    end else begin
+      partner_release_cycle = lclk_cycle + 10;
+    end
+
+    // the end-of-packet, then the response or none
+    waited = 0;
+    while (rx_end_cycle < 0 && waited < 400) begin
+      @(posedge lclk);
+      waited++;
+    end
+    if (rx_end_cycle < 0) begin
+      fail("R7-4: the partner's packet never ended");
+    end
+    if (rx_end_slot != start_slot) begin
+      fail($sformatf("R7-4: end-of-packet in slot %0d, wanted %0d", rx_end_slot, start_slot));
+    end
+    measured = rx_end_cycle - ((offset >= 0) ? ring_mark_cycle : partner_release_cycle);
+    repeat (300) @(posedge lclk);
+    partner.hold_packets = 1'b0;
+    partner.start_slot = -1;
+    partner_release_cycle = -1;
+    ring_mark_tag = -1;
+    if (offset >= 0 && ring_results.exists(access.tag)) begin
+      ring_results.delete(access.tag);
+    end else if (offset >= 0) begin
+      fail("R7-4: the command write never completed");
+    end
+    if (partner.got_not_accepted + partner.got_retries != refused) begin
+      fail("R7-4: the packet was refused");
+    end
+
+    // A packet left without response is abandoned by the partner, whose next ackID already follows it.
+    discarded = partner.window.size() > 0 && partner.window[0] == packet;
+    if (discarded) begin
+      void'(partner.window.pop_front());
+      packet.may_lose = 1'b1;
+    end
+    repeat (100) @(posedge lclk);
+    if (discarded && packet.delivered) begin
+      fail("R7-4: a packet left without response reached m_axis");
+    end
+    repeat (20) @(posedge rclk);
+    ring_read(REG_RX_PACKETS, count_after);
+    ring_read(REG_STATUS, status);
+    if (discarded && count_after[15:0] != count_before[15:0]) begin
+      fail($sformatf("R7-4: RX_PACKETS up by %0d for a packet left without response",
+                     16'(count_after[15:0] - count_before[15:0])));
+    end else if (!discarded && 16'(count_after[15:0] - count_before[15:0]) != 16'd1) begin
+      fail($sformatf("R7-4: RX_PACKETS up by %0d for an accepted packet", 16'(count_after[15:0] - count_before[15:0])));
+    end
+    if (offset >= 0 && status[12:8] !== next) begin
+      fail($sformatf("R7-4: inbound expected ackID %0d after SET_INBOUND_ACKID with %0d", status[12:8], next));
+    end
+  endtask
+
   // Maximum packets from the fabric keep the transmitter nearly busy. The clock-compensation gaps keep
   // one phase, so a run of nine or more idle cycles at pcs_tx must cover every multiple of the
   // interval from the first gap on. The transmitter may add idle runs of its own between them.
