`timescale 1ns/1ps

module gju_input_tb;

  parameter LANES = 4;

  localparam ROWS = 1024 / LANES;
  localparam [31:0] RESERVED_KEY = 32'hFFFF_FFFF;
  localparam [63:0] PAD_ROW = {RESERVED_KEY, 32'h0};

  typedef logic [63:0] row_t;
  typedef struct {
    logic [255:0] data;
    logic         last;
  } beat_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DEVICE
  logic                 enable;
  logic [255:0]         probe_data;
  logic                 probe_valid;
  logic                 probe_last;
  wire                  probe_ready;
  wire [LANES-1:0]      lane_valid;
  wire [64*LANES-1:0]   lane_row;
  logic [LANES-1:0]     lane_ready;
  wire [2:0]            stat_rows;
  wire [2:0]            stat_reserved;
  wire                  stat_framing_error;
  wire                  busy;

  gju_input #(.LANES(LANES)) dut (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .enable             (enable),
    .probe_data         (probe_data),
    .probe_valid        (probe_valid),
    .probe_last         (probe_last),
    .probe_ready        (probe_ready),
    .lane_valid         (lane_valid),
    .lane_row           (lane_row),
    .lane_ready         (lane_ready),
    .stat_rows          (stat_rows),
    .stat_reserved      (stat_reserved),
    .stat_framing_error (stat_framing_error),
    .busy               (busy)
  );

  // STIMULUS
  beat_t       stimulus[$];
  row_t        expected[LANES][$];
  row_t        received[LANES][$];
  int unsigned row_cycles[LANES][$];
  int unsigned run_starts[$];
  int unsigned cycle;
  int          gap_percent;
  int          ready_percent;
  int          enable_percent;
  int          failures;

  // reference framing
  bit          discarding;
  int          run_beats;
  int          beat_index;
  int          want_rows;
  int          want_reserved;
  int          want_framing;
  int          got_rows;
  int          got_reserved;
  int          got_framing;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst)
      probe_valid <= 1'b0;
    else begin
      if (probe_valid && probe_ready)
        void'(stimulus.pop_front());
      if (probe_valid && !probe_ready)
        probe_valid <= 1'b1;
      else if (stimulus.size() > 0 && $urandom_range(99) >= gap_percent) begin
        probe_valid <= 1'b1;
        probe_data <= stimulus[0].data;
        probe_last <= stimulus[0].last;
      end else
        probe_valid <= 1'b0;
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      lane_ready[lane] = $urandom_range(99) < ready_percent;
    enable = $urandom_range(99) < enable_percent;
  end

  // The port must close in the cycle that enable falls
  always @(posedge clk)
    if (!rst && probe_ready && !enable)
      fail("probe_ready high while enable is low");

  task automatic push_sorted_beat(logic [255:0] data);
    row_t rows[4];
    row_t swap;
    for (int i = 0; i < 4; i++)
      rows[i] = data[64*i +: 64];
    for (int i = 1; i < 4; i++)
      for (int j = i; j > 0 && rows[j][63:32] < rows[j-1][63:32]; j--) begin
        swap = rows[j];
        rows[j] = rows[j-1];
        rows[j-1] = swap;
      end
    for (int i = 0; i < 4; i++)
      expected[beat_index % LANES].push_back(rows[i]);
    beat_index++;
  endtask

  // Reference: what every accepted beat must become
  always @(posedge clk) begin
    if (!rst && probe_valid && probe_ready) begin
      if (discarding) begin
        if (probe_last)
          discarding = 1'b0;
      end else begin
        if (run_beats == 0)
          run_starts.push_back(cycle);
        push_sorted_beat(probe_data);
        run_beats++;
        want_rows += 4;
        for (int i = 0; i < 4; i++)
          if (probe_data[64*i+32 +: 32] == RESERVED_KEY)
            want_reserved++;
        if (probe_last) begin
          for (; run_beats < 256; run_beats++)
            push_sorted_beat({4{PAD_ROW}});
          run_beats = 0;
        end else if (run_beats == 256) begin
          want_framing++;
          discarding = 1'b1;
          run_beats = 0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++)
        if (lane_valid[lane] && lane_ready[lane]) begin
          received[lane].push_back(lane_row[64*lane +: 64]);
          row_cycles[lane].push_back(cycle);
        end
      got_rows += stat_rows;
      got_reserved += stat_reserved;
      got_framing += stat_framing_error;
    end
  end

  // PATTERNS
  function automatic row_t make_row(int pattern);
    logic [31:0] key;
    case (pattern)
      0: key = $urandom;
      1: key = ($urandom_range(9) == 0) ? RESERVED_KEY : $urandom_range(5);
      default: key = $urandom_range(3);
    endcase
    return {key, $urandom};
  endfunction

  task automatic push_run(int beats, bit with_last, int pattern);
    beat_t beat;
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 4; i++)
        beat.data[64*i +: 64] = make_row(pattern);
      beat.last = with_last && (b == beats - 1);
      stimulus.push_back(beat);
    end
  endtask

  task automatic fail(string message);
    $error("%s", message);
    failures++;
  endtask

  // CHECKS
  task automatic check_case(string name, bit full_rate);
    row_t got[$];
    row_t want[$];
    for (int lane = 0; lane < LANES; lane++) begin
      if (received[lane].size() != expected[lane].size()) begin
        fail($sformatf("%s: lane %0d got %0d rows, expected %0d", name, lane,
                       received[lane].size(), expected[lane].size()));
        return;
      end
      if (received[lane].size() % ROWS != 0)
        fail($sformatf("%s: lane %0d got %0d rows, not whole runs", name, lane, received[lane].size()));
      for (int base = 0; base < expected[lane].size(); base += 4) begin
        got = received[lane][base : base+3];
        want = expected[lane][base : base+3];
        for (int i = 0; i < 4; i++)
          if (got[i][63:32] != want[i][63:32]) begin
            fail($sformatf("%s: lane %0d row %0d has key %h, expected %h", name, lane, base + i,
                           got[i][63:32], want[i][63:32]));
            return;
          end
        got.sort();
        want.sort();
        for (int i = 0; i < 4; i++)
          if (got[i] != want[i]) begin
            fail($sformatf("%s: lane %0d beat at row %0d changed", name, lane, base));
            return;
          end
      end
    end
    if (got_rows != want_rows || got_reserved != want_reserved || got_framing != want_framing)
      fail($sformatf("%s: statistics rows %0d/%0d reserved %0d/%0d framing %0d/%0d", name,
                     got_rows, want_rows, got_reserved, want_reserved, got_framing, want_framing));
    if (full_rate) begin
      // Every lane starts each run in the same cycle, and a run occupies the port 1024/LANES
      // cycles once the pipeline is full.
      for (int run = 0; run < received[0].size() / ROWS; run++)
        for (int lane = 1; lane < LANES; lane++)
          if (row_cycles[lane][run*ROWS] != row_cycles[0][run*ROWS])
            fail($sformatf("%s: run %0d starts in lane %0d %0d cycles after lane 0", name, run, lane,
                           row_cycles[lane][run*ROWS] - row_cycles[0][run*ROWS]));
      for (int run = 1; run + 1 < run_starts.size(); run++)
        if (run_starts[run+1] - run_starts[run] != ROWS)
          fail($sformatf("%s: run %0d took the port for %0d cycles", name, run,
                         run_starts[run+1] - run_starts[run]));
    end
    if (busy)
      fail($sformatf("%s: busy after the last row", name));
    $display("%-20s %0d rows per lane, %0d framing errors, %0d reserved rows, first row %0d cycles after its beat",
             name, received[0].size(), got_framing, got_reserved, row_cycles[0][0] - run_starts[0]);
  endtask

  task automatic start_case(int gaps, int ready, int enabled);
    rst = 1'b1;
    stimulus.delete();
    run_starts.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane].delete();
      received[lane].delete();
      row_cycles[lane].delete();
    end
    discarding = 1'b0;
    run_beats = 0;
    beat_index = 0;
    want_rows = 0;
    want_reserved = 0;
    want_framing = 0;
    got_rows = 0;
    got_reserved = 0;
    got_framing = 0;
    gap_percent = gaps;
    ready_percent = ready;
    enable_percent = enabled;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic finish_case(string name, bit full_rate);
    int waited = 0;
    while ((stimulus.size() != 0 || busy || probe_valid) && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    check_case(name, full_rate);
  endtask

  initial begin
    int seed;
    failures = 0;
    cycle = 0;
    enable = 1'b1;
    lane_ready = {LANES{1'b1}};
    probe_data = 256'h0;
    probe_last = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    start_case(0, 100, 100);
    push_run(256, 1, 0);
    push_run(256, 1, 1);
    push_run(256, 1, 0);
    finish_case("full runs", 1);

    start_case(0, 100, 100);
    push_run(1, 1, 1);
    push_run(17, 1, 0);
    push_run(255, 1, 2);
    push_run(256, 1, 0);
    finish_case("short runs", 1);

    start_case(0, 100, 100);
    push_run(300, 1, 0);
    push_run(256, 0, 1);
    push_run(1, 1, 0);
    push_run(40, 1, 1);
    finish_case("overlong runs", 0);

    start_case(20, 70, 100);
    push_run(256, 1, 1);
    push_run(9, 1, 0);
    push_run(258, 1, 2);
    push_run(256, 1, 1);
    finish_case("gaps and stalls", 0);

    start_case(10, 80, 70);
    push_run(100, 1, 1);
    push_run(256, 1, 0);
    push_run(3, 1, 2);
    finish_case("enable toggling", 0);

    if (failures != 0)
      $display("BENCH FAIL %0d checks failed", failures);
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
