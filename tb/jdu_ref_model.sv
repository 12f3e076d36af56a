// ============================================================================
// jdu_ref_model.sv  Transaction-level dispatcher model and port scoreboard
// ============================================================================

`timescale 1ns/1ps

module jdu_ref_model
  import jdu_tb_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  longint        cycle,
  input  logic [15:0]   lanes_allowed,

  input  logic          ingress_valid,
  input  logic          ingress_ready,
  input  logic [95:0]   ingress_job,

  input  logic [15:0]   lane_issue_valid,
  input  logic [15:0]   lane_issue_ready,
  input  logic [511:0]  lane_issue_word,

  input  logic [15:0]   lane_cpl_valid,
  input  logic [15:0]   lane_cpl_ready,
  input  logic [511:0]  lane_cpl_word,
  input  logic [15:0]   lane_cpl_bad,

  input  logic          host_cpl_valid,
  input  logic          host_cpl_ready,
  input  logic [31:0]   host_cpl_word,

  input  logic          apb_pready
);

  // --------------------------------------------------------------------------
  // Job records
  // --------------------------------------------------------------------------
  typedef struct {
    logic [95:0]  job;
    logic [31:0]  flow;
    int           slice;
    int           set;
    int           stages;
    longint       t_in;
    bit           issued;
    longint       t_issue;
    logic [8:0]   handle;
    int           lane;
    logic         way;
    logic [3:0]   seq;
    int           outstanding;
    int           expect_next;
    bit           holds_slot;
    bit           final_seen;
    longint       t_final;
    logic [7:0]   final_status;
    int           final_stage;
    bit           host_seen;
    longint       t_host;
    bit           lost;
    int           prev_in_flow;
  } job_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  typedef enum int {IDLE, AMBIGUOUS, BUSY} entry_state_t;

  job_t         jobs[$];
  int           op_owner[32768];
  int           handle_owner[HANDLES];
  int           requester_owner[65536];
  int           pending[SLICES][$];
  int           flow_tail[logic [31:0]];

  // flow entries, index (slice * SETS + set) * 2 + way
  bit           entry_valid[SLICES*SETS*2];
  logic [31:0]  entry_flow[SLICES*SETS*2];
  logic [3:0]   entry_seq[SLICES*SETS*2];
  int           entry_lane[SLICES*SETS*2];
  int           entry_members[SLICES*SETS*2][$];

  // lanes that may be bound, by time
  longint       allow_from[$];
  logic [15:0]  allow_mask[$];

  // --------------------------------------------------------------------------
  // Figures and state read by the bench
  // --------------------------------------------------------------------------
  int           accepted;
  int           retired;
  int           live;
  int           waiting_issue;
  longint       issue_words;
  longint       slice_ops[SLICES];
  int           latency_max;
  int           lane_live[LANES];
  int           slot_count[SLICES][LANES];
  int           slot_peak[SLICES][LANES];
  longint       stray_cycle;

  // --------------------------------------------------------------------------
  // Port snapshot of the last tick
  // --------------------------------------------------------------------------
  logic          seen_rst_n;
  logic          seen_ingress_ready;
  logic [15:0]   seen_issue_valid;
  logic [511:0]  seen_issue_word;
  logic [15:0]   seen_cpl_ready;
  logic          seen_host_valid;
  logic [31:0]   seen_host_word;
  longint        reset_fall;
  longint        reset_rise;
  bit            checks_on;

  // --------------------------------------------------------------------------
  // Reset of the model
  // --------------------------------------------------------------------------
  function automatic void flush();
    foreach (jobs[i])
      if (!jobs[i].host_seen)
        jobs[i].lost = 1'b1;
    foreach (op_owner[i])
      op_owner[i] = -1;
    foreach (handle_owner[i])
      handle_owner[i] = -1;
    foreach (requester_owner[i])
      requester_owner[i] = -1;
    for (int s = 0; s < SLICES; s++) begin
      pending[s].delete();
      for (int l = 0; l < LANES; l++)
        slot_count[s][l] = 0;
    end
    flow_tail.delete();
    for (int e = 0; e < SLICES*SETS*2; e++) begin
      entry_valid[e] = 1'b0;
      entry_members[e].delete();
    end
    for (int l = 0; l < LANES; l++)
      lane_live[l] = 0;
    accepted      = 0;
    retired       = 0;
    live          = 0;
    waiting_issue = 0;
  endfunction

  function automatic void clear_peaks();
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < LANES; l++)
        slot_peak[s][l] = slot_count[s][l];
  endfunction

  // --------------------------------------------------------------------------
  // Lanes allowed over a window of cycles
  // --------------------------------------------------------------------------
  function automatic logic [15:0] allowed_between(input longint from_cycle,
                                                  input longint to_cycle);
    logic [15:0] mask;
    longint      segment_end;
    mask = '0;
    for (int i = allow_from.size() - 1; i >= 0; i--) begin
      segment_end = (i + 1 < allow_from.size()) ? allow_from[i+1] : NEVER;
      if (segment_end > from_cycle && allow_from[i] <= to_cycle)
        mask |= allow_mask[i];
      if (allow_from[i] <= from_cycle)
        break;
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // State of a flow entry for a job handled between two cycles
  // --------------------------------------------------------------------------
  // A member retired before the job if its host completion came first, and
  // was surely in flight if its final completion came at or after the job's
  // issue. Anything between is open, and both outcomes are accepted.
  function automatic entry_state_t entry_state(input int entry, input longint from_cycle,
                                               input longint to_cycle);
    bit busy;
    bit open;
    int member;
    busy = 1'b0;
    open = 1'b0;
    for (int i = entry_members[entry].size() - 1; i >= 0; i--) begin
      member = entry_members[entry][i];
      if (jobs[member].host_seen && jobs[member].t_host <= from_cycle)
        entry_members[entry].delete(i);
      else if (!jobs[member].final_seen || jobs[member].t_final >= to_cycle)
        busy = 1'b1;
      else
        open = 1'b1;
    end
    if (busy)
      return BUSY;
    if (open)
      return AMBIGUOUS;
    return IDLE;
  endfunction

  // --------------------------------------------------------------------------
  // Flow rules, applied to jobs in the order of their slice
  // --------------------------------------------------------------------------
  function automatic void handle_job(input int jn, input longint from_cycle,
                                     input longint to_cycle);
    int           base;
    int           hit;
    int           entry;
    entry_state_t state;
    entry_state_t state0;
    entry_state_t state1;
    logic [15:0]  allowed;
    bit           binds;
    bit           way_ok;
    job_t         job;

    job     = jobs[jn];
    base    = (job.slice * SETS + job.set) * 2;
    allowed = allowed_between(from_cycle, to_cycle);
    hit     = -1;
    for (int w = 0; w < 2; w++)
      if (entry_valid[base + w] && entry_flow[base + w] == job.flow)
        hit = w;

    if (hit >= 0) begin
      entry = base + hit;
      state = entry_state(entry, from_cycle, to_cycle);
      if (job.way != hit[0])
        fail($sformatf("flow %h has its entry in way %0d but handle %h came with way %0d",
                       job.flow, hit, job.handle, job.way));
      if (job.seq != entry_seq[entry])
        fail($sformatf("flow %h handle %h: seq %0d, expected %0d",
                       job.flow, job.handle, job.seq, entry_seq[entry]));
      if (state == BUSY && job.lane != entry_lane[entry])
        fail($sformatf("flow %h moved from lane %0d to lane %0d with jobs in flight",
                       job.flow, entry_lane[entry], job.lane));
      binds = (state == IDLE) || (state == AMBIGUOUS && job.lane != entry_lane[entry]);
    end else begin
      state0 = entry_valid[base]     ? entry_state(base,     from_cycle, to_cycle) : IDLE;
      state1 = entry_valid[base + 1] ? entry_state(base + 1, from_cycle, to_cycle) : IDLE;
      if (job.way == 1'b0)
        way_ok = state0 != BUSY;
      else
        way_ok = state0 != IDLE && state1 != BUSY;
      if (!way_ok)
        fail($sformatf("new flow %h (slice %0d set %0d) took way %0d against the way rule",
                       job.flow, job.slice, job.set, job.way));
      if (job.seq != 4'd0)
        fail($sformatf("new flow %h started at seq %0d", job.flow, job.seq));
      entry = base + job.way;
      entry_members[entry].delete();
      entry_valid[entry] = 1'b1;
      entry_flow[entry]  = job.flow;
      entry_seq[entry]   = 4'd0;
      binds              = 1'b1;
    end

    if (binds && !allowed[job.lane])
      fail($sformatf("flow %h bound to lane %0d, lanes allowed %h",
                     job.flow, job.lane, allowed));

    entry_seq[entry]  = entry_seq[entry] + 4'd1;
    entry_lane[entry] = job.lane;
    entry_members[entry].push_back(jn);
  endfunction

  function automatic void handle_pending(input int slice);
    longint bound[$];
    longint lowest;
    int     jn;
    lowest = NEVER;
    bound.delete();
    for (int i = pending[slice].size() - 1; i >= 0; i--) begin
      jn = pending[slice][i];
      if (jobs[jn].issued && jobs[jn].t_issue < lowest)
        lowest = jobs[jn].t_issue;
      bound.push_front(lowest);
    end
    while (pending[slice].size() > 0 && jobs[pending[slice][0]].issued) begin
      jn = pending[slice].pop_front();
      handle_job(jn, jobs[jn].t_in, bound.pop_front());
    end
  endfunction

  // --------------------------------------------------------------------------
  // Port events
  // --------------------------------------------------------------------------
  function automatic void on_ingress(input logic [95:0] word, input longint t);
    job_t rec;
    int   jn;
    jn                 = jobs.size();
    rec.job            = word;
    rec.flow           = word[31:0];
    rec.slice          = flow_slice(word[31:0]);
    rec.set            = flow_set(word[31:0]);
    rec.stages         = chain_length(word);
    rec.t_in           = t;
    rec.issued         = 1'b0;
    rec.t_issue        = NEVER;
    rec.handle         = '0;
    rec.lane           = -1;
    rec.way            = 1'b0;
    rec.seq            = '0;
    rec.outstanding    = -1;
    rec.expect_next    = -1;
    rec.holds_slot     = 1'b0;
    rec.final_seen     = 1'b0;
    rec.t_final        = NEVER;
    rec.final_status   = '0;
    rec.final_stage    = 0;
    rec.host_seen      = 1'b0;
    rec.t_host         = NEVER;
    rec.lost           = 1'b0;
    rec.prev_in_flow   = flow_tail.exists(rec.flow) ? flow_tail[rec.flow] : -1;
    if (op_owner[word[62:48]] >= 0)
      fail($sformatf("bench: stage 0 op %h reused while its job is waiting", word[62:48]));
    op_owner[word[62:48]]  = jn;
    flow_tail[rec.flow]    = jn;
    jobs.push_back(rec);
    pending[rec.slice].push_back(jn);
    accepted++;
    live++;
    waiting_issue++;
  endfunction

  function automatic void on_issue(input int lane, input logic [31:0] word, input longint t);
    logic [14:0] op;
    logic        last;
    logic [8:0]  handle;
    int          stage;
    logic        way;
    logic [3:0]  seq;
    int          jn;
    int          owner;
    int          prev;

    op     = word[14:0];
    last   = word[15];
    handle = word[24:16];
    stage  = int'(word[26:25]);
    way    = word[27];
    seq    = word[31:28];
    issue_words++;

    if (stage == 0) begin
      jn = op_owner[op];
      if (jn < 0) begin
        fail($sformatf("lane %0d issue word %h matches no waiting job", lane, word));
        return;
      end
      op_owner[op] = -1;
      if (last != (jobs[jn].stages == 1))
        fail($sformatf("lane %0d issue word %h: last %0d for a chain of %0d",
                       lane, word, last, jobs[jn].stages));
      if (handle[8:7] != jobs[jn].slice[1:0])
        fail($sformatf("lane %0d issue word %h: handle %h outside slice %0d",
                       lane, word, handle, jobs[jn].slice));
      owner = handle_owner[handle];
      if (owner >= 0 && !(jobs[owner].final_seen && jobs[owner].t_final < t))
        fail($sformatf("lane %0d issue word %h: handle %h is still held by a job in flight",
                       lane, word, handle));
      prev = jobs[jn].prev_in_flow;
      if (prev >= 0 && !jobs[prev].lost && !(jobs[prev].issued && jobs[prev].t_issue < t))
        fail($sformatf("lane %0d issue word %h: stage 0 overtook the flow's earlier job",
                       lane, word));
      handle_owner[handle]    = jn;
      jobs[jn].issued         = 1'b1;
      jobs[jn].t_issue        = t;
      jobs[jn].handle         = handle;
      jobs[jn].lane           = lane;
      jobs[jn].way            = way;
      jobs[jn].seq            = seq;
      jobs[jn].outstanding    = 0;
      jobs[jn].holds_slot     = jobs[jn].stages > 1;
      if (jobs[jn].holds_slot) begin
        slot_count[jobs[jn].slice][lane]++;
        if (slot_count[jobs[jn].slice][lane] > slot_peak[jobs[jn].slice][lane])
          slot_peak[jobs[jn].slice][lane] = slot_count[jobs[jn].slice][lane];
      end
      if (int'(t - jobs[jn].t_in) > latency_max)
        latency_max = int'(t - jobs[jn].t_in);
      waiting_issue--;
      lane_live[lane]++;
      slice_ops[jobs[jn].slice]++;
      handle_pending(jobs[jn].slice);
      return;
    end

    jn = handle_owner[handle];
    if (jn < 0 || jobs[jn].final_seen) begin
      fail($sformatf("lane %0d issue word %h: stage %0d on a handle with no job in flight",
                     lane, word, stage));
      return;
    end
    if (jobs[jn].expect_next != stage)
      fail($sformatf("lane %0d issue word %h: stage %0d was not due (due %0d)",
                     lane, word, stage, jobs[jn].expect_next));
    if (lane != jobs[jn].lane)
      fail($sformatf("lane %0d issue word %h: stage %0d left the job's lane %0d",
                     lane, word, stage, jobs[jn].lane));
    if (op != job_op(jobs[jn].job, stage))
      fail($sformatf("lane %0d issue word %h: op %h, expected %h",
                     lane, word, op, job_op(jobs[jn].job, stage)));
    if (way != jobs[jn].way || seq != jobs[jn].seq)
      fail($sformatf("lane %0d issue word %h: way or seq differs from stage 0 (%0d, %0d)",
                     lane, word, jobs[jn].way, jobs[jn].seq));
    if (last != (stage == jobs[jn].stages - 1))
      fail($sformatf("lane %0d issue word %h: last %0d at stage %0d of %0d",
                     lane, word, last, stage, jobs[jn].stages));

    prev = jobs[jn].prev_in_flow;
    for (int step = 0; step < 128 && prev >= 0; step++) begin
      if (!jobs[prev].lost && jobs[prev].expect_next == stage)
        fail($sformatf("lane %0d issue word %h: stage %0d overtook that of the flow's earlier job",
                       lane, word, stage));
      prev = jobs[prev].prev_in_flow;
    end

    jobs[jn].expect_next = -1;
    jobs[jn].outstanding = stage;
    if (stage == jobs[jn].stages - 1 && jobs[jn].holds_slot) begin
      jobs[jn].holds_slot = 1'b0;
      slot_count[jobs[jn].slice][lane]--;
    end
    slice_ops[jobs[jn].slice]++;
  endfunction

  function automatic void on_completion(input int lane, input logic [31:0] word,
                                        input logic bad, input longint t);
    logic [8:0]  handle;
    int          stage;
    logic [7:0]  status;
    logic [15:0] requester;
    int          jn;

    if (bad) begin
      stray_cycle = t;
      return;
    end
    handle = word[8:0];
    stage  = int'(word[10:9]);
    status = word[23:16];
    jn     = handle_owner[handle];
    if (jn < 0 || jobs[jn].final_seen || jobs[jn].outstanding != stage ||
        jobs[jn].lane != lane) begin
      fail($sformatf("bench: lane %0d completion %h has no stage outstanding", lane, word));
      return;
    end
    jobs[jn].outstanding = -1;
    if (status == 8'd0 && stage + 1 < jobs[jn].stages) begin
      jobs[jn].expect_next = stage + 1;
      return;
    end
    jobs[jn].final_seen   = 1'b1;
    jobs[jn].t_final      = t;
    jobs[jn].final_status = status;
    jobs[jn].final_stage  = stage;
    if (jobs[jn].holds_slot) begin
      jobs[jn].holds_slot = 1'b0;
      slot_count[jobs[jn].slice][lane]--;
    end
    requester = jobs[jn].job[47:32];
    if (requester_owner[requester] >= 0)
      fail($sformatf("bench: requester %h reused while its job waits for the host", requester));
    requester_owner[requester] = jn;
  endfunction

  function automatic void on_host(input logic [31:0] word, input longint t);
    int jn;
    int prev;
    jn = requester_owner[word[15:0]];
    if (jn < 0) begin
      fail($sformatf("host completion %h matches no finished job", word));
      return;
    end
    requester_owner[word[15:0]] = -1;
    if (word[23:16] != jobs[jn].final_status || int'(word[25:24]) != jobs[jn].final_stage ||
        word[27:26] != 2'b00 || word[31:28] != jobs[jn].seq)
      fail($sformatf("host completion %h, expected status %h stage %0d seq %0d",
                     word, jobs[jn].final_status, jobs[jn].final_stage, jobs[jn].seq));
    prev = jobs[jn].prev_in_flow;
    for (int step = 0; step < 128 && prev >= 0; step++) begin
      if (!jobs[prev].lost && jobs[prev].final_seen && !jobs[prev].host_seen &&
          jobs[prev].t_final < jobs[jn].t_final)
        fail($sformatf("host completion %h overtook the flow's earlier job", word));
      prev = jobs[prev].prev_in_flow;
    end
    jobs[jn].host_seen = 1'b1;
    jobs[jn].t_host    = t;
    if (handle_owner[jobs[jn].handle] == jn)
      handle_owner[jobs[jn].handle] = -1;
    live--;
    retired++;
    lane_live[jobs[jn].lane]--;
    slice_ops[jobs[jn].slice]++;
  endfunction

  // --------------------------------------------------------------------------
  // Lookups for the bench
  // --------------------------------------------------------------------------
  function automatic int find_job(input logic [14:0] op0);
    for (int i = jobs.size() - 1; i >= 0; i--)
      if (jobs[i].job[62:48] == op0 && !jobs[i].lost)
        return i;
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Report of what is still open
  // --------------------------------------------------------------------------
  function automatic void report_live(input int limit);
    int shown;
    shown = 0;
    foreach (jobs[i]) begin
      if (!jobs[i].host_seen && !jobs[i].lost && shown < limit) begin
        $display("  open job %0d flow %h slice %0d stages %0d in@%0d issued %0d lane %0d handle %h seq %0d outstanding %0d due %0d final %0d",
                 i, jobs[i].flow, jobs[i].slice, jobs[i].stages, jobs[i].t_in,
                 jobs[i].issued, jobs[i].lane, jobs[i].handle, jobs[i].seq,
                 jobs[i].outstanding, jobs[i].expect_next, jobs[i].final_seen);
        shown++;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------
  initial begin
    flush();
    issue_words        = 0;
    latency_max        = 0;
    stray_cycle        = 0;
    for (int s = 0; s < SLICES; s++)
      slice_ops[s] = 0;
    clear_peaks();
    seen_rst_n         = 1'b0;
    seen_ingress_ready = 1'b0;
    seen_issue_valid   = '0;
    seen_issue_word    = '0;
    seen_cpl_ready     = '0;
    seen_host_valid    = 1'b0;
    seen_host_word     = '0;
    reset_fall         = 0;
    reset_rise         = NEVER;
    checks_on          = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Core ports, sampled a skew after the rising edge
  // --------------------------------------------------------------------------
  // The bench drives its inputs at this time with nonblocking assignments,
  // so the inputs read here are the ones of the last rising edge, and the
  // outputs kept from the last tick complete the pair.
  always @(posedge core_clk) begin
    longint edge_now;
    longint edge_next;
    bit     taken;

    #(drive_skew_ns);
    edge_now  = cycle;
    edge_next = cycle + 1;

    if (allow_mask.size() == 0 || allow_mask[allow_mask.size()-1] != lanes_allowed) begin
      allow_from.push_back(edge_now);
      allow_mask.push_back(lanes_allowed);
    end

    // transfers at the last rising edge
    if (seen_rst_n && core_rst_n) begin
      if (ingress_valid && seen_ingress_ready)
        on_ingress(ingress_job, edge_now);
      for (int l = 0; l < LANES; l++)
        if (seen_issue_valid[l] && lane_issue_ready[l])
          on_issue(l, seen_issue_word[32*l +: 32], edge_now);
      for (int l = 0; l < LANES; l++)
        if (lane_cpl_valid[l] && seen_cpl_ready[l])
          on_completion(l, lane_cpl_word[32*l +: 32], lane_cpl_bad[l], edge_now);
      if (seen_host_valid && host_cpl_ready)
        on_host(seen_host_word, edge_now);

      // outputs hold until taken
      for (int l = 0; l < LANES; l++) begin
        taken = lane_issue_ready[l];
        if (seen_issue_valid[l] && !taken &&
            (lane_issue_valid[l] !== 1'b1 ||
             lane_issue_word[32*l +: 32] !== seen_issue_word[32*l +: 32]))
          fail($sformatf("lane %0d issue word %h withdrawn or changed before it was taken",
                         l, seen_issue_word[32*l +: 32]));
      end
      if (seen_host_valid && !host_cpl_ready &&
          (host_cpl_valid !== 1'b1 || host_cpl_word !== seen_host_word))
        fail($sformatf("host completion %h withdrawn or changed before it was taken",
                       seen_host_word));
    end

    // reset edges
    if (!core_rst_n && seen_rst_n) begin
      reset_fall = edge_now;
      reset_rise = NEVER;
      flush();
    end
    if (core_rst_n && !seen_rst_n)
      reset_rise = edge_now;

    // reset_fall is the first edge after the fall. Ready and valid outputs
    // are low after the third edge at the latest, so no transfer takes place
    // from the fourth edge up to the end of the clear.
    if (edge_next >= reset_fall + 3 &&
        (reset_rise == NEVER || edge_next <= reset_rise + CLEAR_CYCLES)) begin
      checks_on = 1'b1;
      if (ingress_ready !== 1'b0 || lane_cpl_ready !== '0 ||
          lane_issue_valid !== '0 || host_cpl_valid !== 1'b0)
        fail($sformatf("core reset: ready %b cpl_ready %h issue_valid %h host_valid %b at edge %0d",
                       ingress_ready, lane_cpl_ready, lane_issue_valid, host_cpl_valid,
                       edge_next));
    end

    // known values once the reset has acted
    if (checks_on) begin
      if ($isunknown({ingress_ready, lane_cpl_ready, lane_issue_valid, host_cpl_valid}))
        fail($sformatf("unknown ready or valid output at edge %0d", edge_next));
      for (int l = 0; l < LANES; l++)
        if (lane_issue_valid[l] === 1'b1 && $isunknown(lane_issue_word[32*l +: 32]))
          fail($sformatf("lane %0d issue word unknown while valid", l));
      if (host_cpl_valid === 1'b1 && $isunknown(host_cpl_word))
        fail("host completion word unknown while valid");
    end

    seen_rst_n         = core_rst_n;
    seen_ingress_ready = ingress_ready === 1'b1;
    seen_issue_valid   = lane_issue_valid;
    seen_issue_word    = lane_issue_word;
    seen_cpl_ready     = lane_cpl_ready;
    seen_host_valid    = host_cpl_valid === 1'b1;
    seen_host_word     = host_cpl_word;
  end

  // --------------------------------------------------------------------------
  // APB ready in the APB reset
  // --------------------------------------------------------------------------
  int apb_reset_edges;

  initial apb_reset_edges = 0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn)
      apb_reset_edges <= apb_reset_edges + 1;
    else
      apb_reset_edges <= 0;
  end

  always @(negedge apb_pclk) begin
    if (!apb_presetn && apb_reset_edges >= 2 && apb_pready !== 1'b0)
      fail("apb_pready is not low in the APB reset");
  end

endmodule
