`timescale 1ns / 1ps

module gju_join_tb;

  parameter LANES = 4;
  localparam BEATS = 1024 / LANES;
  localparam [31:0] FILLER = 32'hFFFF_FFFF;
  localparam QUEUE_DEPTH = 8;

  bit clk = 0;
  bit rst = 1;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic                 tree_valid = 0;
  logic [64*LANES-1:0]  tree_beat;
  logic                 tree_parity = 0;
  wire                  tree_ready;
  logic [127:0]         dim_data;
  logic                 dim_valid = 0;
  logic                 dim_last;
  wire                  dim_ready;
  logic                 res_ready = 1;
  wire [255:0]          res_data;
  wire                  res_valid;
  wire                  res_last;

  wire [1:0] stage_we;
  wire [13:0] stage_waddr;
  wire [127:0] stage_wdata;
  wire [1:0] stage_re;
  wire [13:0] stage_raddr;
  logic [127:0] stage_rdata;
  wire [127:0] macro_rdata;
  wire dim_out_valid;
  wire [127:0] dim_out_beat;
  wire dim_out_last;
  wire dim_out_pop;
  wire [1:0] stat_rows;
  wire [1:0] stat_order_errors;
  wire hold;
  wire join_valid;
  wire join_last;
  wire [64*LANES-1:0] join_probe;
  wire [32*LANES-1:0] join_payload;
  wire [LANES-1:0] join_matched;
  wire [LANES-1:0] join_end;
  wire [LANES-1:0] record_valid;
  wire [32*LANES-1:0] record_key;
  wire [32*LANES-1:0] record_payload;
  wire [11*LANES-1:0] record_count;
  wire [42*LANES-1:0] record_sum;
  wire [32*LANES-1:0] record_minimum;
  wire [32*LANES-1:0] record_maximum;
  wire trailer_valid;
  wire [2:0] next_entries;
  wire stat_record;
  wire stat_run;
  wire [3:0] busy;

  gju_dim_input u_dim (
    .clk(clk), .rst(rst), .enable(1'b1),
    .dim_data(dim_data), .dim_valid(dim_valid), .dim_last(dim_last), .dim_ready(dim_ready),
    .stage_we(stage_we), .stage_waddr(stage_waddr), .stage_wdata(stage_wdata),
    .stage_re(stage_re), .stage_raddr(stage_raddr), .stage_rdata(stage_rdata),
    .dim_out_valid(dim_out_valid), .dim_out_beat(dim_out_beat), .dim_out_last(dim_out_last),
    .dim_out_pop(dim_out_pop), .stat_rows(stat_rows), .stat_order_errors(stat_order_errors), .busy(busy[0]));

  // Staging macros with the wrapper's read-data register
  for (genvar m = 0; m < 2; m++) begin : g_stage
    fakeregfile_128x64 u_macro (
      .rdata_out(macro_rdata[64*m +: 64]), .raddr_in(stage_raddr[7*m +: 7]), .ren_in(stage_re[m]), .rclk(clk),
      .wdata_in(stage_wdata[64*m +: 64]), .waddr_in(stage_waddr[7*m +: 7]), .wen_in(stage_we[m]),
      .wmask_in({64{1'b1}}), .wclk(clk));
    always @(posedge clk) stage_rdata[64*m +: 64] <= macro_rdata[64*m +: 64];
  end

  gju_join #(.LANES(LANES)) u_join (
    .clk(clk), .rst(rst), .test_enable(1'b0),
    .tree_valid(tree_valid), .tree_beat(tree_beat), .tree_parity(tree_parity), .tree_ready(tree_ready),
    .dim_out_valid(dim_out_valid), .dim_out_beat(dim_out_beat), .dim_out_last(dim_out_last),
    .dim_out_pop(dim_out_pop), .hold(hold),
    .join_valid(join_valid), .join_last(join_last), .join_probe(join_probe), .join_payload(join_payload),
    .join_matched(join_matched), .join_end(join_end), .busy(busy[1]));

  gju_reducer #(.LANES(LANES)) u_reducer (
    .clk(clk), .rst(rst), .test_enable(1'b0), .hold(hold),
    .join_valid(join_valid), .join_last(join_last), .join_probe(join_probe), .join_payload(join_payload),
    .join_matched(join_matched), .join_end(join_end),
    .record_valid(record_valid), .record_key(record_key), .record_payload(record_payload),
    .record_count(record_count), .record_sum(record_sum), .record_minimum(record_minimum),
    .record_maximum(record_maximum), .trailer_valid(trailer_valid), .next_entries(next_entries),
    .busy(busy[2]));

  gju_result #(.LANES(LANES)) u_result (
    .clk(clk), .rst(rst), .test_enable(1'b0),
    .record_valid(record_valid), .record_key(record_key), .record_payload(record_payload),
    .record_count(record_count), .record_sum(record_sum), .record_minimum(record_minimum),
    .record_maximum(record_maximum), .trailer_valid(trailer_valid), .next_entries(next_entries),
    .hold(hold), .res_data(res_data), .res_valid(res_valid), .res_last(res_last), .res_ready(res_ready),
    .stat_record(stat_record), .stat_run(stat_run), .busy(busy[3]));

  // STIMULUS AND GOLDEN JOIN
  typedef struct {
    logic [255:0] data;
    bit           last;
  } result_t;

  logic [64*LANES-1:0] probe_beats[$];
  int                  probe_run_of[$];
  logic [128:0]        dim_beats[$];            // last flag, two rows
  result_t             expected[$];
  int                  run_count = 0;           // runs queued since the last reset
  int                  errors = 0;
  int                  dim_gap_percent = 0;
  int                  tree_gap_percent = 0;
  int                  ready_percent = 100;

  function automatic bit is_filler(logic [31:0] key);
    return key == FILLER;
  endfunction

  // Queue one run and its table, and the results that the golden join expects.
  task automatic add_run(input longint unsigned probe[$], input longint unsigned table_rows[$]);
    longint unsigned sorted[$];
    longint unsigned taken[longint unsigned];
    longint unsigned last_key;
    bit              open_table;
    int              records;
    sorted = probe;
    sorted.sort();
    while (sorted.size() < 1024) sorted.push_back({FILLER, 32'd0});
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [64*LANES-1:0] value;
      for (int lane = 0; lane < LANES; lane++) value[64*lane +: 64] = sorted[beat*LANES+lane];
      probe_beats.push_back(value);
      probe_run_of.push_back(run_count);
    end

    if (table_rows.size() == 0) table_rows.push_back({FILLER, 32'd0});
    if (table_rows.size() % 2) table_rows.push_back({FILLER, 32'd0});
    for (int row = 0; row < table_rows.size(); row += 2)
      dim_beats.push_back({row + 2 == table_rows.size(), table_rows[row+1][63:0], table_rows[row][63:0]});
    open_table = 0;
    foreach (table_rows[row]) begin
      logic [31:0] key = table_rows[row][63:32];
      if (is_filler(key)) continue;
      if (!open_table || key > last_key) begin
        taken[key] = table_rows[row][31:0];
        last_key = key;
        open_table = 1;
      end
    end

    records = 0;
    for (int row = 0; row < 1024; ) begin
      logic [31:0] key = sorted[row][63:32];
      longint unsigned count = 0, sum = 0, minimum = 32'hFFFF_FFFF, maximum = 0;
      int next = row;
      while (next < 1024 && sorted[next][63:32] == key) begin
        longint unsigned value = sorted[next][31:0];
        count++;
        sum += value;
        if (value < minimum) minimum = value;
        if (value > maximum) maximum = value;
        next++;
      end
      if (!is_filler(key) && taken.exists(key)) begin
        result_t entry;
        entry.data = {1'b0, 15'd0, run_count[15:0], maximum[31:0], minimum[31:0], sum[63:0], count[31:0],
                      taken[key][31:0], key};
        entry.last = 0;
        expected.push_back(entry);
        records++;
      end
      row = next;
    end
    begin
      result_t entry;
      entry.data = {1'b1, 15'd0, run_count[15:0], 192'd0, records[31:0]};
      entry.last = 1;
      expected.push_back(entry);
    end
    run_count++;
  endtask

  // TREE OUTPUT REGISTER
  int run_start[$];                              // cycle of each run's first beat into the join
  int beat_taken = 0;

  always @(posedge clk) begin
    if (rst) begin
      tree_valid <= 0;
    end else begin
      if (tree_valid && tree_ready) begin
        if (beat_taken % BEATS == 0) run_start.push_back(cycle);
        beat_taken <= beat_taken + 1;
      end
      if (!tree_valid || tree_ready) begin
        if (probe_beats.size() != 0 && $urandom_range(99) >= tree_gap_percent) begin
          tree_beat <= probe_beats.pop_front();
          tree_parity <= probe_run_of.pop_front() % 2;
          tree_valid <= 1;
        end else begin
          tree_valid <= 0;
        end
      end
    end
  end

  // DIMENSION SENDER
  always @(posedge clk) begin
    if (rst) begin
      dim_valid <= 0;
    end else if (!dim_valid || dim_ready) begin
      if (dim_beats.size() != 0 && $urandom_range(99) >= dim_gap_percent) begin
        dim_data <= dim_beats[0][127:0];
        dim_last <= dim_beats[0][128];
        dim_beats.pop_front();
        dim_valid <= 1;
      end else begin
        dim_valid <= 0;
      end
    end
  end

  // RESULT CHECK
  int records_seen = 0;
  int trailers_seen = 0;
  int stat_records = 0;
  int stat_runs = 0;
  int hold_cycles = 0;
  int hold_at[$];

  always @(posedge clk) begin
    if (!rst) begin
      res_ready <= $urandom_range(99) < ready_percent;
      if (hold) begin
        hold_cycles <= hold_cycles + 1;
        hold_at.push_back(cycle);
      end
      stat_records <= stat_records + stat_record;
      stat_runs <= stat_runs + stat_run;
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected result %h", res_data));
        end else begin
          if (res_data !== expected[0].data || res_last !== expected[0].last)
            fail($sformatf("result %h last %b, expected %h last %b", res_data, res_last, expected[0].data,
                           expected[0].last));
          expected.pop_front();
        end
        if (res_last) trailers_seen++;
        else records_seen++;
      end
    end
  end

  // HELPERS
  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || probe_beats.size() != 0 || dim_beats.size() != 0 || busy != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("stream did not drain, %0d results outstanding", expected.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic restart();
    rst = 1;
    probe_beats.delete();
    probe_run_of.delete();
    dim_beats.delete();
    expected.delete();
    run_start.delete();
    hold_at.delete();
    repeat (4) @(posedge clk);
    beat_taken = 0;
    run_count = 0;
    rst = 0;
  endtask

  // Periods between run starts, from the second run on.
  task automatic check_periods(input string name, input int extra[$]);
    for (int run = 1; run + 1 < run_start.size(); run++) begin
      int period = run_start[run+1] - run_start[run];
      if (period != BEATS + extra[run]) begin
        fail($sformatf("%s: run %0d period %0d, expected %0d", name, run, period, BEATS + extra[run]));
      end
    end
    $display("%s: period %0d over %0d runs", name, run_start[run_start.size()-1] - run_start[run_start.size()-2],
             run_start.size());
  endtask

  // WORKLOADS
  task automatic interleaved(input int runs);
    for (int run = 0; run < runs; run++) begin
      longint unsigned probe[$], table_rows[$];
      for (int row = 0; row < 1024; row++) probe.push_back({32'(2 * row + 1), 32'(row)});
      for (int beat = 0; beat < BEATS; beat++) begin
        table_rows.push_back({32'(2 * LANES * beat + 2), 32'(beat)});
        table_rows.push_back({32'(2 * LANES * beat + LANES + 2), 32'(beat + 7)});
      end
      add_run(probe, table_rows);
    end
  endtask

  task automatic dense_foreign_key(input int runs);
    for (int run = 0; run < runs; run++) begin
      longint unsigned probe[$], table_rows[$];
      for (int key = 0; key < 256; key++) table_rows.push_back({32'(key), 32'(key ^ 32'h5A5A)});
      for (int key = 0; key < 255; key++)
        for (int copy = 0; copy < 4; copy++) probe.push_back({32'(key), $urandom()});
      for (int copy = 0; copy < 4; copy++) probe.push_back({32'd7, $urandom()});
      probe.shuffle();
      add_run(probe, table_rows);
    end
  endtask

  task automatic table_above(input int runs, input int above);
    for (int run = 0; run < runs; run++) begin
      longint unsigned probe[$], table_rows[$];
      for (int row = 0; row < 1024; row++) probe.push_back({32'(row), 32'(row * 3)});
      for (int row = 0; row < 512; row += 8) table_rows.push_back({32'(2 * row), 32'(row)});
      for (int row = 0; row < above; row++) table_rows.push_back({32'(5000 + row), 32'(row)});
      add_run(probe, table_rows);
    end
  endtask

  task automatic bunched(input int runs, output int counts[$]);
    int pairs = LANES == 4 ? 127 : 255;
    for (int run = 0; run < runs; run++) begin
      longint unsigned probe[$], table_rows[$];
      for (int key = 0; key < 2 * pairs; key++)
        for (int copy = 0; copy < LANES / 2; copy++) probe.push_back({32'(key), $urandom()});
      while (probe.size() < 1024) probe.push_back({32'(2 * pairs), $urandom()});
      for (int key = 0; key <= 2 * pairs; key++) table_rows.push_back({32'(key), 32'(key)});
      add_run(probe, table_rows);
      // two keys close in each of the first beats, and the last beat closes the long key and the run
      for (int beat = 0; beat < BEATS; beat++)
        counts.push_back(beat < pairs ? 2 : (beat == BEATS - 1 ? 2 : 0));
    end
  endtask

  task automatic random_runs(input int runs);
    for (int run = 0; run < runs; run++) begin
      longint unsigned probe[$], table_rows[$];
      int span = 64 << (2 * $urandom_range(4));
      int rows = $urandom_range(1024, 1);
      int size = $urandom_range(5) == 0 ? 0 : $urandom_range(300);
      if ($urandom_range(3) == 0) rows = $urandom_range(16, 1);
      for (int row = 0; row < rows; row++) begin
        logic [31:0] key = $urandom_range(span - 1);
        if ($urandom_range(200) == 0) key = FILLER;
        probe.push_back({key, $urandom()});
      end
      for (int row = 0; row < size; row++) begin
        logic [31:0] key = $urandom_range(span + 63);
        table_rows.push_back({key, $urandom()});
      end
      table_rows.sort() with (item[63:32]);
      for (int row = 0; row < table_rows.size(); row++)
        if ($urandom_range(40) == 0) table_rows[row][63:32] = FILLER;
      add_run(probe, table_rows);
    end
  endtask

  // Cycles lost at the result port, from the records and trailers closing in each beat.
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

  // SEQUENCE
  int none[$];
  int extra[$];
  int counts[$];
  int latency;

  initial begin
    repeat (4) @(posedge clk);
    rst = 0;

    // Hard cases at full rate
    none = '{8{0}};
    interleaved(6);
    wait_idle(20000);
    check_periods("interleaved keys", none);

    restart();
    dense_foreign_key(6);
    wait_idle(20000);
    check_periods("dense foreign key", none);

    restart();
    table_above(6, 4);
    wait_idle(20000);
    check_periods("table above the run, 4 rows", none);

    // Outside the conditions: the cost follows the specification's formula
    restart();
    table_above(6, 40);
    wait_idle(20000);
    extra = '{8{(40 - 4 + 1) / 2}};
    check_periods("table above the run, 40 rows", extra);

    restart();
    hold_cycles = 0;
    counts.delete();
    bunched(6, counts);
    wait_idle(40000);
    if (hold_cycles != record_holds(counts)) begin
      fail($sformatf("bunched records: %0d hold cycles, record rule gives %0d", hold_cycles, record_holds(counts)));
    end
    extra.delete();
    for (int run = 0; run + 1 < run_start.size(); run++) begin
      int held;
      held = 0;
      foreach (hold_at[index]) if (hold_at[index] >= run_start[run] && hold_at[index] < run_start[run+1]) held++;
      extra.push_back(held);
    end
    check_periods("bunched records", extra);
    $display("bunched records: %0d hold cycles", hold_cycles);

    // Latency of a record that is not queued: its beat's cycle in the join to the result register
    restart();
    begin
      longint unsigned probe[$], table_rows[$];
      for (int row = 0; row < 1024; row++) probe.push_back({32'(row / 2), 32'(row)});
      table_rows.push_back({32'(1023 / 2), 32'h1234});
      add_run(probe, table_rows);
    end
    fork
      begin
        wait (beat_taken == BEATS);
        latency = cycle;
        wait (res_valid);
        latency = cycle - latency;
      end
    join_none
    wait_idle(20000);
    if (latency != 3)
      fail($sformatf("record latency %0d cycles from the join register, expected 3", latency));
    $display("record latency: %0d cycles from the join register to the result register", latency);

    // Random runs with gaps on every stream and a reset in mid-traffic
    restart();
    dim_gap_percent = 30;
    tree_gap_percent = 20;
    ready_percent = 60;
    random_runs(10);
    repeat (1500) @(posedge clk);
    restart();
    random_runs(24);
    wait_idle(200000);
    if (trailers_seen == 0 || stat_runs != trailers_seen || stat_records != records_seen) begin
      fail($sformatf("statistics: %0d trailers, %0d run pulses, %0d records, %0d record pulses", trailers_seen, stat_runs,
             records_seen, stat_records));
    end
    $display("random: %0d records and %0d trailers checked", records_seen, trailers_seen);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
