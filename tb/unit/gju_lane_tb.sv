`timescale 1ns/1ps

module gju_lane_tb;

  parameter LANES = 4;

  localparam ROWS = 1024 / LANES;
  localparam SEGMENTS = ROWS / 32;
  localparam BANKS = 2 * (4 / LANES);

  localparam ASCENDING = 0;
  localparam DESCENDING = 1;
  localparam SINGLE = 2;
  localparam RANDOM = 3;
  localparam DUPLICATES = 4;
  localparam INTERLEAVED = 5;
  localparam RESERVED = 6;
  localparam BLOCKS = 7;

  localparam POP_ALWAYS = 0;
  localparam POP_RANDOM = 1;
  localparam POP_STOP = 2;

  typedef logic [63:0] row_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DEVICE
  logic               in_valid;
  logic [63:0]        in_row;
  wire                in_ready;
  wire [BANKS-1:0]    bank_ce;
  wire [BANKS-1:0]    bank_we;
  wire [8*BANKS-1:0]  bank_addr;
  wire [64*BANKS-1:0] bank_wdata;
  wire [64*BANKS-1:0] bank_rdata;
  wire                out_valid;
  wire [63:0]         out_row;
  wire                out_pop;
  wire                busy;
  logic               level_b_ready;

  gju_lane #(.LANES(LANES), .LANE(0)) dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_row      (in_row),
    .in_ready    (in_ready),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata),
    .out_valid   (out_valid),
    .out_row     (out_row),
    .out_pop     (out_pop),
    .busy        (busy)
  );

  // Macro models with the wrapper's read-data register
  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_ram
      wire [63:0] macro_out;
      logic [63:0] read_register;

      fakeram_256x64 u_ram (
        .rd_out  (macro_out),
        .addr_in (bank_addr[8*bank +: 8]),
        .we_in   (bank_we[bank]),
        .wd_in   (bank_wdata[64*bank +: 64]),
        .clk     (clk),
        .ce_in   (bank_ce[bank])
      );

      always @(posedge clk)
        read_register <= macro_out;

      assign bank_rdata[64*bank +: 64] = read_register;
    end
  endgenerate

  assign out_pop = out_valid & level_b_ready;

  // STIMULUS AND MONITORS
  row_t        stimulus[$];
  row_t        expected[$];
  row_t        received[$];
  int unsigned pop_cycles[$];
  int unsigned write_first[16];
  int unsigned write_last[16];
  int unsigned read_first[16];
  int unsigned read_last[16];
  int unsigned cycle;
  int unsigned writes;
  int unsigned reads;
  int unsigned first_input;
  int          pop_mode;
  int          gap_percent;
  int unsigned stop_from;
  int unsigned stop_to;
  int          failures;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else begin
      if (in_valid && in_ready) begin
        if (stimulus.size() == expected.size())
          first_input = cycle;
        void'(stimulus.pop_front());
      end
      if (in_valid && !in_ready)
        in_valid <= 1'b1;
      else if (stimulus.size() > 0 && $urandom_range(99) >= gap_percent) begin
        in_valid <= 1'b1;
        in_row <= stimulus[0];
      end else
        in_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    case (pop_mode)
      POP_RANDOM: level_b_ready = $urandom_range(99) < 60;
      POP_STOP: level_b_ready = !(cycle >= stop_from && cycle < stop_to);
      default: level_b_ready = 1'b1;
    endcase
  end

  always @(posedge clk) begin
    if (!rst && out_pop) begin
      received.push_back(out_row);
      pop_cycles.push_back(cycle);
    end
  end

  // Bank monitor: one access per bank port, and the phase of every run
  always @(posedge clk) begin
    if (!rst) begin
      for (int k = 0; k < BANKS; k++) begin
        if (bank_ce[k] && bank_we[k]) begin
          if (writes % ROWS == 0)
            write_first[writes / ROWS] = cycle;
          write_last[writes / ROWS] = cycle;
          writes++;
        end else if (bank_ce[k]) begin
          if (reads % ROWS == 0)
            read_first[reads / ROWS] = cycle;
          read_last[reads / ROWS] = cycle;
          reads++;
        end
      end
    end
  end

  // PATTERNS
  function automatic row_t make_row(int pattern, int run, int index);
    logic [31:0] key;
    case (pattern)
      ASCENDING:   key = run * ROWS + index;
      DESCENDING:  key = 32'h7FFF_FFFF - run * ROWS - index;
      SINGLE:      key = 32'h0000_1234;
      DUPLICATES:  key = $urandom_range(3);
      INTERLEAVED: key = (index % 32) * SEGMENTS + index / 32;
      RESERVED:    key = ($urandom_range(3) == 0) ? 32'hFFFF_FFFF : $urandom;
      BLOCKS:      key = (SEGMENTS - 1 - index / 32) * 1000 + $urandom_range(1099);
      default:     key = $urandom;
    endcase
    return {key, $urandom};
  endfunction

  // The lane takes the sorter's output, so every four rows arrive in key order
  task automatic push_run(int pattern, int run);
    row_t block[4];
    row_t swap;
    for (int base = 0; base < ROWS; base += 4) begin
      for (int i = 0; i < 4; i++)
        block[i] = make_row(pattern, run, base + i);
      for (int i = 1; i < 4; i++)
        for (int j = i; j > 0 && block[j][63:32] < block[j-1][63:32]; j--) begin
          swap = block[j];
          block[j] = block[j-1];
          block[j-1] = swap;
        end
      for (int i = 0; i < 4; i++) begin
        stimulus.push_back(block[i]);
        expected.push_back(block[i]);
      end
    end
  endtask

  task automatic wait_rows(int count, int limit);
    int waited = 0;
    while (received.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic fail(string message);
    $error("%s", message);
    failures++;
  endtask

  // CHECKS
  task automatic check_case(string name, int runs, bit full_rate);
    row_t got[$];
    row_t want[$];
    int errors = 0;
    if (received.size() != runs * ROWS) begin
      fail($sformatf("%s: %0d rows out of %0d", name, received.size(), runs * ROWS));
      return;
    end
    for (int run = 0; run < runs; run++) begin
      got = received[run*ROWS : run*ROWS+ROWS-1];
      want = expected[run*ROWS : run*ROWS+ROWS-1];
      want.sort() with (item[63:32]);
      for (int i = 0; i < ROWS; i++)
        if (got[i][63:32] != want[i][63:32])
          errors++;
      got.sort();
      want.sort();
      for (int i = 0; i < ROWS; i++)
        if (got[i] != want[i])
          errors++;
      if (errors != 0) begin
        fail($sformatf("%s: run %0d is not its input in key order", name, run));
        return;
      end
    end
    if (full_rate) begin
      if (pop_cycles[runs*ROWS-1] - pop_cycles[0] != runs * ROWS - 1)
        fail($sformatf("%s: %0d bubbles in the output", name,
                       pop_cycles[runs*ROWS-1] - pop_cycles[0] - (runs * ROWS - 1)));
      for (int run = 0; run + 1 < runs; run++)
        if (pop_cycles[(run+1)*ROWS] - pop_cycles[run*ROWS] != ROWS)
          fail($sformatf("%s: run %0d period %0d", name, run,
                         pop_cycles[(run+1)*ROWS] - pop_cycles[run*ROWS]));
      for (int run = 0; run < runs; run++) begin
        if (write_last[run] - write_first[run] != ROWS - 1)
          fail($sformatf("%s: run %0d write phase %0d cycles", name, run, write_last[run] - write_first[run] + 1));
        if (read_last[run] - read_first[run] != ROWS - 1)
          fail($sformatf("%s: run %0d read phase %0d cycles", name, run, read_last[run] - read_first[run] + 1));
        if (read_first[run] != write_last[run] + 1)
          fail($sformatf("%s: run %0d read phase starts %0d cycles after its writes", name, run,
                         read_first[run] - write_last[run]));
      end
    end
    if (busy)
      fail($sformatf("%s: busy after the last row", name));
    $display("%-20s runs %0d  period %0d  first write %0d cycles after the first row, first read %0d, first row out %0d",
             name, runs, runs > 1 ? pop_cycles[ROWS] - pop_cycles[0] : 0, write_first[0] - first_input,
             read_first[0] - first_input, pop_cycles[0] - first_input);
  endtask

  task automatic run_case(string name, int patterns[$], int pause, int pops, int gaps);
    int runs = patterns.size();
    bit full_rate = pause == 0 && pops == POP_ALWAYS && gaps == 0;
    rst = 1'b1;
    stimulus.delete();
    expected.delete();
    received.delete();
    pop_cycles.delete();
    writes = 0;
    reads = 0;
    pop_mode = pops;
    gap_percent = gaps;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    stop_from = cycle + 600;
    stop_to = cycle + 1600;
    for (int run = 0; run < runs; run++) begin
      push_run(patterns[run], run);
      if (pause != 0) begin
        // the run must leave on its own, with no later run behind it
        wait_rows((run + 1) * ROWS, 8 * ROWS);
        if (received.size() != (run + 1) * ROWS) begin
          fail($sformatf("%s: run %0d stuck with %0d rows out", name, run, received.size()));
          return;
        end
        repeat (pause) @(posedge clk);
      end
    end
    wait_rows(runs * ROWS, 40 * ROWS);
    repeat (4) @(posedge clk);
    check_case(name, runs, full_rate);
  endtask

  initial begin
    int seed;
    failures = 0;
    cycle = 0;
    pop_mode = POP_ALWAYS;
    gap_percent = 0;
    in_row = 64'h0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    run_case("ascending", {ASCENDING, ASCENDING, ASCENDING, ASCENDING}, 0, POP_ALWAYS, 0);
    run_case("descending", {DESCENDING, DESCENDING, DESCENDING, DESCENDING}, 0, POP_ALWAYS, 0);
    run_case("single key", {SINGLE, SINGLE, SINGLE, SINGLE}, 0, POP_ALWAYS, 0);
    run_case("random", {RANDOM, RANDOM, RANDOM, RANDOM}, 0, POP_ALWAYS, 0);
    run_case("duplicates", {DUPLICATES, DUPLICATES, DUPLICATES, DUPLICATES}, 0, POP_ALWAYS, 0);
    run_case("interleaved", {INTERLEAVED, INTERLEAVED, INTERLEAVED, INTERLEAVED}, 0, POP_ALWAYS, 0);
    run_case("mixed", {ASCENDING, RANDOM, INTERLEAVED, DESCENDING, SINGLE, RESERVED}, 0, POP_ALWAYS, 0);
    run_case("reversed blocks", {BLOCKS, BLOCKS, BLOCKS, BLOCKS}, 0, POP_ALWAYS, 0);
    run_case("pause between runs", {RANDOM, INTERLEAVED, ASCENDING}, 50, POP_ALWAYS, 0);
    run_case("level B at 60%", {RANDOM, INTERLEAVED, SINGLE, RANDOM}, 0, POP_RANDOM, 0);
    run_case("level B stops", {INTERLEAVED, RANDOM, ASCENDING, RANDOM}, 0, POP_STOP, 0);
    run_case("stops, tied keys", {DUPLICATES, SINGLE, BLOCKS, ASCENDING}, 0, POP_STOP, 0);
    run_case("input gaps", {RANDOM, DESCENDING, RANDOM}, 0, POP_ALWAYS, 30);

    if (failures != 0)
      $display("BENCH FAIL %0d checks failed", failures);
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
