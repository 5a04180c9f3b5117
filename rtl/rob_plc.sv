// Staging buffer, verdict FIFO and DMA read side
//
// Every accepted fabric beat is written into nine 64x64 macros as a 576-bit
// {keep, data} word, with its last-beat flag kept in flops. The tracker's verdicts
// arrive in header order in a 64-entry FIFO. The read side walks the buffer in order,
// skips the beats of rejected packets and reads those of accepted packets one beat
// ahead of the DMA skid, using the macro output register as the prefetch stage.
// The host address, flow, PSN and length come back from the stored first beat.
module rob_plc
  import rob_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Staging write stream
  input  logic                  stg_wr_valid,
  input  logic [BEAT_BITS-1:0]  stg_wr_data,
  input  logic [BEAT_BYTES-1:0] stg_wr_keep,
  input  logic                  stg_wr_last,
  input  logic                  stg_wr_first,
  output logic                  stg_free,

  // Verdicts
  input  logic                  vd_valid,
  input  logic                  vd_accept,

  // Placement to host DMA
  output logic                  dma_valid,
  input  logic                  dma_ready,
  output logic [BEAT_BITS-1:0]  dma_data,
  output logic [BEAT_BYTES-1:0] dma_keep,
  output logic [ADDR_BITS-1:0]  dma_addr,
  output logic                  dma_last,

  // Completion reservation
  output logic                  cpl_reserve,
  output logic [CPL_BITS-1:0]   cpl_info,
  output logic                  cpl_commit,
  input  logic                  cpl_release
);

  localparam int BEAT_WORD = BEAT_BITS + BEAT_BYTES;

  logic [6:0]                 write_pointer;
  logic [6:0]                 read_pointer;
  logic [STAGING_DEPTH-1:0]   last_flags;
  logic [VERDICT_DEPTH-1:0]   verdicts;
  logic [6:0]                 verdict_write_pointer;
  logic [6:0]                 verdict_read_pointer;
  logic [BEAT_BYTES-1:0]      staging_keep;

  logic [7:1]                 borrow_groups;
  logic [7:1]                 carry_groups;

  logic                       beat_waiting;
  logic                       current_accept;
  logic                       current_last;
  logic                       read_issue;
  logic                       skip;
  logic                       step;
  logic                       read_first;

  logic                       prefetch_valid;
  logic                       prefetch_first;
  logic                       prefetch_last;
  logic                       prefetch_advance;
  logic [BEAT_WORD-1:0]       read_beat;
  logic [BEAT_BYTES-1:0]      read_keep;
  logic [ADDR_BITS-1:0]       header_address;
  logic [7:1]                 read_borrow_groups;
  logic [7:1]                 read_carry_groups;
  logic                       low_carry;
  logic [59:0]                borrow_mask;
  logic [57:0]                carry_mask;
  logic [57:0]                increment_mask;
  logic [ADDR_BITS-1:0]       first_address;
  logic [ADDR_BITS-1:0]       second_address;
  logic [ADDR_BITS-1:0]       next_address;
  logic [ADDR_BITS-1:0]       beat_address;

  logic [3:0]                 cpl_used;
  logic                       cpl_room;
  logic                       skid_ready;

  // Bit i is set when bits i-1 to 0 of value are all ones
  function automatic logic [63:0] ones_below(input logic [62:0] value);
    logic [63:0] result;
    result = {value, 1'b1};
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      result = result & ((result << shift) | ((64'd1 << shift) - 64'd1));
    end
    return result;
  endfunction

  // Bit g is set when every group of eight bits below group g is zero
  function automatic logic [7:1] zero_groups(input logic [55:0] value);
    logic [6:0] group_zero;
    logic [7:1] groups;
    for (int g = 0; g < 7; g++) begin
      group_zero[g] = value[8 * g +: 8] == 8'd0;
    end
    groups[1] = group_zero[0];
    for (int g = 2; g < 8; g++) begin
      groups[g] = groups[g - 1] && group_zero[g - 1];
    end
    return groups;
  endfunction

  // Bit i is set when bits i-1 to 0 of value are zero, whole groups taken from the flags
  function automatic logic [63:0] zero_below(input logic [62:0] value, input logic [7:1] groups);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = i < 8 || groups[i / 8];
      for (int j = i / 8 * 8; j < i; j++) begin
        mask[i] = mask[i] && !value[j];
      end
    end
    return mask;
  endfunction

  // Write side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (stg_wr_valid) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stg_wr_valid) begin
      last_flags[write_pointer[5:0]] <= stg_wr_last;
    end
  end

  // The header lanes of a first beat never leave with keep set, so we store group flags
  // of the host address there instead. They let the read side form host - 16 and
  // host + 48 with a few gate levels, because a carry chain after the macro read does
  // not fit in the cycle.
  assign borrow_groups = zero_groups(stg_wr_data[123:68]);
  assign carry_groups = zero_groups(~stg_wr_data[125:70]);

  assign staging_keep[BEAT_BYTES-1:HEADER_BYTES] = stg_wr_keep[BEAT_BYTES-1:HEADER_BYTES];
  assign staging_keep[HEADER_BYTES-1:0] = stg_wr_first ? {2'd0, carry_groups, borrow_groups}
                                                       : stg_wr_keep[HEADER_BYTES-1:0];

  rob_rf64x64 u_stg_0 (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_beat[63:0]),
    .write_enable (stg_wr_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   (stg_wr_data[63:0]),
    .write_mask   ({64{1'b1}})
  );

  rob_rf64x64 u_stg_1 (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_beat[127:64]),
    .write_enable (stg_wr_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   (stg_wr_data[127:64]),
    .write_mask   ({64{1'b1}})
  );

  rob_rf64x64 u_stg_2 (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_beat[191:128]),
    .write_enable (stg_wr_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   (stg_wr_data[191:128]),
    .write_mask   ({64{1'b1}})
  );

  rob_rf64x64 u_stg_3 (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_beat[255:192]),
    .write_enable (stg_wr_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   (stg_wr_data[255:192]),
    .write_mask   ({64{1'b1}})
  );

  rob_rf64x64 u_stg_4 (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_beat[319:256]),
    .write_enable (stg_wr_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   (stg_wr_data[319:256]),
    .write_mask   ({64{1'b1}})
  );

  rob_rf64x64 u_stg_5 (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_beat[383:320]),
    .write_enable (stg_wr_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   (stg_wr_data[383:320]),
    .write_mask   ({64{1'b1}})
  );

  rob_rf64x64 u_stg_6 (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_beat[447:384]),
    .write_enable (stg_wr_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   (stg_wr_data[447:384]),
    .write_mask   ({64{1'b1}})
  );

  rob_rf64x64 u_stg_7 (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_beat[511:448]),
    .write_enable (stg_wr_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   (stg_wr_data[511:448]),
    .write_mask   ({64{1'b1}})
  );

  rob_rf64x64 u_stg_8 (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_pointer[5:0]),
    .read_data    (read_beat[575:512]),
    .write_enable (stg_wr_valid),
    .write_addr   (write_pointer[5:0]),
    .write_data   (staging_keep),
    .write_mask   ({64{1'b1}})
  );

  // Verdict FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_write_pointer <= '0;
    end else if (vd_valid) begin
      verdict_write_pointer <= verdict_write_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (vd_valid) begin
      verdicts[verdict_write_pointer[5:0]] <= vd_accept;
    end
  end

  // Read side
  assign beat_waiting = write_pointer != read_pointer
                        && verdict_write_pointer != verdict_read_pointer;
  assign current_accept = verdicts[verdict_read_pointer[5:0]];
  assign current_last = last_flags[read_pointer[5:0]];

  assign cpl_room = cpl_used != 4'(CPL_DEPTH);
  assign prefetch_advance = prefetch_valid && skid_ready && (!prefetch_last || cpl_room);
  assign read_issue = beat_waiting && current_accept && (!prefetch_valid || prefetch_advance);
  assign skip = beat_waiting && !current_accept;
  assign step = read_issue || skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      verdict_read_pointer <= '0;
      read_first <= 1'b1;
      stg_free <= 1'b0;
    end else begin
      stg_free <= step;
      if (step) begin
        read_pointer <= read_pointer + 7'd1;
        read_first <= current_last;
        if (current_last) begin
          verdict_read_pointer <= verdict_read_pointer + 7'd1;
        end
      end
    end
  end

  // Prefetch stage, data held in the macro output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end else if (read_issue) begin
      prefetch_valid <= 1'b1;
    end else if (prefetch_advance) begin
      prefetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      prefetch_first <= read_first;
      prefetch_last <= current_last;
    end
  end

  // Beat addresses
  assign header_address = read_beat[127:64];
  assign read_borrow_groups = read_beat[BEAT_BITS + 6:BEAT_BITS];
  assign read_carry_groups = read_beat[BEAT_BITS + 13:BEAT_BITS + 7];
  assign low_carry = header_address[5:4] != 2'b00;

  // Host address - 16 and + 48
  assign borrow_mask = 60'(zero_below({3'd0, header_address[63:4]}, read_borrow_groups));
  assign carry_mask = 58'(zero_below(~{5'd0, header_address[63:6]}, read_carry_groups));

  assign first_address[63:4] = header_address[63:4] ^ borrow_mask;
  assign first_address[3:0] = header_address[3:0];
  assign second_address[63:6] = header_address[63:6] ^ (carry_mask & {58{low_carry}});
  assign second_address[5:0] = {header_address[5:4] + 2'd3, header_address[3:0]};

  assign beat_address = prefetch_first ? first_address : next_address;

  assign increment_mask = 58'(ones_below({5'd0, next_address[63:6]}));

  always_ff @(posedge clk) begin
    if (prefetch_advance) begin
      if (prefetch_first) begin
        next_address <= second_address;
      end else begin
        next_address <= {next_address[63:6] ^ increment_mask, next_address[5:0]};
      end
    end
  end

  // Header lanes of a first beat leave with keep clear
  assign read_keep[BEAT_BYTES-1:HEADER_BYTES] = read_beat[BEAT_WORD-1:BEAT_BITS + HEADER_BYTES];
  assign read_keep[HEADER_BYTES-1:0] = prefetch_first ? '0 : read_beat[BEAT_BITS +: HEADER_BYTES];

  // DMA skid
  rob_skid #(
    .WIDTH (1 + ADDR_BITS + BEAT_WORD)
  ) u_dma_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (prefetch_valid && (!prefetch_last || cpl_room)),
    .in_ready  (skid_ready),
    .in_data   ({prefetch_last, beat_address, read_keep, read_beat[BEAT_BITS-1:0]}),
    .out_valid (dma_valid),
    .out_ready (dma_ready),
    .out_data  ({dma_last, dma_addr, dma_keep, dma_data})
  );

  // Completion reservation
  always_ff @(posedge clk) begin
    if (prefetch_advance && prefetch_first) begin
      cpl_info <= {read_beat[55:40], read_beat[39:16], read_beat[8:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_reserve <= 1'b0;
      cpl_commit <= 1'b0;
      cpl_used <= '0;
    end else begin
      cpl_reserve <= prefetch_advance && prefetch_last;
      cpl_commit <= dma_valid && dma_ready && dma_last;
      cpl_used <= cpl_used + 4'(prefetch_advance && prefetch_last) - 4'(cpl_release);
    end
  end

endmodule
