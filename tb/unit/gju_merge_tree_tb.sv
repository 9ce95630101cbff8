`timescale 1ns/1ps

module gju_merge_tree_tb;

  parameter LANES = 4;

  localparam BEAT_BITS = 64 * LANES;
  localparam LANE_ROWS = 1024 / LANES;
  localparam PERIOD = 1024 / LANES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // DUT
  logic [LANES-1:0] lane_valid;
  logic [64*LANES-1:0] lane_row;
  wire lane_pop;
  wire [7:0] bank_ce;
  wire [7:0] bank_we;
  wire [63:0] bank_addr;
  wire [511:0] bank_wdata;
  logic [511:0] bank_rdata;
  wire [LANES-1:0] head_valid;
  wire [64*LANES*LANES-1:0] head_beat;
  wire [LANES-1:0] head_parity;
  wire [LANES-1:0] head_pop;
  wire tree_valid;
  wire [BEAT_BITS-1:0] tree_beat;
  wire tree_parity;
  logic tree_ready;
  wire level_b_busy;
  wire tree_busy;

  gju_level_b #(.LANES(LANES)) u_level_b (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .lane_valid  (lane_valid),
    .lane_row    (lane_row),
    .lane_pop    (lane_pop),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata),
    .head_valid  (head_valid),
    .head_beat   (head_beat),
    .head_parity (head_parity),
    .head_pop    (head_pop),
    .busy        (level_b_busy)
  );

  gju_merge_tree #(.LANES(LANES)) u_tree (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .head_valid  (head_valid),
    .head_beat   (head_beat),
    .head_parity (head_parity),
    .head_pop    (head_pop),
    .tree_valid  (tree_valid),
    .tree_beat   (tree_beat),
    .tree_parity (tree_parity),
    .tree_ready  (tree_ready),
    .busy        (tree_busy)
  );

  // BANKS
  // Macro output in the cycle after the access, then one register as in the wrapper.
  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire [63:0] macro_out;

      fakeram_256x64 u_ram (
        .rd_out  (macro_out),
        .addr_in (bank_addr[8*bank +: 8]),
        .we_in   (bank_we[bank]),
        .wd_in   (bank_wdata[64*bank +: 64]),
        .clk     (clk),
        .ce_in   (bank_ce[bank])
      );

      always @(posedge clk)
        bank_rdata[64*bank +: 64] <= macro_out;
    end
  endgenerate

  // SCENARIO
  string scenario;
  string pattern;
  int runs;
  int ready_level;
  int gap_level;
  bit window;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int cycle_hash(int cycle, int salt);
    logic [31:0] value;
    value = (cycle + salt) * 32'h9E3779B1;
    value = value ^ (value >> 16);
    return int'(value & 32'hFF);
  endfunction

  logic [63:0] lane_rows [int][LANES][$];
  logic [63:0] run_rows [int][$];

  task automatic build_streams();
    logic [31:0] state;
    logic [31:0] key;
    int lane;
    logic [31:0] keys [LANES][$];
    state = 32'h12345678;
    for (int run = 0; run < runs; run++) begin
      for (int index = 0; index < LANES; index++)
        keys[index].delete();
      for (int index = 0; index < 1024; index++) begin
        state = xorshift(state);
        lane = (index / 4) % LANES;
        case (pattern)
          "random": key = state;
          "ascending": key = run * 1024 + index;
          "single": key = 32'h1234;
          "duplicates": key = state & 32'd3;
          default: key = (lane < LANES / 2) ? (state & 32'h7FFFFFFF) : (state | 32'h80000000);
        endcase
        keys[lane].push_back(key);
      end
      for (int index = 0; index < LANES; index++) begin
        keys[index].sort();
        for (int row = 0; row < LANE_ROWS; row++) begin
          lane_rows[run][index].push_back({keys[index][row], 32'(run * 1024 + index * LANE_ROWS + row)});
          run_rows[run].push_back({keys[index][row], 32'(run * 1024 + index * LANE_ROWS + row)});
        end
      end
      run_rows[run].sort();
    end
  endtask

  task automatic configure(string name);
    scenario = name;
    window = 1'b0;
    ready_level = 256;
    gap_level = 0;
    case (name)
      "random": begin pattern = "random"; runs = 6; end
      "ascending": begin pattern = "ascending"; runs = 6; end
      "duplicates": begin pattern = "duplicates"; runs = 6; end
      "skew_stall": begin pattern = "skew"; runs = 4; window = 1'b1; end
      "single_stall": begin pattern = "single"; runs = 4; ready_level = 128; end
      "random_gaps": begin pattern = "random"; runs = 4; ready_level = 180; gap_level = 64; end
      default: $fatal(1, "unknown scenario %s", name);
    endcase
    lane_rows.delete();
    run_rows.delete();
    build_streams();
  endtask

  wire full_rate = (ready_level == 256) && (gap_level == 0) && !window;

  // STIMULUS
  int cycle;
  int run_index;
  int row_index;

  always_comb begin
    lane_valid = '0;
    lane_row = '0;
    if (!rst && run_index < runs && cycle_hash(cycle, 77) >= gap_level) begin
      lane_valid = '1;
      for (int lane = 0; lane < LANES; lane++)
        lane_row[64*lane +: 64] = lane_rows[run_index][lane][row_index];
    end
    if (window)
      tree_ready = !(cycle >= PERIOD + PERIOD / 2 && cycle < 4 * PERIOD + PERIOD / 2);
    else
      tree_ready = cycle_hash(cycle, 0) < ready_level;
  end

  // CHECKS
  int errors;
  int out_run;
  int out_beats;
  logic [63:0] out_rows [$];
  logic [31:0] last_key;
  int read_cycle [logic [31:0]];
  int latency_low;
  int last_pop;
  int last_read;
  int phase_start;
  int phase_reads;
  int last_beat;
  int done_cycle;

  task automatic fail(string text);
    errors++;
    if (errors <= 8)
      $error("%s", text);
  endtask

  task automatic close_run();
    out_rows.sort();
    for (int index = 0; index < 1024; index++) begin
      if (out_rows[index] != run_rows[out_run][index]) begin
        fail($sformatf("run %0d: row %0d is %016x, the sort gives %016x", out_run, index, out_rows[index],
                       run_rows[out_run][index]));
        break;
      end
    end
    out_rows.delete();
    out_beats = 0;
    out_run++;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      run_index <= 0;
      row_index <= 0;
    end else begin
      cycle <= cycle + 1;

      // lane streams
      if (lane_pop) begin
        if (full_rate && cycle != last_pop + 1)
          fail($sformatf("cycle %0d: lane pop dropped at full rate", cycle));
        last_pop = cycle;
        if (row_index == LANE_ROWS - 1) begin
          row_index <= 0;
          run_index <= run_index + 1;
        end else begin
          row_index <= row_index + 1;
        end
      end

      // reads of level B
      if (|(bank_ce & ~bank_we)) begin
        int lane;
        int set;
        set = |(bank_ce[7:4] & ~bank_we[7:4]) ? 1 : 0;
        lane = (LANES == 4) ? int'(bank_addr[8*4*set+6 +: 2]) : ((bank_ce[4*set+2] ? 1 : 0));
        $display("TRACE %s read %0d %0d", scenario, cycle, lane);
        for (int bank = 0; bank < 8; bank++) begin
          if (bank_ce[bank] && !bank_we[bank])
            read_cycle[shadow[bank][bank_addr[8*bank +: 8]]] = cycle;
        end
        if (phase_reads == 0)
          phase_start = cycle;
        phase_reads++;
        if (phase_reads == PERIOD) begin
          if (full_rate && cycle - phase_start != PERIOD - 1)
            fail($sformatf("read phase from cycle %0d took %0d cycles", phase_start, cycle - phase_start + 1));
          phase_reads = 0;
        end
        last_read = cycle;
      end

      // tree output
      if (tree_valid && tree_ready) begin
        $display("TRACE %s beat %0d %0d %08x", scenario, cycle, tree_parity, tree_beat[63:32]);
        if (full_rate && out_run + out_beats > 0 && cycle != last_beat + 1)
          fail($sformatf("cycle %0d: output bubble at full rate", cycle));
        last_beat = cycle;
        if (tree_parity != out_run % 2)
          fail($sformatf("cycle %0d: beat of parity %0d in run %0d", cycle, tree_parity, out_run));
        for (int row = 0; row < LANES; row++) begin
          logic [63:0] value;
          int latency;
          value = tree_beat[64*row +: 64];
          if (out_beats + row > 0 && value[63:32] < last_key)
            fail($sformatf("cycle %0d: key %08x after %08x", cycle, value[63:32], last_key));
          last_key = value[63:32];
          out_rows.push_back(value);
          latency = cycle - read_cycle[value[31:0]];
          if (latency < latency_low)
            latency_low = latency;
          if (row_excess(value[31:0], (LANES == 4) ? 2 : 1) > latency_excess)
            latency_excess = row_excess(value[31:0], (LANES == 4) ? 2 : 1);
        end
        out_beats++;
        if (out_beats == PERIOD)
          close_run();
      end

      if (out_run == runs && done_cycle == 0)
        done_cycle = cycle;
    end
  end

  // SHADOW OF THE BANKS
  // Row identities by bank and word, to time every row from its read address to the tree output.
  logic [31:0] shadow [8][256];
  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_ce[bank] && bank_we[bank])
        shadow[bank][bank_addr[8*bank +: 8]] <= bank_wdata[64*bank +: 32];
    end
  end

  // LATENCY
  // Each row's latency from its read address to tree_beat, less the cycles it waited: behind its lane's
  // earlier beats, at its head while shown and not taken or while its run was not released, in a feedback
  // register beyond one cycle, and in a queue. A cycle in which a released beat had arrived at the front of
  // its lane but was not shown is not a wait, so a missing bypass counts as latency.
  int taken [logic [31:0]][2];
  int emitted [logic [31:0]][2];
  int unseen [logic [31:0]];
  int latency_excess;
  int set_reads [2];
  bit released [2];
  int front_run [LANES];
  int front_beat [LANES];

  always @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < 2; set++) begin
        set_reads[set] = 0;
        released[set] = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        front_run[lane] = 0;
        front_beat[lane] = 0;
      end
    end else begin
      if (|(bank_ce & ~bank_we)) begin
        int set;
        set = |(bank_ce[7:4] & ~bank_we[7:4]) ? 1 : 0;
        set_reads[set]++;
        if (set_reads[set] == 5 * LANES)
          released[set] = 1'b1;
        if (set_reads[set] == PERIOD) begin
          set_reads[set] = 0;
          released[1 - set] = 1'b0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        logic [31:0] front;
        front = 32'(front_run[lane] * 1024 + lane * LANE_ROWS + front_beat[lane] * LANES);
        if (read_cycle.exists(front) && cycle >= read_cycle[front] + 2 && released[front_run[lane] % 2]
            && !head_valid[lane])
          unseen[front]++;
        if (head_pop[lane]) begin
          front_beat[lane]++;
          if (front_beat[lane] == LANE_ROWS / LANES) begin
            front_beat[lane] = 0;
            front_run[lane]++;
          end
        end
      end
    end
  end

  task automatic note_taken(int level, logic [BEAT_BITS-1:0] beat);
    for (int row = 0; row < LANES; row++)
      taken[beat[64*row +: 32]][level] = cycle;
  endtask

  task automatic note_emitted(int level, logic [BEAT_BITS-1:0] beat);
    for (int row = 0; row < LANES; row++)
      emitted[beat[64*row +: 32]][level] = cycle;
  endtask

  function automatic int row_excess(logic [31:0] id, int levels);
    int waits;
    waits = taken[id][0] - (read_cycle[id] + 2) - unseen[id & ~32'(LANES - 1)];
    for (int level = 0; level < levels; level++) begin
      if (emitted[id][level] - taken[id][level] > 1)
        waits += emitted[id][level] - taken[id][level] - 1;
      if (level + 1 < levels)
        waits += taken[id][level + 1] - (emitted[id][level] + 1);
    end
    return emitted[id][levels - 1] + 1 - read_cycle[id] - waits;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (head_pop[lane])
          note_taken(0, head_beat[lane*BEAT_BITS +: BEAT_BITS]);
      end
    end
  end

  generate
    if (LANES == 4) begin : g_watch
      always @(posedge clk) begin
        if (!rst) begin
          if (u_tree.g_leaves.g_leaf[0].emit)
            note_emitted(0, u_tree.g_leaves.g_leaf[0].emit_beat);
          if (u_tree.g_leaves.g_leaf[1].emit)
            note_emitted(0, u_tree.g_leaves.g_leaf[1].emit_beat);
          if (u_tree.g_leaves.u_root.in_pop[0])
            note_taken(1, u_tree.g_leaves.u_root.in_beat[BEAT_BITS-1:0]);
          if (u_tree.g_leaves.u_root.in_pop[1])
            note_taken(1, u_tree.g_leaves.u_root.in_beat[2*BEAT_BITS-1:BEAT_BITS]);
          if (u_tree.g_leaves.u_root.emit)
            note_emitted(1, u_tree.g_leaves.u_root.emit_beat);
        end
      end
    end else begin : g_watch
      always @(posedge clk) begin
        if (!rst && u_tree.g_single.u_root.emit)
          note_emitted(0, u_tree.g_single.u_root.emit_beat);
      end
    end
  endgenerate

  // SEQUENCE
  // Every scenario starts from a reset, so one run of the bench covers them all unless +scenario names one.
  string names [$];
  string chosen;

  task automatic run_scenario(string name);
    int waited;
    configure(name);
    rst = 1'b1;
    out_run = 0;
    out_beats = 0;
    out_rows.delete();
    last_pop = -1;
    last_beat = 0;
    phase_reads = 0;
    latency_low = 1 << 30;
    latency_excess = 0;
    done_cycle = 0;
    read_cycle.delete();
    taken.delete();
    emitted.delete();
    unseen.delete();
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    waited = 0;
    while (done_cycle == 0 && waited < runs * PERIOD * 12) begin
      @(posedge clk);
      waited++;
    end
    if (done_cycle == 0)
      fail($sformatf("%s: timeout, %0d runs of %0d out", name, out_run, runs));
    repeat (20) @(posedge clk);
    if (level_b_busy || tree_busy)
      fail($sformatf("%s: rows left behind after the last run", name));
    if (latency_excess > 6)
      fail($sformatf("%s: a row took %0d cycles beyond its waits", name, latency_excess));
    $display("FIGURE %s cycles %0d, last read %0d, latency min %0d, beyond waits max %0d", name, done_cycle,
             last_read, latency_low, latency_excess);
  endtask

  initial begin
    errors = 0;
    if ($value$plusargs("scenario=%s", chosen))
      names.push_back(chosen);
    else
      names = '{"random", "ascending", "duplicates", "skew_stall", "single_stall", "random_gaps"};
    foreach (names[index])
      run_scenario(names[index]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
