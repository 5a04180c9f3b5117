--- a/rtl/rob_trk.sv
+++ b/rtl/rob_trk.sv
@@ -361,8 +361,9 @@
   always_ff @(posedge clk)
     every_last <= cfg_ack_every == '0 ? '0 : cfg_ack_every - 1'b1;
 
+  // A hole fill also raises an ACK at once and restarts the count
   assign count_reached = count_old >= every_last;
-  assign ack_raise = count_reached;
+  assign ack_raise = count_reached | hole_fill;
   assign count_new = ack_raise || !rdq_packet ? '0 : count_old + 1'b1;
 
   // UPD
