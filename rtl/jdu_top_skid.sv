// ============================================================================
// jdu_top_skid.sv  Two-entry skid buffer behind an input port
// ============================================================================

module jdu_top_skid #(
  parameter int WIDTH = 32
) (
  input  logic              clk,
  input  logic              hold_clk,
  input  logic              rst_n,
  input  logic              allow,

  // port side
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [WIDTH-1:0]  in_data,

  // consumer side
  output logic              out_valid,
  output logic [WIDTH-1:0]  out_data,
  input  logic              out_pop,

  // clock gate enable of the second entry
  output logic              hold_load
);

  logic              entry_valid;
  logic [WIDTH-1:0]  entry_data;
  logic              hold_valid;
  logic [WIDTH-1:0]  hold_data;
  logic              entry_popped;
  logic              entry_valid_next;
  logic              hold_valid_next;

  // --------------------------------------------------------------------------
  // Head selection
  // --------------------------------------------------------------------------
  // The second entry is always the older word when both are valid.
  assign out_valid    = hold_valid | entry_valid;
  assign out_data     = hold_valid ? hold_data : entry_data;
  assign entry_popped = out_pop & !hold_valid;

  // While ready is high the port register takes the port every cycle, so a
  // word left in it moves on first. Only the valid input then decides what
  // the port register holds.
  assign hold_load        = in_ready & entry_valid & !entry_popped;
  assign entry_valid_next = in_ready ? in_valid : entry_valid & !entry_popped;
  assign hold_valid_next  = hold_load | (hold_valid & !out_pop);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      hold_valid  <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      hold_valid  <= hold_valid_next;
      in_ready    <= allow & !(entry_valid_next & hold_valid_next);
    end
  end

  // --------------------------------------------------------------------------
  // Second entry
  // --------------------------------------------------------------------------
  always_ff @(posedge hold_clk) begin
    if (hold_load) begin
      hold_data <= entry_data;
    end
  end

endmodule
