// Record queue, run numbering, trailer and the result port.
module gju_result #(
  parameter LANES = 4
) (
  input                  clk,
  input                  rst,
  input                  test_enable,
  input  [LANES-1:0]     record_valid,
  input  [32*LANES-1:0]  record_key,
  input  [32*LANES-1:0]  record_payload,
  input  [11*LANES-1:0]  record_count,
  input  [42*LANES-1:0]  record_sum,
  input  [32*LANES-1:0]  record_minimum,
  input  [32*LANES-1:0]  record_maximum,
  input                  trailer_valid,
  input  [2:0]           next_entries,
  output reg             hold,
  output [255:0]         res_data,
  output                 res_valid,
  output                 res_last,
  input                  res_ready,
  output reg             stat_record,
  output reg             stat_run,
  output                 busy
);

  localparam QUEUE_DEPTH = 8;
  localparam POINTER_WIDTH = 3;                     // log2 of QUEUE_DEPTH
  localparam COUNT_WIDTH = 11;
  localparam SUM_WIDTH = 42;
  localparam ENTRY_WIDTH = 1 + 32 + 32 + COUNT_WIDTH + SUM_WIDTH + 32 + 32;
  localparam SOURCES = LANES + 1;                   // the records of a beat, then its trailer

  // NEW ENTRIES
  // Entry fields from the top: trailer flag, key, payload, count, sum, minimum, maximum.
  reg [ENTRY_WIDTH-1:0]   source_entry [0:SOURCES-1];
  reg [SOURCES-1:0]       source_valid;
  reg [POINTER_WIDTH:0]   source_rank [0:SOURCES-1];
  reg [POINTER_WIDTH:0]   arriving;

  always @* begin : p_arrivals
    integer source;

    for (source = 0; source < LANES; source = source + 1) begin
      source_valid[source] = record_valid[source] & ~hold;
      source_entry[source] = {1'b0,
                              record_key[32*source +: 32],
                              record_payload[32*source +: 32],
                              record_count[COUNT_WIDTH*source +: COUNT_WIDTH],
                              record_sum[SUM_WIDTH*source +: SUM_WIDTH],
                              record_minimum[32*source +: 32],
                              record_maximum[32*source +: 32]};
    end
    source_valid[LANES] = trailer_valid & ~hold;
    source_entry[LANES] = {1'b1, {ENTRY_WIDTH-1{1'b0}}};

    arriving = 0;
    for (source = 0; source < SOURCES; source = source + 1) begin
      source_rank[source] = arriving;
      arriving = arriving + source_valid[source];
    end
  end

  // OUTPUT REGISTER AND QUEUE POINTERS
  reg                     output_valid;
  reg [POINTER_WIDTH-1:0] queue_head;
  reg [POINTER_WIDTH-1:0] queue_tail;
  reg [POINTER_WIDTH:0]   queue_count;
  wire [ENTRY_WIDTH-1:0]  queue_entry [0:QUEUE_DEPTH-1];

  // Every arriving entry is written at the tail, also the one that goes straight to the output register, so
  // that the entry writes do not wait for res_ready.
  wire queue_empty = queue_count == 0;
  wire output_pending = ~queue_empty | (arriving != 0);
  wire output_free = ~output_valid | res_ready;
  wire output_load = output_free & output_pending;

  // QUEUE ENTRIES
  reg [ENTRY_WIDTH-1:0]   write_entry [0:QUEUE_DEPTH-1];
  reg [QUEUE_DEPTH-1:0]   write_enable;
  reg [POINTER_WIDTH-1:0] write_slot;

  always @* begin : p_queue_writes
    integer source;
    integer entry;

    for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
      write_enable[entry] = 1'b0;
      write_entry[entry] = {ENTRY_WIDTH{1'b0}};
    end
    for (source = 0; source < SOURCES; source = source + 1) begin
      write_slot = queue_tail + source_rank[source][POINTER_WIDTH-1:0];
      for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
        if (source_valid[source] && write_slot == entry) begin
          write_enable[entry] = 1'b1;
          write_entry[entry] = write_entry[entry] | source_entry[source];
        end
      end
    end
  end

  genvar slot;

  generate
    for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_entry
      wire                  entry_clock;
      reg [ENTRY_WIDTH-1:0] value;

      gju_clock_gate entry_gate (
        .clk(clk),
        .enable(write_enable[slot]),
        .test_enable(test_enable),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock)
        value <= write_entry[slot];

      assign queue_entry[slot] = value;
    end
  endgenerate

  // OUTPUT REGISTER
  reg [ENTRY_WIDTH-1:0] first_arriving;
  reg [ENTRY_WIDTH-1:0] next_output;

  always @* begin : p_output_select
    integer source;

    first_arriving = {ENTRY_WIDTH{1'b0}};
    for (source = 0; source < SOURCES; source = source + 1)
      if (source_valid[source] && source_rank[source] == 0)
        first_arriving = first_arriving | source_entry[source];
    next_output = queue_empty ? first_arriving : queue_entry[queue_head];
  end

  wire next_trailer = next_output[ENTRY_WIDTH-1];

  reg                   output_trailer;
  reg [31:0]            output_key;
  reg [ENTRY_WIDTH-34:0] output_fields;             // payload through maximum
  reg [15:0]            output_run;
  reg [COUNT_WIDTH-1:0] output_records;            // records of the run up to this entry
  reg                   output_loaded;             // output register loaded since reset

  // The run number and record count of a new entry follow from the entry it replaces, so res_ready reaches
  // these registers only through the clock gate.
  wire [15:0]            run_number = output_loaded ? output_run + output_trailer : 16'd0;
  wire [COUNT_WIDTH-1:0] run_records = output_loaded ? output_records : {COUNT_WIDTH{1'b0}};

  wire output_clock;

  gju_clock_gate output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(test_enable),
    .gated_clk(output_clock)
  );

  always @(posedge output_clock) begin
    output_trailer <= next_trailer;
    output_key <= next_trailer ? {{32-COUNT_WIDTH{1'b0}}, run_records} : next_output[ENTRY_WIDTH-2 -: 32];
    output_fields <= next_output[ENTRY_WIDTH-34:0];
    output_run <= run_number;
    output_records <= next_trailer ? {COUNT_WIDTH{1'b0}} : run_records + 1'b1;
  end

  wire [31:0]            output_payload = output_fields[ENTRY_WIDTH-34 -: 32];
  wire [COUNT_WIDTH-1:0] output_count = output_fields[SUM_WIDTH+64 +: COUNT_WIDTH];
  wire [SUM_WIDTH-1:0]   output_sum = output_fields[64 +: SUM_WIDTH];
  wire [31:0]            output_minimum = output_fields[32 +: 32];
  wire [31:0]            output_maximum = output_fields[0 +: 32];

  assign res_valid = output_valid;
  // The trailer flag is a data register, so it is qualified to keep the port known while idle
  assign res_last = output_valid & output_trailer;
  assign res_data = {output_trailer,
                     15'd0,
                     output_run,
                     output_maximum,
                     output_minimum,
                     {64-SUM_WIDTH{1'b0}}, output_sum,
                     {32-COUNT_WIDTH{1'b0}}, output_count,
                     output_payload,
                     output_key};

  // HOLD
  // The reducer is held when the entries it presents next could overflow, assuming no result leaves.
  reg [2:0] arriving_held;

  always @* begin : p_held_count
    integer source;

    arriving_held = {2'b00, trailer_valid};
    for (source = 0; source < LANES; source = source + 1)
      arriving_held = arriving_held + {2'b00, record_valid[source]};
  end

  // Counts are formed for both values of res_ready, which selects last. A result held at the port adds
  // one entry to the occupancy.
  wire [POINTER_WIDTH:0]   queue_count_kept = queue_count + arriving;
  wire [POINTER_WIDTH:0]   queue_count_less = queue_count_kept - 1'b1;
  wire [POINTER_WIDTH:0]   queue_count_next = output_load ? queue_count_less : queue_count_kept;
  wire                     output_valid_next = output_load | (output_valid & ~res_ready);
  wire [POINTER_WIDTH:0]   held_entries = {{POINTER_WIDTH-2{1'b0}}, hold ? arriving_held : next_entries};
  wire [POINTER_WIDTH+1:0] occupancy_kept = queue_count_kept + held_entries;
  wire hold_stalled = occupancy_kept > QUEUE_DEPTH;
  wire hold_moving = occupancy_kept > QUEUE_DEPTH + 1;
  wire hold_next = (output_valid & ~res_ready) ? hold_stalled : hold_moving;

  // CONTROL STATE
  wire transfer = output_valid & res_ready;

  always @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      queue_head <= 0;
      queue_tail <= 0;
      queue_count <= 0;
      output_loaded <= 1'b0;
      hold <= 1'b0;
      stat_record <= 1'b0;
      stat_run <= 1'b0;
    end else begin
      output_valid <= output_valid_next;
      queue_head <= queue_head + output_load;
      queue_tail <= queue_tail + arriving[POINTER_WIDTH-1:0];
      queue_count <= queue_count_next;
      if (output_load)
        output_loaded <= 1'b1;
      hold <= hold_next;
      stat_record <= transfer & ~output_trailer;
      stat_run <= transfer & output_trailer;
    end
  end

  assign busy = output_valid | (queue_count != 0);

  // ASSERTIONS
  always @(posedge clk) begin
    if (!rst) begin
      assert (queue_count <= QUEUE_DEPTH);
      assert (queue_count_next <= QUEUE_DEPTH);
    end
  end

endmodule
