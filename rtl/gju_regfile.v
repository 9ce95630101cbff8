// Register file on the core clock, acknowledge side of the APB handshake.
module gju_regfile #(
  parameter LANES = 4
) (
  input         clk,
  input         rst,
  input         request,
  input  [9:0]  request_address,
  input         request_write,
  input  [31:0] request_wdata,
  output        acknowledge,
  output [31:0] acknowledge_rdata,
  output        acknowledge_error,
  input  [2:0]  stat_probe_rows,
  input  [2:0]  stat_reserved_rows,
  input         stat_framing_error,
  input  [1:0]  stat_dim_rows,
  input  [1:0]  stat_order_errors,
  input         stat_record,
  input         stat_run,
  input         busy,
  input         probe_transfer,
  input         dim_transfer,
  output        bist_start,
  input         bist_running,
  input         bist_done,
  input  [15:0] bist_cycles,
  input  [17:0] bist_fail
);

  // WORD ADDRESSES
  localparam [9:0] ID             = 10'h000;
  localparam [9:0] CONTROL        = 10'h001;
  localparam [9:0] STATUS         = 10'h002;
  localparam [9:0] RUNS           = 10'h004;
  localparam [9:0] PROBE_ROWS     = 10'h005;
  localparam [9:0] DIM_ROWS       = 10'h006;
  localparam [9:0] RECORDS        = 10'h007;
  localparam [9:0] RESERVED_ROWS  = 10'h008;
  localparam [9:0] FRAMING_ERRORS = 10'h009;
  localparam [9:0] ORDER_ERRORS   = 10'h00A;
  localparam [9:0] BIST_CONTROL   = 10'h010;
  localparam [9:0] BIST_FAIL      = 10'h011;
  localparam [9:0] BIST_CYCLES    = 10'h012;

  localparam [31:0] IDENTITY = {16'h474A, 8'h01, LANES[7:0]};

  wire request_synchronized;

  reg        pending;
  reg [9:0]  command_address;
  reg        command_write;
  reg        command_data;     // bit 0 is the only writable bit
  reg        acknowledge_q;
  reg        error_q;
  reg [31:0] rdata_q;
  reg [31:0] read_value;

  reg [2:0]  probe_rows_q;
  reg [2:0]  reserved_rows_q;
  reg        framing_error_q;
  reg [1:0]  dim_rows_q;
  reg [1:0]  order_errors_q;
  reg        record_q;
  reg        run_q;

  reg [31:0] runs_count;
  reg [31:0] probe_rows_count;
  reg [31:0] dim_rows_count;
  reg [31:0] records_count;
  reg [31:0] reserved_rows_count;
  reg [31:0] framing_errors_count;
  reg [31:0] order_errors_count;

  reg        start_q;
  reg        bist_done_flag;
  reg        bist_refused_flag;

  // Not reset, so that the request level is known through a core reset.
  gju_sync_cell u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_synchronized)
  );

  // COMMAND CAPTURE
  wire capture = request_synchronized & ~acknowledge_q & ~pending;

  always @(posedge clk) begin
    if (rst)
      pending <= 1'b0;
    else
      pending <= capture;
  end

  always @(posedge clk) begin
    if (capture) begin
      command_address <= request_address;
      command_write <= request_write;
      command_data <= request_wdata[0];
    end
  end

  // DECODE
  wire listed = (command_address == ID) |
                (command_address == CONTROL) |
                (command_address == STATUS) |
                ((command_address >= RUNS) & (command_address <= ORDER_ERRORS)) |
                ((command_address >= BIST_CONTROL) & (command_address <= BIST_CYCLES));

  wire write_one = pending & command_write & command_data;
  wire clear_counters = write_one & (command_address == CONTROL);
  wire start_request = write_one & (command_address == BIST_CONTROL);
  wire idle = ~busy & ~probe_transfer & ~dim_transfer & ~bist_running;
  wire start_accepted = start_request & idle;
  wire start_refused = start_request & ~idle;

  // ACKNOWLEDGE
  // In reset every new request is answered at once with an error, and an
  // outstanding one keeps its answer. A request that spans the release is
  // therefore never carried out twice.
  wire answer_in_reset = request_synchronized & ~acknowledge_q;

  always @(posedge clk) begin
    if (rst) begin
      if (answer_in_reset)
        acknowledge_q <= 1'b1;
      else if (~request_synchronized)
        acknowledge_q <= 1'b0;
    end else if (pending) begin
      acknowledge_q <= 1'b1;
    end else if (~request_synchronized) begin
      acknowledge_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      if (answer_in_reset)
        error_q <= 1'b1;
    end else if (pending) begin
      error_q <= ~listed;
    end
  end

  // READ DATA
  always @* begin
    case (command_address)
      ID:             read_value = IDENTITY;
      STATUS:         read_value = {27'd0, |bist_fail, bist_refused_flag, bist_done_flag, bist_running, busy};
      RUNS:           read_value = runs_count;
      PROBE_ROWS:     read_value = probe_rows_count;
      DIM_ROWS:       read_value = dim_rows_count;
      RECORDS:        read_value = records_count;
      RESERVED_ROWS:  read_value = reserved_rows_count;
      FRAMING_ERRORS: read_value = framing_errors_count;
      ORDER_ERRORS:   read_value = order_errors_count;
      BIST_FAIL:      read_value = {14'd0, bist_fail};
      BIST_CYCLES:    read_value = {16'd0, bist_cycles};
      default:        read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (pending)
      rdata_q <= command_write ? 32'd0 : read_value;
  end

  // STATISTICS INPUTS
  // Registered once because the units that raise them are spread across the block.
  always @(posedge clk) begin
    if (rst) begin
      probe_rows_q <= 3'd0;
      reserved_rows_q <= 3'd0;
      framing_error_q <= 1'b0;
      dim_rows_q <= 2'd0;
      order_errors_q <= 2'd0;
      record_q <= 1'b0;
      run_q <= 1'b0;
    end else begin
      probe_rows_q <= stat_probe_rows;
      reserved_rows_q <= stat_reserved_rows;
      framing_error_q <= stat_framing_error;
      dim_rows_q <= stat_dim_rows;
      order_errors_q <= stat_order_errors;
      record_q <= stat_record;
      run_q <= stat_run;
    end
  end

  // COUNTERS
  // An event in the cycle of a clear is counted after the clear.
  always @(posedge clk) begin
    if (rst) begin
      runs_count <= 32'd0;
      probe_rows_count <= 32'd0;
      dim_rows_count <= 32'd0;
      records_count <= 32'd0;
      reserved_rows_count <= 32'd0;
      framing_errors_count <= 32'd0;
      order_errors_count <= 32'd0;
    end else begin
      runs_count <= (clear_counters ? 32'd0 : runs_count) + {31'd0, run_q};
      probe_rows_count <= (clear_counters ? 32'd0 : probe_rows_count) + {29'd0, probe_rows_q};
      dim_rows_count <= (clear_counters ? 32'd0 : dim_rows_count) + {30'd0, dim_rows_q};
      records_count <= (clear_counters ? 32'd0 : records_count) + {31'd0, record_q};
      reserved_rows_count <= (clear_counters ? 32'd0 : reserved_rows_count) + {29'd0, reserved_rows_q};
      framing_errors_count <= (clear_counters ? 32'd0 : framing_errors_count) + {31'd0, framing_error_q};
      order_errors_count <= (clear_counters ? 32'd0 : order_errors_count) + {30'd0, order_errors_q};
    end
  end

  // BIST START AND STATUS
  always @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      bist_done_flag <= 1'b0;
      bist_refused_flag <= 1'b0;
    end else begin
      start_q <= start_accepted;
      if (start_accepted)
        bist_done_flag <= 1'b0;
      else if (bist_done)
        bist_done_flag <= 1'b1;
      if (start_accepted)
        bist_refused_flag <= 1'b0;
      else if (start_refused)
        bist_refused_flag <= 1'b1;
    end
  end

  assign acknowledge = acknowledge_q;
  assign acknowledge_rdata = rdata_q;
  assign acknowledge_error = error_q;
  assign bist_start = start_q;

endmodule
