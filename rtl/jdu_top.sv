// ============================================================================
// jdu_top.sv  Job dispatcher top level
// ============================================================================

module jdu_top
  import jdu_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          scan_en,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out,

  // ingress
  input  logic          ingress_valid,
  output logic          ingress_ready,
  input  logic [95:0]   ingress_job,

  // lane issue
  output logic [15:0]   lane_issue_valid,
  input  logic [15:0]   lane_issue_ready,
  output logic [511:0]  lane_issue_word,

  // lane completion
  input  logic [15:0]   lane_cpl_valid,
  output logic [15:0]   lane_cpl_ready,
  input  logic [511:0]  lane_cpl_word,

  // host completion
  output logic          host_cpl_valid,
  input  logic          host_cpl_ready,
  output logic [31:0]   host_cpl_word,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Each domain also sees the other domain's reset, which resets its end of
  // the configuration handshake.
  logic               sync_rst_n;
  logic               rst_n;
  logic               apb_rst_n;
  logic               core_rst_apb_n;
  logic               apb_rst_core_n;
  logic [SLICES-1:0]  slice_rst_n;

  jdu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .rst_n     (sync_rst_n)
  );

  jdu_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .raw_rst_n (apb_presetn),
    .rst_n     (apb_rst_n)
  );

  jdu_reset_sync u_core_reset_apb_sync (
    .clk       (apb_pclk),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_rst_apb_n)
  );

  jdu_reset_sync u_apb_reset_core_sync (
    .clk       (core_clk),
    .raw_rst_n (apb_presetn),
    .rst_n     (apb_rst_core_n)
  );

  // One reset register for each slice. The top's own logic also takes its
  // reset from a register, so that the synchronizer's net stays short for
  // the port gates below.
  always_ff @(posedge core_clk) begin
    slice_rst_n <= {SLICES{sync_rst_n}};
    rst_n       <= sync_rst_n;
  end

  // --------------------------------------------------------------------------
  // Port handshakes
  // --------------------------------------------------------------------------
  // Ready and valid outputs are forced low as soon as the synchronized reset
  // falls, so that no port transfers at the edge that resets its register.
  logic               ingress_ready_q;
  logic [LANES-1:0]   lane_issue_valid_q;
  logic [LANES-1:0]   lane_cpl_ready_q;
  logic               host_cpl_valid_q;
  logic               apb_pready_q;

  assign ingress_ready    = ingress_ready_q & sync_rst_n;
  assign lane_issue_valid = lane_issue_valid_q & {LANES{sync_rst_n}};
  assign lane_cpl_ready   = lane_cpl_ready_q & {LANES{sync_rst_n}};
  assign host_cpl_valid   = host_cpl_valid_q & sync_rst_n;
  assign apb_pready       = apb_pready_q & apb_rst_n;

  // --------------------------------------------------------------------------
  // Slice signals
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]             job_valid;
  job_op_t                       job_op;
  logic [SLICES-1:0]             job_credit;
  logic [SLICES-1:0]             cpl_valid;
  cpl_op_t [SLICES-1:0]          cpl_op;
  logic [SLICES-1:0]             cpl_credit;
  logic [SLICES-1:0]             retire_valid;
  retire_result_t [SLICES-1:0]   retire_result;
  logic [SLICES-1:0][LANES-1:0]  lane_enqueue;
  logic [SLICES-1:0][LANES-1:0]  lane_grant;
  logic [SLICES-1:0][511:0]      lane_head;
  logic [SLICES-1:0][LANES-1:0]  lane_held;
  logic [SLICES-1:0]             clear_done;
  logic [SLICES-1:0]             reject;

  // --------------------------------------------------------------------------
  // Table clear
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]  clear_done_seen;
  logic               all_clear;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_done_seen <= '0;
      all_clear       <= 1'b0;
    end else begin
      clear_done_seen <= clear_done;
      all_clear       <= &clear_done_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic                   enable_applied;
  logic [LANES-1:0]       lanes_applied;
  logic [7:0]             error_clear;
  logic [7:0]             error;
  logic [COUNT_BITS-1:0]  handles_in_use;
  logic [31:0]            jobs;
  logic [31:0]            retires;
  logic [31:0]            drops;
  logic [LANES-1:0]       lane_busy;

  jdu_regs u_regs (
    .apb_clk        (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .core_rst_apb_n (core_rst_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready_q),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .scan_en        (scan_en),
    .apb_rst_core_n (apb_rst_core_n),
    .enable_applied (enable_applied),
    .lanes_applied  (lanes_applied),
    .error_clear    (error_clear),
    .handles_in_use (handles_in_use),
    .clear_done     (all_clear),
    .error          (error),
    .jobs           (jobs),
    .retires        (retires),
    .drops          (drops),
    .lane_busy      (lane_busy)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  logic                          row_write;
  logic [HANDLE_BITS-1:0]        row_handle;
  chain_row_t                    row_data;
  logic [SLICES-1:0]             release_valid;
  logic [SLICES-1:0][6:0]        release_handle;
  logic [SLICES-1:0][127:0]      free_map;

  jdu_ingress u_ingress (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allow          (all_clear & enable_applied),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready_q),
    .ingress_job    (ingress_job),
    .job_valid      (job_valid),
    .job_op         (job_op),
    .job_credit     (job_credit),
    .row_write      (row_write),
    .row_handle     (row_handle),
    .row_data       (row_data),
    .release_valid  (release_valid),
    .release_handle (release_handle),
    .free_map       (free_map),
    .handles_in_use (handles_in_use),
    .jobs           (jobs)
  );

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]         read_valid;
  logic [SLICES-1:0]         read_active;
  logic [SLICES-1:0][6:0]    read_handle;
  logic [SLICES-1:0][63:0]   read_data;

  jdu_chain_table u_chain_table (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_valid  (row_write),
    .write_handle (row_handle),
    .write_data   (row_data),
    .read_valid   (read_valid),
    .read_active  (read_active),
    .read_handle  (read_handle),
    .read_data    (read_data)
  );

  // --------------------------------------------------------------------------
  // Completion path
  // --------------------------------------------------------------------------
  jdu_cpl_path u_cpl_path (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allow          (all_clear),
    .lane_cpl_valid (lane_cpl_valid),
    .lane_cpl_ready (lane_cpl_ready_q),
    .lane_cpl_word  (lane_cpl_word),
    .free_map       (free_map),
    .row_write      (row_write),
    .row_handle     (row_handle),
    .read_valid     (read_valid),
    .read_active    (read_active),
    .read_handle    (read_handle),
    .read_data      (read_data),
    .cpl_valid      (cpl_valid),
    .cpl_op         (cpl_op),
    .cpl_credit     (cpl_credit),
    .retire_valid   (retire_valid),
    .retire_result  (retire_result),
    .reject         (reject),
    .release_valid  (release_valid),
    .release_handle (release_handle),
    .host_cpl_valid (host_cpl_valid_q),
    .host_cpl_ready (host_cpl_ready),
    .host_cpl_word  (host_cpl_word),
    .error_clear    (error_clear),
    .error          (error),
    .retires        (retires),
    .drops          (drops)
  );

  // --------------------------------------------------------------------------
  // Lane crossbar
  // --------------------------------------------------------------------------
  jdu_lane_xbar u_lane_xbar (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slice_enqueue    (lane_enqueue),
    .slice_grant      (lane_grant),
    .slice_head       (lane_head),
    .slice_held       (lane_held),
    .lane_issue_valid (lane_issue_valid_q),
    .lane_issue_ready (lane_issue_ready),
    .lane_issue_word  (lane_issue_word),
    .lane_busy        (lane_busy)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  jdu_slice u_slice0 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .lane_enable   (lanes_applied),
    .job_valid     (job_valid[0]),
    .job_op        (job_op),
    .job_credit    (job_credit[0]),
    .cpl_valid     (cpl_valid[0]),
    .cpl_op        (cpl_op[0]),
    .cpl_credit    (cpl_credit[0]),
    .retire_valid  (retire_valid[0]),
    .retire_result (retire_result[0]),
    .lane_enqueue  (lane_enqueue[0]),
    .lane_grant    (lane_grant[0]),
    .lane_head     (lane_head[0]),
    .lane_held     (lane_held[0]),
    .clear_done    (clear_done[0]),
    .reject        (reject[0])
  );

  jdu_slice u_slice1 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .lane_enable   (lanes_applied),
    .job_valid     (job_valid[1]),
    .job_op        (job_op),
    .job_credit    (job_credit[1]),
    .cpl_valid     (cpl_valid[1]),
    .cpl_op        (cpl_op[1]),
    .cpl_credit    (cpl_credit[1]),
    .retire_valid  (retire_valid[1]),
    .retire_result (retire_result[1]),
    .lane_enqueue  (lane_enqueue[1]),
    .lane_grant    (lane_grant[1]),
    .lane_head     (lane_head[1]),
    .lane_held     (lane_held[1]),
    .clear_done    (clear_done[1]),
    .reject        (reject[1])
  );

  jdu_slice u_slice2 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .lane_enable   (lanes_applied),
    .job_valid     (job_valid[2]),
    .job_op        (job_op),
    .job_credit    (job_credit[2]),
    .cpl_valid     (cpl_valid[2]),
    .cpl_op        (cpl_op[2]),
    .cpl_credit    (cpl_credit[2]),
    .retire_valid  (retire_valid[2]),
    .retire_result (retire_result[2]),
    .lane_enqueue  (lane_enqueue[2]),
    .lane_grant    (lane_grant[2]),
    .lane_head     (lane_head[2]),
    .lane_held     (lane_held[2]),
    .clear_done    (clear_done[2]),
    .reject        (reject[2])
  );

  jdu_slice u_slice3 (
    .core_clk      (core_clk),
    .core_rst_n    (slice_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .lane_enable   (lanes_applied),
    .job_valid     (job_valid[3]),
    .job_op        (job_op),
    .job_credit    (job_credit[3]),
    .cpl_valid     (cpl_valid[3]),
    .cpl_op        (cpl_op[3]),
    .cpl_credit    (cpl_credit[3]),
    .retire_valid  (retire_valid[3]),
    .retire_result (retire_result[3]),
    .lane_enqueue  (lane_enqueue[3]),
    .lane_grant    (lane_grant[3]),
    .lane_head     (lane_head[3]),
    .lane_held     (lane_held[3]),
    .clear_done    (clear_done[3]),
    .reject        (reject[3])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The top's own chains, 0 to 3, are stitched by the layout flow
  assign scan_out[3:0] = 4'd0;

endmodule
