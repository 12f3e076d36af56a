// ============================================================================
// jdu_lane_xbar.sv  Lane crossbar from slice queues to lane ports
// ============================================================================

module jdu_lane_xbar
  import jdu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // slices
  input  logic [SLICES-1:0][LANES-1:0]   slice_enqueue,
  output logic [SLICES-1:0][LANES-1:0]   slice_grant,
  input  logic [SLICES-1:0][511:0]       slice_head,
  input  logic [SLICES-1:0][LANES-1:0]   slice_held,

  // lane issue ports
  output logic [LANES-1:0]               lane_issue_valid,
  input  logic [LANES-1:0]               lane_issue_ready,
  output logic [LANES-1:0][31:0]         lane_issue_word,

  output logic [LANES-1:0]               lane_busy
);

  logic [LANES-1:0]  arrives;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SLICES-1:0]  enqueue;
    logic [SLICES-1:0]  held;
    logic [SLICES-1:0]  grant;
    logic [SLICES-1:0]  head_live;
    logic [31:0]        merged;
    logic               issued;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign enqueue[slice]           = slice_enqueue[slice][lane];
      assign held[slice]              = slice_held[slice][lane];
      assign slice_grant[slice][lane] = grant[slice];
      assign head_live[slice]         = slice_head[slice][32*lane +: 32] != '0;
    end

    // Only the granted slice drives a word, so the heads merge by OR
    assign merged = slice_head[0][32*lane +: 32] | slice_head[1][32*lane +: 32]
                  | slice_head[2][32*lane +: 32] | slice_head[3][32*lane +: 32];

    jdu_lane_arbiter u_arbiter (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .enqueue      (enqueue),
      .held         (held),
      .grant        (grant),
      .word_arrives (arrives[lane]),
      .issued       (issued),
      .busy         (lane_busy[lane])
    );

    jdu_lane_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (arrives[lane]),
      .write_data  (merged),
      .issue_valid (lane_issue_valid[lane]),
      .issue_word  (lane_issue_word[lane]),
      .issue_ready (lane_issue_ready[lane]),
      .issued      (issued)
    );

    `ifndef SYNTHESIS
    // Checks start once the reset has been held for four cycles. A random
    // start can show the reset low for a cycle or two before it has acted.
    bit [2:0] reset_cycles = '0;
    bit       checks_armed = 1'b0;

    always_ff @(posedge clk) begin
      if (rst_n !== 1'b0) begin
        reset_cycles <= '0;
      end else if (reset_cycles != 3'd7) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
      if (reset_cycles == 3'd4) begin
        checks_armed <= 1'b1;
      end
    end

    a_one_head: assert property (
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      $onehot0(head_live));

    // The output register's gate stays shut while no word arrives. That is
    // exact only while every head is zero outside its grant.
    a_quiet_heads: assert property (
      @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
      !arrives[lane] |-> merged == '0);
    `endif
  end

endmodule
