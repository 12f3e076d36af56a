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

endmodule
