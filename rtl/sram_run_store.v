// Run-store SRAM wrapper: one 256x64 single-port macro with its BIST collar.
module sram_run_store (
  input         clk,
  input         rst,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata,
  input         bist_active,
  input         bist_write,
  input         bist_read,
  input  [7:0]  bist_addr,
  input         bist_data,
  input         bist_compare,
  input         bist_expect,
  input         bist_clear,
  output        bist_fail
);

  reg        test_active;
  reg        test_ce;
  reg        test_we;
  reg [7:0]  test_addr;
  reg        test_data;
  reg        test_compare;
  reg        test_expect;
  reg        test_clear;
  reg [63:0] read_data;
  reg        fail;

  wire [63:0] macro_rdata;

  // COLLAR STAGE
  // The BIST bus crosses the whole block, so every collar registers it once.
  always @(posedge clk) begin
    if (rst) begin
      test_active <= 1'b0;
      test_ce <= 1'b0;
      test_we <= 1'b0;
      test_compare <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_active <= bist_active;
      test_ce <= bist_write | bist_read;
      test_we <= bist_write;
      test_compare <= bist_compare;
      test_clear <= bist_clear;
    end
  end

  always @(posedge clk) begin
    test_addr <= bist_addr;
    test_data <= bist_data;
    test_expect <= bist_expect;
  end

  // TEST MULTIPLEXERS
  wire        macro_ce = test_active ? test_ce : ce;
  wire        macro_we = test_active ? test_we : we;
  wire [7:0]  macro_addr = test_active ? test_addr : addr;
  wire [63:0] macro_wdata = test_active ? {64{test_data}} : wdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // READ DATA REGISTER
  // Loads every cycle because the macro output holds between reads.
  always @(posedge clk) begin
    read_data <= macro_rdata;
  end

  assign rdata = read_data;

  // COMPARATOR
  wire mismatch = |(read_data ^ {64{test_expect}});

  always @(posedge clk) begin
    if (rst | test_clear)
      fail <= 1'b0;
    else if (test_compare & mismatch)
      fail <= 1'b1;
  end

  assign bist_fail = fail;

endmodule
