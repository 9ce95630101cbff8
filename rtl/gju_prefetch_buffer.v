// Lane prefetch buffer, kept sorted by (run order, key) so that its first entry is the merge minimum.
module gju_prefetch_buffer #(
  parameter DEPTH = 37
) (
  input         clk,
  input         rst,
  input         test_enable,
  input         pop_parity,
  input         insert,
  input         insert_parity,
  input  [63:0] insert_row,
  input         pop,
  output        head_valid,
  output        head_parity,
  output [63:0] head_row,
  output        insert_first
);

  // Entry i is compared with the arriving row in parallel, and the results form a thermometer
  // (less_than[i] high from the insert position on), so one compare level sets every move.
  wire [DEPTH:0]        valids;
  wire [DEPTH:0]        parities;
  wire [64*DEPTH+63:0]  rows;
  wire [DEPTH:0]        less_than;

  // Entry i-1 seen from entry i, zero in front of entry 0
  wire [DEPTH:0]        previous_valids = {valids[DEPTH-1:0], 1'b0};
  wire [DEPTH:0]        previous_parities = {parities[DEPTH-1:0], 1'b0};
  wire [64*DEPTH+63:0]  previous_rows = {rows[64*DEPTH-1:0], 64'h0};

  wire insert_order = insert_parity ^ pop_parity;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      reg        valid;
      reg        parity;
      reg [63:0] row;
      wire       data_clk;

      wire order = parity ^ pop_parity;
      assign less_than[entry] = ~valid | (insert_order < order)
                              | ((insert_order == order) & (insert_row[63:32] < row[63:32]));

      wire take_next = pop & (~insert | ~less_than[entry+1]);
      wire take_new;
      wire take_previous;

      if (entry == 0) begin : g_first
        assign take_new = insert & (pop ? (less_than[1] & ~less_than[0]) : less_than[0]);
        assign take_previous = 1'b0;
      end else begin : g_rest
        assign take_new = insert & (pop ? (less_than[entry+1] & ~less_than[entry])
                                        : (less_than[entry] & ~less_than[entry-1]));
        assign take_previous = insert & ~pop & less_than[entry-1];
      end

      always @(posedge clk) begin
        if (rst)
          valid <= 1'b0;
        else if (take_next)
          valid <= valids[entry+1];
        else if (take_new)
          valid <= 1'b1;
        else if (take_previous)
          valid <= previous_valids[entry];
      end

      gju_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (take_next | take_new | take_previous),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
      );

      always @(posedge data_clk) begin
        if (take_next) begin
          parity <= parities[entry+1];
          row <= rows[64*entry+64 +: 64];
        end else if (take_new) begin
          parity <= insert_parity;
          row <= insert_row;
        end else begin
          parity <= previous_parities[entry];
          row <= previous_rows[64*entry +: 64];
        end
      end

      assign valids[entry] = valid;
      assign parities[entry] = parity;
      assign rows[64*entry +: 64] = row;
    end
  endgenerate

  // PADDING ENTRY
  assign valids[DEPTH] = 1'b0;
  assign parities[DEPTH] = 1'b0;
  assign rows[64*DEPTH +: 64] = 64'h0;
  assign less_than[DEPTH] = 1'b1;

  assign head_valid = valids[0];
  assign head_parity = parities[0];
  assign head_row = rows[63:0];
  assign insert_first = insert & less_than[0];

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(insert & pop & less_than[0]))
        else $error("prefetch buffer: popped entry is above the arriving row");
      assert (!(insert & ~pop & valids[DEPTH-1]))
        else $error("prefetch buffer overflow");
      assert (!(pop & ~valids[0]))
        else $error("prefetch buffer: pop while empty");
    end
  end

endmodule
