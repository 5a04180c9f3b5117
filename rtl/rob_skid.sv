// Two-entry skid buffer with a registered ready toward the producer
module rob_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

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

  assign in_ready = !spare_valid;
  assign head_load = !out_valid || out_ready;

  // Head entry drives the outputs and holds while out_valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (head_load) begin
      out_valid <= spare_valid || in_valid;
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

  // Spare entry catches the beat that arrives while the head is stalled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (head_load) begin
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
