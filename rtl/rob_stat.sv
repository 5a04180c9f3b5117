// Event counters, sticky status and the clk side of the flow-init handshake
//
// Counters and sticky bits count events of the tracker, the SACK encoder and the
// completion port, and the register slave reads them directly. The sticky clear comes
// from reg_clk as a two-cycle pulse and is applied in its second clk cycle only. A
// flow-init request is handed to u_in once, and acknowledged after every init slot
// that entered the tracker has been written back.
module rob_stat (
  input  logic        clk,
  input  logic        rst_n,

  // Events
  input  logic        ev_pkt,
  input  logic        ev_accept,
  input  logic        ev_dup,
  input  logic        ev_overrun,
  input  logic        ev_holefill,
  input  logic        ev_ack,
  input  logic        ev_cpl,

  // Counters and sticky bits
  output logic [31:0] count_pkt,
  output logic [31:0] count_accept,
  output logic [31:0] count_dup,
  output logic [31:0] count_overrun,
  output logic [31:0] count_holefill,
  output logic [31:0] count_ack,
  output logic [31:0] count_cpl,
  output logic        dup_seen,

  // Sticky clear from u_csr
  input  logic        status_write,
  input  logic        status_clear_dup,

  // Flow-init handshake
  input  logic        init_request,
  output logic        init_ack,
  output logic        init_req,
  input  logic        init_taken,
  input  logic        init_done
);

  logic       status_write_seen;
  logic       clear_strobe;
  logic       init_issued;
  logic [1:0] init_slots;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_pkt <= '0;
      count_accept <= '0;
      count_dup <= '0;
      count_overrun <= '0;
      count_holefill <= '0;
      count_ack <= '0;
      count_cpl <= '0;
    end else begin
      count_pkt <= count_pkt + 32'(ev_pkt);
      count_accept <= count_accept + 32'(ev_accept);
      count_dup <= count_dup + 32'(ev_dup);
      count_overrun <= count_overrun + 32'(ev_overrun);
      count_holefill <= count_holefill + 32'(ev_holefill);
      count_ack <= count_ack + 32'(ev_ack);
      count_cpl <= count_cpl + 32'(ev_cpl);
    end
  end

  // Sticky bits, an event in the clear cycle wins
  assign clear_strobe = status_write && status_write_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_write_seen <= 1'b0;
      dup_seen <= 1'b0;
    end else begin
      status_write_seen <= status_write;
      dup_seen <= ev_dup || (dup_seen && !(clear_strobe && status_clear_dup));
    end
  end

  // Flow-init handshake
  assign init_req = init_request && !init_issued && !init_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_issued <= 1'b0;
      init_ack <= 1'b0;
      init_slots <= '0;
    end else begin
      init_slots <= init_slots + 2'(init_taken) - 2'(init_done);
      if (!init_request) begin
        init_issued <= 1'b0;
        init_ack <= 1'b0;
      end else begin
        if (init_taken) begin
          init_issued <= 1'b1;
        end
        if (init_issued && init_slots == 2'd0) begin
          init_ack <= 1'b1;
        end
      end
    end
  end

endmodule
