// Killdeer-ROB window tracker
// Each flow keeps its expected PSN, ACK count and 128-bit received bitmap in twelve macros, four flows
// to a word in lane flow[8:7]. A slot reads its word at RD, picks its lane at RDQ and is judged at UPD,
// and the result is written back at WB, where it also goes to the SACK encoder when it raised an ACK.
// Writes still in flight are patched in at RDQ, and the slot just ahead is forwarded at UPD, so that
// back-to-back packets of one flow see each other.
module rob_trk
  import rob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           cfg_ack_every,

  // PARSE slot
  input  logic                 slot_packet,
  input  logic                 slot_init,
  input  logic                 slot_sweep,
  input  logic [FLOW_BITS-1:0] slot_flow,
  input  logic [PSN_BITS-1:0]  slot_psn,
  input  logic                 slot_match_1,
  input  logic                 slot_match_2,
  input  logic                 slot_match_3,

  // Sweep after reset
  output logic                 sweep_busy,
  output logic [6:0]           sweep_addr,

  // Verdicts, events and credits
  output logic                 vd_valid,
  output logic                 vd_accept,
  output logic                 ev_pkt,
  output logic                 ev_accept,
  output logic                 ev_dup,
  output logic                 ev_overrun,
  output logic                 ev_holefill,
  output logic                 ack_credit_free,
  output logic                 init_done,

  // ACK requests to the encoder
  output logic                 ack_req_valid,
  output logic [FLOW_BITS-1:0] ack_req_flow,
  output logic [PSN_BITS-1:0]  ack_req_psn,
  output logic [WINDOW-1:0]    ack_req_bitmap
);

  localparam int COUNT_BITS = 4;
  localparam int LANE_BITS = 16;
  localparam int STATE_BITS = COUNT_BITS + PSN_BITS;
  localparam int STATE_SHARE = STATE_BITS / 4;

  // RD stage
  logic                 rd_packet;
  logic                 rd_init;
  logic                 rd_sweep;
  logic [FLOW_BITS-1:0] rd_flow;
  logic [PSN_BITS-1:0]  rd_psn;
  logic                 rd_match_1;
  logic                 rd_match_2;
  logic                 rd_match_3;

  // RDQ stage
  logic                  rdq_packet;
  logic                  rdq_init;
  logic                  rdq_sweep;
  logic [FLOW_BITS-1:0]  rdq_flow;
  logic [PSN_BITS-1:0]   rdq_psn;
  logic [PSN_BITS-8:0]   rdq_psn_high_next;
  logic [WINDOW-1:0]     rdq_psn_bit;
  logic [WINDOW-1:0]     rdq_above;
  logic                  rdq_match_1;
  logic [WINDOW-1:0]     rdq_bitmap;
  logic [PSN_BITS-1:0]   rdq_expected;
  logic [COUNT_BITS-1:0] rdq_count;

  // UPD stage
  logic                  upd_packet;
  logic                  upd_init;
  logic                  upd_sweep;
  logic                  upd_accept;
  logic                  upd_dup;
  logic                  upd_overrun;
  logic                  upd_holefill;
  logic                  upd_ack;
  logic                  upd_credit;
  logic [FLOW_BITS-1:0]  upd_flow;
  logic [WINDOW-1:0]     upd_bitmap;
  logic [PSN_BITS-1:0]   upd_expected;
  logic [COUNT_BITS-1:0] upd_count;

  // WB stage
  logic                  wb_init;
  logic                  wb_ack;
  logic [FLOW_BITS-1:0]  wb_flow;
  logic [WINDOW-1:0]     wb_bitmap;
  logic [PSN_BITS-1:0]   wb_expected;
  logic [COUNT_BITS-1:0] wb_count;

  // Sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_busy) begin
      sweep_addr <= sweep_addr + 7'd1;
      if (sweep_addr == 7'd127)
        sweep_busy <= 1'b0;
    end
  end

  // Macros
  logic              write_enable;
  logic [6:0]        write_addr;
  logic [63:0]       write_mask;
  logic [STATE_BITS-1:0] state_word;
  logic [63:0]       state_write [4];
  logic [63:0]       bitmap_write [8];
  logic [63:0]       state_read [4];
  logic [63:0]       bitmap_read [8];

  assign write_enable = upd_packet | upd_init | upd_sweep;
  assign write_addr = upd_flow[6:0];
  assign state_word = {upd_count, upd_expected};

  // A sweep slot clears all four lanes of its word. The 28 state bits are spread over the four
  // state macros, seven to a lane, so that every macro carries part of the state.
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      write_mask[lane*LANE_BITS +: LANE_BITS] = {LANE_BITS{upd_sweep || upd_flow[8:7] == 2'(lane)}};
    for (int m = 0; m < 4; m++)
      state_write[m] = {4{{(LANE_BITS - STATE_SHARE){1'b0}}, state_word[m*STATE_SHARE +: STATE_SHARE]}};
    for (int m = 0; m < 8; m++)
      bitmap_write[m] = {4{upd_bitmap[m*LANE_BITS +: LANE_BITS]}};
  end

  rob_rf128x64 u_st_0 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(state_read[0]),
    .write_enable, .write_addr, .write_data(state_write[0]), .write_mask
  );
  rob_rf128x64 u_st_1 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(state_read[1]),
    .write_enable, .write_addr, .write_data(state_write[1]), .write_mask
  );
  rob_rf128x64 u_st_2 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(state_read[2]),
    .write_enable, .write_addr, .write_data(state_write[2]), .write_mask
  );
  rob_rf128x64 u_st_3 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(state_read[3]),
    .write_enable, .write_addr, .write_data(state_write[3]), .write_mask
  );
  rob_rf128x64 u_bm_0 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(bitmap_read[0]),
    .write_enable, .write_addr, .write_data(bitmap_write[0]), .write_mask
  );
  rob_rf128x64 u_bm_1 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(bitmap_read[1]),
    .write_enable, .write_addr, .write_data(bitmap_write[1]), .write_mask
  );
  rob_rf128x64 u_bm_2 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(bitmap_read[2]),
    .write_enable, .write_addr, .write_data(bitmap_write[2]), .write_mask
  );
  rob_rf128x64 u_bm_3 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(bitmap_read[3]),
    .write_enable, .write_addr, .write_data(bitmap_write[3]), .write_mask
  );
  rob_rf128x64 u_bm_4 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(bitmap_read[4]),
    .write_enable, .write_addr, .write_data(bitmap_write[4]), .write_mask
  );
  rob_rf128x64 u_bm_5 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(bitmap_read[5]),
    .write_enable, .write_addr, .write_data(bitmap_write[5]), .write_mask
  );
  rob_rf128x64 u_bm_6 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(bitmap_read[6]),
    .write_enable, .write_addr, .write_data(bitmap_write[6]), .write_mask
  );
  rob_rf128x64 u_bm_7 (
    .clk, .read_enable(slot_packet), .read_addr(slot_flow[6:0]), .read_data(bitmap_read[7]),
    .write_enable, .write_addr, .write_data(bitmap_write[7]), .write_mask
  );

  // RD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_packet <= 1'b0;
      rd_init <= 1'b0;
      rd_sweep <= 1'b0;
    end else begin
      rd_packet <= slot_packet;
      rd_init <= slot_init;
      rd_sweep <= slot_sweep;
    end
  end

  always_ff @(posedge clk) begin
    rd_flow <= slot_flow;
    rd_psn <= slot_psn;
    rd_match_1 <= slot_match_1;
    rd_match_2 <= slot_match_2;
    rd_match_3 <= slot_match_3;
  end

  // Lane select
  logic [63:0]           state_lanes;
  logic [STATE_BITS-1:0] read_state;
  logic [WINDOW-1:0]     read_bitmap;
  logic [PSN_BITS-1:0]   read_expected;
  logic [COUNT_BITS-1:0] read_count;

  // The upper bits of each state lane hold no field and read back as zero
  logic unused_state;
  assign unused_state = ^{state_lanes[63:48+STATE_SHARE], state_lanes[47:32+STATE_SHARE],
                          state_lanes[31:16+STATE_SHARE], state_lanes[15:STATE_SHARE]};

  // Patch from the writes still in flight. The write three slots ahead lands on our read edge and
  // the one two slots ahead lands after it, so both come from the stage registers.
  always_comb begin
    for (int m = 0; m < 4; m++)
      state_lanes[m*LANE_BITS +: LANE_BITS] = state_read[m][rd_flow[8:7]*LANE_BITS +: LANE_BITS];
    for (int m = 0; m < 8; m++)
      read_bitmap[m*LANE_BITS +: LANE_BITS] = bitmap_read[m][rd_flow[8:7]*LANE_BITS +: LANE_BITS];
    for (int m = 0; m < 4; m++)
      read_state[m*STATE_SHARE +: STATE_SHARE] = state_lanes[m*LANE_BITS +: STATE_SHARE];
    read_expected = read_state[PSN_BITS-1:0];
    read_count = read_state[PSN_BITS +: COUNT_BITS];
    if (rd_match_3) begin
      read_bitmap = wb_bitmap;
      read_expected = wb_expected;
      read_count = wb_count;
    end
    if (rd_match_2) begin
      read_bitmap = upd_bitmap;
      read_expected = upd_expected;
      read_count = upd_count;
    end
  end

  // RDQ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdq_packet <= 1'b0;
      rdq_init <= 1'b0;
      rdq_sweep <= 1'b0;
    end else begin
      rdq_packet <= rd_packet;
      rdq_init <= rd_init;
      rdq_sweep <= rd_sweep;
    end
  end

  always_ff @(posedge clk) begin
    rdq_flow <= rd_flow;
    rdq_psn <= rd_psn;
    rdq_psn_high_next <= rd_psn[PSN_BITS-1:7] + 1'b1;
    for (int i = 0; i < WINDOW; i++) begin
      rdq_psn_bit[i] <= rd_psn[6:0] == 7'(i);
      rdq_above[i] <= 7'(i) > rd_psn[6:0];
    end
    rdq_match_1 <= rd_match_1;
    rdq_bitmap <= read_bitmap;
    rdq_expected <= read_expected;
    rdq_count <= read_count;
  end

  // Forwarding from the slot just ahead
  logic [WINDOW-1:0]     bitmap_old;
  logic [PSN_BITS-1:0]   expected_old;
  logic [COUNT_BITS-1:0] count_old;

  assign bitmap_old = rdq_match_1 ? upd_bitmap : rdq_bitmap;
  assign expected_old = rdq_match_1 ? upd_expected : rdq_expected;
  assign count_old = rdq_match_1 ? upd_count : rdq_count;

  // Classification
  logic [PSN_BITS-1:0] distance;
  logic                at_head;
  logic                in_window;
  logic                old_duplicate;
  logic                bit_seen;
  logic                next_seen;
  logic                accept;
  logic                hole_fill;

  // The bit at the expected PSN is always clear, so a packet at the head is always accepted
  assign distance = rdq_psn - expected_old;
  assign at_head = rdq_psn == expected_old;
  assign in_window = distance[PSN_BITS-1:7] == '0;
  assign old_duplicate = distance[PSN_BITS-1];
  assign bit_seen = |(bitmap_old & rdq_psn_bit);
  assign next_seen = |(bitmap_old & {rdq_psn_bit[WINDOW-2:0], rdq_psn_bit[WINDOW-1]});
  assign accept = in_window & ~bit_seen;
  assign hole_fill = at_head & next_seen;

  // Advance
  // A packet at the head advances to the first clear bit after it. We search above the head first
  // and then from bit 0, which always stops at the head itself, so a full bitmap advances by 128.
  logic [WINDOW-1:0] clear_above;
  logic [WINDOW-1:0] reach_above;
  logic [WINDOW-1:0] reach_all;
  logic              wrap;
  logic [6:0]        first_above;
  logic [6:0]        first_all;
  logic [WINDOW-1:0] keep;

  function automatic logic [WINDOW-1:0] prefix_or(input logic [WINDOW-1:0] value);
    logic [WINDOW-1:0] result;
    result = value;
    for (int step = 1; step < WINDOW; step = step * 2)
      result = result | (result << step);
    return result;
  endfunction

  // Lowest set bit by a tree of pairs, so that the index does not wait for the prefix
  function automatic logic [6:0] first_index(input logic [WINDOW-1:0] value);
    logic [WINDOW-1:0] found;
    logic [6:0]        index [WINDOW];
    found = value;
    for (int i = 0; i < WINDOW; i++)
      index[i] = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (WINDOW >> (level + 1)); node++) begin
        index[node] = found[2*node] ? index[2*node] : index[2*node+1] | 7'(1 << level);
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return index[0];
  endfunction

  assign clear_above = ~bitmap_old & rdq_above;
  assign reach_above = prefix_or(clear_above);
  assign reach_all = prefix_or(~bitmap_old);
  assign wrap = ~reach_above[WINDOW-1];
  assign first_above = first_index(clear_above);
  assign first_all = first_index(~bitmap_old);
  assign keep = (~(rdq_above | rdq_psn_bit) | reach_above) & (reach_all | {WINDOW{~wrap}});

  // New state
  logic [WINDOW-1:0]     bitmap_new;
  logic [PSN_BITS-1:0]   expected_new;
  logic [COUNT_BITS-1:0] count_new;
  logic                  count_reached;
  logic                  ack_raise;
  logic [COUNT_BITS-1:0] every_last;

  always_comb begin
    bitmap_new = bitmap_old | (rdq_psn_bit & {WINDOW{accept}});
    expected_new = expected_old;
    if (at_head) begin
      bitmap_new = bitmap_old & keep;
      expected_new = wrap ? {rdq_psn_high_next, first_all} : {rdq_psn[PSN_BITS-1:7], first_above};
    end
    if (!rdq_packet) begin
      bitmap_new = '0;
      expected_new = rdq_psn;
    end
  end

  // ACK trigger
  always_ff @(posedge clk)
    every_last <= cfg_ack_every == '0 ? '0 : cfg_ack_every - 1'b1;

  assign count_reached = count_old >= every_last;
  assign ack_raise = count_reached;
  assign count_new = ack_raise || !rdq_packet ? '0 : count_old + 1'b1;

  // UPD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_packet <= 1'b0;
      upd_init <= 1'b0;
      upd_sweep <= 1'b0;
      upd_accept <= 1'b0;
      upd_dup <= 1'b0;
      upd_overrun <= 1'b0;
      upd_holefill <= 1'b0;
      upd_ack <= 1'b0;
      upd_credit <= 1'b0;
    end else begin
      upd_packet <= rdq_packet;
      upd_init <= rdq_init;
      upd_sweep <= rdq_sweep;
      upd_accept <= rdq_packet & accept;
      upd_dup <= rdq_packet & (old_duplicate | in_window & bit_seen);
      upd_overrun <= rdq_packet & ~old_duplicate & ~in_window;
      upd_holefill <= rdq_packet & hole_fill;
      upd_ack <= rdq_packet & ack_raise;
      upd_credit <= rdq_packet & ~ack_raise;
    end
  end

  always_ff @(posedge clk) begin
    upd_flow <= rdq_flow;
    upd_bitmap <= bitmap_new;
    upd_expected <= expected_new;
    upd_count <= count_new;
  end

  assign vd_valid = upd_packet;
  assign vd_accept = upd_accept;
  assign ev_pkt = upd_packet;
  assign ev_accept = upd_accept;
  assign ev_dup = upd_dup;
  assign ev_overrun = upd_overrun;
  assign ev_holefill = upd_holefill;
  assign ack_credit_free = upd_credit;

  // WB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_init <= 1'b0;
      wb_ack <= 1'b0;
    end else begin
      wb_init <= upd_init;
      wb_ack <= upd_ack;
    end
  end

  always_ff @(posedge clk) begin
    wb_flow <= upd_flow;
    wb_bitmap <= upd_bitmap;
    wb_expected <= upd_expected;
    wb_count <= upd_count;
  end

  assign init_done = wb_init;
  assign ack_req_valid = wb_ack;
  assign ack_req_flow = wb_flow;
  assign ack_req_psn = wb_expected;
  assign ack_req_bitmap = wb_bitmap;

endmodule
