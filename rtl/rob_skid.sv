// Two-entry skid buffer with a registered ready toward the producer
//
// The head entry drives the outputs and the spare entry catches the one transfer that
// arrives while the head is stalled. The head loads through a multiplexer on the free
// clock, because a gate enable that waits for the consumer's ready arrives after the
// early clock at the gate. The spare entry, whose enable is internal, sits on a clock gate.
module rob_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_load;
  logic             head_enable;
  logic             spare_enable;
  logic             spare_clk;

  assign in_ready = !spare_valid;
  assign head_load = !out_valid || out_ready;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_load) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // Head data, cleared in reset and held while out_valid is low
  assign head_enable = head_load && (spare_valid || in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (head_enable) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Spare data
  assign spare_enable = in_valid && !spare_valid;

  rob_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_enable),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
