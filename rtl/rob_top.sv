// Killdeer-ROB receive reorder and SACK engine
module rob_top
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // Scan, chains stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // Fabric stream in
  input  logic         fab_tvalid,
  output logic         fab_tready,
  input  logic [511:0] fab_tdata,
  input  logic [63:0]  fab_tkeep,
  input  logic         fab_tlast,

  // Placement to host DMA
  output logic         dma_valid,
  input  logic         dma_ready,
  output logic [511:0] dma_data,
  output logic [63:0]  dma_keep,
  output logic [63:0]  dma_addr,
  output logic         dma_last,

  // ACK descriptors
  output logic         ack_valid,
  input  logic         ack_ready,
  output logic [127:0] ack_desc,

  // Completion notices
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // AXI4-Lite on reg_clk
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready
);

  // Reset synchronizers
  logic core_rst_n;
  logic core_gate_n;
  logic reg_rst_sync_n;
  logic reg_gate_n;

  rob_reset_sync u_rst_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .sync_reset_n (core_rst_n),
    .gate_n       (core_gate_n)
  );

  rob_reset_sync u_reg_rst_sync (
    .clk          (reg_clk),
    .reset_n      (reg_rst_n),
    .sync_reset_n (reg_rst_sync_n),
    .gate_n       (reg_gate_n)
  );

  // Configuration and status
  logic                 cfg_enable;
  logic [3:0]           cfg_ack_every;
  logic                 init_request;
  logic                 init_ack;
  logic [FLOW_BITS-1:0] init_flow;
  logic [PSN_BITS-1:0]  init_command_psn;
  logic                 init_req;
  logic                 init_taken;
  logic                 init_done;
  logic                 status_write;
  logic                 status_clear_dup;
  logic                 dup_seen;
  logic [31:0]          count_pkt;
  logic [31:0]          count_accept;
  logic [31:0]          count_dup;
  logic [31:0]          count_overrun;
  logic [31:0]          count_holefill;
  logic [31:0]          count_ack;
  logic [31:0]          count_cpl;

  // Input to parser and placement
  logic                 in_hdr_valid;
  logic [127:0]         in_hdr;
  logic                 in_init_valid;
  logic [FLOW_BITS-1:0] in_init_flow;
  logic [PSN_BITS-1:0]  in_init_psn;
  logic                 stg_wr_valid;
  logic [511:0]         stg_wr_data;
  logic [63:0]          stg_wr_keep;
  logic                 stg_wr_last;
  logic                 stg_wr_first;

  // Parser to tracker
  logic                 slot_packet;
  logic                 slot_init;
  logic                 slot_sweep;
  logic [FLOW_BITS-1:0] slot_flow;
  logic [PSN_BITS-1:0]  slot_psn;
  logic                 slot_match_1;
  logic                 slot_match_2;
  logic                 slot_match_3;
  logic                 sweep_busy;
  logic [6:0]           sweep_addr;

  // Tracker results
  logic                 vd_valid;
  logic                 vd_accept;
  logic                 ev_pkt;
  logic                 ev_accept;
  logic                 ev_dup;
  logic                 ev_overrun;
  logic                 ev_holefill;
  logic                 ev_ack;
  logic                 ev_cpl;
  logic                 ack_req_valid;
  logic [FLOW_BITS-1:0] ack_req_flow;
  logic [PSN_BITS-1:0]  ack_req_psn;
  logic [WINDOW-1:0]    ack_req_bitmap;

  // Credit returns
  logic                 stg_free;
  logic                 ack_credit_free;
  logic                 ackq_free;

  // Completions
  logic                 cpl_reserve;
  logic [CPL_BITS-1:0]  cpl_info;
  logic                 cpl_commit;
  logic                 cpl_release;

  rob_in u_in (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .gate_n          (core_gate_n),
    .fab_tvalid      (fab_tvalid),
    .fab_tready      (fab_tready),
    .fab_tdata       (fab_tdata),
    .fab_tkeep       (fab_tkeep),
    .fab_tlast       (fab_tlast),
    .cfg_enable      (cfg_enable),
    .sweep_busy      (sweep_busy),
    .init_req        (init_req),
    .init_flow       (init_flow),
    .init_psn        (init_command_psn),
    .init_taken      (init_taken),
    .in_hdr_valid    (in_hdr_valid),
    .in_hdr          (in_hdr),
    .in_init_valid   (in_init_valid),
    .in_init_flow    (in_init_flow),
    .in_init_psn     (in_init_psn),
    .stg_wr_valid    (stg_wr_valid),
    .stg_wr_data     (stg_wr_data),
    .stg_wr_keep     (stg_wr_keep),
    .stg_wr_last     (stg_wr_last),
    .stg_wr_first    (stg_wr_first),
    .stg_free        (stg_free),
    .ack_credit_free (ack_credit_free),
    .ackq_free       (ackq_free)
  );

  rob_parse u_parse (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_hdr_valid  (in_hdr_valid),
    .in_hdr        (in_hdr),
    .in_init_valid (in_init_valid),
    .in_init_flow  (in_init_flow),
    .in_init_psn   (in_init_psn),
    .sweep_busy    (sweep_busy),
    .sweep_addr    (sweep_addr),
    .slot_packet   (slot_packet),
    .slot_init     (slot_init),
    .slot_sweep    (slot_sweep),
    .slot_flow     (slot_flow),
    .slot_psn      (slot_psn),
    .slot_match_1  (slot_match_1),
    .slot_match_2  (slot_match_2),
    .slot_match_3  (slot_match_3)
  );

  rob_trk u_trk (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_ack_every   (cfg_ack_every),
    .slot_packet     (slot_packet),
    .slot_init       (slot_init),
    .slot_sweep      (slot_sweep),
    .slot_flow       (slot_flow),
    .slot_psn        (slot_psn),
    .slot_match_1    (slot_match_1),
    .slot_match_2    (slot_match_2),
    .slot_match_3    (slot_match_3),
    .sweep_busy      (sweep_busy),
    .sweep_addr      (sweep_addr),
    .vd_valid        (vd_valid),
    .vd_accept       (vd_accept),
    .ev_pkt          (ev_pkt),
    .ev_accept       (ev_accept),
    .ev_dup          (ev_dup),
    .ev_overrun      (ev_overrun),
    .ev_holefill     (ev_holefill),
    .ack_credit_free (ack_credit_free),
    .init_done       (init_done),
    .ack_req_valid   (ack_req_valid),
    .ack_req_flow    (ack_req_flow),
    .ack_req_psn     (ack_req_psn),
    .ack_req_bitmap  (ack_req_bitmap)
  );

  rob_sack u_sack (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ack_req_valid  (ack_req_valid),
    .ack_req_flow   (ack_req_flow),
    .ack_req_psn    (ack_req_psn),
    .ack_req_bitmap (ack_req_bitmap),
    .ack_valid      (ack_valid),
    .ack_ready      (ack_ready),
    .ack_desc       (ack_desc),
    .ackq_free      (ackq_free),
    .ev_ack         (ev_ack)
  );

  rob_plc u_plc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stg_wr_valid (stg_wr_valid),
    .stg_wr_data  (stg_wr_data),
    .stg_wr_keep  (stg_wr_keep),
    .stg_wr_last  (stg_wr_last),
    .stg_wr_first (stg_wr_first),
    .stg_free     (stg_free),
    .vd_valid     (vd_valid),
    .vd_accept    (vd_accept),
    .dma_valid    (dma_valid),
    .dma_ready    (dma_ready),
    .dma_data     (dma_data),
    .dma_keep     (dma_keep),
    .dma_addr     (dma_addr),
    .dma_last     (dma_last),
    .cpl_reserve  (cpl_reserve),
    .cpl_info     (cpl_info),
    .cpl_commit   (cpl_commit),
    .cpl_release  (cpl_release)
  );

  rob_cpl u_cpl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cpl_reserve (cpl_reserve),
    .cpl_info    (cpl_info),
    .cpl_commit  (cpl_commit),
    .cpl_release (cpl_release),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .ev_cpl      (ev_cpl)
  );

  rob_csr u_csr (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_sync_n),
    .gate_n           (reg_gate_n),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .cfg_enable       (cfg_enable),
    .cfg_ack_every    (cfg_ack_every),
    .init_request     (init_request),
    .init_flow        (init_flow),
    .init_command_psn (init_command_psn),
    .init_ack         (init_ack),
    .core_rst_n       (core_rst_n),
    .status_write     (status_write),
    .status_clear_dup (status_clear_dup),
    .sweep_busy       (sweep_busy),
    .dup_seen         (dup_seen),
    .count_pkt        (count_pkt),
    .count_accept     (count_accept),
    .count_dup        (count_dup),
    .count_overrun    (count_overrun),
    .count_holefill   (count_holefill),
    .count_ack        (count_ack),
    .count_cpl        (count_cpl)
  );

  rob_stat u_stat (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ev_pkt           (ev_pkt),
    .ev_accept        (ev_accept),
    .ev_dup           (ev_dup),
    .ev_overrun       (ev_overrun),
    .ev_holefill      (ev_holefill),
    .ev_ack           (ev_ack),
    .ev_cpl           (ev_cpl),
    .count_pkt        (count_pkt),
    .count_accept     (count_accept),
    .count_dup        (count_dup),
    .count_overrun    (count_overrun),
    .count_holefill   (count_holefill),
    .count_ack        (count_ack),
    .count_cpl        (count_cpl),
    .dup_seen         (dup_seen),
    .status_write     (status_write),
    .status_clear_dup (status_clear_dup),
    .init_request     (init_request),
    .init_ack         (init_ack),
    .init_req         (init_req),
    .init_taken       (init_taken),
    .init_done        (init_done)
  );

  assign scan_out = '0;

endmodule
