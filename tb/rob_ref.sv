// Packet-level reference model of rob_top
package rob_ref;

  localparam int FLOWS = 512;

  typedef enum int {
    ACCEPTED,
    DUPLICATE,
    OLD_DUPLICATE,
    OVERRUN
  } verdict_t;

  typedef struct {
    bit [511:0] data;
    bit [63:0]  keep;
    bit [63:0]  addr;
    bit         last;
  } dma_beat_t;

  typedef struct {
    bit [127:0] desc;
    longint     header_cycle;
  } ack_entry_t;

  class model;

    // Tracker state of every flow
    bit [23:0]  epsn [FLOWS];
    bit [3:0]   ack_count [FLOWS];
    bit [127:0] bitmap [FLOWS];

    // Register domain
    bit        enable;
    bit [3:0]  ack_every;
    bit [23:0] init_psn;
    bit [8:0]  init_cmd;

    // Counters and sticky bits of the core domain
    bit [31:0] count_pkt;
    bit [31:0] count_accept;
    bit [31:0] count_dup;
    bit [31:0] count_overrun;
    bit [31:0] count_holefill;
    bit [31:0] count_ack;
    bit [31:0] count_cpl;
    bit        dup_seen;
    bit        dup_seen_known;

    // Expected outputs, oldest first
    dma_beat_t  dma_expected [$];
    ack_entry_t ack_expected [$];
    bit [63:0]  cpl_expected [$];
    longint     placed_cycle [$];

    // Packet at the input
    bit        in_packet;
    bit        placing;
    bit [63:0] next_addr;
    bit [63:0] notice;

    // Outcome of the latest header
    verdict_t  last_verdict;

    // Class totals since the start of the run
    int unsigned verdicts [4];
    int unsigned max_ranges;

    function new();
      reg_reset();
      core_reset();
      foreach (verdicts[i]) verdicts[i] = 0;
      max_ranges = 0;
    endfunction

    // Core reset: packets in flight are lost and the tracker is left swept
    function void core_reset();
      foreach (epsn[f]) begin
        epsn[f] = '0;
        ack_count[f] = '0;
        bitmap[f] = '0;
      end
      count_pkt = 0;
      count_accept = 0;
      count_dup = 0;
      count_overrun = 0;
      count_holefill = 0;
      count_ack = 0;
      count_cpl = 0;
      dup_seen = 0;
      dup_seen_known = 1;
      dma_expected.delete();
      ack_expected.delete();
      cpl_expected.delete();
      placed_cycle.delete();
      in_packet = 0;
      placing = 0;
    endfunction

    function void reg_reset();
      enable = 1;
      ack_every = 4'd4;
      init_psn = '0;
      init_cmd = '0;
    endfunction

    function void flow_init(int flow, bit [23:0] psn);
      epsn[flow] = psn;
      ack_count[flow] = '0;
      bitmap[flow] = '0;
    endfunction

    function verdict_t classify(int flow, bit [23:0] psn);
      bit [23:0] distance;
      distance = psn - epsn[flow];
      if (distance[23])
        return OLD_DUPLICATE;
      if (distance < 24'd128)
        return bitmap[flow][psn[6:0]] ? DUPLICATE : ACCEPTED;
      return OVERRUN;
    endfunction

    // Received bit at an offset from the expected PSN
    function bit offset_bit(int flow, int offset);
      bit [23:0] psn;
      psn = epsn[flow] + 24'(offset);
      return bitmap[flow][psn[6:0]];
    endfunction

    function bit [127:0] descriptor(int flow);
      bit [128:0] received;
      bit [127:0] desc;
      int ranges;
      int start;
      for (int i = 0; i < 128; i++)
        received[i] = offset_bit(flow, i);
      received[128] = 1'b0;
      desc = '0;
      desc[8:0] = 9'(flow);
      desc[39:16] = epsn[flow];
      ranges = 0;
      start = 0;
      for (int i = 1; i <= 128; i++) begin
        if (received[i] && !received[i-1])
          start = i;
        if (!received[i] && received[i-1]) begin
          if (ranges < 4) begin
            desc[48 + 16 * ranges +: 7] = 7'(start);
            desc[56 + 16 * ranges +: 8] = 8'(i);
          end
          ranges++;
        end
      end
      desc[42:40] = ranges > 4 ? 3'd4 : 3'(ranges);
      desc[43] = ranges > 4;
      if (ranges > max_ranges)
        max_ranges = ranges;
      return desc;
    endfunction

    function void header(bit [127:0] fields, longint cycle);
      int flow;
      bit [23:0] psn;
      int advance;
      int every;
      flow = int'(fields[8:0]);
      psn = fields[39:16];
      last_verdict = classify(flow, psn);
      verdicts[last_verdict]++;
      advance = 0;
      count_pkt++;

      case (last_verdict)
        ACCEPTED: begin
          bitmap[flow][psn[6:0]] = 1'b1;
          while (advance < 128 && offset_bit(flow, advance))
            advance++;
          for (int i = 0; i < advance; i++)
            bitmap[flow][7'(epsn[flow] + 24'(i))] = 1'b0;
          epsn[flow] = epsn[flow] + 24'(advance);
          count_accept++;
          if (advance > 1)
            count_holefill++;
        end
        DUPLICATE, OLD_DUPLICATE: begin
          count_dup++;
          dup_seen = 1;
        end
        default:
          count_overrun++;
      endcase

      // ACK_EVERY of 0 acts as 1
      every = ack_every == 0 ? 1 : int'(ack_every);
      if (int'(ack_count[flow]) + 1 >= every) begin
        ack_expected.push_back('{descriptor(flow), cycle});
        ack_count[flow] = '0;
      end else begin
        ack_count[flow] = ack_count[flow] + 4'd1;
      end
    endfunction

    // One beat accepted on the fabric port
    function void beat(bit [511:0] data, bit [63:0] keep, bit last, longint cycle);
      dma_beat_t expected;
      bit [63:0] lanes;
      lanes = keep;
      if (!in_packet) begin
        header(data[127:0], cycle);
        placing = last_verdict == ACCEPTED;
        next_addr = data[127:64] - 64'd16;
        notice = {8'h01, data[55:40], data[39:16], 7'd0, data[8:0]};
        lanes[15:0] = '0;
      end
      if (placing) begin
        expected.data = data;
        expected.keep = lanes;
        expected.addr = next_addr;
        expected.last = last;
        dma_expected.push_back(expected);
        next_addr = next_addr + 64'd64;
        if (last)
          cpl_expected.push_back(notice);
      end
      in_packet = !last;
    endfunction

    // Output checks return an empty string or the fault
    function string dma_transfer(bit [511:0] data, bit [63:0] keep, bit [63:0] addr, bit last, longint cycle);
      dma_beat_t expected;
      if (dma_expected.size() == 0)
        return "beat on dma_* with none expected";
      expected = dma_expected.pop_front();
      if (last)
        placed_cycle.push_back(cycle);
      if (addr !== expected.addr || last !== expected.last || keep !== expected.keep)
        return $sformatf("dma beat: addr %h keep %h last %b, expected addr %h keep %h last %b",
                         addr, keep, last, expected.addr, expected.keep, expected.last);
      if (data !== expected.data)
        return $sformatf("dma beat at %h: data differs (lanes 0-15 %h, expected %h)",
                         addr, data[127:0], expected.data[127:0]);
      return "";
    endfunction

    function string ack_transfer(bit [127:0] desc, longint cycle, output longint latency);
      ack_entry_t expected;
      latency = 0;
      if (ack_expected.size() == 0)
        return $sformatf("ACK descriptor %h with none expected", desc);
      expected = ack_expected.pop_front();
      latency = cycle - expected.header_cycle;
      count_ack++;
      if (desc !== expected.desc)
        return $sformatf("ACK descriptor %h, expected %h", desc, expected.desc);
      return "";
    endfunction

    function string cpl_transfer(bit [63:0] data, longint cycle);
      bit [63:0] expected;
      if (cpl_expected.size() == 0)
        return $sformatf("completion %h with none expected", data);
      expected = cpl_expected.pop_front();
      count_cpl++;
      if (placed_cycle.size() == 0)
        return $sformatf("completion %h before the last beat of its packet left", data);
      if (placed_cycle.pop_front() >= cycle)
        return $sformatf("completion %h in the cycle of its packet's last beat", data);
      if (data !== expected)
        return $sformatf("completion %h, expected %h", data, expected);
      return "";
    endfunction

    function bit idle();
      return dma_expected.size() == 0 && ack_expected.size() == 0 && cpl_expected.size() == 0 && !in_packet;
    endfunction

    // Register contents when the block is quiet
    function bit [31:0] register(bit [11:0] addr);
      case (addr)
        12'h000: return {20'd0, ack_every, 7'd0, enable};
        12'h004: return {15'd0, dup_seen, 16'd0};
        12'h008: return {8'd0, init_psn};
        12'h00C: return {23'd0, init_cmd};
        12'h010: return count_pkt;
        12'h014: return count_accept;
        12'h018: return count_dup;
        12'h01C: return count_overrun;
        12'h020: return count_holefill;
        12'h024: return count_ack;
        12'h028: return count_cpl;
        default: return '0;
      endcase
    endfunction

  endclass

endpackage
