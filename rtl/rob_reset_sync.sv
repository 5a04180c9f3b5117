// Reset synchronizer
module rob_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n,
  output logic gate_n
);

  logic first_stage;
  logic gate_first_stage;
  logic gate_last_stage;

  // Registers take the reset from this pair, which has no asynchronous clear, so that the
  // domain enters reset on its own clock edge and the reset tree is timed like any other path
  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    sync_reset_n <= first_stage;
  end

  // Output gate, falls as soon as the reset is asserted and rises no earlier than the pair above
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      gate_first_stage <= 1'b0;
      gate_last_stage <= 1'b0;
    end else begin
      gate_first_stage <= 1'b1;
      gate_last_stage <= gate_first_stage;
    end
  end

  assign gate_n = gate_last_stage && sync_reset_n;

endmodule
