// Segment frontiers of one run, kept sorted by the key of each segment's last row read back.
module gju_frontier_array #(
  parameter SEGMENTS = 8,
  parameter SEGMENT_BITS = 3,
  parameter WINDOW = 4
) (
  input                             clk,
  input                             rst,
  input                             reinit,
  input                             update,
  input  [SEGMENT_BITS-1:0]         update_segment,
  input  [31:0]                     update_key,
  input                             update_last,
  output [2*WINDOW-1:0]             window_state,
  output [SEGMENT_BITS*WINDOW-1:0]  window_segment,
  output [1:0]                      first_state,
  output [31:0]                     first_key
);

  localparam [1:0] UNKNOWN = 2'd0;
  localparam [1:0] KNOWN = 2'd1;
  localparam [1:0] EXHAUSTED = 2'd2;

  // Entry order is (state, key): segments whose head is still on its way come first, then
  // known frontiers by key, then segments whose last row has arrived.
  wire [2*SEGMENTS+1:0]                states;
  wire [32*SEGMENTS+31:0]              keys;
  wire [SEGMENT_BITS*(SEGMENTS+1)-1:0] segments;
  wire [SEGMENTS:0]                not_above;
  wire [SEGMENTS-1:0]              match;
  wire [SEGMENTS-1:0]              from_match;

  wire [1:0] new_state = update_last ? EXHAUSTED : KNOWN;

  // An update only raises a segment's frontier, so the entry moves towards the end: entries
  // between its old and new place shift down by one.
  genvar entry;
  generate
    for (entry = 0; entry < SEGMENTS; entry = entry + 1) begin : g_entry
      localparam [SEGMENT_BITS-1:0] INDEX = entry;

      reg [1:0]              state;
      reg [31:0]             key;
      reg [SEGMENT_BITS-1:0] segment;

      assign match[entry] = segment == update_segment;
      assign not_above[entry] = (state < new_state) | ((state == new_state) & (key <= update_key));

      if (entry == 0) begin : g_first
        assign from_match[entry] = match[entry];
      end else begin : g_rest
        assign from_match[entry] = match[entry] | from_match[entry-1];
      end

      wire shift = from_match[entry] & not_above[entry+1];
      wire place = from_match[entry] & ~not_above[entry+1] & (match[entry] | not_above[entry]);

      always @(posedge clk) begin
        if (rst | reinit) begin
          state <= UNKNOWN;
          segment <= INDEX;
        end else if (update & shift) begin
          state <= states[2*entry+2 +: 2];
          segment <= segments[SEGMENT_BITS*(entry+1) +: SEGMENT_BITS];
        end else if (update & place) begin
          state <= new_state;
          segment <= update_segment;
        end
      end

      always @(posedge clk) begin
        if (update & shift)
          key <= keys[32*entry+32 +: 32];
        else if (update & place)
          key <= update_key;
      end

      assign states[2*entry +: 2] = state;
      assign keys[32*entry +: 32] = key;
      assign segments[SEGMENT_BITS*entry +: SEGMENT_BITS] = segment;
    end
  endgenerate

  // PADDING ENTRY
  assign not_above[SEGMENTS] = 1'b0;
  assign states[2*SEGMENTS +: 2] = UNKNOWN;
  assign keys[32*SEGMENTS +: 32] = 32'h0000_0000;
  assign segments[SEGMENT_BITS*SEGMENTS +: SEGMENT_BITS] = {SEGMENT_BITS{1'b0}};

  assign window_state = states[2*WINDOW-1:0];
  assign window_segment = segments[SEGMENT_BITS*WINDOW-1:0];
  assign first_state = states[1:0];
  assign first_key = keys[31:0];

endmodule
