// ============================================================================
// jdu_regs.sv  APB registers and the crossing to the core
// ============================================================================

module jdu_regs
  import jdu_pkg::*;
(
  // APB domain
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   core_rst_apb_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // core domain
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic                   apb_rst_core_n,
  output logic                   enable_applied,
  output logic [LANES-1:0]       lanes_applied,
  output logic [7:0]             error_clear,

  // core status
  input  logic [COUNT_BITS-1:0]  handles_in_use,
  input  logic                   clear_done,
  input  logic [7:0]             error,
  input  logic [31:0]            jobs,
  input  logic [31:0]            retires,
  input  logic [31:0]            drops,
  input  logic [LANES-1:0]       lane_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4A44_5501;

  localparam logic [9:0] WORD_ID           = 10'd0;
  localparam logic [9:0] WORD_CTRL         = 10'd1;
  localparam logic [9:0] WORD_LANE_ENABLE  = 10'd2;
  localparam logic [9:0] WORD_STATUS       = 10'd4;
  localparam logic [9:0] WORD_ERROR        = 10'd5;
  localparam logic [9:0] WORD_JOBS         = 10'd6;
  localparam logic [9:0] WORD_RETIRES      = 10'd7;
  localparam logic [9:0] WORD_DROPS        = 10'd8;
  localparam logic [9:0] WORD_LANE_BUSY    = 10'd9;
  localparam logic [9:0] WORD_LANE_APPLIED = 10'd10;

  // ERROR bits 3:2 are not used
  typedef struct packed {
    logic [3:0]        clear_reject;
    logic [1:0]        clear_drop;
    logic [LANES-1:0]  lanes;
    logic              enable;
  } request_t;

  typedef struct packed {
    logic                   enable;
    logic                   clear_done;
    logic [COUNT_BITS-1:0]  handles;
    logic [3:0]             error_reject;
    logic [1:0]             error_drop;
    logic [31:0]            jobs;
    logic [31:0]            retires;
    logic [31:0]            drops;
    logic [LANES-1:0]       busy;
    logic [LANES-1:0]       lanes;
  } snapshot_t;

  // ==========================================================================
  // APB domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic [9:0]   word;
  logic         setup;
  logic         access_wait;
  logic         apb_register;
  logic         core_register;
  logic [31:0]  apb_read;
  logic         ctrl_enable;
  logic [15:0]  lane_enable;

  // A transfer is decoded in its setup phase. One whose setup phase fell in
  // the APB reset is decoded in its access phase and gets a wait state.
  assign word          = apb_paddr[11:2];
  assign setup         = apb_psel & !apb_pready & !access_wait;
  assign apb_register  = word == WORD_ID || word == WORD_CTRL || word == WORD_LANE_ENABLE;
  assign core_register = word >= WORD_STATUS && word <= WORD_LANE_APPLIED;

  always_comb begin
    case (word)
      WORD_ID:          apb_read = ID_VALUE;
      WORD_CTRL:        apb_read = {31'd0, ctrl_enable};
      WORD_LANE_ENABLE: apb_read = {16'd0, lane_enable};
      default:          apb_read = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Access and response
  // --------------------------------------------------------------------------
  logic         access_started;
  logic         access_write;
  logic [9:0]   access_word;
  logic [15:0]  access_data;
  logic         handshake_idle;
  logic         access_done;
  logic         config_written;
  logic [31:0]  core_read;
  snapshot_t    snapshot;

  assign access_done    = access_wait & access_started & handshake_idle;
  assign config_written = apb_psel & apb_penable & apb_pready & access_write & !apb_pslverr
                        & (access_word == WORD_CTRL || access_word == WORD_LANE_ENABLE);

  always_comb begin
    case (access_word)
      WORD_STATUS:       core_read = {14'd0, snapshot.enable, snapshot.clear_done, 6'd0, snapshot.handles};
      WORD_ERROR:        core_read = {24'd0, snapshot.error_reject, 2'd0, snapshot.error_drop};
      WORD_JOBS:         core_read = snapshot.jobs;
      WORD_RETIRES:      core_read = snapshot.retires;
      WORD_DROPS:        core_read = snapshot.drops;
      WORD_LANE_BUSY:    core_read = {16'd0, snapshot.busy};
      WORD_LANE_APPLIED: core_read = {16'd0, snapshot.lanes};
      default:           core_read = 32'd0;
    endcase
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
      access_wait  <= 1'b0;
      access_write <= 1'b0;
      access_word  <= '0;
      access_data  <= '0;
    end else if (apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (setup) begin
      access_write <= apb_pwrite;
      access_word  <= word;
      access_data  <= apb_pwdata[15:0];
      if (core_register && core_rst_apb_n) begin
        access_wait <= 1'b1;
      end else begin
        apb_pready  <= 1'b1;
        apb_pslverr <= !apb_register;
        apb_prdata  <= apb_pwrite ? 32'd0 : apb_read;
      end
    end else if (access_wait && !core_rst_apb_n) begin
      access_wait <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
    end else if (access_done) begin
      access_wait <= 1'b0;
      apb_pready  <= 1'b1;
      apb_prdata  <= access_write ? 32'd0 : core_read;
    end
  end

  // --------------------------------------------------------------------------
  // APB registers
  // --------------------------------------------------------------------------
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b1;
      lane_enable <= 16'hFFFF;
    end else if (config_written) begin
      if (access_word == WORD_CTRL) begin
        ctrl_enable <= access_data[0];
      end else begin
        lane_enable <= access_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request side of the handshake
  // --------------------------------------------------------------------------
  // These flops are reset by either reset. After the reset the acknowledge
  // of an earlier request can still be on its way through the synchronizer,
  // so no request starts for two cycles.
  logic       handshake_rst_n;
  logic       request;
  request_t   request_data;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       push_pending;
  logic [1:0] settled;
  logic       start;
  logic       start_access;
  logic       clear_errors;

  assign handshake_rst_n = apb_rst_n & core_rst_apb_n;
  assign handshake_idle  = request == acknowledge_seen;
  assign start_access    = access_wait & !access_started;
  assign start           = handshake_idle & settled[1] & (push_pending | start_access);
  assign clear_errors    = start_access && access_write && access_word == WORD_ERROR;

  always_ff @(posedge apb_clk) begin
    if (!handshake_rst_n) begin
      request        <= 1'b0;
      push_pending   <= 1'b1;
      access_started <= 1'b0;
      settled        <= 2'b00;
    end else begin
      settled      <= {settled[0], 1'b1};
      push_pending <= config_written | (push_pending & !start);
      if (start) begin
        request <= !request;
      end
      if (access_done) begin
        access_started <= 1'b0;
      end else if (start && start_access) begin
        access_started <= 1'b1;
      end
    end
  end

  // Held from the start of a request until the next one
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_data.enable       <= ctrl_enable;
      request_data.lanes        <= lane_enable;
      request_data.clear_reject <= clear_errors ? access_data[7:4] : 4'd0;
      request_data.clear_drop   <= clear_errors ? access_data[1:0] : 2'd0;
    end
  end

  jdu_bit_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Acknowledge side of the handshake
  // --------------------------------------------------------------------------
  // A request is taken only after the request line has been seen low since
  // the reset, so that a toggle from before the reset is not served.
  //
  // The status is captured, and the request acknowledged, one edge after
  // the apply. An apply that takes a lane out of service waits three edges
  // more, so that a job that a slice binds to the lane under the earlier
  // enables shows in lane_busy: the slice's copy of the enables, its held
  // flags and the lane's busy register each take one edge.
  localparam logic [1:0] SETTLE_EDGES = 2'd3;

  logic        core_handshake_rst_n;
  logic        request_seen;
  logic        armed;
  logic        applied;
  logic        dropping;
  logic [1:0]  settle;
  logic        capture;
  logic        apply;

  assign core_handshake_rst_n = core_rst_n & apb_rst_core_n;
  assign apply                = armed & (request_seen != acknowledge) & !applied & (settle == 2'd0);
  assign capture              = (applied & !dropping) | (settle == 2'd1);
  assign error_clear          = apply ? {request_data.clear_reject, 2'd0, request_data.clear_drop} : 8'd0;

  jdu_bit_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!core_handshake_rst_n) begin
      armed       <= 1'b0;
      applied     <= 1'b0;
      dropping    <= 1'b0;
      settle      <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      armed   <= armed | !request_seen;
      applied <= apply;
      if (apply) begin
        dropping <= (lanes_applied & ~request_data.lanes) != '0;
      end
      if (applied && dropping) begin
        settle <= SETTLE_EDGES;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (capture) begin
        acknowledge <= request_seen;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Applied configuration
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_applied <= 1'b1;
      lanes_applied  <= '1;
    end else if (apply) begin
      enable_applied <= request_data.enable;
      lanes_applied  <= request_data.lanes;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------
  // Captured with the acknowledge, so that it shows the new configuration
  // and the cleared errors.
  logic [4:0] snapshot_clk;

  for (genvar part = 0; part < 5; part++) begin : g_snapshot_gate
    jdu_clock_gate u_snapshot_gate (
      .clk         (core_clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk[part])
    );
  end

  always_ff @(posedge snapshot_clk[0]) begin
    snapshot.enable       <= enable_applied;
    snapshot.clear_done   <= clear_done;
    snapshot.handles      <= handles_in_use;
    snapshot.error_reject <= error[7:4];
    snapshot.error_drop   <= error[1:0];
  end

  always_ff @(posedge snapshot_clk[1]) begin
    snapshot.jobs <= jobs;
  end

  always_ff @(posedge snapshot_clk[2]) begin
    snapshot.retires <= retires;
  end

  always_ff @(posedge snapshot_clk[3]) begin
    snapshot.drops <= drops;
  end

  always_ff @(posedge snapshot_clk[4]) begin
    snapshot.busy  <= lane_busy;
    snapshot.lanes <= lanes_applied;
  end

endmodule
