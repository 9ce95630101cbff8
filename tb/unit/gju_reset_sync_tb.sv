module gju_reset_sync_tb;

  logic clk = 1'b0;
  logic reset_n_pin = 1'b0;
  logic test_mode = 1'b0;
  wire  rst;
  int   errors = 0;

  gju_reset_sync dut (
    .clk         (clk),
    .reset_n_pin (reset_n_pin),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  always #0.5 clk = ~clk;

  task automatic expect_level(input logic level, input string what);
    if (rst !== level) begin
      $error("%s: rst is %b, expected %b", what, rst, level);
      errors++;
    end
  endtask

  // Moves the pin at a random point between edges, then counts the edges
  // until rst follows.
  task automatic move_pin(input logic level);
    int edges;
    #($urandom_range(50, 450) / 1000.0);
    reset_n_pin = level;
    edges = 0;
    while (rst !== !level && edges < 5) begin
      @(posedge clk);
      #0.01;
      edges++;
    end
    if (edges != 2) begin
      $error("rst followed the pin after %0d edges, expected 2", edges);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.01;
    expect_level(1'b1, "pin held low");

    for (int trial = 0; trial < 20; trial++) begin
      @(negedge clk);
      move_pin(1'b1);
      repeat ($urandom_range(0, 3)) @(posedge clk);
      @(negedge clk);
      move_pin(1'b0);
    end

    // TEST MODE BYPASS
    test_mode = 1'b1;
    @(negedge clk);
    reset_n_pin = 1'b1;
    #0.01;
    expect_level(1'b0, "test mode, pin high");
    reset_n_pin = 1'b0;
    #0.01;
    expect_level(1'b1, "test mode, pin low");
    test_mode = 1'b0;

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
