// ============================================================================
// jdu_lane_arbiter.sv  Slice grants and busy state of one lane
// ============================================================================

module jdu_lane_arbiter
  import jdu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // slices
  input  logic [SLICES-1:0]  enqueue,
  input  logic [SLICES-1:0]  held,
  output logic [SLICES-1:0]  grant,
  output logic               word_arrives,

  // lane port
  input  logic               issued,

  output logic               busy
);

  localparam int MIRROR_BITS   = $clog2(QUEUE_DEPTH + 1);
  localparam int RESERVED_BITS = $clog2(LANE_FIFO_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------
  // The enqueue pulse of this cycle counts, so that a word queued at edge 6
  // is granted at edge 7.
  logic [SLICES-1:0][MIRROR_BITS-1:0]  queued;
  logic [SLICES-1:0]                   has_word;
  logic [SLICES-1:0]                   choice;
  logic [SLICES-1:0]                   next_grant;
  logic [RESERVED_BITS-1:0]            reserved;
  logic                                room;
  logic                                queued_any;
  logic                                count_clk;

  // --------------------------------------------------------------------------
  // Counter clock
  // --------------------------------------------------------------------------
  // A grant needs a queued or arriving word, so the mirrors, the reserved
  // count and the round-robin pointer move only while one is seen or a
  // word leaves.
  jdu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((enqueue != '0) | queued_any | issued | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      has_word[slice] = queued[slice] != '0 || enqueue[slice];
    end
  end

  // Every grant holds a FIFO entry until its word leaves the output register
  assign room       = reserved != RESERVED_BITS'(LANE_FIFO_DEPTH);
  assign next_grant = choice & {SLICES{room}};

  jdu_top_rr_arbiter u_arbiter (
    .clk     (count_clk),
    .rst_n   (rst_n),
    .request (has_word),
    .advance (room),
    .grant   (choice)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant        <= '0;
      word_arrives <= 1'b0;
    end else begin
      grant        <= next_grant;
      word_arrives <= grant != '0;
    end
  end

  jdu_top_updown #(
    .WIDTH (RESERVED_BITS)
  ) u_reserved (
    .clk   (count_clk),
    .rst_n (rst_n),
    .up    (next_grant != '0),
    .down  (issued),
    .count (reserved)
  );

  // --------------------------------------------------------------------------
  // Slice mirrors
  // --------------------------------------------------------------------------
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_mirror
    jdu_top_updown #(
      .WIDTH (MIRROR_BITS)
    ) u_queued (
      .clk   (count_clk),
      .rst_n (rst_n),
      .up    (enqueue[slice]),
      .down  (next_grant[slice]),
      .count (queued[slice])
    );
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------
  // A slice holds the lane from a job's binding until it has applied the
  // job's retire, which covers every word of the job in the queues, in this
  // FIFO and out on the lane.
  always_comb begin
    queued_any = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      queued_any = queued_any | (queued[slice] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (held != '0) | queued_any | (reserved != '0);
    end
  end

endmodule
