// AXI4-Lite register slave and configuration on reg_clk
//
// We take one write and one read at a time, each address and data registered before
// use. Configuration lives here, while counters and sticky bits are read straight from
// their clk-domain flops, which is safe because reg_clk is clk/2 and phase aligned.
// A write-one-to-clear of STATUS is passed on when its response is accepted, and the
// clk side applies it one clk cycle late, so that a read in flight with that write
// still returns the bits before the clear.
// A flow-init command ends only on an acknowledgement from a core that is out of reset, and
// INIT_BUSY already reads 0 in that cycle. A command that still reads busy when the core
// takes a reset is kept, so we run it again after the sweep.
module rob_csr
  import rob_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        gate_n,

  // AXI4-Lite
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  // No register has bits in the top byte
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // Configuration
  output logic        cfg_enable,
  output logic [3:0]  cfg_ack_every,

  // Flow-init command, four-phase with u_stat
  output logic        init_request,
  output logic [8:0]  init_flow,
  output logic [23:0] init_command_psn,
  input  logic        init_ack,
  input  logic        core_rst_n,

  // Sticky clear toward u_stat
  output logic        status_write,
  output logic        status_clear_dup,

  // Status and counters from the clk domain
  input  logic        sweep_busy,
  input  logic        dup_seen,
  input  logic [31:0] count_pkt,
  input  logic [31:0] count_accept,
  input  logic [31:0] count_dup,
  input  logic [31:0] count_overrun,
  input  logic [31:0] count_holefill,
  input  logic [31:0] count_ack,
  input  logic [31:0] count_cpl
);

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [11:0] write_address;
  logic [23:0] write_data;
  logic [2:0]  write_strobe;
  logic [11:0] read_address;
  logic        write_perform;
  logic        write_done;
  logic        read_perform;
  logic        read_done;
  logic [23:0] init_psn;
  logic [31:0] read_value;
  logic        init_end;
  logic        init_busy;

  // The port handshakes fall as soon as reg_rst_n is asserted, so that a request taken in the
  // cycles before the registers reset gets no response
  assign axil_awready = awready_q && gate_n;
  assign axil_wready = wready_q && gate_n;
  assign axil_arready = arready_q && gate_n;
  assign axil_bvalid = bvalid_q && gate_n;
  assign axil_rvalid = rvalid_q && gate_n;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // Write address and data, either order
  always_ff @(posedge reg_clk) begin
    if (awready_q) begin
      write_address <= axil_awaddr;
    end
    if (wready_q) begin
      write_data <= axil_wdata[23:0];
      write_strobe <= axil_wstrb[2:0];
    end
  end

  // A flow-init write that meets the end of the previous command waits one cycle, so that the
  // request drops between the two commands and u_stat sees the handshake restart
  assign write_perform = !awready_q && !wready_q && !bvalid_q && !(write_address == REG_INIT_CMD && init_end);
  assign write_done = bvalid_q && axil_bready;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      bvalid_q <= 1'b0;
      status_write <= 1'b0;
    end else begin
      if (axil_awvalid && awready_q) begin
        awready_q <= 1'b0;
      end else if (write_done) begin
        awready_q <= 1'b1;
      end

      if (axil_wvalid && wready_q) begin
        wready_q <= 1'b0;
      end else if (write_done) begin
        wready_q <= 1'b1;
      end

      if (write_perform) begin
        bvalid_q <= 1'b1;
      end else if (write_done) begin
        bvalid_q <= 1'b0;
      end

      status_write <= write_done && write_address == REG_STATUS;
    end
  end

  assign status_clear_dup = write_strobe[2] && write_data[16];

  // Configuration registers
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cfg_enable <= 1'b1;
      cfg_ack_every <= 4'd4;
      init_psn <= '0;
    end else if (write_perform) begin
      if (write_address == REG_CTRL) begin
        if (write_strobe[0]) begin
          cfg_enable <= write_data[0];
        end
        if (write_strobe[1]) begin
          cfg_ack_every <= write_data[11:8];
        end
      end

      if (write_address == REG_INIT_PSN) begin
        if (write_strobe[0]) begin
          init_psn[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          init_psn[15:8] <= write_data[15:8];
        end
        if (write_strobe[2]) begin
          init_psn[23:16] <= write_data[23:16];
        end
      end
    end
  end

  // Flow-init command
  assign init_end = init_ack && core_rst_n;
  assign init_busy = init_request && !init_end;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      init_request <= 1'b0;
      init_flow <= '0;
      init_command_psn <= '0;
    end else if (write_perform && write_address == REG_INIT_CMD && !init_request) begin
      init_request <= 1'b1;
      init_command_psn <= init_psn;
      if (write_strobe[0]) begin
        init_flow[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        init_flow[8] <= write_data[8];
      end
    end else if (init_end) begin
      init_request <= 1'b0;
    end
  end

  // Read channel
  assign read_perform = !arready_q && !rvalid_q;
  assign read_done = rvalid_q && axil_rready;

  always_ff @(posedge reg_clk) begin
    if (arready_q) begin
      read_address <= axil_araddr;
    end
  end

  always_comb begin
    case (read_address)
      REG_CTRL:           read_value = {20'd0, cfg_ack_every, 7'd0, cfg_enable};
      REG_STATUS:         read_value = {15'd0, dup_seen, 14'd0, init_busy, sweep_busy};
      REG_INIT_PSN:       read_value = {8'd0, init_psn};
      REG_INIT_CMD:       read_value = {23'd0, init_flow};
      REG_COUNT_PKT:      read_value = count_pkt;
      REG_COUNT_ACCEPT:   read_value = count_accept;
      REG_COUNT_DUP:      read_value = count_dup;
      REG_COUNT_OVERRUN:  read_value = count_overrun;
      REG_COUNT_HOLEFILL: read_value = count_holefill;
      REG_COUNT_ACK:      read_value = count_ack;
      REG_COUNT_CPL:      read_value = count_cpl;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
      axil_rdata <= '0;
    end else begin
      if (axil_arvalid && arready_q) begin
        arready_q <= 1'b0;
      end else if (read_done) begin
        arready_q <= 1'b1;
      end

      if (read_perform) begin
        rvalid_q <= 1'b1;
        axil_rdata <= read_value;
      end else if (read_done) begin
        rvalid_q <= 1'b0;
      end
    end
  end

endmodule
