// ============================================================================
// jdu_tb_pkg.sv  Bench constants, word fields and helpers
// ============================================================================

`timescale 1ns/1ps

package jdu_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES        = 16;
  localparam int SLICES       = 4;
  localparam int SETS         = 128;
  localparam int HANDLES      = 512;
  localparam int QUEUE_DEPTH  = 8;
  localparam int CLEAR_CYCLES = 64;
  localparam int ID_SPACE     = 8192;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_LANE_ENABLE  = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h010;
  localparam logic [11:0] REG_ERROR        = 12'h014;
  localparam logic [11:0] REG_JOBS         = 12'h018;
  localparam logic [11:0] REG_RETIRES      = 12'h01C;
  localparam logic [11:0] REG_DROPS        = 12'h020;
  localparam logic [11:0] REG_LANE_BUSY    = 12'h024;
  localparam logic [11:0] REG_LANE_APPLIED = 12'h028;

  localparam logic [31:0] ID_VALUE         = 32'h4A44_5501;

  localparam int ERROR_FREE_HANDLE   = 0;
  localparam int ERROR_BAD_STAGE     = 1;
  localparam int ERROR_REJECT        = 4;

  // --------------------------------------------------------------------------
  // Lane engine behaviour
  // --------------------------------------------------------------------------
  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_STOP   = 2'd2;

  // --------------------------------------------------------------------------
  // Bench timing
  // --------------------------------------------------------------------------
  // Inputs change this long after a rising edge of their clock. Some runs
  // move it from cycle to cycle, before and after the falling edge, so that
  // a register taking them at the wrong edge shows.
  real drive_skew_ns = 0.1;

  // Fraction of the period at which inputs change, by pick
  function automatic real skew_fraction(input int pick);
    case (pick)
      0:       return 0.1;
      1:       return 0.35;
      2:       return 0.6;
      default: return 0.85;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  int failures;
  bit keep_going;

  // A Verilator run stops at the first $error, so the reason is printed first.
  // With +keep_going the run goes on and raises one $error at its end.
  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s (at %0t)", message, $realtime);
    if (!keep_going)
      $error("%s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Flow hash
  // --------------------------------------------------------------------------
  function automatic logic [8:0] flow_fold(input logic [31:0] flow);
    return flow[8:0] ^ flow[17:9] ^ flow[26:18] ^ {4'b0, flow[31:27]};
  endfunction

  function automatic int flow_slice(input logic [31:0] flow);
    logic [8:0] fold;
    fold = flow_fold(flow);
    return int'(fold[1:0]);
  endfunction

  function automatic int flow_set(input logic [31:0] flow);
    logic [8:0] fold;
    fold = flow_fold(flow);
    return int'(fold[8:2]);
  endfunction

  // Upper bits are free, the low nine are solved for the wanted fold.
  function automatic logic [31:0] make_flow(input int slice, input int set,
                                            input logic [22:0] upper);
    logic [31:0] flow;
    logic [8:0]  target;
    target      = {set[6:0], slice[1:0]};
    flow        = {upper, 9'b0};
    flow[8:0]   = target ^ flow[17:9] ^ flow[26:18] ^ {4'b0, flow[31:27]};
    return flow;
  endfunction

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  function automatic logic [95:0] make_job(input logic [31:0] flow,
                                           input logic [15:0] requester,
                                           input logic [15:0] stage0,
                                           input logic [15:0] stage1,
                                           input logic [15:0] stage2);
    return {stage2, stage1, stage0, requester, flow};
  endfunction

  function automatic int chain_length(input logic [95:0] job);
    if (!job[79])
      return 1;
    if (!job[95])
      return 2;
    return 3;
  endfunction

  function automatic logic [14:0] job_op(input logic [95:0] job, input int stage);
    case (stage)
      0:       return job[62:48];
      1:       return job[78:64];
      default: return job[94:80];
    endcase
  endfunction

  function automatic logic [31:0] make_cpl(input logic [8:0] handle, input int stage,
                                           input logic way, input logic [3:0] seq,
                                           input logic [7:0] status,
                                           input logic [7:0] unused);
    logic [1:0] stage_bits;
    stage_bits = stage[1:0];
    return {unused, status, seq, way, stage_bits, handle};
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // A local generator gives the same sequence in every simulator.
  function automatic logic [31:0] rng_step(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int rng_below(input logic [31:0] state, input int limit);
    if (limit <= 1)
      return 0;
    return int'(state[31:8] % limit);
  endfunction

endpackage
