// Run-store macro model with a stuck-at cell or a coupling fault, selected per instance for BIST fault simulation.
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

  // A write that clears bit 17 of the aggressor word sets bit 17 of the victim word. The victim lies above the
  // aggressor, so only the final r0 element of March C- reads the flipped bit.
  localparam [7:0]  AGGRESSOR_ADDRESS = 8'h3C;
  localparam [7:0]  VICTIM_ADDRESS    = 8'hC3;
  localparam [63:0] COUPLING_MASK     = 64'd1 << 17;

  reg [63:0] memory [0:255];
  reg        faulty;
  reg        coupled;

  // FAULT SELECTION
  // The instance whose hierarchical name ends in +faulty_macro=NAME is faulty. It has the stuck-at cell, or the
  // coupling fault instead with +fault=coupling.
  string wanted;
  string path;
  string kind;

  initial begin
    faulty = 1'b0;
    coupled = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("faulty_macro=%s", wanted))
      if (wanted.len() > 0 && wanted.len() <= path.len())
        faulty = path.substr(path.len() - wanted.len(), path.len() - 1) == wanted;
    if (faulty && $value$plusargs("fault=%s", kind))
      coupled = kind == "coupling";
    if (coupled)
      $display("FAULT %m clearing bit 17 of word 0x%02h sets it in word 0x%02h", AGGRESSOR_ADDRESS, VICTIM_ADDRESS);
    else if (faulty)
      $display("FAULT %m word 0x%02h bit 41 stuck at %0d", FAULT_ADDRESS, FAULT_VALUE);
  end

  // MEMORY
  wire [63:0] word = memory[addr_in];
  wire        stuck = faulty & ~coupled & (addr_in == FAULT_ADDRESS);
  wire        aggressor_falls = coupled & we_in & (addr_in == AGGRESSOR_ADDRESS) & |(word & ~wd_in & COUPLING_MASK);

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      if (aggressor_falls)
        memory[VICTIM_ADDRESS] <= memory[VICTIM_ADDRESS] | COUPLING_MASK;
      if (stuck)
        rd_out <= FAULT_VALUE ? (word | FAULT_MASK) : (word & ~FAULT_MASK);
      else
        rd_out <= word;
    end
  end

endmodule
