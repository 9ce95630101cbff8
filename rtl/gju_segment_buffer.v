// Read-ahead rows of the lane merge in a shared store of slots, linked per segment behind its HEAD and NEXT.
module gju_segment_buffer #(
  parameter SEGMENTS = 8,
  parameter SEGMENT_BITS = 3,
  parameter SLOTS = 37,
  parameter SLOT_BITS = 6
) (
  input                     clk,
  input                     rst,
  input                     test_enable,
  input                     allocate,
  output                    slot_free,
  output [SLOT_BITS-1:0]    free_slot,
  input                     landing,
  input  [SEGMENT_BITS-1:0] landing_segment,
  input  [SLOT_BITS-1:0]    landing_slot,
  input  [65:0]             landing_row,
  input                     pop,
  input  [SEGMENTS-1:0]     pop_select,
  input  [SLOT_BITS-1:0]    pop_slot,
  output [SEGMENTS-1:0]     head_valid,
  output [64:0]             pop_row,
  output                    pop_next_valid,
  output [SLOT_BITS-1:0]    pop_next_slot,
  output                    pop_list_valid,
  output [32:0]             pop_list_rank,
  output                    landing_head,
  output                    landing_next
);

  // A row is {last row of its segment, run parity, key, value} and stays in the slot allocated
  // for its read until it leaves. NEXT holds a slot number. The HEAD slot and the rank of NEXT
  // are kept in the head array entry of the segment, so that both are read from its first entry.
  wire [66*SLOTS-1:0]           slot_rows;
  wire [SLOT_BITS*SLOTS-1:0]    slot_links;
  wire [SLOTS-1:0]              slot_frees;
  wire [SLOT_BITS*SEGMENTS-1:0] next_slots;
  wire [SEGMENTS-1:0]           next_valid;
  wire [SLOT_BITS*SEGMENTS-1:0] list_firsts;
  wire [SLOT_BITS*SEGMENTS-1:0] list_lasts;
  wire [SEGMENTS-1:0]           list_empty;
  wire [SEGMENTS-1:0]           to_head;
  wire [SEGMENTS-1:0]           to_next;
  wire [SEGMENTS-1:0]           refill;

  // FREE SLOT
  wire [SLOTS-1:0]    first_free;
  reg [SLOT_BITS-1:0] lowest_free;
  integer free_index;

  assign first_free[0] = slot_frees[0];

  genvar slot;
  generate
    for (slot = 1; slot < SLOTS; slot = slot + 1) begin : g_first_free
      assign first_free[slot] = slot_frees[slot] & ~(|slot_frees[slot-1:0]);
    end
  endgenerate

  always @* begin
    lowest_free = {SLOT_BITS{1'b0}};
    for (free_index = 0; free_index < SLOTS; free_index = free_index + 1)
      lowest_free = lowest_free | ({SLOT_BITS{first_free[free_index]}} & free_index);
  end

  assign slot_free = |slot_frees;
  assign free_slot = lowest_free;

  // POPPED AND LANDING SEGMENTS
  // Selects are decoded AND-OR trees, because an indexed part-select of a wide vector maps to
  // a barrel shifter. The popped segment comes one-hot from a register of the head array, so
  // that no decode sits ahead of the list read.
  reg [SLOT_BITS-1:0] pop_next;
  reg [SLOT_BITS-1:0] pop_first;
  reg                 next_valid_select;
  reg                 pop_listed;
  reg                 landing_behind;
  reg [SLOT_BITS-1:0] landing_last;
  reg                 landing_listed;
  integer segment_index;

  always @* begin
    pop_next = {SLOT_BITS{1'b0}};
    pop_first = {SLOT_BITS{1'b0}};
    next_valid_select = 1'b0;
    pop_listed = 1'b0;
    landing_behind = 1'b0;
    landing_last = {SLOT_BITS{1'b0}};
    landing_listed = 1'b0;
    for (segment_index = 0; segment_index < SEGMENTS; segment_index = segment_index + 1) begin
      pop_next = pop_next | (next_slots[SLOT_BITS*segment_index +: SLOT_BITS] & {SLOT_BITS{pop_select[segment_index]}});
      pop_first = pop_first | (list_firsts[SLOT_BITS*segment_index +: SLOT_BITS] & {SLOT_BITS{pop_select[segment_index]}});
      next_valid_select = next_valid_select | (next_valid[segment_index] & pop_select[segment_index]);
      pop_listed = pop_listed | (~list_empty[segment_index] & pop_select[segment_index]);
      landing_behind = landing_behind | (head_valid[segment_index] & ~next_valid[segment_index] & (landing_segment == segment_index));
      landing_last = landing_last | (list_lasts[SLOT_BITS*segment_index +: SLOT_BITS] & {SLOT_BITS{landing_segment == segment_index}});
      landing_listed = landing_listed | (~list_empty[segment_index] & (landing_segment == segment_index));
    end
  end

  assign pop_next_valid = next_valid_select;
  assign pop_next_slot = pop_next;
  assign pop_list_valid = pop_listed;

  // STORE READS
  // The leaving row without its parity by its HEAD slot, and the rank and link of the first
  // listed row, which moves up to NEXT.
  reg [64:0]          leaving_row;
  reg [32:0]          first_rank;
  reg [SLOT_BITS-1:0] first_link;
  integer slot_index;

  always @* begin
    leaving_row = 65'd0;
    first_rank = 33'd0;
    first_link = {SLOT_BITS{1'b0}};
    for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
      leaving_row = leaving_row | ({slot_rows[66*slot_index+65], slot_rows[66*slot_index +: 64]} & {65{pop_slot == slot_index}});
      first_rank = first_rank | (slot_rows[66*slot_index+32 +: 33] & {33{pop_first == slot_index}});
      first_link = first_link | (slot_links[SLOT_BITS*slot_index +: SLOT_BITS] & {SLOT_BITS{pop_first == slot_index}});
    end
  end

  assign pop_row = leaving_row;
  assign pop_list_rank = first_rank;

  // LANDING
  wire append = landing & ~(|to_head) & ~(|to_next);

  assign landing_head = |to_head;

  // Landing into an empty NEXT behind a valid HEAD. The pop is ignored here because the popped
  // segment's entry leaves the head array in that cycle.
  assign landing_next = landing & landing_behind;

  // SEGMENTS
  genvar segment;
  generate
    for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin : g_segment
      reg                 head_full;
      reg                 next_full;
      reg [SLOT_BITS-1:0] next_slot;
      reg [SLOT_BITS-1:0] first;
      reg [SLOT_BITS-1:0] last;
      reg                 empty;

      wire popped = pop & pop_select[segment];
      wire arriving = landing & (landing_segment == segment);
      wire advance = popped & next_full;
      wire single = first == last;
      wire appended = arriving & ~to_head[segment] & ~to_next[segment];

      assign to_head[segment] = arriving & (~head_full | (popped & ~next_full));
      assign to_next[segment] = arriving & ~to_head[segment] & (~next_full | (popped & empty));
      assign refill[segment] = advance & ~empty;

      always @(posedge clk) begin
        if (rst) begin
          head_full <= 1'b0;
          next_full <= 1'b0;
          empty <= 1'b1;
        end else begin
          head_full <= (head_full & ~popped) | advance | to_head[segment];
          next_full <= (next_full & ~popped) | refill[segment] | to_next[segment];
          empty <= (empty & ~appended) | (refill[segment] & single & ~appended);
        end
      end

      // Slot numbers and ranks are read only while their valid bit is set.
      always @(posedge clk) begin
        if (refill[segment])
          next_slot <= first;
        else if (to_next[segment])
          next_slot <= landing_slot;
        if (refill[segment] | (appended & empty))
          first <= (refill[segment] & ~single) ? first_link : landing_slot;
        if (appended)
          last <= landing_slot;
      end

      assign head_valid[segment] = head_full;
      assign next_valid[segment] = next_full;
      assign next_slots[SLOT_BITS*segment +: SLOT_BITS] = next_slot;
      assign list_firsts[SLOT_BITS*segment +: SLOT_BITS] = first;
      assign list_lasts[SLOT_BITS*segment +: SLOT_BITS] = last;
      assign list_empty[segment] = empty;
    end
  endgenerate

  // STORE SLOTS
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      reg                 free;
      reg [65:0]          row;
      reg [SLOT_BITS-1:0] link;
      wire                row_clk;

      wire written = landing & (landing_slot == slot);

      always @(posedge clk) begin
        if (rst)
          free <= 1'b1;
        else
          free <= (free & ~(allocate & first_free[slot])) | (pop & (pop_slot == slot));
      end

      always @(posedge clk) begin
        if (append & landing_listed & (landing_last == slot))
          link <= landing_slot;
      end

      gju_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (written),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk)
        row <= landing_row;

      assign slot_frees[slot] = free;
      assign slot_rows[66*slot +: 66] = row;
      assign slot_links[SLOT_BITS*slot +: SLOT_BITS] = link;
    end
  endgenerate

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(allocate & ~slot_free))
        else $error("segment buffer: read issued with no free slot");
      assert (!(landing & |(slot_frees & ({{(SLOTS-1){1'b0}}, 1'b1} << landing_slot))))
        else $error("segment buffer: row lands in a free slot");
      assert (!(pop & ~|(head_valid & pop_select)))
        else $error("segment buffer: pop from an empty HEAD");
    end
  end

endmodule
