// ============================================================================
// jdu_reset_sync.sv  Reset synchronizer, both edges synchronous
// ============================================================================

module jdu_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic capture;
  logic stage1;
  logic stage2;

  // The clear only captures the reset. Both edges of rst_n then follow
  // clk through two plain stages, so no logic sees an asynchronous change.
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n)
      capture <= 1'b0;
    else
      capture <= 1'b1;
  end

  always_ff @(posedge clk) begin
    stage1 <= capture;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
