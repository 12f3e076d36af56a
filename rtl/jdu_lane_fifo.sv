// ============================================================================
// jdu_lane_fifo.sv  Issue FIFO of one lane behind its output register
// ============================================================================

module jdu_lane_fifo
  import jdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // merged head words
  input  logic         write,
  input  logic [31:0]  write_data,

  // lane issue port
  output logic         issue_valid,
  output logic [31:0]  issue_word,
  input  logic         issue_ready,
  output logic         issued
);

  localparam int STORE_DEPTH = LANE_FIFO_DEPTH - 1;

  logic [STORE_DEPTH-1:0][31:0] entries;
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [1:0]   stored;
  logic         load;
  logic         from_store;
  logic         kept;
  logic [31:0]  stored_head;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  assign load       = !issue_valid | issue_ready;
  assign issued     = issue_valid & issue_ready;
  assign from_store = load & (stored != 2'd0);
  assign kept       = write & !(load & (stored == 2'd0));

  // The output register loads whenever it is empty, but it then takes the
  // merged heads, which are zero outside an arrival. The gate therefore
  // opens only for a word held, stored or arriving, and for the reset.
  logic  port_clk;

  jdu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (issue_valid | write | (stored != 2'd0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (load) begin
      issue_valid <= (stored != 2'd0) | write;
    end
  end

  always_comb begin
    case (read_index)
      2'd1:    stored_head = entries[1];
      2'd2:    stored_head = entries[2];
      default: stored_head = entries[0];
    endcase
  end

  always_ff @(posedge port_clk) begin
    if (load) begin
      issue_word <= (stored != 2'd0) ? stored_head : write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Storage behind it
  // --------------------------------------------------------------------------
  // Every word is written at the write index, so that the ready input never
  // reaches the storage enables. The index moves on only for a word that
  // stays.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    jdu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_index == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[entry] <= write_data;
    end
  end

  // Indices and count
  logic index_clk;

  jdu_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (write | (stored != 2'd0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
    end else if (kept) begin
      write_index <= (write_index == 2'(STORE_DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
    end
  end

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      read_index <= 2'd0;
    end else if (from_store) begin
      read_index <= (read_index == 2'(STORE_DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
    end
  end

  jdu_top_updown #(
    .WIDTH (2)
  ) u_stored (
    .clk   (index_clk),
    .rst_n (rst_n),
    .up    (kept),
    .down  (from_store),
    .count (stored)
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
    kept |-> (stored != 2'(STORE_DEPTH)) || from_store);
  `endif

endmodule
