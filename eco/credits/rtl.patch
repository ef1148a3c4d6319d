--- a/rtl/srio_ring_node.sv
+++ b/rtl/srio_ring_node.sv
@@ -40,7 +40,7 @@
   input  logic [15:0] tx_drops
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5352_0002;
+  localparam logic [31:0] BLOCK_ID = 32'h5352_0003;
 
   localparam logic [5:0] WORD_ID = 6'h00;
   localparam logic [5:0] WORD_CONTROL = 6'h01;
--- a/rtl/srio_tx_assembler.sv
+++ b/rtl/srio_tx_assembler.sv
@@ -41,7 +41,7 @@
   localparam int STAGE_DEPTH = 4;
   localparam int SLOTS = WINDOW_DEPTH;
   localparam int SLOT_WORDS = MAX_PACKET_BYTES / 8;
-  localparam logic [1:0] CREDITS = 2'd2;
+  localparam logic [2:0] CREDITS = 3'd4;
 
   logic         in_packet_q;
   logic         dropping_q;
@@ -59,10 +59,10 @@
   logic [4:0]   next_slot_q;
   logic [9:0]   next_start_q;
 
-  logic [1:0]   credit_q [4];
+  logic [2:0]   credit_q [4];
   logic [2:0]   credit_count_q [4];
   logic [2:0]   credit_gray_q [4];
-  logic [3:0]   reserved_total_q;
+  logic [4:0]   reserved_total_q;
   logic [3:0]   grant_room_q;
   logic [1:0]   grant_wait_q;
   logic         credit_wanted_q;
@@ -228,7 +228,7 @@
 
   // Grant fabric credits
   //
-  // A credit reserves a slot for one packet of its priority, up to two per
+  // A credit reserves a slot for one packet of its priority, up to four per
   // priority. It is granted, highest priority first, when the free slots left
   // unreserved after it still hold one for each higher priority that has no
   // credit. A credit returns when its packet is complete or dropped, and the
@@ -248,7 +248,7 @@
   always_comb begin
     empty_above[3] = 2'd0;
     for (int p = 2; p >= 0; p--) begin
-      empty_above[p] = empty_above[p+1] + 2'(credit_q[p+1] == 2'd0);
+      empty_above[p] = empty_above[p+1] + 2'(credit_q[p+1] == 3'd0);
     end
   end
 
@@ -264,9 +264,9 @@
   end
 
   logic [5:0]  slots_open;
-  logic [3:0]  reserved_total;
+  logic [4:0]  reserved_total;
 
-  assign slots_open = {1'b0, free_count_q} - {2'd0, reserved_total_q};
+  assign slots_open = {1'b0, free_count_q} - {1'b0, reserved_total_q};
 
   always_comb begin
     reserved_total = '0;
@@ -293,10 +293,10 @@
           credit_gray_q[p] <= (credit_count_q[p] + 3'd1) ^ ((credit_count_q[p] + 3'd1) >> 1);
         end
         if (grant && grant_prio == 2'(p) && !(credit_return && release_prio == 2'(p))) begin
-          credit_q[p] <= credit_q[p] + 2'd1;
+          credit_q[p] <= credit_q[p] + 3'd1;
         end else if (!(grant && grant_prio == 2'(p)) && credit_return && release_prio == 2'(p)
-                     && credit_q[p] != 2'd0) begin
-          credit_q[p] <= credit_q[p] - 2'd1;
+                     && credit_q[p] != 3'd0) begin
+          credit_q[p] <= credit_q[p] - 3'd1;
         end
       end
       reserved_total_q <= reserved_total;
@@ -304,7 +304,7 @@
         grant_room_q[k] <= !slots_open[5] && slots_open >= 6'(k + 1);
       end
       grant_wait_q <= grant ? 2'd2 : grant_wait_q - 2'(grant_wait_q != 2'd0);
-      credit_wanted_q <= reserved_total != 4'(4 * CREDITS);
+      credit_wanted_q <= reserved_total != 5'(4 * CREDITS);
     end
   end
 
