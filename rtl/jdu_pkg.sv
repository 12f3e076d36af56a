// ============================================================================
// jdu_pkg.sv  Word formats, sizes and hash of the dispatcher
// ============================================================================

package jdu_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES        = 16;
  localparam int SLICES       = 4;
  localparam int HANDLE_BITS  = 9;
  localparam int SET_BITS     = 7;
  localparam int SEQ_BITS     = 4;
  localparam int COUNT_BITS   = 10;
  localparam int OP_BITS      = 15;
  localparam int STATUS_BITS  = 8;
  localparam int SCAN_CHAINS_SLICE = 2;
  localparam int SCAN_CHAINS_TOP   = 4;
  localparam int SCAN_CHAINS  = SCAN_CHAINS_TOP + SLICES * SCAN_CHAINS_SLICE;

  // Queue entries per lane in each slice: the sizing parameter, 4 to 8
  localparam int QUEUE_DEPTH       = 8;
  localparam int JOB_FIFO_DEPTH    = 8;
  localparam int CPL_FIFO_DEPTH    = 5;
  localparam int RESULT_FIFO_DEPTH = 4;
  localparam int LANE_FIFO_DEPTH   = 4;

  // --------------------------------------------------------------------------
  // Ingress job word (96 bits)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                valid;
    logic [OP_BITS-1:0]  op;
  } desc_t;

  typedef struct packed {
    desc_t        stage2;
    desc_t        stage1;
    desc_t        stage0;
    logic [15:0]  requester;
    logic [31:0]  flow;
  } job_word_t;

  // --------------------------------------------------------------------------
  // Issue tag and lane words (32 bits)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [SEQ_BITS-1:0]     seq;
    logic                    way;
    logic [1:0]              stage;
    logic [HANDLE_BITS-1:0]  handle;
  } issue_tag_t;

  typedef struct packed {
    issue_tag_t          tag;
    logic                last;
    logic [OP_BITS-1:0]  op;
  } issue_word_t;

  typedef struct packed {
    logic [7:0]              unused;
    logic [STATUS_BITS-1:0]  status;
    issue_tag_t              tag;
  } cpl_word_t;

  typedef struct packed {
    logic [SEQ_BITS-1:0]     seq;
    logic [1:0]              zero;
    logic [1:0]              stage;
    logic [STATUS_BITS-1:0]  status;
    logic [15:0]             requester;
  } host_word_t;

  // --------------------------------------------------------------------------
  // Table rows (64 bits)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [8:0]           zero;
    logic [SET_BITS-1:0]  set;
    desc_t                stage2;
    desc_t                stage1;
    logic [15:0]          requester;
  } chain_row_t;

  typedef struct packed {
    logic [12:0]             zero;
    logic                    valid;
    logic [3:0]              lane;
    logic [COUNT_BITS-1:0]   inflight;
    logic [SEQ_BITS-1:0]     seq;
    logic [31:0]             flow;
  } flow_entry_t;

  // --------------------------------------------------------------------------
  // Operations from the top to a slice
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0]             flow;
    logic [SET_BITS-1:0]     set;
    logic [HANDLE_BITS-1:0]  handle;
    logic                    last;
    logic [OP_BITS-1:0]      op;
  } job_op_t;

  // A NEXT carries the stage to queue in payload ({last, op}); a RETIRE
  // carries the requester tag there, and its status and slot release.
  typedef struct packed {
    logic                    retire;
    logic [SET_BITS-1:0]     set;
    logic                    way;
    logic [3:0]              lane;
    logic [HANDLE_BITS-1:0]  handle;
    logic [1:0]              stage;
    logic [SEQ_BITS-1:0]     seq;
    logic [15:0]             payload;
    logic [STATUS_BITS-1:0]  status;
    logic                    release_slot;
  } cpl_op_t;

  typedef struct packed {
    logic                    accept;
    logic [HANDLE_BITS-1:0]  handle;
    host_word_t              word;
  } retire_result_t;

  // --------------------------------------------------------------------------
  // Flow hash: slice in bits 1:0, set in bits 8:2
  // --------------------------------------------------------------------------
  function automatic logic [8:0] flow_fold(input logic [31:0] flow);
    return flow[8:0] ^ flow[17:9] ^ flow[26:18] ^ {4'b0, flow[31:27]};
  endfunction

  function automatic logic [1:0] flow_slice(input logic [31:0] flow);
    logic [8:0] fold;
    fold = flow_fold(flow);
    return fold[1:0];
  endfunction

  function automatic logic [SET_BITS-1:0] flow_set(input logic [31:0] flow);
    logic [8:0] fold;
    fold = flow_fold(flow);
    return fold[8:2];
  endfunction

endpackage
