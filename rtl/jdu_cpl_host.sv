// ============================================================================
// jdu_cpl_host.sv  Retire result FIFOs and the host completion port
// ============================================================================

module jdu_cpl_host
  import jdu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // retire results from the slices
  input  logic [SLICES-1:0]           retire_valid,
  input  retire_result_t [SLICES-1:0] retire_result,

  // handles to free and result FIFO entries given back
  output logic [SLICES-1:0]           release_valid,
  output logic [SLICES-1:0][6:0]      release_handle,
  output logic [SLICES-1:0]           result_popped,
  output logic [SLICES-1:0]           result_rejected,

  // host port
  output logic                        host_cpl_valid,
  input  logic                        host_cpl_ready,
  output host_word_t                  host_cpl_word,

  output logic [31:0]                 retires
);

  typedef struct packed {
    logic [SEQ_BITS-1:0]     seq;
    logic [1:0]              stage;
    logic [STATUS_BITS-1:0]  status;
    logic [15:0]             requester;
  } result_t;

  // --------------------------------------------------------------------------
  // Result FIFOs
  // --------------------------------------------------------------------------
  // Entries are written straight from the slice outputs, because the
  // pipelines hold a free entry for every RETIRE in flight.
  logic [SLICES-1:0]     accepted;
  logic [SLICES-1:0]     fifo_valid;
  result_t [SLICES-1:0]  fifo_head;
  result_t [SLICES-1:0]  fifo_write;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fifo
    assign accepted[slice]             = retire_valid[slice] & retire_result[slice].accept;
    assign fifo_write[slice].seq       = retire_result[slice].word.seq;
    assign fifo_write[slice].stage     = retire_result[slice].word.stage;
    assign fifo_write[slice].status    = retire_result[slice].word.status;
    assign fifo_write[slice].requester = retire_result[slice].word.requester;

    jdu_top_fifo #(
      .WIDTH ($bits(result_t)),
      .DEPTH (RESULT_FIFO_DEPTH)
    ) u_result (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (accepted[slice]),
      .write_data (fifo_write[slice]),
      .pop        (result_popped[slice]),
      .out_valid  (fifo_valid[slice]),
      .out_data   (fifo_head[slice])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid   <= '0;
      result_rejected <= '0;
    end else begin
      release_valid   <= accepted;
      result_rejected <= retire_valid & ~accepted;
    end
  end

  // The pools read a handle only under its release valid
  logic release_clk;

  jdu_clock_gate u_release_gate (
    .clk         (clk),
    .enable      ((retire_valid != '0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      release_handle[slice] <= retire_result[slice].handle[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Host merge
  // --------------------------------------------------------------------------
  logic               host_load;
  logic [SLICES-1:0]  choice;
  result_t            picked;

  assign host_load     = !host_cpl_valid | host_cpl_ready;
  assign result_popped = choice & {SLICES{host_load}};

  jdu_top_rr_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (fifo_valid),
    .advance (host_load),
    .grant   (choice)
  );

  always_comb begin
    picked = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (choice[slice]) begin
        picked = fifo_head[slice];
      end
    end
  end

  // The port loads a zero word while it is empty and no result waits, so
  // its valid and word change only while one of them is set. The hold
  // multiplexer stays for a stalled word.
  logic host_clk;

  jdu_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_cpl_valid | (fifo_valid != '0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk) begin
    if (!rst_n) begin
      host_cpl_valid <= 1'b0;
    end else if (host_load) begin
      host_cpl_valid <= fifo_valid != '0;
    end
  end

  assign host_cpl_word.zero = '0;

  always_ff @(posedge host_clk) begin
    if (host_load) begin
      host_cpl_word.seq       <= picked.seq;
      host_cpl_word.stage     <= picked.stage;
      host_cpl_word.status    <= picked.status;
      host_cpl_word.requester <= picked.requester;
    end
  end

  // --------------------------------------------------------------------------
  // Retire count
  // --------------------------------------------------------------------------
  logic taken;
  logic retires_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= host_cpl_valid & host_cpl_ready;
    end
  end

  jdu_clock_gate u_retires_gate (
    .clk         (clk),
    .enable      (taken | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (retires_clk)
  );

  always_ff @(posedge retires_clk) begin
    if (!rst_n) begin
      retires <= '0;
    end else begin
      retires <= retires + 32'(taken);
    end
  end

endmodule
