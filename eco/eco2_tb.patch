--- a/tb/rob_ref.sv
+++ b/tb/rob_ref.sv
@@ -44,6 +44,7 @@
     bit [31:0] count_ack;
     bit [31:0] count_cpl;
     bit        dup_seen;
+    bit        overrun_seen;
     bit        dup_seen_known;
 
     // Expected outputs, oldest first
@@ -87,6 +88,7 @@
       count_ack = 0;
       count_cpl = 0;
       dup_seen = 0;
+      overrun_seen = 0;
       dup_seen_known = 1;
       dma_expected.delete();
       ack_expected.delete();
@@ -166,6 +168,8 @@
       psn = fields[39:16];
       last_verdict = classify(flow, psn);
       verdicts[last_verdict]++;
+      if (last_verdict == OVERRUN)
+        overrun_seen = 1;
       advance = 0;
       count_pkt++;
 
@@ -282,7 +286,7 @@
     function bit [31:0] register(bit [11:0] addr);
       case (addr)
         12'h000: return {20'd0, ack_every, 7'd0, enable};
-        12'h004: return {15'd0, dup_seen, 16'd0};
+        12'h004: return {14'd0, overrun_seen, dup_seen, 16'd0};
         12'h008: return {8'd0, init_psn};
         12'h00C: return {23'd0, init_cmd};
         12'h010: return count_pkt;
--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -412,6 +412,7 @@
   int      w_open = 0;
   int      ar_open = 0;
   realtime last_write_time = 0;
+  realtime last_response_time = 0;
   bit      init_cmd_known = 1'b1;
 
   always @(posedge reg_clk) begin
@@ -513,9 +514,12 @@
         reference.enable = value[0];
         reference.ack_every = value[11:8];
       end
-      STATUS:
+      STATUS: begin
         if (strb[2] && data[16])
           reference.dup_seen = 1'b0;
+        if (strb[2] && data[17])
+          reference.overrun_seen = 1'b0;
+      end
       INIT_PSN:
         reference.init_psn = value[23:0];
       INIT_CMD:
@@ -599,8 +603,10 @@
       @(posedge reg_clk);
       if (!reg_rst_n)
         return;
-      if (axil_bvalid === 1'b1 && axil_bready)
+      if (axil_bvalid === 1'b1 && axil_bready) begin
+        last_response_time = $realtime;
         break;
+      end
       if (++waited > 400) begin
         fail($sformatf("no write response for %h", addr));
         return;
@@ -1763,6 +1769,169 @@
       fail("duplicate and clear offsets did not straddle the clear");
   endtask
 
+  // Sticky OVERRUN
+
+  // Whole clk cycles from a reg_clk edge to the latest header
+  function automatic int header_offset(realtime reference_time);
+    return $rtoi((last_header_time - reference_time) / period_ns
+                 + (last_header_time >= reference_time ? 0.5 : -0.5));
+  endfunction
+
+  // The overrun flop takes the event 5 edges after the header is accepted (UPD at E4, then the
+  // registered event) and the clear 2 edges after the B handshake. A header accepted 3 cycles
+  // before the handshake therefore meets the strobe, and from there on the overrun must win.
+  task automatic case_overrun_race(input int flow, inout int overruns);
+    bit [31:0] status;
+    bit ok;
+    int offset;
+    bit [2:0] boundary_seen;
+    boundary_seen = '0;
+    for (int lead = -10; lead <= 6; lead++) begin
+      queue_single(flow, reference.epsn[flow] + 24'd128);
+      wait_quiet(1000);
+      fabric_hold = 1'b1;
+      queue_single(flow, reference.epsn[flow] + 24'd129 + 24'(below(1000)));
+      overruns += 2;
+      @(posedge reg_clk);
+      fork
+        begin
+          if (lead < 0)
+            repeat (-lead) @(posedge clk);
+          axil_write(STATUS, 32'h0002_0000, 4'hF, 0, 0, ok);
+        end
+        begin
+          if (lead > 0)
+            repeat (lead) @(posedge clk);
+          @(negedge clk);
+          fabric_hold = 1'b0;
+        end
+      join
+      wait_quiet(1000);
+      read_register(STATUS, status);
+      offset = header_offset(last_response_time);
+      if (offset >= -4 && offset <= -2)
+        boundary_seen[offset + 4] = 1'b1;
+      reference.overrun_seen = offset >= -3;
+      expect_equal($sformatf("STATUS after an overrun %0d cycles from the clearing response", offset),
+                   status, reference.register(STATUS));
+    end
+    if (boundary_seen != '1)
+      fail("overruns did not land on each cycle around the clear strobe");
+  endtask
+
+  task automatic case_overrun_flag();
+    bit [31:0] data;
+    bit [31:0] overruns_start;
+    bit ok_write;
+    bit ok_read;
+    bit [1:0] phase_seen;
+    bit [23:0] base;
+    realtime edge_time;
+    int flow;
+    int overruns;
+    flow = 152;
+    overruns = 0;
+    set_ack_every(1);
+    check_register(STATUS, reference.register(STATUS));
+    read_register(COUNT_OVERRUN, overruns_start);
+    write_register(STATUS, 32'h0003_0000);
+
+    // A clear while the bit is 0 changes nothing
+    write_register(STATUS, 32'h0002_0000);
+    check_register(STATUS, 32'h0);
+
+    // Set by the first overrun at d = 128, kept through later packets and reads
+    queue_single(flow, reference.epsn[flow] + 24'd128);
+    overruns++;
+    wait_quiet(1000);
+    check_register(STATUS, 32'h0002_0000);
+    for (int i = 0; i < 4; i++)
+      queue_single(flow, reference.epsn[flow] + 24'(i));
+    wait_quiet(1000);
+    check_register(STATUS, 32'h0002_0000);
+    check_register(STATUS, 32'h0002_0000);
+
+    // An overrun on either phase of reg_clk sets the bit
+    phase_seen = '0;
+    for (int phase = 0; phase < 2; phase++) begin
+      write_register(STATUS, 32'h0002_0000);
+      check_register(STATUS, 32'h0);
+      fabric_hold = 1'b1;
+      queue_single(flow, reference.epsn[flow] + 24'd200);
+      overruns++;
+      @(posedge reg_clk);
+      edge_time = $realtime;
+      repeat (phase) @(posedge clk);
+      @(negedge clk);
+      fabric_hold = 1'b0;
+      wait_quiet(1000);
+      check_register(STATUS, 32'h0002_0000);
+      phase_seen[header_offset(edge_time) % 2] = 1'b1;
+    end
+    if (phase_seen != '1)
+      fail("overruns did not land on both phases of reg_clk");
+
+    // Only d from 128 to 2^23 - 1 is an overrun
+    write_register(STATUS, 32'h0002_0000);
+    base = reference.epsn[flow];
+    queue_single(flow, base + 24'd127);
+    queue_single(flow, base + 24'd127);
+    queue_single(flow, base + 24'h80_0000);
+    queue_single(flow, base - 24'd1);
+    wait_quiet(1000);
+    check_register(STATUS, 32'h0001_0000);
+    queue_single(flow, base + 24'h7F_FFFF);
+    overruns++;
+    wait_quiet(1000);
+    check_register(STATUS, 32'h0003_0000);
+
+    // Each bit clears alone, and only with its own data bit and byte strobe
+    write_register(STATUS, 32'h0001_0000);
+    check_register(STATUS, 32'h0002_0000);
+    queue_single(flow, reference.epsn[flow] - 24'd1);
+    wait_quiet(1000);
+    check_register(STATUS, 32'h0003_0000);
+    write_register(STATUS, 32'h0002_0000);
+    check_register(STATUS, 32'h0001_0000);
+    queue_single(flow, reference.epsn[flow] + 24'd128);
+    overruns++;
+    wait_quiet(1000);
+    write_register(STATUS, 32'hFFFD_FFFF);
+    check_register(STATUS, 32'h0002_0000);
+    axil_write(STATUS, 32'h0002_0000, 4'b1011, 0, 0, ok_write);
+    check_register(STATUS, 32'h0002_0000);
+    axil_write(STATUS, 32'h0002_0000, 4'b0100, 0, 0, ok_write);
+    check_register(STATUS, 32'h0);
+
+    // A read together with the clear returns the value before it
+    queue_single(flow, reference.epsn[flow] + 24'd128);
+    overruns++;
+    wait_quiet(1000);
+    fork
+      axil_write(STATUS, 32'h0002_0000, 4'hF, 0, 0, ok_write);
+      axil_read(STATUS, 0, data, ok_read);
+    join
+    expect_equal("STATUS read together with the OVERRUN clear", data, 32'h0002_0000);
+    check_register(STATUS, 32'h0);
+
+    case_overrun_race(flow, overruns);
+    write_register(STATUS, 32'h0002_0000);
+    check_register(STATUS, 32'h0);
+    check_register(COUNT_OVERRUN, overruns_start + 32'(overruns));
+
+    // A register reset alone keeps the bit, a core reset clears it
+    queue_single(flow, reference.epsn[flow] + 24'd128);
+    queue_single(flow, reference.epsn[flow] - 24'd1);
+    wait_quiet(1000);
+    check_register(STATUS, 32'h0003_0000);
+    apply_reset(1'b0, 1'b1, 1'b0);
+    check_register(STATUS, 32'h0003_0000);
+    apply_reset(1'b1, 1'b0, 1'b0);
+    wait_core_ready(1'b0);
+    check_register(STATUS, 32'h0);
+    set_ack_every(1);
+  endtask
+
   task automatic test_registers();
     bit [31:0] data;
     bit [31:0] other;
@@ -1934,6 +2103,7 @@
     wait_quiet(1000);
 
     case_sticky_race();
+    case_overrun_flag();
 
     // Counters after all of it, and AXI4-Lite backpressure
     bready_pct = 40;
@@ -2760,7 +2930,7 @@
         begin
           case (operation)
             0: axil_write(INIT_CMD, 32'd300, 4'hF, 0, 0, ok_write);
-            1: axil_write(STATUS, 32'h0001_0000, 4'hF, 0, 0, ok_write);
+            1: axil_write(STATUS, 32'h0003_0000, 4'hF, 0, 0, ok_write);
             2: axil_read(COUNT_DUP, 0, data, ok_read);
             default: axil_write(CTRL, reference.register(CTRL), 4'hF, 0, 0, ok_write);
           endcase
@@ -2794,7 +2964,7 @@
       wait_quiet(3000);
       check_registers();
       if (!reference.dup_seen_known) begin
-        write_register(STATUS, 32'h0001_0000);
+        write_register(STATUS, 32'h0003_0000);
         reference.dup_seen_known = 1'b1;
         check_register(STATUS, 32'h0);
       end
