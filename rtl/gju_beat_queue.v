// Two-entry beat queue between merge levels whose head register drives the next level directly.
module gju_beat_queue #(
  parameter LANES = 4
) (
  input                   clk,
  input                   rst,
  input                   test_enable,
  input                   push,
  input  [64*LANES-1:0]   push_beat,
  input                   push_parity,
  output                  space,
  output                  out_valid,
  output [64*LANES-1:0]   out_beat,
  output                  out_parity,
  input                   out_pop,
  output                  busy
);

  localparam BEAT_BITS = 64 * LANES;

  reg head_valid;
  reg [BEAT_BITS-1:0] head_beat;
  reg head_parity;
  reg tail_valid;
  reg [BEAT_BITS-1:0] tail_beat;
  reg tail_parity;

  // Space is taken from the registered state only, which keeps the next level's pop off the push path.
  assign space = ~tail_valid;
  assign out_valid = head_valid;
  assign out_beat = head_beat;
  assign out_parity = head_parity;
  assign busy = head_valid;

  wire head_load = (push & (~head_valid | out_pop)) | (out_pop & tail_valid);
  wire tail_load = push & head_valid & ~out_pop;

  // DATA
  wire head_clock;
  wire tail_clock;

  gju_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  gju_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gated_clk   (tail_clock)
  );

  always @(posedge head_clock) begin
    if (tail_valid) begin
      head_beat <= tail_beat;
      head_parity <= tail_parity;
    end else begin
      head_beat <= push_beat;
      head_parity <= push_parity;
    end
  end

  always @(posedge tail_clock) begin
    tail_beat <= push_beat;
    tail_parity <= push_parity;
  end

  // CONTROL
  always @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_load)
        head_valid <= 1'b1;
      else if (out_pop)
        head_valid <= 1'b0;
      if (tail_load)
        tail_valid <= 1'b1;
      else if (out_pop)
        tail_valid <= 1'b0;
      assert (!(push && tail_valid));
      assert (!(out_pop && !head_valid));
    end
  end

endmodule
