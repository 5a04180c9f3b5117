--- a/rtl/rob_csr.sv
+++ b/rtl/rob_csr.sv
@@ -52,10 +52,12 @@
   // Sticky clear toward u_stat
   output logic        status_write,
   output logic        status_clear_dup,
+  output logic        status_clear_overrun,
 
   // Status and counters from the clk domain
   input  logic        sweep_busy,
   input  logic        dup_seen,
+  input  logic        overrun_seen,
   input  logic [31:0] count_pkt,
   input  logic [31:0] count_accept,
   input  logic [31:0] count_dup,
@@ -139,6 +141,7 @@
   end
 
   assign status_clear_dup = write_strobe[2] && write_data[16];
+  assign status_clear_overrun = write_strobe[2] && write_data[17];
 
   // Configuration registers
   always_ff @(posedge reg_clk) begin
@@ -206,7 +209,7 @@
   always_comb begin
     case (read_address)
       REG_CTRL:           read_value = {20'd0, cfg_ack_every, 7'd0, cfg_enable};
-      REG_STATUS:         read_value = {15'd0, dup_seen, 14'd0, init_busy, sweep_busy};
+      REG_STATUS:         read_value = {14'd0, overrun_seen, dup_seen, 14'd0, init_busy, sweep_busy};
       REG_INIT_PSN:       read_value = {8'd0, init_psn};
       REG_INIT_CMD:       read_value = {23'd0, init_flow};
       REG_COUNT_PKT:      read_value = count_pkt;
--- a/rtl/rob_stat.sv
+++ b/rtl/rob_stat.sv
@@ -27,10 +27,12 @@
   output logic [31:0] count_ack,
   output logic [31:0] count_cpl,
   output logic        dup_seen,
+  output logic        overrun_seen,
 
   // Sticky clear from u_csr
   input  logic        status_write,
   input  logic        status_clear_dup,
+  input  logic        status_clear_overrun,
 
   // Flow-init handshake
   input  logic        init_request,
@@ -73,9 +75,11 @@
     if (!rst_n) begin
       status_write_seen <= 1'b0;
       dup_seen <= 1'b0;
+      overrun_seen <= 1'b0;
     end else begin
       status_write_seen <= status_write;
       dup_seen <= ev_dup || (dup_seen && !(clear_strobe && status_clear_dup));
+      overrun_seen <= ev_overrun || (overrun_seen && !(clear_strobe && status_clear_overrun));
     end
   end
 
--- a/rtl/rob_top.sv
+++ b/rtl/rob_top.sv
@@ -91,7 +91,9 @@
   logic                 init_done;
   logic                 status_write;
   logic                 status_clear_dup;
+  logic                 status_clear_overrun;
   logic                 dup_seen;
+  logic                 overrun_seen;
   logic [31:0]          count_pkt;
   logic [31:0]          count_accept;
   logic [31:0]          count_dup;
@@ -312,8 +314,10 @@
     .core_rst_n       (core_rst_n),
     .status_write     (status_write),
     .status_clear_dup (status_clear_dup),
+    .status_clear_overrun (status_clear_overrun),
     .sweep_busy       (sweep_busy),
     .dup_seen         (dup_seen),
+    .overrun_seen     (overrun_seen),
     .count_pkt        (count_pkt),
     .count_accept     (count_accept),
     .count_dup        (count_dup),
@@ -341,8 +345,10 @@
     .count_ack        (count_ack),
     .count_cpl        (count_cpl),
     .dup_seen         (dup_seen),
+    .overrun_seen     (overrun_seen),
     .status_write     (status_write),
     .status_clear_dup (status_clear_dup),
+    .status_clear_overrun (status_clear_overrun),
     .init_request     (init_request),
     .init_ack         (init_ack),
     .init_req         (init_req),
