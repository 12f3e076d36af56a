// ============================================================================
// jdu_slice.sv  Flow slice: flow-state table, pipeline and lane queues
// ============================================================================

module jdu_slice
  import jdu_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out,

  // configuration
  input  logic [15:0]   lane_enable,

  // jobs
  input  logic          job_valid,
  input  logic [63:0]   job_op,
  output logic          job_credit,

  // completions
  input  logic          cpl_valid,
  input  logic [52:0]   cpl_op,
  output logic          cpl_credit,

  // retire results
  output logic          retire_valid,
  output logic [41:0]   retire_result,

  // lanes
  output logic [15:0]   lane_enqueue,
  input  logic [15:0]   lane_grant,
  output logic [511:0]  lane_head,
  output logic [15:0]   lane_held,

  // status
  output logic          clear_done,
  output logic          reject
);

  // ---------------------------------------------------------------------------
  // Reset and root clock gate
  // ---------------------------------------------------------------------------
  logic rst_n;
  logic gated_clk;
  logic row_clk;
  logic gate_enable;
  logic in_busy;
  logic pipe_busy;
  logic queue_busy;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // A grant always finds a queued word, which keeps the gate open, so the
  // grant itself stays out of the enable: it comes from across the die and
  // would meet the gate's early setup check.
  assign gate_enable = !rst_n | in_busy | pipe_busy | queue_busy;

  jdu_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The storage rows' own gates hang on a copy of the root gate, so that
  // the root gate's net carries flip-flops only and the copy's net gates
  // only, and the tree builder balances both at core_clk.
  jdu_clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // ---------------------------------------------------------------------------
  // Input FIFOs
  // ---------------------------------------------------------------------------
  logic     job_ready;
  job_op_t  job_head;
  logic     cpl_ready;
  cpl_op_t  cpl_head;
  logic     job_take;
  logic     cpl_take;
  logic     job_deciding;
  logic     job_commit;
  logic     job_replay;

  jdu_slice_in u_in (
    .core_clk     (core_clk),
    .gated_clk    (gated_clk),
    .row_clk      (row_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .job_valid    (job_valid),
    .job_op       (job_op),
    .job_credit   (job_credit),
    .cpl_valid    (cpl_valid),
    .cpl_op       (cpl_op),
    .cpl_credit   (cpl_credit),
    .job_ready    (job_ready),
    .job_head     (job_head),
    .cpl_ready    (cpl_ready),
    .cpl_head     (cpl_head),
    .job_take     (job_take),
    .cpl_take     (cpl_take),
    .job_deciding (job_deciding),
    .job_commit   (job_commit),
    .job_replay   (job_replay),
    .busy         (in_busy)
  );

  // ---------------------------------------------------------------------------
  // Flow-state pipeline
  // ---------------------------------------------------------------------------
  logic              queue_write;
  logic [3:0]        queue_lane;
  issue_word_t       queue_word;
  logic [LANES-1:0]  slot_release;

  jdu_flow_pipe u_pipe (
    .core_clk      (core_clk),
    .gated_clk     (gated_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lane_enable   (lane_enable),
    .job_ready     (job_ready),
    .job_head      (job_head),
    .cpl_ready     (cpl_ready),
    .cpl_head      (cpl_head),
    .job_take      (job_take),
    .cpl_take      (cpl_take),
    .job_deciding  (job_deciding),
    .job_commit    (job_commit),
    .job_replay    (job_replay),
    .queue_write   (queue_write),
    .queue_lane    (queue_lane),
    .queue_word    (queue_word),
    .slot_release  (slot_release),
    .retire_valid  (retire_valid),
    .retire_result (retire_result),
    .reject        (reject),
    .lane_held     (lane_held),
    .clear_done    (clear_done),
    .busy          (pipe_busy)
  );

  // ---------------------------------------------------------------------------
  // Lane queues
  // ---------------------------------------------------------------------------
  jdu_lane_queues u_queues (
    .core_clk     (core_clk),
    .gated_clk    (gated_clk),
    .row_clk      (row_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write        (queue_write),
    .write_lane   (queue_lane),
    .write_word   (queue_word),
    .lane_grant   (lane_grant),
    .lane_enqueue (lane_enqueue),
    .lane_head    (lane_head),
    .slot_release (slot_release),
    .busy         (queue_busy)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched by the flow, which drives scan_out itself.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
