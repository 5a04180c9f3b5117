--- a/tb/rob_ref.sv
+++ b/tb/rob_ref.sv
@@ -22,6 +22,12 @@
     longint     header_cycle;
   } ack_entry_t;
 
+  // One possible history of a flow: its count and the descriptors still owed
+  class outcome;
+    bit [3:0]   count;
+    ack_entry_t acks [$];
+  endclass
+
   class model;
 
     // Tracker state of every flow
@@ -31,6 +37,7 @@
 
     // Register domain
     bit        enable;
+    bit        holefill_en;
     bit [3:0]  ack_every;
     bit [23:0] init_psn;
     bit [8:0]  init_cmd;
@@ -59,6 +66,12 @@
     bit [63:0] next_addr;
     bit [63:0] notice;
 
+    // A hole fill accepted while holefill_free is set may follow either value of HOLEFILL_EN.
+    // Its flow then keeps every outcome that the descriptors seen so far allow.
+    bit        holefill_free;
+    int        open_flow;
+    outcome    outcomes [$];
+
     // Outcome of the latest header
     verdict_t  last_verdict;
 
@@ -96,10 +109,14 @@
       placed_cycle.delete();
       in_packet = 0;
       placing = 0;
+      holefill_free = 0;
+      open_flow = -1;
+      outcomes.delete();
     endfunction
 
     function void reg_reset();
       enable = 1;
+      holefill_en = 1;
       ack_every = 4'd4;
       init_psn = '0;
       init_cmd = '0;
@@ -164,6 +181,7 @@
       bit [23:0] psn;
       int advance;
       int every;
+      bit hole_fill;
       flow = int'(fields[8:0]);
       psn = fields[39:16];
       last_verdict = classify(flow, psn);
@@ -171,6 +189,7 @@
       if (last_verdict == OVERRUN)
         overrun_seen = 1;
       advance = 0;
+      hole_fill = 0;
       count_pkt++;
 
       case (last_verdict)
@@ -182,12 +201,9 @@
             bitmap[flow][7'(epsn[flow] + 24'(i))] = 1'b0;
           epsn[flow] = epsn[flow] + 24'(advance);
           count_accept++;
-
-          // A hole fill takes the count to its top value, so that the rule below raises
-          // the ACK at once and restarts the count, with one descriptor at most.
           if (advance > 1) begin
             count_holefill++;
-            ack_count[flow] = '1;
+            hole_fill = 1;
           end
         end
         DUPLICATE, OLD_DUPLICATE: begin
@@ -200,6 +216,15 @@
 
       // ACK_EVERY of 0 acts as 1
       every = ack_every == 0 ? 1 : int'(ack_every);
+      if (flow == open_flow || hole_fill && holefill_free) begin
+        branch(flow, hole_fill, every, cycle);
+        return;
+      end
+
+      // A hole fill takes the count to its top value, so that the rule below raises
+      // the ACK at once and restarts the count, with one descriptor at most.
+      if (hole_fill && holefill_en)
+        ack_count[flow] = '1;
       if (int'(ack_count[flow]) + 1 >= every) begin
         ack_expected.push_back('{descriptor(flow), cycle});
         ack_count[flow] = '0;
@@ -208,6 +233,113 @@
       end
     endfunction
 
+    // Outcomes of a flow with open hole-fill ACKs
+
+    function bit same_outcome(outcome first, outcome second);
+      if (first.count != second.count || first.acks.size() != second.acks.size())
+        return 0;
+      foreach (first.acks[i])
+        if (first.acks[i].desc != second.acks[i].desc)
+          return 0;
+      return 1;
+    endfunction
+
+    function void add_outcome(ref outcome list [$], input outcome candidate);
+      foreach (list[i])
+        if (same_outcome(list[i], candidate))
+          return;
+      list.push_back(candidate);
+    endfunction
+
+    // Every value of HOLEFILL_EN that the header may see, on every open outcome
+    function void branch(int flow, bit hole_fill, int every, longint cycle);
+      outcome next [$];
+      outcome start;
+      outcome taken;
+      ack_entry_t entry;
+      ack_entry_t others [$];
+      bit raise;
+      entry = '{descriptor(flow), cycle};
+      if (open_flow >= 0 && open_flow != flow)
+        $display("BENCH FAIL model: hole fills of flows %0d and %0d both open to either HOLEFILL_EN", open_flow, flow);
+
+      // Descriptors of this flow still queued move into the first outcome
+      if (open_flow < 0) begin
+        start = new();
+        start.count = ack_count[flow];
+        foreach (ack_expected[i])
+          if (int'(ack_expected[i].desc[8:0]) == flow)
+            start.acks.push_back(ack_expected[i]);
+          else
+            others.push_back(ack_expected[i]);
+        ack_expected = others;
+        outcomes.delete();
+        outcomes.push_back(start);
+        open_flow = flow;
+      end
+
+      foreach (outcomes[i]) begin
+        for (int value = 0; value < 2; value++) begin
+          if (!(holefill_free && hole_fill) && value != int'(holefill_en))
+            continue;
+          raise = hole_fill && value == 1 || int'(outcomes[i].count) + 1 >= every;
+          taken = new();
+          taken.count = raise ? 4'd0 : outcomes[i].count + 4'd1;
+          taken.acks = outcomes[i].acks;
+          if (raise)
+            taken.acks.push_back(entry);
+          add_outcome(next, taken);
+        end
+      end
+      outcomes = next;
+    endfunction
+
+    // The flow goes back to one state once a single outcome owes nothing
+    function void settle();
+      if (open_flow < 0 || holefill_free || outcomes.size() != 1 || outcomes[0].acks.size() != 0)
+        return;
+      ack_count[open_flow] = outcomes[0].count;
+      open_flow = -1;
+      outcomes.delete();
+    endfunction
+
+    function string outcome_transfer(bit [127:0] desc, longint cycle, output longint latency);
+      outcome kept [$];
+      latency = 0;
+      count_ack++;
+      foreach (outcomes[i]) begin
+        if (outcomes[i].acks.size() != 0 && outcomes[i].acks[0].desc == desc) begin
+          latency = cycle - outcomes[i].acks[0].header_cycle;
+          void'(outcomes[i].acks.pop_front());
+          add_outcome(kept, outcomes[i]);
+        end
+      end
+      if (kept.size() == 0)
+        return $sformatf("ACK descriptor %h fits neither value of HOLEFILL_EN", desc);
+      outcomes = kept;
+      settle();
+      return "";
+    endfunction
+
+    // With the block quiet, only outcomes that owe nothing remain, and they must agree
+    function string close_outcomes();
+      outcome kept [$];
+      if (holefill_free)
+        return "hole-fill outcomes closed with HOLEFILL_EN still free";
+      if (open_flow < 0)
+        return "";
+      foreach (outcomes[i])
+        if (outcomes[i].acks.size() == 0)
+          add_outcome(kept, outcomes[i]);
+      if (kept.size() == 0)
+        return $sformatf("flow %0d: a descriptor is missing under either value of HOLEFILL_EN", open_flow);
+      outcomes = kept;
+      if (outcomes.size() != 1)
+        return $sformatf("flow %0d: %0d counts still possible after its arrivals", open_flow, outcomes.size());
+      settle();
+      return "";
+    endfunction
+
     // One beat accepted on the fabric port
     function void beat(bit [511:0] data, bit [63:0] keep, bit last, longint cycle);
       dma_beat_t expected;
@@ -253,6 +385,8 @@
     function string ack_transfer(bit [127:0] desc, longint cycle, output longint latency);
       ack_entry_t expected;
       latency = 0;
+      if (open_flow >= 0 && int'(desc[8:0]) == open_flow)
+        return outcome_transfer(desc, cycle, latency);
       if (ack_expected.size() == 0)
         return $sformatf("ACK descriptor %h with none expected", desc);
       expected = ack_expected.pop_front();
@@ -279,13 +413,18 @@
     endfunction
 
     function bit idle();
-      return dma_expected.size() == 0 && ack_expected.size() == 0 && cpl_expected.size() == 0 && !in_packet;
+      bit owed;
+      owed = open_flow >= 0;
+      foreach (outcomes[i])
+        if (outcomes[i].acks.size() == 0)
+          owed = 0;
+      return dma_expected.size() == 0 && ack_expected.size() == 0 && cpl_expected.size() == 0 && !in_packet && !owed;
     endfunction
 
     // Register contents when the block is quiet
     function bit [31:0] register(bit [11:0] addr);
       case (addr)
-        12'h000: return {20'd0, ack_every, 7'd0, enable};
+        12'h000: return {20'd0, ack_every, 6'd0, holefill_en, enable};
         12'h004: return {14'd0, overrun_seen, dup_seen, 16'd0};
         12'h008: return {8'd0, init_psn};
         12'h00C: return {23'd0, init_cmd};
--- a/tb/rob_tb.sv
+++ b/tb/rob_tb.sv
@@ -165,6 +165,11 @@
   longint max_latency = 0;
   longint last_ack_latency = 0;
   bit [127:0] last_ack_desc = '0;
+
+  // HOLEFILL_EN change in traffic
+  bit       holefill_watch = 1'b0;
+  longint   bvalid_rise_cycle = -1;
+  bit [1:0] holefill_boundary = '0;
   realtime last_header_time = 0;
   longint release_cycle = 0;
 
@@ -325,6 +330,17 @@
         last_activity = cycle;
       end
 
+      // Headers accepted 4 or more cycles after bvalid rose are held to the new HOLEFILL_EN.
+      // The monitor sees bvalid one edge after the edge that raised it.
+      if (holefill_watch) begin
+        if (bvalid_rise_cycle < 0 && axil_bvalid === 1'b1)
+          bvalid_rise_cycle = cycle - 1;
+        if (bvalid_rise_cycle >= 0 && cycle - bvalid_rise_cycle >= 4) begin
+          reference.holefill_free = 1'b0;
+          holefill_watch = 1'b0;
+        end
+      end
+
       // Input transfer
       if (fab_tvalid && fab_tready === 1'b1) begin
         if (!port_in_packet) begin
@@ -512,6 +528,7 @@
     case (addr)
       CTRL: begin
         reference.enable = value[0];
+        reference.holefill_en = value[1];
         reference.ack_every = value[11:8];
       end
       STATUS: begin
@@ -999,8 +1016,12 @@
       fail($sformatf("STATUS.INIT_BUSY still 1 more than 16 cycles after the response for flow %0d", flow));
   endtask
 
+  task automatic set_holefill(input bit value);
+    write_register(CTRL, {20'd0, reference.ack_every, 6'd0, value, 1'b1});
+  endtask
+
   task automatic set_ack_every(input int every);
-    write_register(CTRL, 32'h1 | (32'(every) << 8));
+    write_register(CTRL, {20'd0, 4'(every), 6'd0, reference.holefill_en, 1'b1});
   endtask
 
   // Workload: line rate, 512 flows, ACK_EVERY of 1, every output ready
@@ -1332,6 +1353,8 @@
   task automatic test_window();
     bit [23:0] base;
     case_hole_fill_ack();
+    case_holefill_enable();
+    case_holefill_change();
     set_ack_every(1);
 
     // Up to six ranges, and ranges touching offsets 1 and 127
@@ -1698,6 +1721,196 @@
     check_register(COUNT_ACK, 32'(acks_total));
   endtask
 
+  // HOLEFILL_EN
+
+  task automatic case_holefill_enable();
+    longint acks_before;
+    bit [31:0] fills_before;
+    bit [31:0] fills_after;
+    bit [23:0] base;
+    int flow;
+    read_register(COUNT_HOLEFILL, fills_before);
+
+    // At 0 a hole fill only counts, and the fourth arrival raises the ACK
+    set_ack_every(4);
+    set_holefill(1'b0);
+    check_register(CTRL, 32'h0000_0401);
+    flow = 52;
+    base = 24'd4000;
+    flow_init(flow, base);
+    wait_init_idle();
+    acks_before = acks_total;
+    queue_single(flow, base + 24'd1);
+    queue_single(flow, base + 24'd2);
+    queue_single(flow, base);
+    wait_quiet(1000);
+    expect_acks("hole fill of three with HOLEFILL_EN 0", acks_before, 0);
+    queue_single(flow, base + 24'd3);
+    wait_quiet(1000);
+    expect_acks("fourth arrival with HOLEFILL_EN 0", acks_before, 1);
+    expect_descriptor("fourth arrival with HOLEFILL_EN 0", flow, base + 24'd4, 0, '0);
+
+    // 1 to 0 between two arrivals: the count goes on from the restart of the last hole fill
+    set_holefill(1'b1);
+    flow = 53;
+    base = 24'd5000;
+    flow_init(flow, base);
+    wait_init_idle();
+    acks_before = acks_total;
+    queue_single(flow, base + 24'd1);
+    queue_single(flow, base);
+    wait_quiet(1000);
+    expect_acks("hole fill with HOLEFILL_EN 1", acks_before, 1);
+    set_holefill(1'b0);
+    queue_single(flow, base + 24'd3);
+    queue_single(flow, base + 24'd2);
+    queue_single(flow, base + 24'd5);
+    wait_quiet(1000);
+    expect_acks("three arrivals after HOLEFILL_EN went to 0", acks_before, 1);
+    queue_single(flow, base + 24'd4);
+    wait_quiet(1000);
+    expect_acks("hole fill on the fourth arrival after HOLEFILL_EN went to 0", acks_before, 2);
+    expect_descriptor("hole fill on the fourth arrival after HOLEFILL_EN went to 0", flow, base + 24'd6, 0, '0);
+
+    // 0 to 1 with the count already at ACK_EVERY - 1: one descriptor, then hole fills ACK at once
+    flow = 54;
+    base = 24'd6000;
+    flow_init(flow, base);
+    wait_init_idle();
+    acks_before = acks_total;
+    queue_single(flow, base + 24'd1);
+    queue_single(flow, base + 24'd3);
+    queue_single(flow, base + 24'd4);
+    wait_quiet(1000);
+    set_holefill(1'b1);
+    queue_single(flow, base);
+    wait_quiet(1000);
+    expect_acks("hole fill that also reaches ACK_EVERY after HOLEFILL_EN went to 1", acks_before, 1);
+    expect_descriptor("hole fill that also reaches ACK_EVERY after HOLEFILL_EN went to 1", flow, base + 24'd2, 1,
+                      {48'd0, range_field(1, 3)});
+    queue_single(flow, base + 24'd2);
+    wait_quiet(1000);
+    expect_acks("next hole fill with HOLEFILL_EN 1", acks_before, 2);
+    expect_descriptor("next hole fill with HOLEFILL_EN 1", flow, base + 24'd5, 0, '0);
+
+    // ACK_EVERY lowered below the count in the same write that sets the bit
+    set_holefill(1'b0);
+    set_ack_every(8);
+    flow = 55;
+    base = 24'd7000;
+    flow_init(flow, base);
+    wait_init_idle();
+    acks_before = acks_total;
+    for (int i = 1; i < 6; i++)
+      queue_single(flow, base + 24'(i));
+    wait_quiet(1000);
+    write_register(CTRL, 32'h0000_0303);
+    queue_single(flow, base);
+    wait_quiet(1000);
+    expect_acks("hole fill with the count past a lowered ACK_EVERY", acks_before, 1);
+    queue_single(flow, base + 24'd7);
+    queue_single(flow, base + 24'd8);
+    wait_quiet(1000);
+    expect_acks("two arrivals after the hole fill at ACK_EVERY 3", acks_before, 1);
+    queue_single(flow, base + 24'd9);
+    wait_quiet(1000);
+    expect_acks("third arrival after the hole fill at ACK_EVERY 3", acks_before, 2);
+
+    // COUNT_HOLEFILL and STATUS.OVERRUN do not depend on the bit
+    read_register(COUNT_HOLEFILL, fills_after);
+    expect_equal("COUNT_HOLEFILL over both values of HOLEFILL_EN", fills_after - fills_before, 32'd7);
+    set_holefill(1'b0);
+    queue_single(flow, reference.epsn[flow] + 24'd128);
+    wait_quiet(1000);
+    check_register(STATUS, reference.register(STATUS));
+    write_register(STATUS, 32'h0002_0000);
+    check_register(STATUS, reference.register(STATUS));
+
+    // A core reset keeps the bit at 0, a register reset sets it to 1
+    apply_reset(1'b1, 1'b0, 1'b0);
+    wait_core_ready(1'b0);
+    check_register(CTRL, 32'h0000_0301);
+    acks_before = acks_total;
+    queue_single(flow, 24'd1);
+    queue_single(flow, 24'd0);
+    wait_quiet(1000);
+    expect_acks("hole fill after a core reset with HOLEFILL_EN 0", acks_before, 0);
+    apply_reset(1'b0, 1'b1, 1'b0);
+    check_register(CTRL, 32'h0000_0403);
+    flow = 56;
+    queue_single(flow, 24'd1);
+    queue_single(flow, 24'd0);
+    wait_quiet(1000);
+    expect_acks("hole fill after a register reset", acks_before, 1);
+    expect_descriptor("hole fill after a register reset", flow, 24'd2, 0, '0);
+  endtask
+
+  // Notes a header accepted 3 or 4 cycles after the bvalid of the watched write
+  task automatic watch_boundary();
+    longint seen;
+    longint offset;
+    seen = headers_total;
+    repeat (40) begin
+      @(negedge clk);
+      offset = cycle - bvalid_rise_cycle;
+      if (headers_total != seen && bvalid_rise_cycle >= 0 && (offset == 3 || offset == 4))
+        holefill_boundary[offset - 3] = 1'b1;
+      seen = headers_total;
+    end
+  endtask
+
+  // Headers of one flow at up to one a cycle while HOLEFILL_EN changes, in both directions. A header
+  // may see the new value up to four cycles before the write starts, so the model keeps both outcomes
+  // for every header of the trial until 4 cycles after bvalid, and holds the later ones to the new value.
+  task automatic case_holefill_change();
+    bit [23:0] psn;
+    bit ok;
+    string fault;
+    int flow;
+    int group;
+    bit value;
+    holefill_boundary = '0;
+    for (int trial = 0; trial < 8; trial++) begin
+      flow = 56 + trial % 4;
+      value = trial % 2 == 0;
+      set_holefill(!value);
+      set_ack_every(3 + trial / 4);
+      flow_init(flow, 24'hFF_FFE0 + 24'(trial));
+      wait_init_idle();
+
+      // Groups sent from the top down, so that the lowest PSN of each fills the group
+      bvalid_rise_cycle = -1;
+      reference.holefill_free = 1'b1;
+      psn = reference.epsn[flow];
+      for (int n = 0; n < 48; n += group) begin
+        group = 1 + below(3);
+        for (int i = group - 1; i >= 0; i--)
+          queue_single(flow, psn + 24'(i));
+        psn = psn + 24'(group);
+      end
+
+      wait_cycles(10 + below(6));
+      @(negedge clk);
+      holefill_watch = 1'b1;
+      fork
+        axil_write(CTRL, {20'd0, reference.ack_every, 6'd0, value, 1'b1}, 4'hF, 0, 0, ok);
+        watch_boundary();
+      join
+      if (!ok)
+        fail("CTRL write in traffic not completed");
+      wait_quiet(2000);
+      if (holefill_watch)
+        fail("bvalid of the HOLEFILL_EN write not seen");
+      fault = reference.close_outcomes();
+      if (fault != "")
+        fail(fault);
+    end
+    bvalid_rise_cycle = -1;
+    if (holefill_boundary != '1)
+      fail("no header accepted 3 and 4 cycles after the bvalid of a HOLEFILL_EN write");
+    set_holefill(1'b1);
+  endtask
+
   // Registers
 
   // Sticky DUP_SEEN against a W1C clear at offsets around the clear
@@ -1939,7 +2152,7 @@
     bit ok_read;
 
     // Reset values
-    check_register(CTRL, 32'h0000_0401);
+    check_register(CTRL, 32'h0000_0403);
     check_register(STATUS, 32'h0);
     check_register(INIT_PSN, 32'h0);
     check_register(INIT_CMD, 32'h0);
@@ -1947,14 +2160,18 @@
 
     // Write strobes
     write_register(CTRL, 32'hFFFF_FFFF);
-    check_register(CTRL, 32'h0000_0F01);
+    check_register(CTRL, 32'h0000_0F03);
     axil_write(CTRL, 32'h0000_0000, 4'b0010, 0, 0, ok_write);
-    check_register(CTRL, 32'h0000_0001);
+    check_register(CTRL, 32'h0000_0003);
     axil_write(CTRL, 32'hFFFF_F3FE, 4'b0001, 0, 0, ok_write);
-    check_register(CTRL, 32'h0000_0000);
+    check_register(CTRL, 32'h0000_0002);
     axil_write(CTRL, 32'h0000_0201, 4'b1101, 0, 0, ok_write);
     check_register(CTRL, 32'h0000_0001);
-    write_register(CTRL, 32'h0000_0401);
+    axil_write(CTRL, 32'hFFFF_FFFF, 4'b1110, 0, 0, ok_write);
+    check_register(CTRL, 32'h0000_0F01);
+    axil_write(CTRL, 32'h0000_0002, 4'b0001, 0, 0, ok_write);
+    check_register(CTRL, 32'h0000_0F02);
+    write_register(CTRL, 32'h0000_0403);
     axil_write(INIT_PSN, 32'hAABB_CCDD, 4'b0101, 0, 0, ok_write);
     check_register(INIT_PSN, 32'h00BB_00DD);
     axil_write(INIT_PSN, 32'h1122_3344, 4'b1010, 0, 0, ok_write);
@@ -2955,7 +3172,7 @@
       if (core)
         expect_equal("COUNT_PKT right after core reset", data, 32'h0);
       else
-        expect_equal("CTRL right after register reset", data, 32'h0000_0401);
+        expect_equal("CTRL right after register reset", data, 32'h0000_0403);
       check_register(INIT_PSN, {8'd0, psn_written});
       if (core)
         wait_core_ready(operation == 0);
@@ -3005,7 +3222,7 @@
     write_register(INIT_PSN, 32'h0000_1234);
     @(posedge clk);
     apply_reset(1'b0, 1'b1, 1'b0);
-    check_register(CTRL, 32'h0000_0401);
+    check_register(CTRL, 32'h0000_0403);
     check_register(INIT_PSN, 32'h0);
     for (int i = 0; i < 8; i++)
       queue_single(12, reference.epsn[12] + 24'(i));
