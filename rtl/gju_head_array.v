// Segment heads of the lane merge, kept sorted by (run order, key), one entry per valid HEAD.
module gju_head_array #(
  parameter SEGMENTS = 8,
  parameter SEGMENT_BITS = 3,
  parameter SLOT_BITS = 6
) (
  input                     clk,
  input                     rst,
  input                     pop_parity,
  input                     remove,
  input                     insert_next,
  input  [SLOT_BITS-1:0]    next_slot,
  input                     list_valid,
  input  [32:0]             list_rank,
  input                     landing,
  input                     landing_next,
  input                     insert_landing,
  input                     landing_parity,
  input  [31:0]             landing_key,
  input  [SEGMENT_BITS-1:0] landing_segment,
  input  [SLOT_BITS-1:0]    landing_slot,
  output                    first_valid,
  output                    first_parity,
  output [31:0]             first_key,
  output [SEGMENTS-1:0]     first_segment_select,
  output [SLOT_BITS-1:0]    first_slot,
  output                    first_next_valid
);

  localparam RANK_WIDTH = 33 + SEGMENT_BITS;  // parity, key, segment
  localparam OWN_WIDTH = SLOT_BITS + RANK_WIDTH;
  localparam WIDTH = 34 + OWN_WIDTH;          // NEXT valid, parity and key, HEAD slot, own rank

  // Entries are padded by two empty ones on each side.
  wire [SEGMENTS+3:0]           valids;
  wire [WIDTH*(SEGMENTS+4)-1:0] fields;
  wire [SEGMENTS-1:0]           next_ahead;
  wire [SEGMENTS-1:0]           landing_ahead;

  // Entry 0 holds the popped segment's HEAD slot and NEXT rank, so that the store read and the
  // compares start from registers. When NEXT moves up, the segment's NEXT is refilled from its
  // list or from a row landing for it.
  wire [SEGMENT_BITS-1:0] popped_segment = fields[2*WIDTH +: SEGMENT_BITS];

  // Entry 0 also keeps its segment one-hot, for the segment buffer's selects. Its sources are
  // decoded from registers, so that the decode runs beside the compares.
  wire [SEGMENTS-1:0] behind_select = {{(SEGMENTS-1){1'b0}}, 1'b1} << fields[3*WIDTH +: SEGMENT_BITS];
  wire [SEGMENTS-1:0] landing_select = {{(SEGMENTS-1){1'b0}}, 1'b1} << landing_segment;

  // A rank refilled from the list comes from a long store read, so it is registered and written
  // into its entry in the next cycle. Entry 0 takes it through a bypass until then.
  reg                    list_pending;
  reg [SEGMENT_BITS-1:0] list_segment;
  reg [32:0]             list_held;

  wire        bypass = list_pending & (list_segment == popped_segment);
  wire        next_parity = bypass ? list_held[32] : fields[2*WIDTH+OWN_WIDTH+32];
  wire [31:0] next_key = bypass ? list_held[31:0] : fields[2*WIDTH+OWN_WIDTH +: 32];
  wire        fill_landing = landing & (landing_segment == popped_segment);
  wire        fill_valid = list_valid | fill_landing;

  always @(posedge clk) begin
    if (rst)
      list_pending <= 1'b0;
    else
      list_pending <= insert_next & list_valid;
  end

  always @(posedge clk) begin
    list_segment <= popped_segment;
    list_held <= list_rank;
  end

  wire [WIDTH-1:0] next_field = {fill_valid, landing_parity, landing_key, next_slot, next_parity, next_key, popped_segment};
  wire [WIDTH-1:0] landing_field = {1'b0, 33'd0, landing_slot, landing_parity, landing_key, landing_segment};
  wire [32:0]      next_rank = {next_parity ^ pop_parity, next_key};
  wire [32:0]      landing_rank = {landing_parity ^ pop_parity, landing_key};

  // A new key goes behind every entry of equal rank, and NEXT goes ahead of the landing row
  // on a tie.
  wire landing_below = landing_rank < next_rank;
  wire landing_first = insert_next & insert_landing & landing_below;
  wire next_first = insert_next & insert_landing & ~landing_below;

  // COMPARES
  genvar entry;
  generate
    for (entry = 0; entry < SEGMENTS; entry = entry + 1) begin : g_compare
      wire [WIDTH-1:0] field = fields[WIDTH*(entry+2) +: WIDTH];
      wire [32:0]      rank = {field[RANK_WIDTH-1] ^ pop_parity, field[SEGMENT_BITS +: 32]};

      assign next_ahead[entry] = ~valids[entry+2] | (next_rank < rank);
      assign landing_ahead[entry] = ~valids[entry+2] | (landing_rank < rank);
    end
  endgenerate

  assign valids[1:0] = 2'b00;
  assign valids[SEGMENTS+3:SEGMENTS+2] = 2'b00;
  assign fields[2*WIDTH-1:0] = {2*WIDTH{1'b0}};
  assign fields[WIDTH*(SEGMENTS+2) +: 2*WIDTH] = {2*WIDTH{1'b0}};

  // NEXT LANDINGS
  // A row that lands in the empty NEXT of a segment with a HEAD, or a held list rank, updates
  // that segment's entry before the entries move.
  wire [WIDTH*(SEGMENTS+4)-1:0] sources;

  assign sources[2*WIDTH-1:0] = {2*WIDTH{1'b0}};
  assign sources[WIDTH*(SEGMENTS+2) +: 2*WIDTH] = {2*WIDTH{1'b0}};

  generate
    for (entry = 0; entry < SEGMENTS; entry = entry + 1) begin : g_next
      wire [WIDTH-1:0] field = fields[WIDTH*(entry+2) +: WIDTH];
      wire             match = landing_next & (field[SEGMENT_BITS-1:0] == landing_segment);
      wire             listed = list_pending & (field[SEGMENT_BITS-1:0] == list_segment);

      assign sources[WIDTH*(entry+2) +: WIDTH] = match ? {1'b1, landing_parity, landing_key, field[OWN_WIDTH-1:0]}
                                               : listed ? {1'b1, list_held, field[OWN_WIDTH-1:0]}
                                               : field;
    end
  endgenerate

  // SHIFTS
  // Counted over the entries that remain after the removal, which is always of the lowest
  // entry, so neither new key can go ahead of it. A remaining entry moves back by the number
  // of new keys that go ahead of it, and a new key lands where its compares turn from behind
  // to ahead.
  wire [SEGMENTS-1:0] next_edge = remove ? {1'b1, next_ahead[SEGMENTS-1:1]} : next_ahead;
  wire [SEGMENTS-1:0] landing_edge = remove ? {1'b1, landing_ahead[SEGMENTS-1:1]} : landing_ahead;

  // Bit p+2 of a shift vector and bit p+1 of a place vector stand for place p, so that the
  // places ahead of entry 0 read as zero.
  wire [SEGMENTS+1:0] next_shift = {{SEGMENTS{insert_next}} & next_edge, 2'b00};
  wire [SEGMENTS+1:0] landing_shift = {{SEGMENTS{insert_landing}} & landing_edge, 2'b00};
  wire [SEGMENTS:0]   next_place = {next_edge & ~{next_edge[SEGMENTS-2:0], 1'b0}, 1'b0};
  wire [SEGMENTS:0]   landing_place = {landing_edge & ~{landing_edge[SEGMENTS-2:0], 1'b0}, 1'b0};

  // ENTRIES
  generate
    for (entry = 0; entry < SEGMENTS; entry = entry + 1) begin : g_entry
      reg             valid;
      reg [WIDTH-1:0] field;

      // Remaining entries at this place, one place ahead and two places ahead.
      wire stay = ~next_shift[entry+2] & ~landing_shift[entry+2];
      wire one_back = next_shift[entry+1] ^ landing_shift[entry+1];
      wire two_back = next_shift[entry] & landing_shift[entry];
      wire take_next = insert_next & (landing_first ? next_place[entry] : next_place[entry+1]);
      wire take_landing = insert_landing & (next_first ? landing_place[entry] : landing_place[entry+1]);

      // The same places counted in the entries before the removal.
      wire from_behind = remove & stay;
      wire from_here = (~remove & stay) | (remove & one_back);
      wire from_one_ahead = (~remove & one_back) | (remove & two_back);
      wire from_two_ahead = ~remove & two_back;

      wire [WIDTH-1:0] new_field = (sources[WIDTH*(entry+3) +: WIDTH] & {WIDTH{from_behind}})
                                 | (sources[WIDTH*(entry+2) +: WIDTH] & {WIDTH{from_here}})
                                 | (sources[WIDTH*(entry+1) +: WIDTH] & {WIDTH{from_one_ahead}})
                                 | (sources[WIDTH*entry +: WIDTH] & {WIDTH{from_two_ahead}})
                                 | (next_field & {WIDTH{take_next}})
                                 | (landing_field & {WIDTH{take_landing}});
      wire new_valid = (valids[entry+3] & from_behind) | (valids[entry+2] & from_here)
                     | (valids[entry+1] & from_one_ahead) | (valids[entry] & from_two_ahead)
                     | take_next | take_landing;

      always @(posedge clk) begin
        if (rst)
          valid <= 1'b0;
        else
          valid <= new_valid;
      end

      always @(posedge clk)
        field <= new_field;

      assign valids[entry+2] = valid;
      assign fields[WIDTH*(entry+2) +: WIDTH] = field;

      if (entry == 0) begin : g_select
        reg [SEGMENTS-1:0] select;

        // NEXT keeps the popped segment, which is this entry's own.
        always @(posedge clk)
          select <= (behind_select & {SEGMENTS{from_behind}})
                  | (select & {SEGMENTS{from_here | take_next}})
                  | (landing_select & {SEGMENTS{take_landing}});

        assign first_segment_select = select;
      end
    end
  endgenerate

  assign first_valid = valids[2];
  assign first_parity = fields[2*WIDTH+RANK_WIDTH-1];
  assign first_key = fields[2*WIDTH+SEGMENT_BITS +: 32];
  assign first_slot = fields[2*WIDTH+RANK_WIDTH +: SLOT_BITS];
  assign first_next_valid = valids[2] & fields[3*WIDTH-1];

  // CHECKS
  wire full = valids[SEGMENTS+1];
  wire one_short = valids[SEGMENTS] & ~full;
  wire both = insert_next & insert_landing;

  always @(posedge clk) begin
    if (!rst) begin
      assert (!((full & ~remove & (insert_next | insert_landing)) | (full & remove & both) | (one_short & ~remove & both)))
        else $error("head array overflow");
      assert (!(remove & ~valids[2]))
        else $error("head array: removal while empty");
      assert (!(remove & ((insert_next & next_ahead[0]) | (insert_landing & landing_ahead[0]))))
        else $error("head array: new key below the removed head");
      assert (!(valids[2] & (first_segment_select != ({{(SEGMENTS-1){1'b0}}, 1'b1} << popped_segment))))
        else $error("head array: segment select out of step");
    end
  end

endmodule
