// Segmented reducer of count, sum, minimum and maximum per matched key.
module gju_reducer #(
  parameter LANES = 4
) (
  input                      clk,
  input                      rst,
  input                      test_enable,
  input                      hold,
  input                      join_valid,
  input                      join_last,
  input  [64*LANES-1:0]      join_probe,
  input  [32*LANES-1:0]      join_payload,
  input  [LANES-1:0]         join_matched,
  input  [LANES-1:0]         join_end,
  output [LANES-1:0]         record_valid,
  output [32*LANES-1:0]      record_key,
  output [32*LANES-1:0]      record_payload,
  output [11*LANES-1:0]      record_count,
  output [42*LANES-1:0]      record_sum,
  output [32*LANES-1:0]      record_minimum,
  output [32*LANES-1:0]      record_maximum,
  output                     trailer_valid,
  output [2:0]               next_entries,
  output                     busy
);

  // A run has 1024 rows, so a count needs 11 bits and a sum of 32-bit values 42 bits.
  localparam COUNT_WIDTH = 11;
  localparam SUM_WIDTH = 42;
  localparam BEAT_COUNT_WIDTH = 3;                  // holds LANES
  localparam BEAT_SUM_WIDTH = 32 + BEAT_COUNT_WIDTH - 1;

  // IN-BEAT SEGMENTS
  // Target lane is the segment that ends at row lane, and target LANES the first segment of the beat, the one that
  // may continue the carry. Each target has its own row mask, so no select follows the adders.
  localparam TARGETS = LANES + 1;

  reg [TARGETS*LANES-1:0]    in_segment;          // row first belongs to the target
  reg [LANES*LANES-1:0]      not_above;           // value of row first <= value of row other, first < other
  reg [BEAT_COUNT_WIDTH-1:0] beat_count [0:TARGETS-1];
  reg [BEAT_SUM_WIDTH-1:0]   beat_sum [0:TARGETS-1];
  reg [31:0]                 beat_minimum [0:TARGETS-1];
  reg [31:0]                 beat_maximum [0:TARGETS-1];
  reg                        is_minimum;
  reg                        is_maximum;

  always @* begin : p_in_beat_segments
    integer first;
    integer other;
    integer target;

    not_above = {LANES*LANES{1'b0}};
    for (first = 0; first < LANES; first = first + 1)
      for (other = first + 1; other < LANES; other = other + 1)
        not_above[LANES*first+other] = join_probe[64*first +: 32] <= join_probe[64*other +: 32];

    for (target = 0; target < TARGETS; target = target + 1) begin
      for (first = 0; first < LANES; first = first + 1) begin
        in_segment[LANES*target+first] = target == LANES || first <= target;
        for (other = 0; other < LANES; other = other + 1) begin
          if (target < LANES && other >= first && other < target && join_end[other])
            in_segment[LANES*target+first] = 1'b0;
          if (target == LANES && other < first && join_end[other])
            in_segment[LANES*target+first] = 1'b0;
        end
      end

      beat_count[target] = {BEAT_COUNT_WIDTH{1'b0}};
      beat_sum[target] = {BEAT_SUM_WIDTH{1'b0}};
      beat_minimum[target] = 32'd0;
      beat_maximum[target] = 32'd0;
      for (first = 0; first < LANES; first = first + 1) begin
        beat_count[target] = beat_count[target] + {{BEAT_COUNT_WIDTH-1{1'b0}}, in_segment[LANES*target+first]};
        beat_sum[target] = beat_sum[target] + (in_segment[LANES*target+first] ? join_probe[64*first +: 32] : 32'd0);

        // Ties go to the lower row for the minimum and to the higher row for the maximum.
        is_minimum = in_segment[LANES*target+first];
        is_maximum = in_segment[LANES*target+first];
        for (other = 0; other < LANES; other = other + 1) begin
          if (other < first && in_segment[LANES*target+other]) begin
            is_minimum = is_minimum & ~not_above[LANES*other+first];
            is_maximum = is_maximum & not_above[LANES*other+first];
          end
          if (other > first && in_segment[LANES*target+other]) begin
            is_minimum = is_minimum & not_above[LANES*first+other];
            is_maximum = is_maximum & ~not_above[LANES*first+other];
          end
        end
        if (is_minimum)
          beat_minimum[target] = beat_minimum[target] | join_probe[64*first +: 32];
        if (is_maximum)
          beat_maximum[target] = beat_maximum[target] | join_probe[64*first +: 32];
      end
    end
  end

  wire no_end = ~|join_end;

  // ENTRIES OF THE NEXT BEAT
  reg [2:0] entries;

  always @* begin : p_entry_count
    integer lane;

    entries = {2'b00, join_last};
    for (lane = 0; lane < LANES; lane = lane + 1)
      entries = entries + {2'b00, join_end[lane] & join_matched[lane]};
  end

  assign next_entries = join_valid ? entries : 3'd0;

  // SEGMENT REGISTER
  reg                       segment_valid;
  reg                       segment_last;
  reg [LANES-1:0]           segment_end;
  reg [LANES-1:0]           segment_matched;
  reg [32*LANES-1:0]        segment_key;
  reg [32*LANES-1:0]        segment_payload;
  reg [BEAT_COUNT_WIDTH-1:0] segment_count [0:LANES-1];
  reg [BEAT_SUM_WIDTH-1:0]  segment_sum [0:LANES-1];
  reg [31:0]                segment_minimum [0:LANES-1];
  reg [31:0]                segment_maximum [0:LANES-1];
  reg                       segment_no_end;
  reg [BEAT_COUNT_WIDTH-1:0] segment_head_count;
  reg [BEAT_SUM_WIDTH-1:0]  segment_head_sum;
  reg [31:0]                segment_head_minimum;
  reg [31:0]                segment_head_maximum;

  wire segment_clock;

  gju_clock_gate segment_gate (
    .clk(clk),
    .enable(~hold),
    .test_enable(test_enable),
    .gated_clk(segment_clock)
  );

  always @(posedge segment_clock) begin : p_segment_registers
    integer lane;

    segment_last <= join_last;
    segment_end <= join_end;
    segment_matched <= join_matched;
    segment_no_end <= no_end;
    segment_head_count <= beat_count[LANES];
    segment_head_sum <= beat_sum[LANES];
    segment_head_minimum <= beat_minimum[LANES];
    segment_head_maximum <= beat_maximum[LANES];
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      segment_key[32*lane +: 32] <= join_probe[64*lane+32 +: 32];
      segment_payload[32*lane +: 32] <= join_payload[32*lane +: 32];
      segment_count[lane] <= beat_count[lane];
      segment_sum[lane] <= beat_sum[lane];
      segment_minimum[lane] <= beat_minimum[lane];
      segment_maximum[lane] <= beat_maximum[lane];
    end
  end

  // CARRY ACROSS BEATS
  reg                   carry_valid;
  reg [COUNT_WIDTH-1:0] carry_count;
  reg [SUM_WIDTH-1:0]   carry_sum;
  reg [31:0]            carry_minimum;
  reg [31:0]            carry_maximum;

  reg [LANES-1:0]       first_end;
  reg                   earlier_segment_end;

  always @* begin : p_first_segment_end
    integer lane;

    earlier_segment_end = 1'b0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      first_end[lane] = segment_end[lane] & ~earlier_segment_end;
      earlier_segment_end = earlier_segment_end | segment_end[lane];
    end
  end

  wire [COUNT_WIDTH-1:0] joined_count = carry_count + segment_head_count;
  wire [SUM_WIDTH-1:0]   joined_sum = carry_sum + segment_head_sum;
  wire [31:0] joined_minimum = carry_minimum < segment_head_minimum ? carry_minimum : segment_head_minimum;
  wire [31:0] joined_maximum = carry_maximum > segment_head_maximum ? carry_maximum : segment_head_maximum;

  wire [COUNT_WIDTH-1:0] head_record_count = carry_valid ? joined_count :
                                             {{COUNT_WIDTH-BEAT_COUNT_WIDTH{1'b0}}, segment_head_count};
  wire [SUM_WIDTH-1:0]   head_record_sum = carry_valid ? joined_sum :
                                           {{SUM_WIDTH-BEAT_SUM_WIDTH{1'b0}}, segment_head_sum};
  wire [31:0] head_record_minimum = carry_valid ? joined_minimum : segment_head_minimum;
  wire [31:0] head_record_maximum = carry_valid ? joined_maximum : segment_head_maximum;

  wire carry_clock;
  wire carry_load = segment_valid & ~hold;

  gju_clock_gate carry_gate (
    .clk(clk),
    .enable(carry_load),
    .test_enable(test_enable),
    .gated_clk(carry_clock)
  );

  always @(posedge carry_clock) begin
    if (segment_no_end) begin
      carry_count <= head_record_count;
      carry_sum <= head_record_sum;
      carry_minimum <= head_record_minimum;
      carry_maximum <= head_record_maximum;
    end else begin
      carry_count <= {{COUNT_WIDTH-BEAT_COUNT_WIDTH{1'b0}}, segment_count[LANES-1]};
      carry_sum <= {{SUM_WIDTH-BEAT_SUM_WIDTH{1'b0}}, segment_sum[LANES-1]};
      carry_minimum <= segment_minimum[LANES-1];
      carry_maximum <= segment_maximum[LANES-1];
    end
  end

  // RECORDS
  genvar record;

  generate
    for (record = 0; record < LANES; record = record + 1) begin : g_record
      assign record_valid[record] = segment_valid & segment_end[record] & segment_matched[record];
      assign record_key[32*record +: 32] = segment_key[32*record +: 32];
      assign record_payload[32*record +: 32] = segment_payload[32*record +: 32];
      assign record_count[COUNT_WIDTH*record +: COUNT_WIDTH] = first_end[record] ? head_record_count :
                                                                {{COUNT_WIDTH-BEAT_COUNT_WIDTH{1'b0}}, segment_count[record]};
      assign record_sum[SUM_WIDTH*record +: SUM_WIDTH] = first_end[record] ? head_record_sum :
                                                          {{SUM_WIDTH-BEAT_SUM_WIDTH{1'b0}}, segment_sum[record]};
      assign record_minimum[32*record +: 32] = first_end[record] ? head_record_minimum : segment_minimum[record];
      assign record_maximum[32*record +: 32] = first_end[record] ? head_record_maximum : segment_maximum[record];
    end
  endgenerate

  assign trailer_valid = segment_valid & segment_last;

  // CONTROL STATE
  always @(posedge clk) begin
    if (rst) begin
      segment_valid <= 1'b0;
      carry_valid <= 1'b0;
    end else if (!hold) begin
      segment_valid <= join_valid;
      if (segment_valid)
        carry_valid <= segment_matched[LANES-1] & ~segment_end[LANES-1];
    end
  end

  assign busy = segment_valid | carry_valid;

endmodule
