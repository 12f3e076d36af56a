// ============================================================================
// jdu_ingress.sv  Ingress skid, handle pools and job dispatch
// ============================================================================

module jdu_ingress
  import jdu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     allow,

  // ingress port
  input  logic                     ingress_valid,
  output logic                     ingress_ready,
  input  logic [95:0]              ingress_job,

  // JOB operations to the slices
  output logic [SLICES-1:0]        job_valid,
  output job_op_t                  job_op,
  input  logic [SLICES-1:0]        job_credit,

  // chain table write
  output logic                     row_write,
  output logic [HANDLE_BITS-1:0]   row_handle,
  output chain_row_t               row_data,

  // handles freed by accepted retires
  input  logic [SLICES-1:0]        release_valid,
  input  logic [SLICES-1:0][6:0]   release_handle,

  // status
  output logic [SLICES-1:0][127:0] free_map,
  output logic [COUNT_BITS-1:0]    handles_in_use,
  output logic [31:0]              jobs
);

  localparam int CREDIT_BITS = $clog2(JOB_FIFO_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  logic       head_valid;
  job_word_t  head;
  logic       dispatch;

  jdu_top_skid #(
    .WIDTH (96)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .allow     (allow),
    .in_valid  (ingress_valid),
    .in_ready  (ingress_ready),
    .in_data   (ingress_job),
    .out_valid (head_valid),
    .out_data  (head),
    .out_pop   (dispatch)
  );

  // --------------------------------------------------------------------------
  // Handle pools
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]       take;
  logic [SLICES-1:0]       candidate_valid;
  logic [SLICES-1:0][6:0]  candidate;
  logic [SLICES-1:0][7:0]  pool_in_use;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pool
    jdu_ingress_pool u_pool (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .head_valid      (head_valid),
      .take            (take[slice]),
      .candidate_valid (candidate_valid[slice]),
      .candidate       (candidate[slice]),
      .release_valid   (release_valid[slice]),
      .release_handle  (release_handle[slice]),
      .free_map        (free_map[slice]),
      .in_use          (pool_in_use[slice])
    );
  end

  // The sum follows the pools one cycle late
  logic  pools_moved;
  logic  in_use_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pools_moved <= 1'b0;
    end else begin
      pools_moved <= head_valid | (release_valid != '0);
    end
  end

  jdu_clock_gate u_in_use_gate (
    .clk         (clk),
    .enable      (pools_moved | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_use_clk)
  );

  always_ff @(posedge in_use_clk) begin
    if (!rst_n) begin
      handles_in_use <= '0;
    end else begin
      handles_in_use <= COUNT_BITS'(pool_in_use[0]) + COUNT_BITS'(pool_in_use[1])
                      + COUNT_BITS'(pool_in_use[2]) + COUNT_BITS'(pool_in_use[3]);
    end
  end

  // --------------------------------------------------------------------------
  // Job credits
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]                   credit_return;
  logic [SLICES-1:0][CREDIT_BITS-1:0]  credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= job_credit;
    end
  end

  // A take needs the skid head, so the head and the returns open the gate
  logic credit_clk;

  jdu_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (head_valid | (credit_return != '0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    jdu_top_updown #(
      .WIDTH       (CREDIT_BITS),
      .RESET_VALUE (JOB_FIFO_DEPTH)
    ) u_credits (
      .clk   (credit_clk),
      .rst_n (rst_n),
      .up    (credit_return[slice]),
      .down  (take[slice]),
      .count (credits[slice])
    );
  end

  // --------------------------------------------------------------------------
  // Dispatch decision
  // --------------------------------------------------------------------------
  logic [1:0]           slice_of;
  logic [SET_BITS-1:0]  set_of;
  logic                 credit_ok;

  assign slice_of  = flow_slice(head.flow);
  assign set_of    = flow_set(head.flow);
  assign credit_ok = credits[slice_of] != '0;
  assign dispatch  = head_valid & credit_ok & candidate_valid[slice_of];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      take[slice] = dispatch && slice_of == 2'(slice);
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch register
  // --------------------------------------------------------------------------
  assign row_data.zero = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
      row_write <= 1'b0;
    end else begin
      job_valid <= take;
      row_write <= dispatch;
    end
  end

  // The dispatch comes late through the hash and the credits. The slices
  // and the table read these registers only under their valids, so the
  // gates open on the skid head and the hold multiplexers stay.
  logic [3:0] dispatch_clk;

  for (genvar part = 0; part < 4; part++) begin : g_dispatch_gate
    jdu_clock_gate u_dispatch_gate (
      .clk         (clk),
      .enable      (head_valid),
      .test_enable (scan_en),
      .gated_clk   (dispatch_clk[part])
    );
  end

  always_ff @(posedge dispatch_clk[0]) begin
    if (dispatch) begin
      job_op.flow <= head.flow;
    end
  end

  always_ff @(posedge dispatch_clk[1]) begin
    if (dispatch) begin
      job_op.set    <= set_of;
      job_op.handle <= {slice_of, candidate[slice_of]};
      job_op.last   <= !head.stage1.valid;
      job_op.op     <= head.stage0.op;
    end
  end

  always_ff @(posedge dispatch_clk[2]) begin
    if (dispatch) begin
      row_handle         <= {slice_of, candidate[slice_of]};
      row_data.set       <= set_of;
      row_data.requester <= head.requester;
    end
  end

  always_ff @(posedge dispatch_clk[3]) begin
    if (dispatch) begin
      row_data.stage2 <= head.stage2;
      row_data.stage1 <= head.stage1;
    end
  end

  // --------------------------------------------------------------------------
  // Job count
  // --------------------------------------------------------------------------
  logic accepted;
  logic jobs_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= ingress_valid & ingress_ready;
    end
  end

  jdu_clock_gate u_jobs_gate (
    .clk         (clk),
    .enable      (accepted | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (jobs_clk)
  );

  always_ff @(posedge jobs_clk) begin
    if (!rst_n) begin
      jobs <= '0;
    end else begin
      jobs <= jobs + 32'(accepted);
    end
  end

endmodule
