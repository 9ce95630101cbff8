module gju_mbist_tb;

  localparam int RUN_CYCLES = 2565;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  wire         running;
  wire         done;
  wire  [15:0] cycles;
  wire         bist_active;
  wire         bist_write;
  wire         bist_read;
  wire  [7:0]  bist_addr;
  wire         bist_data;
  wire         bist_compare;
  wire         bist_expect;
  wire         bist_clear;
  int          errors = 0;

  gju_mbist dut (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .running      (running),
    .done         (done),
    .cycles       (cycles),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  always #0.5 clk = ~clk;

  // EXPECTED OPERATIONS
  // One entry per operation: write flag, address, data background.
  logic        expected_write [$];
  logic [7:0]  expected_address [$];
  logic        expected_data [$];

  task automatic add_element(input bit down, input int reads_first, input logic first, input bit pair);
    for (int step = 0; step < 256; step++) begin
      logic [7:0] address = down ? 8'(255 - step) : 8'(step);
      if (reads_first != 0) begin
        expected_write.push_back(1'b0);
        expected_address.push_back(address);
        expected_data.push_back(first);
      end
      if (pair || reads_first == 0) begin
        expected_write.push_back(1'b1);
        expected_address.push_back(address);
        expected_data.push_back(reads_first != 0 ? ~first : first);
      end
    end
  endtask

  task automatic build_march;
    expected_write.delete();
    expected_address.delete();
    expected_data.delete();
    add_element(0, 0, 1'b0, 0);
    add_element(0, 1, 1'b0, 1);
    add_element(0, 1, 1'b1, 1);
    add_element(1, 1, 1'b0, 1);
    add_element(1, 1, 1'b1, 1);
    add_element(0, 1, 1'b0, 0);
  endtask

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // BUS MONITOR
  // Checks every operation in order, and that compare and expect follow each
  // read by exactly two cycles.
  int   operation = 0;
  int   cycle = 0;
  int   start_cycle = -1;
  int   done_cycle = -1;
  int   clear_cycle = -1;
  logic read_history [0:1];
  logic data_history [0:1];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (start)
        start_cycle <= cycle;
      if (bist_clear)
        clear_cycle <= cycle;
      if (done)
        done_cycle <= cycle;
      if ((bist_write || bist_read) && !bist_active)
        fail("operation while bist_active is low");
      if (bist_write && bist_read)
        fail("read and write in one cycle");
      if (bist_write || bist_read) begin
        if (operation >= expected_write.size())
          fail("operation beyond the end of the march");
        else if (bist_write !== expected_write[operation] || bist_addr !== expected_address[operation] ||
                 bist_data !== expected_data[operation]) begin
          fail($sformatf("operation %0d: write %b addr %0d data %b, expected write %b addr %0d data %b",
                         operation, bist_write, bist_addr, bist_data, expected_write[operation],
                         expected_address[operation], expected_data[operation]));
        end
        operation <= operation + 1;
      end
      if (bist_compare !== read_history[1])
        fail($sformatf("compare %b two cycles after read %b", bist_compare, read_history[1]));
      if (bist_compare && bist_expect !== data_history[1])
        fail("expect differs from the read's data background");
      if (done && running !== 1'b1)
        fail("done outside running");
    end
    read_history[0] <= bist_read & ~rst;
    read_history[1] <= read_history[0] & ~rst;
    data_history[0] <= bist_data;
    data_history[1] <= data_history[0];
  end

  task automatic pulse_start;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic full_run(input string name);
    int watchdog = 0;
    operation = 0;
    pulse_start();
    while (!done && watchdog < 30000) begin
      @(posedge clk);
      watchdog++;
    end
    @(negedge clk);
    if (operation != expected_write.size())
      fail($sformatf("%s: %0d operations, expected %0d", name, operation, expected_write.size()));
    if (done_cycle - start_cycle != RUN_CYCLES)
      fail($sformatf("%s: done %0d cycles after start, expected %0d", name, done_cycle - start_cycle, RUN_CYCLES));
    if (cycles != 16'(RUN_CYCLES))
      fail($sformatf("%s: cycles output %0d, expected %0d", name, cycles, RUN_CYCLES));
    if (clear_cycle != start_cycle + 1)
      fail($sformatf("%s: clear in cycle %0d after start", name, clear_cycle - start_cycle));
    @(negedge clk);
    if (running || bist_active || done)
      fail($sformatf("%s: still running after done", name));
    $display("%s: %0d operations, done after %0d cycles, cycles output %0d", name, operation,
             done_cycle - start_cycle, cycles);
  endtask

  initial begin
    build_march();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    if (running || bist_active || bist_write || bist_read || bist_compare || bist_clear || done)
      fail("outputs active after reset");

    full_run("first run");
    repeat (5) @(posedge clk);
    full_run("second run");

    // START WHILE RUNNING
    operation = 0;
    pulse_start();
    repeat (100) @(posedge clk);
    pulse_start();
    while (!done) @(posedge clk);
    @(negedge clk);
    if (operation != expected_write.size() || cycles != 16'(RUN_CYCLES))
      fail("a start while running disturbed the run");

    // RESET DURING A RUN
    operation = 0;
    pulse_start();
    repeat ($urandom_range(300, 2000)) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    if (running || bist_active || cycles != 16'd0)
      fail("reset did not end the run");
    @(negedge clk);
    if (bist_write || bist_read || bist_compare)
      fail("bus still active after reset");
    rst = 1'b0;
    full_run("run after reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
