// Folded bitonic merge unit that merges one beat per cycle against its feedback register.
module gju_merge_unit #(
  parameter LANES = 4,
  parameter INPUT_BEATS = 64
) (
  input                      clk,
  input                      rst,
  input                      test_enable,
  input  [1:0]               in_valid,
  input  [2*64*LANES-1:0]    in_beat,
  input  [1:0]               in_parity,
  output [1:0]               in_pop,
  input                      advance,
  output                     emit,
  output [64*LANES-1:0]      emit_beat,
  output                     emit_parity,
  output                     busy
);

  function integer clog2;
    input integer value;
    integer shifted;
    begin
      clog2 = 0;
      shifted = value - 1;
      while (shifted > 0) begin
        clog2 = clog2 + 1;
        shifted = shifted >> 1;
      end
    end
  endfunction

  // Compare built as a tree of (lower, same) pairs, so that its depth grows with the log of the width.
  function key_below;
    input [32:0] left;
    input [32:0] right;
    reg [63:0] lower;
    reg [63:0] same;
    integer width;
    integer position;
    begin
      lower = 64'h0;
      same = 64'h0;
      for (position = 0; position < 33; position = position + 1) begin
        lower[position] = ~left[position] & right[position];
        same[position] = ~(left[position] ^ right[position]);
      end
      for (position = 33; position < 64; position = position + 1)
        same[position] = 1'b1;
      for (width = 64; width > 1; width = width / 2) begin
        for (position = 0; position < width / 2; position = position + 1) begin
          lower[position] = lower[2*position+1] | (same[2*position+1] & lower[2*position]);
          same[position] = same[2*position+1] & same[2*position];
        end
      end
      key_below = lower[0];
    end
  endfunction

  localparam ROWS = LANES;
  localparam BEAT_BITS = 64 * ROWS;
  localparam COUNT_BITS = clog2(INPUT_BEATS + 1);
  localparam [COUNT_BITS-1:0] LAST_COUNT = INPUT_BEATS;

  reg [BEAT_BITS-1:0] feedback;
  reg feedback_valid;
  reg run_parity;
  reg [COUNT_BITS-1:0] consumed_0;
  reg [COUNT_BITS-1:0] consumed_1;

  // INPUT CHOICE
  wire [BEAT_BITS-1:0] beat_0 = in_beat[BEAT_BITS-1:0];
  wire [BEAT_BITS-1:0] beat_1 = in_beat[2*BEAT_BITS-1:BEAT_BITS];
  wire later_0 = in_valid[0] & (in_parity[0] != run_parity);   // next run, orders after every row of this run
  wire later_1 = in_valid[1] & (in_parity[1] != run_parity);
  wire [32:0] first_0 = {later_0, beat_0[63:32]};
  wire [32:0] first_1 = {later_1, beat_1[63:32]};
  wire pick = in_valid[1] & (~in_valid[0] | key_below(first_1, first_0));

  wire exhausted_0 = consumed_0 == LAST_COUNT;
  wire exhausted_1 = consumed_1 == LAST_COUNT;
  wire any_valid = |in_valid;
  wire chosen_later = pick ? later_1 : later_0;

  // ACTIONS
  wire load = ~feedback_valid & any_valid;
  wire step = feedback_valid & advance & (in_valid[0] | exhausted_0) & (in_valid[1] | exhausted_1);
  wire drain = step & ~any_valid;
  wire boundary = step & any_valid & chosen_later;
  wire merge = step & any_valid & ~chosen_later;
  wire take = load | boundary | merge;

  assign in_pop = {take & pick, take & ~pick};
  assign emit = merge | boundary | drain;
  assign emit_parity = run_parity;
  assign busy = feedback_valid;

  // RANK MERGE
  // Both inputs are merged with the feedback rows in parallel. Row q of a merge is the row whose rank is q,
  // with feedback rows ahead of input rows of equal key.
  wire [4*BEAT_BITS-1:0] merged_both;

  genvar side;
  genvar feedback_row;
  genvar input_row;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_side
      wire [BEAT_BITS-1:0] incoming = in_beat[side*BEAT_BITS +: BEAT_BITS];
      wire [ROWS*ROWS-1:0] below;   // below[ROWS*i+j]: input row j is below feedback row i
      reg [2*BEAT_BITS-1:0] merged;

      for (feedback_row = 0; feedback_row < ROWS; feedback_row = feedback_row + 1) begin : g_feedback
        for (input_row = 0; input_row < ROWS; input_row = input_row + 1) begin : g_input
          assign below[ROWS*feedback_row+input_row] =
            key_below({1'b0, incoming[64*input_row+32 +: 32]}, {1'b0, feedback[64*feedback_row+32 +: 32]});
        end
      end

      integer rank;
      integer row;
      integer offset;
      reg select;
      always @* begin
        merged = {2*BEAT_BITS{1'b0}};
        for (rank = 0; rank < 2 * ROWS; rank = rank + 1) begin
          for (row = 0; row < ROWS; row = row + 1) begin
            offset = rank - row;
            if (offset >= 0 && offset <= ROWS) begin
              select = 1'b1;
              if (offset > 0)
                select = select & below[ROWS*row+offset-1];
              if (offset < ROWS)
                select = select & ~below[ROWS*row+offset];
              merged[64*rank +: 64] = merged[64*rank +: 64] | ({64{select}} & feedback[64*row +: 64]);
              select = 1'b1;
              if (offset > 0)
                select = select & ~below[ROWS*(offset-1)+row];
              if (offset < ROWS)
                select = select & below[ROWS*offset+row];
              merged[64*rank +: 64] = merged[64*rank +: 64] | ({64{select}} & incoming[64*row +: 64]);
            end
          end
        end
      end

      assign merged_both[side*2*BEAT_BITS +: 2*BEAT_BITS] = merged;
    end
  endgenerate

  // Each side's outcome is formed with its own early select, so the late input choice drives only the last mux.
  // A side keeps the merge when its beat belongs to the current run, else it passes the feedback rows out.
  wire keep_0 = in_valid[0] & ~later_0;
  wire keep_1 = in_valid[1] & ~later_1;
  wire [BEAT_BITS-1:0] emit_0 = keep_0 ? merged_both[BEAT_BITS-1:0] : feedback;
  wire [BEAT_BITS-1:0] emit_1 = keep_1 ? merged_both[3*BEAT_BITS-1:2*BEAT_BITS] : feedback;
  wire [BEAT_BITS-1:0] next_0 = (feedback_valid & keep_0) ? merged_both[2*BEAT_BITS-1:BEAT_BITS] : beat_0;
  wire [BEAT_BITS-1:0] next_1 = (feedback_valid & keep_1) ? merged_both[4*BEAT_BITS-1:3*BEAT_BITS] : beat_1;

  assign emit_beat = pick ? emit_1 : emit_0;

  // FEEDBACK REGISTER
  wire feedback_clock;

  gju_clock_gate u_feedback_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (feedback_clock)
  );

  always @(posedge feedback_clock)
    feedback <= pick ? next_1 : next_0;

  // CONTROL
  always @(posedge clk) begin
    if (rst) begin
      feedback_valid <= 1'b0;
      run_parity <= 1'b0;
      consumed_0 <= {COUNT_BITS{1'b0}};
      consumed_1 <= {COUNT_BITS{1'b0}};
    end else begin
      if (load)
        feedback_valid <= 1'b1;
      if (drain)
        feedback_valid <= 1'b0;
      if (boundary | drain)
        run_parity <= ~run_parity;
      if (boundary | drain) begin
        consumed_0 <= {{COUNT_BITS-1{1'b0}}, boundary & ~pick};
        consumed_1 <= {{COUNT_BITS-1{1'b0}}, boundary & pick};
      end else if ((load | merge) & pick) begin
        consumed_1 <= consumed_1 + 1'b1;
      end else if (load | merge) begin
        consumed_0 <= consumed_0 + 1'b1;
      end
      assert (!(load && chosen_later));
    end
  end

endmodule
