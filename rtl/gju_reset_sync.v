// Reset synchronizer with synchronous assertion and release, bypassed in test mode.
module gju_reset_sync (
  input  clk,
  input  reset_n_pin,
  input  test_mode,
  output rst
);

  wire reset_pin = ~reset_n_pin;
  wire reset_synchronized;

  gju_sync_cell u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reset_pin),
    .q   (reset_synchronized)
  );

  // Scan controls the reset straight from the pin
  assign rst = test_mode ? reset_pin : reset_synchronized;

endmodule
