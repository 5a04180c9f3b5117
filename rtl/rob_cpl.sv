// Completion FIFO with reservation and the cpl_* port
//
// An entry is written when the last beat of an accepted packet enters the DMA skid,
// and it may leave once that beat has been transferred on dma_*. Entries stay in
// packet order, so every commit belongs to the oldest uncommitted entry. The placement
// side counts the entries in use, and we release one to it as it moves into the skid.
module rob_cpl
  import rob_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // From placement
  input  logic                cpl_reserve,
  input  logic [CPL_BITS-1:0] cpl_info,
  input  logic                cpl_commit,
  output logic                cpl_release,

  // Completion notices
  output logic                cpl_valid,
  input  logic                cpl_ready,
  output logic [63:0]         cpl_data,

  output logic                ev_cpl
);

  logic [3:0]                         write_pointer;
  logic [3:0]                         commit_pointer;
  logic [3:0]                         read_pointer;
  logic [CPL_DEPTH-1:0][CPL_BITS-1:0] entries;
  logic                               pop;
  logic                               skid_ready;
  logic [CPL_BITS-1:0]                skid_info;
  logic                               status_placed;

  // Entries on gated clocks
  for (genvar entry = 0; entry < CPL_DEPTH; entry++) begin : g_entry
    logic                entry_clk;
    logic [CPL_BITS-1:0] entry_info;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (cpl_reserve && write_pointer[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_info <= cpl_info;
    end

    assign entries[entry] = entry_info;
  end

  // Pointers
  assign pop = read_pointer != commit_pointer && skid_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
      cpl_release <= 1'b0;
    end else begin
      cpl_release <= pop;
      if (cpl_reserve) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (cpl_commit) begin
        commit_pointer <= commit_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Output skid, the status byte 8'h01 kept as one bit
  rob_skid #(
    .WIDTH (1 + CPL_BITS)
  ) u_cpl_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (read_pointer != commit_pointer),
    .in_ready  (skid_ready),
    .in_data   ({1'b1, entries[read_pointer[2:0]]}),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  ({status_placed, skid_info})
  );

  assign cpl_data[63:56] = {7'd0, status_placed};
  assign cpl_data[55:16] = skid_info[CPL_BITS-1:FLOW_BITS];
  assign cpl_data[15:0] = {7'd0, skid_info[FLOW_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_cpl <= 1'b0;
    end else begin
      ev_cpl <= cpl_valid && cpl_ready;
    end
  end

endmodule
