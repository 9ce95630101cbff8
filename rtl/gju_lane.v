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
  localparam WINDOW = 4;
  localparam START_ROWS = WINDOW * SEGMENTS + 1;
  localparam BUFFER_ROWS = START_ROWS + WINDOW;
  localparam ROW_BITS = width_of(ROWS);
  localparam SEGMENT_BITS = width_of(SEGMENTS);
  localparam BANK_BITS = width_of(BANKS);
  localparam BUFFER_BITS = width_of(BUFFER_ROWS + 1);
  localparam [ROW_BITS-1:0] LAST_ROW = ROWS - 1;
  localparam [BANK_BITS-1:0] ODD_BANKS = HALVES;
  localparam [SEGMENT_BITS:0] HEAD_READS = SEGMENTS;
  localparam [BUFFER_BITS-1:0] BUFFER_LIMIT = BUFFER_ROWS;
  localparam [ROW_BITS-1:0] START_LIMIT = START_ROWS;
  localparam [1:0] KNOWN = 2'd1;
  localparam [1:0] EXHAUSTED = 2'd2;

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
  // segment with the lowest frontier again and again until that segment's new frontier
  // arrives, WINDOW reads later.
  reg                  read_parity;
  reg [ROW_BITS-1:0]   read_count;
  reg [SEGMENT_BITS:0] head_count;
  reg [BUFFER_BITS-1:0] reserved;

  wire [2*WINDOW-1:0]            window_state;
  wire [SEGMENT_BITS*WINDOW-1:0] window_segment;
  wire [1:0]                     first_state;
  wire [31:0]                    first_key;
  wire [SEGMENTS-1:0]            issued_out;
  wire [6*SEGMENTS-1:0]          pointers;

  reg                    choice_valid;
  reg [SEGMENT_BITS-1:0] choice_segment;
  integer position;

  always @* begin
    choice_valid = 1'b0;
    choice_segment = {SEGMENT_BITS{1'b0}};
    if (head_count < HEAD_READS) begin
      choice_valid = 1'b1;
      choice_segment = head_count[SEGMENT_BITS-1:0];
    end else begin
      for (position = WINDOW - 1; position >= 0; position = position - 1) begin
        if ((window_state[2*position +: 2] == KNOWN)
            & ~issued_out[window_segment[SEGMENT_BITS*position +: SEGMENT_BITS]]) begin
          choice_valid = 1'b1;
          choice_segment = window_segment[SEGMENT_BITS*position +: SEGMENT_BITS];
        end
      end
    end
  end

  wire                 issue = bank_full[read_parity] & (reserved < BUFFER_LIMIT) & choice_valid;
  wire                 read_done = issue & (read_count == LAST_ROW);
  wire [5:0]           choice_pointer = pointers[6*choice_segment +: 6];
  wire [ROW_BITS-1:0]  read_index = {choice_segment, choice_pointer[4:0]};
  wire                 read_half = (HALVES > 1) & read_index[ROW_BITS-1];
  wire [BANK_BITS-1:0] read_bank = (read_parity ? ODD_BANKS : {BANK_BITS{1'b0}}) + read_half;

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
      end else if (head_count < HEAD_READS)
        head_count <= head_count + 1'b1;
    end
  end

  genvar segment;
  generate
    for (segment = 0; segment < SEGMENTS; segment = segment + 1) begin : g_segment
      reg [5:0] pointer;

      always @(posedge clk) begin
        if (rst | read_done)
          pointer <= 6'd0;
        else if (issue & (choice_segment == segment))
          pointer <= pointer + 6'd1;
      end

      assign pointers[6*segment +: 6] = pointer;
      assign issued_out[segment] = pointer[5];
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
  reg [2:0]              tag_last_row;
  reg [2:0]              tag_last_run;
  reg [2:0]              tag_parity;
  reg [BANK_BITS-1:0]    tag_bank [0:2];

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
    tag_last_row <= {tag_last_row[1:0], choice_pointer == 6'd31};
    tag_last_run <= {tag_last_run[1:0], read_count == LAST_ROW};
    tag_parity <= {tag_parity[1:0], read_parity};
    tag_bank[0] <= read_bank;
    tag_bank[1] <= tag_bank[0];
    tag_bank[2] <= tag_bank[1];
  end

  wire        landing = tag_valid[2];
  wire [63:0] landing_row = bank_rdata[64*tag_bank[2] +: 64];

  // FRONTIERS
  // The last row of a run resets the array for the next run instead of updating it.
  reg                frontier_parity;
  reg [ROW_BITS-1:0] arrived;

  wire reinit = landing & tag_last_run[2];
  wire update = landing & ~tag_last_run[2];

  gju_frontier_array #(
    .SEGMENTS     (SEGMENTS),
    .SEGMENT_BITS (SEGMENT_BITS),
    .WINDOW       (WINDOW)
  ) u_frontier (
    .clk            (clk),
    .rst            (rst),
    .reinit         (reinit),
    .update         (update),
    .update_segment (tag_segment[2]),
    .update_key     (landing_row[63:32]),
    .update_last    (tag_last_row[2]),
    .window_state   (window_state),
    .window_segment (window_segment),
    .first_state    (first_state),
    .first_key      (first_key)
  );

  always @(posedge clk) begin
    if (rst) begin
      frontier_parity <= 1'b0;
      arrived <= {ROW_BITS{1'b0}};
    end else if (reinit) begin
      frontier_parity <= ~frontier_parity;
      arrived <= {ROW_BITS{1'b0}};
    end else if (update)
      arrived <= arrived + 1'b1;
  end

  // ARRIVAL REGISTER
  reg        arrival_valid;
  reg        arrival_parity;
  reg [63:0] arrival_row;
  wire       arrival_clk;

  always @(posedge clk) begin
    if (rst)
      arrival_valid <= 1'b0;
    else
      arrival_valid <= landing;
  end

  gju_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (landing),
    .test_enable (test_enable),
    .gated_clk   (arrival_clk)
  );

  always @(posedge arrival_clk) begin
    arrival_parity <= tag_parity[2];
    arrival_row <= landing_row;
  end

  // PREFETCH BUFFER
  reg                pop_parity;
  reg [ROW_BITS-1:0] pop_count;
  reg                queue_valid;
  reg                queue_second_valid;
  reg [63:0]         queue_row;
  reg [63:0]         queue_second_row;

  wire        head_valid;
  wire        head_parity;
  wire [63:0] head_row;
  wire        insert_first;

  // A row may leave once no segment of its run can still deliver a lower key. The first row of
  // a run also waits for START_ROWS arrivals, which sets the lead that no input order exhausts.
  wire frontier_ahead = frontier_parity ^ pop_parity;
  wire safe = frontier_ahead | (first_state == EXHAUSTED)
            | ((first_state == KNOWN) & (head_row[63:32] <= first_key));
  wire started = (pop_count != {ROW_BITS{1'b0}}) | frontier_ahead | (arrived >= START_LIMIT);
  wire pop = head_valid & safe & started & ~insert_first & ~queue_second_valid;

  gju_prefetch_buffer #(.DEPTH(BUFFER_ROWS)) u_buffer (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .pop_parity    (pop_parity),
    .insert        (arrival_valid),
    .insert_parity (arrival_parity),
    .insert_row    (arrival_row),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_parity   (head_parity),
    .head_row      (head_row),
    .insert_first  (insert_first)
  );

  always @(posedge clk) begin
    if (rst) begin
      pop_parity <= 1'b0;
      pop_count <= {ROW_BITS{1'b0}};
      reserved <= {BUFFER_BITS{1'b0}};
    end else begin
      if (pop) begin
        pop_count <= (pop_count == LAST_ROW) ? {ROW_BITS{1'b0}} : pop_count + 1'b1;
        if (pop_count == LAST_ROW)
          pop_parity <= ~pop_parity;
      end
      if (issue & ~pop)
        reserved <= reserved + 1'b1;
      else if (pop & ~issue)
        reserved <= reserved - 1'b1;
    end
  end

  // OUTPUT QUEUE
  // Two rows, so that out_pop reaches only these registers and not the buffer's moves.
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
    queue_row <= (out_pop & queue_second_valid) ? queue_second_row : head_row;

  always @(posedge queue_second_clk)
    queue_second_row <= head_row;

  assign out_valid = queue_valid;
  assign out_row = queue_row;

  assign busy = (|merge_busy) | (write_count != {ROW_BITS{1'b0}}) | (|bank_full) | (|tag_valid)
              | arrival_valid | head_valid | queue_valid;

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert ((write_request & read_request) == {BANKS{1'b0}})
        else $error("lane %0d: read and write on one level-A bank", LANE);
      assert (!(out_pop & ~queue_valid))
        else $error("lane %0d: out_pop without a row", LANE);
      assert (!(pop & (head_parity != pop_parity)))
        else $error("lane %0d: row of the next run leaves first", LANE);
      assert (!(bank_full[read_parity] & (head_count == HEAD_READS) & (reserved < BUFFER_LIMIT) & ~choice_valid))
        else $error("lane %0d: no readable segment in the window", LANE);
    end
  end

endmodule
