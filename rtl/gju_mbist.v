// March C- controller that drives the BIST bus of every SRAM collar.
module gju_mbist (
  input             clk,
  input             rst,
  input             start,
  output            running,
  output            done,
  output     [15:0] cycles,
  output            bist_active,
  output            bist_write,
  output            bist_read,
  output     [7:0]  bist_addr,
  output            bist_data,
  output            bist_compare,
  output            bist_expect,
  output            bist_clear
);

  localparam [2:0] WRITE_ZERO      = 3'd0;  // up (w0)
  localparam [2:0] UP_READ_ZERO    = 3'd1;  // up (r0, w1)
  localparam [2:0] UP_READ_ONE     = 3'd2;  // up (r1, w0)
  localparam [2:0] DOWN_READ_ZERO  = 3'd3;  // down (r0, w1)
  localparam [2:0] DOWN_READ_ONE   = 3'd4;  // down (r1, w0)
  localparam [2:0] READ_ZERO       = 3'd5;  // up (r0)
  localparam [2:0] DRAIN           = 3'd6;

  // Drain covers the read pipe, the collar stage and the fail bit update
  localparam [7:0] DRAIN_LAST = 8'd3;

  reg        running_q;
  reg        done_q;
  reg [15:0] count;
  reg [2:0]  element;
  reg [7:0]  address;
  reg        second;      // write half of a read-write pair

  reg        write_q;
  reg        read_q;
  reg [7:0]  addr_q;
  reg        data_q;
  reg        clear_q;
  reg        compare_pipe;
  reg        compare_q;
  reg        expect_pipe;
  reg        expect_q;

  // ELEMENT DECODE
  wire pair_element = (element == UP_READ_ZERO) | (element == UP_READ_ONE) |
                      (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  wire zero_then_one = (element == UP_READ_ZERO) | (element == DOWN_READ_ZERO);
  wire one_then_zero = (element == UP_READ_ONE) | (element == DOWN_READ_ONE);
  wire down_element = (element == DOWN_READ_ZERO) | (element == DOWN_READ_ONE);
  wire element_end = (element == DRAIN) ? (address == DRAIN_LAST) : (address == 8'hFF) & (second | ~pair_element);

  wire step_write = (element == WRITE_ZERO) | (pair_element & second);
  wire step_read = (element == READ_ZERO) | (pair_element & ~second);
  wire step_data = (zero_then_one & second) | (one_then_zero & ~second);
  wire [7:0] step_address = down_element ? ~address : address;

  wire launch = start & ~running_q;

  // SEQUENCER
  always @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      element <= WRITE_ZERO;
      address <= 8'd0;
      second <= 1'b0;
    end else if (launch) begin
      running_q <= 1'b1;
      element <= WRITE_ZERO;
      address <= 8'd0;
      second <= 1'b0;
    end else if (running_q) begin
      done_q <= (element == DRAIN) & element_end;
      if (done_q)
        running_q <= 1'b0;

      if (pair_element & ~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        address <= element_end ? 8'd0 : address + 8'd1;
        if (element_end & (element != DRAIN))
          element <= element + 3'd1;
      end
    end
  end

  // CYCLE COUNT
  always @(posedge clk) begin
    if (rst)
      count <= 16'd0;
    else if (launch)
      count <= 16'd1;
    else if (running_q & ~done_q)
      count <= count + 16'd1;
  end

  // BIST BUS
  always @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      clear_q <= 1'b0;
      compare_pipe <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      write_q <= running_q & step_write;
      read_q <= running_q & step_read;
      clear_q <= launch;
      compare_pipe <= read_q;
      compare_q <= compare_pipe;
    end
  end

  // On a read, the data bit carries the expected value down the compare pipe
  always @(posedge clk) begin
    addr_q <= step_address;
    data_q <= step_data;
    expect_pipe <= data_q;
    expect_q <= expect_pipe;
  end

  assign running = running_q;
  assign done = done_q;
  assign cycles = count;
  assign bist_active = running_q;
  assign bist_write = write_q;
  assign bist_read = read_q;
  assign bist_addr = addr_q;
  assign bist_data = data_q;
  assign bist_compare = compare_q;
  assign bist_expect = expect_q;
  assign bist_clear = clear_q;

endmodule
