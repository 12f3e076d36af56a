// ============================================================================
// jdu_top_skid.sv  Two-entry skid buffer behind an input port
// ============================================================================

module jdu_top_skid #(
  parameter int WIDTH = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              allow,

  // port side
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [WIDTH-1:0]  in_data,

  // consumer side
  output logic              out_valid,
  output logic [WIDTH-1:0]  out_data,
  input  logic              out_pop
);

  // Each gate drives at most 32 data flip-flops
  localparam int PARTS = (WIDTH + 31) / 32;
  localparam int PART  = (WIDTH + PARTS - 1) / PARTS;

  logic              entry_valid;
  logic [WIDTH-1:0]  entry_data;
  logic              hold_valid;
  logic [WIDTH-1:0]  hold_data;
  logic              entry_popped;
  logic              hold_load;
  logic              entry_valid_next;
  logic              hold_valid_next;

  // --------------------------------------------------------------------------
  // Head selection
  // --------------------------------------------------------------------------
  // The second entry is always the older word when both are valid.
  assign out_valid    = hold_valid | entry_valid;
  assign out_data     = hold_valid ? hold_data : entry_data;
  assign entry_popped = out_pop & !hold_valid;

  // While ready is high the port register takes the port, so a word left in
  // it moves on first. Only the valid input then decides what the port
  // register holds.
  assign hold_load        = in_ready & entry_valid & !entry_popped;
  assign entry_valid_next = in_ready ? in_valid : entry_valid & !entry_popped;
  assign hold_valid_next  = hold_load | (hold_valid & !out_pop);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  // The port's valid and data share the gates. A word that arrives with no
  // valid is never read, so the data follow the port only while a word is
  // offered or held.
  logic  port_enable;
  logic  hold_enable;

  assign port_enable = in_valid | entry_valid | !rst_n;
  assign hold_enable = in_ready & entry_valid;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    localparam int LOW  = part * PART;
    localparam int SIZE = (WIDTH - LOW < PART) ? WIDTH - LOW : PART;

    logic port_clk;
    logic hold_clk;

    jdu_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_enable),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (in_ready) begin
        entry_data[LOW +: SIZE] <= in_data[LOW +: SIZE];
      end
    end

    // The pop comes late from the consumer's arbiter, so the gate opens on
    // the registered part of the load and the hold multiplexer stays.
    jdu_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (hold_load) begin
        hold_data[LOW +: SIZE] <= entry_data[LOW +: SIZE];
      end
    end

    if (part == 0) begin : g_valid
      always_ff @(posedge port_clk) begin
        if (!rst_n) begin
          entry_valid <= 1'b0;
        end else begin
          entry_valid <= entry_valid_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      in_ready   <= allow & !(entry_valid_next & hold_valid_next);
    end
  end

endmodule
