// Clock gate with test enable, latch-based, mapped to the kit's ICG in synthesis.
module gju_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  reg enable_latched;

  always @* begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
