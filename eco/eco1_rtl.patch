--- a/rtl/rob_trk.sv
+++ b/rtl/rob_trk.sv
@@ -86,6 +86,7 @@
   logic [WINDOW-1:0]     upd_bitmap;
   logic [PSN_BITS-1:0]   upd_expected;
   logic [COUNT_BITS-1:0] upd_count;
+  logic [COUNT_BITS-1:0] upd_count_final;
 
   // WB stage
   logic                  wb_init;
@@ -119,7 +120,7 @@
 
   assign write_enable = upd_packet | upd_init | upd_sweep;
   assign write_addr = upd_flow[6:0];
-  assign state_word = {upd_count, upd_expected};
+  assign state_word = {upd_count_final, upd_expected};
 
   // A sweep slot clears all four lanes of its word. The 28 state bits are spread over the four
   // state macros, seven to a lane, so that every macro carries part of the state.
@@ -233,7 +234,7 @@
     if (rd_match_2) begin
       read_bitmap = upd_bitmap;
       read_expected = upd_expected;
-      read_count = upd_count;
+      read_count = upd_count_final;
     end
   end
 
@@ -271,7 +272,7 @@
 
   assign bitmap_old = rdq_match_1 ? upd_bitmap : rdq_bitmap;
   assign expected_old = rdq_match_1 ? upd_expected : rdq_expected;
-  assign count_old = rdq_match_1 ? upd_count : rdq_count;
+  assign count_old = rdq_match_1 ? upd_count_final : rdq_count;
 
   // Classification
   logic [PSN_BITS-1:0] distance;
@@ -404,7 +405,13 @@
   assign ev_dup = upd_dup;
   assign ev_overrun = upd_overrun;
   assign ev_holefill = upd_holefill;
-  assign ack_credit_free = upd_credit;
+
+  // Hole-fill ACK
+  // A hole fill raises its ACK and restarts its count after the UPD registers, from the registered
+  // event, to keep the head compare and the bitmap search out of the trigger. The restart is applied
+  // wherever the registered count is read, so the next packet of the flow counts from 0.
+  assign upd_count_final = upd_holefill ? '0 : upd_count;
+  assign ack_credit_free = upd_credit & ~upd_holefill;
 
   // WB
   always_ff @(posedge clk) begin
@@ -413,7 +420,7 @@
       wb_ack <= 1'b0;
     end else begin
       wb_init <= upd_init;
-      wb_ack <= upd_ack;
+      wb_ack <= upd_ack | upd_holefill;
     end
   end
 
@@ -421,7 +428,7 @@
     wb_flow <= upd_flow;
     wb_bitmap <= upd_bitmap;
     wb_expected <= upd_expected;
-    wb_count <= upd_count;
+    wb_count <= upd_count_final;
   end
 
   assign init_done = wb_init;
