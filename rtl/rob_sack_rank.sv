// Rank of every run start and end in a PSN-ordered bitmap
module rob_sack_rank
  import rob_pkg::*;
#(
  parameter int BLOCK = 8,
  parameter int BLOCKS = WINDOW / BLOCK
) (
  input  logic [WINDOW-1:1]      bits,
  input  logic [BLOCKS-2:0][2:0] block_starts,
  output logic [WINDOW:1][3:0]   rank_code,
  output logic [2:0]             range_count,
  output logic                   range_more
);

  // Counts are kept in thermometer form and saturate at five starts, which is one more than the
  // descriptor carries. Bit k-1 is set when the count is at least k.
  localparam int TALLY = 5;

  typedef logic [TALLY-1:0] tally_t;

  function automatic tally_t tally_add(input tally_t a, input tally_t b);
    tally_t sum;
    for (int k = 1; k <= TALLY; k++) begin
      sum[k-1] = a[k-1] | b[k-1];
      for (int j = 1; j < k; j++)
        sum[k-1] = sum[k-1] | (a[j-1] & b[k-j-1]);
    end
    return sum;
  endfunction

  // Run starts and ends, padded with a clear bit at offsets 0 and 128
  logic [WINDOW:0] padded;
  logic [WINDOW-1:1] run_start;
  logic [WINDOW:1] run_end;

  assign padded = {1'b0, bits, 1'b0};

  always_comb begin
    for (int i = 1; i < WINDOW; i++)
      run_start[i] = padded[i] & ~padded[i-1];
    for (int i = 1; i <= WINDOW; i++)
      run_end[i] = ~padded[i] & padded[i-1];
  end

  // Starts up to each offset within its block of eight
  localparam int LOCAL_STEPS = $clog2(BLOCK);
  localparam int BLOCK_STEPS = $clog2(BLOCKS);

  // DISTANCE is 2^(step-1), written so that step 0 needs no negative shift
  for (genvar step = 0; step <= LOCAL_STEPS; step++) begin : gen_local
    localparam int DISTANCE = (1 << step) / 2;
    tally_t [WINDOW-1:0] tally;

    for (genvar i = 0; i < WINDOW; i++) begin : gen_offset
      if (step == 0 && i == 0) begin : gen_none
        assign tally[i] = '0;
      end else if (step == 0) begin : gen_start
        assign tally[i] = {{(TALLY - 1){1'b0}}, run_start[i]};
      end else if (i % BLOCK >= DISTANCE) begin : gen_add
        assign tally[i] = tally_add(gen_local[step-1].tally[i], gen_local[step-1].tally[i - DISTANCE]);
      end else begin : gen_pass
        assign tally[i] = gen_local[step-1].tally[i];
      end
    end
  end

  // Starts in all lower blocks, from the block counts made at EDGE
  for (genvar step = 0; step <= BLOCK_STEPS; step++) begin : gen_block
    localparam int DISTANCE = (1 << step) / 2;
    tally_t [BLOCKS-1:0] base;

    for (genvar b = 0; b < BLOCKS; b++) begin : gen_base
      if (step == 0 && b == 0) begin : gen_none
        assign base[b] = '0;
      end else if (step == 0) begin : gen_total
        assign base[b] = {1'b0, block_starts[b-1] >= 3'd4, block_starts[b-1] >= 3'd3,
                          block_starts[b-1] >= 3'd2, block_starts[b-1] >= 3'd1};
      end else if (b - 1 >= DISTANCE) begin : gen_add
        assign base[b] = tally_add(gen_block[step-1].base[b], gen_block[step-1].base[b - DISTANCE]);
      end else begin : gen_pass
        assign base[b] = gen_block[step-1].base[b];
      end
    end
  end

  tally_t [WINDOW-1:0] local_tally;
  tally_t [BLOCKS-1:0] block_base;

  assign local_tally = gen_local[LOCAL_STEPS].tally;
  assign block_base = gen_block[BLOCK_STEPS].base;

  // Range count and overflow
  tally_t total;

  assign total = tally_add(block_base[BLOCKS - 1], local_tally[WINDOW - 1]);
  assign range_count = total[3] ? 3'd4 : total[2] ? 3'd3 : total[1] ? 3'd2 : total[0] ? 3'd1 : 3'd0;
  assign range_more = total[4];

  // Rank code {valid, range, end}. Range r (0 to 3) starts at rank 2r+1 and ends at rank 2r+2, and
  // the codes of later runs are left invalid. Bit 0 of the tally is not needed, because an edge
  // always counts at least one start.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] code_of(input logic start, input logic finish, input tally_t starts);
    return {(start | finish) & ~starts[4], starts[2], starts[1] & ~starts[2] | starts[3] & ~starts[4], finish};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 1; i < WINDOW; i++) begin : gen_code
    assign rank_code[i] = code_of(run_start[i], run_end[i],
                                  tally_add(block_base[i / BLOCK], local_tally[i]));
  end

  assign rank_code[WINDOW] = code_of(1'b0, run_end[WINDOW], total);

endmodule
