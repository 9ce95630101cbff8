// Shared level-B prefetch buffer with one head register per lane.
module gju_beat_buffer #(
  parameter LANES = 4,
  parameter SLOTS = 24
) (
  input                          clk,
  input                          rst,
  input                          test_enable,
  input                          arrival_valid,
  input  [LANES-1:0]             arrival_lane,
  input                          arrival_parity,
  input  [64*LANES*LANES-1:0]    arrival_rows,
  input  [1:0]                   pending,
  input  [1:0]                   released,
  output [LANES-1:0]             head_valid,
  output [64*LANES*LANES-1:0]    head_beat,
  output [LANES-1:0]             head_parity,
  input  [LANES-1:0]             head_pop,
  output [LANES-1:0]             lane_idle,
  output                         room,
  output                         busy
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

  localparam BEAT_BITS = 64 * LANES;
  localparam MERGE_BUDGET = 6;                   // cycles from read address to tree_beat

  // Every arrival is registered in its head first where the merge levels leave a cycle for it. Each tree level
  // takes two cycles, so only two lanes can afford it, and four lanes keep the bypass.
  localparam REGISTERED = 3 + 2 * clog2(LANES) <= MERGE_BUDGET;
  localparam SLOT_BITS = clog2(SLOTS);
  localparam COUNT_BITS = clog2(SLOTS + 1);

  wire [SLOTS*BEAT_BITS-1:0] slot_beat;
  wire [SLOTS-1:0] slot_parity;
  reg [SLOT_BITS-1:0] slot_next [0:SLOTS-1];
  reg [SLOTS-1:0] slot_free;

  wire [LANES-1:0] head_full;
  wire [LANES-1:0] listed;
  wire [LANES*SLOT_BITS-1:0] list_first;
  wire [LANES*SLOT_BITS-1:0] list_last;
  wire [LANES-1:0] refill;
  wire [LANES-1:0] append;

  // ARRIVAL
  reg [BEAT_BITS-1:0] arrival_beat;
  reg arrival_listed;
  reg [SLOT_BITS-1:0] arrival_last;
  always @* begin : arrival
    integer lane;
    arrival_beat = {BEAT_BITS{1'b0}};
    arrival_listed = 1'b0;
    arrival_last = {SLOT_BITS{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      arrival_beat = arrival_beat | ({BEAT_BITS{arrival_lane[lane]}} & arrival_rows[lane*BEAT_BITS +: BEAT_BITS]);
      arrival_listed = arrival_listed | (arrival_lane[lane] & listed[lane]);
      arrival_last = arrival_last | ({SLOT_BITS{arrival_lane[lane]}} & list_last[lane*SLOT_BITS +: SLOT_BITS]);
    end
  end

  // Slot data is written whenever the arrival's lane has a full head, also when a pop in the same cycle moves
  // the arrival into the head. That slot then stays free, which keeps the pop off the slot write enables.
  wire store = arrival_valid & |(arrival_lane & head_full);

  reg [SLOTS-1:0] allocate;
  reg [SLOT_BITS-1:0] allocate_index;
  always @* begin : allocation
    integer slot;
    allocate = {SLOTS{1'b0}};
    allocate_index = {SLOT_BITS{1'b0}};
    for (slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
      if (slot_free[slot]) begin
        allocate = {SLOTS{1'b0}};
        allocate[slot] = 1'b1;
        allocate_index = slot[SLOT_BITS-1:0];
      end
    end
  end

  // LANE HEADS AND LISTS
  // Each lane's next state is formed for both outcomes of its pop, which comes late from the merge tree,
  // and the pop selects between them last.
  genvar head;
  generate
    for (head = 0; head < LANES; head = head + 1) begin : g_head
      reg full;
      reg [SLOT_BITS-1:0] first;
      reg [SLOT_BITS-1:0] last;
      reg [COUNT_BITS-1:0] count;
      reg [BEAT_BITS-1:0] data;
      reg data_parity;
      reg [BEAT_BITS-1:0] listed_beat;
      reg listed_parity;
      wire pop = head_pop[head];
      wire arrives = arrival_valid & arrival_lane[head];
      wire has_list = count != 0;
      wire stay_append = arrives & full;
      wire pop_append = arrives & full & has_list;
      wire [SLOT_BITS-1:0] next_first = slot_next[first];
      wire [SLOT_BITS-1:0] first_stay = (stay_append & ~has_list) ? allocate_index : first;
      wire [SLOT_BITS-1:0] first_pop = (pop_append & (count == 1)) ? allocate_index : (has_list ? next_first : first);
      wire [SLOT_BITS-1:0] last_stay = stay_append ? allocate_index : last;
      wire [SLOT_BITS-1:0] last_pop = pop_append ? allocate_index : last;
      wire [COUNT_BITS-1:0] count_stay = stay_append ? count + 1'b1 : count;
      wire [COUNT_BITS-1:0] count_pop = (has_list & ~pop_append) ? count - 1'b1 : count;
      wire full_stay = full | arrives;
      wire full_pop = full & (has_list | arrives);
      wire head_clock;

      assign head_full[head] = full;
      assign listed[head] = has_list;
      assign list_first[head*SLOT_BITS +: SLOT_BITS] = first;
      assign list_last[head*SLOT_BITS +: SLOT_BITS] = last;
      assign refill[head] = pop & full & has_list;
      assign append[head] = pop ? pop_append : stay_append;

      if (REGISTERED) begin : g_registered
        assign head_valid[head] = full & released[data_parity];
        assign head_beat[head*BEAT_BITS +: BEAT_BITS] = data;
        assign head_parity[head] = data_parity;
      end else begin : g_bypass
        wire shown = full ? released[data_parity] : released[arrival_parity];

        assign head_valid[head] = (full | arrives) & shown;
        assign head_beat[head*BEAT_BITS +: BEAT_BITS] = full ? data : arrival_rows[head*BEAT_BITS +: BEAT_BITS];
        assign head_parity[head] = full ? data_parity : arrival_parity;
      end

      assign lane_idle[head] = ~full & ~has_list;

      always @(posedge clk) begin
        if (rst) begin
          full <= 1'b0;
          count <= {COUNT_BITS{1'b0}};
        end else if (pop) begin
          full <= full_pop;
          count <= count_pop;
        end else begin
          full <= full_stay;
          count <= count_stay;
        end
        assert (rst || !(pop && !head_valid[head]));
      end

      always @(posedge clk) begin
        if (pop) begin
          first <= first_pop;
          last <= last_pop;
        end else begin
          first <= first_stay;
          last <= last_stay;
        end
      end

      // first listed slot
      always @* begin : listed_slot
        integer slot;
        listed_beat = {BEAT_BITS{1'b0}};
        listed_parity = 1'b0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
          listed_beat = listed_beat | ({BEAT_BITS{first == slot}} & slot_beat[slot*BEAT_BITS +: BEAT_BITS]);
          listed_parity = listed_parity | ((first == slot) & slot_parity[slot]);
        end
      end

      // The head loads a listed beat on a pop, or the arrival when it would otherwise stay empty.
      gju_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (pop ? (full & (has_list | arrives)) : (~full & arrives)),
        .test_enable (test_enable),
        .gated_clk   (head_clock)
      );

      always @(posedge head_clock) begin
        if (has_list) begin
          data <= listed_beat;
          data_parity <= listed_parity;
        end else begin
          data <= arrival_rows[head*BEAT_BITS +: BEAT_BITS];
          data_parity <= arrival_parity;
        end
      end
    end
  endgenerate

  // SLOTS
  genvar entry;
  generate
    for (entry = 0; entry < SLOTS; entry = entry + 1) begin : g_slot
      reg [BEAT_BITS-1:0] data;
      reg data_parity;
      wire slot_clock;

      assign slot_beat[entry*BEAT_BITS +: BEAT_BITS] = data;
      assign slot_parity[entry] = data_parity;

      gju_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (store & allocate[entry]),
        .test_enable (test_enable),
        .gated_clk   (slot_clock)
      );

      always @(posedge slot_clock) begin
        data <= arrival_beat;
        data_parity <= arrival_parity;
      end
    end
  endgenerate

  // A link written behind a list that empties in the same cycle is never followed, so the link needs no pop.
  wire link = store & arrival_listed;

  always @(posedge clk) begin
    if (link)
      slot_next[arrival_last] <= allocate_index;
  end

  // FREE SLOTS
  reg [SLOTS-1:0] release_slots;
  always @* begin : released_slots
    integer lane;
    release_slots = {SLOTS{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (refill[lane])
        release_slots[list_first[lane*SLOT_BITS +: SLOT_BITS]] = 1'b1;
    end
  end

  wire appended = |append;

  always @(posedge clk) begin
    if (rst)
      slot_free <= {SLOTS{1'b1}};
    else
      slot_free <= (slot_free & ~(appended ? allocate : {SLOTS{1'b0}})) | release_slots;
    assert (rst || !(appended && slot_free == 0));
  end

  // ROOM
  // Free slots are counted from the free mask, so the late pops stay off any adder.
  reg [COUNT_BITS-1:0] free_count;
  always @* begin : free_slots
    integer slot;
    free_count = {COUNT_BITS{1'b0}};
    for (slot = 0; slot < SLOTS; slot = slot + 1)
      free_count = free_count + {{COUNT_BITS-1{1'b0}}, slot_free[slot]};
  end

  // Every read in flight next cycle may still need a slot when it arrives. Room is registered a cycle ahead
  // and leaves out the slots freed in this cycle, which keeps the pops and the count off the reader's path.
  wire [COUNT_BITS-1:0] claimed = {{COUNT_BITS-2{1'b0}}, pending} + {{COUNT_BITS-1{1'b0}}, store};
  reg room_next;

  always @(posedge clk) begin
    if (rst)
      room_next <= 1'b1;
    else
      room_next <= free_count > claimed;
  end

  assign room = room_next;
  assign busy = (|head_full) | ~(&slot_free);

endmodule
