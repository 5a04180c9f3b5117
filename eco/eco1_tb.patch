--- a/tb/rob_ref.sv
+++ b/tb/rob_ref.sv
@@ -178,8 +178,13 @@
             bitmap[flow][7'(epsn[flow] + 24'(i))] = 1'b0;
           epsn[flow] = epsn[flow] + 24'(advance);
           count_accept++;
-          if (advance > 1)
+
+          // A hole fill takes the count to its top value, so that the rule below raises
+          // the ACK at once and restarts the count, with one descriptor at most.
+          if (advance > 1) begin
             count_holefill++;
+            ack_count[flow] = '1;
+          end
         end
         DUPLICATE, OLD_DUPLICATE: begin
           count_dup++;
--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -163,6 +163,8 @@
   longint dma_beats_total = 0;
   longint last_activity = 0;
   longint max_latency = 0;
+  longint last_ack_latency = 0;
+  bit [127:0] last_ack_desc = '0;
   realtime last_header_time = 0;
   longint release_cycle = 0;
 
@@ -310,6 +312,8 @@
           fail(fault);
         if (latency > max_latency)
           max_latency = latency;
+        last_ack_latency = latency;
+        last_ack_desc = ack_desc;
         acks_total++;
         last_activity = cycle;
       end
@@ -1019,6 +1023,10 @@
     longint headers;
     longint acks;
     longint mixed_beats;
+    longint fill_beats;
+    longint fill_headers;
+    longint fill_acks;
+    bit [31:0] fills_before;
     bit saturated;
     set_ack_every(1);
     sender_sync();
@@ -1049,6 +1057,23 @@
       fail("workload input ran dry in the single-beat window");
     $display("workload single-beat window: %0d beats, %0d headers, %0d ACKs in 1000 cycles", beats, headers, acks);
 
+    // Hole fills at ACK_EVERY 4 with deep reordering must not slow the input
+    wait_quiet(4000);
+    set_ack_every(4);
+    spray_depth = 48;
+    flow_reuse_pct = 60;
+    queue_traffic(1500);
+    while (send_queue.size() > 1250)
+      @(posedge clk);
+    fills_before = reference.count_holefill;
+    measure_window(fill_beats, fill_headers, fill_acks, saturated);
+    if (!saturated)
+      fail("workload input ran dry in the hole-fill window");
+    if (fill_headers < 1000)
+      fail($sformatf("%0d headers in 1000 cycles with hole-fill ACKs at ACK_EVERY 4", fill_headers));
+    $display("workload hole-fill window: %0d headers, %0d hole fills, %0d ACKs in 1000 cycles",
+             fill_headers, reference.count_holefill - fills_before, fill_acks);
+
     wait_quiet(4000);
     check_registers();
     $display("workload: %0d packets (%0d accepted, %0d duplicates, %0d old duplicates, %0d overruns), widest SACK %0d ranges",
@@ -1300,6 +1325,7 @@
 
   task automatic test_window();
     bit [23:0] base;
+    case_hole_fill_ack();
     set_ack_every(1);
 
     // Up to six ranges, and ranges touching offsets 1 and 127
@@ -1487,6 +1513,185 @@
     $display("window: widest SACK %0d ranges", reference.max_ranges);
   endtask
 
+  // Hole-fill ACK
+
+  function automatic void expect_acks(input string what, input longint acks_start, input int expected);
+    if (acks_total - acks_start != expected)
+      fail($sformatf("%s: %0d ACKs, expected %0d", what, acks_total - acks_start, expected));
+  endfunction
+
+  function automatic bit [15:0] range_field(input int start, input int stop);
+    return {8'(stop), 1'b0, 7'(start)};
+  endfunction
+
+  // The latest descriptor, raised within the ACK latency of its header
+  function automatic void expect_descriptor(input string what, input int flow, input bit [23:0] cumulative,
+                                            input int ranges, input bit [63:0] range_fields);
+    bit [127:0] expected;
+    expected = '0;
+    expected[8:0] = 9'(flow);
+    expected[39:16] = cumulative;
+    expected[42:40] = 3'(ranges);
+    expected[111:48] = range_fields;
+    if (last_ack_desc !== expected)
+      fail($sformatf("%s: descriptor %h, expected %h", what, last_ack_desc, expected));
+    if (last_ack_latency > 11)
+      fail($sformatf("%s: descriptor %0d cycles after its header", what, last_ack_latency));
+  endfunction
+
+  task automatic case_hole_fill_ack();
+    longint acks_before;
+    bit [31:0] fills_before;
+    bit [31:0] fills_after;
+    bit [23:0] base;
+    int flow;
+    read_register(COUNT_HOLEFILL, fills_before);
+
+    // Two packets above the head, then the head: one ACK at once, then the count starts again
+    set_ack_every(4);
+    flow = 40;
+    base = reference.epsn[flow];
+    acks_before = acks_total;
+    queue_single(flow, base + 24'd1);
+    queue_single(flow, base + 24'd2);
+    wait_quiet(1000);
+    expect_acks("two packets above the head", acks_before, 0);
+    queue_single(flow, base);
+    wait_quiet(1000);
+    expect_acks("hole fill of three", acks_before, 1);
+    expect_descriptor("hole fill of three", flow, base + 24'd3, 0, '0);
+    for (int i = 3; i < 6; i++)
+      queue_single(flow, base + 24'(i));
+    wait_quiet(1000);
+    expect_acks("three packets after a hole fill", acks_before, 1);
+    queue_single(flow, base + 24'd6);
+    wait_quiet(1000);
+    expect_acks("fourth packet after a hole fill", acks_before, 2);
+    expect_descriptor("fourth packet after a hole fill", flow, base + 24'd7, 0, '0);
+
+    // In order across the PSN wrap, an advance of one never raises an ACK of its own
+    flow = 41;
+    base = 24'hFF_FFFD;
+    flow_init(flow, base);
+    wait_init_idle();
+    acks_before = acks_total;
+    for (int i = 0; i < 8; i++)
+      queue_single(flow, base + 24'(i));
+    wait_quiet(1000);
+    expect_acks("eight packets in order", acks_before, 2);
+    expect_descriptor("eight packets in order", flow, base + 24'd8, 0, '0);
+
+    // A hole fill on the arrival that also reaches the count gives one descriptor
+    set_ack_every(2);
+    flow = 42;
+    base = 24'd500;
+    flow_init(flow, base);
+    wait_init_idle();
+    acks_before = acks_total;
+    queue_single(flow, base + 24'd1);
+    wait_quiet(1000);
+    queue_single(flow, base);
+    wait_quiet(1000);
+    expect_acks("hole fill that also reaches ACK_EVERY", acks_before, 1);
+    expect_descriptor("hole fill that also reaches ACK_EVERY", flow, base + 24'd2, 0, '0);
+    queue_single(flow, base + 24'd2);
+    wait_quiet(1000);
+    expect_acks("first packet after a hole fill at ACK_EVERY 2", acks_before, 1);
+    queue_single(flow, base + 24'd3);
+    wait_quiet(1000);
+    expect_acks("second packet after a hole fill at ACK_EVERY 2", acks_before, 2);
+
+    // The next packet of the flow 1 to 4 cycles behind the hole fill sees the restarted count
+    set_ack_every(8);
+    for (int idle = 0; idle < 4; idle++) begin
+      flow = 43 + idle;
+      base = 24'd900 + 24'(idle);
+      flow_init(flow, base);
+      wait_init_idle();
+      acks_before = acks_total;
+      queue_packet(flow, base + 24'd2, 1, 0, 1'b0);
+      queue_packet(flow, base + 24'd1, 1, idle, 1'b0);
+      queue_packet(flow, base, 1, idle, 1'b0);
+      queue_packet(flow, base + 24'd3, 1, idle, 1'b0);
+      for (int i = 4; i < 10; i++)
+        queue_single(flow, base + 24'(i));
+      wait_quiet(1000);
+      expect_acks($sformatf("hole fill at spacing %0d", idle + 1), acks_before, 1);
+      expect_descriptor($sformatf("hole fill at spacing %0d", idle + 1), flow, base + 24'd3, 0, '0);
+      queue_single(flow, base + 24'd10);
+      wait_quiet(1000);
+      expect_acks($sformatf("eighth packet after a hole fill at spacing %0d", idle + 1),
+                  acks_before, 2);
+    end
+
+    // A full window filled by its head, with and without the PSN wrap
+    set_ack_every(15);
+    for (int wrap = 0; wrap < 2; wrap++) begin
+      flow = 48 + wrap;
+      base = wrap == 1 ? 24'hFF_FFA0 : 24'd1000;
+      flow_init(flow, base);
+      wait_init_idle();
+      acks_before = acks_total;
+      for (int i = 1; i < 128; i++)
+        queue_single(flow, base + 24'(i));
+      wait_quiet(1000);
+      expect_acks("127 packets above the head", acks_before, 8);
+      queue_single(flow, base);
+      wait_quiet(1000);
+      expect_acks("head of a full window", acks_before, 9);
+      expect_descriptor("head of a full window", flow, base + 24'd128, 0, '0);
+      for (int i = 0; i < 14; i++)
+        queue_single(flow, base + 24'd128 + 24'(i));
+      wait_quiet(1000);
+      expect_acks("14 packets after a full window", acks_before, 9);
+      queue_single(flow, base + 24'd142);
+      wait_quiet(1000);
+      expect_acks("15 packets after a full window", acks_before, 10);
+    end
+
+    // A hole fill that leaves two ranges above the new head
+    set_ack_every(8);
+    flow = 50;
+    base = 24'd2000;
+    flow_init(flow, base);
+    wait_init_idle();
+    acks_before = acks_total;
+    queue_single(flow, base + 24'd1);
+    queue_single(flow, base + 24'd3);
+    queue_single(flow, base + 24'd5);
+    queue_single(flow, base);
+    wait_quiet(1000);
+    expect_acks("hole fill below two ranges", acks_before, 1);
+    expect_descriptor("hole fill below two ranges", flow, base + 24'd2, 2,
+                      {32'd0, range_field(3, 4), range_field(1, 2)});
+
+    // Duplicates, old duplicates, overruns and packets above the head only count
+    flow = 51;
+    base = 24'd3000;
+    flow_init(flow, base);
+    wait_init_idle();
+    acks_before = acks_total;
+    queue_single(flow, base + 24'd1);
+    queue_single(flow, base + 24'd1);
+    queue_single(flow, base - 24'd5);
+    queue_single(flow, base + 24'd300);
+    queue_single(flow, base + 24'd2);
+    queue_single(flow, base + 24'h80_0000);
+    queue_single(flow, base + 24'd4);
+    wait_quiet(1000);
+    expect_acks("seven arrivals without a hole fill", acks_before, 0);
+    queue_single(flow, base + 24'd200);
+    wait_quiet(1000);
+    expect_acks("eighth arrival without a hole fill", acks_before, 1);
+    expect_descriptor("eighth arrival without a hole fill", flow, base, 2,
+                      {32'd0, range_field(4, 5), range_field(1, 3)});
+
+    // Nine hole fills above, counted by the block
+    read_register(COUNT_HOLEFILL, fills_after);
+    expect_equal("COUNT_HOLEFILL over the hole-fill cases", fills_after - fills_before, 32'd9);
+    check_register(COUNT_ACK, 32'(acks_total));
+  endtask
+
   // Registers
 
   // Sticky DUP_SEEN against a W1C clear at offsets around the clear
