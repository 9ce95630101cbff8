// One merge lane: 32-row segment formation, level-A ping-pong banks and the S-way segment merge.
module gju_lane #(
  parameter LANES = 4,
  parameter LANE = 0
) (
  input                          clk,
  input                          rst,
  input                          test_enable,
  input                          in_valid,
  input  [63:0]                  in_row,
  output                         in_ready,
  output [2*(4/LANES)-1:0]       bank_ce,
  output [2*(4/LANES)-1:0]       bank_we,
  output [8*2*(4/LANES)-1:0]     bank_addr,
  output [64*2*(4/LANES)-1:0]    bank_wdata,
  input  [64*2*(4/LANES)-1:0]    bank_rdata,
  output                         out_valid,
  output [63:0]                  out_row,
  input                          out_pop,
  output                         busy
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

  localparam ROWS = 1024 / LANES;
  localparam SEGMENTS = ROWS / 32;
  localparam HALVES = ROWS / 256;
  localparam BANKS = 2 * HALVES;
  localparam WINDOW = 4;                              // reads chosen before the first of them lands
  localparam START_ROWS = WINDOW * SEGMENTS + 1;
  localparam SLOTS = START_ROWS + WINDOW;
  localparam ROW_BITS = width_of(ROWS);
  localparam SEGMENT_BITS = width_of(SEGMENTS);
  localparam BANK_BITS = width_of(BANKS);
  localparam SLOT_BITS = width_of(SLOTS);
  localparam ARRIVED_BITS = width_of(START_ROWS + 1);
  localparam [ROW_BITS-1:0] LAST_ROW = ROWS - 1;
  localparam [BANK_BITS-1:0] ODD_BANKS = HALVES;
  localparam [SEGMENT_BITS:0] HEAD_READS = SEGMENTS;
  localparam [ARRIVED_BITS-1:0] START_LIMIT = START_ROWS;

  // FORMATION
  wire        pairs_valid;
  wire [63:0] pairs_row;
  wire        pairs_ready;
  wire        quads_valid;
  wire [63:0] quads_row;
  wire        quads_ready;
  wire        segment_valid;
  wire [63:0] segment_row;
  wire        write_ready;
  wire [2:0]  merge_busy;

  gju_serial_merge #(.BLOCK(4)) u_merge_4 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_row      (in_row),
    .in_ready    (in_ready),
    .out_valid   (pairs_valid),
    .out_row     (pairs_row),
    .out_ready   (pairs_ready),
    .busy        (merge_busy[0])
  );

  gju_serial_merge #(.BLOCK(8)) u_merge_8 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (pairs_valid),
    .in_row      (pairs_row),
    .in_ready    (pairs_ready),
    .out_valid   (quads_valid),
    .out_row     (quads_row),
    .out_ready   (quads_ready),
    .busy        (merge_busy[1])
  );

  gju_serial_merge #(.BLOCK(16)) u_merge_16 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (quads_valid),
    .in_row      (quads_row),
    .in_ready    (quads_ready),
    .out_valid   (segment_valid),
    .out_row     (segment_row),
    .out_ready   (write_ready),
    .busy        (merge_busy[2])
  );

  // LEVEL-A WRITES
  // Segment rows go to row index 32*segment + position of the run's parity, in arrival order.
  reg [ROW_BITS-1:0] write_count;
  reg                write_parity;
  reg [1:0]          bank_full;

  assign write_ready = ~bank_full[write_parity];

  wire                 write_fire = segment_valid & write_ready;
  wire                 write_done = write_fire & (write_count == LAST_ROW);
  wire                 write_half = (HALVES > 1) & write_count[ROW_BITS-1];
  wire [BANK_BITS-1:0] write_bank = (write_parity ? ODD_BANKS : {BANK_BITS{1'b0}}) + write_half;

  always @(posedge clk) begin
    if (rst) begin
      write_count <= {ROW_BITS{1'b0}};
      write_parity <= 1'b0;
    end else if (write_fire) begin
      write_count <= write_done ? {ROW_BITS{1'b0}} : write_count + 1'b1;
      if (write_done)
        write_parity <= ~write_parity;
    end
  end

  // READ CHOICE
  // The first SEGMENTS reads of a run fetch the heads in order. After that the lane reads the
  // readable segment whose last row read back is lowest, and keeps reading it until that
  // segment's next row lands, WINDOW reads later.
  reg                  read_parity;
  reg [ROW_BITS-1:0]   read_count;
  reg [SEGMENT_BITS:0] head_count;

  wire [SEGMENTS-1:0]     has_rows;
  wire [6*SEGMENTS-1:0]   pointers;
  wire                    forecast_valid;
  wire [SEGMENT_BITS-1:0] forecast_segment;
  wire                    slot_free;
  wire [SLOT_BITS-1:0]    free_slot;

  wire                    head_phase = head_count < HEAD_READS;
  wire                    choice_valid = head_phase | forecast_valid;
  wire [SEGMENT_BITS-1:0] choice_segment = head_phase ? head_count[SEGMENT_BITS-1:0] : forecast_segment;

  wire                 issue = bank_full[read_parity] & slot_free & choice_valid;
  wire                 read_done = issue & (read_count == LAST_ROW);
  reg  [5:0]           choice_pointer;
  wire [ROW_BITS-1:0]  read_index = {choice_segment, choice_pointer[4:0]};
  wire                 read_half = (HALVES > 1) & read_index[ROW_BITS-1];
  wire [BANK_BITS-1:0] read_bank = (read_parity ? ODD_BANKS : {BANK_BITS{1'b0}}) + read_half;

  integer pointer_index;

  always @* begin
    choice_pointer = 6'd0;
    for (pointer_index = 0; pointer_index < SEGMENTS; pointer_index = pointer_index + 1)
      choice_pointer = choice_pointer | (pointers[6*pointer_index +: 6] & {6{choice_segment == pointer_index}});
  end

  always @(posedge clk) begin
    if (rst) begin
      read_parity <= 1'b0;
      read_count <= {ROW_BITS{1'b0}};
      head_count <= {(SEGMENT_BITS+1){1'b0}};
    end else if (issue) begin
      read_count <= read_done ? {ROW_BITS{1'b0}} : read_count + 1'b1;
      if (read_done) begin
        read_parity <= ~read_parity;
        head_count <= {(SEGMENT_BITS+1){1'b0}};
      end else if (head_phase)
        head_count <= head_count + 1'b1;
    end
  end

  genvar segment;
  generate
    for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin : g_pointer
      reg [5:0] pointer;

      always @(posedge clk) begin
        if (rst | read_done)
          pointer <= 6'd0;
        else if (issue & (choice_segment == segment))
          pointer <= pointer + 6'd1;
      end

      assign pointers[6*segment +: 6] = pointer;
      assign has_rows[segment] = ~pointer[5];
    end
  endgenerate

  // BANK STATE
  always @(posedge clk) begin
    if (rst)
      bank_full <= 2'b00;
    else begin
      if (write_done)
        bank_full[write_parity] <= 1'b1;
      if (read_done)
        bank_full[read_parity] <= 1'b0;
    end
  end

  // BANK PORTS
  reg [63:0]      port_wdata;
  wire            wdata_clk;
  wire [BANKS-1:0] write_request;
  wire [BANKS-1:0] read_request;

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      reg       enable;
      reg       write;
      reg [7:0] address;

      assign write_request[bank] = write_fire & (write_bank == bank);
      assign read_request[bank] = issue & (read_bank == bank);

      always @(posedge clk) begin
        if (rst) begin
          enable <= 1'b0;
          write <= 1'b0;
        end else begin
          enable <= write_request[bank] | read_request[bank];
          write <= write_request[bank];
        end
      end

      always @(posedge clk) begin
        if (write_request[bank])
          address <= write_count[7:0];
        else if (read_request[bank])
          address <= read_index[7:0];
      end

      assign bank_ce[bank] = enable;
      assign bank_we[bank] = write;
      assign bank_addr[8*bank +: 8] = address;
      assign bank_wdata[64*bank +: 64] = port_wdata;
    end
  endgenerate

  gju_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_fire),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always @(posedge wdata_clk)
    port_wdata <= segment_row;

  // READ TAGS
  // Read data reaches bank_rdata three cycles after the choice: port flop, macro, wrapper register.
  reg [2:0]              tag_valid;
  reg [SEGMENT_BITS-1:0] tag_segment [0:2];
  reg [SLOT_BITS-1:0]    tag_slot [0:2];
  reg [2:0]              tag_last_row;
  reg [2:0]              tag_parity;
  reg [BANK_BITS-1:0]    tag_bank [0:1];
  reg [BANKS-1:0]        landing_select;                 // bank of the landing row, one-hot

  always @(posedge clk) begin
    if (rst)
      tag_valid <= 3'b000;
    else
      tag_valid <= {tag_valid[1:0], issue};
  end

  always @(posedge clk) begin
    tag_segment[0] <= choice_segment;
    tag_segment[1] <= tag_segment[0];
    tag_segment[2] <= tag_segment[1];
    tag_slot[0] <= free_slot;
    tag_slot[1] <= tag_slot[0];
    tag_slot[2] <= tag_slot[1];
    tag_last_row <= {tag_last_row[1:0], choice_pointer == 6'd31};
    tag_parity <= {tag_parity[1:0], read_parity};
    tag_bank[0] <= read_bank;
    tag_bank[1] <= tag_bank[0];
  end

  wire                 landing = tag_valid[2];
  wire                 landing_current = landing & (tag_parity[2] == read_parity);
  reg  [63:0]          landing_data;
  integer              bank_index;

  // Decoded a cycle early, because the landing key feeds the head array compares.
  always @(posedge clk) begin
    for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
      landing_select[bank_index] <= tag_bank[1] == bank_index;
  end

  always @* begin
    landing_data = 64'd0;
    for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1)
      landing_data = landing_data | (bank_rdata[64*bank_index +: 64] & {64{landing_select[bank_index]}});
  end

  wire [65:0] landing_row = {tag_last_row[2], tag_parity[2], landing_data};

  // START COUNT
  // Rows of the run being read that have landed, up to START_ROWS.
  reg [ARRIVED_BITS-1:0] arrived;

  always @(posedge clk) begin
    if (rst | read_done)
      arrived <= {ARRIVED_BITS{1'b0}};
    else if (landing_current & (arrived != START_LIMIT))
      arrived <= arrived + 1'b1;
  end

  // FORECAST
  gju_read_forecast #(
    .SEGMENTS     (SEGMENTS),
    .SEGMENT_BITS (SEGMENT_BITS)
  ) u_forecast (
    .clk            (clk),
    .rst            (rst),
    .update         (landing_current),
    .update_segment (tag_segment[2]),
    .update_key     (landing_data[63:32]),
    .clear          (read_done),
    .has_rows       (has_rows),
    .choice_valid   (forecast_valid),
    .choice_segment (forecast_segment)
  );

  // POP RULE
  // The lowest head leaves once every segment of its run has its HEAD, has given all its rows,
  // or is tied: its last row read back has left with the key that the lowest head has now, so
  // none of its later rows can be lower. The first row of a run also waits for START_ROWS
  // landings unless all its rows have been read.
  reg                pop_parity;
  reg [ROW_BITS-1:0] pop_count;
  reg [SEGMENTS-1:0] segment_done;
  reg [SEGMENTS-1:0] segment_tied;
  reg [31:0]         last_key;
  reg                queue_valid;
  reg                queue_second_valid;
  reg [63:0]         queue_row;
  reg [63:0]         queue_second_row;

  wire                    first_valid;
  wire                    first_parity;
  wire [31:0]             first_key;
  wire [SEGMENTS-1:0]     popped_segment;
  wire [SLOT_BITS-1:0]    first_slot;
  wire [SLOT_BITS-1:0]    pop_next_slot;
  wire [SEGMENTS-1:0]     head_valid;
  wire [64:0]             pop_row;
  wire                    pop_next_valid;
  wire                    pop_list_valid;
  wire [32:0]             pop_list_rank;
  wire                    first_next_valid;
  wire                    landing_head;
  wire                    landing_next;

  wire same_key = first_key == last_key;
  wire safe = &(head_valid | segment_done | (segment_tied & {SEGMENTS{same_key}}));
  wire started = (pop_count != {ROW_BITS{1'b0}}) | (read_parity != pop_parity) | (arrived == START_LIMIT);
  wire pop = first_valid & safe & started & ~queue_second_valid;
  wire run_end = pop & (pop_count == LAST_ROW);

  always @(posedge clk) begin
    if (rst) begin
      pop_parity <= 1'b0;
      pop_count <= {ROW_BITS{1'b0}};
    end else if (pop) begin
      pop_count <= run_end ? {ROW_BITS{1'b0}} : pop_count + 1'b1;
      if (run_end)
        pop_parity <= ~pop_parity;
    end
  end

  // A segment popped with no NEXT becomes tied, and every tie ends with the first pop of a
  // higher key. The bit matters only while the HEAD is empty, which it can become only
  // through such a pop. With the start lead no higher key leaves while a tied segment is
  // empty, so the end of a tie is never reached in operation. It is kept so that the rule
  // stays safe without the lead argument.
  always @(posedge clk) begin
    if (rst | run_end) begin
      segment_done <= {SEGMENTS{1'b0}};
      segment_tied <= {SEGMENTS{1'b0}};
    end else if (pop) begin
      segment_done <= segment_done | (popped_segment & {SEGMENTS{pop_row[64]}});
      segment_tied <= (segment_tied & {SEGMENTS{same_key}}) | (popped_segment & {SEGMENTS{~first_next_valid}});
    end
  end

  // Read only through a tied bit, which is never set before the first pop.
  always @(posedge clk) begin
    if (pop)
      last_key <= first_key;
  end

  // SEGMENT ROWS
  gju_segment_buffer #(
    .SEGMENTS     (SEGMENTS),
    .SEGMENT_BITS (SEGMENT_BITS),
    .SLOTS        (SLOTS),
    .SLOT_BITS    (SLOT_BITS)
  ) u_buffer (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .allocate        (issue),
    .slot_free       (slot_free),
    .free_slot       (free_slot),
    .landing         (landing),
    .landing_segment (tag_segment[2]),
    .landing_slot    (tag_slot[2]),
    .landing_row     (landing_row),
    .pop             (pop),
    .pop_select      (popped_segment),
    .pop_slot        (first_slot),
    .head_valid      (head_valid),
    .pop_row         (pop_row),
    .pop_next_valid  (pop_next_valid),
    .pop_next_slot   (pop_next_slot),
    .pop_list_valid  (pop_list_valid),
    .pop_list_rank   (pop_list_rank),
    .landing_head    (landing_head),
    .landing_next    (landing_next)
  );

  // HEAD ARRAY
  gju_head_array #(
    .SEGMENTS     (SEGMENTS),
    .SEGMENT_BITS (SEGMENT_BITS),
    .SLOT_BITS    (SLOT_BITS)
  ) u_heads (
    .clk                  (clk),
    .rst                  (rst),
    .pop_parity           (pop_parity),
    .remove               (pop),
    .insert_next          (pop & first_next_valid),
    .next_slot            (pop_next_slot),
    .list_valid           (pop_list_valid),
    .list_rank            (pop_list_rank),
    .landing              (landing),
    .landing_next         (landing_next),
    .insert_landing       (landing_head),
    .landing_parity       (tag_parity[2]),
    .landing_key          (landing_data[63:32]),
    .landing_segment      (tag_segment[2]),
    .landing_slot         (tag_slot[2]),
    .first_valid          (first_valid),
    .first_parity         (first_parity),
    .first_key            (first_key),
    .first_segment_select (popped_segment),
    .first_slot           (first_slot),
    .first_next_valid     (first_next_valid)
  );

  // OUTPUT QUEUE
  // Two rows, so that out_pop reaches only these registers and not the merge.
  wire queue_load = (out_pop & (queue_second_valid | pop)) | (~queue_valid & pop);
  wire queue_second_load = pop & ((out_pop & queue_second_valid) | (~out_pop & queue_valid & ~queue_second_valid));
  wire queue_clk;
  wire queue_second_clk;

  always @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
      queue_second_valid <= 1'b0;
    end else begin
      if (out_pop) begin
        queue_valid <= queue_second_valid | pop;
        queue_second_valid <= queue_second_valid & pop;
      end else if (pop) begin
        queue_valid <= 1'b1;
        queue_second_valid <= queue_valid;
      end
    end
  end

  gju_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_load),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  gju_clock_gate u_queue_second_gate (
    .clk         (clk),
    .enable      (queue_second_load),
    .test_enable (test_enable),
    .gated_clk   (queue_second_clk)
  );

  always @(posedge queue_clk)
    queue_row <= (out_pop & queue_second_valid) ? queue_second_row : pop_row[63:0];

  always @(posedge queue_second_clk)
    queue_second_row <= pop_row[63:0];

  assign out_valid = queue_valid;
  assign out_row = queue_row;

  assign busy = (|merge_busy) | (write_count != {ROW_BITS{1'b0}}) | (|bank_full) | (|tag_valid)
              | (|head_valid) | queue_valid;

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert ((write_request & read_request) == {BANKS{1'b0}})
        else $error("lane %0d: read and write on one level-A bank", LANE);
      assert (!(out_pop & ~queue_valid))
        else $error("lane %0d: out_pop without a row", LANE);
      assert (!(pop & (first_parity != pop_parity)))
        else $error("lane %0d: row of the next run leaves first", LANE);
      assert (!(pop & (first_next_valid != pop_next_valid)))
        else $error("lane %0d: head array NEXT out of step with the segment", LANE);
      assert (!(run_end & ~(&(segment_done | popped_segment))))
        else $error("lane %0d: run ends before every segment is done", LANE);
      assert (!(bank_full[read_parity] & ~head_phase & slot_free & ~forecast_valid))
        else $error("lane %0d: no readable segment", LANE);
    end
  end

endmodule
