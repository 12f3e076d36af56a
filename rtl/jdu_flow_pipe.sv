// ============================================================================
// jdu_flow_pipe.sv  Flow-state pipeline S0 to S3 with slots
// ============================================================================

module jdu_flow_pipe
  import jdu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 gated_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [LANES-1:0]     lane_enable,

  // input FIFOs
  input  logic                 job_ready,
  input  job_op_t              job_head,
  input  logic                 cpl_ready,
  input  cpl_op_t              cpl_head,
  output logic                 job_take,
  output logic                 cpl_take,
  output logic                 job_deciding,
  output logic                 job_commit,
  output logic                 job_replay,

  // lane queues
  output logic                 queue_write,
  output logic [3:0]           queue_lane,
  output issue_word_t          queue_word,
  input  logic [LANES-1:0]     slot_release,

  // results
  output logic                 retire_valid,
  output retire_result_t       retire_result,
  output logic                 reject,
  output logic [LANES-1:0]     lane_held,
  output logic                 clear_done,
  output logic                 busy
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SLOT_BITS = $clog2(QUEUE_DEPTH + 1);

  localparam logic [SLOT_BITS-1:0] FULL_SLOTS = SLOT_BITS'(QUEUE_DEPTH);

  // A slice holds at most its own handles' jobs, all of which may be bound
  // to one lane
  localparam int BOUND_BITS = $clog2((1 << HANDLE_BITS) / SLICES + 1);

  localparam logic [BOUND_BITS-1:0] BOUND_LIMIT = BOUND_BITS'((1 << HANDLE_BITS) / SLICES);

  // Flow entry without its zero field
  typedef struct packed {
    logic                   valid;
    logic [LANE_BITS-1:0]   lane;
    logic [COUNT_BITS-1:0]  inflight;
    logic [SEQ_BITS-1:0]    seq;
    logic [31:0]            flow;
  } entry_t;

  // JOB and completion operations share one format in the pipeline
  typedef struct packed {
    logic                    is_job;
    logic                    retire;
    logic [31:0]             flow;
    logic [SET_BITS-1:0]     set;
    logic [HANDLE_BITS-1:0]  handle;
    logic [15:0]             payload;
    logic                    way;
    logic [LANE_BITS-1:0]    lane;
    logic [1:0]              stage;
    logic [SEQ_BITS-1:0]     seq;
    logic [STATUS_BITS-1:0]  status;
    logic                    release_slot;
  } pipe_op_t;

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] lane_enable_q;
  logic             lane_enable_change;
  logic             lane_enable_clk;

  assign lane_enable_change = !rst_n | (lane_enable != lane_enable_q);

  jdu_clock_gate u_lane_enable_gate (
    .clk         (core_clk),
    .enable      (lane_enable_change),
    .test_enable (scan_en),
    .gated_clk   (lane_enable_clk)
  );

  always_ff @(posedge lane_enable_clk) begin
    if (!rst_n) begin
      lane_enable_q <= '0;
    end else begin
      lane_enable_q <= lane_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Table clear
  // ---------------------------------------------------------------------------
  // clear_count walks the 64 rows and stops at 64. clear_done follows one
  // cycle later, after the last row is written, so that no S0 read meets
  // that write.
  logic [6:0] clear_count;
  logic       clearing;

  assign clearing = !clear_count[6];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= clear_count[6];
    end
  end

  // ---------------------------------------------------------------------------
  // S0: choose and read
  // ---------------------------------------------------------------------------
  logic      s0_valid;
  pipe_op_t  s0_op;

  assign cpl_take = clear_done & cpl_ready;
  assign job_take = clear_done & job_ready & !cpl_ready;
  assign s0_valid = cpl_take | job_take;

  always_comb begin
    s0_op = '0;
    if (cpl_ready) begin
      s0_op.retire       = cpl_head.retire;
      s0_op.set          = cpl_head.set;
      s0_op.handle       = cpl_head.handle;
      s0_op.payload      = cpl_head.payload;
      s0_op.way          = cpl_head.way;
      s0_op.lane         = cpl_head.lane;
      s0_op.stage        = cpl_head.stage;
      s0_op.seq          = cpl_head.seq;
      s0_op.status       = cpl_head.status;
      s0_op.release_slot = cpl_head.release_slot;
    end else begin
      s0_op.is_job  = 1'b1;
      s0_op.flow    = job_head.flow;
      s0_op.set     = job_head.set;
      s0_op.handle  = job_head.handle;
      s0_op.payload = {job_head.last, job_head.op};
    end
  end

  // Macro index is {way, bank}
  logic [3:0]         read_enable;
  logic [63:0]        read_data [4];
  logic [3:0]         write_enable;
  logic [5:0]         write_row;
  flow_entry_t        write_data;

  assign read_enable[0] = s0_valid & !s0_op.set[6];
  assign read_enable[1] = s0_valid & s0_op.set[6];
  assign read_enable[2] = s0_valid & !s0_op.set[6];
  assign read_enable[3] = s0_valid & s0_op.set[6];

  jdu_sram_64x64 u_way0_bank0 (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .read_clock_enable (s0_valid),
    .read_enable       (read_enable[0]),
    .read_addr         (s0_op.set[5:0]),
    .read_data         (read_data[0]),
    .write_enable      (write_enable[0]),
    .write_addr        (write_row),
    .write_data        (write_data)
  );

  jdu_sram_64x64 u_way0_bank1 (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .read_clock_enable (s0_valid),
    .read_enable       (read_enable[1]),
    .read_addr         (s0_op.set[5:0]),
    .read_data         (read_data[1]),
    .write_enable      (write_enable[1]),
    .write_addr        (write_row),
    .write_data        (write_data)
  );

  jdu_sram_64x64 u_way1_bank0 (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .read_clock_enable (s0_valid),
    .read_enable       (read_enable[2]),
    .read_addr         (s0_op.set[5:0]),
    .read_data         (read_data[2]),
    .write_enable      (write_enable[2]),
    .write_addr        (write_row),
    .write_data        (write_data)
  );

  jdu_sram_64x64 u_way1_bank1 (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .read_clock_enable (s0_valid),
    .read_enable       (read_enable[3]),
    .read_addr         (s0_op.set[5:0]),
    .read_data         (read_data[3]),
    .write_enable      (write_enable[3]),
    .write_addr        (write_row),
    .write_data        (write_data)
  );

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------
  logic      s1_valid;
  pipe_op_t  s1_op;

  logic      s2_valid;
  pipe_op_t  s2_op;
  entry_t    s2_read_entry [2];
  logic      s2_read_match [2];
  logic      s2_near_set   [3];
  logic      s2_near_match [3];

  logic                  s3_write;
  logic                  s3_job;
  logic                  s3_way;
  logic [SET_BITS-1:0]   s3_set;
  entry_t                s3_entry;
  logic [3:0]            s3_macro_write;

  logic                  h1_write;
  logic                  h1_way;
  logic [SET_BITS-1:0]   h1_set;
  entry_t                h1_entry;

  logic                  h2_write;
  logic                  h2_way;
  entry_t                h2_entry;

  // ---------------------------------------------------------------------------
  // S1: bank select and compares
  // ---------------------------------------------------------------------------
  // The operations at distance 1, 2 and 3 sit in S2, S3 and H1 now, and in
  // S3, H1 and H2 when this one reaches S2.
  flow_entry_t  bank_row [2];
  entry_t       s1_read_entry [2];
  logic         s1_read_match [2];
  logic         s1_near_set   [3];
  logic         s1_near_match [3];

  for (genvar way = 0; way < 2; way++) begin : g_bank_select
    assign bank_row[way]               = s1_op.set[6] ? read_data[2*way+1] : read_data[2*way];
    assign s1_read_entry[way].valid    = bank_row[way].valid;
    assign s1_read_entry[way].lane     = bank_row[way].lane;
    assign s1_read_entry[way].inflight = bank_row[way].inflight;
    assign s1_read_entry[way].seq      = bank_row[way].seq;
    assign s1_read_entry[way].flow     = bank_row[way].flow;
    assign s1_read_match[way]          = bank_row[way].valid && bank_row[way].flow == s1_op.flow;
  end

  assign s1_near_set[0]   = s2_op.set == s1_op.set;
  assign s1_near_set[1]   = s3_set == s1_op.set;
  assign s1_near_set[2]   = h1_set == s1_op.set;
  assign s1_near_match[0] = s2_op.flow == s1_op.flow;
  assign s1_near_match[1] = s3_entry.valid && s3_entry.flow == s1_op.flow;
  assign s1_near_match[2] = h1_entry.valid && h1_entry.flow == s1_op.flow;

  // ---------------------------------------------------------------------------
  // S2: forward
  // ---------------------------------------------------------------------------
  // Data comes from the newest writer of the way. The tag match skips a
  // completion in S3, which wrote back the tag and valid bit it found.
  logic    from_s3 [2];
  logic    from_h1 [2];
  logic    from_h2 [2];
  entry_t  entry   [2];
  logic    match   [2];

  for (genvar way = 0; way < 2; way++) begin : g_forward
    assign from_s3[way] = s2_near_set[0] && s3_write && s3_way == way;
    assign from_h1[way] = s2_near_set[1] && h1_write && h1_way == way;
    assign from_h2[way] = s2_near_set[2] && h2_write && h2_way == way;

    always_comb begin
      if (from_s3[way]) begin
        entry[way] = s3_entry;
      end else if (from_h1[way]) begin
        entry[way] = h1_entry;
      end else if (from_h2[way]) begin
        entry[way] = h2_entry;
      end else begin
        entry[way] = s2_read_entry[way];
      end
    end

    always_comb begin
      if (from_s3[way] && s3_job) begin
        match[way] = s2_near_match[0];
      end else if (from_h1[way]) begin
        match[way] = s2_near_match[1];
      end else if (from_h2[way]) begin
        match[way] = s2_near_match[2];
      end else begin
        match[way] = s2_read_match[way];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S2: slots and lane choice
  // ---------------------------------------------------------------------------
  logic [SLOT_BITS-1:0]  slot_count [LANES];
  logic [LANES-1:0]      lane_full;
  logic [LANES-1:0]      lane_open;
  logic [LANE_BITS-1:0]  next_lane;
  logic [LANE_BITS-1:0]  choice_lane;
  logic                  choice_ok;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_state
    assign lane_full[lane] = slot_count[lane] == FULL_SLOTS;
  end

  assign lane_open = lane_enable_q & ~lane_full;
  assign choice_ok = lane_open[choice_lane];

  // Next open lane above the current choice, else the lowest open lane
  logic [LANES-1:0] open_above;

  assign open_above = lane_open & ~((LANES'(2) << choice_lane) - 1'b1);

  always_comb begin
    next_lane = choice_lane;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_open[lane]) begin
        next_lane = LANE_BITS'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (open_above[lane]) begin
        next_lane = LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      choice_lane <= '0;
    end else if (s0_valid | s1_valid | s2_valid) begin
      choice_lane <= next_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // S2: decide
  // ---------------------------------------------------------------------------
  logic                   s2_job;
  logic                   s2_cpl;
  logic                   hit;
  logic                   hit_way;
  logic [1:0]             idle;
  logic                   job_way;
  logic [LANE_BITS-1:0]   current_lane;
  logic [COUNT_BITS-1:0]  current_inflight;
  logic [SEQ_BITS-1:0]    current_seq;
  logic                   new_binding;
  logic                   job_lane_ok;
  logic [LANE_BITS-1:0]   job_lane;
  logic [SEQ_BITS-1:0]    job_seq;
  logic [COUNT_BITS-1:0]  job_inflight;
  entry_t                 cpl_entry;
  logic                   cpl_ok;
  logic                   cpl_accept;
  logic                   retire_accept;
  logic                   next_accept;

  assign s2_job       = s2_valid & s2_op.is_job;
  assign s2_cpl       = s2_valid & !s2_op.is_job;
  assign job_deciding = s2_job;

  // JOB: hit, else way 0 if free or idle, else way 1
  assign hit     = match[0] | match[1];
  assign hit_way = !match[0];
  assign idle[0] = !entry[0].valid || entry[0].inflight == '0;
  assign idle[1] = !entry[1].valid || entry[1].inflight == '0;
  assign job_way = hit ? hit_way : !idle[0];

  assign current_lane     = entry[job_way].lane;
  assign current_inflight = entry[job_way].inflight;
  assign current_seq      = entry[job_way].seq;

  assign new_binding  = !hit || current_inflight == '0;
  assign job_lane     = new_binding ? choice_lane : current_lane;
  assign job_lane_ok  = new_binding ? choice_ok : !lane_full[current_lane];
  assign job_commit   = s2_job & (hit | idle[0] | idle[1]) & job_lane_ok;
  assign job_replay   = s2_job & !job_commit;
  assign job_seq      = hit ? current_seq : '0;
  assign job_inflight = hit ? current_inflight : '0;

  // Completion: entry at the op's way must be valid, busy and on the op's lane
  assign cpl_entry     = entry[s2_op.way];
  assign cpl_ok        = cpl_entry.valid && cpl_entry.inflight != '0 && cpl_entry.lane == s2_op.lane;
  assign cpl_accept    = s2_cpl & cpl_ok;
  assign retire_accept = cpl_accept & s2_op.retire;
  assign next_accept   = cpl_accept & !s2_op.retire;

  // ---------------------------------------------------------------------------
  // S0 to S2 registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= cpl_take | (job_take & !job_replay);
      s2_valid <= s1_valid & !(s1_op.is_job & job_replay);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s1_op <= '0;
    end else if (s0_valid) begin
      s1_op <= s0_op;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s2_op <= '0;
      for (int way = 0; way < 2; way++) begin
        s2_read_entry[way] <= '0;
        s2_read_match[way] <= 1'b0;
      end
      for (int distance = 0; distance < 3; distance++) begin
        s2_near_set[distance]   <= 1'b0;
        s2_near_match[distance] <= 1'b0;
      end
    end else if (s1_valid) begin
      s2_op         <= s1_op;
      s2_read_entry <= s1_read_entry;
      s2_read_match <= s1_read_match;
      s2_near_set   <= s1_near_set;
      s2_near_match <= s1_near_match;
    end
  end

  // ---------------------------------------------------------------------------
  // S3 and write history
  // ---------------------------------------------------------------------------
  logic    s2_write;
  logic    s2_way;
  entry_t  s2_entry;

  assign s2_write = job_commit | retire_accept;
  assign s2_way   = s2_op.is_job ? job_way : s2_op.way;

  always_comb begin
    if (s2_op.is_job) begin
      s2_entry.valid    = 1'b1;
      s2_entry.lane     = job_lane;
      s2_entry.inflight = job_inflight + 1'b1;
      s2_entry.seq      = job_seq + 1'b1;
      s2_entry.flow     = s2_op.flow;
    end else begin
      s2_entry          = cpl_entry;
      s2_entry.inflight = cpl_entry.inflight - 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s3_write       <= 1'b0;
      s3_job         <= 1'b0;
      s3_macro_write <= '0;
    end else begin
      s3_write       <= s2_write;
      s3_job         <= job_commit;
      s3_macro_write <= '0;
      if (clearing) begin
        s3_macro_write <= '1;
      end else if (s2_write) begin
        s3_macro_write[{s2_way, s2_op.set[6]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s3_way   <= 1'b0;
      s3_set   <= '0;
      s3_entry <= '0;
    end else if (clearing) begin
      s3_set   <= {1'b0, clear_count[5:0]};
      s3_entry <= '0;
    end else if (s2_write) begin
      s3_way   <= s2_way;
      s3_set   <= s2_op.set;
      s3_entry <= s2_entry;
    end
  end

  assign write_enable = s3_macro_write;
  assign write_row    = s3_set[5:0];

  always_comb begin
    write_data          = '0;
    write_data.valid    = s3_entry.valid;
    write_data.lane     = s3_entry.lane;
    write_data.inflight = s3_entry.inflight;
    write_data.seq      = s3_entry.seq;
    write_data.flow     = s3_entry.flow;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      h1_write <= 1'b0;
      h2_write <= 1'b0;
    end else begin
      h1_write <= s3_write;
      h2_write <= h1_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      h1_way   <= 1'b0;
      h1_set   <= '0;
      h1_entry <= '0;
    end else if (s3_write) begin
      h1_way   <= s3_way;
      h1_set   <= s3_set;
      h1_entry <= s3_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      h2_way   <= 1'b0;
      h2_entry <= '0;
    end else if (h1_write) begin
      h2_way   <= h1_way;
      h2_entry <= h1_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // S3 queue word
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
    end else begin
      queue_write <= job_commit | next_accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_lane <= '0;
      queue_word <= '0;
    end else if (job_commit | next_accept) begin
      queue_lane            <= s2_op.is_job ? job_lane : s2_op.lane;
      queue_word.tag.seq    <= s2_op.is_job ? job_seq : s2_op.seq;
      queue_word.tag.way    <= s2_way;
      queue_word.tag.stage  <= s2_op.stage;
      queue_word.tag.handle <= s2_op.handle;
      queue_word.last       <= s2_op.payload[15];
      queue_word.op         <= s2_op.payload[14:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Slot and bound-job counts
  // ---------------------------------------------------------------------------
  // A JOB takes its slot in S2, so the next operation sees it. Slots come
  // back from an early retire in S2 and from a popped last stage. A lane is
  // held from a job's binding in S2 until the slice applies the job's retire
  // in S2, so that a flow is bound again only to a lane that is shown idle.
  // A completion that is dropped or rejected changes neither count.
  logic [LANES-1:0] bound_busy;
  logic             held_change;
  logic             held_clk;

  assign held_change = !rst_n | (bound_busy != lane_held);

  jdu_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (held_change),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slots
    logic                  take;
    logic                  give;
    logic                  done;
    logic [BOUND_BITS-1:0] bound_count;

    assign take = job_commit && job_lane == lane;
    assign give = retire_accept && s2_op.release_slot && s2_op.lane == lane;
    assign done = retire_accept && s2_op.lane == lane;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        slot_count[lane] <= '0;
      end else begin
        slot_count[lane] <= slot_count[lane] + SLOT_BITS'(take) - SLOT_BITS'(give)
                            - SLOT_BITS'(slot_release[lane]);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        bound_count <= '0;
      end else begin
        bound_count <= bound_count + BOUND_BITS'(take) - BOUND_BITS'(done);
      end
    end

    assign bound_busy[lane] = bound_count != '0;

    always_ff @(posedge held_clk) begin
      if (!rst_n) begin
        lane_held[lane] <= 1'b0;
      end else begin
        lane_held[lane] <= bound_busy[lane];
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

    // Stated as steps, so that a random start before the reset has acted
    // is not taken for an overflow.
    a_slot_bound: assert property (
      @(posedge core_clk) disable iff (!checks_armed || rst_n !== 1'b1)
      slot_count[lane] <= FULL_SLOTS |=> slot_count[lane] <= FULL_SLOTS);

    a_bound_limit: assert property (
      @(posedge core_clk) disable iff (!checks_armed || rst_n !== 1'b1)
      bound_count <= BOUND_LIMIT |=> bound_count <= BOUND_LIMIT);

    // A retire applied on the lane always finds its job counted there
    a_bound_retire: assert property (
      @(posedge core_clk) disable iff (!checks_armed || rst_n !== 1'b1)
      done |-> bound_count != '0);
    `endif
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  logic                    retire_accept_q;
  logic [HANDLE_BITS-1:0]  retire_handle_q;
  logic [SEQ_BITS-1:0]     retire_seq_q;
  logic [1:0]              retire_stage_q;
  logic [STATUS_BITS-1:0]  retire_status_q;
  logic [15:0]             retire_requester_q;

  // The result fields follow s2_op by one cycle, also outside a retire, so
  // the gate opens for every load of s2_op and not only for a valid one. A
  // replayed job still loads s2_op.
  logic s2_loaded;
  logic retire_enable;
  logic retire_low_clk;
  logic retire_high_clk;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      s2_loaded <= 1'b0;
    end else begin
      s2_loaded <= s1_valid;
    end
  end

  assign retire_enable = !rst_n | s2_loaded | retire_valid | reject;

  jdu_clock_gate u_retire_low_gate (
    .clk         (core_clk),
    .enable      (retire_enable),
    .test_enable (scan_en),
    .gated_clk   (retire_low_clk)
  );

  jdu_clock_gate u_retire_high_gate (
    .clk         (core_clk),
    .enable      (retire_enable),
    .test_enable (scan_en),
    .gated_clk   (retire_high_clk)
  );

  always_ff @(posedge retire_low_clk) begin
    if (!rst_n) begin
      retire_valid    <= 1'b0;
      retire_accept_q <= 1'b0;
      retire_handle_q <= '0;
      retire_seq_q    <= '0;
      retire_stage_q  <= '0;
      retire_status_q <= '0;
      reject          <= 1'b0;
    end else begin
      retire_valid    <= s2_cpl & s2_op.retire;
      retire_accept_q <= retire_accept;
      retire_handle_q <= s2_op.handle;
      retire_seq_q    <= s2_op.seq;
      retire_stage_q  <= s2_op.stage;
      retire_status_q <= s2_op.status;
      reject          <= s2_cpl & !cpl_ok;
    end
  end

  always_ff @(posedge retire_high_clk) begin
    if (!rst_n) begin
      retire_requester_q <= '0;
    end else begin
      retire_requester_q <= s2_op.payload;
    end
  end

  assign retire_result.accept         = retire_accept_q;
  assign retire_result.handle         = retire_handle_q;
  assign retire_result.word.seq       = retire_seq_q;
  assign retire_result.word.zero      = '0;
  assign retire_result.word.stage     = retire_stage_q;
  assign retire_result.word.status    = retire_status_q;
  assign retire_result.word.requester = retire_requester_q;

  assign busy = clearing | s1_valid | s2_valid | s3_write | (|s3_macro_write) | queue_write
              | h1_write | h2_write;

endmodule
