// Scan shift through all 16 chains of the gate-level netlist.
`timescale 1ns/1ps

module gju_scan_shift_tb;

  `include "chains.vh"

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_CYCLES = 128;            // cycles compared at scan_out beyond the longest chain
  localparam int REPORT_LIMIT = 4;              // mismatch lines printed per chain

  // DEVICE UNDER TEST
  // clk and pclk come from one source in shift mode, so the lockup latch sees pclk in phase with the core clock.
  logic          shift_clock = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire  [255:0]  res_data;
  wire           res_valid;
  wire           res_last;
  wire           probe_ready;
  wire           dim_ready;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;

  gju dut (
    .clk         (shift_clock),
    .rst_n       (1'b0),
    .pclk        (shift_clock),
    .presetn     (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .probe_data  (256'd0),
    .probe_valid (1'b0),
    .probe_last  (1'b0),
    .probe_ready (probe_ready),
    .dim_data    (128'd0),
    .dim_valid   (1'b0),
    .dim_last    (1'b0),
    .dim_ready   (dim_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_last    (res_last),
    .res_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // PATTERN
  // One xorshift sequence per chain, turned into runs of random length (eight bits on average) because the event
  // count of the netlist grows with the toggle rate of the chains. shifted_in holds the bit taken at the last edge in
  // bit 0 and older bits above.
  logic [31:0] random_state [0:CHAIN_COUNT - 1];
  logic [CHAIN_COUNT * CHAIN_STRIDE - 1:0] shifted_in = '0;
  logic [CHAIN_STRIDE - 1:0] inversion = '0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // RESULTS
  int out_compared [0:CHAIN_COUNT - 1];
  int out_errors [0:CHAIN_COUNT - 1];
  int state_errors [0:CHAIN_COUNT - 1];
  int unknown_errors [0:CHAIN_COUNT - 1];
  int first_error_position [0:CHAIN_COUNT - 1];

  task automatic check_chains(input int cycle);
    int length;
    logic expected_out;
    logic [CHAIN_STRIDE - 1:0] state;
    logic [CHAIN_STRIDE - 1:0] expected;
    logic [CHAIN_STRIDE - 1:0] valid;

    sample_chain_state();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      length = chain_length(chain);
      if (cycle + 1 >= length) begin
        valid = (length == CHAIN_STRIDE) ? '1 : ((CHAIN_STRIDE'(1) << length) - 1);
        state = chain_state[chain * CHAIN_STRIDE +: CHAIN_STRIDE] & valid;
        expected = (shifted_in[chain * CHAIN_STRIDE +: CHAIN_STRIDE] ^ inversion) & valid;

        // Flop outputs
        if (^state === 1'bx) begin
          unknown_errors[chain]++;
          if (unknown_errors[chain] <= REPORT_LIMIT)
            $display("chain %0d: unknown flop output after cycle %0d", chain, cycle);
        end
        if (state !== expected) begin
          state_errors[chain]++;
          if (state_errors[chain] == 1)
            for (int position = 0; position < length; position++)
              if (state[position] !== expected[position] && first_error_position[chain] < 0)
                first_error_position[chain] = position;
          if (state_errors[chain] <= REPORT_LIMIT)
            $display("chain %0d: flop outputs differ from the shifted pattern after cycle %0d", chain, cycle);
        end

        // Chain output
        expected_out = shifted_in[chain * CHAIN_STRIDE + length - 1] ^ (length % 2);
        out_compared[chain]++;
        if (scan_out[chain] !== expected_out) begin
          out_errors[chain]++;
          if (out_errors[chain] <= REPORT_LIMIT)
            $display("chain %0d: scan_out %b after cycle %0d, expected %b", chain, scan_out[chain], cycle,
                     expected_out);
        end
      end
    end
  endtask

  // SHIFT
  initial begin : main
    int longest;
    int shortest;
    int cycles;
    int failed;
    string position_note;

    longest = 0;
    shortest = CHAIN_STRIDE;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      random_state[chain] = 32'h1234_5678 + 32'h9E37_79B9 * (chain + 1);
      out_compared[chain] = 0;
      out_errors[chain] = 0;
      state_errors[chain] = 0;
      unknown_errors[chain] = 0;
      first_error_position[chain] = -1;
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
      if (chain_length(chain) < shortest)
        shortest = chain_length(chain);
    end
    cycles = longest + EXTRA_CYCLES;
    for (int position = 0; position < CHAIN_STRIDE; position += 2)
      inversion[position] = 1'b1;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAIN_COUNT, longest, cycles);

    // Each bit is applied half a period before the edge that takes it. A chain is checked a quarter period after
    // each edge once it is full.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        random_state[chain] = next_random(random_state[chain]);
        if (random_state[chain][31:29] == 3'd0)
          scan_in[chain] = ~scan_in[chain];
        shifted_in[chain * CHAIN_STRIDE +: CHAIN_STRIDE] =
          {shifted_in[chain * CHAIN_STRIDE +: CHAIN_STRIDE - 1], scan_in[chain]};
      end
      #(PERIOD_NS / 2.0) shift_clock = 1'b1;
      #(PERIOD_NS / 4.0);
      if (cycle + 1 >= shortest)
        check_chains(cycle);
      #(PERIOD_NS / 4.0) shift_clock = 1'b0;
      if (cycle % 500 == 499)
        $display("scan shift: %0d cycles", cycle + 1);
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (out_compared[chain] == 0 || out_errors[chain] != 0 || state_errors[chain] != 0
          || unknown_errors[chain] != 0) begin
        failed++;
        position_note = "";
        if (first_error_position[chain] >= 0)
          position_note = $sformatf(" (first at position %0d)", first_error_position[chain]);
        $display({"FAIL chain %2d: %0d flops, scan_out %0d of %0d bits wrong, ",
                  "%0d cycles with flops off pattern%s, %0d cycles with unknown flops"},
                 chain, chain_length(chain), out_errors[chain], out_compared[chain], state_errors[chain],
                 position_note, unknown_errors[chain]);
      end else begin
        $display("PASS chain %2d: %0d flops, scan_out %0d of %0d bits, every flop on pattern and known after load",
                 chain, chain_length(chain), out_compared[chain], out_compared[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    $fatal(1);
  end

endmodule
