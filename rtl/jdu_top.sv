// ============================================================================
// jdu_top.sv  Job dispatcher top level
// ============================================================================

module jdu_top
  import jdu_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out,

  // ingress
  input  logic          ingress_valid,
  output logic          ingress_ready,
  input  logic [95:0]   ingress_job,

  // lane issue
  output logic [15:0]   lane_issue_valid,
  input  logic [15:0]   lane_issue_ready,
  output logic [511:0]  lane_issue_word,

  // lane completion
  input  logic [15:0]   lane_cpl_valid,
  output logic [15:0]   lane_cpl_ready,
  input  logic [511:0]  lane_cpl_word,

  // host completion
  output logic          host_cpl_valid,
  input  logic          host_cpl_ready,
  output logic [31:0]   host_cpl_word,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

endmodule
