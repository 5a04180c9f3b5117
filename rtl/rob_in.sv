// Fabric input port, credit accounting and flow-init slot insertion
//
// Every beat accepted on the fabric port is registered once (edge E0) and from there
// goes to the staging write port of u_plc, and a first beat also goes to u_parse as
// the header. Nothing behind that register stalls, so fab_tready is the only flow
// control: it is computed one cycle ahead from credit counts that leave room for the
// beat accepted on the deciding edge and the one after it. A flow-init command gets
// its tracker slot in a cycle with fab_tready low, in place of a header.
module rob_in
  import rob_pkg::*;
#(
  parameter int ACK_CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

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

  localparam int ACK_COUNT_BITS = $clog2(ACK_CREDITS + 1);

  logic                      tready_q;
  logic                      transfer;
  logic                      first_beat;
  logic [6:0]                staging_used;
  logic [ACK_COUNT_BITS-1:0] ack_used;
  logic                      init_pending;
  logic                      init_insert;
  logic                      credit_ok;

  assign fab_tready = tready_q && rst_n;
  assign transfer = fab_tvalid && fab_tready;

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

  // The staging credit also bounds the verdict FIFO, so that FIFO has no credit of its
  // own. Every packet with a verdict waiting holds at least one staging beat, except a
  // partly received newest packet, and that one is then the only packet waiting.
  assign credit_ok = (staging_used <= 7'(STAGING_DEPTH - 2))
                     && (ack_used <= ACK_COUNT_BITS'(ACK_CREDITS - 2));

  // Flow-init slot
  assign init_pending = init_req && !init_taken;
  assign init_insert = init_pending && !tready_q && !sweep_busy;

  always_ff @(posedge clk) begin
    in_init_flow <= init_flow;
    in_init_psn <= init_psn;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_init_valid <= 1'b0;
      init_taken <= 1'b0;
    end else begin
      in_init_valid <= init_insert;
      init_taken <= init_insert;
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
