`timescale 1ns/1ps

module gju_merge_unit_tb;

  parameter LANES = 4;

  localparam BEAT_BITS = 64 * LANES;
  localparam INPUT_BEATS = 8;
  localparam RUNS = 300;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // DUT
  logic [1:0] in_valid;
  logic [2*BEAT_BITS-1:0] in_beat;
  logic [1:0] in_parity;
  wire [1:0] in_pop;
  logic advance;
  wire emit;
  wire [BEAT_BITS-1:0] emit_beat;
  wire emit_parity;
  wire busy;

  gju_merge_unit #(
    .LANES       (LANES),
    .INPUT_BEATS (INPUT_BEATS)
  ) u_unit (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_beat     (in_beat),
    .in_parity   (in_parity),
    .in_pop      (in_pop),
    .advance     (advance),
    .emit        (emit),
    .emit_beat   (emit_beat),
    .emit_parity (emit_parity),
    .busy        (busy)
  );

  // STREAMS
  // Patterns: random keys, one key, input 0 wholly below input 1 and the reverse, four keys.
  int seed;
  logic [BEAT_BITS-1:0] beats [2][$];
  int beat_run [2][$];
  logic [63:0] run_rows [int][$];

  task automatic build_streams();
    logic [31:0] keys [2][$];
    int pattern;
    logic [31:0] key;
    logic [BEAT_BITS-1:0] beat;
    for (int run = 0; run < RUNS; run++) begin
      pattern = $urandom_range(0, 4);
      for (int side = 0; side < 2; side++) begin
        keys[side].delete();
        for (int row = 0; row < INPUT_BEATS * LANES; row++) begin
          key = $urandom();
          case (pattern)
            1: key = 32'h00C0FFEE;
            2: key = side ? (key | 32'h80000000) : (key & 32'h7FFFFFFF);
            3: key = side ? (key & 32'h7FFFFFFF) : (key | 32'h80000000);
            4: key = key & 32'd3;
            default: ;
          endcase
          keys[side].push_back(key);
        end
        keys[side].sort();
        for (int index = 0; index < INPUT_BEATS; index++) begin
          for (int row = 0; row < LANES; row++) begin
            beat[64*row +: 64] = {keys[side][index*LANES+row], 32'(run * 4096 + side * 2048 + index * LANES + row)};
            run_rows[run].push_back(beat[64*row +: 64]);
          end
          beats[side].push_back(beat);
          beat_run[side].push_back(run);
        end
      end
      run_rows[run].sort();
    end
  endtask

  // STIMULUS
  // Each input may pause at random, and longer between runs, so that the unit meets both the next run's
  // first beat at its input and an empty input when a run ends.
  int position [2];
  bit present [2];
  int pause [2];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      in_valid[side] = !rst && present[side] && position[side] < RUNS * INPUT_BEATS;
      in_beat[side*BEAT_BITS +: BEAT_BITS] = in_valid[side] ? beats[side][position[side]] : '0;
      in_parity[side] = in_valid[side] ? beat_run[side][position[side]][0] : 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      position[0] <= 0;
      position[1] <= 0;
      present[0] <= 1'b0;
      present[1] <= 1'b0;
      pause[0] <= 0;
      pause[1] <= 0;
      advance <= 1'b1;
    end else begin
      advance <= $urandom_range(0, 3) != 0;
      for (int side = 0; side < 2; side++) begin
        if (in_pop[side]) begin
          position[side] <= position[side] + 1;
          present[side] <= $urandom_range(0, 3) != 0;
          if ((position[side] + 1) % INPUT_BEATS == 0)
            pause[side] <= $urandom_range(0, 1) ? $urandom_range(1, 12) : 0;
        end else if (pause[side] > 0) begin
          pause[side] <= pause[side] - 1;
          present[side] <= 1'b0;
        end else if (!present[side]) begin
          present[side] <= $urandom_range(0, 1);
        end
      end
    end
  end

  // CHECKS
  int errors;
  int out_run;
  int out_beats;
  logic [63:0] out_rows [$];
  logic [31:0] last_key;
  int drains;
  int boundaries;
  bit done;

  task automatic fail(string text);
    errors++;
    if (errors <= 8)
      $error("%s", text);
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (in_pop[0] && !in_valid[0] || in_pop[1] && !in_valid[1])
        fail("pop of an empty input");
      if (emit && !advance)
        fail("emit without an output slot");
      drains += u_unit.drain;
      boundaries += u_unit.boundary;
      if (emit) begin
        if (emit_parity != out_run % 2)
          fail($sformatf("beat of parity %0d in run %0d", emit_parity, out_run));
        for (int row = 0; row < LANES; row++) begin
          if (out_beats + row > 0 && emit_beat[64*row+32 +: 32] < last_key)
            fail($sformatf("run %0d: key %08x after %08x", out_run, emit_beat[64*row+32 +: 32], last_key));
          last_key = emit_beat[64*row+32 +: 32];
          out_rows.push_back(emit_beat[64*row +: 64]);
        end
        out_beats++;
        if (out_beats == 2 * INPUT_BEATS) begin
          out_rows.sort();
          for (int index = 0; index < 2 * INPUT_BEATS * LANES; index++) begin
            if (out_rows[index] != run_rows[out_run][index]) begin
              fail($sformatf("run %0d: row %0d is %016x, the sort gives %016x", out_run, index, out_rows[index],
                             run_rows[out_run][index]));
              break;
            end
          end
          out_rows.delete();
          out_beats = 0;
          out_run++;
          if (out_run == RUNS)
            done = 1'b1;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    errors = 0;
    out_run = 0;
    out_beats = 0;
    drains = 0;
    boundaries = 0;
    done = 1'b0;
    build_streams();
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    fork
      wait (done);
      begin
        repeat (RUNS * INPUT_BEATS * 40) @(posedge clk);
        fail($sformatf("timeout: %0d runs of %0d out", out_run, RUNS));
      end
    join_any
    @(posedge clk);
    if (busy)
      fail("feedback register still full after the last run");
    if (drains == 0 || boundaries == 0)
      fail($sformatf("%0d drains and %0d run boundaries seen, both must occur", drains, boundaries));
    $display("FIGURE merge_unit runs %0d drains %0d boundaries %0d", out_run, drains, boundaries);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
