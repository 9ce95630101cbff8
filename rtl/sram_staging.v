// Dimension staging SRAM wrapper: one 128x64 1R1W macro with its BIST collar.
module sram_staging (
  input         clk,
  input         rst,
  input         we,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         re,
  input  [6:0]  raddr,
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
  reg        test_we;
  reg        test_re;
  reg [6:0]  test_addr;
  reg        test_data;
  reg        test_compare;
  reg        test_expect;
  reg        test_clear;
  reg        read_pipe;
  reg        read_done;
  reg [63:0] read_data;
  reg        fail;

  wire [63:0] macro_rdata;

  // COLLAR STAGE
  // BIST addresses with bit 7 set lie beyond the 128 words and are skipped.
  wire in_range = ~bist_addr[7];

  always @(posedge clk) begin
    if (rst) begin
      test_active <= 1'b0;
      test_we <= 1'b0;
      test_re <= 1'b0;
      test_compare <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_active <= bist_active;
      test_we <= bist_write & in_range;
      test_re <= bist_read & in_range;
      test_compare <= bist_compare;
      test_clear <= bist_clear;
    end
  end

  always @(posedge clk) begin
    test_addr <= bist_addr[6:0];
    test_data <= bist_data;
    test_expect <= bist_expect;
  end

  // TEST MULTIPLEXERS
  wire        macro_we = test_active ? test_we : we;
  wire [6:0]  macro_waddr = test_active ? test_addr : waddr;
  wire [63:0] macro_wdata = test_active ? {64{test_data}} : wdata;
  wire        macro_re = test_active ? test_re : re;
  wire [6:0]  macro_raddr = test_active ? test_addr : raddr;

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_re),
    .rclk      (clk),
    .wdata_in  (macro_wdata),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_we),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

  // READ DATA REGISTER
  // Loads every cycle because the macro output holds between reads.
  always @(posedge clk) begin
    read_data <= macro_rdata;
  end

  assign rdata = read_data;

  // COMPARATOR
  // A compare counts only if this collar did the read two cycles before.
  always @(posedge clk) begin
    if (rst) begin
      read_pipe <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pipe <= test_re;
      read_done <= read_pipe;
    end
  end

  wire mismatch = |(read_data ^ {64{test_expect}});

  always @(posedge clk) begin
    if (rst | test_clear)
      fail <= 1'b0;
    else if (test_compare & read_done & mismatch)
      fail <= 1'b1;
  end

  assign bist_fail = fail;

endmodule
