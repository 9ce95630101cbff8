// Four-state check that no control output of the block is unknown once reset has acted.
`timescale 1ns/1ps
module gju_xcheck_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'h000;
  reg [31:0] apb_pwdata = 32'h0;

  wire [15:0] scan_out;
  wire probe_ready;
  wire dim_ready;
  wire [255:0] res_data;
  wire res_valid;
  wire res_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  integer cycle;
  integer unknown_cycles;

  always #0.5 clk = ~clk;
  always #5.0 pclk = ~pclk;

  gju dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'h0), .scan_out (scan_out),
    .probe_data (256'h0), .probe_valid (1'b0), .probe_last (1'b0), .probe_ready (probe_ready),
    .dim_data (128'h0), .dim_valid (1'b0), .dim_last (1'b0), .dim_ready (dim_ready),
    .res_data (res_data), .res_valid (res_valid), .res_last (res_last), .res_ready (1'b1),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr)
  );

  // CONTROL OUTPUTS
  wire [21:0] control = {scan_out, probe_ready, dim_ready, res_valid, res_last, apb_pready, apb_pslverr};

  initial begin
    unknown_cycles = 0;
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;

    // Reset has acted after two edges of each clock
    repeat (3) @(posedge pclk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles < 5)
          $display("unknown control output at cycle %0d: %b", cycle, control);
      end
    end

    // One APB read of the ID register
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1)
      @(posedge pclk);
    if (^apb_prdata === 1'bx || apb_pslverr !== 1'b0) begin
      $display("ID read returned %h with pslverr %b", apb_prdata, apb_pslverr);
      unknown_cycles = unknown_cycles + 1;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    if (unknown_cycles == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
