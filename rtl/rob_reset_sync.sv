// Reset synchronizer, asynchronous assertion and synchronous release
module rob_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n
);

  logic first_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      sync_reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      sync_reset_n <= first_stage;
    end
  end

endmodule
