module gju_regfile_tb #(
  parameter LANES = 4
);

  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] CONTROL        = 12'h004;
  localparam logic [11:0] STATUS         = 12'h008;
  localparam logic [11:0] RUNS           = 12'h010;
  localparam logic [11:0] ORDER_ERRORS   = 12'h028;
  localparam logic [11:0] BIST_CONTROL   = 12'h040;
  localparam logic [11:0] BIST_FAIL      = 12'h044;
  localparam logic [11:0] BIST_CYCLES    = 12'h048;
  localparam logic [31:0] IDENTITY       = {16'h474A, 8'h01, 8'(LANES)};
  localparam int          BIST_RUN       = 2565;
  localparam int          ACCESS_LIMIT   = 40;    // pclk cycles before an access counts as hung

  // CLOCKS AND RESET PINS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real  pclk_half;

  always #0.5 clk = ~clk;

  // The tests run in rounds, each with its own pclk period and phase. In the
  // fast round pclk is near 2.6 ns, which only an ordinary access or a core
  // reset may see, because an abandoned request needs the 4:1 ratio.
  bit fast_pclk = 1'b0;

  initial begin
    pclk_half = $urandom_range(4750, 5250) / 1000.0;
    #($urandom_range(0, 9999) / 1000.0);
    forever #(pclk_half) pclk = ~pclk;
  end

  // DESIGN
  wire        rst;
  wire        prst;
  logic       apb_psel = 1'b0;
  logic       apb_penable = 1'b0;
  logic       apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        request;
  wire  [9:0] request_address;
  wire        request_write;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire [31:0] acknowledge_rdata;
  wire        acknowledge_error;

  logic [2:0]  stat_probe_rows = 3'd0;
  logic [2:0]  stat_reserved_rows = 3'd0;
  logic        stat_framing_error = 1'b0;
  logic [1:0]  stat_dim_rows = 2'd0;
  logic [1:0]  stat_order_errors = 2'd0;
  logic        stat_record = 1'b0;
  logic        stat_run = 1'b0;
  logic        busy = 1'b0;
  logic        probe_transfer = 1'b0;
  logic        dim_transfer = 1'b0;
  wire         bist_start;
  wire         bist_running;
  wire         bist_done;
  wire  [15:0] bist_cycles;
  logic [17:0] bist_fail = 18'd0;
  wire         bist_clear;

  gju_reset_sync u_core_reset (.clk (clk), .reset_n_pin (rst_n), .test_mode (1'b0), .rst (rst));
  gju_reset_sync u_apb_reset (.clk (pclk), .reset_n_pin (presetn), .test_mode (1'b0), .rst (prst));

  gju_apb_slave u_slave (
    .pclk (pclk), .prst (prst),
    .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite), .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .request (request), .request_address (request_address), .request_write (request_write),
    .request_wdata (request_wdata), .acknowledge (acknowledge), .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_error (acknowledge_error)
  );

  gju_regfile #(.LANES (LANES)) u_regfile (
    .clk (clk), .rst (rst),
    .request (request), .request_address (request_address), .request_write (request_write),
    .request_wdata (request_wdata), .acknowledge (acknowledge), .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_error (acknowledge_error),
    .stat_probe_rows (stat_probe_rows), .stat_reserved_rows (stat_reserved_rows),
    .stat_framing_error (stat_framing_error), .stat_dim_rows (stat_dim_rows),
    .stat_order_errors (stat_order_errors), .stat_record (stat_record), .stat_run (stat_run),
    .busy (busy), .probe_transfer (probe_transfer), .dim_transfer (dim_transfer),
    .bist_start (bist_start), .bist_running (bist_running), .bist_done (bist_done),
    .bist_cycles (bist_cycles), .bist_fail (bist_fail)
  );

  gju_mbist u_mbist (
    .clk (clk), .rst (rst), .start (bist_start), .running (bist_running), .done (bist_done),
    .cycles (bist_cycles), .bist_active (), .bist_write (), .bist_read (), .bist_addr (), .bist_data (),
    .bist_compare (), .bist_expect (), .bist_clear (bist_clear)
  );

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // COLLARS
  // The fail bits clear at the start of a run and pick up fail_pattern during it.
  logic [17:0] fail_pattern = 18'd0;

  always @(posedge clk) begin
    if (rst || bist_clear)
      bist_fail <= 18'd0;
    else if (bist_running && bist_cycles == 16'd1000)
      bist_fail <= fail_pattern;
  end

  // STATISTICS
  // Reference counts follow the regfile's one-cycle input stage, so a clear
  // keeps the events of its own cycle and the cycle before.
  bit          stats_on = 1'b0;
  logic [31:0] reference [0:6];
  logic [7:0]  previous [0:6];
  logic [7:0]  current [0:6];
  int          bist_starts = 0;

  always @(posedge clk) begin
    if (stats_on) begin
      stat_probe_rows <= 3'($urandom_range(0, 4));
      stat_reserved_rows <= 3'($urandom_range(0, 4));
      stat_framing_error <= $urandom_range(0, 7) == 0;
      stat_dim_rows <= 2'($urandom_range(0, 2));
      stat_order_errors <= 2'($urandom_range(0, 2));
      stat_record <= $urandom_range(0, 1);
      stat_run <= $urandom_range(0, 3) == 0;
    end else begin
      stat_probe_rows <= 3'd0;
      stat_reserved_rows <= 3'd0;
      stat_framing_error <= 1'b0;
      stat_dim_rows <= 2'd0;
      stat_order_errors <= 2'd0;
      stat_record <= 1'b0;
      stat_run <= 1'b0;
    end
    if (bist_start)
      bist_starts <= bist_starts + 1;
  end

  always_comb begin
    current[0] = 8'(stat_run);
    current[1] = 8'(stat_probe_rows);
    current[2] = 8'(stat_dim_rows);
    current[3] = 8'(stat_record);
    current[4] = 8'(stat_reserved_rows);
    current[5] = 8'(stat_framing_error);
    current[6] = 8'(stat_order_errors);
  end

  always @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      previous[index] <= rst ? 8'd0 : current[index];
      if (rst)
        reference[index] <= 32'd0;
      else if (u_regfile.clear_counters)
        reference[index] <= 32'(previous[index]) + 32'(current[index]);
      else
        reference[index] <= reference[index] + 32'(current[index]);
    end
  end

  // BIST START RULE
  // A start pulse must follow an idle decision cycle.
  logic decision_idle;

  always @(posedge clk) begin
    decision_idle <= !busy && !probe_transfer && !dim_transfer && !bist_running;
    if (bist_start && !decision_idle)
      fail("BIST started after a busy decision cycle");
  end

  // APB MASTER
  // An access ends normally, with an error, or is abandoned when the APB reset
  // takes effect. More than ACCESS_LIMIT cycles without pready is a hang.
  typedef enum {OKAY, ERROR, ABANDONED} outcome_t;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output outcome_t outcome);
    int waited = 0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    rdata = 32'hx;
    @(posedge pclk);
    if (prst) begin
      apb_psel <= 1'b0;
      outcome = ABANDONED;
      return;
    end
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (prst) begin
        outcome = ABANDONED;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        if (apb_pslverr)
          outcome = ERROR;
        else
          outcome = OKAY;
        break;
      end
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("access to %h hangs", address));
        outcome = ERROR;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    outcome_t outcome;
    apb(1'b0, address, 32'd0, rdata, outcome);
    if (outcome != OKAY || rdata !== expected)
      fail($sformatf("%s: read %h gave %s %h, expected %h", what, address, outcome.name(), rdata, expected));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input outcome_t expected,
                              input string what);
    logic [31:0] rdata;
    outcome_t outcome;
    apb(1'b1, address, data, rdata, outcome);
    if (outcome != expected)
      fail($sformatf("%s: write %h gave %s", what, address, outcome.name()));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] rdata);
    outcome_t outcome;
    apb(1'b0, address, 32'd0, rdata, outcome);
    if (outcome != OKAY)
      fail($sformatf("read %h gave %s", address, outcome.name()));
  endtask

  task automatic check_counters(input string what);
    logic [31:0] rdata;
    for (int index = 0; index < 7; index++) begin
      read_value(RUNS + 12'(4 * index), rdata);
      if (rdata !== reference[index])
        fail($sformatf("%s: counter %h reads %0d, expected %0d", what, RUNS + 12'(4 * index), rdata,
                       reference[index]));
    end
  endtask

  task automatic pclk_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_bist_done(input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_value(STATUS, status);
      polls++;
    end while (!status[2] && polls < 200);
    if (!status[2])
      fail($sformatf("%s: BIST_DONE never set", what));
  endtask

  // RESET PULSES
  // A pin moves at a random point of either clock and stays for the given time.
  task automatic pulse_core_reset(input real delay, input real length);
    #(delay);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // A short pulse reaches prst up to two edges after the pin rises. The next
  // access then starts in the first cycle after prst falls.
  task automatic settle_apb_reset;
    for (int edges = 0; edges < 3 && !prst; edges++)
      @(posedge pclk);
    wait (!prst);
  endtask

  task automatic pulse_apb_reset(input real delay, input real length);
    #(delay);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  // TESTS
  logic [11:0] unlisted [6] = '{12'h00C, 12'h02C, 12'h03C, 12'h04C, 12'h100, 12'hFFC};
  logic [31:0] rdata;
  outcome_t    outcome;
  int          accepted;
  int          refused;
  int          starts_before;
  int          round_starts;
  int          completed_normally = 0;
  int          completed_with_error = 0;
  int          abandoned_carried_out = 0;
  int          abandoned_dropped = 0;
  logic [11:0] trial_address;
  logic [31:0] trial_expected;
  real         pulse_length;

  task automatic run_round;
    round_starts = bist_starts;

    // Identity, status, unlisted addresses
    read_expect(ID, IDENTITY, "ID");
    read_expect(STATUS, 32'd0, "idle STATUS");
    busy = 1'b1;
    read_expect(STATUS, 32'd1, "busy STATUS");
    busy = 1'b0;
    read_expect(CONTROL, 32'd0, "CONTROL reads 0");
    read_expect(BIST_CONTROL, 32'd0, "BIST_CONTROL reads 0");
    write_expect(ID, 32'hFFFF_FFFF, OKAY, "write to ID");
    read_expect(ID, IDENTITY, "ID after a write");
    foreach (unlisted[index]) begin
      apb(1'b0, unlisted[index], 32'd0, rdata, outcome);
      if (outcome != ERROR || rdata !== 32'd0)
        fail($sformatf("unlisted read %h gave %s %h", unlisted[index], outcome.name(), rdata));
      write_expect(unlisted[index], 32'h1, ERROR, "unlisted write");
    end
    read_expect(12'h001, IDENTITY, "byte address bits ignored");

    // Counters, and a clear in mid-traffic
    stats_on = 1'b1;
    pclk_cycles(200);
    stats_on = 1'b0;
    pclk_cycles(2);
    check_counters("counters");
    stats_on = 1'b1;
    pclk_cycles(50);
    write_expect(CONTROL, 32'h1, OKAY, "clear");
    pclk_cycles(20);
    stats_on = 1'b0;
    pclk_cycles(2);
    check_counters("counters after a clear in traffic");
    write_expect(CONTROL, 32'h0, OKAY, "clear with 0");
    check_counters("counters after a write of 0");

    // BIST start refused, then accepted
    busy = 1'b1;
    write_expect(BIST_CONTROL, 32'h1, OKAY, "start while busy");
    read_expect(STATUS, 32'h9, "refused while busy");
    busy = 1'b0;
    probe_transfer = 1'b1;
    write_expect(BIST_CONTROL, 32'h1, OKAY, "start during probe transfers");
    read_expect(STATUS, 32'h8, "refused during probe transfers");
    probe_transfer = 1'b0;
    dim_transfer = 1'b1;
    write_expect(BIST_CONTROL, 32'h1, OKAY, "start during dimension transfers");
    read_expect(STATUS, 32'h8, "refused during dimension transfers");
    dim_transfer = 1'b0;
    if (bist_starts != round_starts)
      fail("a refused start started the BIST");

    fail_pattern = 18'h2_0105;
    write_expect(BIST_CONTROL, 32'h1, OKAY, "start while idle");
    read_expect(STATUS, 32'h2, "running, refusal cleared");
    write_expect(BIST_CONTROL, 32'h1, OKAY, "start while running");
    read_value(STATUS, rdata);
    if (rdata[3:1] != 3'b101)
      fail($sformatf("start while running: STATUS %h", rdata));
    wait_bist_done("first run");
    read_expect(STATUS, 32'h1C, "done, failing macro, last start refused");
    read_expect(BIST_FAIL, 32'h2_0105, "BIST_FAIL");
    read_expect(BIST_CYCLES, BIST_RUN, "BIST_CYCLES");
    if (bist_starts != round_starts + 1)
      fail($sformatf("%0d BIST starts, expected 1", bist_starts - round_starts));

    fail_pattern = 18'd0;
    write_expect(BIST_CONTROL, 32'h1, OKAY, "second start");
    read_value(STATUS, rdata);
    if (rdata[2] !== 1'b0 || rdata[4] !== 1'b0)
      fail($sformatf("second start did not clear DONE and FAIL: STATUS %h", rdata));
    wait_bist_done("second run");
    read_expect(STATUS, 32'h4, "done, all passed");

    // Start attempts against random transfers: every attempt is either accepted
    // or refused, and the monitor checks each decision cycle.
    accepted = 0;
    refused = 0;
    for (int attempt = 0; attempt < 30; attempt++) begin
      starts_before = bist_starts;
      fork
        begin
          repeat (80) begin
            @(negedge clk);
            probe_transfer = $urandom_range(0, 1);
            dim_transfer = $urandom_range(0, 3) == 0;
          end
          probe_transfer = 1'b0;
          dim_transfer = 1'b0;
        end
        write_expect(BIST_CONTROL, 32'h1, OKAY, "start against traffic");
      join
      read_value(STATUS, rdata);
      if (bist_starts == starts_before + 1 && !rdata[3]) begin
        accepted++;
        wait_bist_done("run against traffic");
      end else if (bist_starts == starts_before && rdata[3]) begin
        refused++;
      end else begin
        fail($sformatf("start against traffic: %0d starts, STATUS %h", bist_starts - starts_before, rdata));
      end
    end
    $display("starts against random transfers: %0d accepted, %0d refused", accepted, refused);
    if (accepted == 0 || refused == 0)
      fail("random transfers did not give both outcomes");

    // CORE RESET
    // A long reset: accesses complete with an error and read 0, and the
    // first access after it completes normally.
    stats_on = 1'b1;
    rst_n = 1'b0;
    wait (rst);
    apb(1'b0, ID, 32'd0, rdata, outcome);
    if (outcome != ERROR || rdata !== 32'd0)
      fail($sformatf("read during core reset gave %s %h", outcome.name(), rdata));
    write_expect(CONTROL, 32'h1, ERROR, "write during core reset");
    rst_n = 1'b1;
    @(negedge rst);
    @(posedge pclk);
    read_expect(ID, IDENTITY, "first access after a core reset");
    stats_on = 1'b0;
    pclk_cycles(2);
    check_counters("counters after a core reset");
    read_expect(STATUS, 32'd0, "STATUS after a core reset");
    read_expect(BIST_CYCLES, 32'd0, "BIST_CYCLES after a core reset");

    // Core resets of random length at random points of an access
    completed_normally = 0;
    completed_with_error = 0;
    for (int trial = 0; trial < 60; trial++) begin
      trial_address = trial % 3 == 0 ? ID : trial % 3 == 1 ? BIST_CYCLES : STATUS;
      trial_expected = trial % 3 == 0 ? IDENTITY : 32'd0;
      pulse_length = trial % 4 == 0 ? 0.3 : trial % 4 == 1 ? 1.7 : $urandom_range(3, 150);
      fork
        pulse_core_reset($urandom_range(0, 70000) / 1000.0, pulse_length);
        apb(1'b0, trial_address, 32'd0, rdata, outcome);
      join
      if (outcome == OKAY && rdata !== trial_expected)
        fail($sformatf("core reset trial %0d: read %h gave %h", trial, trial_address, rdata));
      if (outcome == ERROR && rdata !== 32'd0)
        fail($sformatf("core reset trial %0d: error with data %h", trial, rdata));
      if (outcome == OKAY)
        completed_normally++;
      else
        completed_with_error++;
      wait (!rst);
      @(posedge pclk);
      read_expect(ID, IDENTITY, $sformatf("core reset trial %0d, next access", trial));
    end

    $display("core reset trials: %0d completed normally, %0d with an error", completed_normally,
             completed_with_error);
    if (completed_normally == 0 || completed_with_error == 0)
      fail("core reset trials did not give both outcomes");

    // Core reset during a BIST run
    write_expect(BIST_CONTROL, 32'h1, OKAY, "start before a core reset");
    read_expect(STATUS, 32'h2, "running before a core reset");
    pulse_core_reset(0.0, 5.0);
    wait (!rst);
    @(posedge pclk);
    read_expect(STATUS, 32'd0, "core reset ended the BIST run");
    read_expect(BIST_CYCLES, 32'd0, "core reset cleared BIST_CYCLES");

    // APB RESET
    // Abandoned starts run the BIST at most once, the core keeps counting, and
    // the first access after the reset returns its own data.
    stats_on = 1'b1;
    abandoned_carried_out = 0;
    abandoned_dropped = 0;
    for (int trial = 0; trial < (fast_pclk ? 0 : 60); trial++) begin
      starts_before = bist_starts;
      pulse_length = trial % 3 == 0 ? 2.0 : $urandom_range(8, 60);
      fork
        pulse_apb_reset($urandom_range(0, 70000) / 1000.0, pulse_length);
        begin
          repeat ($urandom_range(0, 2)) @(posedge pclk);
          apb(1'b1, BIST_CONTROL, 32'h1, rdata, outcome);
        end
      join
      settle_apb_reset();
      read_expect(ID, IDENTITY, $sformatf("APB reset trial %0d, next access", trial));
      if (bist_starts > starts_before + 1)
        fail($sformatf("APB reset trial %0d: an abandoned start ran %0d times", trial, bist_starts - starts_before));
      if (outcome == ABANDONED && bist_starts == starts_before)
        abandoned_dropped++;
      if (outcome == ABANDONED && bist_starts == starts_before + 1)
        abandoned_carried_out++;
      if (bist_running) begin
        wait (!bist_running);
        pclk_cycles(1);
      end
    end
    stats_on = 1'b0;
    pclk_cycles(2);
    check_counters("counters after APB resets");
    if (!fast_pclk) begin
      $display("abandoned starts: %0d carried out, %0d dropped", abandoned_carried_out, abandoned_dropped);
      if (abandoned_carried_out == 0 || abandoned_dropped == 0)
        fail("APB reset trials did not give both outcomes");
    end

    // An abandoned read followed at once by a read of another register
    for (int trial = 0; trial < (fast_pclk ? 0 : 40); trial++) begin
      fork
        pulse_apb_reset($urandom_range(0, 60000) / 1000.0, $urandom_range(2, 30));
        apb(1'b0, ID, 32'd0, rdata, outcome);
      join
      settle_apb_reset();
      read_expect(BIST_CYCLES, 32'(BIST_RUN), $sformatf("read after abandoned read %0d", trial));
    end
  endtask

  initial begin
    for (int round = 0; round < 3; round++) begin
      fast_pclk = round == 2;
      pclk_half = fast_pclk ? $urandom_range(1235, 1365) / 1000.0 : $urandom_range(4750, 5250) / 1000.0;
      rst_n = 1'b0;
      presetn = 1'b0;
      #50;
      rst_n = 1'b1;
      #($urandom_range(0, 20000) / 1000.0);
      presetn = 1'b1;
      wait (!rst && !prst);
      @(posedge pclk);
      run_round();
      $display("round %0d: pclk period %.3f ns, %0d BIST starts", round, 2 * pclk_half, bist_starts - round_starts);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
