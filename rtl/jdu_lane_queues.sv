// ============================================================================
// jdu_lane_queues.sv  Sixteen lane queues with head outputs
// ============================================================================

module jdu_lane_queues
  import jdu_pkg::*;
(
  input  logic                core_clk,
  input  logic                gated_clk,
  input  logic                row_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // from S3
  input  logic                write,
  input  logic [3:0]          write_lane,
  input  issue_word_t         write_word,

  // lanes
  input  logic [LANES-1:0]    lane_grant,
  output logic [LANES-1:0]    lane_enqueue,
  output logic [LANES*32-1:0] lane_head,

  // slot returns and gate enable
  output logic [LANES-1:0]    slot_release,
  output logic                busy
);

  logic [LANES-1:0] lane_write;
  logic [LANES-1:0] not_empty;

  always_comb begin
    lane_write = '0;
    lane_write[write_lane] = write;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    jdu_queue_lane u_queue (
      .core_clk     (core_clk),
      .gated_clk    (gated_clk),
      .row_clk      (row_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write        (lane_write[lane]),
      .write_word   (write_word),
      .grant        (lane_grant[lane]),
      .enqueue      (lane_enqueue[lane]),
      .head         (lane_head[32*lane +: 32]),
      .slot_release (slot_release[lane]),
      .not_empty    (not_empty[lane])
    );
  end

  assign busy = (|not_empty) | (|slot_release);

endmodule
