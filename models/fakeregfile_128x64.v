// Behavioural model of the 128x64 staging macro with one read and one write port.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [63:0] wdata_in,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wmask_in,
  input             wclk
);

  reg [63:0] memory [0:127];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read of the word before a same-cycle write to it
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
