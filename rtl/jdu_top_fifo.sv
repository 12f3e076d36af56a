// ============================================================================
// jdu_top_fifo.sv  Small register FIFO with a combinational head
// ============================================================================

module jdu_top_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              write,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              pop,
  output logic              out_valid,
  output logic [WIDTH-1:0]  out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]    count;

  assign out_valid = count != '0;
  assign out_data  = entries[read_pointer];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    jdu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------
  // A pop needs a valid head, so the gate opens for a write, a stored word
  // or the reset.
  logic control_clk;

  jdu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write | out_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // DEPTH is a power of two, so the pointers wrap on their own
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  jdu_top_updown #(
    .WIDTH (COUNT_BITS)
  ) u_count (
    .clk   (control_clk),
    .rst_n (rst_n),
    .up    (write),
    .down  (pop),
    .count (count)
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

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  a_no_overflow: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    write |-> (count != COUNT_BITS'(DEPTH)) || pop);

  a_no_underflow: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    pop |-> count != '0);
  `endif

endmodule
