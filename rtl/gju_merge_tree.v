// Merge tree of LANES-1 folded merge units that turns the lane heads into one sorted beat stream.
module gju_merge_tree #(
  parameter LANES = 4
) (
  input                         clk,
  input                         rst,
  input                         test_enable,
  input  [LANES-1:0]            head_valid,
  input  [64*LANES*LANES-1:0]   head_beat,
  input  [LANES-1:0]            head_parity,
  output [LANES-1:0]            head_pop,
  output reg                    tree_valid,
  output reg [64*LANES-1:0]     tree_beat,
  output reg                    tree_parity,
  input                         tree_ready,
  output                        busy
);

  localparam BEAT_BITS = 64 * LANES;
  localparam LANE_BEATS = 1024 / LANES / LANES;
  localparam LEAVES = LANES / 2;

  wire root_emit;
  wire [BEAT_BITS-1:0] root_beat;
  wire root_parity;
  wire root_busy;
  wire root_advance = ~tree_valid | tree_ready;
  wire [LEAVES-1:0] leaf_busy;
  wire [LEAVES-1:0] queue_busy;

  genvar leaf;
  generate
    if (LANES == 2) begin : g_single
      assign leaf_busy = 1'b0;
      assign queue_busy = 1'b0;

      gju_merge_unit #(
        .LANES       (LANES),
        .INPUT_BEATS (LANE_BEATS)
      ) u_root (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .in_valid    (head_valid),
        .in_beat     (head_beat),
        .in_parity   (head_parity),
        .in_pop      (head_pop),
        .advance     (root_advance),
        .emit        (root_emit),
        .emit_beat   (root_beat),
        .emit_parity (root_parity),
        .busy        (root_busy)
      );
    end else begin : g_leaves
      wire [LEAVES-1:0] queue_valid;
      wire [LEAVES*BEAT_BITS-1:0] queue_beat;
      wire [LEAVES-1:0] queue_parity;
      wire [LEAVES-1:0] queue_pop;

      for (leaf = 0; leaf < LEAVES; leaf = leaf + 1) begin : g_leaf
        wire emit;
        wire [BEAT_BITS-1:0] emit_beat;
        wire emit_parity;
        wire space;

        gju_merge_unit #(
          .LANES       (LANES),
          .INPUT_BEATS (LANE_BEATS)
        ) u_leaf (
          .clk         (clk),
          .rst         (rst),
          .test_enable (test_enable),
          .in_valid    (head_valid[2*leaf +: 2]),
          .in_beat     (head_beat[2*leaf*BEAT_BITS +: 2*BEAT_BITS]),
          .in_parity   (head_parity[2*leaf +: 2]),
          .in_pop      (head_pop[2*leaf +: 2]),
          .advance     (space),
          .emit        (emit),
          .emit_beat   (emit_beat),
          .emit_parity (emit_parity),
          .busy        (leaf_busy[leaf])
        );

        gju_beat_queue #(
          .LANES (LANES)
        ) u_queue (
          .clk         (clk),
          .rst         (rst),
          .test_enable (test_enable),
          .push        (emit),
          .push_beat   (emit_beat),
          .push_parity (emit_parity),
          .space       (space),
          .out_valid   (queue_valid[leaf]),
          .out_beat    (queue_beat[leaf*BEAT_BITS +: BEAT_BITS]),
          .out_parity  (queue_parity[leaf]),
          .out_pop     (queue_pop[leaf]),
          .busy        (queue_busy[leaf])
        );
      end

      gju_merge_unit #(
        .LANES       (LANES),
        .INPUT_BEATS (LEAVES * LANE_BEATS)
      ) u_root (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .in_valid    (queue_valid),
        .in_beat     (queue_beat),
        .in_parity   (queue_parity),
        .in_pop      (queue_pop),
        .advance     (root_advance),
        .emit        (root_emit),
        .emit_beat   (root_beat),
        .emit_parity (root_parity),
        .busy        (root_busy)
      );
    end
  endgenerate

  // OUTPUT REGISTER
  wire output_clock;

  gju_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (root_emit),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always @(posedge output_clock) begin
    tree_beat <= root_beat;
    tree_parity <= root_parity;
  end

  always @(posedge clk) begin
    if (rst)
      tree_valid <= 1'b0;
    else if (root_emit)
      tree_valid <= 1'b1;
    else if (tree_ready)
      tree_valid <= 1'b0;
  end

  assign busy = tree_valid | root_busy | (|leaf_busy) | (|queue_busy);

endmodule
