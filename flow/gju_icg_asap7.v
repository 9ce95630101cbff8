// Integrated clock gate of the ASAP7 library behind the gju_clock_gate ports.
module gju_icg_asap7 (input clk, input enable, input test_enable, output gated_clk);
  ICGx2_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
endmodule
