// Read forecast of the lane merge: the readable segment whose last row read back has the lowest key.
module gju_read_forecast #(
  parameter SEGMENTS = 8,
  parameter SEGMENT_BITS = 3
) (
  input                     clk,
  input                     rst,
  input                     update,
  input  [SEGMENT_BITS-1:0] update_segment,
  input  [31:0]             update_key,
  input                     clear,
  input  [SEGMENTS-1:0]     has_rows,
  output                    choice_valid,
  output [SEGMENT_BITS-1:0] choice_segment
);

  wire [SEGMENTS-1:0]          known;
  wire [SEGMENTS-1:0]          update_below;
  wire [SEGMENTS*SEGMENTS-1:0] ahead;

  // LAST KEYS
  genvar segment;
  generate
    for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin : g_key
      reg [31:0] key;
      reg        seen;

      wire updated = update & (update_segment == segment);

      always @(posedge clk) begin
        if (updated)
          key <= update_key;
      end

      always @(posedge clk) begin
        if (rst | clear)
          seen <= 1'b0;
        else if (updated)
          seen <= 1'b1;
      end

      assign known[segment] = seen;
      assign update_below[segment] = update_key < key;
    end
  endgenerate

  // PAIRWISE ORDER
  // One bit per pair says that the lower-numbered segment goes first. The segment just
  // updated goes behind every segment of equal key.
  genvar first;
  genvar second;
  generate
    for (first = 0; first < SEGMENTS; first = first + 1) begin : g_row
      assign ahead[SEGMENTS*first+first] = 1'b1;

      for (second = first + 1; second < SEGMENTS; second = second + 1) begin : g_pair
        reg first_ahead;

        always @(posedge clk) begin
          if (update & (update_segment == first))
            first_ahead <= update_below[second];
          else if (update & (update_segment == second))
            first_ahead <= ~update_below[first];
        end

        assign ahead[SEGMENTS*first+second] = first_ahead;
        assign ahead[SEGMENTS*second+first] = ~first_ahead;
      end
    end
  endgenerate

  // CHOICE
  wire [SEGMENTS-1:0] readable = known & has_rows;
  wire [SEGMENTS-1:0] winner;

  generate
    for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin : g_winner
      assign winner[segment] = readable[segment] & (&(ahead[SEGMENTS*segment +: SEGMENTS] | ~readable));
    end
  endgenerate

  reg [SEGMENT_BITS-1:0] encoded;
  integer index;

  always @* begin
    encoded = {SEGMENT_BITS{1'b0}};
    for (index = 0; index < SEGMENTS; index = index + 1)
      if (winner[index])
        encoded = encoded | index;
  end

  assign choice_valid = |readable;
  assign choice_segment = encoded;

endmodule
