// ============================================================================
// power_tb.sv  Bench harness that ends at a power window
// ============================================================================

`timescale 1ns/1ps

module power_tb;

  jdu_tb bench ();

  // The simulator records activity from the window's start, so the run
  // ends at the window's end.
  real stop_ns;

  initial
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("power window ends at %0.3f ns", $realtime);
      $finish;
    end

endmodule
