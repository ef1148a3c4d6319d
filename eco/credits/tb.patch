--- a/tb/srio_tb.sv
+++ b/tb/srio_tb.sv
@@ -782,7 +782,7 @@
     word_address = {address[7:2], 2'b00};
     value = 32'h0;
     case (word_address)
-      REG_ID: value = 32'h5352_0002;
+      REG_ID: value = 32'h5352_0003;
       REG_CONTROL, REG_DEVICE_ID, REG_TIMEOUT, REG_CLOCK_COMP: value = ring_shadow[word_address];
       REG_STATUS, REG_RX_PACKETS, REG_TX_PACKETS, REG_RX_ERRORS, REG_RX_RETRIES, REG_TX_RETRIES, REG_TX_ERRORS,
       REG_DEST_DROPS, REG_TX_DROPS: return 1'b0;
--- a/tb/srio_tb_pkg.sv
+++ b/tb/srio_tb_pkg.sv
@@ -12,6 +12,9 @@
   localparam int OUTSTANDING_LIMIT = 30;
   localparam int REPLAY_SLOTS = 30;
 
+  // fabric credits that each priority holds at most
+  localparam int CREDITS_PER_PRIORITY = 4;
+
   typedef byte unsigned byte_queue_t[$];
   typedef logic [31:0] word_queue_t[$];
 
--- a/tb/srio_tb_tests.svh
+++ b/tb/srio_tb_tests.svh
@@ -273,15 +273,21 @@
       fail("workload: more than 36 cycles per maximum packet");
     end
     short_packet_throughput();
+    credit_round_trip();
     check_registers();
   endtask
 
   // Short packets to the line, of one priority and of all four together, with the fabric offering
   // every cycle and the partner accepting at once. The source is kept supplied with packets of every
   // priority in the mix, and both rates are counted over one window of 8,000 cycles after 2,000
-  // cycles of warm-up. The rates are figures for the user, not targets.
+  // cycles of warm-up. The rates are figures for the user, not targets, but the credits of one
+  // priority must keep it at the rate of all four together. The windows may cut one packet off
+  // at either end, hence the margin of two.
   task automatic short_packet_throughput();
     int lengths[2] = '{MIN_PACKET_BYTES, 64};
+    string names[2] = '{"short8", "short64"};
+    int taken_by_mix[2][2];
+    int window;
     source_gap_percent = 0;
     partner.response_delay = 0;
     foreach (lengths[i]) begin
@@ -325,6 +331,17 @@
         what = mixed ? "priorities 0 to 3 mixed" : "priority 0";
         report_rate(lengths[i], what, taken, window_end - window_start, "taken from s_axis");
         report_rate(lengths[i], what, sent, window_end - window_start, "sent on the line");
+        taken_by_mix[i][mixed] = taken;
+        window = window_end - window_start;
+      end
+
+      // one priority against four, per 1,000 cycles
+      $display("FIGURE tx_%s_one_priority_per_kcycle %0d", names[i], (1000 * taken_by_mix[i][0] + window / 2) / window);
+      $display("FIGURE tx_%s_four_priorities_per_kcycle %0d", names[i],
+               (1000 * taken_by_mix[i][1] + window / 2) / window);
+      if (taken_by_mix[i][0] + 2 < taken_by_mix[i][1]) begin
+        fail($sformatf("throughput: %0d packets of %0d bytes and one priority taken from s_axis in %0d cycles, %0d of four priorities",
+                       taken_by_mix[i][0], lengths[i], window, taken_by_mix[i][1]));
       end
     end
   endtask
@@ -1110,11 +1127,11 @@
     wait_quiet(4000, "packet limit");
   endtask
 
-  // Credits that one priority alone is given while the other three hold two each. Every credit
+  // Credits that one priority alone is given while the other three hold all of theirs. Every credit
   // reserves one of the replay slots, each of which holds a maximum packet, so the limit is the same
   // for every length.
   function automatic int admission_limit();
-    return REPLAY_SLOTS - 3 * 2;
+    return REPLAY_SLOTS - 3 * CREDITS_PER_PRIORITY;
   endfunction
 
   // With every acknowledgement held and the other priorities idle, each priority is given credits for
@@ -1222,7 +1239,15 @@
     int requests;
     int waited;
     int responses;
-    power_up();
+
+    // grants and credits after power-up, and the last credit
+    fork
+      power_up();
+      grant_order("power-up");
+    join
+    credit_counts("after power-up");
+    last_credit_shown();
+
     limit = admission_limit();
     started = source_started[0];
     partner.retry_below_prio = 1;
@@ -1286,12 +1311,13 @@
     check_registers();
   endtask
 
-  // With the acknowledgements held, minimum packets use every slot: priority 0 its limit, then two of
-  // each higher priority, lowest first, so that every credit is used. One burst of acknowledgements
-  // then frees the slots. Credits are granted highest priority first, at most one every three lclk
-  // cycles, so the first credit of priority p shows at least 3 - p grants after that of priority 3,
-  // and the eighth credit no earlier than seven grants after the first. Each bound gives up one fclk
-  // cycle to the phase of a single credit's bit.
+  // With the acknowledgements held, minimum packets use every slot: priority 0 its limit, then four
+  // of each higher priority, lowest first, so that every credit is used. One burst of
+  // acknowledgements then frees the slots. Credits are granted highest priority first, at most one
+  // every three lclk cycles, so the first credit of priority p shows at least four grants for each
+  // priority above it after that of priority 3, and the second credit of priority 0, the 14th grant,
+  // no earlier than 13 grants after the first. Each bound gives up one fclk cycle to the phase of a
+  // single credit's bit.
   task automatic grant_pacing();
     int first[4] = '{default: -1};
     int second[4] = '{default: -1};
@@ -1303,7 +1329,7 @@
     for (int prio = 0; prio < 4; prio++) begin
       int count;
       int started;
-      count = (prio == 0) ? admission_limit() : 2;
+      count = (prio == 0) ? admission_limit() : CREDITS_PER_PRIORITY;
       started = source_started[prio];
       for (int i = 0; i < count; i++) begin
         send_fabric(make_packet(MIN_PACKET_BYTES, prio));
@@ -1349,20 +1375,327 @@
       fail("credits after a burst of acknowledgements: a lower priority shown before priority 3");
     end
     for (int p = 0; p < 3; p++) begin
-      bound = $floor((3 - p) * 3 * lclk_period / fclk_period) - 1;
+      bound = $floor((3 - p) * CREDITS_PER_PRIORITY * 3 * lclk_period / fclk_period) - 1;
       if (first[p] - first[3] < bound) begin
         fail($sformatf("credits after a burst of acknowledgements: priority %0d first shown %0d fclk cycles after priority 3, expected at least %0d",
                        p, first[p] - first[3], bound));
       end
     end
-    bound = $floor(7 * 3 * lclk_period / fclk_period) - 1;
+    bound = $floor((3 * CREDITS_PER_PRIORITY + 1) * 3 * lclk_period / fclk_period) - 1;
     if (last - first[3] < bound) begin
-      fail($sformatf("credits after a burst of acknowledgements: eight credits shown within %0d fclk cycles of the first, expected at least %0d",
-                     last - first[3], bound));
+      fail($sformatf("credits after a burst of acknowledgements: %0d credits shown within %0d fclk cycles of the first, expected at least %0d",
+                     3 * CREDITS_PER_PRIORITY + 2, last - first[3], bound));
     end
     wait_quiet(4000, "burst of acknowledgements");
   endtask
 
+  // Grants after a reset or a flush, with the fabric idle: priority 3 first, then 2, 1 and 0, each
+  // given all of its credits, one grant every three lclk cycles. The first credit of priority p is
+  // grant 4 x (3 - p) + 1 and its second the grant after it. Each gap is checked in whole fclk
+  // cycles, rounded either way, with one cycle more on each side for the crossing of the credit
+  // count, and the second credit one cycle later still for the phase of a single credit's bit.
+  // Every priority is then shown with two or more credits.
+  task automatic grant_order(string what);
+    int first[4] = '{default: -1};
+    int second[4] = '{default: -1};
+    logic [3:0] shown;
+    int zeros;
+    int waited;
+    int offered;
+    int steady;
+    real gap;
+    int low;
+    int high;
+
+    // wait for every credit low, then for the first one shown
+    zeros = 0;
+    waited = 0;
+    while (zeros < 3 && waited < 40000) begin
+      @(posedge fclk);
+      zeros = (s_axis_credit == 4'h0) ? zeros + 1 : 0;
+      waited++;
+    end
+    waited = 0;
+    while (s_axis_credit == 4'h0 && waited < 40000) begin
+      @(posedge fclk);
+      waited++;
+    end
+    if (s_axis_credit == 4'h0) begin
+      fail($sformatf("%s: no credit shown after the flush", what));
+      return;
+    end
+
+    // record the first and the second credit of each priority
+    shown = 4'h0;
+    offered = 0;
+    steady = 0;
+    for (int cycle = 0; cycle < 64; cycle++) begin
+      for (int p = 0; p < 4; p++) begin
+        if (s_axis_credit[p] && first[p] < 0) begin
+          first[p] = cycle;
+        end
+        if (s_axis_credit[p] && shown[p] && second[p] < 0) begin
+          second[p] = cycle;
+        end
+      end
+      offered += s_axis_tvalid;
+      steady = (s_axis_credit == 4'hf) ? steady + 1 : 0;
+      shown = s_axis_credit;
+      @(posedge fclk);
+    end
+    $display("%s: %s, credits first shown at fclk cycles %0d %0d %0d %0d, the second at %0d %0d %0d %0d (priority 3 to 0)",
+             test_name, what, first[3], first[2], first[1], first[0], second[3], second[2], second[1], second[0]);
+    if (offered != 0) begin
+      fail($sformatf("%s: s_axis offered a beat while the credits were granted, order not checked", what));
+      return;
+    end
+
+    // order and spacing of the grants
+    if (first[3] != 0 || first[2] == 0 || first[1] == 0 || first[0] == 0) begin
+      fail($sformatf("%s: a lower priority shown with priority 3 or before it", what));
+    end
+    for (int p = 2; p >= 0; p--) begin
+      gap = (3 - p) * CREDITS_PER_PRIORITY * 3 * lclk_period / fclk_period;
+      low = int'($floor(gap)) - 1;
+      high = int'($ceil(gap)) + 1;
+      if (first[p] < 0 || first[p] - first[3] < low || first[p] - first[3] > high) begin
+        fail($sformatf("%s: priority %0d first shown %0d fclk cycles after priority 3, expected %0d to %0d (%0d lclk cycles)",
+                       what, p, first[p] - first[3], low, high, (3 - p) * CREDITS_PER_PRIORITY * 3));
+      end
+    end
+    gap = 3 * lclk_period / fclk_period;
+    low = int'($floor(gap)) - 1;
+    high = int'($ceil(gap)) + 2;
+    for (int p = 3; p >= 0; p--) begin
+      if (second[p] < 0 || second[p] - first[p] < low || second[p] - first[p] > high) begin
+        fail($sformatf("%s: priority %0d shown with two credits %0d fclk cycles after its first, expected %0d to %0d (3 lclk cycles)",
+                       what, p, second[p] - first[p], low, high));
+      end
+    end
+    if (steady < 8) begin
+      fail($sformatf("%s: s_axis_credit not 1111 in the last eight of 64 fclk cycles after the first credit", what));
+    end
+  endtask
+
+  // A burst of packets of one priority, offered as fast as the credits allow by a fabric that has
+  // started nothing for a while, so that the priority holds all of its credits. The count is the
+  // number of packets started before s_axis_credit[prio] is low in two cycles in a row, which
+  // happens only once no credit is left. The round trip runs from the lclk edge after the first
+  // beat of the first packet to the fclk edge at which its returned credit is shown again, the
+  // first one shown after the credits ran out. The restart runs from that first beat to the first
+  // beat of the packet started on the returned credit. With align set, the burst is queued in the
+  // fclk cycle whose number modulo eight is align.
+  task automatic credit_burst(int prio, int length, int align, output int count, output real round_trip,
+                              output real restart, output int phase);
+    bit in_packet;
+    bit low_before;
+    bit exhausted;
+    int starts;
+    realtime first_beat;
+    realtime ready_edge;
+    count = -1;
+    round_trip = -1.0;
+    restart = -1.0;
+    phase = -1;
+
+    // every credit back, and the priority's bit high
+    repeat (40) @(posedge lclk);
+    for (int i = 0; i < 4; i++) begin
+      @(posedge fclk);
+      if (!s_axis_credit[prio]) begin
+        fail($sformatf("credit burst: s_axis_credit[%0d] low before the burst, s_axis_credit %b", prio,
+                       s_axis_credit));
+        return;
+      end
+    end
+    while (align >= 0 && fclk_cycle % 8 != align) begin
+      @(posedge fclk);
+    end
+    for (int i = 0; i < CREDITS_PER_PRIORITY + 2; i++) begin
+      send_fabric(make_packet(length, prio));
+    end
+
+    // starts, the credits running out, and the first credit shown again
+    in_packet = 1'b0;
+    low_before = 1'b0;
+    exhausted = 1'b0;
+    starts = 0;
+    first_beat = 0.0;
+    ready_edge = 0.0;
+    for (int i = 0; i < 200 && restart < 0.0; i++) begin
+      @(posedge fclk);
+      if (s_axis_tvalid && s_axis_tready) begin
+        if (!in_packet) begin
+          starts++;
+          if (starts == 1) begin
+            first_beat = $realtime;
+            ready_edge = lclk_edge_time + lclk_period;
+            phase = 100 * int'(($realtime - lclk_edge_time) * 10.0);
+          end
+          if (round_trip >= 0.0) begin
+            restart = ($realtime - first_beat) / lclk_period;
+          end
+        end
+        in_packet = !s_axis_tlast;
+      end
+      if (exhausted && s_axis_credit[prio]) begin
+        round_trip = ($realtime - ready_edge) / lclk_period;
+      end
+      if (!exhausted && starts > 0 && low_before && !s_axis_credit[prio]) begin
+        exhausted = 1'b1;
+        count = starts;
+      end
+      low_before = !s_axis_credit[prio];
+    end
+    if (!exhausted) begin
+      fail($sformatf("credit burst: priority %0d, %0d-byte packets, s_axis_credit never stayed low, %0d started", prio,
+                     length, starts));
+    end else if (round_trip < 0.0 || restart < 0.0) begin
+      fail($sformatf("credit burst: priority %0d, %0d-byte packets, no packet started on a credit shown again after %0d started",
+                     prio, length, count));
+    end
+    wait_quiet(2000, "credit burst");
+  endtask
+
+  // Each priority, from a fabric that has started nothing, starts exactly as many minimum packets
+  // as it holds credits before its bit stays low.
+  task automatic credit_counts(string what);
+    for (int prio = 3; prio >= 0; prio--) begin
+      int count;
+      real round_trip;
+      real restart;
+      int phase;
+      credit_burst(prio, MIN_PACKET_BYTES, -1, count, round_trip, restart, phase);
+      $display("%s: %s, priority %0d started %0d minimum packets on its credits before s_axis_credit stayed low",
+               test_name, what, prio, count);
+      if (count != CREDITS_PER_PRIORITY) begin
+        fail($sformatf("%s: priority %0d started %0d packets before its credit stayed low, expected %0d", what, prio,
+                       count, CREDITS_PER_PRIORITY));
+      end
+    end
+  endtask
+
+  // Credit round trip of 8-byte and 64-byte packets of priority 0, with the first beat at each fclk
+  // phase against lclk. The phases repeat every eight fclk cycles at most, so each length is
+  // measured from eight consecutive fclk cycles. Four credits keep one priority at a packet every
+  // four lclk cycles only if the round trip of 8-byte packets is at most 16 lclk cycles.
+  task automatic credit_round_trip();
+    int lengths[2] = '{MIN_PACKET_BYTES, 64};
+    real short_trip[int];
+    real long_trip[int];
+    real short_restart[int];
+    real long_restart[int];
+    real worst;
+    source_gap_percent = 0;
+    partner.response_delay = 0;
+    foreach (lengths[i]) begin
+      for (int k = 0; k < 8; k++) begin
+        int count;
+        real round_trip;
+        real restart;
+        int phase;
+        credit_burst(0, lengths[i], k, count, round_trip, restart, phase);
+        if (count != CREDITS_PER_PRIORITY && lengths[i] == MIN_PACKET_BYTES) begin
+          fail($sformatf("credit round trip: %0d minimum packets started before the credit stayed low, expected %0d",
+                         count, CREDITS_PER_PRIORITY));
+        end
+        if (phase < 0 || round_trip < 0.0) begin
+          continue;
+        end
+        if (i == 0 && !(short_trip.exists(phase) && short_trip[phase] >= round_trip)) begin
+          short_trip[phase] = round_trip;
+          short_restart[phase] = restart;
+        end
+        if (i == 1 && !(long_trip.exists(phase) && long_trip[phase] >= round_trip)) begin
+          long_trip[phase] = round_trip;
+          long_restart[phase] = restart;
+        end
+      end
+    end
+
+    // worst case at each phase
+    worst = -1.0;
+    foreach (short_trip[phase]) begin
+      $display("%s: credit round trip with the first beat %0d ps after an lclk edge: %0.1f lclk cycles for 8 bytes and %0.1f for 64 bytes, first beat to the next start on the credit %0.1f and %0.1f",
+               test_name, phase, short_trip[phase], long_trip.exists(phase) ? long_trip[phase] : -1.0,
+               short_restart[phase], long_restart.exists(phase) ? long_restart[phase] : -1.0);
+      worst = (short_trip[phase] > worst) ? short_trip[phase] : worst;
+    end
+    if (short_trip.num() != 4 || long_trip.num() != 4) begin
+      fail($sformatf("credit round trip: bursts met %0d and %0d of the four fclk phases", short_trip.num(),
+                     long_trip.num()));
+    end
+    if (worst > 16.0) begin
+      fail($sformatf("credit round trip of 8-byte packets %0.1f lclk cycles, expected at most 16", worst));
+    end
+    $display("FIGURE credit_round_trip_cycles %0d", int'($ceil(worst)));
+  endtask
+
+  // With the acknowledgements held and the other priorities idle, minimum packets of priority 0
+  // enter until it reaches its admission limit. While it can still be given two or more credits its
+  // bit stays high, with one it is high in every other cycle, and with none it stays low. The other
+  // priorities keep theirs throughout.
+  task automatic last_credit_shown();
+    int started;
+    int limit;
+    limit = admission_limit();
+    partner.response_delay = 100000;
+    started = source_started[0];
+    for (int i = 0; i < limit - CREDITS_PER_PRIORITY; i++) begin
+      send_fabric(make_packet(MIN_PACKET_BYTES, 0));
+    end
+    for (int left = CREDITS_PER_PRIORITY; left >= 0; left--) begin
+      string pattern;
+      int highs;
+      int changes;
+      bit previous;
+      for (int i = 0; i < 600 && source_started[0] - started < limit - left; i++) begin
+        @(posedge lclk);
+      end
+      repeat (60) @(posedge lclk);
+
+      // the bit over sixteen fclk cycles
+      pattern = "";
+      highs = 0;
+      changes = 0;
+      for (int i = 0; i < 16; i++) begin
+        @(posedge fclk);
+        if (s_axis_credit[3:1] !== 3'b111) begin
+          fail($sformatf("last credit: s_axis_credit %b, priorities 3 to 1 not all shown", s_axis_credit));
+        end
+        pattern = {pattern, s_axis_credit[0] ? "1" : "0"};
+        highs += s_axis_credit[0];
+        changes += (i > 0 && s_axis_credit[0] != previous);
+        previous = s_axis_credit[0];
+      end
+      $display("%s: priority 0 with %0d of %0d packets entered, the acknowledgements held: s_axis_credit[0] %s",
+               test_name, source_started[0] - started, limit, pattern);
+      if (source_started[0] - started != limit - left) begin
+        fail($sformatf("last credit: %0d priority-0 packets entered, expected %0d", source_started[0] - started,
+                       limit - left));
+      end
+      if (left >= 2 && highs != 16) begin
+        fail($sformatf("last credit: s_axis_credit[0] %s with room for %0d credits, expected high throughout", pattern,
+                       left));
+      end else if (left == 1 && (highs != 8 || changes != 15)) begin
+        fail($sformatf("last credit: s_axis_credit[0] %s with room for one credit, expected high in every other cycle",
+                       pattern));
+      end else if (left == 0 && highs != 0) begin
+        fail($sformatf("last credit: s_axis_credit[0] %s at the admission limit, expected low", pattern));
+      end
+      if (left > 0) begin
+        send_fabric(make_packet(MIN_PACKET_BYTES, 0));
+      end
+    end
+
+    // the acknowledgements
+    partner.response_delay = 0;
+    foreach (partner.responses[i]) begin
+      partner.responses[i].ready = partner.cycle;
+    end
+    wait_quiet(8000, "last credit");
+  endtask
+
   // LP-15: the partner retries every priority-0 request until it has accepted count priority-1
   // responses. The requests take the slots that their credits give them and no more, and each
   // response that is accepted frees its own slot, so the credit of priority 1 comes back and the next
@@ -1451,7 +1784,7 @@
     end
   endtask
 
-  // R4-2: every slot holds a packet: priority 0 its limit, then two of each higher priority, lowest
+  // R4-2: every slot holds a packet: priority 0 its limit, then four of each higher priority, lowest
   // first. The partner accepts the first packet, holds its acknowledgement, and loses the other 29
   // without a response. The acknowledgement then frees one slot, which gives priority 3 a credit, and
   // a maximum packet enters on it. A maximum priority-0 packet starts without a credit behind it and
@@ -1478,7 +1811,7 @@
     for (int prio = 0; prio < 4; prio++) begin
       int count;
       int started;
-      count = (prio == 0) ? admission_limit() : 2;
+      count = (prio == 0) ? admission_limit() : CREDITS_PER_PRIORITY;
       started = source_started[prio];
       for (int i = 0; i < count; i++) begin
         send_fabric(make_packet((i % 3 == 0) ? MAX_PACKET_BYTES : 2 * $urandom_range(136, 4), prio));
@@ -1743,8 +2076,8 @@
     sends_after_a_large_release();
 
     // LP-13: a full window across the ackID wrap (31 to 28), every packet lost, then resent from the
-    // oldest ackID. Priority 0 alone gets all slots but the six that the credits of the other
-    // priorities keep. Two packets of each higher priority then use those credits, lowest priority
+    // oldest ackID. Priority 0 alone gets all slots but the twelve that the credits of the other
+    // priorities keep. Four packets of each higher priority then use those credits, lowest priority
     // first, so that no credit can be granted again. A longer timeout lets the window fill, and STATUS
     // be read, before the oldest packet times out.
     configure(REG_TIMEOUT, 32'h0000_0010);
@@ -1761,7 +2094,7 @@
     accepted = partner.sent_accepted;
     for (int prio = 0; prio < 4; prio++) begin
       int count;
-      count = (prio == 0) ? admission_limit() : 2;
+      count = (prio == 0) ? admission_limit() : CREDITS_PER_PRIORITY;
       started = source_started[prio];
       for (int i = 0; i < count; i++) begin
         send_fabric(make_packet(MIN_PACKET_BYTES, prio));
@@ -1831,10 +2164,10 @@
     check_registers();
   endtask
 
-  // R4-7: the partner loses the acknowledgements of a group of priority-0 packets, so the oldest
-  // one times out, and it holds the link-response while four new packets enter the replay buffer
-  // and wait there. The link-response releases the group, or a cumulative packet-accepted does so
-  // two cycles before it. A send may follow a compaction in the next cycle, so the first new packet
+  // R4-7: the partner loses the acknowledgements of a group of packets, so the oldest one times
+  // out, and it holds the link-response while four new packets enter the replay buffer and wait
+  // there. The link-response releases the group, or a cumulative packet-accepted does so two cycles
+  // before it. A send may follow a compaction in the next cycle, so the first new packet
   // must start as many cycles after the link-response as when one packet was released.
   task automatic sends_after_a_large_release();
     int single;
@@ -1862,13 +2195,17 @@
     configure(REG_TIMEOUT, 32'h0000_0002);
   endtask
 
-  // one release of count packets, and the cycles from the link-response to the first waiting packet
+  // One release of count packets, and the cycles from the link-response to the first waiting packet.
+  // The group is of priority 0 up to its admission limit, and of priority 1 beyond it. Those enter
+  // on the credits of priority 1 once priority 0 has reached its limit, since before that each of
+  // them would take a slot from priority 0.
   task automatic release_then_send(int count, bit cumulative, output int latency);
     int sent;
     int starts;
     int first;
     int responses;
     int waited;
+    int started;
     latency = -1;
     sent = partner.got_packets;
     starts = partner.packet_start_cycles.size();
@@ -1876,9 +2213,16 @@
     responses = partner.link_response_sent_cycles.size();
     partner.response_delay = 100000;
     partner.drop_ack_next = cumulative ? count - 1 : count;
-    for (int i = 0; i < count; i++) begin
+    started = source_started[0];
+    for (int i = 0; i < count && i < admission_limit(); i++) begin
       send_fabric(make_packet(MIN_PACKET_BYTES, 0));
     end
+    for (int i = 0; i < 400 && source_started[0] - started < count && source_started[0] - started < admission_limit(); i++) begin
+      @(posedge lclk);
+    end
+    for (int i = admission_limit(); i < count; i++) begin
+      send_fabric(make_packet(MIN_PACKET_BYTES, 1));
+    end
     wait_link_requests(first + 1, 4 * 64 * timeout_setting);
     if (partner.link_request_cycles.size() != first + 1 || partner.got_packets - sent != count) begin
       fail($sformatf("R4-7: %0d packets sent and %0d link-requests before the release, expected %0d and 1",
@@ -2205,6 +2549,14 @@
     $display("%s: %0d fabric packets cut by the flushes", test_name, source_cut_count);
     check_registers();
 
+    // grants after an lclk reset with the fabric idle
+    fork
+      lclk_reset(40, 1'b0, "lclk reset with the fabric idle");
+      grant_order("lclk reset with the fabric idle");
+    join
+    credit_counts("after the lclk reset");
+    check_registers();
+
     // the PCS loses the lanes in mid-traffic without a reset, twice
     queue_traffic(30, device_id_setting);
     wait_busy("link down");
@@ -2361,6 +2713,13 @@
       fclk_reset(1 + i % 2, 1'b0, $sformatf("fclk reset %0d among minimum packets", i), 1'b0);
     end
     wait_quiet(30000, "traffic after the fclk resets among minimum packets");
+
+    // grants after an fclk reset with the fabric idle
+    fork
+      fclk_reset(12, 1'b0, "fclk reset with the fabric idle", 1'b0);
+      grant_order("fclk reset with the fabric idle");
+    join
+    credit_counts("after the fclk reset");
     $display("%s: %0d fabric packets cut, %0d m_axis packets cut and offered again", test_name, source_cut_count,
              sink_cut_count);
     check_registers();
