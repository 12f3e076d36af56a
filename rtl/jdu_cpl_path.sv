// ============================================================================
// jdu_cpl_path.sv  Lane completions, chained stages and retires
// ============================================================================

module jdu_cpl_path
  import jdu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            allow,

  // lane completion ports
  input  logic [LANES-1:0]                lane_cpl_valid,
  output logic [LANES-1:0]                lane_cpl_ready,
  input  logic [LANES-1:0][31:0]          lane_cpl_word,

  // handle state from the ingress
  input  logic [SLICES-1:0][127:0]        free_map,
  input  logic                            row_write,
  input  logic [HANDLE_BITS-1:0]          row_handle,

  // chain table reads
  output logic [SLICES-1:0]               read_valid,
  output logic [SLICES-1:0]               read_active,
  output logic [SLICES-1:0][6:0]          read_handle,
  input  logic [SLICES-1:0][63:0]         read_data,

  // slices
  output logic [SLICES-1:0]               cpl_valid,
  output cpl_op_t [SLICES-1:0]            cpl_op,
  input  logic [SLICES-1:0]               cpl_credit,
  input  logic [SLICES-1:0]               retire_valid,
  input  retire_result_t [SLICES-1:0]     retire_result,
  input  logic [SLICES-1:0]               reject,

  // freed handles
  output logic [SLICES-1:0]               release_valid,
  output logic [SLICES-1:0][6:0]          release_handle,

  // host port
  output logic                            host_cpl_valid,
  input  logic                            host_cpl_ready,
  output logic [31:0]                     host_cpl_word,

  // status
  input  logic [7:0]                      error_clear,
  output logic [7:0]                      error,
  output logic [31:0]                     retires,
  output logic [31:0]                     drops
);

  // A link's credit comes back four cycles after its send (group register,
  // link FIFO, pop, return across the die), so four entries keep a lane at
  // one completion per cycle.
  localparam int LINK_DEPTH = 4;
  localparam int GROUPS     = LANES / 4;

  // --------------------------------------------------------------------------
  // Lane skids
  // --------------------------------------------------------------------------
  logic [LANES-1:0]             head_valid;
  logic [LANES-1:0][23:0]       head_word;
  logic [LANES-1:0]             head_pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    jdu_top_skid #(
      .WIDTH (24)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .allow     (allow),
      .in_valid  (lane_cpl_valid[lane]),
      .in_ready  (lane_cpl_ready[lane]),
      .in_data   (lane_cpl_word[lane][23:0]),
      .out_valid (head_valid[lane]),
      .out_data  (head_word[lane]),
      .out_pop   (head_pop[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Group registers
  // --------------------------------------------------------------------------
  logic [GROUPS-1:0][SLICES-1:0]        link_valid;
  logic [GROUPS-1:0][SLICES-1:0][23:0]  link_word;
  logic [SLICES-1:0][GROUPS-1:0]        link_credit;
  logic [SLICES-1:0][GROUPS-1:0]        pipe_link_valid;
  logic [SLICES-1:0][GROUPS-1:0][23:0]  pipe_link_word;
  logic [GROUPS-1:0][SLICES-1:0]        group_credit;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    jdu_cpl_group #(
      .LINK_DEPTH (LINK_DEPTH)
    ) u_group (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .head_valid    (head_valid[4*group +: 4]),
      .head_word     (head_word[4*group +: 4]),
      .head_pop      (head_pop[4*group +: 4]),
      .send_valid    (link_valid[group]),
      .send_word     (link_word[group]),
      .credit_return (group_credit[group])
    );
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        pipe_link_valid[slice][group] = link_valid[group][slice];
        pipe_link_word[slice][group]  = link_word[group][slice];
        group_credit[group][slice]    = link_credit[slice][group];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion pipelines
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]  result_popped;
  logic [SLICES-1:0]  result_rejected;
  logic [SLICES-1:0]  drop_free;
  logic [SLICES-1:0]  drop_stage;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pipe
    jdu_cpl_pipe #(
      .SLICE      (slice),
      .LINK_DEPTH (LINK_DEPTH)
    ) u_pipe (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .link_valid      (pipe_link_valid[slice]),
      .link_word       (pipe_link_word[slice]),
      .link_credit     (link_credit[slice]),
      .free_map        (free_map[slice]),
      .row_write       (row_write),
      .row_handle      (row_handle),
      .read_valid      (read_valid[slice]),
      .read_active     (read_active[slice]),
      .read_handle     (read_handle[slice]),
      .read_data       (read_data[slice]),
      .cpl_valid       (cpl_valid[slice]),
      .cpl_op          (cpl_op[slice]),
      .cpl_credit      (cpl_credit[slice]),
      .result_popped   (result_popped[slice]),
      .result_rejected (result_rejected[slice]),
      .drop_free       (drop_free[slice]),
      .drop_stage      (drop_stage[slice])
    );
  end

  // --------------------------------------------------------------------------
  // Retire results and host port
  // --------------------------------------------------------------------------
  jdu_cpl_host u_host (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .retire_valid    (retire_valid),
    .retire_result   (retire_result),
    .release_valid   (release_valid),
    .release_handle  (release_handle),
    .result_popped   (result_popped),
    .result_rejected (result_rejected),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_word   (host_cpl_word),
    .retires         (retires)
  );

  // --------------------------------------------------------------------------
  // Drops and errors
  // --------------------------------------------------------------------------
  logic [SLICES-1:0]  reject_seen;
  logic               free_error;
  logic               stage_error;
  logic [SLICES-1:0]  reject_error;
  logic [SLICES-1:0]  dropped;
  logic [2:0]         drop_count;

  assign dropped = drop_free | drop_stage;

  always_comb begin
    drop_count = 3'd0;
    for (int slice = 0; slice < SLICES; slice++) begin
      drop_count = drop_count + 3'(dropped[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_seen  <= '0;
      free_error   <= 1'b0;
      stage_error  <= 1'b0;
      reject_error <= '0;
    end else begin
      reject_seen  <= reject;
      free_error   <= (free_error & !error_clear[0]) | (drop_free != '0);
      stage_error  <= (stage_error & !error_clear[1]) | (drop_stage != '0);
      reject_error <= (reject_error & ~error_clear[7:4]) | reject_seen;
    end
  end

  // Drop count
  logic drops_clk;

  jdu_clock_gate u_drops_gate (
    .clk         (clk),
    .enable      ((dropped != '0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= drops + 32'(drop_count);
    end
  end

  assign error = {reject_error, 2'b00, stage_error, free_error};

endmodule
