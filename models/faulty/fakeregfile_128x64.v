// Staging macro model with one stuck-at cell, selected per instance for BIST fault simulation.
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

  localparam [6:0]  FAULT_ADDRESS = 7'h2D;
  localparam [63:0] FAULT_MASK    = 64'd1 << 9;
  localparam        FAULT_VALUE   = 1'b0;

  reg [63:0] memory [0:127];
  reg        faulty;

  // FAULT SELECTION
  // The instance whose hierarchical name ends in +faulty_macro=NAME is faulty.
  string wanted;
  string path;

  initial begin
    faulty = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("faulty_macro=%s", wanted))
      if (wanted.len() > 0 && wanted.len() <= path.len())
        faulty = path.substr(path.len() - wanted.len(), path.len() - 1) == wanted;
    if (faulty)
      $display("FAULT %m word 0x%02h bit 9 stuck at %0d", FAULT_ADDRESS, FAULT_VALUE);
  end

  // MEMORY
  wire [63:0] word = memory[raddr_in];
  wire        stuck = faulty & (raddr_in == FAULT_ADDRESS);

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (stuck)
        rdata_out <= FAULT_VALUE ? (word | FAULT_MASK) : (word & ~FAULT_MASK);
      else
        rdata_out <= word;
    end
  end

endmodule
