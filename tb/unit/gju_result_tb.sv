`timescale 1ns / 1ps

module gju_result_tb;

  parameter LANES = 4;
  localparam QUEUE_DEPTH = 8;

  bit clk = 0;
  bit rst = 1;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  typedef struct {
    logic [LANES-1:0]    valid;
    logic [32*LANES-1:0] key;
    logic [32*LANES-1:0] payload;
    logic [11*LANES-1:0] count;
    logic [42*LANES-1:0] sum;
    logic [32*LANES-1:0] minimum;
    logic [32*LANES-1:0] maximum;
    bit                  trailer;
  } group_t;

  group_t   staged;                              // the beat in the reducer's first register
  group_t   current;                             // the beat whose records are presented
  wire      hold;
  wire [255:0] res_data;
  wire      res_valid;
  wire      res_last;
  logic     res_ready = 1;
  wire      stat_record;
  wire      stat_run;
  wire      busy;
  logic [2:0] next_entries;

  gju_result #(.LANES(LANES)) dut (
    .clk(clk), .rst(rst), .test_enable(1'b0),
    .record_valid(current.valid), .record_key(current.key), .record_payload(current.payload),
    .record_count(current.count), .record_sum(current.sum), .record_minimum(current.minimum),
    .record_maximum(current.maximum), .trailer_valid(current.trailer), .next_entries(next_entries),
    .hold(hold), .res_data(res_data), .res_valid(res_valid), .res_last(res_last), .res_ready(res_ready),
    .stat_record(stat_record), .stat_run(stat_run), .busy(busy));

  function automatic int entries(input group_t group);
    int total = group.trailer;
    for (int lane = 0; lane < LANES; lane++) total += group.valid[lane];
    return total;
  endfunction

  always @* next_entries = entries(staged);

  group_t         groups[$];
  logic [255:0]   expected[$];
  int             errors = 0;
  int             ready_percent = 100;
  int             gap_percent = 0;
  int             run_number = 0;
  int             run_records = 0;

  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // A beat's records, then the trailer when it ends a run.
  task automatic add_group(input int records, input bit trailer);
    group_t group;
    group.valid = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] key = $urandom();
      logic [31:0] payload = $urandom();
      logic [10:0] count = $urandom();
      logic [41:0] sum = {$urandom(), $urandom()};
      logic [31:0] minimum = $urandom();
      logic [31:0] maximum = $urandom();
      group.key[32*lane +: 32] = key;
      group.payload[32*lane +: 32] = payload;
      group.count[11*lane +: 11] = count;
      group.sum[42*lane +: 42] = sum;
      group.minimum[32*lane +: 32] = minimum;
      group.maximum[32*lane +: 32] = maximum;
    end
    while ($countones(group.valid) < records) group.valid[$urandom_range(LANES - 1)] = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (group.valid[lane]) begin
        expected.push_back({1'b0, 15'd0, 16'(run_number), group.maximum[32*lane +: 32], group.minimum[32*lane +: 32],
                            22'd0, group.sum[42*lane +: 42], 21'd0, group.count[11*lane +: 11],
                            group.payload[32*lane +: 32], group.key[32*lane +: 32]});
        run_records++;
      end
    end
    group.trailer = trailer;
    if (trailer) begin
      expected.push_back({1'b1, 15'd0, 16'(run_number), 192'd0, 32'(run_records)});
      run_number++;
      run_records = 0;
    end
    groups.push_back(group);
  endtask

  // REDUCER REGISTERS
  group_t empty;
  int     hold_cycles = 0;

  initial begin
    empty.valid = 0;
    empty.trailer = 0;
    staged = empty;
    current = empty;
  end

  always @(posedge clk) begin
    if (rst) begin
      staged <= empty;
      current <= empty;
    end else begin
      res_ready <= $urandom_range(99) < ready_percent;
      if (hold) hold_cycles <= hold_cycles + 1;
      if (!hold) begin
        current <= staged;
        if (groups.size() != 0 && $urandom_range(99) >= gap_percent) begin
          staged <= groups[0];
          groups.pop_front();
        end else begin
          staged <= empty;
        end
      end
    end
  end

  // RESULT CHECK
  int records_seen = 0;
  int trailers_seen = 0;
  int stat_records = 0;
  int stat_runs = 0;

  always @(posedge clk) begin
    if (!rst) begin
      stat_records <= stat_records + stat_record;
      stat_runs <= stat_runs + stat_run;
      if (res_valid && res_last !== res_data[255]) fail("res_last differs from the trailer bit");
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected result %h", res_data));
        end else begin
          if (res_data !== expected[0]) fail($sformatf("result %h, expected %h", res_data, expected[0]));
          expected.pop_front();
        end
        if (res_last) trailers_seen++;
        else records_seen++;
      end
    end
  end

  function automatic int record_holds(input int counts[$]);
    int occupancy = 0;
    int holds = 0;
    foreach (counts[beat]) begin
      while (occupancy + counts[beat] > QUEUE_DEPTH + 1) begin
        occupancy--;
        holds++;
      end
      occupancy += counts[beat] - (occupancy != 0 ? 1 : 0);
    end
    return holds;
  endfunction

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || groups.size() != 0 || busy || entries(current) != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("not drained, %0d results outstanding", expected.size()));
    repeat (3) @(posedge clk);
  endtask

  int counts[$];

  initial begin
    repeat (4) @(posedge clk);
    rst = 0;

    // Bunched records with the port always ready: holds follow the record rule exactly
    for (int beat = 0; beat < 200; beat++) begin
      int records = beat < 60 ? LANES : (beat % 7 == 0 ? 1 : 0);
      add_group(records, beat % 100 == 99);
      counts.push_back(records + (beat % 100 == 99));
    end
    wait_drained(5000);
    if (hold_cycles != record_holds(counts))
      fail($sformatf("%0d hold cycles, record rule gives %0d", hold_cycles, record_holds(counts)));
    $display("bunched: %0d hold cycles", hold_cycles);

    // Random groups, gaps and a slow port
    ready_percent = 40;
    gap_percent = 30;
    for (int beat = 0; beat < 3000; beat++) add_group($urandom_range(LANES), $urandom_range(20) == 0);
    add_group(0, 1);
    wait_drained(40000);

    if (stat_records != records_seen || stat_runs != trailers_seen)
      fail($sformatf("statistics: %0d and %0d pulses for %0d records and %0d trailers", stat_records, stat_runs,
                     records_seen, trailers_seen));
    $display("checked %0d records and %0d trailers", records_seen, trailers_seen);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
