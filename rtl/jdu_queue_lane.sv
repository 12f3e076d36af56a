// ============================================================================
// jdu_queue_lane.sv  Issue word queue and head output of one lane
// ============================================================================

module jdu_queue_lane
  import jdu_pkg::*;
(
  input  logic         core_clk,
  input  logic         gated_clk,
  input  logic         row_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  issue_word_t  write_word,
  input  logic         grant,

  output logic         enqueue,
  output issue_word_t  head,
  output logic         slot_release,
  output logic         not_empty
);

  localparam int PTR_BITS  = $clog2(QUEUE_DEPTH);
  localparam int FILL_BITS = $clog2(QUEUE_DEPTH + 1);

  localparam logic [PTR_BITS-1:0]  LAST_PTR   = PTR_BITS'(QUEUE_DEPTH - 1);
  localparam logic [FILL_BITS-1:0] FULL_COUNT = FILL_BITS'(QUEUE_DEPTH);

  issue_word_t            store [QUEUE_DEPTH];
  logic [PTR_BITS-1:0]    write_ptr;
  logic [PTR_BITS-1:0]    read_ptr;
  logic [FILL_BITS-1:0]   fill;
  issue_word_t            head_word;

  assign not_empty = fill != '0;

  // Head read, zero for pointer codes past the last row
  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (read_ptr == PTR_BITS'(entry)) begin
        head_word = store[entry];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage and pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        store[entry] <= '0;
      end
    end else if (write) begin
      store[write_ptr] <= write_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (write) begin
      write_ptr <= (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (grant) begin
      read_ptr <= (read_ptr == LAST_PTR) ? '0 : read_ptr + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + FILL_BITS'(write) - FILL_BITS'(grant);
    end
  end

  // Slot return one cycle after the pop, so that the grant input only
  // reaches the pointers and the head register in its own cycle.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= grant & head_word.last;
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------
  // The grant arrives too late for a gate enable, so the head gate opens
  // while the queue holds a word and for one cycle after a grant. The head
  // still clears outside a grant, which the top's OR merge of the lanes
  // needs.
  logic head_loaded;
  logic head_enable;
  logic head_clk;

  assign head_enable = !rst_n | write | enqueue | not_empty | head_loaded;

  jdu_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head        <= '0;
      head_loaded <= 1'b0;
      enqueue     <= 1'b0;
    end else begin
      head        <= grant ? head_word : '0;
      head_loaded <= grant;
      enqueue     <= write;
    end
  end

  `ifndef SYNTHESIS
  // Checks start once the reset has been held for four cycles. A random
  // start can show the reset low for a cycle or two before it has acted.
  bit [2:0] reset_cycles = '0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_grant_not_empty: assert property (
    @(posedge core_clk) disable iff (!checks_armed || rst_n !== 1'b1) grant |-> not_empty);

  a_write_not_full: assert property (
    @(posedge core_clk) disable iff (!checks_armed || rst_n !== 1'b1) write |-> (fill != FULL_COUNT) || grant);
  `endif

endmodule
