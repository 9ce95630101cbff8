`timescale 1ns/1ps

module gju_tb;

  // REGISTER MAP
  localparam bit [11:0] ID_ADDRESS             = 12'h000;
  localparam bit [11:0] CONTROL_ADDRESS        = 12'h004;
  localparam bit [11:0] STATUS_ADDRESS         = 12'h008;
  localparam bit [11:0] RUNS_ADDRESS           = 12'h010;
  localparam bit [11:0] PROBE_ROWS_ADDRESS     = 12'h014;
  localparam bit [11:0] DIM_ROWS_ADDRESS       = 12'h018;
  localparam bit [11:0] RECORDS_ADDRESS        = 12'h01C;
  localparam bit [11:0] RESERVED_ROWS_ADDRESS  = 12'h020;
  localparam bit [11:0] FRAMING_ERRORS_ADDRESS = 12'h024;
  localparam bit [11:0] ORDER_ERRORS_ADDRESS   = 12'h028;
  localparam bit [11:0] BIST_CONTROL_ADDRESS   = 12'h040;
  localparam bit [11:0] BIST_FAIL_ADDRESS      = 12'h044;
  localparam bit [11:0] BIST_CYCLES_ADDRESS    = 12'h048;

  localparam bit [31:0] STATUS_BUSY         = 32'h01;
  localparam bit [31:0] STATUS_BIST_RUNNING = 32'h02;
  localparam bit [31:0] STATUS_BIST_DONE    = 32'h04;
  localparam bit [31:0] STATUS_BIST_REFUSED = 32'h08;
  localparam bit [31:0] STATUS_BIST_FAIL    = 32'h10;

  localparam bit [31:0] RESERVED_KEY = 32'hFFFF_FFFF;
  localparam int RUN_BEATS = 256;
  localparam int RUN_ROWS = 1024;
  localparam int MAX_TABLE_ROWS = 4096;
  localparam int BIST_CYCLE_LIMIT = 20000;
  localparam int MARCH_OPERATIONS = 2560;        // ten March C- operations on 256 addresses
  localparam int APB_TIMEOUT = 64;               // pclk cycles in the access phase
  localparam int CASE_WORDS = 8192;
  localparam CASE_FILE = "tests/cases/gju_model_case.hex";

  localparam bit [7:0] TAG_PROBE   = 8'h01;
  localparam bit [7:0] TAG_DIM     = 8'h02;
  localparam bit [7:0] TAG_RESULT  = 8'h03;
  localparam bit [7:0] TAG_COUNTER = 8'h04;
  localparam bit [7:0] TAG_END     = 8'hFF;

  // CLOCKS
  real clk_period_ns = 1.0;
  real pclk_period_ns = 10.0;
  real pclk_phase_ns = 0.37;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    #(pclk_phase_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  logic [255:0]  probe_data = '0;
  logic          probe_valid = 1'b0;
  logic          probe_last = 1'b0;
  wire           probe_ready;
  logic [127:0]  dim_data = '0;
  logic          dim_valid = 1'b0;
  logic          dim_last = 1'b0;
  wire           dim_ready;
  wire  [255:0]  res_data;
  wire           res_valid;
  wire           res_last;
  logic          res_ready = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  gju dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .probe_data  (probe_data),
    .probe_valid (probe_valid),
    .probe_last  (probe_last),
    .probe_ready (probe_ready),
    .dim_data    (dim_data),
    .dim_valid   (dim_valid),
    .dim_last    (dim_last),
    .dim_ready   (dim_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (res_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // RANDOM NUMBERS
  // One xorshift state per process, so that stimulus does not depend on the order in which processes wake.
  localparam int STIMULUS_STREAM = 0;
  localparam int PROBE_STREAM = 1;
  localparam int DIM_STREAM = 2;
  localparam int RESULT_STREAM = 3;
  bit [63:0] random_state [0:3];

  function automatic bit [31:0] random_word(input int stream);
    bit [63:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state[63:32];
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return (limit <= 1) ? 0 : int'(random_word(stream) % limit);
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return random_below(stream, 100) < percent;
  endfunction

  // Values near both ends, for carries and extremes, under a per-run mask that leaves some bits low in every field
  bit [31:0] value_mask = 32'hFFFF_FFFF;

  function automatic bit [31:0] random_value(input int stream);
    int pick;
    pick = random_below(stream, 10);
    if (pick < 3)
      return (32'hFFFF_FFFF - random_below(stream, 16)) & value_mask;
    if (pick < 5)
      return random_below(stream, 16);
    return random_word(stream) & value_mask;
  endfunction

  task automatic choose_value_mask(input int stream);
    case (random_below(stream, 4))
      0: value_mask = 32'hFFFF_FFFF;
      1: value_mask = random_word(stream) | random_word(stream);
      2: value_mask = random_word(stream);
      default: value_mask = (32'h1 << random_below(stream, 32)) - 1;
    endcase
  endtask

  // ERRORS AND VERDICT
  longint cycle = 0;
  int error_count = 0;
  int error_limit = 10;
  bit finished = 1'b0;

  // Nothing is printed after the verdict, because the time step of $finish still runs to its end
  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count++;
    if (!finished)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // STIMULUS QUEUES
  bit [256:0] probe_queue [$];                   // {probe_last, probe_data}
  bit [128:0] dim_queue [$];                     // {dim_last, dim_data}
  int runs_queued = 0;
  int tables_queued = 0;

  int probe_gap_percent = 0;
  int dim_gap_percent = 0;
  int res_ready_percent = 100;
  bit res_hold = 1'b0;
  bit streams_abort = 1'b0;

  // TIMING
  // Inputs change a quarter period after the rising edge and outputs are sampled at the falling edge, where both are
  // settled. The bench then never depends on the order of events at an edge, which the design's gated clocks and a
  // netlist would change.
  task automatic after_clk_edge();
    @(posedge clk);
    #(clk_period_ns / 4.0);
  endtask

  task automatic after_pclk_edge();
    @(posedge pclk);
    #(pclk_period_ns / 4.0);
  endtask

  // PROBE DRIVER
  bit probe_holding = 1'b0;
  bit [256:0] probe_current = '0;

  initial begin : probe_driver
    bit taken;
    forever begin
      @(negedge clk);
      taken = probe_valid && probe_ready;
      after_clk_edge();
      if (taken || streams_abort)
        probe_holding = 1'b0;
      if (!probe_holding && probe_queue.size() > 0 && !chance(PROBE_STREAM, probe_gap_percent)) begin
        probe_current = probe_queue.pop_front();
        probe_holding = 1'b1;
      end
      probe_valid = probe_holding;
      if (probe_holding) begin
        probe_last = probe_current[256];
        probe_data = probe_current[255:0];
      end else begin
        probe_last = random_word(PROBE_STREAM) & 1;
        probe_data = {8{random_word(PROBE_STREAM)}};
      end
    end
  end

  // DIMENSION DRIVER
  bit dim_holding = 1'b0;
  bit [128:0] dim_current = '0;

  initial begin : dim_driver
    bit taken;
    forever begin
      @(negedge clk);
      taken = dim_valid && dim_ready;
      after_clk_edge();
      if (taken || streams_abort)
        dim_holding = 1'b0;
      if (!dim_holding && dim_queue.size() > 0 && !chance(DIM_STREAM, dim_gap_percent)) begin
        dim_current = dim_queue.pop_front();
        dim_holding = 1'b1;
      end
      dim_valid = dim_holding;
      if (dim_holding) begin
        dim_last = dim_current[128];
        dim_data = dim_current[127:0];
      end else begin
        dim_last = random_word(DIM_STREAM) & 1;
        dim_data = {4{random_word(DIM_STREAM)}};
      end
    end
  end

  // RESULT READY
  initial begin : result_driver
    forever begin
      after_clk_edge();
      res_ready = !res_hold && chance(RESULT_STREAM, res_ready_percent);
    end
  end

  // SCOREBOARD STATE
  bit [63:0] run_rows [$];                       // closed runs, padding left out
  int run_sizes [$];
  bit [63:0] current_run [$];
  int current_beats = 0;
  bit discarding = 1'b0;

  bit [63:0] table_rows [$];                     // closed tables, fillers and ignored rows left out
  int table_sizes [$];
  bit [63:0] current_table [$];
  bit table_has_key = 1'b0;
  bit [31:0] table_last_key = '0;

  bit [256:0] expected_beats [$];
  bit [256:0] received_beats [$];
  bit [256:0] file_beats [$];
  bit file_check = 1'b0;
  bit [15:0] next_run_number = '0;
  int expected_run_index = 0;
  int expected_beat_index = 0;

  int runs_closed = 0;
  int tables_closed = 0;
  int trailers_received = 0;
  int records_received = 0;
  int total_trailers = 0;
  int total_records = 0;
  longint trailer_cycles [$];
  longint run_start_cycles [$];
  longint last_run_start = -1;

  bit [31:0] count_probe_rows = '0;
  bit [31:0] count_dim_rows = '0;
  bit [31:0] count_reserved_rows = '0;
  bit [31:0] count_framing_errors = '0;
  bit [31:0] count_order_errors = '0;

  // Reset and handshake observation
  bit sync_first = 1'b0;
  bit sync_second = 1'b0;
  bit armed = 1'b0;
  longint reset_end_cycle = -1;
  longint first_probe_cycle = -1;
  longint first_dim_cycle = -1;
  longint first_ready_cycle = -1;
  bit result_stalled = 1'b0;
  bit [256:0] stalled_beat = '0;

  // SORT AND JOIN
  bit [63:0] sort_rows [0:RUN_ROWS-1];
  bit [63:0] sort_spare [0:RUN_ROWS-1];

  task automatic sort_by_key(input int count);
    int width;
    int left;
    int middle;
    int right;
    int first;
    int second;
    for (width = 1; width < count; width = width * 2) begin
      for (left = 0; left < count; left = left + 2 * width) begin
        middle = (left + width < count) ? left + width : count;
        right = (left + 2 * width < count) ? left + 2 * width : count;
        first = left;
        second = middle;
        for (int index = left; index < right; index++) begin
          if (first < middle && (second >= right || sort_rows[first][63:32] <= sort_rows[second][63:32])) begin
            sort_spare[index] = sort_rows[first];
            first++;
          end else begin
            sort_spare[index] = sort_rows[second];
            second++;
          end
        end
      end
      for (int index = 0; index < count; index++)
        sort_rows[index] = sort_spare[index];
    end
  endtask

  function automatic bit [256:0] record_beat(input bit [31:0] key, input bit [31:0] payload, input bit [31:0] count,
                                             input bit [63:0] sum, input bit [31:0] minimum,
                                             input bit [31:0] maximum, input bit [15:0] run);
    bit [256:0] beat;
    beat = '0;
    beat[31:0] = key;
    beat[63:32] = payload;
    beat[95:64] = count;
    beat[159:96] = sum;
    beat[191:160] = minimum;
    beat[223:192] = maximum;
    beat[239:224] = run;
    return beat;
  endfunction

  function automatic bit [256:0] trailer_beat(input bit [31:0] records, input bit [15:0] run);
    bit [256:0] beat;
    beat = '0;
    beat[31:0] = records;
    beat[239:224] = run;
    beat[255] = 1'b1;
    beat[256] = 1'b1;
    return beat;
  endfunction

  // Expected records of every run whose rows and table have both closed
  task automatic build_expected();
    int run_count;
    int table_count;
    int probe_index;
    int records;
    bit [63:0] table_row;
    bit [31:0] key;
    bit [31:0] count;
    bit [63:0] sum;
    bit [31:0] minimum;
    bit [31:0] maximum;
    while (run_sizes.size() > 0 && table_sizes.size() > 0) begin
      run_count = run_sizes.pop_front();
      table_count = table_sizes.pop_front();
      for (int index = 0; index < run_count; index++)
        sort_rows[index] = run_rows.pop_front();
      sort_by_key(run_count);
      probe_index = 0;
      records = 0;
      for (int index = 0; index < table_count; index++) begin
        table_row = table_rows.pop_front();
        key = table_row[63:32];
        while (probe_index < run_count && sort_rows[probe_index][63:32] < key)
          probe_index++;
        if (probe_index < run_count && sort_rows[probe_index][63:32] == key) begin
          count = 0;
          sum = 0;
          minimum = 32'hFFFF_FFFF;
          maximum = 0;
          while (probe_index < run_count && sort_rows[probe_index][63:32] == key) begin
            count++;
            sum = sum + sort_rows[probe_index][31:0];
            if (sort_rows[probe_index][31:0] < minimum)
              minimum = sort_rows[probe_index][31:0];
            if (sort_rows[probe_index][31:0] > maximum)
              maximum = sort_rows[probe_index][31:0];
            probe_index++;
          end
          expected_beats.push_back(record_beat(key, table_row[31:0], count, sum, minimum, maximum, next_run_number));
          records++;
        end
      end
      expected_beats.push_back(trailer_beat(records, next_run_number));
      next_run_number++;
    end
  endtask

  function automatic string describe(input bit [256:0] beat);
    if (beat[255])
      return $sformatf("trailer run %0d records %0d last %b rest %h", beat[239:224], beat[31:0], beat[256],
                       {beat[254:240], beat[223:32]});
    return $sformatf("record run %0d key %h payload %h count %0d sum %h min %h max %h last %b rest %h",
                     beat[239:224], beat[31:0], beat[63:32], beat[95:64], beat[159:96], beat[191:160],
                     beat[223:192], beat[256], beat[254:240]);
  endfunction

  task automatic match_results();
    bit [256:0] got;
    bit [256:0] want;
    bit [256:0] from_file;
    while (received_beats.size() > 0 && expected_beats.size() > 0) begin
      got = received_beats.pop_front();
      want = expected_beats.pop_front();
      if (got !== want)
        report_error($sformatf("run %0d beat %0d: got %s, expected %s", expected_run_index, expected_beat_index,
                               describe(got), describe(want)));
      if (file_check) begin
        if (file_beats.size() == 0) begin
          report_error($sformatf("result beat beyond the model's results: %s", describe(got)));
        end else begin
          from_file = file_beats.pop_front();
          if (from_file !== want)
            report_error($sformatf("scoreboard and model disagree: bench %s, model %s", describe(want),
                                   describe(from_file)));
        end
      end
      if (want[256]) begin
        expected_run_index++;
        expected_beat_index = 0;
      end else begin
        expected_beat_index++;
      end
    end
  endtask

  // STREAM OBSERVERS
  task automatic take_probe_beat(input bit [255:0] data, input bit last);
    bit [63:0] row;
    if (first_probe_cycle < 0)
      first_probe_cycle = cycle;
    if (discarding) begin
      if (last)
        discarding = 1'b0;
      return;
    end
    if (current_beats == 0) begin
      if (last_run_start >= 0 && cycle - last_run_start < RUN_BEATS)
        report_error($sformatf("run %0d started %0d cycles after the previous one, under the %0d beat times of a run",
                               runs_closed, cycle - last_run_start, RUN_BEATS));
      last_run_start = cycle;
      run_start_cycles.push_back(cycle);
    end
    for (int index = 0; index < 4; index++) begin
      row = data[64 * index +: 64];
      count_probe_rows++;
      if (row[63:32] == RESERVED_KEY)
        count_reserved_rows++;
      else
        current_run.push_back(row);
    end
    current_beats++;
    if (last || current_beats == RUN_BEATS) begin
      if (!last) begin
        count_framing_errors++;
        discarding = 1'b1;
      end
      run_sizes.push_back(current_run.size());
      while (current_run.size() > 0)
        run_rows.push_back(current_run.pop_front());
      current_beats = 0;
      runs_closed++;
    end
  endtask

  task automatic take_dim_beat(input bit [127:0] data, input bit last);
    bit [63:0] row;
    if (first_dim_cycle < 0)
      first_dim_cycle = cycle;
    for (int index = 0; index < 2; index++) begin
      row = data[64 * index +: 64];
      if (row[63:32] != RESERVED_KEY) begin
        count_dim_rows++;
        if (table_has_key && row[63:32] <= table_last_key) begin
          count_order_errors++;
        end else begin
          current_table.push_back(row);
          table_last_key = row[63:32];
          table_has_key = 1'b1;
        end
      end
    end
    if (last) begin
      if (current_table.size() > MAX_TABLE_ROWS)
        report_error("bench table store overflow");
      table_sizes.push_back(current_table.size());
      while (current_table.size() > 0)
        table_rows.push_back(current_table.pop_front());
      table_has_key = 1'b0;
      tables_closed++;
    end
  endtask

  task automatic take_result(input bit [256:0] beat);
    received_beats.push_back(beat);
    if (beat[256]) begin
      trailers_received++;
      total_trailers++;
      trailer_cycles.push_back(cycle);
    end else begin
      records_received++;
      total_records++;
    end
  endtask

  task automatic flush_scoreboard();
    run_rows.delete();
    run_sizes.delete();
    current_run.delete();
    current_beats = 0;
    discarding = 1'b0;
    table_rows.delete();
    table_sizes.delete();
    current_table.delete();
    table_has_key = 1'b0;
    expected_beats.delete();
    received_beats.delete();
    next_run_number = '0;
    runs_closed = 0;
    tables_closed = 0;
    trailers_received = 0;
    records_received = 0;
    trailer_cycles.delete();
    run_start_cycles.delete();
    last_run_start = -1;
    count_probe_rows = '0;
    count_dim_rows = '0;
    count_reserved_rows = '0;
    count_framing_errors = '0;
    count_order_errors = '0;
    result_stalled = 1'b0;
    first_probe_cycle = -1;
    first_dim_cycle = -1;
  endtask

`ifdef GJU_DESIGN_PROBES
  // LATENCY
  // Built only with GJU_DESIGN_PROBES, because the tracker reads registers inside the design that neither a netlist
  // nor the flattened mutant build keeps. The sign-off build of the bench stays at the ports.
  //
  // Each record is timed from the level-B read address of the row that ends its key's segment to its transfer at the
  // port. Earlier rows of the key wait for that row, and unmatched rows send no record. The cycles in which the row
  // waits are subtracted and the remainder must stay within the bound, so a row that waits nowhere (uncontended) is
  // held to the bound itself. A row waits:
  //   behind an earlier beat of its lane, at its head while shown and not taken, or before its run is released
  //   in the merge unit's feedback register beyond one cycle
  //   in the tree output register while the join is not ready
  //   in the join beat register while the back end holds, the table rows are unresolved or the next beat is missing
  //   in the join output and segment registers while the back end holds
  //   in the result queue behind another entry, and at the port while res_ready is low
  // A released beat at the front of its lane that is not shown yet counts as latency, so a lost bypass or an added
  // register shows in the remainder.
  localparam int LATENCY_LIMIT = 10;
  localparam int TRACKED_LANES = 2;              // one merge unit between the lane heads and tree_beat

  typedef struct {
    bit timed;
    bit [63:0] row;
    longint read_cycle;
    longint taken_cycle;
    int waits;
  } timed_row_t;

  typedef struct {
    bit [255:0] rows;
    longint read_cycle;
    longint arrival_cycle;
    bit parity;
    int unseen;
  } fetched_beat_t;

  typedef struct {
    bit present;
    longint emitted_cycle;
    timed_row_t rows [4];
  } tracked_beat_t;

  typedef struct {
    bit trailer;
    bit [31:0] key;
    timed_row_t row;
  } result_entry_t;

  typedef struct {
    longint cycle;
    bit [3:0] lane;
  } level_b_read_t;

  level_b_read_t level_b_reads [$];
  fetched_beat_t lane_beats [4][$];
  timed_row_t merge_rows [$];
  tracked_beat_t tree_slot;
  tracked_beat_t join_slot;
  tracked_beat_t join_output_slot;
  tracked_beat_t segment_slot;
  result_entry_t result_entries [$];
  int set_reads [2];
  bit set_released [2];

  int latency_records = 0;
  int uncontended_records = 0;
  int latency_worst = 0;
  int uncontended_worst = 0;
  bit track_lost = 1'b0;
  timed_row_t untimed;

  task automatic lose_track(input string message);
    if (!track_lost)
      report_error($sformatf("latency tracker: %s", message));
    track_lost = 1'b1;
  endtask

  task automatic flush_latency();
    level_b_reads.delete();
    for (int lane = 0; lane < 4; lane++)
      lane_beats[lane].delete();
    merge_rows.delete();
    tree_slot.present = 1'b0;
    join_slot.present = 1'b0;
    join_output_slot.present = 1'b0;
    segment_slot.present = 1'b0;
    result_entries.delete();
    for (int set = 0; set < 2; set++) begin
      set_reads[set] = 0;
      set_released[set] = 1'b0;
    end
  endtask

  task automatic add_beat_waits(inout tracked_beat_t beat, input int cycles);
    for (int row = 0; row < TRACKED_LANES; row++)
      beat.rows[row].waits += cycles;
  endtask

  task automatic time_record(input result_entry_t entry);
    longint latency;
    longint remainder;
    if (track_lost)
      return;
    latency = cycle - entry.row.read_cycle;
    remainder = latency - entry.row.waits;
    latency_records++;
    if (remainder > latency_worst)
      latency_worst = remainder;
    if (entry.row.waits == 0) begin
      uncontended_records++;
      if (latency > uncontended_worst)
        uncontended_worst = latency;
    end
    if (remainder > LATENCY_LIMIT)
      report_error($sformatf("record of key %h read at cycle %0d: latency %0d less %0d waits is %0d, bound %0d",
                             entry.key, entry.row.read_cycle, latency, entry.row.waits, remainder, LATENCY_LIMIT));
  endtask

  task automatic track_latency(input bit in_reset);
    bit [255:0] beat;
    bit [255:0] mask;
    bit [63:0] row;
    bit read_set;
    int beat_bits;
    int found;
    int lane;
    tracked_beat_t emitted;
    fetched_beat_t front;

    if (in_reset || !armed || lanes != TRACKED_LANES) begin
      flush_latency();
      return;
    end
    beat_bits = 64 * TRACKED_LANES;
    mask = ~(256'(-1) << beat_bits);

    if (dut.tree_valid !== tree_slot.present || dut.u_join.beat_valid !== join_slot.present
        || dut.join_valid !== join_output_slot.present || dut.u_reducer.segment_valid !== segment_slot.present)
      lose_track($sformatf("beats out of step: tree %b join %b join output %b segment %b", dut.tree_valid,
                           dut.u_join.beat_valid, dut.join_valid, dut.u_reducer.segment_valid));

    // Result port
    for (int index = 0; index < result_entries.size(); index++) begin
      if (index > 0 || (res_valid && !res_ready))
        result_entries[index].row.waits++;
    end
    if (res_valid && res_ready) begin
      if (result_entries.size() == 0) begin
        lose_track("a result beat left that never entered the queue");
      end else begin
        if (res_data[255] !== result_entries[0].trailer
            || (!result_entries[0].trailer && res_data[31:0] !== result_entries[0].key))
          lose_track($sformatf("port carries %s, tracked key %h trailer %b", describe({res_last, res_data}),
                               result_entries[0].key, result_entries[0].trailer));
        else if (!result_entries[0].trailer)
          time_record(result_entries[0]);
        void'(result_entries.pop_front());
      end
    end

    // Join output and segment registers
    if (dut.back_end_hold) begin
      add_beat_waits(join_output_slot, 1);
      add_beat_waits(segment_slot, 1);
    end else begin
      for (int record = 0; record < TRACKED_LANES; record++) begin
        if (dut.record_valid[record]) begin
          if (!segment_slot.present || !segment_slot.rows[record].timed)
            lose_track($sformatf("record of key %h from a row that was never read", dut.record_key[32*record +: 32]));
          result_entries.push_back('{trailer: 1'b0, key: dut.record_key[32*record +: 32],
                                     row: segment_slot.rows[record]});
        end
      end
      if (dut.trailer_valid)
        result_entries.push_back('{trailer: 1'b1, key: '0, row: untimed});
      segment_slot = join_output_slot;
      join_output_slot.present = 1'b0;
    end

    // Join beat register
    if (join_slot.present) begin
      if (dut.u_join.retire_beat) begin
        join_output_slot = join_slot;
        join_slot.present = 1'b0;
      end else if (dut.back_end_hold || dut.u_join.discard || !dut.u_join.all_resolved
                   || (!dut.tree_valid && !dut.u_join.last_beat)) begin
        add_beat_waits(join_slot, 1);
      end
    end

    // Tree output register
    if (dut.tree_valid && dut.tree_ready) begin
      add_beat_waits(tree_slot, int'(cycle - tree_slot.emitted_cycle - 1));
      join_slot = tree_slot;
      tree_slot.present = 1'b0;
    end

    // Level-B reads and set release
    if (dut.u_level_b.address_valid) begin
      read_set = dut.u_level_b.address_set;
      for (int index = 0; index < TRACKED_LANES; index++)
        if (dut.u_level_b.address_lane[index])
          level_b_reads.push_back('{cycle: cycle, lane: 4'(index)});
      set_reads[read_set]++;
      if (set_reads[read_set] == 5 * TRACKED_LANES)
        set_released[read_set] = 1'b1;
      if (set_reads[read_set] == RUN_ROWS / TRACKED_LANES) begin
        set_reads[read_set] = 0;
        set_released[!read_set] = 1'b0;
      end
    end
    if (dut.u_level_b.released !== {set_released[1], set_released[0]})
      lose_track($sformatf("level-B release %b, expected %b after %0d and %0d reads", dut.u_level_b.released,
                           {set_released[1], set_released[0]}, set_reads[1], set_reads[0]));

    // Level-B read data
    if (dut.u_level_b.data_valid) begin
      lane = -1;
      for (int index = 0; index < TRACKED_LANES; index++)
        if (dut.u_level_b.data_lane[index])
          lane = index;
      if (level_b_reads.size() == 0 || lane < 0 || level_b_reads[0].lane != lane) begin
        lose_track("level-B read data without its read address");
      end else begin
        beat = 256'(dut.u_level_b.arrival_rows >> (lane * beat_bits)) & mask;
        lane_beats[lane].push_back('{rows: beat, read_cycle: level_b_reads[0].cycle, arrival_cycle: cycle,
                                     parity: dut.u_level_b.data_set, unseen: 0});
        void'(level_b_reads.pop_front());
      end
    end

    // Lane heads
    for (lane = 0; lane < TRACKED_LANES; lane++) begin
      if (lane_beats[lane].size() > 0) begin
        front = lane_beats[lane][0];
        if (set_released[front.parity] && !dut.head_valid[lane])
          lane_beats[lane][0].unseen++;
      end
      if (dut.head_pop[lane]) begin
        beat = 256'(dut.head_beat >> (lane * beat_bits)) & mask;
        if (lane_beats[lane].size() == 0 || beat !== lane_beats[lane][0].rows) begin
          lose_track($sformatf("lane %0d head %h is not the beat read next", lane, beat));
        end else begin
          front = lane_beats[lane].pop_front();
          for (int position = 0; position < TRACKED_LANES; position++) begin
            row = front.rows[64 * position +: 64];
            if (row[63:32] != RESERVED_KEY)
              merge_rows.push_back('{timed: 1'b1, row: row, read_cycle: front.read_cycle, taken_cycle: cycle,
                                     waits: int'(cycle - front.arrival_cycle) - front.unseen});
          end
        end
      end
    end

    // Merge unit output
    if (dut.u_merge_tree.root_emit) begin
      beat = 256'(dut.u_merge_tree.root_beat) & mask;
      emitted.present = 1'b1;
      emitted.emitted_cycle = cycle;
      for (int position = 0; position < TRACKED_LANES; position++) begin
        row = beat[64 * position +: 64];
        emitted.rows[position] = '{timed: 1'b0, row: row, read_cycle: 0, taken_cycle: 0, waits: 0};
        if (row[63:32] != RESERVED_KEY) begin
          found = -1;
          for (int index = 0; index < merge_rows.size() && found < 0; index++)
            if (merge_rows[index].row == row)
              found = index;
          if (found < 0) begin
            lose_track($sformatf("row %h left the merge unit without being taken", row));
          end else begin
            emitted.rows[position] = merge_rows[found];
            if (cycle - merge_rows[found].taken_cycle > 1)
              emitted.rows[position].waits += int'(cycle - merge_rows[found].taken_cycle - 1);
            merge_rows.delete(found);
          end
        end
      end
      tree_slot = emitted;
    end
  endtask

  task automatic report_latency(input bit figure);
    if (lanes != TRACKED_LANES) begin
      report_error($sformatf("latency tracker follows one merge unit, the design has %0d lanes", lanes));
      return;
    end
    if (uncontended_records == 0)
      $display("latency: %0d records timed, none without a wait, longest less waits %0d cycles", latency_records,
               latency_worst);
    else
      $display("latency: %0d records timed, %0d without a wait (longest %0d cycles), longest less waits %0d cycles",
               latency_records, uncontended_records, uncontended_worst, latency_worst);
    if (figure) begin
      if (latency_records == 0)
        report_error("latency: no record was timed");
      else
        $display("FIGURE latency_max_cycles %0d", latency_worst);
    end
  endtask
`endif

  // MONITOR
  // Each falling edge samples what the design sees at the next rising edge, cycle being that edge's number. The
  // bench keeps its own copy of the core reset synchronizer, so that it knows in which cycles the reset is in effect
  // without looking inside the design.
  always @(negedge clk) begin : monitor
    bit in_reset;
    cycle++;
    in_reset = test_mode ? !rst_n : !sync_second;

    if (armed && ($isunknown(probe_ready) || $isunknown(dim_ready) || $isunknown(res_valid)))
      report_error("probe_ready, dim_ready or res_valid is unknown");

    if (armed && in_reset && (probe_ready || dim_ready || res_valid))
      report_error($sformatf("handshake high in core reset: probe_ready %b dim_ready %b res_valid %b", probe_ready,
                             dim_ready, res_valid));

    if (armed && (probe_ready || dim_ready) && first_ready_cycle < 0)
      first_ready_cycle = cycle;

    if (in_reset) begin
      flush_scoreboard();
    end else if (armed) begin
      if (result_stalled && (!res_valid || {res_last, res_data} !== stalled_beat))
        report_error($sformatf("result beat changed before it was taken: was %s, now valid %b %s",
                               describe(stalled_beat), res_valid, describe({res_last, res_data})));
      if (res_valid && ($isunknown(res_last) || $isunknown(res_data)))
        report_error($sformatf("result beat has unknown bits: %b %h", res_last, res_data));
      if (res_valid && res_last !== res_data[255])
        report_error("res_last differs from the trailer bit");
      result_stalled = res_valid && !res_ready;
      stalled_beat = {res_last, res_data};

      if (probe_valid && probe_ready)
        take_probe_beat(probe_data, probe_last);
      if (dim_valid && dim_ready)
        take_dim_beat(dim_data, dim_last);
      if (res_valid && res_ready)
        take_result({res_last, res_data});
      build_expected();
      match_results();
    end

`ifdef GJU_DESIGN_PROBES
    track_latency(in_reset);
`endif

    if (sync_first && !sync_second)
      reset_end_cycle = cycle;
    sync_second = sync_first;
    sync_first = rst_n;
  end

  // WATCHDOG
  longint watchdog_cycles = 400000;

  always @(negedge clk) begin
    if (error_count >= error_limit)
      finish_bench();
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // APB MASTER
  bit apb_abandon = 1'b0;
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  bit [11:0] apb_request_address = '0;
  bit [31:0] apb_request_data = '0;
  logic [31:0] apb_response_data = '0;
  logic apb_response_error = 1'b0;
  bit apb_response_completed = 1'b0;
  longint apb_setup_cycle = 0;

  // The only process that drives the APB ports. A request posted before a rising pclk edge has its setup phase in
  // the cycle that follows that edge.
  initial begin : apb_master
    int waited;
    forever begin
      @(posedge pclk);
      if (apb_request) begin
        waited = 0;
        apb_response_completed = 1'b0;
        apb_response_data = '0;
        apb_response_error = 1'b0;
        #(pclk_period_ns / 4.0);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_data;
        apb_setup_cycle = cycle;
        after_pclk_edge();
        apb_penable = 1'b1;
        while (!apb_response_completed && !apb_abandon && waited <= APB_TIMEOUT) begin
          @(negedge pclk);
          if ($isunknown(apb_pready))
            report_error($sformatf("apb_pready unknown in the access phase at %h", apb_request_address));
          if (apb_pready === 1'b1) begin
            apb_response_completed = 1'b1;
            apb_response_data = apb_prdata;
            apb_response_error = apb_pslverr;
            if ($isunknown(apb_pslverr) || (!apb_request_write && $isunknown(apb_prdata)))
              report_error($sformatf("APB access to %h: unknown pslverr or prdata", apb_request_address));
          end
          waited++;
          after_pclk_edge();
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        if (!apb_response_completed && !apb_abandon)
          report_error($sformatf("APB access to %h not complete after %0d pclk cycles", apb_request_address,
                                 APB_TIMEOUT));
        if (apb_response_completed && apb_response_error && !apb_request_write && apb_response_data != 0)
          report_error($sformatf("APB read of %h failed with read data %h instead of 0", apb_request_address,
                                 apb_response_data));
        apb_request = 1'b0;
      end
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data);
    wait (!apb_request);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_read(input bit [11:0] address, input bit expect_error, output bit [31:0] data);
    apb_access(1'b0, address, 32'h0);
    data = apb_response_data;
    if (apb_response_completed && apb_response_error !== expect_error)
      report_error($sformatf("APB read of %h: pslverr %b, expected %b", address, apb_response_error, expect_error));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error);
    apb_access(1'b1, address, data);
    if (apb_response_completed && apb_response_error !== expect_error)
      report_error($sformatf("APB write of %h: pslverr %b, expected %b", address, apb_response_error, expect_error));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] value, input string name);
    bit [31:0] data;
    apb_read(address, 1'b0, data);
    if (data !== value)
      report_error($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // IDENTITY
  int lanes = 4;
  int period = 256;
  int beat_rows = 4;

  task automatic read_identity();
    bit [31:0] id;
    apb_read(ID_ADDRESS, 1'b0, id);
    if (id[31:8] !== 24'h474A_01)
      report_error($sformatf("ID reads %h, expected 474A01xx", id));
    if (id[7:0] != 4 && id[7:0] != 2) begin
      report_error($sformatf("ID gives LANES %0d, expected 2 or 4", id[7:0]));
    end else begin
      lanes = id[7:0];
      period = RUN_ROWS / lanes;
      beat_rows = lanes;
    end
  endtask

  // COUNTERS
  task automatic check_counters();
    expect_register(RUNS_ADDRESS, trailers_received, "RUNS");
    expect_register(PROBE_ROWS_ADDRESS, count_probe_rows, "PROBE_ROWS");
    expect_register(DIM_ROWS_ADDRESS, count_dim_rows, "DIM_ROWS");
    expect_register(RECORDS_ADDRESS, records_received, "RECORDS");
    expect_register(RESERVED_ROWS_ADDRESS, count_reserved_rows, "RESERVED_ROWS");
    expect_register(FRAMING_ERRORS_ADDRESS, count_framing_errors, "FRAMING_ERRORS");
    expect_register(ORDER_ERRORS_ADDRESS, count_order_errors, "ORDER_ERRORS");
  endtask

  task automatic clear_counters();
    apb_write(CONTROL_ADDRESS, 32'h1, 1'b0);
    @(posedge clk);
    trailers_received = 0;
    records_received = 0;
    count_probe_rows = '0;
    count_dim_rows = '0;
    count_reserved_rows = '0;
    count_framing_errors = '0;
    count_order_errors = '0;
    check_counters();
  endtask

  // Counters read in mid-traffic lie between their values at the start and at the end of the access
  task automatic check_counter_in_flight(input bit [11:0] address, input string name);
    bit [31:0] data;
    longint low;
    longint high;
    low = (address == RUNS_ADDRESS) ? trailers_received : (address == RECORDS_ADDRESS) ? records_received :
          (address == PROBE_ROWS_ADDRESS) ? count_probe_rows : count_dim_rows;
    apb_read(address, 1'b0, data);
    high = (address == RUNS_ADDRESS) ? trailers_received : (address == RECORDS_ADDRESS) ? records_received :
           (address == PROBE_ROWS_ADDRESS) ? count_probe_rows : count_dim_rows;
    if (data < low || data > high)
      report_error($sformatf("%s read %0d in mid-traffic, outside %0d to %0d", name, data, low, high));
  endtask

  // DRAIN
  function automatic bit drained();
    return probe_queue.size() == 0 && !probe_holding && dim_queue.size() == 0 && !dim_holding
           && current_beats == 0 && !discarding && current_table.size() == 0
           && run_sizes.size() == 0 && table_sizes.size() == 0
           && expected_beats.size() == 0 && received_beats.size() == 0;
  endfunction

  task automatic wait_drained(input int limit);
    longint start;
    start = cycle;
    while (!drained()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_error($sformatf("results incomplete after %0d cycles: %0d runs and %0d tables closed, %0d trailers, %s",
                               limit, runs_closed, tables_closed, trailers_received,
                               $sformatf("%0d beats expected, %0d received unmatched, %0d probe beats queued",
                                         expected_beats.size(), received_beats.size(), probe_queue.size())));
        finish_bench();
      end
    end
    if (runs_closed != runs_queued || tables_closed != tables_queued)
      report_error($sformatf("%0d runs and %0d tables closed, %0d and %0d sent", runs_closed, tables_closed,
                             runs_queued, tables_queued));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic expect_idle();
    bit [31:0] status;
    apb_read(STATUS_ADDRESS, 1'b0, status);
    if (status & STATUS_BUSY)
      report_error($sformatf("STATUS.BUSY set with nothing inside (%h)", status));
  endtask

  // STIMULUS BUILDING
  bit [63:0] build_rows [0:2047];
  int build_count = 0;
  bit [63:0] build_table [0:MAX_TABLE_ROWS-1];
  int build_table_count = 0;

  function automatic bit [63:0] row_of(input bit [31:0] key, input bit [31:0] value);
    return {key, value};
  endfunction

  task automatic add_row(input bit [31:0] key, input bit [31:0] value);
    build_rows[build_count] = row_of(key, value);
    build_count++;
  endtask

  task automatic add_table_row(input bit [31:0] key, input bit [31:0] payload);
    build_table[build_table_count] = row_of(key, payload);
    build_table_count++;
  endtask

  // Queues build_rows as beats of four rows, the last beat filled with reserved keys, probe_last on the last beat
  task automatic queue_probe_rows(input bit last_at_end);
    bit [256:0] beat;
    int beats;
    beats = (build_count + 3) / 4;
    for (int index = 0; index < beats; index++) begin
      beat = '0;
      for (int row = 0; row < 4; row++)
        beat[64 * row +: 64] = (4 * index + row < build_count) ? build_rows[4 * index + row] : {RESERVED_KEY, 32'h0};
      beat[256] = last_at_end && index == beats - 1;
      probe_queue.push_back(beat);
    end
  endtask

  task automatic queue_run();
    queue_probe_rows(1'b1);
    runs_queued++;
    build_count = 0;
  endtask

  // Odd tables end in a filler and an empty table is one beat of two fillers
  task automatic queue_table();
    bit [128:0] beat;
    int rows;
    rows = (build_table_count == 0) ? 2 : build_table_count + (build_table_count % 2);
    for (int index = 0; index < rows; index = index + 2) begin
      beat = '0;
      beat[63:0] = (index < build_table_count) ? build_table[index] : {RESERVED_KEY, 32'h0};
      beat[127:64] = (index + 1 < build_table_count) ? build_table[index + 1] : {RESERVED_KEY, 32'h0};
      beat[128] = index + 2 >= rows;
      dim_queue.push_back(beat);
    end
    tables_queued++;
    build_table_count = 0;
  endtask

  task automatic queue_raw_table_beat(input bit [63:0] first, input bit [63:0] second, input bit last);
    dim_queue.push_back({last, second, first});
    if (last)
      tables_queued++;
  endtask

  // Sorted key universe from which runs and tables draw, so tables come out in order without sorting
  bit [31:0] universe [0:4095];
  int universe_size = 0;

  task automatic make_universe(input int size, input bit [31:0] base, input bit [31:0] stride);
    bit [31:0] key;
    key = base;
    for (int index = 0; index < size; index++) begin
      universe[index] = key;
      key = key + stride * (1 + random_below(STIMULUS_STREAM, 3));
      if (key < universe[index] || key == RESERVED_KEY) begin
        universe_size = index + 1;
        return;
      end
    end
    universe_size = size;
  endtask

  task automatic shuffle_rows();
    int other;
    bit [63:0] row;
    for (int index = build_count - 1; index > 0; index--) begin
      other = random_below(STIMULUS_STREAM, index + 1);
      row = build_rows[index];
      build_rows[index] = build_rows[other];
      build_rows[other] = row;
    end
  endtask

  // THROUGHPUT CONDITIONS
  // The table-row and record rules under which the join keeps one beat a cycle, tracked over consecutive runs with
  // table rows and beats numbered end to end. A run is checked against the state that the runs before it left.
  bit [31:0] condition_keys [0:RUN_ROWS-1];
  bit condition_started = 1'b0;
  longint condition_beat = 0;                    // first beat of the next run
  longint condition_row = 0;                     // first table row of the next run
  longint condition_floor = 0;                   // least A(j) - 2j so far
  int condition_window = 0;                      // largest sum of k - 1 over windows ending at the last beat
  longint next_condition_floor = 0;
  int next_condition_window = 0;
  int condition_stream_rows = 0;

  task automatic restart_conditions();
    condition_started = 1'b0;
    condition_beat = 0;
    condition_row = 0;
    condition_window = 0;
  endtask

  // Table rows as the stream carries them: generated rows, then a filler for an odd or two for an empty table
  function automatic bit [31:0] stream_key(input int position);
    return (position < build_table_count) ? build_table[position][63:32] : RESERVED_KEY;
  endfunction

  task automatic conditions_met(output bit met, output string reason);
    int beats;
    int records;
    int floor_index;
    int reach_index;
    int table_index;
    int reach;
    int closing;
    bit has_real;
    bit [31:0] first_key;
    bit [31:0] last_key;
    longint floor;
    longint global_beat;
    int window;

    met = 1'b1;
    reason = "";
    for (int index = 0; index < build_count; index++)
      sort_rows[index] = build_rows[index];
    sort_by_key(build_count);
    for (int index = 0; index < RUN_ROWS; index++)
      condition_keys[index] = (index < build_count) ? sort_rows[index][63:32] : RESERVED_KEY;
    beats = RUN_ROWS / beat_rows;
    condition_stream_rows = (build_table_count == 0) ? 2 : build_table_count + build_table_count % 2;
    floor = condition_started ? condition_floor : 64'sh7FFF_FFFF_FFFF;
    window = condition_window;
    floor_index = 0;
    reach_index = 0;
    table_index = 0;
    records = 0;

    for (int beat = 0; beat < beats; beat++) begin
      global_beat = condition_beat + beat;
      first_key = condition_keys[beat * beat_rows];
      has_real = 1'b0;
      last_key = '0;
      for (int row = 0; row < beat_rows; row++)
        if (condition_keys[beat * beat_rows + row] != RESERVED_KEY) begin
          has_real = 1'b1;
          last_key = condition_keys[beat * beat_rows + row];
        end

      // Floor A(b)
      if (beat > 0) begin
        while (floor_index < build_table_count && stream_key(floor_index) < first_key)
          floor_index++;
      end
      if (beat == 0)
        floor = (condition_row - 2 * global_beat < floor) ? condition_row - 2 * global_beat : floor;
      else if (floor_index < build_table_count)
        floor = (condition_row + floor_index - 2 * global_beat < floor) ? condition_row + floor_index - 2 * global_beat
                                                                       : floor;
      else
        floor = (condition_row + condition_stream_rows - 1 - 2 * global_beat < floor)
                ? condition_row + condition_stream_rows - 1 - 2 * global_beat : floor;

      // Reach N(b), none for a beat of padding alone
      reach = -1;
      if (beat == beats - 1) begin
        reach = condition_stream_rows;
      end else if (has_real) begin
        while (reach_index < build_table_count && stream_key(reach_index) < last_key)
          reach_index++;
        reach = (reach_index < build_table_count) ? reach_index + 1 : condition_stream_rows;
      end
      if (reach >= 0 && condition_row + reach - 2 * global_beat - 4 > floor) begin
        met = 1'b0;
        reason = $sformatf("table rows run ahead at beat %0d (reach %0d)", beat, reach);
      end

      // Records closing in the beat, and the trailer in the last one
      closing = (beat == beats - 1) ? 1 : 0;
      for (int row = 0; row < beat_rows; row++) begin
        if (condition_keys[beat * beat_rows + row] != RESERVED_KEY
            && (beat * beat_rows + row == RUN_ROWS - 1
                || condition_keys[beat * beat_rows + row + 1] != condition_keys[beat * beat_rows + row])) begin
          while (table_index < build_table_count && stream_key(table_index) < condition_keys[beat * beat_rows + row])
            table_index++;
          if (table_index < build_table_count
              && stream_key(table_index) == condition_keys[beat * beat_rows + row]) begin
            closing++;
            records++;
          end
        end
      end
      window = ((window > 0) ? window : 0) + closing - 1;
      if (window > 7) begin
        met = 1'b0;
        reason = $sformatf("%0d result entries beyond the beats up to beat %0d", window, beat);
      end
    end
    if (records > beats - 1) begin
      met = 1'b0;
      reason = $sformatf("%0d records, more than a run of back-to-back runs can send", records);
    end
    next_condition_floor = floor;
    next_condition_window = window;
  endtask

  task automatic commit_conditions();
    condition_floor = next_condition_floor;
    condition_window = next_condition_window;
    condition_beat = condition_beat + RUN_ROWS / beat_rows;
    condition_row = condition_row + condition_stream_rows;
    condition_started = 1'b1;
  endtask

  task automatic require_conditions(input string pattern);
    bit met;
    string reason;
    conditions_met(met, reason);
    if (!met)
      report_error($sformatf("%s stimulus breaks the throughput conditions: %s", pattern, reason));
    commit_conditions();
  endtask

  // Mean cycles between the trailers of two runs
  function automatic real mean_period(input int first_run, input int last_run);
    if (last_run >= trailer_cycles.size() || first_run >= last_run)
      return 0.0;
    return real'(trailer_cycles[last_run] - trailer_cycles[first_run]) / real'(last_run - first_run);
  endfunction

  // RESETS
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    armed = 1'b1;
    repeat (4) @(posedge pclk);
    after_clk_edge();
    rst_n = 1'b1;
    after_pclk_edge();
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    wait_cycles(4);
  endtask

  // Drops the streams in flight and lets the drivers start afresh from their queues
  task automatic abort_streams();
    probe_queue.delete();
    dim_queue.delete();
    streams_abort = 1'b1;
    runs_queued = 0;
    tables_queued = 0;
    @(posedge clk);
    streams_abort = 1'b0;
  endtask

  // At most one table row per sorted beat: a key of the beat, matched, or the key just below the beat
  task automatic table_from_run();
    bit [31:0] key;
    bit [31:0] last_key;
    int pick;
    for (int index = 0; index < build_count; index++)
      sort_rows[index] = build_rows[index];
    sort_by_key(build_count);
    build_table_count = 0;
    last_key = 0;
    for (int beat = 0; beat * beat_rows < build_count; beat++) begin
      pick = random_below(STIMULUS_STREAM, 4);
      key = (pick == 0) ? sort_rows[beat * beat_rows + random_below(STIMULUS_STREAM, beat_rows)][63:32]
                        : sort_rows[beat * beat_rows][63:32] - 1;
      if (pick < 2 && key != RESERVED_KEY && (build_table_count == 0 || key > last_key)) begin
        add_table_row(key, random_word(STIMULUS_STREAM));
        last_key = key;
      end
    end
  endtask

  // WORKLOAD
  // Random keys over a window of 4,096 values, full runs and some short ones. The table takes at most one key per
  // sorted beat, a key of the beat or one just below it, so every run meets the throughput conditions and the period
  // measured between trailers is the specified one.
  task automatic make_workload_run(input int beats);
    bit met;
    string reason;
    bit [31:0] base;
    int attempts;
    attempts = 0;
    met = 1'b0;
    while (!met && attempts < 20) begin
      attempts++;
      base = random_word(STIMULUS_STREAM) & 32'h7FFF_F000;
      build_count = 0;
      for (int index = 0; index < 4 * beats; index++)
        add_row(base + random_below(STIMULUS_STREAM, 4096), random_value(STIMULUS_STREAM));
      table_from_run();
      conditions_met(met, reason);
    end
    if (!met)
      report_error($sformatf("no workload run meets the conditions: %s", reason));
    commit_conditions();
    queue_run();
    queue_table();
  endtask

  task automatic test_workload();
    int runs;
    int warm;
    real cycles_per_run;
    runs = 20;
    warm = 3;
    res_ready_percent = 100;
    probe_gap_percent = 0;
    dim_gap_percent = 0;
    restart_conditions();
    for (int run = 0; run < runs; run++)
      make_workload_run((run % 5 == 4) ? 96 + random_below(STIMULUS_STREAM, 160) : RUN_BEATS);
    wait_drained(runs * period * 2 + 4000);
    cycles_per_run = mean_period(warm, runs - 1);
    $display("FIGURE run_cycles %0.2f", cycles_per_run);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE steady_start_ns %0.1f", real'(trailer_cycles[warm]) * clk_period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(trailer_cycles[runs - 1]) * clk_period_ns);
    if (cycles_per_run > period + 0.5)
      report_error($sformatf("workload period %0.2f cycles, specified %0d", cycles_per_run, period));
    check_counters();
  endtask

  // RANDOM TRAFFIC
  task automatic make_random_run();
    int beats;
    int pick;
    int space;
    int share;
    bit [31:0] stride;
    bit [31:0] base;
    bit [31:0] key;
    int reserved_percent;

    pick = random_below(STIMULUS_STREAM, 10);
    beats = (pick < 6) ? RUN_BEATS : (pick < 9) ? 1 + random_below(STIMULUS_STREAM, RUN_BEATS) :
            1 + random_below(STIMULUS_STREAM, 8);
    // Key sets from eight keys to the whole key range, some with wide strides so that keys differ in high bits only
    pick = random_below(STIMULUS_STREAM, 5);
    space = (pick == 0) ? 8 : (pick == 1) ? 64 : (pick == 2) ? 700 : (pick == 3) ? 2000 : 4000;
    case (pick)
      1: stride = 32'h1 << random_below(STIMULUS_STREAM, 24);
      3: stride = 32'h1 << random_below(STIMULUS_STREAM, 12);
      4: stride = 32'h1 << (12 + random_below(STIMULUS_STREAM, 10));
      default: stride = 32'h1;
    endcase
    if (stride == 1 && random_below(STIMULUS_STREAM, 5) == 0)
      base = 32'hFFFF_FFFE - 3 * space;
    else
      base = random_word(STIMULUS_STREAM) >> ((pick == 4) ? 8 : 2);
    make_universe(space, base, stride);
    reserved_percent = (random_below(STIMULUS_STREAM, 4) == 0) ? 3 : 0;
    choose_value_mask(STIMULUS_STREAM);

    build_count = 0;
    for (int index = 0; index < 4 * beats; index++) begin
      if (chance(STIMULUS_STREAM, reserved_percent))
        key = RESERVED_KEY;
      else
        key = universe[random_below(STIMULUS_STREAM, universe_size)];
      add_row(key, random_value(STIMULUS_STREAM));
    end
    queue_run();

    // Tables from empty to longer than the staging buffer
    pick = random_below(STIMULUS_STREAM, 10);
    share = (pick == 0) ? 0 : (pick < 3) ? 5 : (pick < 8) ? 40 : 95;
    build_table_count = 0;
    for (int index = 0; index < universe_size && build_table_count < 700; index++)
      if (chance(STIMULUS_STREAM, share))
        add_table_row(universe[index], random_word(STIMULUS_STREAM));
    queue_table();
  endtask

  // Keys over twice the run's rows, a table of every third key
  task automatic make_plain_run(input int beats);
    bit [31:0] base;
    base = random_word(STIMULUS_STREAM) >> 1;
    for (int index = 0; index < 4 * beats; index++)
      add_row(base + random_below(STIMULUS_STREAM, 8 * beats), random_value(STIMULUS_STREAM));
    queue_run();
    for (int index = 0; index < 8 * beats; index = index + 3)
      add_table_row(base + index, random_word(STIMULUS_STREAM));
    queue_table();
  endtask

  // Changes the stall profile every few hundred cycles, with an occasional long result stall
  bit traffic_running = 1'b0;

  initial begin : stall_profile
    forever begin
      wait_cycles(300);
      if (traffic_running) begin
        probe_gap_percent = random_below(RESULT_STREAM, 4) == 0 ? 0 : random_below(RESULT_STREAM, 70);
        dim_gap_percent = random_below(RESULT_STREAM, 4) == 0 ? 0 : random_below(RESULT_STREAM, 70);
        res_ready_percent = random_below(RESULT_STREAM, 4) == 0 ? 100 : 10 + random_below(RESULT_STREAM, 90);
        res_hold = random_below(RESULT_STREAM, 8) == 0;
      end
    end
  end

  task automatic stop_stalls();
    traffic_running = 1'b0;
    probe_gap_percent = 0;
    dim_gap_percent = 0;
    res_ready_percent = 100;
    res_hold = 1'b0;
  endtask

  task automatic test_random();
    int runs;
    bit [31:0] id;
    runs = 24;
    traffic_running = 1'b1;
    for (int run = 0; run < runs; run++)
      make_random_run();
    while (!drained()) begin
      wait_cycles(150);
      case (random_below(STIMULUS_STREAM, 5))
        0: check_counter_in_flight(RUNS_ADDRESS, "RUNS");
        1: check_counter_in_flight(RECORDS_ADDRESS, "RECORDS");
        2: check_counter_in_flight(PROBE_ROWS_ADDRESS, "PROBE_ROWS");
        3: check_counter_in_flight(DIM_ROWS_ADDRESS, "DIM_ROWS");
        default: expect_register(ID_ADDRESS, {24'h474A_01, 8'(lanes)}, "ID");
      endcase
    end
    stop_stalls();
    wait_drained(4 * period + 2000);
    check_counters();
    expect_idle();
  endtask

  // ORDERED RUNS
  task automatic ordered_runs(input bit [31:0] base);
    for (int index = 0; index < RUN_ROWS; index++)
      add_row(base + index, random_value(STIMULUS_STREAM));
    queue_run();
    for (int index = 0; index < RUN_ROWS; index = index + 3)
      add_table_row(base + index, index);
    queue_table();

    for (int index = 0; index < RUN_ROWS; index++)
      add_row(base + RUN_ROWS - 1 - index, random_value(STIMULUS_STREAM));
    queue_run();
    for (int index = 0; index < RUN_ROWS; index = index + 5)
      add_table_row(base + index, ~index);
    queue_table();

    for (int index = 0; index < RUN_ROWS; index++)
      add_row(32'h0000_0042, 32'hFFFF_FFFF - (index % 3));
    queue_run();
    add_table_row(32'h0000_0041, 1);
    add_table_row(32'h0000_0042, 2);
    add_table_row(32'h0000_0043, 3);
    queue_table();

    // Ascending in beats, each beat a single key
    for (int index = 0; index < RUN_ROWS; index++)
      add_row(index / 4, index);
    queue_run();
    for (int index = 0; index < RUN_BEATS; index++)
      add_table_row(index, index * 7);
    queue_table();

    // Short ascending and descending runs, and a single-key run of one beat
    for (int index = 0; index < 400; index++)
      add_row(base + 2 * index, index);
    queue_run();
    for (int index = 0; index < 800; index = index + 4)
      add_table_row(base + index, index);
    queue_table();

    for (int index = 0; index < 300; index++)
      add_row(base + 1000 - index, index);
    queue_run();
    for (int index = 0; index < 1000; index = index + 2)
      add_table_row(base + index, index);
    queue_table();

    for (int index = 0; index < 4; index++)
      add_row(7, index);
    queue_run();
    add_table_row(7, 77);
    queue_table();
  endtask

  task automatic test_ordered();
    bit [31:0] base;
    int records_before;

    // Ascending, descending and single-key runs back to back, then again with stalls on every port
    base = 32'h0001_0000;
    ordered_runs(base);
    wait_drained(10 * period + 3000);
    res_ready_percent = 40;
    probe_gap_percent = 30;
    dim_gap_percent = 30;
    ordered_runs(base + 32'h0100_0000);
    wait_drained(24 * period + 6000);
    stop_stalls();

    // One-beat runs, enough for the run number to pass 64
    for (int run = 0; run < 70; run++) begin
      add_row(run % 5, run);
      add_row(run % 3, run);
      add_row(9, run);
      add_row(run % 5, 1);
      queue_run();
      add_table_row(run % 3, run);
      add_table_row(9, 9);
      queue_table();
    end
    wait_drained(80 * period + 2000);

    // The stream goes idle after its last run: every record must come out with no further input
    for (int index = 0; index < RUN_ROWS; index++)
      add_row(base + (index % 97) * 5, index);
    queue_run();
    for (int index = 0; index < 97 * 5; index++)
      add_table_row(base + index, index);
    queue_table();
    records_before = records_received;
    wait_cycles(4 * period + 300);
    if (trailers_received != runs_queued)
      report_error($sformatf("idle input: %0d of %0d trailers after %0d cycles", trailers_received, runs_queued,
                             4 * period + 300));
    if (records_received - records_before != 97)
      report_error($sformatf("idle input: %0d of 97 records out", records_received - records_before));
    wait_drained(2000);
    check_counters();
    expect_idle();
  endtask

  // FRAMING, PADDING, FILLERS AND ORDER
  task automatic test_errors();
    bit [31:0] data;

    // Short runs of one, two and 255 beats
    add_row(10, 1);
    add_row(11, 2);
    add_row(10, 3);
    add_row(12, 4);
    queue_run();
    add_table_row(10, 100);
    add_table_row(12, 120);
    queue_table();

    for (int index = 0; index < 8; index++)
      add_row(20 + index % 3, index);
    queue_run();
    add_table_row(21, 210);
    queue_table();

    for (int index = 0; index < 1020; index++)
      add_row(1000 + random_below(STIMULUS_STREAM, 300), random_value(STIMULUS_STREAM));
    queue_run();
    for (int index = 1000; index < 1300; index = index + 2)
      add_table_row(index, index);
    queue_table();

    // Reserved keys in probe rows, and a run of nothing else, against an empty table
    for (int index = 0; index < 64; index++)
      add_row((index % 5 == 0) ? RESERVED_KEY : 30 + index % 4, index);
    queue_run();
    add_table_row(30, 300);
    add_table_row(31, 310);
    add_table_row(32, 320);
    queue_table();

    for (int index = 0; index < 16; index++)
      add_row(RESERVED_KEY, index);
    queue_run();
    queue_table();

    // Odd table, fillers in row 0, in the middle and as a whole beat, order errors of each kind
    for (int index = 0; index < 200; index++)
      add_row(40 + index % 20, index);
    queue_run();
    queue_raw_table_beat({RESERVED_KEY, 32'h0}, {32'd40, 32'h4000}, 1'b0);
    queue_raw_table_beat({32'd42, 32'h4200}, {32'd42, 32'h4299}, 1'b0);
    queue_raw_table_beat({32'd41, 32'h4199}, {RESERVED_KEY, 32'h0}, 1'b0);
    queue_raw_table_beat({RESERVED_KEY, 32'h0}, {RESERVED_KEY, 32'h0}, 1'b0);
    queue_raw_table_beat({32'd45, 32'h4500}, {32'd43, 32'h4399}, 1'b0);
    queue_raw_table_beat({32'd44, 32'h4499}, {32'd50, 32'h5000}, 1'b0);
    queue_raw_table_beat({32'd59, 32'h5900}, {RESERVED_KEY, 32'h0}, 1'b1);

    // A new table starts a new order below the last key of the previous one
    for (int index = 0; index < 12; index++)
      add_row(3 + index % 4, index);
    queue_run();
    for (int index = 3; index < 8; index++)
      add_table_row(index, index);
    queue_table();

    // Overlong run: 300 beats, closed at 256, the rest discarded up to probe_last
    for (int index = 0; index < 1200; index++)
      add_row(2000 + index % 50, index);
    queue_run();
    for (int index = 2000; index < 2050; index++)
      add_table_row(index, index);
    queue_table();

    // 256 beats without probe_last take the next two-beat run with them
    for (int index = 0; index < 1024; index++)
      add_row(3000 + index % 8, index);
    queue_probe_rows(1'b0);
    build_count = 0;
    for (int index = 0; index < 8; index++)
      add_row(3000 + index % 8, 32'hDEAD_0000);
    queue_probe_rows(1'b1);
    build_count = 0;
    runs_queued++;
    for (int index = 3000; index < 3008; index++)
      add_table_row(index, index);
    queue_table();

    // Exactly 257 beats, and the run behind it still pairs with its own table
    for (int index = 0; index < 1028; index++)
      add_row(4000 + index % 7, index);
    queue_run();
    for (int index = 4000; index < 4007; index++)
      add_table_row(index, index);
    queue_table();
    for (int index = 0; index < 40; index++)
      add_row(5000 + index % 3, index);
    queue_run();
    add_table_row(5001, 51);
    queue_table();

    res_ready_percent = 60;
    probe_gap_percent = 10;
    dim_gap_percent = 10;
    wait_drained(20 * period + 4000);
    stop_stalls();
    check_counters();
    expect_idle();

    // Register map rules
    expect_register(ID_ADDRESS + 12'h3, {24'h474A_01, 8'(lanes)}, "ID at byte offset 3");
    apb_write(ID_ADDRESS, 32'h0, 1'b0);
    expect_register(ID_ADDRESS, {24'h474A_01, 8'(lanes)}, "ID after a write");
    apb_write(RUNS_ADDRESS, 32'hFFFF, 1'b0);
    expect_register(RUNS_ADDRESS, trailers_received, "RUNS after a write");
    expect_register(CONTROL_ADDRESS, 32'h0, "CONTROL");
    expect_register(BIST_CONTROL_ADDRESS, 32'h0, "BIST_CONTROL");
    apb_read(12'h00C, 1'b1, data);
    apb_read(12'h02C, 1'b1, data);
    apb_read(12'h030, 1'b1, data);
    apb_read(12'h03C, 1'b1, data);
    apb_read(12'h04C, 1'b1, data);
    apb_read(12'hFFC, 1'b1, data);
    apb_write(12'h00C, 32'h1, 1'b1);
    apb_write(12'h800, 32'hFFFF_FFFF, 1'b1);
    check_counters();
    clear_counters();
  endtask

  // JOIN PATTERNS
  // Runs of one pattern back to back at full rate. The period is the mean over the last intervals between trailers,
  // once the record queue and the window have settled.
  task automatic measure_pattern(input string name, input int first_run, input int runs, input int intervals,
                                 input int expected);
    real measured;
    wait_drained(runs * (expected + 64) + 4000);
    measured = mean_period(first_run + runs - 1 - intervals, first_run + runs - 1);
    $display("FIGURE period_%s %0.2f", name, measured);
    if (measured > expected + 1.0 || measured < expected - 1.0)
      report_error($sformatf("%s: period %0.2f cycles, specified %0d", name, measured, expected));
  endtask

  task automatic table_above_pattern(input string name, input int rows);
    int first;
    first = trailers_received;
    restart_conditions();
    for (int run = 0; run < 6; run++) begin
      for (int index = 0; index < RUN_ROWS; index++)
        add_row(random_below(STIMULUS_STREAM, 2048), random_value(STIMULUS_STREAM));
      for (int key = 0; key < rows; key++)
        add_table_row(10000 + 3 * key, key);
      if (rows <= 4)
        require_conditions(name);
      queue_run();
      queue_table();
    end
    measure_pattern(name, first, 6, 3, period + ((rows > 4) ? (rows - 3) / 2 : 0));
  endtask

  task automatic ordered_pattern(input string name, input int direction);
    int first;
    bit [31:0] key;
    first = trailers_received;
    restart_conditions();
    for (int run = 0; run < 6; run++) begin
      for (int index = 0; index < RUN_ROWS; index++) begin
        key = (direction > 0) ? 100 + index : (direction < 0) ? 100 + RUN_ROWS - 1 - index : 500;
        add_row(key, random_value(STIMULUS_STREAM));
      end
      if (direction == 0)
        add_table_row(500, run);
      else
        for (int beat = 0; beat < RUN_ROWS / beat_rows; beat = beat + 2)
          add_table_row(100 + beat * beat_rows + 1, beat);
      require_conditions(name);
      queue_run();
      queue_table();
    end
    measure_pattern(name, first, 6, 3, period);
  endtask

  task automatic random_pattern(input string name, input bit [31:0] keys);
    int first;
    first = trailers_received;
    restart_conditions();
    for (int run = 0; run < 6; run++) begin
      choose_value_mask(STIMULUS_STREAM);
      for (int index = 0; index < RUN_ROWS; index++)
        add_row((keys == 8) ? 32'h0123_4567 + (random_below(STIMULUS_STREAM, 8) << 20)
                            : random_word(STIMULUS_STREAM) % keys, random_value(STIMULUS_STREAM));
      table_from_run();
      require_conditions(name);
      queue_run();
      queue_table();
    end
    value_mask = 32'hFFFF_FFFF;
    measure_pattern(name, first, 6, 3, period);
  endtask

  // Lane merge read order. Beat t goes to lane t mod LANES and every 32 rows of a lane form a segment. The other
  // segments jump far up after their head and fill the row store with rows read ahead, so once a helper segment
  // runs out below the two under test, the lower of them must be read next or the store fills before its rows come.
  function automatic bit [31:0] read_order_key(input int lane, input int segment, input int row, input int lower,
                                               input int upper, input int helper);
    if (segment == helper)
      return 32'h1000 + 64 * lane + row;
    if (segment == lower)
      return 32'h2000 + 64 * lane + row;
    if (segment == upper)
      return 32'h3000 + 64 * lane + row;
    if (row == 0)
      return 64 * lane + segment;
    return 32'h10000 + 256 * segment + 64 * lane + row;
  endfunction

  task automatic read_order_run(input bit [31:0] base, input int lower, input int upper);
    int segments;
    int helper;
    int index;
    segments = RUN_ROWS / lanes / 32;
    helper = (lower == segments - 1 || upper == segments - 1) ? segments - 2 : segments - 1;
    build_count = 0;
    for (int beat = 0; beat < RUN_BEATS; beat++)
      for (int row = 0; row < 4; row++) begin
        index = 4 * (beat / lanes) + row;
        add_row(base + read_order_key(beat % lanes, index / 32, index % 32, lower, upper, helper),
                random_value(STIMULUS_STREAM));
      end
  endtask

  task automatic read_order_pattern(input string name, input bit zero_above);
    int first;
    int runs;
    first = trailers_received;
    runs = RUN_ROWS / lanes / 32 - 1;
    restart_conditions();
    for (int segment = 1; segment <= runs; segment++) begin
      if (zero_above)
        read_order_run(32'h0100_0000 * segment, segment, 0);
      else
        read_order_run(32'h0100_0000 * segment, 0, segment);
      table_from_run();
      require_conditions(name);
      queue_run();
      queue_table();
    end
    measure_pattern(name, first, runs, runs - 2, period);
  endtask

  task automatic test_patterns();
    int first;

    // Interleaved keys: probe keys 1, 3, 5, ... against a table of 2Bb + 2 and 2Bb + B + 2
    first = trailers_received;
    restart_conditions();
    for (int run = 0; run < 6; run++) begin
      for (int index = 0; index < RUN_ROWS; index++)
        add_row(2 * index + 1, random_value(STIMULUS_STREAM));
      shuffle_rows();
      for (int beat = 0; beat < RUN_ROWS / beat_rows; beat++) begin
        add_table_row(2 * beat_rows * beat + 2, beat);
        add_table_row(2 * beat_rows * beat + beat_rows + 2, beat);
      end
      require_conditions("interleaved");
      queue_run();
      queue_table();
    end
    measure_pattern("interleaved", first, 6, 3, period);

    // Dense foreign-key join against a 256-row table: 255 of its keys four times each
    first = trailers_received;
    restart_conditions();
    for (int run = 0; run < 6; run++) begin
      for (int index = 0; index < 255 * 4; index++)
        add_row(3 * (index / 4) + 7, random_value(STIMULUS_STREAM));
      for (int index = 0; index < 4; index++)
        add_row(3 * 255 + 6, index);
      shuffle_rows();
      for (int key = 0; key < 256; key++)
        add_table_row(3 * key + 7, random_word(STIMULUS_STREAM));
      require_conditions("foreign_key");
      queue_run();
      queue_table();
    end
    measure_pattern("foreign_key", first, 6, 3, period);

    // Sorted, reverse-sorted and single-key runs, the hardest cases for the prefetch buffers
    ordered_pattern("ascending", 1);
    ordered_pattern("descending", -1);
    ordered_pattern("single_key", 0);

    // Random keys over the whole key range, and eight keys with many duplicates
    random_pattern("random_keys", 32'hFFFF_FFFE);
    random_pattern("duplicates", 8);

    // Tables lying above the run: within the conditions at 4 rows, one cycle per two rows beyond that
    table_above_pattern("table_above_4", 4);
    table_above_pattern("table_above_40", 40);
    table_above_pattern("table_above_512", 512);

    // Lane merge read order: segment 0 below, then above, each other segment
    read_order_pattern("read_order_below", 1'b0);
    read_order_pattern("read_order_above", 1'b1);

    // All 256 keys four times: 257 result beats a run, one cycle lost per run once the record queue is full
    first = trailers_received;
    for (int run = 0; run < 14; run++) begin
      for (int index = 0; index < RUN_ROWS; index++)
        add_row(3 * (index / 4) + 7, random_value(STIMULUS_STREAM));
      shuffle_rows();
      for (int key = 0; key < 256; key++)
        add_table_row(3 * key + 7, random_word(STIMULUS_STREAM));
      queue_run();
      queue_table();
    end
    measure_pattern("foreign_key_256", first, 14, 4, (period > 257) ? period : 257);

    check_counters();
    expect_idle();
  endtask

  // LANE SKEW AND QUEUED RUNS
  // Beat t goes to lane t mod LANES, so placing keys by beat index loads some lanes with all small keys.
  task automatic skew_run(input int small_lanes_mask, input int key_stride);
    int small_index;
    int large_index;
    bit [63:0] row;
    build_count = 0;
    small_index = 0;
    large_index = 512;
    choose_value_mask(STIMULUS_STREAM);
    for (int beat = 0; beat < RUN_BEATS; beat++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (small_lanes_mask & (1 << (beat % 4))) begin
          add_row(key_stride * small_index, random_value(STIMULUS_STREAM));
          small_index++;
        end else begin
          add_row(key_stride * large_index, random_value(STIMULUS_STREAM));
          large_index++;
        end
      end
    end
    for (int key = 0; key < RUN_ROWS; key = key + 3)
      add_table_row(key_stride * key, key);
    queue_run();
    queue_table();
  endtask

  task automatic test_skew();
    // Results held back while later runs queue up inside
    res_hold = 1'b1;
    skew_run(4'b0011, 1);
    skew_run(4'b1100, 1);
    skew_run(4'b0001, 2);
    skew_run(4'b1000, 1);
    wait_cycles(6 * period);
    if (trailers_received != 0)
      report_error("a trailer left while res_ready was low");
    res_hold = 1'b0;
    wait_drained(10 * period + 3000);

    // Skew with random result stalls and input gaps
    res_ready_percent = 35;
    probe_gap_percent = 20;
    for (int run = 0; run < 4; run++)
      skew_run(run % 2 ? 4'b0011 : 4'b0110, 1 + run);
    wait_drained(16 * period + 4000);
    stop_stalls();

    // Every key on one lane's beats, duplicates on the others
    for (int beat = 0; beat < RUN_BEATS; beat++)
      for (int slot = 0; slot < 4; slot++)
        add_row((beat % 4 == 0) ? beat * 4 + slot : 5, beat);
    for (int key = 0; key < RUN_ROWS; key = key + 2)
      add_table_row(key, key);
    add_table_row(5, 55);
    queue_run();
    queue_table();
    wait_drained(4 * period + 2000);
    check_counters();
    expect_idle();
  endtask

  // SUSTAINED THROUGHPUT
  // Runs back to back with res_ready high and both inputs offered at once, timed by the cycle in which each trailer
  // is taken. A single trailer may sit a few cycles off the pace while the next one makes up for it, so the verdict
  // is the span from the first trailer to the last. The periods off the pace are listed for the record.
  task automatic check_pace(input string name, input int first_trailer, input int first_start, input int runs);
    longint span;
    longint expected;
    longint interval;
    longint shortest;
    longint longest;
    int off_pace;

    expected = longint'(runs - 1) * period;
    if (trailer_cycles.size() < first_trailer + runs || run_start_cycles.size() < first_start + runs) begin
      report_error($sformatf("%s: %0d trailers and %0d run starts seen, %0d runs sent", name,
                             trailer_cycles.size() - first_trailer, run_start_cycles.size() - first_start, runs));
      return;
    end

    // Trailer periods
    span = trailer_cycles[first_trailer + runs - 1] - trailer_cycles[first_trailer];
    off_pace = 0;
    for (int run = 1; run < runs; run++) begin
      interval = trailer_cycles[first_trailer + run] - trailer_cycles[first_trailer + run - 1];
      if (interval != period) begin
        off_pace++;
        $display("%s: trailer period %0d (run %0d to %0d) took %0d cycles, %s%0d", name, run, run - 1, run, interval,
                 (interval > period) ? "+" : "", interval - period);
      end
    end
    $display("%s: %0d lanes, %0d periods in %0d cycles, expected %0d, %0d off the %0d-cycle pace", name, lanes,
             runs - 1, span, expected, off_pace, period);
    $display("FIGURE %s_cycles %0d", name, span);
    if (span != expected)
      report_error($sformatf("%s: last trailer %0d cycles after the first, expected %0d (%0d runs at %0d cycles)",
                             name, span, expected, runs, period));

    // Run starts at the probe port
    span = run_start_cycles[first_start + runs - 1] - run_start_cycles[first_start];
    shortest = span;
    longest = 0;
    for (int run = 1; run < runs; run++) begin
      interval = run_start_cycles[first_start + run] - run_start_cycles[first_start + run - 1];
      shortest = (interval < shortest) ? interval : shortest;
      longest = (interval > longest) ? interval : longest;
    end
    $display("%s: run starts %0d periods in %0d cycles, %0d to %0d apart", name, runs - 1, span, shortest, longest);
    if (span > expected)
      report_error($sformatf("%s: probe port fell behind, last run started %0d cycles after the first, limit %0d",
                             name, span, expected));
  endtask

  task automatic test_short_runs();
    int runs;
    int first_trailer;
    int first_start;
    runs = 30;
    first_trailer = trailer_cycles.size();
    first_start = run_start_cycles.size();
    watchdog_cycles = cycle + 4 * runs * period + 20000;
    stop_stalls();
    restart_conditions();
    for (int run = 0; run < runs; run++) begin
      for (int index = 0; index < 12; index++)
        add_row(10000 + 4 * index, random_value(STIMULUS_STREAM));
      require_conditions("short_runs");
      queue_run();
      queue_table();
    end
    wait_drained(runs * (period + 64) + 4000);
    check_pace("short_runs", first_trailer, first_start, runs);
    check_counters();
    expect_idle();
  endtask

  // Chunks of two beats, in one order for every run
  localparam int CHUNK_ROWS = 8;
  int chunk_order [0:RUN_ROWS/CHUNK_ROWS-1];

  task automatic test_shuffled_chunks();
    int runs;
    int chunks;
    int other;
    int chunk;
    int first_trailer;
    int first_start;
    runs = 16;
    chunks = RUN_ROWS / CHUNK_ROWS;
    first_trailer = trailer_cycles.size();
    first_start = run_start_cycles.size();
    watchdog_cycles = cycle + 4 * runs * period + 20000;
    stop_stalls();

    for (int index = 0; index < chunks; index++)
      chunk_order[index] = index;
    for (int index = chunks - 1; index > 0; index--) begin
      other = random_below(STIMULUS_STREAM, index + 1);
      chunk = chunk_order[index];
      chunk_order[index] = chunk_order[other];
      chunk_order[other] = chunk;
    end
    $display("shuffled_chunks: chunk order %0d %0d %0d %0d ...", chunk_order[0], chunk_order[1], chunk_order[2],
             chunk_order[3]);

    restart_conditions();
    for (int run = 0; run < runs; run++) begin
      make_universe(RUN_ROWS, 32'h0100_0000 * (run + 1) + (random_word(STIMULUS_STREAM) & 32'hFFFF), 1);
      if (universe_size != RUN_ROWS)
        report_error($sformatf("shuffled_chunks: run %0d has %0d keys, expected %0d", run, universe_size, RUN_ROWS));
      for (int index = 0; index < chunks; index++)
        for (int row = 0; row < CHUNK_ROWS; row++)
          add_row(universe[CHUNK_ROWS * chunk_order[index] + row], random_value(STIMULUS_STREAM));
      require_conditions("shuffled_chunks");
      queue_run();
      queue_table();
    end
    wait_drained(runs * (period + 64) + 4000);
    check_pace("shuffled_chunks", first_trailer, first_start, runs);
    check_counters();
    expect_idle();
  endtask

  // CORE RESET
  task automatic core_reset_pulse(input int low_cycles, input bit access_inside, input bit access_after,
                                  input int after_runs);
    bit [31:0] data;
    longint fall_cycle;
    longint release_cycle;

    after_clk_edge();
    rst_n = 1'b0;
    fall_cycle = cycle;
    repeat (2) @(posedge clk);
    abort_streams();
    for (int run = 0; run < after_runs; run++)
      make_random_run();

    // Register accesses wholly inside the reset
    if (access_inside) begin
      apb_read(ID_ADDRESS, 1'b1, data);
      apb_write(CONTROL_ADDRESS, 32'h1, 1'b1);
    end
    while (cycle < fall_cycle + low_cycles)
      @(posedge clk);

    after_clk_edge();
    rst_n = 1'b1;
    release_cycle = cycle;
    repeat (3) @(posedge clk);
    if (reset_end_cycle < release_cycle)
      report_error("bench reset model did not release");

    // Register access in the first pclk cycle after the core reset ends
    if (access_after)
      expect_register(ID_ADDRESS, {24'h474A_01, 8'(lanes)}, "ID read right after the core reset");

    wait_cycles(3);
    if (after_runs > 0) begin
      if (first_probe_cycle < 0 || first_probe_cycle > reset_end_cycle + 2)
        report_error($sformatf("first probe beat after the reset taken at cycle %0d, reset ended at %0d",
                               first_probe_cycle, reset_end_cycle));
      if (first_dim_cycle < 0 || first_dim_cycle > reset_end_cycle + 2)
        report_error($sformatf("first dimension beat after the reset taken at cycle %0d, reset ended at %0d",
                               first_dim_cycle, reset_end_cycle));
    end
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    bit [31:0] status;

    // In mid-run, with an access inside the reset
    traffic_running = 1'b1;
    for (int run = 0; run < 2; run++)
      make_random_run();
    for (int run = 0; run < 4; run++)
      make_plain_run(RUN_BEATS);
    wait (trailers_received >= 2);
    wait (current_beats > 40);
    stop_stalls();
    core_reset_pulse(120, 1'b1, 1'b1, 4);
    traffic_running = 1'b1;
    wait_drained(16 * period + 4000);
    stop_stalls();
    check_counters();

    // Results held back inside, a short reset, and an access in flight when it takes effect
    res_hold = 1'b1;
    for (int run = 0; run < 3; run++)
      make_random_run();
    wait (runs_closed >= 2);
    wait_cycles(3 * period);
    fork
      begin
        apb_access(1'b0, RUNS_ADDRESS, 32'h0);
        if (!apb_response_completed)
          report_error("access in flight at the core reset did not complete");
      end
      begin
        wait_cycles(4);
        res_hold = 1'b0;
        core_reset_pulse(4, 1'b0, 1'b0, 3);
      end
    join
    wait_drained(12 * period + 3000);
    check_counters();

    // Reset in the middle of a BIST run
    expect_idle();
    apb_write(BIST_CONTROL_ADDRESS, 32'h1, 1'b0);
    wait_cycles(600);
    expect_register(STATUS_ADDRESS, STATUS_BIST_RUNNING, "STATUS in BIST");
    core_reset_pulse(10, 1'b0, 1'b1, 2);
    wait_drained(8 * period + 3000);
    apb_read(STATUS_ADDRESS, 1'b0, status);
    if (status & (STATUS_BIST_RUNNING | STATUS_BIST_DONE | STATUS_BIST_REFUSED | STATUS_BIST_FAIL))
      report_error($sformatf("STATUS %h after a core reset during BIST, expected no BIST result", status));
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL after core reset");
    expect_register(BIST_CYCLES_ADDRESS, 32'h0, "BIST_CYCLES after core reset");
    check_counters();
    expect_idle();

    // In test_mode the reset pins act at once, without their synchronizers
    after_clk_edge();
    test_mode = 1'b1;
    wait_cycles(4);

    // A capture cycle with scan_en low still opens every clock gate, so the result register loads in every cycle.
    // Nothing is queued behind the last trailer, so what it loads carries no trailer flag.
    if (res_data[255] !== 1'b0)
      report_error($sformatf("result port still shows %s after 4 cycles in test_mode, its clock gate stayed closed",
                             describe({1'b0, res_data})));
    after_clk_edge();
    rst_n = 1'b0;
    presetn = 1'b0;
    abort_streams();
    wait_cycles(6);
    after_clk_edge();
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(4);
    after_clk_edge();
    test_mode = 1'b0;
    repeat (3) @(posedge pclk);
    expect_register(ID_ADDRESS, {24'h474A_01, 8'(lanes)}, "ID after resets in test_mode");
    check_counters();
    for (int run = 0; run < 2; run++)
      make_random_run();
    wait_drained(8 * period + 3000);
    check_counters();
    expect_idle();
  endtask

  // APB RESET
  task automatic apb_reset_pulse(input int low_pclk_cycles, input bit write_in_flight);
    bit [31:0] data;
    fork
      begin
        apb_access(write_in_flight, write_in_flight ? ID_ADDRESS : RUNS_ADDRESS, 32'h0);
      end
      begin
        repeat (2) @(posedge pclk);
        after_pclk_edge();
        presetn = 1'b0;
        apb_abandon = 1'b1;
      end
    join
    repeat (low_pclk_cycles) @(posedge pclk);
    after_pclk_edge();
    presetn = 1'b1;
    apb_abandon = 1'b0;

    // Access in the first pclk cycle after the APB reset ends
    @(posedge pclk);
    @(negedge pclk);
    apb_access(1'b0, ID_ADDRESS, 32'h0);
    if (!apb_response_completed || apb_response_error !== 1'b0 || apb_response_data !== {24'h474A_01, 8'(lanes)})
      report_error($sformatf("first APB read after the APB reset: complete %b pslverr %b data %h",
                             apb_response_completed, apb_response_error, apb_response_data));
  endtask

  task automatic test_apb_reset();
    bit [31:0] data;
    bit [31:0] cycles;

    traffic_running = 1'b1;
    for (int run = 0; run < 8; run++)
      make_random_run();
    wait (trailers_received >= 2);
    apb_reset_pulse(3, 1'b0);
    wait (trailers_received >= 4);
    apb_reset_pulse(1, 1'b1);
    wait_drained(20 * period + 4000);
    stop_stalls();
    check_counters();

    // APB reset while BIST runs leaves it running to completion
    expect_idle();
    apb_write(BIST_CONTROL_ADDRESS, 32'h1, 1'b0);
    apb_reset_pulse(2, 1'b0);
    wait_bist_done(1'b0, data);
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL");
    apb_read(BIST_CYCLES_ADDRESS, 1'b0, cycles);
    if (cycles < MARCH_OPERATIONS || cycles > BIST_CYCLE_LIMIT)
      report_error($sformatf("BIST_CYCLES %0d outside %0d to %0d", cycles, MARCH_OPERATIONS, BIST_CYCLE_LIMIT));
    check_counters();
  endtask

  // BIST
  task automatic wait_bist_done(input bit refused, output bit [31:0] status);
    longint start;
    start = cycle;
    status = 0;
    while (!(status & STATUS_BIST_DONE)) begin
      wait_cycles(500);
      apb_read(STATUS_ADDRESS, 1'b0, status);
      if (cycle - start > BIST_CYCLE_LIMIT + 2000) begin
        report_error($sformatf("BIST not done after %0d cycles, STATUS %h", cycle - start, status));
        finish_bench();
      end
    end
    if ((status & (STATUS_BIST_RUNNING | STATUS_BIST_FAIL)) || ((status & STATUS_BIST_REFUSED) != 0) != refused)
      report_error($sformatf("STATUS %h at the end of a passing BIST run, refused start %0d", status, refused));
  endtask

  task automatic accepted_bist(input bit start_again);
    bit [31:0] status;
    bit [31:0] cycles;
    longint setup;

    expect_idle();
    apb_write(BIST_CONTROL_ADDRESS, 32'h1, 1'b0);
    setup = apb_setup_cycle;
    @(posedge clk);
    first_ready_cycle = -1;
    first_probe_cycle = -1;
    first_dim_cycle = -1;

    // Traffic offered at once must wait for the end of the test
    for (int run = 0; run < 2; run++)
      make_random_run();
    apb_read(STATUS_ADDRESS, 1'b0, status);
    if (!(status & STATUS_BIST_RUNNING) || (status & (STATUS_BIST_DONE | STATUS_BIST_REFUSED)))
      report_error($sformatf("STATUS %h just after an accepted BIST start", status));

    // A start while the test runs is refused and the test goes on
    if (start_again) begin
      apb_write(BIST_CONTROL_ADDRESS, 32'h1, 1'b0);
      expect_register(STATUS_ADDRESS, STATUS_BIST_RUNNING | STATUS_BIST_REFUSED, "STATUS after a start during BIST");
    end
    wait_bist_done(start_again, status);
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL");
    apb_read(BIST_CYCLES_ADDRESS, 1'b0, cycles);
    $display("BIST_CYCLES %0d", cycles);
    if (cycles < MARCH_OPERATIONS || cycles > BIST_CYCLE_LIMIT)
      report_error($sformatf("BIST_CYCLES %0d outside %0d to %0d", cycles, MARCH_OPERATIONS, BIST_CYCLE_LIMIT));
    if (first_ready_cycle >= 0 && first_ready_cycle < setup + cycles)
      report_error($sformatf("ready high at cycle %0d during BIST (start no earlier than %0d, %0d cycles)",
                             first_ready_cycle, setup, cycles));
    wait_drained(8 * period + 3000);
  endtask

  task automatic refused_bist(input string situation, input bit [31:0] cycles_before);
    bit [31:0] status;
    apb_write(BIST_CONTROL_ADDRESS, 32'h1, 1'b0);
    apb_read(STATUS_ADDRESS, 1'b0, status);
    if (!(status & STATUS_BIST_REFUSED) || (status & STATUS_BIST_RUNNING) || !(status & STATUS_BIST_DONE)
        || !(status & STATUS_BUSY))
      report_error($sformatf("STATUS %h after a BIST start %s, expected busy, refused, previous run done", status,
                             situation));
    expect_register(BIST_CYCLES_ADDRESS, cycles_before, "BIST_CYCLES after a refused start");
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL after a refused start");
  endtask

  task automatic test_bist();
    bit [31:0] status;
    bit [31:0] cycles;

    apb_read(STATUS_ADDRESS, 1'b0, status);
    if (status !== 32'h0)
      report_error($sformatf("STATUS %h after reset, expected 0", status));
    expect_register(BIST_FAIL_ADDRESS, 32'h0, "BIST_FAIL after reset");
    expect_register(BIST_CYCLES_ADDRESS, 32'h0, "BIST_CYCLES after reset");
    accepted_bist(1'b1);
    apb_read(BIST_CYCLES_ADDRESS, 1'b0, cycles);
    $display("FIGURE bist_cycles %0d", cycles);

    // Refused with a run inside the input
    for (int run = 0; run < 3; run++)
      make_plain_run(RUN_BEATS);
    wait (current_beats > 20);
    refused_bist("with a run coming in", cycles);
    wait_drained(8 * period + 3000);

    // Refused with the run's rows inside the sort engine only
    make_plain_run(RUN_BEATS);
    wait (runs_closed == runs_queued);
    wait_cycles(period / 2);
    refused_bist("with rows in the sort engine", cycles);
    wait_drained(8 * period + 3000);

    // Refused with a table alone inside
    add_table_row(1, 1);
    add_table_row(2, 2);
    queue_table();
    wait (tables_closed == tables_queued);
    wait_cycles(20);
    refused_bist("with a table inside", cycles);
    add_row(1, 5);
    add_row(2, 6);
    queue_run();
    wait_drained(4 * period + 2000);

    // Refused with results held inside
    res_hold = 1'b1;
    make_plain_run(RUN_BEATS);
    wait (runs_closed == runs_queued);
    wait_cycles(3 * period);
    refused_bist("with results inside", cycles);
    res_hold = 1'b0;
    wait_drained(4 * period + 2000);

    // Accepted again, refusal cleared, then traffic
    accepted_bist(1'b0);
    traffic_running = 1'b1;
    for (int run = 0; run < 3; run++)
      make_random_run();
    wait_drained(12 * period + 4000);
    stop_stalls();
    check_counters();
    expect_idle();
  endtask

  // BIST WITH FAULTY MACROS
  // Run with the fault models and +faulty_macro=u_ram.u_macro +fault=coupling. Every run-store macro then has a
  // coupling fault whose flipped bit only the final r0 element reads, about 2,500 cycles after the start, and each
  // staging macro has its stuck cell, which element 2 finds.
  localparam int COUPLING_QUIET = 2250;          // late in element 4

  task automatic test_bist_fault();
    string macro;
    string kind;
    int index;
    bit [17:0] expected;
    bit [31:0] data;
    bit [31:0] status;
    longint setup;

    // Fail bits of the named macros
    expected = '0;
    kind = "";
    void'($value$plusargs("fault=%s", kind));
    if (!$value$plusargs("faulty_macro=%s", macro))
      report_error("bist_fault needs +faulty_macro");
    else if (macro == "u_ram.u_macro")
      expected = '1;
    else if ($sscanf(macro, "g_ram_a[%d]", index) == 1 && index >= 0 && index < 8)
      expected[index] = 1'b1;
    else if ($sscanf(macro, "g_ram_b[%d]", index) == 1 && index >= 0 && index < 8)
      expected[8 + index] = 1'b1;
    else
      report_error($sformatf("no run-store macro index for +faulty_macro=%s", macro));
    if (kind != "coupling")
      report_error($sformatf("bist_fault needs +fault=coupling, got '%s'", kind));

    expect_idle();
    apb_write(BIST_CONTROL_ADDRESS, 32'h1, 1'b0);
    setup = apb_setup_cycle;

    // Nothing in the run store may fail before the final element
    while (cycle < setup + COUPLING_QUIET)
      @(posedge clk);
    apb_read(BIST_FAIL_ADDRESS, 1'b0, data);
    if (data[15:0] !== 16'h0)
      report_error($sformatf("BIST_FAIL %h before the final r0 element, no run-store macro may fail yet", data));

    // Every faulty macro fails by the end
    status = '0;
    while (!(status & STATUS_BIST_DONE)) begin
      wait_cycles(300);
      apb_read(STATUS_ADDRESS, 1'b0, status);
      if (cycle - setup > BIST_CYCLE_LIMIT + 2000) begin
        report_error($sformatf("BIST not done after %0d cycles, STATUS %h", cycle - setup, status));
        finish_bench();
      end
    end
    if (status !== (STATUS_BIST_DONE | STATUS_BIST_FAIL))
      report_error($sformatf("STATUS %h at the end of a failing BIST run", status));
    expect_register(BIST_FAIL_ADDRESS, {14'd0, expected}, "BIST_FAIL with faulty macros");
    apb_read(BIST_CYCLES_ADDRESS, 1'b0, data);
    if (data < MARCH_OPERATIONS || data > BIST_CYCLE_LIMIT)
      report_error($sformatf("BIST_CYCLES %0d outside %0d to %0d", data, MARCH_OPERATIONS, BIST_CYCLE_LIMIT));
  endtask

  // CROSS-CHECK AGAINST THE REFERENCE MODEL
  bit [267:0] case_words [0:CASE_WORDS-1];

  task automatic test_model();
    bit [267:0] word;
    int index;
    int counters_seen;
    bit ended;
    bit [31:0] value;

    for (int entry = 0; entry < CASE_WORDS; entry++)
      case_words[entry] = '0;
    $readmemh(CASE_FILE, case_words);
    index = 0;
    ended = 1'b0;
    file_beats.delete();
    while (!ended && index < CASE_WORDS) begin
      word = case_words[index];
      index++;
      case (word[267:260])
        TAG_PROBE:
          probe_queue.push_back(word[256:0]);
        TAG_DIM: begin
          dim_queue.push_back({word[256], word[127:0]});
          if (word[256])
            tables_queued++;
        end
        // Overlong runs make the run count the model's, not the number of probe_last beats
        TAG_RESULT: begin
          file_beats.push_back(word[256:0]);
          if (word[256])
            runs_queued++;
        end
        TAG_COUNTER: ;
        TAG_END:
          ended = 1'b1;
        default: begin
          report_error($sformatf("%s: unreadable word %0d", CASE_FILE, index));
          ended = 1'b1;
        end
      endcase
    end
    if (!ended || file_beats.size() == 0) begin
      report_error($sformatf("%s is missing, empty or has no end word", CASE_FILE));
      finish_bench();
    end

    file_check = 1'b1;
    traffic_running = 1'b1;
    wait_drained(60 * period + 10000);
    stop_stalls();
    if (file_beats.size() != 0)
      report_error($sformatf("%0d result beats of the model never came out", file_beats.size()));
    file_check = 1'b0;

    counters_seen = 0;
    for (int entry = 0; entry < index; entry++) begin
      word = case_words[entry];
      if (word[267:260] == TAG_COUNTER) begin
        expect_register(word[43:32], word[31:0], $sformatf("counter at %h against the model", word[43:32]));
        counters_seen++;
      end
    end
    if (counters_seen != 7)
      report_error($sformatf("%0d counters in %s, expected 7", counters_seen, CASE_FILE));
    check_counters();
    expect_idle();
  endtask

  // MAIN
  string test_name = "workload";
  int seed = 1;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    for (int stream = 0; stream < 4; stream++)
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 * (4 * seed + stream + 1) ^ 64'hD1B5_4A32_D192_ED03;
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period_ns, pclk_period_ns);

    start_up();
    read_identity();
    watchdog_cycles = cycle + 300000;

    if (test_name == "workload")
      test_workload();
    else if (test_name == "random")
      test_random();
    else if (test_name == "ordered")
      test_ordered();
    else if (test_name == "errors")
      test_errors();
    else if (test_name == "patterns")
      test_patterns();
    else if (test_name == "skew")
      test_skew();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "apb_reset")
      test_apb_reset();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "bist_fault")
      test_bist_fault();
    else if (test_name == "model")
      test_model();
    else if (test_name == "short_runs")
      test_short_runs();
    else if (test_name == "shuffled_chunks")
      test_shuffled_chunks();
    else
      report_error($sformatf("unknown test %s", test_name));

    $display("test %s: %0d runs, %0d records, %0d cycles", test_name, total_trailers, total_records, cycle);
`ifdef GJU_DESIGN_PROBES
    report_latency(test_name == "workload");
`else
    $display("latency: not timed, the bench was built without GJU_DESIGN_PROBES");
`endif
    finish_bench();
  end

endmodule
