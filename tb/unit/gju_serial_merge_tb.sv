`timescale 1ns/1ps

module gju_serial_merge_tb;

  typedef logic [63:0] row_t;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // One merge of each block length, each with its own driver and checks
  genvar stage;
  generate
    for (stage = 0; stage < 3; stage = stage + 1) begin : g_merge
      localparam BLOCK = 4 << stage;

      logic        rst = 1'b1;
      logic        in_valid;
      logic [63:0] in_row;
      wire         in_ready;
      wire         out_valid;
      wire [63:0]  out_row;
      logic        out_ready;
      wire         busy;

      gju_serial_merge #(.BLOCK(BLOCK)) dut (
        .clk         (clk),
        .rst         (rst),
        .test_enable (1'b0),
        .in_valid    (in_valid),
        .in_row      (in_row),
        .in_ready    (in_ready),
        .out_valid   (out_valid),
        .out_row     (out_row),
        .out_ready   (out_ready),
        .busy        (busy)
      );

      row_t        stimulus[$];
      row_t        expected[$];
      row_t        received[$];
      int unsigned out_cycles[$];
      int unsigned cycle;
      int          gap_percent;
      int          ready_percent;
      int          peak;
      int          errors;
      bit          done;

      always @(posedge clk)
        cycle <= cycle + 1;

      always @(posedge clk) begin
        if (rst)
          in_valid <= 1'b0;
        else begin
          if (in_valid && in_ready)
            void'(stimulus.pop_front());
          if (in_valid && !in_ready)
            in_valid <= 1'b1;
          else if (stimulus.size() > 0 && $urandom_range(99) >= gap_percent) begin
            in_valid <= 1'b1;
            in_row <= stimulus[0];
          end else
            in_valid <= 1'b0;
        end
      end

      always @(negedge clk)
        out_ready = $urandom_range(99) < ready_percent;

      always @(posedge clk) begin
        if (!rst) begin
          if (out_valid && out_ready) begin
            received.push_back(out_row);
            out_cycles.push_back(cycle);
          end
          if (dut.stored > peak)
            peak = dut.stored;
        end
      end

      function automatic logic [31:0] make_key(int pattern, int index);
        case (pattern)
          0: return index;
          1: return 32'hFFFF_0000 - index;
          2: return 32'h0000_0042;
          3: return $urandom_range(7);
          default: return $urandom;
        endcase
      endfunction

      task automatic push_blocks(int pattern, int blocks);
        row_t block[$];
        for (int b = 0; b < blocks; b++) begin
          block.delete();
          for (int i = 0; i < BLOCK; i++)
            block.push_back({make_key(pattern, b * BLOCK + i), $urandom});
          block.sort() with (item[63:32]);
          foreach (block[i]) begin
            stimulus.push_back(block[i]);
            expected.push_back(block[i]);
          end
        end
      endtask

      task automatic check(string name, bit full_rate);
        row_t got[$];
        row_t want[$];
        int pairs = expected.size() / (2 * BLOCK);
        if (received.size() != expected.size()) begin
          $display("merge %0d %s: %0d rows out of %0d", BLOCK, name, received.size(), expected.size());
          errors++;
          return;
        end
        for (int p = 0; p < pairs; p++) begin
          got = received[2*BLOCK*p : 2*BLOCK*p+2*BLOCK-1];
          want = expected[2*BLOCK*p : 2*BLOCK*p+2*BLOCK-1];
          for (int i = 1; i < 2 * BLOCK; i++)
            if (got[i][63:32] < got[i-1][63:32]) begin
              $display("merge %0d %s: pair %0d out of order", BLOCK, name, p);
              errors++;
              return;
            end
          got.sort();
          want.sort();
          for (int i = 0; i < 2 * BLOCK; i++)
            if (got[i] != want[i]) begin
              $display("merge %0d %s: pair %0d lost or changed a row", BLOCK, name, p);
              errors++;
              return;
            end
        end
        if (full_rate && out_cycles[$] - out_cycles[0] != received.size() - 1) begin
          $display("merge %0d %s: %0d bubbles", BLOCK, name, out_cycles[$] - out_cycles[0] - received.size() + 1);
          errors++;
        end
        if (peak > BLOCK + 1) begin
          $display("merge %0d %s: holds %0d rows", BLOCK, name, peak);
          errors++;
        end
        if (busy) begin
          $display("merge %0d %s: busy when empty", BLOCK, name);
          errors++;
        end
        $display("merge %0d %-16s %0d pairs, at most %0d rows held", BLOCK, name, pairs, peak);
      endtask

      task automatic run_case(string name, int patterns[$], int gaps, int ready);
        rst = 1'b1;
        stimulus.delete();
        expected.delete();
        received.delete();
        out_cycles.delete();
        peak = 0;
        gap_percent = gaps;
        ready_percent = ready;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        foreach (patterns[i])
          push_blocks(patterns[i], 8);
        for (int waited = 0; received.size() < expected.size() && waited < 20000; waited++)
          @(posedge clk);
        repeat (2) @(posedge clk);
        check(name, gaps == 0 && ready == 100);
      endtask

      initial begin
        errors = 0;
        done = 1'b0;
        cycle = 0;
        in_row = 64'h0;
        gap_percent = 0;
        ready_percent = 100;
        run_case("full rate", {0, 1, 2, 3, 4, 4}, 0, 100);
        run_case("input gaps", {4, 3, 4, 0}, 40, 100);
        run_case("output stalls", {4, 1, 3, 4}, 0, 50);
        run_case("both", {4, 2, 4, 3, 4}, 30, 60);
        done = 1'b1;
      end
    end
  endgenerate

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    wait (g_merge[0].done && g_merge[1].done && g_merge[2].done);
    if (g_merge[0].errors + g_merge[1].errors + g_merge[2].errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #500000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
