// ACK descriptor queue with a two-entry skid at the port
module rob_sack_queue #(
  parameter int WIDTH = 97,
  parameter int DEPTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data,
  output logic             port_taken
);

  // The port register and the skid register hold two of the descriptors
  localparam int ENTRIES = DEPTH - 2;
  localparam int FILL_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]   write_slot;
  logic [ENTRIES-1:0]   read_slot;
  logic [FILL_BITS-1:0] fill;
  logic                 empty;
  logic [WIDTH-1:0]     selected [ENTRIES];
  logic [WIDTH-1:0]     head;

  logic                 skid_valid;
  logic [WIDTH-1:0]     skid_data;
  logic                 forward_valid;
  logic [WIDTH-1:0]     forward_data;
  logic                 forward;
  logic                 store;
  logic                 pop;
  logic                 port_free;

  // A new descriptor bypasses the FIFO when it is empty and the skid can take it
  assign forward_valid = ~empty | push_valid;
  assign forward_data = empty ? push_data : head;
  assign forward = forward_valid & ~skid_valid;
  assign pop = ~empty & ~skid_valid;
  assign store = push_valid & ~(empty & ~skid_valid);

  // FIFO entries
  for (genvar k = 0; k < ENTRIES; k++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    rob_clock_gate u_gate (
      .clk,
      .enable(store & write_slot[k]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= push_data;

    assign selected[k] = entry & {WIDTH{read_slot[k]}};
  end

  always_comb begin
    head = '0;
    for (int k = 0; k < ENTRIES; k++)
      head = head | selected[k];
  end

  // FIFO pointers
  logic [FILL_BITS-1:0] fill_next;

  assign fill_next = fill + FILL_BITS'(store) - FILL_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= ENTRIES'(1);
      read_slot <= ENTRIES'(1);
      fill <= '0;
      empty <= 1'b1;
    end else begin
      if (store)
        write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
      if (pop)
        read_slot <= {read_slot[ENTRIES-2:0], read_slot[ENTRIES-1]};
      fill <= fill_next;
      empty <= fill_next == '0;
    end
  end

  // Port and skid. Only the port register sees port_ready, and the FIFO side waits on the
  // registered skid state.
  assign port_free = ~port_valid | port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      skid_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_taken <= port_valid & port_ready;
      if (port_free) begin
        port_valid <= skid_valid | forward;
        skid_valid <= 1'b0;
        if (skid_valid)
          port_data <= skid_data;
        else if (forward)
          port_data <= forward_data;
      end else if (forward) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_free && forward)
      skid_data <= forward_data;
  end

  // The input credits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store && fill == FILL_BITS'(ENTRIES)))
        else $error("rob_sack_queue: descriptor pushed into a full queue");
    end
  end

endmodule
