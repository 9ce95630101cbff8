// Sort-merge groupjoin unit: probe runs sorted, joined with dimension tables and aggregated per key.
module gju #(
  parameter LANES = 2
) (
  input          clk,
  input          rst_n,
  input          pclk,
  input          presetn,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,

  input  [255:0] probe_data,
  input          probe_valid,
  input          probe_last,
  output         probe_ready,

  input  [127:0] dim_data,
  input          dim_valid,
  input          dim_last,
  output         dim_ready,

  output [255:0] res_data,
  output         res_valid,
  output         res_last,
  input          res_ready,

  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr
);

  localparam BANKS_PER_LANE = 2 * (4 / LANES);   // level-A banks of one lane, both parities

  // RESETS AND TEST CONTROL
  wire rst;
  wire prst;
  wire test_enable = test_mode | scan_en;

  gju_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  gju_reset_sync u_apb_reset (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .test_mode   (test_mode),
    .rst         (prst)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 16'b0;

  // BIST BROADCAST
  wire        bist_start;
  wire        bist_running;
  wire        bist_done;
  wire [15:0] bist_cycles;
  wire        bist_active;
  wire        bist_write;
  wire        bist_read;
  wire [7:0]  bist_addr;
  wire        bist_data;
  wire        bist_compare;
  wire        bist_expect;
  wire        bist_clear;
  wire [17:0] bist_fail;

  gju_mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .start        (bist_start),
    .running      (bist_running),
    .done         (bist_done),
    .cycles       (bist_cycles),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  // PROBE INPUT
  // The start pulse closes the ports one cycle before the controller reports running
  wire               ports_enable = ~(bist_start | bist_running);
  wire               input_probe_ready;
  wire [LANES-1:0]   input_lane_valid;
  wire [64*LANES-1:0] input_lane_row;
  wire [LANES-1:0]   input_lane_ready;
  wire [2:0]         stat_probe_rows;
  wire [2:0]         stat_reserved_rows;
  wire               stat_framing_error;
  wire               input_busy;

  gju_input #(.LANES(LANES)) u_input (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .enable             (ports_enable),
    .probe_data         (probe_data),
    .probe_valid        (probe_valid),
    .probe_last         (probe_last),
    .probe_ready        (input_probe_ready),
    .lane_valid         (input_lane_valid),
    .lane_row           (input_lane_row),
    .lane_ready         (input_lane_ready),
    .stat_rows          (stat_probe_rows),
    .stat_reserved      (stat_reserved_rows),
    .stat_framing_error (stat_framing_error),
    .busy               (input_busy)
  );

  // LANES AND LEVEL-A STORES
  wire [LANES-1:0]    lane_out_valid;
  wire [64*LANES-1:0] lane_out_row;
  wire                lane_pop;
  wire [LANES-1:0]    lane_busy;

  wire [7:0]     level_a_ce;
  wire [7:0]     level_a_we;
  wire [8*8-1:0] level_a_addr;
  wire [64*8-1:0] level_a_wdata;
  wire [64*8-1:0] level_a_rdata;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      gju_lane #(.LANES(LANES), .LANE(lane)) u_lane (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .in_valid    (input_lane_valid[lane]),
        .in_row      (input_lane_row[64*lane +: 64]),
        .in_ready    (input_lane_ready[lane]),
        .bank_ce     (level_a_ce[BANKS_PER_LANE*lane +: BANKS_PER_LANE]),
        .bank_we     (level_a_we[BANKS_PER_LANE*lane +: BANKS_PER_LANE]),
        .bank_addr   (level_a_addr[8*BANKS_PER_LANE*lane +: 8*BANKS_PER_LANE]),
        .bank_wdata  (level_a_wdata[64*BANKS_PER_LANE*lane +: 64*BANKS_PER_LANE]),
        .bank_rdata  (level_a_rdata[64*BANKS_PER_LANE*lane +: 64*BANKS_PER_LANE]),
        .out_valid   (lane_out_valid[lane]),
        .out_row     (lane_out_row[64*lane +: 64]),
        .out_pop     (lane_pop),
        .busy        (lane_busy[lane])
      );
    end
  endgenerate

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_ram_a
      sram_run_store u_ram (
        .clk          (clk),
        .rst          (rst),
        .ce           (level_a_ce[bank]),
        .we           (level_a_we[bank]),
        .addr         (level_a_addr[8*bank +: 8]),
        .wdata        (level_a_wdata[64*bank +: 64]),
        .rdata        (level_a_rdata[64*bank +: 64]),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[bank])
      );
    end
  endgenerate

  // LEVEL-B STORES AND MERGE LEVELS
  wire [7:0]      level_b_ce;
  wire [7:0]      level_b_we;
  wire [8*8-1:0]  level_b_addr;
  wire [64*8-1:0] level_b_wdata;
  wire [64*8-1:0] level_b_rdata;

  wire [LANES-1:0]          head_valid;
  wire [64*LANES*LANES-1:0] head_beat;
  wire [LANES-1:0]          head_parity;
  wire [LANES-1:0]          head_pop;
  wire                      level_b_busy;

  gju_level_b #(.LANES(LANES)) u_level_b (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .lane_valid  (lane_out_valid),
    .lane_row    (lane_out_row),
    .lane_pop    (lane_pop),
    .bank_ce     (level_b_ce),
    .bank_we     (level_b_we),
    .bank_addr   (level_b_addr),
    .bank_wdata  (level_b_wdata),
    .bank_rdata  (level_b_rdata),
    .head_valid  (head_valid),
    .head_beat   (head_beat),
    .head_parity (head_parity),
    .head_pop    (head_pop),
    .busy        (level_b_busy)
  );

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_ram_b
      sram_run_store u_ram (
        .clk          (clk),
        .rst          (rst),
        .ce           (level_b_ce[bank]),
        .we           (level_b_we[bank]),
        .addr         (level_b_addr[8*bank +: 8]),
        .wdata        (level_b_wdata[64*bank +: 64]),
        .rdata        (level_b_rdata[64*bank +: 64]),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[8 + bank])
      );
    end
  endgenerate

  wire                tree_valid;
  wire [64*LANES-1:0] tree_beat;
  wire                tree_parity;
  wire                tree_ready;
  wire                tree_busy;

  gju_merge_tree #(.LANES(LANES)) u_merge_tree (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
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

  // DIMENSION INPUT AND STAGING
  wire           dim_input_ready;
  wire [1:0]     stage_we;
  wire [2*7-1:0] stage_waddr;
  wire [2*64-1:0] stage_wdata;
  wire [1:0]     stage_re;
  wire [2*7-1:0] stage_raddr;
  wire [2*64-1:0] stage_rdata;
  wire           dim_out_valid;
  wire [127:0]   dim_out_beat;
  wire           dim_out_last;
  wire           dim_out_pop;
  wire [1:0]     stat_dim_rows;
  wire [1:0]     stat_order_errors;
  wire           dim_busy;

  gju_dim_input u_dim_input (
    .clk               (clk),
    .rst               (rst),
    .enable            (ports_enable),
    .dim_data          (dim_data),
    .dim_valid         (dim_valid),
    .dim_last          (dim_last),
    .dim_ready         (dim_input_ready),
    .stage_we          (stage_we),
    .stage_waddr       (stage_waddr),
    .stage_wdata       (stage_wdata),
    .stage_re          (stage_re),
    .stage_raddr       (stage_raddr),
    .stage_rdata       (stage_rdata),
    .dim_out_valid     (dim_out_valid),
    .dim_out_beat      (dim_out_beat),
    .dim_out_last      (dim_out_last),
    .dim_out_pop       (dim_out_pop),
    .stat_rows         (stat_dim_rows),
    .stat_order_errors (stat_order_errors),
    .busy              (dim_busy)
  );

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_stage
      sram_staging u_ram (
        .clk          (clk),
        .rst          (rst),
        .we           (stage_we[bank]),
        .waddr        (stage_waddr[7*bank +: 7]),
        .wdata        (stage_wdata[64*bank +: 64]),
        .re           (stage_re[bank]),
        .raddr        (stage_raddr[7*bank +: 7]),
        .rdata        (stage_rdata[64*bank +: 64]),
        .bist_active  (bist_active),
        .bist_write   (bist_write),
        .bist_read    (bist_read),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[16 + bank])
      );
    end
  endgenerate

  // JOIN, REDUCER AND RESULT PORT
  wire                 back_end_hold;
  wire                 join_valid;
  wire                 join_last;
  wire [64*LANES-1:0]  join_probe;
  wire [32*LANES-1:0]  join_payload;
  wire [LANES-1:0]     join_matched;
  wire [LANES-1:0]     join_end;
  wire                 join_busy;

  gju_join #(.LANES(LANES)) u_join (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .tree_valid    (tree_valid),
    .tree_beat     (tree_beat),
    .tree_parity   (tree_parity),
    .tree_ready    (tree_ready),
    .dim_out_valid (dim_out_valid),
    .dim_out_beat  (dim_out_beat),
    .dim_out_last  (dim_out_last),
    .dim_out_pop   (dim_out_pop),
    .hold          (back_end_hold),
    .join_valid    (join_valid),
    .join_last     (join_last),
    .join_probe    (join_probe),
    .join_payload  (join_payload),
    .join_matched  (join_matched),
    .join_end      (join_end),
    .busy          (join_busy)
  );

  wire [LANES-1:0]    record_valid;
  wire [32*LANES-1:0] record_key;
  wire [32*LANES-1:0] record_payload;
  wire [11*LANES-1:0] record_count;
  wire [42*LANES-1:0] record_sum;
  wire [32*LANES-1:0] record_minimum;
  wire [32*LANES-1:0] record_maximum;
  wire                trailer_valid;
  wire [2:0]          next_entries;
  wire                reducer_busy;

  gju_reducer #(.LANES(LANES)) u_reducer (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .hold           (back_end_hold),
    .join_valid     (join_valid),
    .join_last      (join_last),
    .join_probe     (join_probe),
    .join_payload   (join_payload),
    .join_matched   (join_matched),
    .join_end       (join_end),
    .record_valid   (record_valid),
    .record_key     (record_key),
    .record_payload (record_payload),
    .record_count   (record_count),
    .record_sum     (record_sum),
    .record_minimum (record_minimum),
    .record_maximum (record_maximum),
    .trailer_valid  (trailer_valid),
    .next_entries   (next_entries),
    .busy           (reducer_busy)
  );

  wire result_valid;
  wire stat_record;
  wire stat_run;
  wire result_busy;

  gju_result #(.LANES(LANES)) u_result (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .record_valid   (record_valid),
    .record_key     (record_key),
    .record_payload (record_payload),
    .record_count   (record_count),
    .record_sum     (record_sum),
    .record_minimum (record_minimum),
    .record_maximum (record_maximum),
    .trailer_valid  (trailer_valid),
    .next_entries   (next_entries),
    .hold           (back_end_hold),
    .res_data       (res_data),
    .res_valid      (result_valid),
    .res_last       (res_last),
    .res_ready      (res_ready),
    .stat_record    (stat_record),
    .stat_run       (stat_run),
    .busy           (result_busy)
  );

  wire back_end_busy = join_busy | reducer_busy | result_busy;

  // REGISTERS
  wire        request;
  wire [9:0]  request_address;
  wire        request_write;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire [31:0] acknowledge_rdata;
  wire        acknowledge_error;

  gju_apb_slave u_apb_slave (
    .pclk              (pclk),
    .prst              (prst),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_error (acknowledge_error)
  );

  wire busy = input_busy | (|lane_busy) | level_b_busy | tree_busy | dim_busy | back_end_busy;

  gju_regfile #(.LANES(LANES)) u_regfile (
    .clk                (clk),
    .rst                (rst),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .acknowledge_rdata  (acknowledge_rdata),
    .acknowledge_error  (acknowledge_error),
    .stat_probe_rows    (stat_probe_rows),
    .stat_reserved_rows (stat_reserved_rows),
    .stat_framing_error (stat_framing_error),
    .stat_dim_rows      (stat_dim_rows),
    .stat_order_errors  (stat_order_errors),
    .stat_record        (stat_record),
    .stat_run           (stat_run),
    .busy               (busy),
    .probe_transfer     (probe_valid & probe_ready),
    .dim_transfer       (dim_valid & dim_ready),
    .bist_start         (bist_start),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_cycles        (bist_cycles),
    .bist_fail          (bist_fail)
  );

  // HANDSHAKE GATING
  // The synchronized core reset closes every handshake in its first cycle, ahead of the flops it resets.
  assign probe_ready = input_probe_ready & ~rst;
  assign dim_ready = dim_input_ready & ~rst;
  assign res_valid = result_valid & ~rst;

endmodule
