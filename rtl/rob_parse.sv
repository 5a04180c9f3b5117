// Header fields and same-flow compares for the tracker slots
module rob_parse
  import rob_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Header and flow-init slot from the input
  input  logic                 in_hdr_valid,
  input  logic [127:0]         in_hdr,
  input  logic                 in_init_valid,
  input  logic [FLOW_BITS-1:0] in_init_flow,
  input  logic [PSN_BITS-1:0]  in_init_psn,

  // Sweep slots from the tracker
  input  logic                 sweep_busy,
  input  logic [6:0]           sweep_addr,

  // PARSE slot
  output logic                 slot_packet,
  output logic                 slot_init,
  output logic                 slot_sweep,
  output logic [FLOW_BITS-1:0] slot_flow,
  output logic [PSN_BITS-1:0]  slot_psn,
  output logic                 slot_match_1,
  output logic                 slot_match_2,
  output logic                 slot_match_3
);

  logic                 ahead2_valid;
  logic                 ahead2_sweep;
  logic [FLOW_BITS-1:0] ahead2_flow;
  logic                 ahead3_valid;
  logic                 ahead3_sweep;
  logic [FLOW_BITS-1:0] ahead3_flow;

  logic [FLOW_BITS-1:0] new_flow;
  logic [PSN_BITS-1:0]  new_psn;

  // A slot ahead overwrites our lane when it writes the same word and either our lane or, for a
  // sweep slot, all four lanes.
  function automatic logic overwrites(input logic valid, input logic sweep,
                                      input logic [FLOW_BITS-1:0] ahead,
                                      input logic [FLOW_BITS-1:0] flow);
    return valid && ahead[6:0] == flow[6:0] && (sweep || ahead[8:7] == flow[8:7]);
  endfunction

  // Incoming slot
  always_comb begin
    new_flow = in_hdr[FLOW_BITS-1:0];
    new_psn = in_hdr[16 +: PSN_BITS];
    if (in_init_valid) begin
      new_flow = in_init_flow;
      new_psn = in_init_psn;
    end
    if (sweep_busy) begin
      new_flow = {2'b00, sweep_addr};
      new_psn = '0;
    end
  end

  // PARSE register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_packet <= 1'b0;
      slot_init <= 1'b0;
      slot_sweep <= 1'b0;
    end else begin
      slot_packet <= in_hdr_valid;
      slot_init <= in_init_valid;
      slot_sweep <= sweep_busy;
    end
  end

  always_ff @(posedge clk) begin
    slot_flow <= new_flow;
    slot_psn <= new_psn;
    slot_match_1 <= overwrites(slot_packet | slot_init | slot_sweep, slot_sweep, slot_flow, new_flow);
    slot_match_2 <= overwrites(ahead2_valid, ahead2_sweep, ahead2_flow, new_flow);
    slot_match_3 <= overwrites(ahead3_valid, ahead3_sweep, ahead3_flow, new_flow);
  end

  // Slots at RD and RDQ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead2_valid <= 1'b0;
      ahead3_valid <= 1'b0;
    end else begin
      ahead2_valid <= slot_packet | slot_init | slot_sweep;
      ahead3_valid <= ahead2_valid;
    end
  end

  always_ff @(posedge clk) begin
    ahead2_sweep <= slot_sweep;
    ahead2_flow <= slot_flow;
    ahead3_sweep <= ahead2_sweep;
    ahead3_flow <= ahead2_flow;
  end

  // Header bits that the parser does not use travel in the staging buffer
  logic unused_header;
  assign unused_header = ^{in_hdr[127:40], in_hdr[15:9]};

  // Only one slot source is active in a cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(in_hdr_valid) + 32'(in_init_valid) + 32'(sweep_busy) <= 1)
        else $error("rob_parse: more than one slot source in one cycle");
    end
  end

endmodule
