// Level-B merge store with its write crossbar, set ping-pong, forecasting reader and shared beat buffer.
module gju_level_b #(
  parameter LANES = 4
) (
  input                         clk,
  input                         rst,
  input                         test_enable,
  input  [LANES-1:0]            lane_valid,
  input  [64*LANES-1:0]         lane_row,
  output                        lane_pop,
  output [7:0]                  bank_ce,
  output [7:0]                  bank_we,
  output [8*8-1:0]              bank_addr,
  output [64*8-1:0]             bank_wdata,
  input  [64*8-1:0]             bank_rdata,
  output [LANES-1:0]            head_valid,
  output [64*LANES*LANES-1:0]   head_beat,
  output [LANES-1:0]            head_parity,
  input  [LANES-1:0]            head_pop,
  output                        busy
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

  localparam BANKS = 8;
  localparam SET_BANKS = 4;
  localparam WORDS = 256;
  localparam BEAT_BITS = 64 * LANES;
  localparam LANE_ROWS = 1024 / LANES;
  localparam PERIOD = 1024 / LANES;
  localparam LANE_BEATS = LANE_ROWS / LANES;
  localparam LANE_SPAN = LANE_ROWS / LANES;     // column words per lane and set
  localparam SLOTS = 6 * LANES;
  localparam RELEASE = 5 * LANES;
  localparam ROW_BITS = clog2(LANE_ROWS);
  localparam FETCH_BITS = clog2(LANE_BEATS + 1);
  localparam PERIOD_BITS = clog2(PERIOD);
  localparam ADDRESS_BITS = clog2(LANES * LANE_SPAN);

  // SET CONTROL
  reg write_set;
  reg [ROW_BITS-1:0] write_row;
  reg [1:0] set_loaded;
  reg read_set;
  reg [PERIOD_BITS-1:0] read_count;
  reg [1:0] released;

  assign lane_pop = (&lane_valid) & ~set_loaded[write_set];

  // WRITE CROSSBAR
  // Lane i writes its row j to column (i + j) mod LANES at column address i * LANE_SPAN + j / LANES.
  reg [BANKS-1:0] write_hit;
  reg [BANKS*64-1:0] write_data;
  reg [BANKS*8-1:0] write_word;
  reg [ADDRESS_BITS-1:0] write_address;
  reg [ROW_BITS-1:0] write_column;
  always @* begin : crossbar
    integer lane;
    integer bank;
    write_hit = {BANKS{1'b0}};
    write_data = {BANKS*64{1'b0}};
    write_word = {BANKS*8{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      write_column = (lane + write_row) % LANES;
      write_address = lane * LANE_SPAN + write_row / LANES;
      for (bank = 0; bank < BANKS; bank = bank + 1) begin
        if (bank == SET_BANKS * write_set + write_column + LANES * (write_address / WORDS)) begin
          write_hit[bank] = lane_pop;
          write_data[64*bank +: 64] = lane_row[64*lane +: 64];
          write_word[8*bank +: 8] = write_address % WORDS;
        end
      end
    end
  end

  // READER
  reg address_valid;
  reg [LANES-1:0] address_lane;
  reg address_set;
  reg macro_valid;
  reg [LANES-1:0] macro_lane;
  reg macro_set;
  reg data_valid;
  reg [LANES-1:0] data_lane;
  reg data_set;
  reg [LANES-1:0] data_upper;   // data_set, kept per lane to split the bypass select

  reg [FETCH_BITS-1:0] fetched [0:LANES-1];
  reg [31:0] forecast_key [0:LANES-1];
  reg [LANES-1:0] forecast_parity;

  wire [LANES-1:0] lane_idle;
  wire room;
  wire [LANES-1:0] in_flight = ({LANES{address_valid}} & address_lane) | ({LANES{macro_valid}} & macro_lane)
                             | ({LANES{data_valid}} & data_lane);
  wire issue;
  wire [1:0] pending = issue + address_valid + macro_valid;   // reads in flight next cycle
  wire readable = set_loaded[read_set];

  // A lane with nothing in its head, the buffer or the read pipeline is read first and may exceed the
  // buffer, because its beat goes straight to its head. Otherwise the lane whose latest beat has the
  // smallest first key is read, which is the order in which the merge units will run out of each lane.
  reg [LANES-1:0] need;
  reg [LANES-1:0] candidate;
  reg [LANES-1:0] winner;
  reg [33:0] rank [0:LANES-1];
  reg [LANES*LANES-1:0] ahead;   // ahead[LANES*i+k], i < k: lane i ranks at or before lane k

  // With four lanes each leaf takes beats of its own two lanes, both leaves in the same cycles, so beats are not
  // needed in the order of the forecast. A lane that holds fewer than FLOOR beats (in flight, buffered or at its
  // head) is therefore read before the forecast order, the one holding fewest first, though still only with room.
  // Two lanes keep the choice as it was laid out, so that their netlist stays the same.
  generate
    if (LANES == 4) begin : g_floor
      localparam FLOOR = 5;
      localparam HELD_BITS = clog2(SLOTS + 5);

      reg [HELD_BITS-1:0] held [0:LANES-1];
      reg [LANES-1:0] short;
      reg [37:0] order [0:LANES-1];

      always @* begin : choose
        integer lane;
        integer other;
        ahead = {LANES*LANES{1'b0}};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          need[lane] = readable & (fetched[lane] != LANE_BEATS) & lane_idle[lane] & ~in_flight[lane];
          candidate[lane] = readable & (fetched[lane] != LANE_BEATS) & (need[lane] | room);
          short[lane] = held[lane] < FLOOR;
          order[lane] = {~need[lane], ~short[lane], held[lane][2:0] & {3{short[lane]}},
                         forecast_parity[lane] == read_set, forecast_key[lane]};
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          for (other = lane + 1; other < LANES; other = other + 1)
            ahead[LANES*lane+other] = order[lane] <= order[other];
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          winner[lane] = candidate[lane];
          for (other = 0; other < LANES; other = other + 1) begin
            if (other < lane)
              winner[lane] = winner[lane] & (~candidate[other] | ~ahead[LANES*other+lane]);
            if (other > lane)
              winner[lane] = winner[lane] & (~candidate[other] | ahead[LANES*lane+other]);
          end
        end
      end

      // HELD BEATS
      // The pop arrives late from the leaves, so it selects between the two sums last.
      always @(posedge clk) begin : depth
        integer lane;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          if (rst)
            held[lane] <= {HELD_BITS{1'b0}};
          else if (head_pop[lane])
            held[lane] <= held[lane] + winner[lane] - 1'b1;
          else
            held[lane] <= held[lane] + winner[lane];
          if (!rst)
            assert ((held[lane] == 0) == (lane_idle[lane] & ~in_flight[lane]));
        end
      end
    end else begin : g_forecast
      always @* begin : choose
        integer lane;
        integer other;
        ahead = {LANES*LANES{1'b0}};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          need[lane] = readable & (fetched[lane] != LANE_BEATS) & lane_idle[lane] & ~in_flight[lane];
          candidate[lane] = readable & (fetched[lane] != LANE_BEATS) & (need[lane] | room);
          rank[lane] = {~need[lane], forecast_parity[lane] == read_set, forecast_key[lane]};
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          for (other = lane + 1; other < LANES; other = other + 1)
            ahead[LANES*lane+other] = rank[lane] <= rank[other];
        end
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          winner[lane] = candidate[lane];
          for (other = 0; other < LANES; other = other + 1) begin
            if (other < lane)
              winner[lane] = winner[lane] & (~candidate[other] | ~ahead[LANES*other+lane]);
            if (other > lane)
              winner[lane] = winner[lane] & (~candidate[other] | ahead[LANES*lane+other]);
          end
        end
      end
    end
  endgenerate

  assign issue = |candidate;

  reg [FETCH_BITS-1:0] read_beat;
  reg [ADDRESS_BITS-1:0] read_address;
  always @* begin : address
    integer lane;
    read_beat = {FETCH_BITS{1'b0}};
    read_address = {ADDRESS_BITS{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (winner[lane]) begin
        read_beat = read_beat | fetched[lane];
        read_address = read_address | (lane * LANE_SPAN);
      end
    end
    read_address = read_address + read_beat;
  end

  reg [BANKS-1:0] read_hit;
  always @* begin : read_enables
    integer bank;
    for (bank = 0; bank < BANKS; bank = bank + 1)
      read_hit[bank] = issue & (bank / SET_BANKS == read_set) & ((bank % SET_BANKS) / LANES == read_address / WORDS);
  end

  // READ DATA
  // Lane i's beat has its row m in column (i + m) mod LANES, so each lane sees its own rotation of the
  // eight read ports, and the bypass to its head costs only the set multiplexer.
  reg [LANES*BEAT_BITS-1:0] arrival_rows;
  always @* begin : arrival
    integer lane;
    integer row;
    integer bank;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      for (row = 0; row < LANES; row = row + 1) begin
        bank = (lane + row) % LANES + LANES * ((lane * LANE_SPAN) / WORDS);
        if (data_upper[lane])
          arrival_rows[lane*BEAT_BITS+64*row +: 64] = bank_rdata[64*(SET_BANKS+bank) +: 64];
        else
          arrival_rows[lane*BEAT_BITS+64*row +: 64] = bank_rdata[64*bank +: 64];
      end
    end
  end

  wire buffer_busy;

  gju_beat_buffer #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_buffer (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .arrival_valid  (data_valid),
    .arrival_lane   (data_lane),
    .arrival_parity (data_set),
    .arrival_rows   (arrival_rows),
    .pending        (pending),
    .released       (released),
    .head_valid     (head_valid),
    .head_beat      (head_beat),
    .head_parity    (head_parity),
    .head_pop       (head_pop),
    .lane_idle      (lane_idle),
    .room           (room),
    .busy           (buffer_busy)
  );

  // BANK PORTS
  reg [BANKS-1:0] bank_ce_reg;
  reg [BANKS-1:0] bank_we_reg;
  reg [BANKS*8-1:0] bank_addr_reg;
  wire [BANKS*64-1:0] bank_wdata_reg;

  assign bank_ce = bank_ce_reg;
  assign bank_we = bank_we_reg;
  assign bank_addr = bank_addr_reg;
  assign bank_wdata = bank_wdata_reg;

  always @(posedge clk) begin : ports
    integer bank;
    if (rst) begin
      bank_ce_reg <= {BANKS{1'b0}};
      bank_we_reg <= {BANKS{1'b0}};
    end else begin
      bank_ce_reg <= write_hit | read_hit;
      bank_we_reg <= write_hit;
    end
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      if (write_hit[bank])
        bank_addr_reg[8*bank +: 8] <= write_word[8*bank +: 8];
      else if (read_hit[bank])
        bank_addr_reg[8*bank +: 8] <= read_address % WORDS;
      if (!rst)
        assert (!(write_hit[bank] && read_hit[bank]));
    end
  end

  genvar port;
  generate
    for (port = 0; port < BANKS; port = port + 1) begin : g_port
      reg [63:0] data;
      wire port_clock;

      assign bank_wdata_reg[64*port +: 64] = data;

      gju_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (write_hit[port]),
        .test_enable (test_enable),
        .gated_clk   (port_clock)
      );

      always @(posedge port_clock)
        data <= write_data[64*port +: 64];
    end
  endgenerate

  // CONTROL
  always @(posedge clk) begin : control
    integer lane;
    if (rst) begin
      write_set <= 1'b0;
      write_row <= {ROW_BITS{1'b0}};
      set_loaded <= 2'b00;
      read_set <= 1'b0;
      read_count <= {PERIOD_BITS{1'b0}};
      released <= 2'b00;
      address_valid <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
      forecast_parity <= {LANES{1'b1}};
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        fetched[lane] <= {FETCH_BITS{1'b0}};
        forecast_key[lane] <= 32'h0;
      end
    end else begin
      if (lane_pop) begin
        write_row <= write_row + 1'b1;
        if (write_row == LANE_ROWS - 1) begin
          set_loaded[write_set] <= 1'b1;
          write_set <= ~write_set;
        end
      end

      address_valid <= issue;
      macro_valid <= address_valid;
      data_valid <= macro_valid;

      if (issue) begin
        read_count <= read_count + 1'b1;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          if (winner[lane])
            fetched[lane] <= fetched[lane] + 1'b1;
        end
        if (read_count == RELEASE - 1)
          released[read_set] <= 1'b1;
        if (read_count == PERIOD - 1) begin
          read_count <= {PERIOD_BITS{1'b0}};
          set_loaded[read_set] <= 1'b0;
          released[~read_set] <= 1'b0;
          read_set <= ~read_set;
          for (lane = 0; lane < LANES; lane = lane + 1)
            fetched[lane] <= {FETCH_BITS{1'b0}};
        end
      end

      if (data_valid) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          if (data_lane[lane]) begin
            forecast_key[lane] <= arrival_rows[lane*BEAT_BITS+32 +: 32];
            forecast_parity[lane] <= data_set;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    address_lane <= winner;
    address_set <= read_set;
    macro_lane <= address_lane;
    macro_set <= address_set;
    data_lane <= macro_lane;
    data_set <= macro_set;
    data_upper <= {LANES{macro_set}} & macro_lane;
  end

  assign busy = (write_row != 0) | (|set_loaded) | address_valid | macro_valid | data_valid | buffer_busy;

endmodule
