// Join merge of the sorted probe stream against a window of dimension rows.
module gju_join #(
  parameter LANES = 4
) (
  input                     clk,
  input                     rst,
  input                     test_enable,
  input                     tree_valid,
  input  [64*LANES-1:0]     tree_beat,
  input                     tree_parity,
  output                    tree_ready,
  input                     dim_out_valid,
  input  [127:0]            dim_out_beat,
  input                     dim_out_last,
  output                    dim_out_pop,
  input                     hold,
  output reg                join_valid,
  output reg                join_last,
  output reg [64*LANES-1:0] join_probe,
  output reg [32*LANES-1:0] join_payload,
  output reg [LANES-1:0]    join_matched,
  output reg [LANES-1:0]    join_end,
  output                    busy
);

  localparam RUN_ROWS = 1024;
  localparam SLOTS = 5;                             // four compared rows and one spare
  localparam COMPARED = 4;
  localparam [SLOTS-1:0] RETIRE_NONE = 1;

  // CURRENT BEAT
  reg                  beat_valid;
  reg [64*LANES-1:0]   beat_rows;
  reg [LANES-1:0]      beat_padding;
  reg [LANES-2:0]      beat_key_change;             // key differs from the next row of the beat
  reg [9:0]            beat_row_index;              // first row of the beat within its run
  reg [LANES-1:0]      resolved;
  reg [LANES-1:0]      matched;
  reg [32*LANES-1:0]   payload;
  reg                  discard;

  wire last_beat = beat_row_index == RUN_ROWS - LANES;
  wire [31:0] next_key = tree_beat[63:32];

  // DIMENSION WINDOW
  reg [31:0]      slot_key [0:SLOTS-1];
  reg [31:0]      slot_payload [0:SLOTS-1];
  reg [SLOTS-1:0] slot_filler;
  reg [SLOTS-1:0] slot_last;
  reg [2:0]       occupancy;

  reg [COMPARED-1:0] slot_valid;
  reg [COMPARED-1:0] in_table;
  reg [COMPARED-1:0] usable;
  reg                end_seen;

  always @* begin : p_window_flags
    integer slot;

    end_seen = 1'b0;
    for (slot = 0; slot < COMPARED; slot = slot + 1) begin
      slot_valid[slot] = slot < occupancy;
      in_table[slot] = ~end_seen;
      usable[slot] = slot_valid[slot] & ~end_seen & ~slot_filler[slot];
      end_seen = end_seen | (slot_valid[slot] & slot_last[slot]);
    end
  end

  // COMPARE
  reg [LANES-1:0]    covered;
  reg [LANES-1:0]    match_now;
  reg [32*LANES-1:0] payload_now;
  reg [COMPARED-1:0] below_next;
  reg [31:0]         probe_key;

  always @* begin : p_compare
    integer lane;
    integer slot;

    for (lane = 0; lane < LANES; lane = lane + 1) begin
      probe_key = beat_rows[64*lane+32 +: 32];
      covered[lane] = beat_padding[lane] | end_seen;
      match_now[lane] = 1'b0;
      payload_now[32*lane +: 32] = 32'd0;
      for (slot = 0; slot < COMPARED; slot = slot + 1) begin
        if (usable[slot] && slot_key[slot] >= probe_key)
          covered[lane] = 1'b1;
        if (usable[slot] && slot_key[slot] == probe_key) begin
          match_now[lane] = 1'b1;
          payload_now[32*lane +: 32] = payload_now[32*lane +: 32] | slot_payload[slot];
        end
      end
    end
    for (slot = 0; slot < COMPARED; slot = slot + 1)
      below_next[slot] = slot_key[slot] < next_key;
  end

  wire all_resolved = &(resolved | covered);

  // RETIRE COUNT
  // Each candidate is a one-hot count of leading slots to drop, found from the first slot that must stay.
  reg [COMPARED-1:0] stay_partial;
  reg [COMPARED-1:0] stay_next;
  reg [COMPARED-1:0] stay_end;

  always @* begin : p_stay_rules
    integer slot;

    for (slot = 0; slot < COMPARED; slot = slot + 1) begin
      stay_end[slot] = ~slot_valid[slot] | ~in_table[slot];
      stay_partial[slot] = stay_end[slot] | slot_last[slot];
      stay_next[slot] = stay_partial[slot] | (~slot_filler[slot] & ~below_next[slot]);
    end
  end

  function [SLOTS-1:0] first_stay;
    input [COMPARED-1:0] stay;
    integer position;
    reg found;
    begin
      found = 1'b0;
      for (position = 0; position < COMPARED; position = position + 1) begin
        first_stay[position] = stay[position] & ~found;
        found = found | stay[position];
      end
      first_stay[COMPARED] = ~found;
    end
  endfunction

  wire [SLOTS-1:0] retire_partial = first_stay(stay_partial);
  wire [SLOTS-1:0] retire_next = first_stay(stay_next);
  wire [SLOTS-1:0] retire_end = first_stay(stay_end);

  wire [SLOTS-1:0] retire_resolved = last_beat ? (hold ? RETIRE_NONE : retire_end) :
                                     (tree_valid ? retire_next : RETIRE_NONE);
  wire [SLOTS-1:0] retire_beat_rows = all_resolved ? retire_resolved : retire_partial;
  wire [SLOTS-1:0] retire = discard ? retire_end : (beat_valid ? retire_beat_rows : RETIRE_NONE);

  wire retire_beat = beat_valid & ~discard & all_resolved & ~hold & (last_beat | tree_valid);
  wire take_beat = tree_ready & tree_valid;

  assign tree_ready = ~beat_valid | retire_beat;

  // REFILL
  reg       room;
  reg [2:0] retire_count;

  always @* begin : p_refill
    integer shift;

    room = 1'b0;
    retire_count = 3'd0;
    for (shift = 0; shift < SLOTS; shift = shift + 1) begin
      if (retire[shift]) begin
        room = occupancy <= SLOTS - 2 + shift;
        retire_count = shift;
      end
    end
  end

  assign dim_out_pop = dim_out_valid & room;

  wire [31:0] incoming_key0 = dim_out_beat[63:32];
  wire [31:0] incoming_key1 = dim_out_beat[127:96];
  wire incoming_filler0 = &incoming_key0;
  wire incoming_filler1 = &incoming_key1;

  // Shift sources, the held slots with the incoming beat right behind them
  localparam SOURCES = SLOTS + COMPARED;
  reg [31:0]        source_key [0:SOURCES-1];
  reg [31:0]        source_payload [0:SOURCES-1];
  reg [SOURCES-1:0] source_filler;
  reg [SOURCES-1:0] source_last;

  always @* begin : p_refill_sources
    integer slot;

    for (slot = 0; slot < SOURCES; slot = slot + 1) begin
      if (slot < SLOTS) begin
        source_key[slot] = slot_key[slot];
        source_payload[slot] = slot_payload[slot];
        source_filler[slot] = slot_filler[slot];
        source_last[slot] = slot_last[slot];
      end else begin
        source_key[slot] = incoming_key1;
        source_payload[slot] = dim_out_beat[95:64];
        source_filler[slot] = incoming_filler1;
        source_last[slot] = dim_out_last;
      end
      if (slot == occupancy) begin
        source_key[slot] = incoming_key0;
        source_payload[slot] = dim_out_beat[31:0];
        source_filler[slot] = incoming_filler0;
        source_last[slot] = 1'b0;
      end else if (slot == occupancy + 1) begin
        source_key[slot] = incoming_key1;
        source_payload[slot] = dim_out_beat[95:64];
        source_filler[slot] = incoming_filler1;
        source_last[slot] = dim_out_last;
      end
    end
  end

  reg [31:0]      shifted_key [0:SLOTS-1];
  reg [31:0]      shifted_payload [0:SLOTS-1];
  reg [SLOTS-1:0] shifted_filler;
  reg [SLOTS-1:0] shifted_last;

  always @* begin : p_window_shift
    integer slot;
    integer shift;

    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      shifted_key[slot] = 32'd0;
      shifted_payload[slot] = 32'd0;
      shifted_filler[slot] = 1'b0;
      shifted_last[slot] = 1'b0;
      for (shift = 0; shift < SLOTS; shift = shift + 1) begin
        if (retire[shift]) begin
          shifted_key[slot] = shifted_key[slot] | source_key[slot+shift];
          shifted_payload[slot] = shifted_payload[slot] | source_payload[slot+shift];
          shifted_filler[slot] = shifted_filler[slot] | source_filler[slot+shift];
          shifted_last[slot] = shifted_last[slot] | source_last[slot+shift];
        end
      end
    end
  end

  wire window_load = ~retire[0] | dim_out_pop;
  wire window_clock;

  gju_clock_gate window_gate (
    .clk(clk),
    .enable(window_load),
    .test_enable(test_enable),
    .gated_clk(window_clock)
  );

  always @(posedge window_clock) begin : p_window_registers
    integer slot;

    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      slot_key[slot] <= shifted_key[slot];
      slot_payload[slot] <= shifted_payload[slot];
    end
    slot_filler <= shifted_filler;
    slot_last <= shifted_last;
  end

  // BEAT REGISTER
  wire beat_clock;

  gju_clock_gate beat_gate (
    .clk(clk),
    .enable(take_beat),
    .test_enable(test_enable),
    .gated_clk(beat_clock)
  );

  always @(posedge beat_clock) begin : p_beat_registers
    integer lane;

    beat_rows <= tree_beat;
    for (lane = 0; lane < LANES; lane = lane + 1)
      beat_padding[lane] <= &tree_beat[64*lane+32 +: 32];
    for (lane = 0; lane < LANES - 1; lane = lane + 1)
      beat_key_change[lane] <= tree_beat[64*lane+32 +: 32] != tree_beat[64*lane+96 +: 32];
  end

  // Rows resolved while the beat waits keep their match.
  always @(posedge clk) begin : p_resolved_rows
    integer lane;

    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (beat_valid && !discard && !resolved[lane] && covered[lane]) begin
        matched[lane] <= match_now[lane];
        payload[32*lane +: 32] <= payload_now[32*lane +: 32];
      end
    end
  end

  // JOIN OUTPUT REGISTER
  wire output_clock;

  gju_clock_gate output_gate (
    .clk(clk),
    .enable(~hold),
    .test_enable(test_enable),
    .gated_clk(output_clock)
  );

  always @(posedge output_clock) begin : p_output_registers
    integer lane;

    join_last <= last_beat;
    join_probe <= beat_rows;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      join_payload[32*lane +: 32] <= resolved[lane] ? payload[32*lane +: 32] : payload_now[32*lane +: 32];
      join_matched[lane] <= resolved[lane] ? matched[lane] : match_now[lane];
    end
    join_end <= {last_beat | (beat_rows[64*LANES-32 +: 32] != next_key), beat_key_change};
  end

  // CONTROL STATE
  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_row_index <= 10'd0;
      resolved <= {LANES{1'b0}};
      discard <= 1'b0;
      occupancy <= 3'd0;
      join_valid <= 1'b0;
    end else begin
      if (tree_ready)
        beat_valid <= tree_valid;
      if (retire_beat)
        beat_row_index <= beat_row_index + LANES;

      if (tree_ready)
        resolved <= {LANES{1'b0}};
      else if (!discard)
        resolved <= resolved | covered;

      if (discard || (retire_beat && last_beat))
        discard <= ~end_seen;

      occupancy <= occupancy - retire_count + {dim_out_pop, 1'b0};

      if (!hold)
        join_valid <= retire_beat;
    end
  end

  assign busy = beat_valid | (occupancy != 0) | discard | join_valid;

  // ASSERTIONS
  always @(posedge clk) begin
    if (!rst) begin
      assert (occupancy <= SLOTS);
      assert (!(discard && retire_beat));
    end
  end

endmodule
