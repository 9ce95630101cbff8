// Probe port: run framing and padding, four-row sort and one aligned row stream per lane.
module gju_input #(
  parameter LANES = 4
) (
  input                 clk,
  input                 rst,
  input                 test_enable,
  input                 enable,
  input  [255:0]        probe_data,
  input                 probe_valid,
  input                 probe_last,
  output                probe_ready,
  output [LANES-1:0]    lane_valid,
  output [64*LANES-1:0] lane_row,
  input  [LANES-1:0]    lane_ready,
  output [2:0]          stat_rows,
  output [2:0]          stat_reserved,
  output                stat_framing_error,
  output                busy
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

  localparam LANE_BITS = width_of(LANES);
  localparam [LANE_BITS-1:0] LAST_LANE = LANES - 1;
  localparam [1:0] RUN = 2'd0;
  localparam [1:0] PAD = 2'd1;
  localparam [1:0] DISCARD = 2'd2;
  localparam [31:0] RESERVED_KEY = 32'hFFFF_FFFF;
  localparam [255:0] PAD_BEAT = {4{RESERVED_KEY, 32'h0000_0000}};

  reg [1:0]           state;
  reg [7:0]           beat_count;
  reg                 ready_flop;
  reg                 main_valid;
  reg [255:0]         main_rows;
  reg                 skid_valid;
  reg [255:0]         skid_rows;
  reg [LANE_BITS-1:0] next_lane;
  reg [2:0]           rows_flop;
  reg [2:0]           reserved_flop;
  reg                 framing_flop;

  wire                sort_valid;
  wire [255:0]        sort_rows;
  wire                sort_busy;
  wire [LANES-1:0]    can_load;
  wire [LANES-1:0]    line_busy;

  // PORT
  assign probe_ready = ready_flop & enable;

  wire accept = probe_valid & probe_ready;
  wire into_pipe = accept & (state == RUN);
  wire discard = accept & (state == DISCARD);

  wire sort_taken = sort_valid & can_load[next_lane];
  wire sort_advance = ~sort_valid | sort_taken;
  wire main_load = ~main_valid | sort_advance;
  wire pad_push = (state == PAD) & main_load & ~skid_valid;

  // FRAMING
  reg [1:0] state_next;
  reg [7:0] count_next;

  always @* begin
    state_next = state;
    count_next = beat_count;
    if (into_pipe) begin
      count_next = beat_count + 8'd1;
      if (probe_last)
        state_next = (beat_count == 8'd255) ? RUN : PAD;
      else if (beat_count == 8'd255)
        state_next = DISCARD;
    end else if (discard) begin
      if (probe_last)
        state_next = RUN;
    end else if (pad_push) begin
      count_next = beat_count + 8'd1;
      if (beat_count == 8'd255)
        state_next = RUN;
    end
  end

  wire skid_next = skid_valid ? ~main_load : (into_pipe & ~main_load);

  always @(posedge clk) begin
    if (rst) begin
      state <= RUN;
      beat_count <= 8'd0;
      ready_flop <= 1'b0;
    end else begin
      state <= state_next;
      beat_count <= count_next;
      ready_flop <= (state_next == DISCARD) | ((state_next == RUN) & ~skid_next);
    end
  end

  // STATISTICS
  wire [3:0] reserved_rows;

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_reserved
      assign reserved_rows[column] = probe_data[64*column+32 +: 32] == RESERVED_KEY;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      rows_flop <= 3'd0;
      reserved_flop <= 3'd0;
      framing_flop <= 1'b0;
    end else begin
      rows_flop <= into_pipe ? 3'd4 : 3'd0;
      reserved_flop <= into_pipe ? ({2'b00, reserved_rows[0]} + {2'b00, reserved_rows[1]}
                                    + {2'b00, reserved_rows[2]} + {2'b00, reserved_rows[3]}) : 3'd0;
      framing_flop <= into_pipe & ~probe_last & (beat_count == 8'd255);
    end
  end

  assign stat_rows = rows_flop;
  assign stat_reserved = reserved_flop;
  assign stat_framing_error = framing_flop;

  // INPUT AND SKID REGISTERS
  // The skid register takes the beat accepted in a cycle in which the sorter stalls, so that
  // probe_ready can come straight from a flop.
  always @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load)
        main_valid <= skid_valid | into_pipe | pad_push;
      skid_valid <= skid_next;
    end
  end

  wire main_enable = main_load & (skid_valid | into_pipe | pad_push);
  wire skid_enable = into_pipe & ~main_load;
  wire main_clk;
  wire skid_clk;

  gju_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  gju_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always @(posedge main_clk) begin
    if (skid_valid)
      main_rows <= skid_rows;
    else if (into_pipe)
      main_rows <= probe_data;
    else
      main_rows <= PAD_BEAT;
  end

  always @(posedge skid_clk)
    skid_rows <= probe_data;

  // FOUR-ROW SORTER
  gju_bitonic_sort4 u_sort (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .advance     (sort_advance),
    .in_valid    (main_valid),
    .in_rows     (main_rows),
    .out_valid   (sort_valid),
    .out_rows    (sort_rows),
    .busy        (sort_busy)
  );

  always @(posedge clk) begin
    if (rst)
      next_lane <= {LANE_BITS{1'b0}};
    else if (sort_taken)
      next_lane <= (next_lane == LAST_LANE) ? {LANE_BITS{1'b0}} : next_lane + 1'b1;
  end

  // LANE SERIALIZERS
  // Lane i's rows pass LANES-1-i delay stages, so every lane starts a run in the same cycle.
  genvar lane;
  genvar stage;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      localparam DEPTH = LANES - 1 - lane;

      reg         serial_valid;
      reg [1:0]   serial_index;
      reg [255:0] serial_rows;

      wire [DEPTH:0]        chain_valid;
      wire [64*DEPTH+63:0]  chain_row;

      wire out_valid = chain_valid[DEPTH];
      wire advance = ~out_valid | lane_ready[lane];
      wire load = sort_taken & (next_lane == lane);

      assign can_load[lane] = ~serial_valid | ((serial_index == 2'd3) & advance);

      always @(posedge clk) begin
        if (rst) begin
          serial_valid <= 1'b0;
          serial_index <= 2'd0;
        end else if (load) begin
          serial_valid <= 1'b1;
          serial_index <= 2'd0;
        end else if (advance & serial_valid) begin
          serial_index <= serial_index + 2'd1;
          if (serial_index == 2'd3)
            serial_valid <= 1'b0;
        end
      end

      wire serial_clk;

      gju_clock_gate u_serial_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (serial_clk)
      );

      always @(posedge serial_clk)
        serial_rows <= sort_rows;

      assign chain_valid[0] = serial_valid;
      assign chain_row[63:0] = serial_rows[64*serial_index +: 64];

      for (stage = 0; stage < DEPTH; stage = stage + 1) begin : g_delay
        reg        valid;
        reg [63:0] row;
        wire       row_clk;

        always @(posedge clk) begin
          if (rst)
            valid <= 1'b0;
          else if (advance)
            valid <= chain_valid[stage];
        end

        gju_clock_gate u_row_gate (
          .clk         (clk),
          .enable      (advance & chain_valid[stage]),
          .test_enable (test_enable),
          .gated_clk   (row_clk)
        );

        always @(posedge row_clk)
          row <= chain_row[64*stage +: 64];

        assign chain_valid[stage+1] = valid;
        assign chain_row[64*stage+64 +: 64] = row;
      end

      assign lane_valid[lane] = out_valid;
      assign lane_row[64*lane +: 64] = chain_row[64*DEPTH +: 64];
      assign line_busy[lane] = |chain_valid;
    end
  endgenerate

  assign busy = main_valid | skid_valid | sort_busy | (|line_busy) | (state != RUN) | (beat_count != 8'd0);

endmodule
