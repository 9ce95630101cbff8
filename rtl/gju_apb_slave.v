// APB3 slave that passes each access to the core clock domain by a four-phase handshake.
module gju_apb_slave (
  input         pclk,
  input         prst,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        request,
  output [9:0]  request_address,
  output        request_write,
  output [31:0] request_wdata,
  input         acknowledge,
  input  [31:0] acknowledge_rdata,
  input         acknowledge_error
);

  reg        request_q;
  reg [9:0]  address_q;
  reg        write_q;
  reg [31:0] wdata_q;
  reg        ready_q;
  reg        error_q;
  reg [31:0] prdata_q;

  wire acknowledge_synchronized;

  // Not reset, so that after an APB reset it still shows whether the core
  // has dropped the acknowledge of an abandoned request.
  gju_sync_cell u_acknowledge_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_synchronized)
  );

  // REQUEST
  // The request is raised in the setup phase, so apb_penable is not needed.
  // A new request waits until the previous handshake has returned to zero.
  wire raise = apb_psel & ~ready_q & ~request_q & ~acknowledge_synchronized;
  wire finish = request_q & acknowledge_synchronized;

  always @(posedge pclk) begin
    if (prst)
      request_q <= 1'b0;
    else if (raise)
      request_q <= 1'b1;
    else if (finish)
      request_q <= 1'b0;
  end

  // Held until the next request, and never reset, while the core samples them.
  always @(posedge pclk) begin
    if (raise) begin
      address_q <= apb_paddr[11:2];
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata;
    end
  end

  // COMPLETION
  always @(posedge pclk) begin
    if (prst) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      ready_q <= finish;
      error_q <= finish & acknowledge_error;
    end
  end

  always @(posedge pclk) begin
    if (finish)
      prdata_q <= acknowledge_error ? 32'd0 : acknowledge_rdata;
  end

  assign request = request_q;
  assign request_address = address_q;
  assign request_write = write_q;
  assign request_wdata = wdata_q;
  assign apb_prdata = prdata_q;
  assign apb_pready = ready_q;
  assign apb_pslverr = error_q;

endmodule
