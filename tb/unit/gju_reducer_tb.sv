`timescale 1ns / 1ps

module gju_reducer_tb;

  parameter LANES = 4;
  localparam BEATS = 1024 / LANES;
  localparam [31:0] FILLER = 32'hFFFF_FFFF;

  bit clk = 0;
  bit rst = 1;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic                hold = 0;
  logic                join_valid = 0;
  logic                join_last;
  logic [64*LANES-1:0] join_probe;
  logic [32*LANES-1:0] join_payload;
  logic [LANES-1:0]    join_matched;
  logic [LANES-1:0]    join_end;
  wire [LANES-1:0]     record_valid;
  wire [32*LANES-1:0]  record_key;
  wire [32*LANES-1:0]  record_payload;
  wire [11*LANES-1:0]  record_count;
  wire [42*LANES-1:0]  record_sum;
  wire [32*LANES-1:0]  record_minimum;
  wire [32*LANES-1:0]  record_maximum;
  wire                 trailer_valid;
  wire [2:0]           next_entries;
  wire                 busy;

  gju_reducer #(.LANES(LANES)) dut (
    .clk(clk), .rst(rst), .test_enable(1'b0), .hold(hold),
    .join_valid(join_valid), .join_last(join_last), .join_probe(join_probe), .join_payload(join_payload),
    .join_matched(join_matched), .join_end(join_end),
    .record_valid(record_valid), .record_key(record_key), .record_payload(record_payload),
    .record_count(record_count), .record_sum(record_sum), .record_minimum(record_minimum),
    .record_maximum(record_maximum), .trailer_valid(trailer_valid), .next_entries(next_entries), .busy(busy));

  typedef struct {
    logic [64*LANES-1:0] probe;
    logic [32*LANES-1:0] payload;
    logic [LANES-1:0]    matched;
    logic [LANES-1:0]    ends;
    bit                  last;
  } beat_t;

  beat_t        beats[$];
  logic [200:0] expected[$];                    // trailer flag, key, payload, count, sum, minimum, maximum
  int           errors = 0;
  int           gap_percent = 0;
  int           hold_percent = 0;

  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // One run: a few keys, some matched, with the aggregates that the join would close.
  task automatic add_run(input int keys, input int rows);
    longint unsigned sorted[$];
    bit matched_key[int unsigned];
    for (int row = 0; row < rows; row++) sorted.push_back({32'($urandom_range(keys - 1)), $urandom()});
    if ($urandom_range(3) == 0)
      for (int row = 0; row < 8; row++) sorted.push_back({32'(keys + 5), 32'hFFFF_FFF0 + row});
    sorted.sort();
    while (sorted.size() < 1024) sorted.push_back({FILLER, 32'd0});
    for (int beat = 0; beat < BEATS; beat++) begin
      beat_t value;
      for (int lane = 0; lane < LANES; lane++) begin
        int row = beat * LANES + lane;
        logic [31:0] key;
        key = sorted[row][63:32];
        if (!matched_key.exists(key)) matched_key[key] = key != FILLER && $urandom_range(3) != 0;
        value.probe[64*lane +: 64] = sorted[row];
        value.payload[32*lane +: 32] = key ^ 32'hA5A5_0000;
        value.matched[lane] = matched_key[key];
        value.ends[lane] = row == 1023 || sorted[row+1][63:32] != key;
      end
      value.last = beat == BEATS - 1;
      beats.push_back(value);
    end
    for (int row = 0; row < 1024; ) begin
      logic [31:0] key;
      longint unsigned count = 0, sum = 0, minimum = 32'hFFFF_FFFF, maximum = 0;
      int next;
      key = sorted[row][63:32];
      next = row;
      while (next < 1024 && sorted[next][63:32] == key) begin
        count++;
        sum += sorted[next][31:0];
        if (sorted[next][31:0] < minimum) minimum = sorted[next][31:0];
        if (sorted[next][31:0] > maximum) maximum = sorted[next][31:0];
        next++;
      end
      if (matched_key[key])
        expected.push_back({1'b0, key, key ^ 32'hA5A5_0000, 11'(count), 42'(sum), minimum[31:0], maximum[31:0]});
      row = next;
    end
    expected.push_back({1'b1, 200'd0});
  endtask

  // JOIN OUTPUT REGISTER
  always @(posedge clk) begin
    if (rst) begin
      join_valid <= 0;
      hold <= 0;
    end else begin
      hold <= $urandom_range(99) < hold_percent;
      if (!hold) begin
        if (beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
          join_probe <= beats[0].probe;
          join_payload <= beats[0].payload;
          join_matched <= beats[0].matched;
          join_end <= beats[0].ends;
          join_last <= beats[0].last;
          join_valid <= 1;
          beats.pop_front();
        end else begin
          join_valid <= 0;
        end
      end
    end
  end

  // RECORD CHECK
  int presented;
  int promised = 0;
  int records = 0;

  always @* begin
    presented = trailer_valid;
    for (int lane = 0; lane < LANES; lane++) presented += record_valid[lane];
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (presented != promised) fail($sformatf("%0d entries presented, %0d announced", presented, promised));
      promised <= hold ? presented : next_entries;
      if (!hold) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (record_valid[lane]) begin
            logic [200:0] value;
            value = {1'b0, record_key[32*lane +: 32], record_payload[32*lane +: 32], record_count[11*lane +: 11],
                     record_sum[42*lane +: 42], record_minimum[32*lane +: 32], record_maximum[32*lane +: 32]};
            if (expected.size() == 0 || value !== expected[0])
              fail($sformatf("record %h, expected %h", value, expected.size() ? expected[0] : 'x));
            if (expected.size() != 0) expected.pop_front();
            records++;
          end
        end
        if (trailer_valid) begin
          if (expected.size() == 0 || !expected[0][200]) fail("trailer out of order");
          if (expected.size() != 0) expected.pop_front();
        end
      end
    end
  end

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || beats.size() != 0 || busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("not drained, %0d entries outstanding", expected.size()));
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst = 0;
    add_run(50, 1024);
    add_run(3, 1024);
    add_run(2000, 1024);
    add_run(400, 100);
    add_run(1, 5);
    add_run(1, 1024);
    wait_drained(20000);
    gap_percent = 30;
    hold_percent = 30;
    for (int run = 0; run < 6; run++) add_run($urandom_range(300, 1), $urandom_range(1024, 1));
    wait_drained(40000);
    $display("checked %0d records", records);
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
