// ============================================================================
// jdu_top_updown.sv  Up and down counter stepping by one
// ============================================================================

module jdu_top_updown #(
  parameter int WIDTH       = 3,
  parameter int RESET_VALUE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              up,
  input  logic              down,
  output logic [WIDTH-1:0]  count
);

  // Both steps are late in their cycle, so they only select among the
  // three next values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= WIDTH'(RESET_VALUE);
    end else if (up && !down) begin
      count <= count + 1'b1;
    end else if (down && !up) begin
      count <= count - 1'b1;
    end
  end

endmodule
