--- a/rtl/rob_csr.sv
+++ b/rtl/rob_csr.sv
@@ -40,6 +40,7 @@
 
   // Configuration
   output logic        cfg_enable,
+  output logic        cfg_holefill_en,
   output logic [3:0]  cfg_ack_every,
 
   // Flow-init command, four-phase with u_stat
@@ -147,12 +148,14 @@
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
       cfg_enable <= 1'b1;
+      cfg_holefill_en <= 1'b1;
       cfg_ack_every <= 4'd4;
       init_psn <= '0;
     end else if (write_perform) begin
       if (write_address == REG_CTRL) begin
         if (write_strobe[0]) begin
           cfg_enable <= write_data[0];
+          cfg_holefill_en <= write_data[1];
         end
         if (write_strobe[1]) begin
           cfg_ack_every <= write_data[11:8];
@@ -208,7 +211,7 @@
 
   always_comb begin
     case (read_address)
-      REG_CTRL:           read_value = {20'd0, cfg_ack_every, 7'd0, cfg_enable};
+      REG_CTRL:           read_value = {20'd0, cfg_ack_every, 6'd0, cfg_holefill_en, cfg_enable};
       REG_STATUS:         read_value = {14'd0, overrun_seen, dup_seen, 14'd0, init_busy, sweep_busy};
       REG_INIT_PSN:       read_value = {8'd0, init_psn};
       REG_INIT_CMD:       read_value = {23'd0, init_flow};
--- a/rtl/rob_top.sv
+++ b/rtl/rob_top.sv
@@ -81,6 +81,7 @@
 
   // Configuration and status
   logic                 cfg_enable;
+  logic                 cfg_holefill_en;
   logic [3:0]           cfg_ack_every;
   logic                 init_request;
   logic                 init_ack;
@@ -206,6 +207,7 @@
     .clk             (clk),
     .rst_n           (core_rst_n),
     .cfg_ack_every   (cfg_ack_every),
+    .cfg_holefill_en (cfg_holefill_en),
     .slot_packet     (slot_packet),
     .slot_init       (slot_init),
     .slot_sweep      (slot_sweep),
@@ -306,6 +308,7 @@
     .axil_rvalid      (axil_rvalid),
     .axil_rready      (axil_rready),
     .cfg_enable       (cfg_enable),
+    .cfg_holefill_en  (cfg_holefill_en),
     .cfg_ack_every    (cfg_ack_every),
     .init_request     (init_request),
     .init_flow        (init_flow),
--- a/rtl/rob_trk.sv
+++ b/rtl/rob_trk.sv
@@ -10,6 +10,7 @@
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic [3:0]           cfg_ack_every,
+  input  logic                 cfg_holefill_en,
 
   // PARSE slot
   input  logic                 slot_packet,
@@ -87,6 +88,8 @@
   logic [PSN_BITS-1:0]   upd_expected;
   logic [COUNT_BITS-1:0] upd_count;
   logic [COUNT_BITS-1:0] upd_count_final;
+  logic                  upd_holefill_ack;
+  logic                  holefill_en_q;
 
   // WB stage
   logic                  wb_init;
@@ -410,8 +413,20 @@
   // A hole fill raises its ACK and restarts its count after the UPD registers, from the registered
   // event, to keep the head compare and the bitmap search out of the trigger. The restart is applied
   // wherever the registered count is read, so the next packet of the flow counts from 0.
-  assign upd_count_final = upd_holefill ? '0 : upd_count;
-  assign ack_credit_free = upd_credit & ~upd_holefill;
+  // HOLEFILL_EN gates the ACK and the restart only. COUNT_HOLEFILL still takes every hole fill. The
+  // bit is taken into the clk domain here, one cycle after the register block, so that its path into
+  // the hole-fill trigger starts at the tracker; a change still takes effect within the CTRL rule.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      holefill_en_q <= 1'b1;
+    end else begin
+      holefill_en_q <= cfg_holefill_en;
+    end
+  end
+
+  assign upd_holefill_ack = upd_holefill & holefill_en_q;
+  assign upd_count_final = upd_holefill_ack ? '0 : upd_count;
+  assign ack_credit_free = upd_credit & ~upd_holefill_ack;
 
   // WB
   always_ff @(posedge clk) begin
@@ -420,7 +435,7 @@
       wb_ack <= 1'b0;
     end else begin
       wb_init <= upd_init;
-      wb_ack <= upd_ack | upd_holefill;
+      wb_ack <= upd_ack | upd_holefill_ack;
     end
   end
 
