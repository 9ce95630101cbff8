`timescale 1ns/1ps

module gju_bitonic_sort4_tb;

  typedef logic [255:0] beat_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic          advance;
  logic          in_valid;
  logic [255:0]  in_rows;
  wire           out_valid;
  wire [255:0]   out_rows;
  wire           busy;

  gju_bitonic_sort4 dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .advance     (advance),
    .in_valid    (in_valid),
    .in_rows     (in_rows),
    .out_valid   (out_valid),
    .out_rows    (out_rows),
    .busy        (busy)
  );

  beat_t sent[$];
  int    checked;
  int    errors;
  int    advance_percent;

  function automatic logic [31:0] make_key(int range);
    if (range == 0)
      return $urandom;
    return $urandom_range(range);
  endfunction

  // A beat enters when advance is high, and the beat leaving the last stage is taken then
  always @(negedge clk) begin
    advance = $urandom_range(99) < advance_percent;
    in_valid = $urandom_range(3) != 0;
    for (int i = 0; i < 4; i++)
      in_rows[64*i +: 64] = {make_key(checked % 3 == 0 ? 0 : 5), $urandom};
  end

  always @(posedge clk) begin
    logic [63:0] got[4];
    logic [63:0] want[4];
    logic [63:0] swap;
    beat_t       beat;
    if (!rst && advance) begin
      if (out_valid) begin
        beat = sent.pop_front();
        for (int i = 0; i < 4; i++) begin
          got[i] = out_rows[64*i +: 64];
          want[i] = beat[64*i +: 64];
        end
        for (int i = 1; i < 4; i++)
          if (got[i][63:32] < got[i-1][63:32])
            errors++;
        for (int i = 1; i < 4; i++)
          for (int j = i; j > 0 && {want[j][63:32], want[j][31:0]} < {want[j-1][63:32], want[j-1][31:0]}; j--) begin
            swap = want[j];
            want[j] = want[j-1];
            want[j-1] = swap;
          end
        for (int i = 1; i < 4; i++)
          for (int j = i; j > 0 && got[j] < got[j-1]; j--) begin
            swap = got[j];
            got[j] = got[j-1];
            got[j-1] = swap;
          end
        for (int i = 0; i < 4; i++)
          if (got[i] != want[i])
            errors++;
        checked++;
      end
      if (in_valid)
        sent.push_back(in_rows);
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    checked = 0;
    errors = 0;
    advance_percent = 100;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    repeat (2000) @(posedge clk);
    advance_percent = 50;
    repeat (3000) @(posedge clk);
    advance_percent = 0;
    repeat (10) @(posedge clk);
    if (busy != (sent.size() != 0))
      errors++;
    advance_percent = 100;
    repeat (20) @(posedge clk);
    $display("%0d beats checked, %0d errors", checked, errors);
    if (errors != 0 || checked < 2000)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
