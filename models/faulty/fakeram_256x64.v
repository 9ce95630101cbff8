// Run-store macro model with one stuck-at cell, selected per instance for BIST fault simulation.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  localparam [7:0]  FAULT_ADDRESS = 8'h96;
  localparam [63:0] FAULT_MASK    = 64'd1 << 41;
  localparam        FAULT_VALUE   = 1'b1;

  reg [63:0] memory [0:255];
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
      $display("FAULT %m word 0x%02h bit 41 stuck at %0d", FAULT_ADDRESS, FAULT_VALUE);
  end

  // MEMORY
  wire [63:0] word = memory[addr_in];
  wire        stuck = faulty & (addr_in == FAULT_ADDRESS);

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      if (stuck)
        rd_out <= FAULT_VALUE ? (word | FAULT_MASK) : (word & ~FAULT_MASK);
      else
        rd_out <= word;
    end
  end

endmodule
