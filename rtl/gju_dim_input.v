// Dimension port, order check and the staging FIFO on the two staging macros.
module gju_dim_input (
  input              clk,
  input              rst,
  input              enable,
  input  [127:0]     dim_data,
  input              dim_valid,
  input              dim_last,
  output             dim_ready,
  output [1:0]       stage_we,
  output [2*7-1:0]   stage_waddr,
  output [2*64-1:0]  stage_wdata,
  output [1:0]       stage_re,
  output [2*7-1:0]   stage_raddr,
  input  [2*64-1:0]  stage_rdata,
  output             dim_out_valid,
  output [127:0]     dim_out_beat,
  output             dim_out_last,
  input              dim_out_pop,
  output [1:0]       stat_rows,
  output [1:0]       stat_order_errors,
  output             busy
);

  localparam ADDRESS_WIDTH = 7;
  localparam FIFO_BEATS = 1 << ADDRESS_WIDTH;
  localparam OUTPUT_ENTRIES = 4;                       // covers the read loop: pop, issue, macro, wrapper register
  localparam [31:0] FILLER = 32'hFFFF_FFFF;

  // INPUT REGISTER
  reg          ready_q;
  reg          in_valid;
  reg  [127:0] in_beat;
  reg          in_last;

  wire accept = dim_valid & dim_ready;

  assign dim_ready = ready_q & enable;

  // The beat register loads in every cycle and is read only behind in_valid. An enable from dim_valid would
  // fan out to 129 flops within the port's input budget.
  always @(posedge clk) begin
    in_beat <= dim_data;
    in_last <= dim_last;
  end

  // ORDER CHECK
  reg         table_open;                           // a row of the current table was taken
  reg  [31:0] last_key;

  wire [31:0] key0 = in_beat[63:32];
  wire [31:0] key1 = in_beat[127:96];
  wire filler0 = &key0;
  wire filler1 = &key1;
  wire above0 = key0 > last_key;
  wire above1 = key1 > last_key;
  wire above1_row0 = key1 > key0;

  wire take0 = ~filler0 & (~table_open | above0);
  wire take1 = ~filler1 & (take0 ? above1_row0 : (~table_open | above1));
  wire error0 = ~filler0 & ~take0;
  wire error1 = ~filler1 & ~take1;

  always @(posedge clk) begin
    if (in_valid) begin
      if (take1)
        last_key <= key1;
      else if (take0)
        last_key <= key0;
    end
  end

  // WRITE REGISTER
  reg                     write_enable;
  reg [ADDRESS_WIDTH-1:0] write_address;
  reg [127:0]             write_data;
  reg [ADDRESS_WIDTH:0]   write_pointer;
  reg [ADDRESS_WIDTH:0]   read_pointer;
  reg [FIFO_BEATS-1:0]    last_flags;

  always @(posedge clk) begin
    if (in_valid) begin
      write_address <= write_pointer[ADDRESS_WIDTH-1:0];
      write_data <= {take1 ? key1 : FILLER, in_beat[95:64], take0 ? key0 : FILLER, in_beat[31:0]};
      last_flags[write_pointer[ADDRESS_WIDTH-1:0]] <= in_last;
    end
  end

  assign stage_we = {2{write_enable}};
  assign stage_waddr = {2{write_address}};
  assign stage_wdata = write_data;

  // INPUT FLOW CONTROL
  // The ready flag is decided a cycle ahead, so it counts the beat that may be accepted in this cycle.
  reg                    read_enable;
  wire                   read_issue;
  wire [ADDRESS_WIDTH:0] stored = write_pointer - read_pointer;
  wire [ADDRESS_WIDTH:0] stored_next = stored + in_valid - read_issue;

  // Both outcomes of accept are compared ahead, so the port reaches ready_q through one multiplexer.
  wire room_taken = stored_next < FIFO_BEATS - 1;
  wire room_idle = stored_next < FIFO_BEATS;
  wire ready_next = accept ? room_taken : room_idle;

  // READ ISSUE
  reg [ADDRESS_WIDTH-1:0] read_address;
  reg [2:0]               credits_used;             // output entries and reads in flight

  wire credit_free = (credits_used < OUTPUT_ENTRIES) | dim_out_pop;

  assign read_issue = (stored != 0) & credit_free;

  assign stage_re = {2{read_enable}};
  assign stage_raddr = {2{read_address}};

  always @(posedge clk) begin
    if (read_issue)
      read_address <= read_pointer[ADDRESS_WIDTH-1:0];
  end

  // READ DATA PIPELINE
  reg [1:0] read_pending;
  reg [1:0] read_last;

  always @(posedge clk) begin
    read_last[0] <= last_flags[read_address];
    read_last[1] <= read_last[0];
  end

  // OUTPUT ENTRIES
  reg [127:0] entry_beat [0:OUTPUT_ENTRIES-1];
  reg [OUTPUT_ENTRIES-1:0] entry_last;
  reg [1:0] entry_write;
  reg [1:0] entry_read;
  reg [2:0] entry_count;

  always @(posedge clk) begin : p_output_entries
    integer index;

    for (index = 0; index < OUTPUT_ENTRIES; index = index + 1) begin
      if (read_pending[1] && entry_write == index) begin
        entry_beat[index] <= stage_rdata;
        entry_last[index] <= read_last[1];
      end
    end
  end

  assign dim_out_valid = entry_count != 0;
  assign dim_out_beat = entry_beat[entry_read];
  assign dim_out_last = entry_last[entry_read];

  // CONTROL STATE
  reg [1:0] rows_taken;
  reg [1:0] rows_ignored;

  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      table_open <= 1'b0;
      write_enable <= 1'b0;
      write_pointer <= 0;
      read_pointer <= 0;
      read_enable <= 1'b0;
      read_pending <= 2'b00;
      credits_used <= 0;
      entry_write <= 0;
      entry_read <= 0;
      entry_count <= 0;
      rows_taken <= 2'd0;
      rows_ignored <= 2'd0;
    end else begin
      ready_q <= ready_next;
      in_valid <= accept;

      if (in_valid)
        table_open <= ~in_last & (table_open | take0 | take1);

      write_enable <= in_valid;
      write_pointer <= write_pointer + in_valid;

      read_enable <= read_issue;
      read_pointer <= read_pointer + read_issue;
      read_pending <= {read_pending[0], read_enable};
      credits_used <= credits_used + read_issue - dim_out_pop;

      entry_write <= entry_write + read_pending[1];
      entry_read <= entry_read + dim_out_pop;
      entry_count <= entry_count + read_pending[1] - dim_out_pop;

      rows_taken <= in_valid ? {1'b0, ~filler0} + {1'b0, ~filler1} : 2'd0;
      rows_ignored <= in_valid ? {1'b0, error0} + {1'b0, error1} : 2'd0;
    end
  end

  assign stat_rows = rows_taken;
  assign stat_order_errors = rows_ignored;
  assign busy = in_valid | (stored != 0) | (credits_used != 0);

  // ASSERTIONS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!dim_out_pop || dim_out_valid);
      assert (stored <= FIFO_BEATS);
      assert (!(read_enable && write_enable && read_address == write_address));
    end
  end

endmodule
