// ============================================================================
// gating_tb.sv  Locked bench with every clock gate watched
// ============================================================================

`timescale 1ns/1ps

// The bench holds scan_en low, so a gated clock may rise only at an edge
// whose enable the gate's latch held high. The test enable pin is not
// trusted: it is what a fault would hold high.
module jdu_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  int   edges = 0;
  logic enable_taken;

  // The enable is read as the edge arrives, before the edge's own updates,
  // and the gated clock judged just after it, once four edges have passed.
  always @(posedge CLK) begin
    enable_taken = ENA;
    #0.001;
    if (edges == 4 && enable_taken == 1'b0 && GCLK == 1'b1) begin
      $error("BENCH FAIL %m: gated clock rose in a cycle whose enable was low");
    end
    if (edges < 4) begin
      edges = edges + 1;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R jdu_gate_watch u_gate_watch (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));

module jdu_gating_tb;

  jdu_tb bench ();

endmodule
