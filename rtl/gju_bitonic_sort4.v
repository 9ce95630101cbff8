// Four-row bitonic sorter, one compare-and-swap level per pipeline stage.
module gju_bitonic_sort4 (
  input          clk,
  input          rst,
  input          test_enable,
  input          advance,
  input          in_valid,
  input  [255:0] in_rows,
  output         out_valid,
  output [255:0] out_rows,
  output         busy
);

  reg [2:0]   stage_valid;
  reg [255:0] first_rows;
  reg [255:0] second_rows;
  reg [255:0] third_rows;

  // FIRST LEVEL
  // Rows 0 and 1 ascending, rows 2 and 3 descending, which makes a bitonic beat.
  wire [63:0] in_row0 = in_rows[63:0];
  wire [63:0] in_row1 = in_rows[127:64];
  wire [63:0] in_row2 = in_rows[191:128];
  wire [63:0] in_row3 = in_rows[255:192];

  wire swap_01 = in_row1[63:32] < in_row0[63:32];
  wire swap_23 = in_row2[63:32] < in_row3[63:32];

  wire [255:0] first_next = {swap_23 ? in_row2 : in_row3,
                             swap_23 ? in_row3 : in_row2,
                             swap_01 ? in_row0 : in_row1,
                             swap_01 ? in_row1 : in_row0};

  // SECOND LEVEL
  wire [63:0] first_row0 = first_rows[63:0];
  wire [63:0] first_row1 = first_rows[127:64];
  wire [63:0] first_row2 = first_rows[191:128];
  wire [63:0] first_row3 = first_rows[255:192];

  wire swap_02 = first_row2[63:32] < first_row0[63:32];
  wire swap_13 = first_row3[63:32] < first_row1[63:32];

  wire [255:0] second_next = {swap_13 ? first_row1 : first_row3,
                              swap_02 ? first_row0 : first_row2,
                              swap_13 ? first_row3 : first_row1,
                              swap_02 ? first_row2 : first_row0};

  // THIRD LEVEL
  wire [63:0] second_row0 = second_rows[63:0];
  wire [63:0] second_row1 = second_rows[127:64];
  wire [63:0] second_row2 = second_rows[191:128];
  wire [63:0] second_row3 = second_rows[255:192];

  wire swap_final_01 = second_row1[63:32] < second_row0[63:32];
  wire swap_final_23 = second_row3[63:32] < second_row2[63:32];

  wire [255:0] third_next = {swap_final_23 ? second_row2 : second_row3,
                             swap_final_23 ? second_row3 : second_row2,
                             swap_final_01 ? second_row0 : second_row1,
                             swap_final_01 ? second_row1 : second_row0};

  // PIPELINE
  always @(posedge clk) begin
    if (rst)
      stage_valid <= 3'b000;
    else if (advance)
      stage_valid <= {stage_valid[1:0], in_valid};
  end

  wire first_clk;
  wire second_clk;
  wire third_clk;

  gju_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  gju_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  gju_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (third_clk)
  );

  always @(posedge first_clk)
    first_rows <= first_next;

  always @(posedge second_clk)
    second_rows <= second_next;

  always @(posedge third_clk)
    third_rows <= third_next;

  assign out_valid = stage_valid[2];
  assign out_rows = third_rows;
  assign busy = |stage_valid;

endmodule
