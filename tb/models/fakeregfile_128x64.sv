// Behavioural model of the kit macro fakeregfile_128x64
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] collision;

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word written on the same edge is undefined on the bits that the
  // write enables and returns the stored value on the others.
  assign collision = (wen_in && waddr_in == raddr_in) ? wmask_in : '0;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        rdata_out[bit_index] <= collision[bit_index] ? 1'bx : memory[raddr_in][bit_index];
      end
    end
  end

endmodule
