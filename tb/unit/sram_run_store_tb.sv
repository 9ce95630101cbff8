module sram_run_store_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic        traffic = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = 8'd0;
  logic [63:0] wdata = 64'd0;
  wire  [63:0] good_rdata;
  wire  [63:0] bad_rdata;
  wire         good_fail;
  wire         bad_fail;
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

  gju_mbist u_mbist (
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

  // u_bad holds the macro that +faulty_macro selects
  sram_run_store u_good (
    .clk (clk), .rst (rst), .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (good_rdata),
    .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_compare (bist_compare), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (good_fail)
  );

  sram_run_store u_bad (
    .clk (clk), .rst (rst), .ce (ce), .we (we), .addr (addr), .wdata (wdata), .rdata (bad_rdata),
    .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_compare (bist_compare), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (bad_fail)
  );

  always #0.5 clk = ~clk;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // FUNCTIONAL TRAFFIC
  // Inputs change on the clock edge as if driven by a unit's flops. A fill
  // writes every word in order, random traffic mixes reads and writes, and
  // every read is checked two cycles later against a reference copy.
  logic [63:0] reference [0:255];
  logic        read_pipe [0:1];
  logic [63:0] expected_pipe [0:1];
  bit          filling = 1'b0;
  bit          checking = 1'b0;
  int          fill_address = 0;
  int          reads_checked = 0;

  always @(posedge clk) begin
    if (filling) begin
      ce <= 1'b1;
      we <= 1'b1;
      addr <= 8'(fill_address);
      wdata <= {$urandom, $urandom};
      fill_address <= fill_address + 1;
    end else if (traffic) begin
      ce <= $urandom_range(0, 3) != 0;
      we <= $urandom_range(0, 1);
      addr <= 8'($urandom);
      wdata <= {$urandom, $urandom};
    end else begin
      ce <= 1'b0;
      we <= 1'b0;
    end

    if (ce && we)
      reference[addr] <= wdata;
    read_pipe[0] <= ce && !we && checking;
    expected_pipe[0] <= reference[addr];
    read_pipe[1] <= read_pipe[0];
    expected_pipe[1] <= expected_pipe[0];

    if (read_pipe[1]) begin
      reads_checked <= reads_checked + 1;
      if (good_rdata !== expected_pipe[1])
        fail($sformatf("read data %h, expected %h", good_rdata, expected_pipe[1]));
    end
  end

  task automatic fill_memory;
    @(negedge clk);
    fill_address = 0;
    filling = 1'b1;
    wait (fill_address == 256);
    @(negedge clk);
    filling = 1'b0;
    @(negedge clk);
  endtask

  task automatic run_bist(input string name);
    int watchdog = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!done && watchdog < 30000) begin
      @(posedge clk);
      watchdog++;
    end
    @(negedge clk);
    $display("%s: done after %0d cycles, good fail %b, bad fail %b", name, cycles, good_fail, bad_fail);
    if (good_fail !== 1'b0)
      fail($sformatf("%s: the good macro failed", name));
    if (bad_fail !== 1'b1)
      fail($sformatf("%s: the faulty macro passed", name));
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    if (good_fail || bad_fail)
      fail("fail bit set after reset");

    // Write every word once, then mixed traffic with checked reads
    fill_memory();
    checking = 1'b1;
    traffic = 1'b1;
    repeat (3000) @(posedge clk);

    // BIST with functional traffic still driven
    checking = 1'b0;
    run_bist("first BIST run");

    // The fail bit clears at the next start
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (bad_fail !== 1'b0)
      fail("fail bit not cleared by the next start");
    while (!done) @(posedge clk);
    @(negedge clk);
    if (bad_fail !== 1'b1 || good_fail !== 1'b0)
      fail("second BIST run gave a wrong result");

    // Functional traffic after the test, with the memory rewritten
    traffic = 1'b0;
    repeat (3) @(posedge clk);
    fill_memory();
    checking = 1'b1;
    traffic = 1'b1;
    repeat (1000) @(posedge clk);
    traffic = 1'b0;
    checking = 1'b0;

    // Reset clears the fail bit
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    if (bad_fail !== 1'b0)
      fail("reset did not clear the fail bit");
    rst = 1'b0;

    $display("%0d functional reads checked", reads_checked);
    if (reads_checked < 1000)
      fail("too few reads checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
