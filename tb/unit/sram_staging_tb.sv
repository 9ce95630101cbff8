module sram_staging_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic        traffic = 1'b0;
  logic        we = 1'b0;
  logic [6:0]  waddr = 7'd0;
  logic [63:0] wdata = 64'd0;
  logic        re = 1'b0;
  logic [6:0]  raddr = 7'd0;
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
  sram_staging u_good (
    .clk (clk), .rst (rst), .we (we), .waddr (waddr), .wdata (wdata), .re (re), .raddr (raddr),
    .rdata (good_rdata), .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_compare (bist_compare),
    .bist_expect (bist_expect), .bist_clear (bist_clear), .bist_fail (good_fail)
  );

  sram_staging u_bad (
    .clk (clk), .rst (rst), .we (we), .waddr (waddr), .wdata (wdata), .re (re), .raddr (raddr),
    .rdata (bad_rdata), .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read),
    .bist_addr (bist_addr), .bist_data (bist_data), .bist_compare (bist_compare),
    .bist_expect (bist_expect), .bist_clear (bist_clear), .bist_fail (bad_fail)
  );

  always #0.5 clk = ~clk;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // FUNCTIONAL TRAFFIC
  // As in the run-store bench, but a read and a write may share a cycle, and
  // a read of the word being written returns the old word.
  logic [63:0] reference [0:127];
  logic        read_pipe [0:1];
  logic [63:0] expected_pipe [0:1];
  bit          checking = 1'b0;
  int          reads_checked = 0;
  int          same_address = 0;

  logic [6:0] next_waddr;
  bit         filling = 1'b0;
  int         fill_address = 0;

  always @(posedge clk) begin
    next_waddr = 7'($urandom);
    if (filling) begin
      we <= 1'b1;
      waddr <= 7'(fill_address);
      wdata <= {$urandom, $urandom};
      re <= 1'b0;
      fill_address <= fill_address + 1;
    end else if (traffic) begin
      we <= $urandom_range(0, 1);
      waddr <= next_waddr;
      wdata <= {$urandom, $urandom};
      re <= $urandom_range(0, 1);
      raddr <= $urandom_range(0, 3) == 0 ? next_waddr : 7'($urandom);
    end else begin
      we <= 1'b0;
      re <= 1'b0;
    end

    if (we)
      reference[waddr] <= wdata;
    if (we && re && waddr == raddr && checking)
      same_address <= same_address + 1;
    read_pipe[0] <= re && checking;
    expected_pipe[0] <= reference[raddr];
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
    wait (fill_address == 128);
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
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (good_fail !== 1'b0 || bad_fail !== 1'b0)
      fail($sformatf("%s: fail bits not cleared by the start", name));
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

    fill_memory();
    checking = 1'b1;
    traffic = 1'b1;
    repeat (3000) @(posedge clk);

    // BIST with functional traffic still driven, twice
    checking = 1'b0;
    run_bist("first BIST run");
    run_bist("second BIST run");

    traffic = 1'b0;
    repeat (3) @(posedge clk);
    fill_memory();
    checking = 1'b1;
    traffic = 1'b1;
    repeat (1000) @(posedge clk);
    traffic = 1'b0;
    checking = 1'b0;

    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    if (bad_fail !== 1'b0)
      fail("reset did not clear the fail bit");
    rst = 1'b0;

    $display("%0d functional reads checked, %0d with a write to the same word", reads_checked, same_address);
    if (reads_checked < 1000 || same_address < 50)
      fail("too few reads checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
