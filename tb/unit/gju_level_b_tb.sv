`timescale 1ns/1ps

module gju_level_b_tb;

  parameter LANES = 4;

  localparam BEAT_BITS = 64 * LANES;
  localparam LANE_ROWS = 1024 / LANES;
  localparam PERIOD = 1024 / LANES;
  localparam LANE_BEATS = LANE_ROWS / LANES;
  localparam LANE_SPAN = LANE_ROWS / LANES;
  localparam RELEASE = 5 * LANES;
  localparam RUNS = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // DUT
  logic [LANES-1:0] lane_valid;
  logic [64*LANES-1:0] lane_row;
  wire lane_pop;
  wire [7:0] bank_ce;
  wire [7:0] bank_we;
  wire [63:0] bank_addr;
  wire [511:0] bank_wdata;
  logic [511:0] bank_rdata;
  wire [LANES-1:0] head_valid;
  wire [64*LANES*LANES-1:0] head_beat;
  wire [LANES-1:0] head_parity;
  logic [LANES-1:0] head_pop;
  wire busy;

  gju_level_b #(.LANES(LANES)) u_level_b (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .lane_valid  (lane_valid),
    .lane_row    (lane_row),
    .lane_pop    (lane_pop),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata),
    .head_valid  (head_valid),
    .head_beat   (head_beat),
    .head_parity (head_parity),
    .head_pop    (head_pop),
    .busy        (busy)
  );

  // BANKS
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire [63:0] macro_out;

      fakeram_256x64 u_ram (
        .rd_out  (macro_out),
        .addr_in (bank_addr[8*bank +: 8]),
        .we_in   (bank_we[bank]),
        .wd_in   (bank_wdata[64*bank +: 64]),
        .clk     (clk),
        .ce_in   (bank_ce[bank])
      );

      always @(posedge clk)
        bank_rdata[64*bank +: 64] <= macro_out;
    end
  endgenerate

  // SCENARIO
  // In scenario full the lanes never pause and every shown head is taken at once, in random both vary.
  string scenario;
  bit full_rate;
  logic [63:0] lane_rows [RUNS][LANES][$];

  initial begin
    for (int run = 0; run < RUNS; run++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] keys [$];
        for (int row = 0; row < LANE_ROWS; row++)
          keys.push_back($urandom());
        keys.sort();
        for (int row = 0; row < LANE_ROWS; row++)
          lane_rows[run][lane].push_back({keys[row], 32'(run * 1024 + lane * LANE_ROWS + row)});
      end
    end
  end

  // STIMULUS
  int cycle;
  int run_index;
  int row_index;
  bit lane_gap;
  logic [LANES-1:0] taking;

  always_comb begin
    lane_valid = '0;
    lane_row = '0;
    if (!rst && run_index < RUNS && !lane_gap) begin
      lane_valid = '1;
      for (int lane = 0; lane < LANES; lane++)
        lane_row[64*lane +: 64] = lane_rows[run_index][lane][row_index];
    end
    head_pop = head_valid & taking;
  end

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      run_index <= 0;
      row_index <= 0;
      lane_gap <= 1'b0;
      taking <= '1;
    end else begin
      cycle <= cycle + 1;
      lane_gap <= !full_rate && $urandom_range(0, 3) == 0;
      for (int lane = 0; lane < LANES; lane++)
        taking[lane] <= full_rate || $urandom_range(0, 9) < 3;
      if (lane_pop) begin
        if (row_index == LANE_ROWS - 1) begin
          row_index <= 0;
          run_index <= run_index + 1;
        end else begin
          row_index <= row_index + 1;
        end
      end
    end
  end

  // CHECKS
  int errors;
  int write_run;
  int write_row;
  logic [7:0] expect_we;
  logic [63:0] expect_addr;
  logic [511:0] expect_data;
  int set_reads [2];
  bit released [2];
  int phase_start;
  int lane_beat [LANES];
  int lane_run [LANES];
  int last_pop;
  int beats_out;

  task automatic fail(string text);
    errors++;
    if (errors <= 8)
      $error("%s", text);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      // writes follow the crossbar one cycle after the pop
      for (int bank = 0; bank < 8; bank++) begin
        if (expect_we[bank] != (bank_ce[bank] && bank_we[bank]))
          fail($sformatf("cycle %0d: bank %0d write enable %0d, expected %0d", cycle, bank,
                         bank_ce[bank] && bank_we[bank], expect_we[bank]));
        else if (expect_we[bank] && (bank_addr[8*bank +: 8] != expect_addr[8*bank +: 8]
                                     || bank_wdata[64*bank +: 64] != expect_data[64*bank +: 64]))
          fail($sformatf("cycle %0d: bank %0d written at %0d", cycle, bank, bank_addr[8*bank +: 8]));
      end
      expect_we = '0;
      if (lane_pop) begin
        if (full_rate && cycle != last_pop + 1)
          fail($sformatf("cycle %0d: lane pop dropped at full rate", cycle));
        last_pop = cycle;
        for (int lane = 0; lane < LANES; lane++) begin
          int column;
          int address;
          int target;
          column = (lane + write_row) % LANES;
          address = lane * LANE_SPAN + write_row / LANES;
          target = 4 * (write_run % 2) + column + LANES * (address / 256);
          expect_we[target] = 1'b1;
          expect_addr[8*target +: 8] = address % 256;
          expect_data[64*target +: 64] = lane_rows[write_run][lane][write_row];
        end
        write_row++;
        if (write_row == LANE_ROWS) begin
          write_row = 0;
          write_run++;
        end
      end

      // reads: one beat of one lane in every bank of its column set, counted per phase
      if (|(bank_ce & ~bank_we)) begin
        int set;
        set = |(bank_ce[7:4] & ~bank_we[7:4]) ? 1 : 0;
        if (set_reads[set] == 0)
          phase_start = cycle;
        set_reads[set]++;
        if (set_reads[set] == RELEASE)
          released[set] = 1'b1;
        if (set_reads[set] == PERIOD) begin
          if (full_rate && cycle - phase_start != PERIOD - 1)
            fail($sformatf("read phase from cycle %0d took %0d cycles", phase_start, cycle - phase_start + 1));
          set_reads[set] = 0;
          released[1 - set] = 1'b0;
        end
      end

      // heads: each lane's beats in order, shown only once their run is released
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_valid[lane] && !released[head_parity[lane]])
          fail($sformatf("cycle %0d: lane %0d shows a beat of a run not yet released", cycle, lane));
        if (head_pop[lane]) begin
          for (int row = 0; row < LANES; row++) begin
            if (head_beat[lane*BEAT_BITS+64*row +: 64] != lane_rows[lane_run[lane]][lane][lane_beat[lane]*LANES+row])
              fail($sformatf("cycle %0d: lane %0d beat %0d of run %0d is wrong", cycle, lane, lane_beat[lane],
                             lane_run[lane]));
          end
          if (head_parity[lane] != lane_run[lane] % 2)
            fail($sformatf("cycle %0d: lane %0d beat carries parity %0d in run %0d", cycle, lane,
                           head_parity[lane], lane_run[lane]));
          lane_beat[lane]++;
          beats_out++;
          if (lane_beat[lane] == LANE_BEATS) begin
            lane_beat[lane] = 0;
            lane_run[lane]++;
          end
        end
      end
    end
  end

  // SEQUENCE
  // Each scenario starts from a reset, so one run of the bench covers both unless +scenario names one.
  string names [$];
  string chosen;

  task automatic run_scenario(string name);
    int waited;
    scenario = name;
    full_rate = name == "full";
    rst = 1'b1;
    write_run = 0;
    write_row = 0;
    expect_we = '0;
    set_reads[0] = 0;
    set_reads[1] = 0;
    released[0] = 1'b0;
    released[1] = 1'b0;
    last_pop = -1;
    beats_out = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_beat[lane] = 0;
      lane_run[lane] = 0;
    end
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    waited = 0;
    while (beats_out < RUNS * PERIOD && waited < RUNS * PERIOD * 20) begin
      @(posedge clk);
      waited++;
    end
    if (beats_out < RUNS * PERIOD)
      fail($sformatf("%s: timeout, %0d of %0d beats out", name, beats_out, RUNS * PERIOD));
    repeat (4) @(posedge clk);
    if (busy)
      fail($sformatf("%s: level B still busy after the last beat", name));
    $display("FIGURE level_b %s cycles %0d", name, cycle);
  endtask

  initial begin
    errors = 0;
    if ($value$plusargs("scenario=%s", chosen))
      names.push_back(chosen);
    else
      names = '{"full", "random"};
    foreach (names[index])
      run_scenario(names[index]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
