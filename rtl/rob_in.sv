// Fabric input port, credit accounting and flow-init slot insertion
//
// Every beat accepted on the fabric port is registered once, at E0, and goes from that
// register to the staging write port of u_plc, and a first beat also to u_parse as the
// header. Nothing behind the port register stalls, so it is the only entry we need,
// and fab_tready is set one cycle ahead from credit counts that keep room for the two
// beats a registered ready can let in. A flow-init command takes the header position
// of a cycle in which fab_tready is low.
module rob_in
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_n,

  // Fabric stream
  input  logic         fab_tvalid,
  output logic         fab_tready,
  input  logic [511:0] fab_tdata,
  input  logic [63:0]  fab_tkeep,
  input  logic         fab_tlast,

  // Configuration and tracker state
  input  logic         cfg_enable,
  input  logic         sweep_busy,

  // Flow-init request
  input  logic         init_req,
  input  logic [8:0]   init_flow,
  input  logic [23:0]  init_psn,
  output logic         init_taken,

  // Header and init slot to u_parse
  output logic         in_hdr_valid,
  output logic [127:0] in_hdr,
  output logic         in_init_valid,
  output logic [8:0]   in_init_flow,
  output logic [23:0]  in_init_psn,

  // Staging write stream to u_plc
  output logic         stg_wr_valid,
  output logic [511:0] stg_wr_data,
  output logic [63:0]  stg_wr_keep,
  output logic         stg_wr_last,
  output logic         stg_wr_first,

  // Credit returns
  input  logic         stg_free,
  input  logic         ack_credit_free,
  input  logic         ackq_free
);

  localparam int ACK_COUNT_BITS = $clog2(ACK_DEPTH + 1);

  logic                      tready_q;
  logic                      transfer;
  logic                      first_beat;
  logic [6:0]                staging_used;
  logic [ACK_COUNT_BITS-1:0] ack_used;
  logic                      init_pending;
  logic                      init_insert;
  logic                      credit_ok;

  // The port falls as soon as rst_n is asserted, and the beats that the port register still
  // takes before the reset reaches it are cleared with everything else
  assign fab_tready = tready_q && gate_n;
  assign transfer = fab_tvalid && tready_q && rst_n;

  // Port register
  always_ff @(posedge clk) begin
    stg_wr_data <= fab_tdata;
    stg_wr_keep <= fab_tkeep;
    stg_wr_last <= fab_tlast;
    stg_wr_first <= first_beat;
  end

  assign in_hdr = stg_wr_data[127:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stg_wr_valid <= 1'b0;
      in_hdr_valid <= 1'b0;
      first_beat <= 1'b1;
    end else begin
      stg_wr_valid <= transfer;
      in_hdr_valid <= transfer && first_beat;
      if (transfer) begin
        first_beat <= fab_tlast;
      end
    end
  end

  // Credit counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_used <= '0;
    end else begin
      staging_used <= staging_used + 7'(transfer) - 7'(stg_free);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_used <= '0;
    end else begin
      ack_used <= ack_used + ACK_COUNT_BITS'(transfer && first_beat)
                  - ACK_COUNT_BITS'(ack_credit_free) - ACK_COUNT_BITS'(ackq_free);
    end
  end

  // The staging credit also bounds the verdict FIFO, which therefore has no credit of
  // its own. Every packet with a verdict waiting holds at least one staging beat,
  // except a partly received newest packet, and that one is then the only packet.
  assign credit_ok = (staging_used <= 7'(STAGING_DEPTH - 2))
                     && (ack_used <= ACK_COUNT_BITS'(ACK_DEPTH - 2));

  // Flow-init slot
  assign init_pending = init_req && !init_taken;
  assign init_insert = init_pending && !tready_q && !sweep_busy;

  assign init_taken = in_init_valid;

  always_ff @(posedge clk) begin
    in_init_flow <= init_flow;
    in_init_psn <= init_psn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_init_valid <= 1'b0;
    end else begin
      in_init_valid <= init_insert;
    end
  end

  // Ready for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= cfg_enable && !sweep_busy && credit_ok && !(init_pending && !init_insert);
    end
  end

endmodule
