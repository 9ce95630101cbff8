`timescale 1ns / 1ps

module gju_dim_input_tb;

  localparam [31:0] FILLER = 32'hFFFF_FFFF;
  localparam CAPACITY = 128 + 4;                 // macro words and output entries

  bit clk = 0;
  bit rst = 1;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic         enable = 1;
  logic [127:0] dim_data;
  logic         dim_valid = 0;
  logic         dim_last;
  wire          dim_ready;
  wire [1:0]    stage_we;
  wire [13:0]   stage_waddr;
  wire [127:0]  stage_wdata;
  wire [1:0]    stage_re;
  wire [13:0]   stage_raddr;
  logic [127:0] stage_rdata;
  wire [127:0]  macro_rdata;
  wire          dim_out_valid;
  wire [127:0]  dim_out_beat;
  wire          dim_out_last;
  logic         dim_out_pop;
  wire [1:0]    stat_rows;
  wire [1:0]    stat_order_errors;
  wire          busy;

  gju_dim_input dut (
    .clk(clk), .rst(rst), .enable(enable),
    .dim_data(dim_data), .dim_valid(dim_valid), .dim_last(dim_last), .dim_ready(dim_ready),
    .stage_we(stage_we), .stage_waddr(stage_waddr), .stage_wdata(stage_wdata),
    .stage_re(stage_re), .stage_raddr(stage_raddr), .stage_rdata(stage_rdata),
    .dim_out_valid(dim_out_valid), .dim_out_beat(dim_out_beat), .dim_out_last(dim_out_last),
    .dim_out_pop(dim_out_pop), .stat_rows(stat_rows), .stat_order_errors(stat_order_errors), .busy(busy));

  // Staging macros with the wrapper's read-data register
  for (genvar m = 0; m < 2; m++) begin : g_stage
    fakeregfile_128x64 u_macro (
      .rdata_out(macro_rdata[64*m +: 64]), .raddr_in(stage_raddr[7*m +: 7]), .ren_in(stage_re[m]), .rclk(clk),
      .wdata_in(stage_wdata[64*m +: 64]), .waddr_in(stage_waddr[7*m +: 7]), .wen_in(stage_we[m]),
      .wmask_in({64{1'b1}}), .wclk(clk));
    always @(posedge clk) stage_rdata[64*m +: 64] <= macro_rdata[64*m +: 64];
  end

  // STIMULUS
  logic [128:0] sent[$];                         // last flag and two rows as sent
  logic [128:0] expected[$];                     // as they must leave, ignored rows as fillers
  int           expected_rows = 0;
  int           expected_errors = 0;
  int           errors = 0;
  int           valid_percent = 100;
  int           pop_percent = 100;
  int           enable_percent = 100;

  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  task automatic add_table(input int rows, input int span);
    logic [63:0] table_rows[$];
    logic [31:0] last_key;
    bit          open_table = 0;
    for (int row = 0; row < rows; row++) begin
      logic [31:0] key = $urandom_range(span);
      case ($urandom_range(9))
        0: key = FILLER;
        1: if (row != 0) key = table_rows[row-1][63:32];
        default: ;
      endcase
      table_rows.push_back({key, $urandom()});
    end
    table_rows.sort() with (item[63:32] == FILLER ? 0 : item[63:32]);
    if (table_rows.size() == 0) table_rows.push_back({FILLER, 32'd0});
    if (table_rows.size() % 2) table_rows.push_back({FILLER, $urandom()});
    for (int row = 0; row < table_rows.size(); row += 2) begin
      logic [63:0] checked[2];
      for (int half = 0; half < 2; half++) begin
        logic [31:0] key;
        key = table_rows[row+half][63:32];
        checked[half] = table_rows[row+half];
        if (key != FILLER) begin
          expected_rows++;
          if (open_table && key <= last_key) begin
            checked[half][63:32] = FILLER;
            expected_errors++;
          end else begin
            last_key = key;
            open_table = 1;
          end
        end
      end
      sent.push_back({row + 2 == table_rows.size(), table_rows[row+1], table_rows[row]});
      expected.push_back({row + 2 == table_rows.size(), checked[1], checked[0]});
    end
  endtask

  // DIMENSION SENDER
  int accepted = 0;

  always @(posedge clk) begin
    if (rst) begin
      dim_valid <= 0;
    end else begin
      enable <= $urandom_range(99) < enable_percent;
      if (dim_valid && dim_ready) accepted <= accepted + 1;
      if (!dim_valid || dim_ready) begin
        if (sent.size() != 0 && $urandom_range(99) < valid_percent) begin
          dim_data <= sent[0][127:0];
          dim_last <= sent[0][128];
          dim_valid <= 1;
          sent.pop_front();
        end else begin
          dim_valid <= 0;
        end
      end
    end
  end

  // OUTPUT CHECK
  int rows_counted = 0;
  int errors_counted = 0;
  int popped = 0;

  bit pop_gate = 0;

  always @* dim_out_pop = dim_out_valid && pop_gate;

  always @(posedge clk) begin
    if (!rst) begin
      pop_gate <= $urandom_range(99) < pop_percent;
      rows_counted <= rows_counted + stat_rows;
      errors_counted <= errors_counted + stat_order_errors;
      if (!enable && dim_ready) fail("dim_ready high while enable is low");
      if (dim_out_pop) begin
        popped <= popped + 1;
        if (expected.size() == 0) begin
          fail("beat out of an empty FIFO");
        end else begin
          if ({dim_out_last, dim_out_beat} !== expected[0])
            fail($sformatf("beat %h last %b, expected %h", dim_out_beat, dim_out_last, expected[0]));
          expected.pop_front();
        end
      end
    end
  end

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("not drained, %0d beats outstanding", expected.size()));
    repeat (4) @(posedge clk);
  endtask

  // SEQUENCE
  int stalled_at;

  initial begin
    repeat (4) @(posedge clk);
    rst = 0;

    // Full rate, then gaps on both sides and enable toggling
    for (int number = 0; number < 40; number++) add_table($urandom_range(60), 200);
    wait_drained(20000);
    valid_percent = 70;
    pop_percent = 40;
    enable_percent = 80;
    for (int number = 0; number < 60; number++) add_table($urandom_range(90), 1000);
    wait_drained(40000);

    // Capacity: with nothing popped, the port closes after the macro words and the output entries
    valid_percent = 100;
    pop_percent = 0;
    enable_percent = 100;
    accepted = 0;
    add_table(400, 1 << 20);
    repeat (600) @(posedge clk);
    if (accepted != CAPACITY) fail($sformatf("%0d beats taken with nothing popped, expected %0d", accepted, CAPACITY));
    $display("capacity: %0d beats taken with nothing popped", accepted);
    pop_percent = 100;
    wait_drained(20000);

    if (rows_counted != expected_rows || errors_counted != expected_errors)
      fail($sformatf("statistics: %0d rows and %0d order errors, expected %0d and %0d", rows_counted, errors_counted,
                     expected_rows, expected_errors));
    $display("checked %0d beats, %0d rows, %0d order errors", popped, rows_counted, errors_counted);

    // Reset in mid-traffic, then a beat in the first cycle after it
    pop_percent = 50;
    for (int number = 0; number < 10; number++) add_table(100, 5000);
    repeat (200) @(posedge clk);
    rst = 1;
    sent.delete();
    expected.delete();
    repeat (3) @(posedge clk);
    rst = 0;
    if (busy) fail("busy after reset");
    add_table(20, 100);
    wait_drained(5000);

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
