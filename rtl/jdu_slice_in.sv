// ============================================================================
// jdu_slice_in.sv  Job and completion input FIFOs with credits
// ============================================================================

module jdu_slice_in
  import jdu_pkg::*;
(
  input  logic         core_clk,
  input  logic         gated_clk,
  input  logic         row_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ports
  input  logic         job_valid,
  input  logic [63:0]  job_op,
  output logic         job_credit,
  input  logic         cpl_valid,
  input  logic [52:0]  cpl_op,
  output logic         cpl_credit,

  // stage S0
  output logic         job_ready,
  output job_op_t      job_head,
  output logic         cpl_ready,
  output cpl_op_t      cpl_head,
  input  logic         job_take,
  input  logic         cpl_take,

  // stage S2
  input  logic         job_deciding,
  input  logic         job_commit,
  input  logic         job_replay,

  output logic         busy
);

  localparam int JOB_PTR_BITS = $clog2(JOB_FIFO_DEPTH);
  localparam int CPL_PTR_BITS = $clog2(CPL_FIFO_DEPTH);
  localparam int CPL_FILL_BITS = $clog2(CPL_FIFO_DEPTH + 1);

  localparam logic [CPL_PTR_BITS-1:0] CPL_LAST_PTR = CPL_PTR_BITS'(CPL_FIFO_DEPTH - 1);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // The valid and data of a port share one enable and split over two gates.
  // The data holds between transfers, and every reader takes it only under
  // its valid.
  logic     job_valid_q;
  job_op_t  job_op_q;
  logic     cpl_valid_q;
  cpl_op_t  cpl_op_q;

  logic     job_port_enable;
  logic     cpl_port_enable;
  logic     job_low_clk;
  logic     job_high_clk;
  logic     cpl_low_clk;
  logic     cpl_high_clk;

  assign job_port_enable = !rst_n | job_valid | job_valid_q;
  assign cpl_port_enable = !rst_n | cpl_valid | cpl_valid_q;

  jdu_clock_gate u_job_low_gate (
    .clk         (core_clk),
    .enable      (job_port_enable),
    .test_enable (scan_en),
    .gated_clk   (job_low_clk)
  );

  jdu_clock_gate u_job_high_gate (
    .clk         (core_clk),
    .enable      (job_port_enable),
    .test_enable (scan_en),
    .gated_clk   (job_high_clk)
  );

  jdu_clock_gate u_cpl_low_gate (
    .clk         (core_clk),
    .enable      (cpl_port_enable),
    .test_enable (scan_en),
    .gated_clk   (cpl_low_clk)
  );

  jdu_clock_gate u_cpl_high_gate (
    .clk         (core_clk),
    .enable      (cpl_port_enable),
    .test_enable (scan_en),
    .gated_clk   (cpl_high_clk)
  );

  always_ff @(posedge job_low_clk) begin
    if (!rst_n) begin
      job_valid_q    <= 1'b0;
      job_op_q[31:0] <= '0;
    end else begin
      job_valid_q    <= job_valid;
      job_op_q[31:0] <= job_op[31:0];
    end
  end

  always_ff @(posedge job_high_clk) begin
    if (!rst_n) begin
      job_op_q[63:32] <= '0;
    end else begin
      job_op_q[63:32] <= job_op[63:32];
    end
  end

  always_ff @(posedge cpl_low_clk) begin
    if (!rst_n) begin
      cpl_valid_q    <= 1'b0;
      cpl_op_q[26:0] <= '0;
    end else begin
      cpl_valid_q    <= cpl_valid;
      cpl_op_q[26:0] <= cpl_op[26:0];
    end
  end

  always_ff @(posedge cpl_high_clk) begin
    if (!rst_n) begin
      cpl_op_q[52:27] <= '0;
    end else begin
      cpl_op_q[52:27] <= cpl_op[52:27];
    end
  end

  // ---------------------------------------------------------------------------
  // Job FIFO
  // ---------------------------------------------------------------------------
  // The pointers carry a wrap bit. Entries from commit_ptr to write_ptr are
  // held until S2 commits them, and read_ptr falls back to commit_ptr on a
  // replay.
  job_op_t                job_store [JOB_FIFO_DEPTH];
  logic [JOB_PTR_BITS:0]  job_write_ptr;
  logic [JOB_PTR_BITS:0]  job_read_ptr;
  logic [JOB_PTR_BITS:0]  job_commit_ptr;
  logic                   job_unread;

  assign job_unread = job_read_ptr != job_write_ptr;
  assign job_ready  = job_unread | job_valid_q;
  assign job_head   = job_unread ? job_store[job_read_ptr[JOB_PTR_BITS-1:0]] : job_op_q;

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < JOB_FIFO_DEPTH; entry++) begin
        job_store[entry] <= '0;
      end
    end else if (job_valid_q) begin
      job_store[job_write_ptr[JOB_PTR_BITS-1:0]] <= job_op_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      job_write_ptr <= '0;
    end else if (job_valid_q) begin
      job_write_ptr <= job_write_ptr + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      job_read_ptr <= '0;
    end else if (job_replay) begin
      job_read_ptr <= job_commit_ptr;
    end else if (job_take) begin
      job_read_ptr <= job_read_ptr + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      job_commit_ptr <= '0;
    end else if (job_commit) begin
      job_commit_ptr <= job_commit_ptr + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion FIFO
  // ---------------------------------------------------------------------------
  cpl_op_t                  cpl_store [CPL_FIFO_DEPTH];
  logic [CPL_PTR_BITS-1:0]  cpl_write_ptr;
  logic [CPL_PTR_BITS-1:0]  cpl_read_ptr;
  logic [CPL_FILL_BITS-1:0] cpl_fill;
  logic                     cpl_stored;
  cpl_op_t                  cpl_stored_head;

  assign cpl_stored = cpl_fill != '0;
  assign cpl_ready  = cpl_stored | cpl_valid_q;
  assign cpl_head   = cpl_stored ? cpl_stored_head : cpl_op_q;

  // Head read, zero for pointer codes past the last entry
  always_comb begin
    cpl_stored_head = '0;
    for (int entry = 0; entry < CPL_FIFO_DEPTH; entry++) begin
      if (cpl_read_ptr == CPL_PTR_BITS'(entry)) begin
        cpl_stored_head = cpl_store[entry];
      end
    end
  end

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < CPL_FIFO_DEPTH; entry++) begin
        cpl_store[entry] <= '0;
      end
    end else if (cpl_valid_q) begin
      cpl_store[cpl_write_ptr] <= cpl_op_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cpl_write_ptr <= '0;
    end else if (cpl_valid_q) begin
      cpl_write_ptr <= (cpl_write_ptr == CPL_LAST_PTR) ? '0 : cpl_write_ptr + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cpl_read_ptr <= '0;
    end else if (cpl_take) begin
      cpl_read_ptr <= (cpl_read_ptr == CPL_LAST_PTR) ? '0 : cpl_read_ptr + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cpl_fill <= '0;
    end else begin
      cpl_fill <= cpl_fill + CPL_FILL_BITS'(cpl_valid_q) - CPL_FILL_BITS'(cpl_take);
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // The commit is decided late in S2, so the gate opens for any job in S2
  // instead.
  logic credit_enable;
  logic credit_clk;

  assign credit_enable = !rst_n | job_deciding | cpl_ready | job_credit | cpl_credit;

  jdu_clock_gate u_credit_gate (
    .clk         (core_clk),
    .enable      (credit_enable),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      job_credit <= 1'b0;
      cpl_credit <= 1'b0;
    end else begin
      job_credit <= job_commit;
      cpl_credit <= cpl_take;
    end
  end

  assign busy = job_valid_q | cpl_valid_q | (job_commit_ptr != job_write_ptr) | cpl_stored;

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
  a_job_fifo_room: assert property (
    @(posedge core_clk) disable iff (!checks_armed || rst_n !== 1'b1)
    job_valid_q |-> (job_write_ptr - job_commit_ptr) != (JOB_PTR_BITS+1)'(JOB_FIFO_DEPTH));

  a_cpl_fifo_room: assert property (
    @(posedge core_clk) disable iff (!checks_armed || rst_n !== 1'b1)
    cpl_valid_q |-> (cpl_fill != CPL_FILL_BITS'(CPL_FIFO_DEPTH)) || cpl_take);
  `endif

endmodule
