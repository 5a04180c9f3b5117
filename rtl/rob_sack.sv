// Killdeer-ROB SACK encoder
// An ACK request carries the flow's written-back bitmap and expected PSN. EDGE rotates the bitmap so
// that offset 0 is the expected PSN, RANK numbers every run start and end from the low end, and FIND
// picks the first four runs with eight finders and builds the descriptor. The descriptor goes straight
// to the port register when the queue in front of it is empty.
module rob_sack
  import rob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ACK requests from the tracker
  input  logic                 ack_req_valid,
  input  logic [FLOW_BITS-1:0] ack_req_flow,
  input  logic [PSN_BITS-1:0]  ack_req_psn,
  input  logic [WINDOW-1:0]    ack_req_bitmap,

  // ACK descriptor port
  output logic                 ack_valid,
  input  logic                 ack_ready,
  output logic [127:0]         ack_desc,

  // Credit return and counter event
  output logic                 ackq_free,
  output logic                 ev_ack
);

  localparam int RANGES = N_EF / 2;
  localparam int BLOCK = 8;
  localparam int BLOCKS = WINDOW / BLOCK;
  localparam int COUNTED = WINDOW - BLOCK;
  localparam int DESC_BITS = FLOW_BITS + PSN_BITS + 4 + RANGES * 15;

  if (N_EF != 8) begin : gen_finder_check
    $error("rob_sack finds every range in one pass and needs N_EF of 8");
  end

  // EDGE
  logic                 edge_valid;
  logic [FLOW_BITS-1:0] edge_flow;
  logic [PSN_BITS-1:0]  edge_psn;
  logic [WINDOW-1:1]    edge_bits;
  logic [BLOCKS-2:0][2:0] edge_block_starts;
  logic [2*WINDOW-1:0]  rotated;
  logic [COUNTED-1:0]   ordered;
  logic [BLOCKS-2:0][2:0] block_starts;
  logic [COUNTED-1:0]   starts;

  assign rotated = {ack_req_bitmap, ack_req_bitmap} >> ack_req_psn[6:0];
  assign ordered = {rotated[COUNTED-1:1], 1'b0};

  // Run starts in each block of eight. A block holds four at most. RANK needs the
  // counts of the blocks below each offset only, so the top block is not counted.
  assign starts = ordered & ~{ordered[COUNTED-2:0], 1'b0};

  always_comb begin
    for (int b = 0; b < BLOCKS - 1; b++) begin
      block_starts[b] = '0;
      for (int j = 0; j < BLOCK; j++)
        block_starts[b] = block_starts[b] + {2'b00, starts[b * BLOCK + j]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      edge_valid <= 1'b0;
    else
      edge_valid <= ack_req_valid;
  end

  always_ff @(posedge clk) begin
    edge_flow <= ack_req_flow;
    edge_psn <= ack_req_psn;
    edge_bits <= rotated[WINDOW-1:1];
    edge_block_starts <= block_starts;
  end

  // Offset 0 is the expected PSN and always clear
  logic unused_rotated;
  assign unused_rotated = ^{rotated[2*WINDOW-1:WINDOW], rotated[0]};

  // RANK
  logic [WINDOW:1][3:0] rank_code;
  logic [2:0] range_count;
  logic       range_more;

  rob_sack_rank #(
    .BLOCK(BLOCK),
    .BLOCKS(BLOCKS)
  ) u_rank (
    .bits(edge_bits),
    .block_starts(edge_block_starts),
    .rank_code,
    .range_count,
    .range_more
  );

  logic                 rank_valid;
  logic [FLOW_BITS-1:0] rank_flow;
  logic [PSN_BITS-1:0]  rank_psn;
  logic [WINDOW:1][3:0] rank_code_q;
  logic [2:0]           rank_count;
  logic                 rank_more;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rank_valid <= 1'b0;
    else
      rank_valid <= edge_valid;
  end

  always_ff @(posedge clk) begin
    rank_flow <= edge_flow;
    rank_psn <= edge_psn;
    rank_code_q <= rank_code;
    rank_count <= range_count;
    rank_more <= range_more;
  end

  // FIND
  logic [RANGES-1:0][6:0] range_start;
  logic [RANGES-1:0][7:0] range_end;

  always_comb begin
    for (int r = 0; r < RANGES; r++) begin
      range_start[r] = '0;
      range_end[r] = '0;
      for (int i = 1; i <= WINDOW; i++) begin
        if (i < WINDOW && rank_code_q[i] == {1'b1, 2'(r), 1'b0})
          range_start[r] = range_start[r] | 7'(i);
        if (rank_code_q[i] == {1'b1, 2'(r), 1'b1})
          range_end[r] = range_end[r] | 8'(i);
      end
    end
  end

  logic [DESC_BITS-1:0] desc;

  always_comb begin
    desc[FLOW_BITS-1:0] = rank_flow;
    desc[FLOW_BITS +: PSN_BITS] = rank_psn;
    desc[FLOW_BITS + PSN_BITS +: 4] = {rank_more, rank_count};
    for (int r = 0; r < RANGES; r++)
      desc[FLOW_BITS + PSN_BITS + 4 + r * 15 +: 15] = {range_end[r], range_start[r]};
  end

  // Queue and port
  logic [DESC_BITS-1:0] port_desc;

  rob_sack_queue #(
    .WIDTH(DESC_BITS),
    .DEPTH(ACK_DEPTH)
  ) u_queue (
    .clk,
    .rst_n,
    .scan_en,
    .push_valid(rank_valid),
    .push_data(desc),
    .port_valid(ack_valid),
    .port_ready(ack_ready),
    .port_data(port_desc),
    .port_taken(ackq_free)
  );

  assign ev_ack = ackq_free;

  always_comb begin
    ack_desc = '0;
    ack_desc[8:0] = port_desc[FLOW_BITS-1:0];
    ack_desc[39:16] = port_desc[FLOW_BITS +: PSN_BITS];
    ack_desc[43:40] = port_desc[FLOW_BITS + PSN_BITS +: 4];
    for (int r = 0; r < RANGES; r++) begin
      ack_desc[48 + 16 * r +: 7] = port_desc[FLOW_BITS + PSN_BITS + 4 + r * 15 +: 7];
      ack_desc[56 + 16 * r +: 8] = port_desc[FLOW_BITS + PSN_BITS + 11 + r * 15 +: 8];
    end
  end

endmodule
