// Serial two-way merge of sorted blocks of BLOCK rows into blocks of 2*BLOCK rows, one row per cycle.
module gju_serial_merge #(
  parameter BLOCK = 4
) (
  input         clk,
  input         rst,
  input         test_enable,
  input         in_valid,
  input  [63:0] in_row,
  output        in_ready,
  output        out_valid,
  output [63:0] out_row,
  input         out_ready,
  output        busy
);

  function integer width_of;
    input integer count;
    integer value;
    begin
      width_of = 1;
      for (value = 2; value < count; value = value * 2)
        width_of = width_of + 1;
    end
  endfunction

  localparam SLOT_BITS = width_of(BLOCK);
  localparam COUNT_BITS = width_of(BLOCK + 1);
  localparam STORED_BITS = width_of(BLOCK + 2);
  localparam [COUNT_BITS-1:0] ZERO = 0;
  localparam [COUNT_BITS-1:0] ONE = 1;
  localparam [COUNT_BITS-1:0] LAST_OF_BLOCK = BLOCK - 1;
  localparam [COUNT_BITS-1:0] FULL_BLOCK = BLOCK;
  localparam [STORED_BITS-1:0] CAPACITY = BLOCK + 1;

  // Each input list keeps its first row in a head register and the rest in the shared slots,
  // chained through next_slot. List 0 takes the even input blocks and list 1 the odd ones.
  wire [1:0]             head_valid;
  wire [127:0]           head_rows;
  wire [64*BLOCK-1:0]    slot_rows;
  wire [SLOT_BITS*BLOCK-1:0] next_slots;
  wire [BLOCK-1:0]       slot_free;
  wire [2*SLOT_BITS-1:0] list_firsts;
  wire [2*SLOT_BITS-1:0] list_lasts;
  wire [1:0]             list_empty;
  wire [1:0]             list_single;

  reg [COUNT_BITS-1:0]   taken0;
  reg [COUNT_BITS-1:0]   taken1;
  reg [COUNT_BITS-1:0]   in_count;
  reg                    in_list;
  reg [STORED_BITS-1:0]  stored;

  // OUTPUT CHOICE
  // A list that has given all BLOCK rows of the current pair counts as empty, so a head
  // that already holds the next pair's first row is not compared.
  wire [63:0] head0 = head_rows[63:0];
  wire [63:0] head1 = head_rows[127:64];
  wire exhausted0 = taken0 == FULL_BLOCK;
  wire exhausted1 = taken1 == FULL_BLOCK;
  wire select = exhausted0 | (~exhausted1 & (head1[63:32] < head0[63:32]));

  assign out_valid = (head_valid[0] | exhausted0) & (head_valid[1] | exhausted1);
  assign out_row = select ? head1 : head0;

  wire fire = out_valid & out_ready;
  wire arrive = in_valid & in_ready;

  assign in_ready = (stored < CAPACITY) | fire;

  // LIST MOVES
  wire [1:0] depart = {fire & select, fire & ~select};
  wire [1:0] arrive_list = {arrive & in_list, arrive & ~in_list};
  wire [1:0] refill = depart & ~list_empty;
  wire [1:0] to_head = arrive_list & ((depart & list_empty) | ~head_valid);
  wire [1:0] append = arrive_list & ~to_head;
  wire [1:0] empty_after = list_empty | (list_single & refill);

  // SLOT CHOICE
  // A slot emptied by a refill goes straight to the arriving row. This covers the one case in
  // which every slot is in use.
  reg [SLOT_BITS-1:0] first_free;
  integer search;

  always @* begin
    first_free = {SLOT_BITS{1'b0}};
    for (search = BLOCK - 1; search >= 0; search = search - 1)
      if (slot_free[search])
        first_free = search[SLOT_BITS-1:0];
  end

  wire                 any_refill = |refill;
  wire                 any_append = |append;
  wire [SLOT_BITS-1:0] freed_slot = refill[1] ? list_firsts[SLOT_BITS +: SLOT_BITS] : list_firsts[0 +: SLOT_BITS];
  wire [SLOT_BITS-1:0] write_slot = any_refill ? freed_slot : first_free;
  wire [SLOT_BITS-1:0] append_last = append[1] ? list_lasts[SLOT_BITS +: SLOT_BITS] : list_lasts[0 +: SLOT_BITS];
  wire                 append_behind = append[1] ? ~empty_after[1] : ~empty_after[0];

  // LISTS
  genvar list;
  generate
    for (list = 0; list < 2; list = list + 1) begin : g_list
      reg                  valid;
      reg [63:0]           row;
      reg [SLOT_BITS-1:0]  first;
      reg [SLOT_BITS-1:0]  last;
      reg [COUNT_BITS-1:0] count;
      wire                 row_clk;
      wire                 head_load = refill[list] | to_head[list];

      always @(posedge clk) begin
        if (rst)
          valid <= 1'b0;
        else if (head_load)
          valid <= 1'b1;
        else if (depart[list])
          valid <= 1'b0;
      end

      gju_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      // Decoded select of the first slot, which maps to an AND-OR tree rather than a shifter
      reg [63:0]          first_row;
      reg [SLOT_BITS-1:0] first_next;

      always @* begin : p_first_select
        integer slot;

        first_row = 64'b0;
        first_next = {SLOT_BITS{1'b0}};
        for (slot = 0; slot < BLOCK; slot = slot + 1)
          if (first == slot) begin
            first_row = first_row | slot_rows[64*slot +: 64];
            first_next = first_next | next_slots[SLOT_BITS*slot +: SLOT_BITS];
          end
      end

      always @(posedge row_clk)
        row <= refill[list] ? first_row : in_row;

      always @(posedge clk) begin
        if (rst) begin
          first <= {SLOT_BITS{1'b0}};
          last <= {SLOT_BITS{1'b0}};
          count <= ZERO;
        end else begin
          if (append[list] & empty_after[list])
            first <= write_slot;
          else if (refill[list])
            first <= first_next;
          if (append[list])
            last <= write_slot;
          if (refill[list] & ~append[list])
            count <= count - ONE;
          else if (append[list] & ~refill[list])
            count <= count + ONE;
        end
      end

      assign head_valid[list] = valid;
      assign head_rows[64*list +: 64] = row;
      assign list_firsts[SLOT_BITS*list +: SLOT_BITS] = first;
      assign list_lasts[SLOT_BITS*list +: SLOT_BITS] = last;
      assign list_empty[list] = count == ZERO;
      assign list_single[list] = count == ONE;
    end
  endgenerate

  // SLOTS
  genvar slot;
  generate
    for (slot = 0; slot < BLOCK; slot = slot + 1) begin : g_slot
      reg                 free;
      reg [SLOT_BITS-1:0] next;
      reg [63:0]          row;
      wire                row_clk;
      wire                write = any_append & (write_slot == slot);
      wire                freed = any_refill & (freed_slot == slot);

      always @(posedge clk) begin
        if (rst)
          free <= 1'b1;
        else if (write)
          free <= 1'b0;
        else if (freed)
          free <= 1'b1;
      end

      always @(posedge clk) begin
        if (rst)
          next <= {SLOT_BITS{1'b0}};
        else if (any_append & append_behind & (append_last == slot))
          next <= write_slot;
      end

      gju_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk)
        row <= in_row;

      assign slot_free[slot] = free;
      assign next_slots[SLOT_BITS*slot +: SLOT_BITS] = next;
      assign slot_rows[64*slot +: 64] = row;
    end
  endgenerate

  // COUNTERS
  wire pair_done = (depart[0] & (taken0 == LAST_OF_BLOCK) & exhausted1)
                 | (depart[1] & (taken1 == LAST_OF_BLOCK) & exhausted0);

  always @(posedge clk) begin
    if (rst) begin
      taken0 <= ZERO;
      taken1 <= ZERO;
      in_count <= ZERO;
      in_list <= 1'b0;
      stored <= {STORED_BITS{1'b0}};
    end else begin
      if (pair_done) begin
        taken0 <= ZERO;
        taken1 <= ZERO;
      end else if (depart[0])
        taken0 <= taken0 + ONE;
      else if (depart[1])
        taken1 <= taken1 + ONE;

      if (arrive) begin
        if (in_count == LAST_OF_BLOCK) begin
          in_count <= ZERO;
          in_list <= ~in_list;
        end else
          in_count <= in_count + ONE;
      end

      if (arrive & ~fire)
        stored <= stored + 1'b1;
      else if (fire & ~arrive)
        stored <= stored - 1'b1;
    end
  end

  assign busy = stored != {STORED_BITS{1'b0}};

  // CHECKS
  always @(posedge clk) begin
    if (!rst)
      assert (!(any_append & ~any_refill & ~(|slot_free)))
        else $error("serial merge of %0d-row blocks has no free slot", BLOCK);
  end

endmodule
