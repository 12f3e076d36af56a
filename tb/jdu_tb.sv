// ============================================================================
// jdu_tb.sv  Self-checking testbench of the job dispatcher
// ============================================================================

`timescale 1ns/1ps

module jdu_tb;
  import jdu_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  localparam real APB_PERIOD = 10.0;

  // Clocks and resets start at their values with no edge at time zero,
  // whatever a simulator gives other variables at the start. The resets
  // then fall before the first clock edge, so that the asynchronous stage
  // of each synchronizer is cleared as the reset level would clear it in
  // silicon.
  real     core_period;
  logic    core_clk    = 1'b0;
  logic    apb_pclk    = 1'b0;
  logic    core_rst_n  = 1'b1;
  logic    apb_presetn = 1'b1;
  longint  cycle       = 0;

  initial begin
    #(0.1);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    drive_skew_ns = core_period / 10.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Input timing
  // Every driver and the model wait the same skew after a rising edge, so
  // a new skew is picked at the falling edge, when none of them reads it.
  bit           skew_vary;
  logic [31:0]  skew_rng;

  initial skew_vary = 1'b0;

  always @(negedge core_clk) begin
    if (skew_vary) begin
      skew_rng      = rng_step(skew_rng);
      drive_skew_ns = core_period * skew_fraction(rng_below(skew_rng, 4));
    end
  end

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------
  logic          ingress_valid;
  logic          ingress_ready;
  logic [95:0]   ingress_job;
  logic [15:0]   lane_issue_valid;
  logic [15:0]   lane_issue_ready;
  logic [511:0]  lane_issue_word;
  logic [15:0]   lane_cpl_valid;
  logic [15:0]   lane_cpl_ready;
  logic [511:0]  lane_cpl_word;
  logic          host_cpl_valid;
  logic          host_cpl_ready;
  logic [31:0]   host_cpl_word;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic [11:0]   scan_out;

  // --------------------------------------------------------------------------
  // Input pins
  // --------------------------------------------------------------------------
  // From a quarter to three quarters of each period, every valid, ready and
  // data input of a clock carries the inverse of the value that the bench
  // drives, so a register that takes it at any other time than the rising
  // edge takes a wrong word. The bench and the model read the driven values.
  // +clean_inputs drives the pins straight.
  bit    clean_inputs;
  bit    junk_paused;
  logic  core_junk = 1'b0;
  logic  apb_junk  = 1'b0;

  initial begin
    clean_inputs = $test$plusargs("clean_inputs");
    junk_paused  = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!clean_inputs && !junk_paused) begin
      #(core_period / 4.0);
      core_junk = 1'b1;
      #(core_period / 2.0);
      core_junk = 1'b0;
    end
  end

  always @(posedge apb_pclk) begin
    if (!clean_inputs) begin
      #(APB_PERIOD / 4.0);
      apb_junk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_junk = 1'b0;
    end
  end

  logic          pin_ingress_valid;
  logic [95:0]   pin_ingress_job;
  logic [15:0]   pin_lane_issue_ready;
  logic [15:0]   pin_lane_cpl_valid;
  logic [511:0]  pin_lane_cpl_word;
  logic          pin_host_cpl_ready;
  logic          pin_apb_psel;
  logic          pin_apb_penable;
  logic          pin_apb_pwrite;
  logic [11:0]   pin_apb_paddr;
  logic [31:0]   pin_apb_pwdata;

  assign pin_ingress_valid    = ingress_valid    ^ core_junk;
  assign pin_ingress_job      = ingress_job      ^ {96{core_junk}};
  assign pin_lane_issue_ready = lane_issue_ready ^ {16{core_junk}};
  assign pin_lane_cpl_valid   = lane_cpl_valid   ^ {16{core_junk}};
  assign pin_lane_cpl_word    = lane_cpl_word    ^ {512{core_junk}};
  assign pin_host_cpl_ready   = host_cpl_ready   ^ core_junk;
  assign pin_apb_psel         = apb_psel         ^ apb_junk;
  assign pin_apb_penable      = apb_penable      ^ apb_junk;
  assign pin_apb_pwrite       = apb_pwrite       ^ apb_junk;
  assign pin_apb_paddr        = apb_paddr        ^ {12{apb_junk}};
  assign pin_apb_pwdata       = apb_pwdata       ^ {32{apb_junk}};

  jdu_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .scan_en          (1'b0),
    .scan_in          (12'h000),
    .scan_out         (scan_out),
    .ingress_valid    (pin_ingress_valid),
    .ingress_ready    (ingress_ready),
    .ingress_job      (pin_ingress_job),
    .lane_issue_valid (lane_issue_valid),
    .lane_issue_ready (pin_lane_issue_ready),
    .lane_issue_word  (lane_issue_word),
    .lane_cpl_valid   (pin_lane_cpl_valid),
    .lane_cpl_ready   (lane_cpl_ready),
    .lane_cpl_word    (pin_lane_cpl_word),
    .host_cpl_valid   (host_cpl_valid),
    .host_cpl_ready   (pin_host_cpl_ready),
    .host_cpl_word    (host_cpl_word),
    .apb_psel         (pin_apb_psel),
    .apb_penable      (pin_apb_penable),
    .apb_pwrite       (pin_apb_pwrite),
    .apb_paddr        (pin_apb_paddr),
    .apb_pwdata       (pin_apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  // --------------------------------------------------------------------------
  // Engine lanes
  // --------------------------------------------------------------------------
  logic [1:0]   lane_ready_mode[LANES];
  int           lane_ready_permille[LANES];
  int           lane_delay_min[LANES];
  int           lane_delay_max[LANES];
  logic [15:0]  lane_hold;
  logic [ID_SPACE-1:0] pass_ids;
  int           lane_error_permille;
  logic [3:0]   error_valid;
  logic [59:0]  error_ops;
  logic [31:0]  error_statuses;
  logic [15:0]  inject_request;
  logic [31:0]  inject_word[LANES];
  logic [15:0]  inject_done;
  logic [15:0]  lane_cpl_bad;
  int           lane_pending[LANES];
  logic [31:0]  seed;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    jdu_lane_engine u_lane (
      .core_clk       (core_clk),
      .rst_n          (core_rst_n),
      .cycle          (cycle),
      .seed           (seed ^ (32'h0101_0101 * (l + 1))),
      .issue_valid    (lane_issue_valid[l]),
      .issue_ready    (lane_issue_ready[l]),
      .issue_word     (lane_issue_word[32*l +: 32]),
      .cpl_valid      (lane_cpl_valid[l]),
      .cpl_ready      (lane_cpl_ready[l]),
      .cpl_word       (lane_cpl_word[32*l +: 32]),
      .cpl_bad        (lane_cpl_bad[l]),
      .ready_mode     (lane_ready_mode[l]),
      .ready_permille (lane_ready_permille[l]),
      .delay_min      (lane_delay_min[l]),
      .delay_max      (lane_delay_max[l]),
      .hold           (lane_hold[l]),
      .pass_ids       (pass_ids),
      .error_permille (lane_error_permille),
      .error_valid    (error_valid),
      .error_ops      (error_ops),
      .error_statuses (error_statuses),
      .inject_request (inject_request[l]),
      .inject_word    (inject_word[l]),
      .inject_done    (inject_done[l]),
      .pending        (lane_pending[l])
    );
  end

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------
  logic [15:0]  lanes_allowed;

  jdu_ref_model u_model (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .cycle            (cycle),
    .lanes_allowed    (lanes_allowed),
    .ingress_valid    (ingress_valid),
    .ingress_ready    (ingress_ready),
    .ingress_job      (ingress_job),
    .lane_issue_valid (lane_issue_valid),
    .lane_issue_ready (lane_issue_ready),
    .lane_issue_word  (lane_issue_word),
    .lane_cpl_valid   (lane_cpl_valid),
    .lane_cpl_ready   (lane_cpl_ready),
    .lane_cpl_word    (lane_cpl_word),
    .lane_cpl_bad     (lane_cpl_bad),
    .host_cpl_valid   (host_cpl_valid),
    .host_cpl_ready   (host_cpl_ready),
    .host_cpl_word    (host_cpl_word),
    .apb_pready       (apb_pready)
  );

`ifdef JDU_RTL_PROBES
  // --------------------------------------------------------------------------
  // Completion FIFO bound
  // --------------------------------------------------------------------------
  // Netlists and the flattened mutants of sign-off keep no hierarchy under
  // dut, so these probes are built on the RTL only, with the define
  // JDU_RTL_PROBES.
  //
  // No completion ever waits in the FIFO. S0 takes one in every cycle after
  // the table clear, ahead of any JOB, and the top sends none before all
  // four clears have ended.
  localparam int CPL_FILL_BOUND = 0;

  int  cpl_fill[SLICES];
  bit  reset_seen   = 1'b0;
  bit  probes_armed = 1'b0;

  assign cpl_fill[0] = int'(dut.u_slice0.u_in.cpl_fill);
  assign cpl_fill[1] = int'(dut.u_slice1.u_in.cpl_fill);
  assign cpl_fill[2] = int'(dut.u_slice2.u_in.cpl_fill);
  assign cpl_fill[3] = int'(dut.u_slice3.u_in.cpl_fill);

  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      reset_seen <= 1'b1;
    else if (reset_seen && ingress_ready === 1'b1)
      probes_armed <= 1'b1;

  always @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      a_cpl_fill_bound: assert (!probes_armed || cpl_fill[s] <= CPL_FILL_BOUND)
        else fail($sformatf("slice %0d completion FIFO holds %0d operations, bound %0d",
                            s, cpl_fill[s], CPL_FILL_BOUND));
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Random numbers of the bench
  // --------------------------------------------------------------------------
  logic [31:0] rng;

  function automatic int random_below(input int limit);
    rng = rng_step(rng);
    return rng_below(rng, limit);
  endfunction

  // --------------------------------------------------------------------------
  // Ingress driver
  // --------------------------------------------------------------------------
  logic [95:0]  ingress_queue[$];
  int           ingress_permille;
  int           ingress_taken;
  int           ingress_stall;
  logic         seen_ingress_ready;
  logic [31:0]  ingress_rng;

  initial begin
    ingress_valid      = 1'b0;
    ingress_job        = '0;
    ingress_permille   = 1000;
    ingress_taken      = 0;
    ingress_stall      = 0;
    seen_ingress_ready = 1'b0;
  end

  always @(posedge core_clk) begin
    logic offer;
    #(drive_skew_ns);
    offer = ingress_valid;
    if (ingress_valid && seen_ingress_ready) begin
      void'(ingress_queue.pop_front());
      ingress_taken++;
      offer = 1'b0;
    end
    if (!offer && ingress_queue.size() > 0) begin
      ingress_rng = rng_step(ingress_rng);
      offer       = rng_below(ingress_rng, 1000) < ingress_permille;
    end
    ingress_valid <= offer;
    if (offer)
      ingress_job <= ingress_queue[0];
    if (offer && ingress_ready === 1'b0)
      ingress_stall <= ingress_stall + 1;
    else
      ingress_stall <= 0;
    seen_ingress_ready = ingress_ready === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Host
  // --------------------------------------------------------------------------
  int           host_permille;
  bit           host_hold;
  logic [31:0]  host_rng;

  initial begin
    host_cpl_ready = 1'b0;
    host_permille  = 1000;
    host_hold      = 1'b0;
  end

  always @(posedge core_clk) begin
    #(drive_skew_ns);
    if (!core_rst_n || host_hold)
      host_cpl_ready <= 1'b0;
    else begin
      host_rng        = rng_step(host_rng);
      host_cpl_ready <= rng_below(host_rng, 1000) < host_permille;
    end
  end

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
  end

  // The master is reset with the APB domain, so an access that meets the
  // APB reset is dropped. An access starts at the next rising edge.
  localparam real APB_DRIVE  = 1.0;
  localparam real APB_SAMPLE = 0.25;

  realtime pclk_rise;

  initial pclk_rise = 0.0;

  always @(posedge apb_pclk)
    pclk_rise = $realtime;

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output logic error, output logic aborted);
    logic ready;
    int   waits;
    read_data = '0;
    error     = 1'b0;
    aborted   = 1'b0;
    if (apb_pclk === 1'b1 && $realtime < pclk_rise + APB_DRIVE)
      #(pclk_rise + APB_DRIVE - $realtime);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write_data;
    @(posedge apb_pclk);
    #(APB_DRIVE);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      #(APB_PERIOD - APB_DRIVE - APB_SAMPLE);
      ready     = apb_pready;
      read_data = apb_prdata;
      error     = apb_pslverr;
      if (!apb_presetn) begin
        aborted = 1'b1;
        break;
      end
      @(posedge apb_pclk);
      if (ready === 1'b1)
        break;
      waits++;
      if (waits > 100) begin
        fail($sformatf("APB access to %h never ended", address));
        break;
      end
      #(APB_DRIVE);
    end
    if (!aborted)
      #(APB_DRIVE);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (!aborted && ($isunknown(error) || (!write && !error && $isunknown(read_data))))
      fail($sformatf("APB access to %h ended with unknown data or error", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (error !== 1'b0 || aborted)
      fail($sformatf("read of %h ended with an error", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    logic        aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (error !== 1'b0 || aborted)
      fail($sformatf("write of %h ended with an error", address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h",
                     address, data, expected, mask));
  endtask

  // Lanes stay allowed in the model until the read shows the new set applied.
  task automatic set_lanes(input logic [15:0] mask);
    lanes_allowed = lanes_allowed | mask;
    reg_write(REG_LANE_ENABLE, {16'h0000, mask});
    reg_check(REG_LANE_APPLIED, {16'h0000, mask}, 32'h0000_FFFF);
    lanes_allowed = mask;
  endtask

  // --------------------------------------------------------------------------
  // Jobs and flows
  // --------------------------------------------------------------------------
  int           next_id;
  logic [15:0]  next_requester;
  logic [22:0]  flow_salt;

  function automatic logic [31:0] flow_of(input int slice, input int set, input int variant);
    return make_flow(slice, set, flow_salt ^ (23'(variant) * 23'h1F_3A5));
  endfunction

  // Ops carry the stage in bits 14:13 and an id below, so every stage 0
  // op in flight is distinct. Ignored valid bits are set at random.
  function automatic logic [14:0] push_job(input logic [31:0] flow, input int stages,
                                           input bit gap);
    logic [12:0] id;
    logic [15:0] stage0;
    logic [15:0] stage1;
    logic [15:0] stage2;
    id             = 13'(next_id);
    next_id        = (next_id + 1) % ID_SPACE;
    stage0         = {random_below(2) == 1, 2'd0, id};
    stage1         = {stages > 1,           2'd1, id};
    stage2         = {stages > 2,           2'd2, id};
    if (stages == 1 && (gap || random_below(2) == 1))
      stage2[15] = 1'b1;
    ingress_queue.push_back(make_job(flow, next_requester, stage0, stage1, stage2));
    next_requester = next_requester + 16'd1;
    return {2'd0, id};
  endfunction

  function automatic int random_stages();
    int pick;
    pick = random_below(10);
    if (pick < 4)
      return 1;
    if (pick < 7)
      return 2;
    return 3;
  endfunction

  // --------------------------------------------------------------------------
  // Bench settings
  // --------------------------------------------------------------------------
  task automatic steady_settings(input int delay);
    for (int l = 0; l < LANES; l++) begin
      lane_ready_mode[l]     <= READY_ALWAYS;
      lane_ready_permille[l] <= 1000;
      lane_delay_min[l]      <= delay;
      lane_delay_max[l]      <= delay;
    end
    lane_hold           <= '0;
    lane_error_permille <= 0;
    error_valid         <= '0;
    host_hold            = 1'b0;
    host_permille        = 1000;
    ingress_permille     = 1000;
  endtask

  task automatic lanes_random(input int ready_low, input int ready_high, input int delay_high);
    for (int l = 0; l < LANES; l++) begin
      lane_ready_mode[l]     <= (ready_high >= 1000 && random_below(3) == 0) ? READY_ALWAYS
                                                                             : READY_RANDOM;
      lane_ready_permille[l] <= ready_low + random_below(ready_high + 1 - ready_low);
      lane_delay_min[l]      <= 1 + random_below(3);
      lane_delay_max[l]      <= 3 + random_below(delay_high);
    end
  endtask

  task automatic plan_error(input int slot, input logic [14:0] op, input logic [7:0] status);
    error_ops[15*slot +: 15]     <= op;
    error_statuses[8*slot +: 8]  <= status;
    error_valid[slot]            <= 1'b1;
  endtask

  task automatic inject(input int lane, input logic [31:0] word);
    int waits;
    inject_word[lane]    <= word;
    inject_request[lane] <= 1'b1;
    waits = 0;
    @(posedge core_clk);
    while (!inject_done[lane] && waits < 200) begin
      @(posedge core_clk);
      waits++;
    end
    if (!inject_done[lane])
      fail($sformatf("injected completion on lane %0d was never taken", lane));
    inject_request[lane] <= 1'b0;
    @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Waiting
  // --------------------------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit bench_idle();
    if (ingress_queue.size() != 0 || ingress_valid || u_model.live != 0)
      return 1'b0;
    for (int l = 0; l < LANES; l++)
      if (lane_pending[l] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!bench_idle() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!bench_idle()) begin
      fail($sformatf("traffic did not drain in %0d cycles: %0d queued, %0d jobs open",
                     limit, ingress_queue.size(), u_model.live));
      u_model.report_live(8);
    end
    wait_cycles(4);
  endtask

  task automatic wait_ingress_drained(input int limit);
    int waited;
    waited = 0;
    while ((ingress_queue.size() != 0 || ingress_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (ingress_queue.size() != 0)
      fail($sformatf("ingress still holds %0d jobs after %0d cycles",
                     ingress_queue.size(), limit));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Reset inputs move a quarter period after a rising edge, clear of the
  // tick at which the bench samples and drives.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert();
    @(posedge apb_pclk);
    #(APB_PERIOD / 4.0);
    apb_presetn = 1'b0;
  endtask

  task automatic apb_reset_release();
    @(posedge apb_pclk);
    #(APB_PERIOD / 4.0);
    apb_presetn = 1'b1;
  endtask

  task automatic wait_ready_after_reset(input int limit);
    int waited;
    waited = 0;
    while (ingress_ready !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (ingress_ready !== 1'b1)
      fail($sformatf("ingress_ready still low %0d cycles after the core reset", limit));
  endtask

  // The lane pointer of a slice starts at lane 0 and steps once in each of
  // a job's two cycles in the slice before it binds.
  function automatic int first_lane(input logic [15:0] mask);
    int lane;
    lane = 0;
    repeat (2) begin
      for (int step = 1; step <= LANES; step++) begin
        if (mask[(lane + step) % LANES]) begin
          lane = (lane + step) % LANES;
          break;
        end
      end
    end
    return lane;
  endfunction

  // First job of a slice after a core reset, with nothing else in the slice
  task automatic check_first_job(input logic [14:0] op, input int slice,
                                 input logic [15:0] mask);
    int jn;
    jn = job_of(op);
    if (jn < 0 || !u_model.jobs[jn].issued)
      fail($sformatf("first job of slice %0d after the reset was not issued", slice));
    else if (u_model.jobs[jn].lane != first_lane(mask) ||
             u_model.jobs[jn].handle != {2'(slice), 7'd0})
      fail($sformatf("first job of slice %0d after the reset: lane %0d handle %h, expected lane %0d handle %h",
                     slice, u_model.jobs[jn].lane, u_model.jobs[jn].handle, first_lane(mask),
                     {2'(slice), 7'd0}));
  endtask

  task automatic check_counters();
    reg_check(REG_JOBS,    u_model.accepted, 32'hFFFF_FFFF);
    reg_check(REG_RETIRES, u_model.retired,  32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Slots and handles filled to their limits
  // --------------------------------------------------------------------------
  // Every slice takes exactly its depth on one held lane, with one job more
  // waiting in each, and LANE_BUSY shows that lane alone.
  task automatic fill_lane(input int lane, input int variant);
    lane_hold[lane] <= 1'b1;
    for (int i = 0; i <= QUEUE_DEPTH; i++)
      for (int s = 0; s < SLICES; s++)
        void'(push_job(flow_of(s, 40 + i, variant), 3, 1'b0));
    wait_cycles(150);
    for (int s = 0; s < SLICES; s++)
      if (u_model.slot_count[s][lane] != QUEUE_DEPTH)
        fail($sformatf("slice %0d holds %0d slots of lane %0d, expected %0d",
                       s, u_model.slot_count[s][lane], lane, QUEUE_DEPTH));
    if (u_model.waiting_issue != SLICES)
      fail($sformatf("%0d jobs wait behind full lane %0d, expected %0d",
                     u_model.waiting_issue, lane, SLICES));
    reg_check(REG_LANE_BUSY, 32'h1 << lane, 32'h0000_FFFF);
    lane_hold[lane] <= 1'b0;
    wait_idle(1500);
  endtask

  // Every handle of every slice in use at once, and the next job waits for
  // one. The lanes then complete the one-stage jobs on the lowest and the
  // highest eight handles of each slice out of order, and new jobs must
  // take every handle freed. Run after heavy traffic, this shows that every
  // handle came back.
  task automatic fill_handles(input int variant);
    int          waited;
    int          freed[SLICES];
    logic [6:0]  low_bits;
    localparam int PER_SLICE = HANDLES / SLICES;

    lane_hold <= 16'hFFFF;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < PER_SLICE; i++)
        void'(push_job(flow_of(s, 80 + i % 16, variant), (i >= PER_SLICE - 4) ? 3 : 1, 1'b0));
    for (int s = 0; s < SLICES; s++)
      void'(push_job(flow_of(s, 79, variant), 1, 1'b0));
    waited = 0;
    while (u_model.live - u_model.waiting_issue < HANDLES && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(100);
    if (u_model.live - u_model.waiting_issue != HANDLES || u_model.waiting_issue == 0)
      fail($sformatf("%0d jobs issued and %0d waiting, expected %0d and at least one",
                     u_model.live - u_model.waiting_issue, u_model.waiting_issue, HANDLES));
    reg_check(REG_STATUS, 32'h0003_0000 | HANDLES, 32'h0003_03FF);

    // handles freed at both ends of each slice's range
    for (int s = 0; s < SLICES; s++)
      freed[s] = 0;
    foreach (u_model.jobs[jn]) begin
      low_bits = u_model.jobs[jn].handle[6:0];
      if (u_model.jobs[jn].issued && !u_model.jobs[jn].final_seen && !u_model.jobs[jn].lost &&
          u_model.jobs[jn].stages == 1 && (low_bits < 8 || low_bits >= PER_SLICE - 8)) begin
        pass_ids[u_model.jobs[jn].job[60:48]] = 1'b1;
        freed[u_model.jobs[jn].slice]++;
      end
    end
    for (int s = 0; s < SLICES; s++)
      for (int i = 1; i < freed[s]; i++)
        void'(push_job(flow_of(s, 96 + i % 16, variant), 1, 1'b0));
    waited = 0;
    while ((u_model.waiting_issue != 0 || ingress_queue.size() != 0) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(20);
    if (u_model.live - u_model.waiting_issue != HANDLES || u_model.waiting_issue != 0 ||
        ingress_queue.size() != 0)
      fail($sformatf("%0d jobs issued and %0d waiting after %0d handles were freed, expected %0d and 0",
                     u_model.live - u_model.waiting_issue,
                     u_model.waiting_issue + ingress_queue.size(),
                     freed[0] + freed[1] + freed[2] + freed[3], HANDLES));
    reg_check(REG_STATUS, 32'h0003_0000 | HANDLES, 32'h0003_03FF);

    pass_ids  = '0;
    lane_hold <= '0;
    wait_idle(3000);
    reg_check(REG_STATUS, 32'h0003_0000, 32'h0003_03FF);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Latency without contention
  // --------------------------------------------------------------------------
  task automatic run_latency();
    logic [31:0] flow;
    logic [14:0] op;
    steady_settings(1);
    for (int i = 0; i < 24; i++) begin
      flow = flow_of(i % SLICES, (i * 37) % SETS, i % 12);
      op   = push_job(flow, 1 + i % 3, 1'b0);
      wait_idle(400);
      if (i < SLICES)
        check_first_job(op, i, 16'hFFFF);
    end
    $display("stage 0 offered %0d cycles after the ingress transfer at most",
             u_model.latency_max - 1);
    $display("FIGURE ingress_issue_cycles %0d", u_model.latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Flow-state operations of each slice
  // --------------------------------------------------------------------------
  // Port counts of one window can be one off where an operation falls on
  // the window's edge, so each figure is the mean of four windows in a row.
  task automatic run_rate();
    logic [31:0] flow;
    longint      start;
    longint      count;
    longint      least;
    least = 64'h7FFF_FFFF;
    steady_settings(1);
    for (int s = 0; s < SLICES; s++) begin
      flow = flow_of(s, 17 + 29 * s, s);
      for (int i = 0; i < 2300; i++)
        void'(push_job(flow, 1, 1'b0));
      wait_cycles(250);
      start = u_model.slice_ops[s];
      for (int window = 0; window < 4; window++) begin
        count = u_model.slice_ops[s];
        wait_cycles(1000);
        $display("slice %0d window %0d: %0d operations", s, window,
                 u_model.slice_ops[s] - count);
      end
      count = (u_model.slice_ops[s] - start + 2) / 4;
      if (ingress_queue.size() == 0)
        fail($sformatf("slice %0d ran out of work inside its windows", s));
      if (count < least)
        least = count;
      wait_idle(5000);
    end
    $display("FIGURE slice_ops_per_kcycle %0d", least);
    fill_handles(11);
  endtask

  // --------------------------------------------------------------------------
  // Peak issue rate
  // --------------------------------------------------------------------------
  task automatic peak_part(input bit mixed, output longint count);
    longint      start;
    longint      window_start;
    int          taken_start;
    int          slice;
    int          stages;
    for (int i = 0; i < 3800; i++) begin
      slice  = i % SLICES;
      stages = mixed ? (((i + i / SLICES) % 2 == 0) ? 3 : 1) : 2;
      void'(push_job(flow_of(slice, (i / SLICES % 16) * 8 + slice, i / SLICES % 16),
                     stages, 1'b0));
    end
    wait_cycles(350);
    start = u_model.issue_words;
    for (int window = 0; window < 3; window++) begin
      window_start = u_model.issue_words;
      taken_start  = ingress_taken;
      wait_cycles(1000);
      $display("%s window %0d: %0d issue words, %0d jobs taken",
               mixed ? "mixed" : "two-stage", window, u_model.issue_words - window_start,
               ingress_taken - taken_start);
    end
    count = (u_model.issue_words - start + 1) / 3;
    if (ingress_queue.size() == 0)
      fail("peak traffic ran out inside its windows");
    wait_idle(6000);
  endtask

  task automatic run_peak();
    longint two_stage;
    longint mixed;
    steady_settings(1);
    peak_part(1'b0, two_stage);
    peak_part(1'b1, mixed);
    $display("two-stage jobs: %0d issue words per 1000 cycles", two_stage);
    $display("three- and one-stage jobs: %0d issue words per 1000 cycles", mixed);
    $display("FIGURE peak_issues_per_kcycle %0d", two_stage < mixed ? two_stage : mixed);
  endtask

  // --------------------------------------------------------------------------
  // Traffic helpers
  // --------------------------------------------------------------------------
  logic [31:0] pool[$];

  // Sets 3 and 4 of each slice hold three flows, so a third flow waits.
  task automatic make_pool(input int per_slice);
    pool.delete();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < per_slice; i++)
        pool.push_back(flow_of(s, (i < 6) ? 3 + i / 3 : random_below(SETS), 1000 + i));
  endtask

  task automatic push_random(input int count);
    int stages;
    int pick;
    bit gap;
    for (int i = 0; i < count; i++) begin
      stages = random_stages();
      pick   = random_below(pool.size());
      gap    = random_below(8) == 0;
      void'(push_job(pool[pick], stages, gap));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload and idle window
  // --------------------------------------------------------------------------
  task automatic run_workload();
    real         load_start;
    real         load_end;
    real         idle_start;
    real         idle_end;
    logic [31:0] data;
    steady_settings(1);
    lanes_random(800, 1000, 6);
    host_permille    = 900;
    ingress_permille = 850;
    make_pool(12);

    // The pins stay clean over the power windows, so that the activity read
    // from them is the design's own.
    junk_paused = 1'b1;
    load_start  = $realtime;
    push_random(2600);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(400);
      reg_read(REG_STATUS, data);
    end
    wait_ingress_drained(6000);
    load_end = $realtime;
    wait_idle(2000);
    steady_settings(1);
    wait_cycles(20);
    idle_start = $realtime;
    wait_cycles(1000);
    idle_end    = $realtime;
    junk_paused = 1'b0;
    check_counters();
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------
  task automatic run_reset_core();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic [14:0] ops[$];
    int          taken_before;
    int          waited;
    int          jn;
    steady_settings(1);
    lanes_random(700, 1000, 5);
    host_permille = 900;
    set_lanes(16'hF0F0);
    make_pool(10);
    push_random(900);
    wait_cycles(400);

    // reset while a status read waits for the core
    fork
      begin
        apb_access(1'b0, REG_STATUS, '0, data, error, aborted);
        if (error !== 1'b1)
          fail("a status read cut by the core reset ended without apb_pslverr");
      end
      begin
        @(posedge apb_pclk iff (apb_psel === 1'b1 && apb_penable === 1'b1));
        core_reset_assert();
      end
    join
    wait_cycles(40);
    taken_before = ingress_taken;

    // first cycles after the reset
    fork
      begin
        core_reset_release();
      end
      begin
        @(posedge core_rst_n);
        apb_access(1'b0, REG_STATUS, '0, data, error, aborted);
        $display("status read in the first APB cycle after the core reset: %s",
                 error ? "apb_pslverr" : $sformatf("%h", data));
      end
      begin
        @(posedge core_rst_n);
        wait_ready_after_reset(CLEAR_CYCLES + 40);
        waited = 0;
        while (ingress_taken == taken_before && waited < 4) begin
          @(posedge core_clk);
          waited++;
        end
        if (ingress_taken == taken_before)
          fail("the job offered through the reset was not taken when ingress_ready rose");
      end
    join

    // APB registers kept, core settings taken up
    reg_check(REG_CTRL,         32'h0000_0001, 32'h0000_0001);
    reg_check(REG_LANE_ENABLE,  32'h0000_F0F0, 32'h0000_FFFF);
    reg_check(REG_LANE_APPLIED, 32'h0000_F0F0, 32'h0000_FFFF);
    reg_check(REG_STATUS, 32'h0003_0000, 32'h0003_0000);

    // traffic resumes
    push_random(300);
    wait_idle(8000);
    check_counters();
    reg_check(REG_DROPS, 32'h0, 32'hFFFF_FFFF);
    reg_check(REG_ERROR, 32'h0, 32'h0000_00F3);

    // Reset while idle, and a job at once after it. With every completion
    // held, the jobs of the slice behind it take the next handles in order.
    core_reset_assert();
    wait_cycles(12);
    lane_hold <= 16'hFFFF;
    ops.delete();
    ops.push_back(push_job(flow_of(1, 9, 77), 2, 1'b0));
    core_reset_release();
    wait_ready_after_reset(CLEAR_CYCLES + 40);
    wait_issued(ops[0], 40);
    check_first_job(ops[0], 1, 16'hF0F0);
    for (int i = 1; i < 20; i++)
      ops.push_back(push_job(flow_of(1, 9 + i, 77), 1, 1'b0));
    foreach (ops[i])
      wait_issued(ops[i], 200);
    foreach (ops[i]) begin
      jn = job_of(ops[i]);
      if (jn >= 0 && u_model.jobs[jn].handle != {2'd1, 7'(i)})
        fail($sformatf("job %0d of slice 1 after the reset took handle %h, expected %h",
                       i, u_model.jobs[jn].handle, {2'd1, 7'(i)}));
    end
    lane_hold <= '0;
    wait_idle(1000);
    reg_check(REG_JOBS, 32'd20, 32'hFFFF_FFFF);
    set_lanes(16'hFFFF);
    push_random(200);
    wait_idle(4000);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // APB reset alone
  // --------------------------------------------------------------------------
  task automatic run_reset_apb();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    int          tries;
    steady_settings(1);
    lanes_random(700, 1000, 5);
    host_permille = 900;
    set_lanes(16'h0FF0);
    make_pool(10);
    push_random(900);
    wait_cycles(400);

    // reset in a handshake that carries the enable cleared
    lanes_allowed = 16'hFFFF;
    fork
      begin
        apb_access(1'b1, REG_CTRL, 32'h0, data, error, aborted);
        apb_access(1'b0, REG_STATUS, '0, data, error, aborted);
        if (!aborted)
          fail("the status read was not cut by the APB reset");
      end
      begin
        @(posedge apb_pclk iff (apb_psel === 1'b1 && apb_penable === 1'b1 &&
                                apb_pwrite === 1'b0));
        apb_reset_assert();
      end
    join
    repeat (12) @(posedge apb_pclk);
    apb_reset_release();

    // an access in the first cycle after the reset
    reg_check(REG_CTRL, 32'h0000_0001, 32'hFFFF_FFFF);
    reg_check(REG_LANE_ENABLE, 32'h0000_FFFF, 32'hFFFF_FFFF);
    tries = 0;
    do begin
      reg_read(REG_LANE_APPLIED, data);
      tries++;
    end while (data[15:0] !== 16'hFFFF && tries < 10);
    if (data[15:0] !== 16'hFFFF)
      fail($sformatf("LANE_APPLIED reads %h after the APB reset", data));
    reg_check(REG_STATUS, 32'h0003_0000, 32'h0003_0000);
    if (tries > 1)
      $display("note: LANE_APPLIED took %0d reads after the APB reset", tries);

    // work goes on
    push_random(300);
    wait_idle(8000);
    check_counters();
    reg_check(REG_DROPS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Error status and bad completions
  // --------------------------------------------------------------------------
  function automatic int job_of(input logic [14:0] op0);
    return u_model.find_job(op0);
  endfunction

  task automatic wait_issued(input logic [14:0] op0, input int limit);
    int waited;
    int jn;
    waited = 0;
    jn     = job_of(op0);
    while ((jn < 0 || !u_model.jobs[jn].issued) && waited < limit) begin
      @(posedge core_clk);
      waited++;
      jn = job_of(op0);
    end
    if (jn < 0 || !u_model.jobs[jn].issued)
      fail($sformatf("job with op %h was never issued", op0));
  endtask

  // A completion that copies a held job's tag with some fields changed
  function automatic logic [31:0] tag_of(input logic [14:0] op0, input int stage,
                                         input logic flip_way);
    int jn;
    jn = job_of(op0);
    return make_cpl(u_model.jobs[jn].handle, stage, u_model.jobs[jn].way ^ flip_way,
                    u_model.jobs[jn].seq, 8'h00, 8'h00);
  endfunction

  function automatic int lane_of(input logic [14:0] op0);
    return u_model.jobs[job_of(op0)].lane;
  endfunction

  task automatic wait_retired(input logic [14:0] op0, input int limit);
    int waited;
    int jn;
    waited = 0;
    jn     = job_of(op0);
    while ((jn < 0 || !u_model.jobs[jn].host_seen) && waited < limit) begin
      @(posedge core_clk);
      waited++;
      jn = job_of(op0);
    end
    if (jn < 0 || !u_model.jobs[jn].host_seen)
      fail($sformatf("job with op %h never reached the host", op0));
  endtask

  task automatic check_stray_drop(inout int drops, input logic [31:0] outcome);
    drops++;
    reg_check(REG_ERROR, outcome, 32'h0000_00F3);
    reg_write(REG_ERROR, outcome);
    reg_check(REG_DROPS, drops, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Completions on the one free handle of slice 0
  // --------------------------------------------------------------------------
  // Every other handle of slice 0 is held, so each job J of the slice must
  // take the free one. A stray completion on it is dropped as a free-handle
  // completion while no job of the slice is near. Sent close to J's ingress,
  // it may instead be read after J took the handle, and it then names a
  // stage that J's chain lacks. Either way it gives exactly one drop and one
  // error bit, and the outcome changes once along the sweep.
  localparam int STRAY_FIRST = -6;
  localparam int STRAY_LAST  = 10;

  task automatic stray_race(inout int drops);
    localparam int PER_SLICE = HANDLES / SLICES;
    bit          used[PER_SLICE];
    logic [8:0]  handle;
    logic [3:0]  last_seq;
    logic [14:0] op_j;
    logic [14:0] op;
    logic [31:0] outcome;
    int          found;
    int          jn;
    int          waited;
    int          offset;
    int          stages;
    int          lane;
    int          last_free;
    int          first_late;

    // every handle of slice 0 but one held
    lane_hold <= 16'hFFFF;
    for (int i = 0; i < PER_SLICE - 1; i++)
      void'(push_job(flow_of(0, 80 + i % 16, 13), 1, 1'b0));
    waited = 0;
    while (u_model.live - u_model.waiting_issue < PER_SLICE - 1 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(20);
    foreach (used[h])
      used[h] = 1'b0;
    foreach (u_model.jobs[i])
      if (u_model.jobs[i].issued && !u_model.jobs[i].final_seen && !u_model.jobs[i].lost &&
          u_model.jobs[i].slice == 0)
        used[u_model.jobs[i].handle[6:0]] = 1'b1;
    found = 0;
    foreach (used[h])
      if (!used[h]) begin
        handle = {2'd0, 7'(h)};
        found++;
      end
    if (found != 1)
      fail($sformatf("slice 0 has %0d free handles with %0d jobs held, expected 1",
                     found, PER_SLICE - 1));
    last_seq   = 4'd0;
    last_free  = -100;
    first_late = 100;

    for (int step = STRAY_FIRST; step <= STRAY_LAST; step++) begin
      // no job of slice 0 near
      lane = (step + 16) % LANES;
      inject(lane, make_cpl(handle, (step + 8) % 4, step[0], last_seq ^ 4'h8, 8'h3C, 8'h00));
      wait_cycles(30);
      check_stray_drop(drops, 32'h1 << ERROR_FREE_HANDLE);

      // close to the ingress of J
      stages = 1 + (step + 8) % 2;
      @(posedge core_clk);
      fork
        begin
          wait_cycles(step < 0 ? -step : 0);
          op_j = push_job(flow_of(0, 33, 13), stages, 1'b0);

          // other slices behind J
          for (int s = 1; s < SLICES; s++) begin
            op = push_job(flow_of(s, 33 + step, 13), 1 + (step + s + 8) % 3, 1'b0);
            pass_ids[op[12:0]] = 1'b1;
          end
        end
        begin
          wait_cycles(step > 0 ? step : 0);
          inject(lane, make_cpl(handle, stages, step[1], 4'(step), 8'hC3, 8'h00));
        end
      join
      wait_cycles(30);
      jn     = job_of(op_j);
      offset = int'(u_model.stray_cycle - u_model.jobs[jn].t_in);
      reg_read(REG_ERROR, outcome);
      outcome &= 32'h0000_00F3;
      if (outcome == (32'h1 << ERROR_FREE_HANDLE) && offset > last_free)
        last_free = offset;
      else if (outcome == (32'h1 << ERROR_BAD_STAGE) && offset < first_late)
        first_late = offset;
      $display("stray completion %0d cycles after the ingress of a job on its handle: %s",
               offset, outcome == 32'h1 ? "free handle" : "bad stage");
      check_stray_drop(drops, outcome);
      if (outcome != (32'h1 << ERROR_FREE_HANDLE) && outcome != (32'h1 << ERROR_BAD_STAGE))
        fail($sformatf("stray completion %0d cycles after the ingress set ERROR %h",
                       offset, outcome));
      if (u_model.jobs[jn].handle != handle)
        fail($sformatf("job took handle %h, the free one is %h", u_model.jobs[jn].handle, handle));

      // J is unaffected
      pass_ids[op_j[12:0]] = 1'b1;
      wait_retired(op_j, 400);
      last_seq = u_model.jobs[jn].seq;
    end

    if (last_free >= first_late || last_free < -50 || first_late > 50)
      fail($sformatf("strays dropped as free up to %0d cycles and for a missing stage from %0d",
                     last_free, first_late));
    pass_ids  = '0;
    lane_hold <= '0;
    wait_idle(3000);
  endtask

  task automatic run_errors();
    logic [14:0] op;
    logic [14:0] chained[SLICES];
    logic [14:0] gapped[SLICES];
    logic [31:0] expect_error;
    int          drops;
    int          lane;
    int          jn;

    steady_settings(2);
    expect_error = '0;
    drops        = 0;

    // Early retires on every lane, from stage 0 and from stage 1 in every
    // slice. Each slice must then take exactly its depth on the lane again,
    // which shows that every early retire gave its slot back.
    for (lane = 0; lane < LANES; lane++) begin
      set_lanes(16'h1 << lane);
      for (int stage = 0; stage < 2; stage++) begin
        for (int s = 0; s < SLICES; s++) begin
          op = push_job(flow_of(s, 20 + s, stage), 3, 1'b0);
          plan_error(s, op | 15'(stage << 13), 8'h80 | 8'(32 * stage + 4 * lane + s));
        end
        wait_idle(600);
        error_valid <= '0;
      end
      fill_lane(lane, 5);
    end
    set_lanes(16'hFFFF);

    // completions on free handles, one used before and one never used
    jn = u_model.jobs.size() - 1;
    inject(2, make_cpl(u_model.jobs[jn].handle, 0, u_model.jobs[jn].way,
                       u_model.jobs[jn].seq, 8'h00, 8'h00));
    for (int s = 0; s < SLICES; s++)
      inject(4 * s + 1, make_cpl({2'(s), 7'h25 + 7'(s)}, 0, 1'b0, 4'(s), 8'h00, 8'h5C));
    drops += SLICES + 1;
    expect_error[ERROR_FREE_HANDLE] = 1'b1;
    wait_cycles(40);
    reg_check(REG_DROPS, drops, 32'hFFFF_FFFF);
    reg_check(REG_ERROR, expect_error, 32'h0000_00F3);

    // jobs held in flight in every slice
    lane_hold <= 16'hFFFF;
    for (int s = 0; s < SLICES; s++) begin
      chained[s] = push_job(flow_of(s, 60, 9), 2, 1'b0);
      gapped[s]  = push_job(flow_of(s, 61, 9), 1, 1'b1);
    end
    for (int s = 0; s < SLICES; s++) begin
      wait_issued(chained[s], 200);
      wait_issued(gapped[s], 200);
    end

    // stages that the chain does not have
    for (int s = 0; s < SLICES; s++) begin
      inject(lane_of(chained[s]), tag_of(chained[s], 2, 1'b0));
      inject(lane_of(chained[s]), tag_of(chained[s], 3, 1'b0));
      inject(lane_of(gapped[s]),  tag_of(gapped[s],  2, 1'b0));
      inject(lane_of(gapped[s]),  tag_of(gapped[s],  1, 1'b0));
    end
    drops += 4 * SLICES;
    expect_error[ERROR_BAD_STAGE] = 1'b1;
    wait_cycles(40);
    reg_check(REG_DROPS, drops, 32'hFFFF_FFFF);
    reg_check(REG_ERROR, expect_error, 32'h0000_00F3);

    // A wrong way on the chained job, and its final stage from a wrong lane
    // on the gapped one. Neither may change state or reach the host.
    for (int s = 0; s < SLICES; s++) begin
      inject(lane_of(chained[s]), tag_of(chained[s], 0, 1'b1));
      inject((lane_of(gapped[s]) + 1) % LANES, tag_of(gapped[s], 0, 1'b0));
      wait_cycles(40);
      expect_error[ERROR_REJECT + s] = 1'b1;
      reg_check(REG_ERROR, expect_error, 32'h0000_00F3);
    end
    reg_check(REG_DROPS, drops, 32'hFFFF_FFFF);
    if (u_model.live != 2 * SLICES)
      fail($sformatf("%0d jobs open after rejected completions, expected %0d",
                     u_model.live, 2 * SLICES));

    // the real completions still retire every job
    lane_hold <= '0;
    wait_idle(600);
    reg_check(REG_STATUS, 32'h0, 32'h0000_03FF);

    // write one to clear, bit by bit
    reg_write(REG_ERROR, 32'h0);
    reg_check(REG_ERROR, expect_error, 32'h0000_00F3);
    for (int b = 0; b < 8; b++) begin
      if (!expect_error[b])
        continue;
      reg_write(REG_ERROR, 32'h1 << b);
      expect_error[b] = 1'b0;
      reg_check(REG_ERROR, expect_error, 32'h0000_00F3);
    end
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_check(REG_ERROR, 32'h0, 32'h0000_00F3);
    reg_check(REG_DROPS, drops, 32'hFFFF_FFFF);
    check_counters();

    stray_race(drops);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // A lane that stops taking words
  // --------------------------------------------------------------------------
  // Traffic goes to one slice at a time, so that its jobs block on the lane.
  localparam int LANE_FIFO_WORDS = 4;

  task automatic run_stopped_lane();
    int lane;
    int waited;
    steady_settings(1);
    for (int l = 0; l < LANES; l++)
      lane_delay_max[l] <= 3;
    for (int s = 0; s < SLICES; s++) begin
      lane = 4 + 3 * s;
      pool.delete();
      for (int i = 0; i < 8; i++)
        pool.push_back(flow_of(s, 10 * i + s, 30 + i));
      push_random(300);
      wait_cycles(150);
      lane_ready_mode[lane] <= READY_STOP;
      push_random(1200);

      // the lane fills and the ingress stops
      waited = 0;
      while (ingress_stall < 300 && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (ingress_stall < 300)
        fail($sformatf("the ingress never stopped behind stopped lane %0d", lane));
      for (int l = 0; l < LANES; l++)
        if (l != lane && u_model.lane_live[l] != 0)
          fail($sformatf("lane %0d still has %0d jobs open while the ingress waits",
                         l, u_model.lane_live[l]));
      if (u_model.waiting_issue == 0)
        fail("no job waits behind the stopped lane");
      $display("slice %0d: lane %0d stopped, %0d jobs wait to be issued",
               s, lane, u_model.waiting_issue);

      // everything resumes
      lane_ready_mode[lane] <= READY_ALWAYS;
      wait_idle(10000);
    end

    // Each lane in turn stops with words of all four slices behind it, so
    // every slice queue runs deep and the lane's arbiter takes turns.
    for (int l = 0; l < LANES; l++) begin
      set_lanes(16'h1 << l);
      lane_ready_mode[l] <= READY_STOP;
      for (int i = 0; i < QUEUE_DEPTH * SLICES; i++)
        void'(push_job(flow_of(i % SLICES, 64 + l, 40 + i / SLICES % 2), 1, 1'b0));
      wait_cycles(60);
      lane_ready_mode[l] <= READY_ALWAYS;
      wait_idle(1000);
    end

    // Each slice alone fills each stopped lane: the lane FIFO takes four
    // words and the slice's mirror at the top holds four more. The lane
    // then takes one word at a time with a pause after each, so that room
    // in the FIFO meets a mirror of four with nothing else moving.
    for (int l = 0; l < LANES; l++) begin
      set_lanes(16'h1 << l);
      for (int s = 0; s < SLICES; s++) begin
        lane_ready_mode[l] <= READY_STOP;
        for (int i = 0; i < 2 * LANE_FIFO_WORDS; i++)
          void'(push_job(flow_of(s, 72 + i, 44 + l), 1, 1'b0));
        wait_cycles(60);
        repeat (2 * LANE_FIFO_WORDS) begin
          lane_ready_mode[l] <= READY_ALWAYS;
          @(posedge core_clk);
          lane_ready_mode[l] <= READY_STOP;
          wait_cycles(6);
        end
        lane_ready_mode[l] <= READY_ALWAYS;
        wait_idle(400);
      end
    end
    set_lanes(16'hFFFF);

    make_pool(8);
    push_random(300);
    wait_idle(3000);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // A job of a flow close behind the flow's retire
  // --------------------------------------------------------------------------
  // Job A of a fresh two-stage flow retires, on an error from stage 0 or
  // after its last stage, and job B of the flow enters at each offset from
  // A's final completion, so that B meets the RETIRE at every distance in
  // the slice pipeline. C follows while B is held, and D once all retired.
  localparam int RACE_GAPS = 16;

  task automatic retire_race(input bit on_error, input int set);
    logic [31:0] flow;
    logic [31:0] partner;
    logic [14:0] op_a;
    logic [14:0] op_b;
    logic [14:0] op_c;
    logic [14:0] op_d;
    logic [14:0] op_p;
    int          jn_a;
    int          jn_b;
    int          jn_c;
    int          jn_d;
    int          waited;
    int          offset;
    int          lowest;
    int          highest;
    bit          reached[int];

    lowest    = 1000;
    highest   = -1000;
    lane_hold <= 16'hFFFF;

    // A partner flow held on way 0 sends each fresh flow of the error sweep
    // to way 1.
    if (on_error) begin
      partner = flow_of(0, set, 199);
      op_p    = push_job(partner, 1, 1'b0);
      wait_issued(op_p, 200);
    end

    for (int gap = 0; gap < RACE_GAPS; gap++) begin
      flow = flow_of(0, set, 200 + 20 * on_error + gap);
      op_a = push_job(flow, 2, 1'b0);
      pass_ids[op_a[12:0]] = 1'b1;
      if (on_error)
        plan_error(0, op_a, 8'hA5);

      // A's final stage on the lane
      waited = 0;
      jn_a   = job_of(op_a);
      while ((jn_a < 0 || !u_model.jobs[jn_a].issued ||
              (!on_error && u_model.jobs[jn_a].outstanding != 1 && !u_model.jobs[jn_a].final_seen))
             && waited < 200) begin
        @(posedge core_clk);
        waited++;
        jn_a = job_of(op_a);
      end
      wait_cycles(gap);
      op_b = push_job(flow, 1 + gap % 3, 1'b0);
      op_c = push_job(flow, 2, 1'b0);
      wait_issued(op_c, 300);
      error_valid <= '0;

      // B and C share the entry of A
      jn_b = job_of(op_b);
      jn_c = job_of(op_c);
      if (u_model.jobs[jn_b].way != u_model.jobs[jn_a].way || u_model.jobs[jn_b].seq != 4'd1 ||
          u_model.jobs[jn_c].way != u_model.jobs[jn_a].way || u_model.jobs[jn_c].seq != 4'd2 ||
          u_model.jobs[jn_c].lane != u_model.jobs[jn_b].lane)
        fail($sformatf("jobs after a retire: way %0d, then %0d seq %0d lane %0d, then %0d seq %0d lane %0d",
                       u_model.jobs[jn_a].way, u_model.jobs[jn_b].way, u_model.jobs[jn_b].seq,
                       u_model.jobs[jn_b].lane, u_model.jobs[jn_c].way, u_model.jobs[jn_c].seq,
                       u_model.jobs[jn_c].lane));
      if (on_error && u_model.jobs[jn_a].way != 1'b1)
        fail($sformatf("flow %h took way 0 beside a busy flow", flow));
      offset = int'(u_model.jobs[jn_b].t_in - u_model.jobs[jn_a].t_final);
      reached[offset] = 1'b1;
      if (offset < lowest)
        lowest = offset;
      if (offset > highest)
        highest = offset;

      pass_ids[op_b[12:0]] = 1'b1;
      pass_ids[op_c[12:0]] = 1'b1;
      wait_retired(op_c, 400);

      op_d = push_job(flow, 1, 1'b0);
      pass_ids[op_d[12:0]] = 1'b1;
      wait_retired(op_d, 400);
      jn_d = job_of(op_d);
      if (u_model.jobs[jn_d].way != u_model.jobs[jn_a].way || u_model.jobs[jn_d].seq != 4'd3)
        fail($sformatf("job after the flow drained: way %0d seq %0d", u_model.jobs[jn_d].way,
                       u_model.jobs[jn_d].seq));
    end

    for (int wanted = 0; wanted <= 12; wanted++)
      if (!reached.exists(wanted))
        fail($sformatf("no job entered %0d cycles after its flow's %s completion", wanted,
                       on_error ? "error" : "final"));
    $display("jobs entered from %0d to %0d cycles after their flow's %s completion",
             lowest, highest, on_error ? "error" : "final");
    pass_ids  = '0;
    lane_hold <= '0;
    wait_idle(600);
  endtask

  // --------------------------------------------------------------------------
  // Ordering cases
  // --------------------------------------------------------------------------
  task automatic run_order();
    localparam int DRAIN = 9;
    logic [14:0] ops[$];
    logic [31:0] flow;
    logic [31:0] flows[$];
    logic [31:0] data;
    int          jn;
    int          first;
    bit          done;
    int          waited;
    int          lane;

    steady_settings(2);

    // host held while the lane completes two jobs of one flow
    host_hold = 1'b1;
    flow = flow_of(0, 11, 1);
    ops.delete();
    for (int i = 0; i < 3; i++)
      ops.push_back(push_job(flow, 2, 1'b0));
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      done = 1'b1;
      foreach (ops[i]) begin
        jn = job_of(ops[i]);
        if (jn < 0 || !u_model.jobs[jn].final_seen)
          done = 1'b0;
      end
    end while (!done && waited < 500);
    if (!done)
      fail("jobs did not complete on their lane while the host waited");
    wait_cycles(30);
    host_hold = 1'b0;
    wait_idle(400);

    // back-to-back jobs of one new flow share one entry
    flow = flow_of(3, 77, 2);
    ops.delete();
    for (int i = 0; i < 6; i++)
      ops.push_back(push_job(flow, 1 + i % 2, 1'b0));
    wait_idle(600);
    first = job_of(ops[0]);
    foreach (ops[i]) begin
      jn = job_of(ops[i]);
      if (u_model.jobs[jn].way != u_model.jobs[first].way ||
          u_model.jobs[jn].seq != 4'(i))
        fail($sformatf("job %0d of a new flow got way %0d seq %0d", i,
                       u_model.jobs[jn].way, u_model.jobs[jn].seq));
    end

    // the last free slot taken by two jobs of one flow a cycle apart
    for (int s = 0; s < SLICES; s++) begin
      lane = 11 - 2 * s;
      set_lanes(16'h1 << lane);
      lane_hold[lane] <= 1'b1;
      for (int i = 0; i < QUEUE_DEPTH - 1; i++)
        void'(push_job(flow_of(s, 90 + i, 3), 3, 1'b0));
      waited = 0;
      while (u_model.slot_count[s][lane] < QUEUE_DEPTH - 1 && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      u_model.clear_peaks();
      flow = flow_of(s, 100, 3);
      void'(push_job(flow, 3, 1'b0));
      void'(push_job(flow, 3, 1'b0));
      void'(push_job(flow_of(s, 101, 3), 1, 1'b0));
      wait_cycles(200);
      if (u_model.slot_peak[s][lane] != QUEUE_DEPTH || u_model.waiting_issue != 2)
        fail($sformatf("slice %0d: slots %0d (peak %0d) with %0d jobs waiting, expected %0d and 2",
                       s, u_model.slot_count[s][lane], u_model.slot_peak[s][lane],
                       u_model.waiting_issue, QUEUE_DEPTH));
      lane_hold[lane] <= 1'b0;
      wait_idle(1000);
      if (u_model.slot_peak[s][lane] > QUEUE_DEPTH)
        fail($sformatf("slice %0d went past its slots on lane %0d", s, lane));
    end

    // a chain with a gap has one stage
    for (int i = 0; i < 4; i++)
      void'(push_job(flow_of(i, 50, 4), 1, 1'b1));
    wait_idle(400);

    // enable cleared with work in flight on the lane
    set_lanes(16'h1 << DRAIN);
    lane_hold[DRAIN] <= 1'b1;
    flows.delete();
    for (int s = 0; s < 3; s++) begin
      flows.push_back(flow_of(s, 120 + s, 5));
      void'(push_job(flows[s], 3, 1'b0));
    end
    wait_cycles(60);
    set_lanes(16'hFFFF & ~(16'h1 << DRAIN));
    foreach (flows[i])
      for (int k = 0; k < 2; k++)
        void'(push_job(flows[i], 1 + k, 1'b0));
    for (int i = 0; i < 6; i++)
      void'(push_job(flow_of(i % SLICES, 30 + i, 6), 2, 1'b0));
    wait_cycles(100);
    reg_check(REG_LANE_BUSY, 32'h1 << DRAIN, 32'h1 << DRAIN);
    if (u_model.lane_live[DRAIN] != 9)
      fail($sformatf("lane %0d has %0d jobs, expected 9", DRAIN, u_model.lane_live[DRAIN]));
    lane_hold[DRAIN] <= 1'b0;
    wait_idle(1000);
    reg_check(REG_LANE_BUSY, 32'h0, 32'h0000_FFFF);
    foreach (flows[i])
      void'(push_job(flows[i], 2, 1'b0));
    wait_idle(600);
    reg_read(REG_LANE_BUSY, data);
    set_lanes(16'hFFFF);

    // the next job of a flow behind an early and a final retire
    retire_race(1'b1, 45);
    retire_race(1'b0, 109);
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------
  task automatic run_random();
    int          lane;
    int          taken;
    logic [15:0] mask;
    logic [31:0] data;
    steady_settings(1);
    make_pool(12);
    for (int phase = 0; phase < 10; phase++) begin
      if (phase % 3 == 1)
        lanes_random(30, 250, 12);
      else
        lanes_random(300, 1000, 12);
      lane_error_permille <= random_below(2) == 0 ? 0 : 25;
      host_permille        = 500 + random_below(501);
      ingress_permille     = 400 + random_below(601);
      push_random(350);

      // a lane or the host holds its completions for a while
      case (random_below(3))
        0: begin
          lane = random_below(LANES);
          lane_hold[lane] <= 1'b1;
          wait_cycles(150 + random_below(200));
          lane_hold[lane] <= 1'b0;
        end
        1: begin
          wait_cycles(random_below(200));
          host_hold = 1'b1;
          wait_cycles(200 + random_below(300));
          host_hold = 1'b0;
        end
        default: wait_cycles(random_below(100));
      endcase

      // few lanes for a while, so queues run deep
      if (phase == 2 || phase == 6) begin
        mask = 16'h1 << random_below(LANES);
        mask = mask | (16'h1 << random_below(LANES));
        set_lanes(mask);
        wait_cycles(400);
        set_lanes(16'hFFFF);
      end

      // dispatcher disabled under traffic
      if (phase == 4) begin
        reg_write(REG_CTRL, 32'h0);
        reg_check(REG_STATUS, 32'h0, 32'h0002_0000);
        taken = ingress_taken;
        wait_cycles(200);
        if (ingress_taken != taken)
          fail("jobs were taken while the dispatcher was disabled");
        reg_write(REG_CTRL, 32'h1);
        reg_read(REG_STATUS, data);
      end

      wait_ingress_drained(10000);
      if (phase % 3 == 2)
        wait_idle(10000);
    end
    wait_idle(10000);
    fill_handles(11);
    check_counters();
    reg_check(REG_DROPS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Lane busy edges
  // --------------------------------------------------------------------------
  // Core edges from a port transfer to the change of a LANE_BUSY bit
  localparam int BUSY_RISE        = 7;
  localparam int BUSY_FALL        = 10;
  localparam int BUSY_FALL_EARLY  = 10;

  typedef enum int {JOB_IN, LAST_DONE, EARLY_RETIRE} busy_event_t;

  // The read returns the core's values after the third core edge that
  // follows the first apb_pclk edge of the access phase. A core edge at the
  // same instant as that apb_pclk edge is not counted.
  task automatic read_core_edge(input logic [11:0] address, output logic [31:0] data,
                                output longint state_edge);
    logic [31:0] value;
    longint      counted;
    fork
      reg_read(address, value);
      edges_after_access(3, counted);
    join
    data       = value;
    state_edge = counted;
  endtask

  // The number of the core edge given by count, from the first apb_pclk
  // edge of the next access phase, counted as above.
  task automatic edges_after_access(input int count, output longint edge_number);
    realtime access_rise;
    do
      @(posedge apb_pclk);
    while (apb_psel !== 1'b1 || apb_penable !== 1'b1);
    access_rise = $realtime;
    @(posedge core_clk);
    if ($realtime == access_rise)
      @(posedge core_clk);
    repeat (count - 1) @(posedge core_clk);
    #(core_period / 4.0);
    edge_number = cycle;
  endtask

  // One read of LANE_BUSY with the transfer of a job, or of its final
  // completion, placed a number of core cycles into the read. The job's lane
  // must show the bit exactly from its edge, and every other lane zero.
  task automatic busy_edge_sample(input busy_event_t kind, input int slice, input int delay,
                                  inout bit [1:0] seen);
    logic [14:0]  op;
    logic [31:0]  data;
    logic [15:0]  expected;
    longint       state_edge;
    longint       change_edge;
    bit           changed;
    int           jn;

    // job issued, its completion held back by the lane until the release
    if (kind != JOB_IN) begin
      lane_hold <= 16'hFFFF;
      op = push_job(flow_of(slice, 24, 13), kind == EARLY_RETIRE ? 2 : 1, 1'b0);
      if (kind == EARLY_RETIRE)
        plan_error(0, op, 8'h5A);
      wait_issued(op, 100);
      wait_cycles(10);
    end

    @(posedge apb_pclk);
    #(APB_DRIVE);
    fork
      read_core_edge(REG_LANE_BUSY, data, state_edge);
      begin
        repeat (delay) @(posedge core_clk);
        if (kind == JOB_IN)
          op = push_job(flow_of(slice, 24, 13), 3, 1'b0);
        else
          lane_hold <= '0;
      end
    join
    wait_idle(600);
    error_valid <= '0;

    jn = job_of(op);
    if (jn < 0 || !u_model.jobs[jn].final_seen) begin
      fail($sformatf("%s: the job with op %h did not complete", kind.name(), op));
      return;
    end
    case (kind)
      JOB_IN:    change_edge = u_model.jobs[jn].t_in + BUSY_RISE;
      LAST_DONE: change_edge = u_model.jobs[jn].t_final + BUSY_FALL;
      default:   change_edge = u_model.jobs[jn].t_final + BUSY_FALL_EARLY;
    endcase
    changed  = state_edge >= change_edge;
    expected = (changed == (kind == JOB_IN)) ? 16'h1 << u_model.jobs[jn].lane : 16'h0;
    if (state_edge == change_edge - 1)
      seen[0] = 1'b1;
    if (state_edge == change_edge)
      seen[1] = 1'b1;
    if (data !== {16'h0, expected})
      fail($sformatf("%s: LANE_BUSY reads %h after edge %0d, expected %h with lane %0d changing at edge %0d",
                     kind.name(), data, state_edge, expected, u_model.jobs[jn].lane,
                     change_edge));
  endtask

  // Each sweep must read both the edge before the change and the edge of it
  task automatic check_busy_edges();
    busy_event_t kinds[3];
    int          centre[3];
    bit [1:0]    seen;

    // delays that put the change at the read's edge, give or take four
    kinds  = '{JOB_IN, LAST_DONE, EARLY_RETIRE};
    centre = '{12, 9, 9};
    foreach (kinds[k]) begin
      seen = '0;
      for (int delay = centre[k] - 4; delay <= centre[k] + 4; delay++)
        busy_edge_sample(kinds[k], delay % SLICES, delay, seen);
      if (seen != 2'b11)
        fail($sformatf("%s: the reads missed the edge of the LANE_BUSY change (seen %b)",
                       kinds[k].name(), seen));
    end
  endtask

  // --------------------------------------------------------------------------
  // A lane taken out of service
  // --------------------------------------------------------------------------
  // Interface, section 6: clear the lane's enable bit, wait until its
  // LANE_BUSY bit reads 0, then stop the engine. Job J1 of a fresh flow F is
  // bound to lane L while L is enabled, and the lane holds its completion.
  // L is then disabled, and from one reference edge the lane returns J1's
  // completion (edge c), job J2 of F enters (edge c+d), and LANE_BUSY is
  // read with its snapshot at edge c+r. Once bit L has read 0, no word may
  // be issued on L: J2 must then go to an enabled lane.
  localparam int SERVICE_D_FIRST = -3;
  localparam int SERVICE_D_LAST  = 9;
  localparam int SERVICE_R_FIRST = 2;
  localparam int SERVICE_R_LAST  = 14;
  localparam int SERVICE_READ_AT = 8;

  int service_trials;
  int service_on_lane;
  int service_faults;

  // One trial. ea and ed carry the measured offsets of the bench from one
  // trial to the next: r = ea - release and d = ingress - release + ed, in
  // core edges from the reference edge.
  task automatic service_trial(input int d_target, input int r_target, inout int ea,
                               inout int ed, output int d_seen, output int r_seen);
    logic [14:0]  op1;
    logic [14:0]  op2;
    logic [31:0]  flow;
    logic [31:0]  data;
    longint       state_edge;
    int           release_at;
    int           ingress_at;
    int           jn1;
    int           jn2;
    int           lane;

    d_seen = SERVICE_D_LAST + 1;
    r_seen = SERVICE_R_LAST + 1;
    flow   = flow_of(service_trials % SLICES, 90 + service_trials / SLICES % 30,
                     50 + service_trials);
    service_trials++;

    // J1 on an enabled lane, its completion held
    lane_hold <= 16'hFFFF;
    op1 = push_job(flow, 1, 1'b0);
    wait_issued(op1, 200);
    jn1 = job_of(op1);
    if (jn1 < 0 || !u_model.jobs[jn1].issued)
      return;
    lane = u_model.jobs[jn1].lane;
    wait_cycles(4);

    // L out of service, the lane of the last trial back in it
    set_lanes(16'hFFFF & ~(16'h1 << lane));

    release_at = ea - r_target;
    if (release_at < 0)
      release_at = 0;
    ingress_at = d_target + release_at - ed;
    if (ingress_at < 0)
      ingress_at = 0;

    @(posedge core_clk);
    fork
      begin
        repeat (SERVICE_READ_AT) @(posedge core_clk);
        read_core_edge(REG_LANE_BUSY, data, state_edge);
      end
      begin
        repeat (release_at) @(posedge core_clk);
        lane_hold <= '0;
      end
      begin
        repeat (ingress_at) @(posedge core_clk);
        op2 = push_job(flow, 1, 1'b0);
      end
    join
    wait_idle(600);

    jn2 = job_of(op2);
    if (jn2 < 0 || !u_model.jobs[jn2].final_seen || !u_model.jobs[jn1].final_seen) begin
      fail($sformatf("lane service: J1 (op %h) or J2 (op %h) of flow %h did not complete",
                     op1, op2, flow));
      return;
    end
    d_seen = int'(u_model.jobs[jn2].t_in - u_model.jobs[jn1].t_final);
    r_seen = int'(state_edge - u_model.jobs[jn1].t_final);
    ea     = r_seen + release_at;
    ed     = d_seen - ingress_at + release_at;

    if (u_model.jobs[jn2].lane == lane)
      service_on_lane++;
    if (data[lane] === 1'b0 && u_model.jobs[jn2].lane == lane &&
        u_model.jobs[jn2].t_issue > state_edge) begin
      service_faults++;
      fail($sformatf("lane service: LANE_BUSY bit %0d read 0 after edge %0d (r = %0d), and J2, entered with d = %0d, was issued on the disabled lane at edge %0d",
                     lane, state_edge, r_seen, d_seen, u_model.jobs[jn2].t_issue));
    end
  endtask

  task automatic service_sweep();
    localparam int D_COUNT = SERVICE_D_LAST - SERVICE_D_FIRST + 1;
    localparam int R_COUNT = SERVICE_R_LAST - SERVICE_R_FIRST + 1;
    bit  covered[D_COUNT][R_COUNT];
    int  ea;
    int  ed;
    int  d_seen;
    int  r_seen;
    int  tries;
    int  missing;

    // first estimates; each trial measures them again
    ea = 20;
    ed = 0;
    foreach (covered[i, j])
      covered[i][j] = 1'b0;

    for (int d = SERVICE_D_FIRST; d <= SERVICE_D_LAST; d++) begin
      for (int r = SERVICE_R_FIRST; r <= SERVICE_R_LAST; r++) begin
        tries = 0;
        while (!covered[d - SERVICE_D_FIRST][r - SERVICE_R_FIRST] && tries < 4) begin
          service_trial(d, r, ea, ed, d_seen, r_seen);
          if (d_seen >= SERVICE_D_FIRST && d_seen <= SERVICE_D_LAST &&
              r_seen >= SERVICE_R_FIRST && r_seen <= SERVICE_R_LAST)
            covered[d_seen - SERVICE_D_FIRST][r_seen - SERVICE_R_FIRST] = 1'b1;
          tries++;
        end
      end
    end
    set_lanes(16'hFFFF);

    missing = 0;
    foreach (covered[i, j])
      if (!covered[i][j])
        missing++;
    $display("lane service: %0d trials, %0d of %0d pairs (d, r) met, J2 on the disabled lane in %0d, issued there after a read of 0 in %0d",
             service_trials, D_COUNT * R_COUNT - missing, D_COUNT * R_COUNT, service_on_lane,
             service_faults);
    if (missing != 0)
      fail($sformatf("lane service: the sweep missed %0d pairs of ingress and read edges",
                     missing));
  endtask

  // A stray completion on lane L while the lane holds job J's completion:
  // on a free handle, with J's tag and stage 3, or with J's tag and the
  // other way. It is dropped or rejected and changes no state, so bit L
  // stays set until J's own completion.
  typedef enum int {STRAY_FREE, STRAY_STAGE, STRAY_WAY} stray_kind_t;

  task automatic stray_keeps_busy(input stray_kind_t kind, input int slice, inout int drops);
    logic [14:0]  op;
    logic [31:0]  word;
    logic [31:0]  data;
    logic [31:0]  outcome;
    int           jn;
    int           lane;

    lane_hold <= 16'hFFFF;
    op = push_job(flow_of(slice, 110 + int'(kind), 60 + slice), 1, 1'b0);
    wait_issued(op, 200);
    jn = job_of(op);
    if (jn < 0 || !u_model.jobs[jn].issued)
      return;
    lane = u_model.jobs[jn].lane;
    wait_cycles(10);
    reg_check(REG_LANE_BUSY, 32'h1 << lane, 32'h0000_FFFF);

    case (kind)
      STRAY_FREE: begin
        word    = make_cpl(u_model.jobs[jn].handle ^ 9'h001, 0, u_model.jobs[jn].way,
                           u_model.jobs[jn].seq, 8'h00, 8'h00);
        outcome = 32'h1 << ERROR_FREE_HANDLE;
      end
      STRAY_STAGE: begin
        word    = tag_of(op, 3, 1'b0);
        outcome = 32'h1 << ERROR_BAD_STAGE;
      end
      default: begin
        word    = tag_of(op, 0, 1'b1);
        outcome = 32'h1 << (ERROR_REJECT + slice);
      end
    endcase
    inject(lane, word);
    wait_cycles(30);
    reg_read(REG_LANE_BUSY, data);
    if (data[15:0] !== 16'h1 << lane)
      fail($sformatf("%s: LANE_BUSY reads %h after a stray completion on lane %0d, whose job is in flight",
                     kind.name(), data, lane));
    if (kind == STRAY_WAY) begin
      reg_check(REG_ERROR, outcome, 32'h0000_00F3);
      reg_write(REG_ERROR, outcome);
      reg_check(REG_DROPS, drops, 32'hFFFF_FFFF);
    end else
      check_stray_drop(drops, outcome);
    reg_read(REG_LANE_BUSY, data);
    if (data[15:0] !== 16'h1 << lane)
      fail($sformatf("%s: LANE_BUSY reads %h later, while the job on lane %0d is in flight",
                     kind.name(), data, lane));

    lane_hold <= '0;
    wait_idle(600);
    if (!u_model.jobs[jn].final_seen)
      fail($sformatf("%s: the job on lane %0d did not complete", kind.name(), lane));
    reg_check(REG_LANE_BUSY, 32'h0, 32'h0000_FFFF);
  endtask

  task automatic run_lane_service();
    logic [31:0] data;
    int          drops;

    steady_settings(1);
    service_trials  = 0;
    service_on_lane = 0;
    service_faults  = 0;
    service_sweep();

    reg_read(REG_DROPS, data);
    drops = int'(data);
    for (int s = 0; s < SLICES; s++) begin
      stray_keeps_busy(STRAY_FREE, s, drops);
      stray_keeps_busy(STRAY_STAGE, s, drops);
      stray_keeps_busy(STRAY_WAY, s, drops);
    end
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // A LANE_BUSY read in one request with a lane-enable send
  // --------------------------------------------------------------------------
  // Two LANE_ENABLE writes back to back leave the second send pending, so
  // the LANE_BUSY read behind them reaches the core in the same request. A
  // job enters d cycles into the writes. Bit L must not read 0 with L
  // disabled while a word is still to be issued on L. The enable_race run,
  // which sign-off does not make, takes these entries and then the two
  // sweeps of the apb run below.
  localparam int RACE_LANE  = 6;
  localparam int RACE_OTHER = 9;

  int lane_issue_count[LANES];

  initial
    foreach (lane_issue_count[l])
      lane_issue_count[l] = 0;

  always @(posedge core_clk)
    for (int l = 0; l < LANES; l++)
      if (lane_issue_valid[l] === 1'b1 && lane_issue_ready[l] === 1'b1)
        lane_issue_count[l]++;

  task automatic run_enable_race();
    logic [31:0] busy;
    logic [31:0] applied;
    int          issued;
    int          faults;

    steady_settings(1);
    faults = 0;
    for (int d = 0; d < 120; d++) begin
      set_lanes(16'h1 << RACE_LANE);
      lane_ready_mode[RACE_LANE] <= READY_STOP;
      lanes_allowed = (16'h1 << RACE_LANE) | (16'h1 << RACE_OTHER);
      wait_cycles(5);
      fork
        begin
          reg_write(REG_LANE_ENABLE, 32'h1 << RACE_LANE);
          reg_write(REG_LANE_ENABLE, 32'h1 << RACE_OTHER);
          reg_read(REG_LANE_BUSY, busy);
        end
        begin
          wait_cycles(d);
          void'(push_job(flow_of(d % SLICES, 20 + d, 7), 1, 1'b0));
        end
      join
      reg_read(REG_LANE_APPLIED, applied);
      issued = lane_issue_count[RACE_LANE];
      wait_cycles(50);
      lane_ready_mode[RACE_LANE] <= READY_ALWAYS;
      wait_idle(2000);
      if (busy[RACE_LANE] === 1'b0 && applied[RACE_LANE] === 1'b0 &&
          lane_issue_count[RACE_LANE] != issued) begin
        faults++;
        fail($sformatf("enable race, d = %0d: LANE_BUSY bit %0d read 0 with the lane disabled, and the lane then took issue words (%0d)",
                       d, RACE_LANE, lane_issue_count[RACE_LANE] - issued));
      end
    end
    $display("enable race: %0d of 120 entries issued on the lane after a read of 0", faults);
    set_lanes(16'hFFFF);
  endtask

  // --------------------------------------------------------------------------
  // A LANE_BUSY read right behind lane-enable writes
  // --------------------------------------------------------------------------
  // Interface, section 4: a read after a write of LANE_ENABLE sees the new
  // configuration applied; section 6: bit L is set while a job is bound to
  // lane L. Only lane L is enabled, and the lanes take every word and hold
  // their completions. On the APB, with no idle cycle: with two writes,
  // LANE_ENABLE = L (the value it holds) and then M; with one, M alone;
  // then a read of LANE_BUSY. One one-stage job of a new flow is taken at
  // core edge t, counted from the first core edge after the first write's
  // access-phase edge, for every t from -20 to 160. A job on L holds its
  // completion, so one whose word is issued on L after the read has begun
  // is bound there at the read's snapshot, and bit L must read 1.
  localparam int SWAP_LANE    = 6;
  localparam int SWAP_OTHER   = 9;
  localparam int SWAP_T_FIRST = -20;
  localparam int SWAP_T_LAST  = 160;

  int swap_trials;

  // One trial. ed carries the bench's measured offset from one trial to
  // the next: t = ingress - lead + ed, in core edges from the fork.
  task automatic swap_trial(input int writes, input int t_target, inout int ed,
                            output int t_seen, inout int on_lane, inout int faults);
    localparam int LEAD = 27;
    logic [14:0]  op;
    logic [31:0]  busy;
    longint       access_edge;
    int           ingress_at;
    int           words_before;
    int           words_after;
    int           jn;

    t_seen = SWAP_T_LAST + 1;
    swap_trials++;
    lane_hold <= 16'hFFFF;
    set_lanes(16'h1 << SWAP_LANE);
    lanes_allowed = (16'h1 << SWAP_LANE) | (16'h1 << SWAP_OTHER);
    ingress_at = LEAD + t_target - ed;
    if (ingress_at < 0)
      ingress_at = 0;
    words_before = 0;

    @(posedge apb_pclk);
    #(APB_DRIVE);
    fork
      begin
        @(posedge apb_pclk);
        #(APB_DRIVE);
        if (writes == 2)
          reg_write(REG_LANE_ENABLE, 32'h1 << SWAP_LANE);
        reg_write(REG_LANE_ENABLE, 32'h1 << SWAP_OTHER);
        words_before = lane_issue_count[SWAP_LANE];
        reg_read(REG_LANE_BUSY, busy);
      end
      edges_after_access(1, access_edge);
      begin
        repeat (ingress_at) @(posedge core_clk);
        op = push_job(flow_of(swap_trials % SLICES, 140 + swap_trials / SLICES % 40,
                              300 + swap_trials), 1, 1'b0);
      end
    join
    wait_issued(op, 400);
    wait_cycles(4);
    words_after = lane_issue_count[SWAP_LANE] - words_before;
    lane_hold <= '0;
    wait_idle(600);

    jn = job_of(op);
    if (jn < 0 || !u_model.jobs[jn].final_seen) begin
      fail($sformatf("enable race, %0d write(s): the job with op %h did not complete",
                     writes, op));
      return;
    end
    t_seen = int'(u_model.jobs[jn].t_in - access_edge);
    ed     = t_seen - ingress_at + LEAD;
    if (u_model.jobs[jn].lane == SWAP_LANE)
      on_lane++;
    if (busy[SWAP_LANE] === 1'b0 && words_after != 0) begin
      faults++;
      fail($sformatf("enable race, %0d write(s), t = %0d: LANE_BUSY bit %0d read 0, and the lane then took %0d word(s)",
                     writes, t_seen, SWAP_LANE, words_after));
    end
  endtask

  task automatic enable_race_sweep(input int writes);
    localparam int T_COUNT = SWAP_T_LAST - SWAP_T_FIRST + 1;
    bit  covered[T_COUNT];
    int  ed;
    int  t_seen;
    int  tries;
    int  missing;
    int  on_lane;
    int  faults;
    int  first_trial;

    ed          = 0;
    on_lane     = 0;
    faults      = 0;
    first_trial = swap_trials;
    foreach (covered[i])
      covered[i] = 1'b0;
    for (int t = SWAP_T_FIRST; t <= SWAP_T_LAST; t++) begin
      tries = 0;
      while (!covered[t - SWAP_T_FIRST] && tries < 4) begin
        swap_trial(writes, t, ed, t_seen, on_lane, faults);
        if (t_seen >= SWAP_T_FIRST && t_seen <= SWAP_T_LAST)
          covered[t_seen - SWAP_T_FIRST] = 1'b1;
        tries++;
      end
    end
    set_lanes(16'hFFFF);

    missing = 0;
    foreach (covered[i])
      if (!covered[i])
        missing++;
    $display("enable race, %0d write(s): %0d trials, %0d of %0d edges met, %0d jobs on lane %0d, %0d issued there after a read of 0",
             writes, swap_trials - first_trial, T_COUNT - missing, T_COUNT, on_lane,
             SWAP_LANE, faults);
    if (missing != 0)
      fail($sformatf("enable race, %0d write(s): the sweep missed %0d ingress edges",
                     writes, missing));
  endtask

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  task automatic run_apb();
    logic [31:0] data;
    logic        error;
    logic        aborted;
    logic [11:0] unmapped[$];
    logic [11:0] read_only[$];
    logic [31:0] original;
    logic [14:0] ops[$];
    int          waited;
    bit          done;
    localparam int LANE = 13;

    steady_settings(1);

    // values after reset
    reg_check(REG_ID,           ID_VALUE,      32'hFFFF_FFFF);
    reg_check(REG_CTRL,         32'h0000_0001, 32'hFFFF_FFFF);
    reg_check(REG_LANE_ENABLE,  32'h0000_FFFF, 32'hFFFF_FFFF);
    reg_check(REG_STATUS,       32'h0003_0000, 32'h0003_03FF);
    reg_check(REG_ERROR,        32'h0,         32'h0000_00F3);
    reg_check(REG_JOBS,         32'h0,         32'hFFFF_FFFF);
    reg_check(REG_RETIRES,      32'h0,         32'hFFFF_FFFF);
    reg_check(REG_DROPS,        32'h0,         32'hFFFF_FFFF);
    reg_check(REG_LANE_BUSY,    32'h0,         32'h0000_FFFF);
    reg_check(REG_LANE_APPLIED, 32'h0000_FFFF, 32'h0000_FFFF);

    // byte lanes of the address are ignored
    reg_check(12'h001, ID_VALUE, 32'hFFFF_FFFF);
    reg_check(12'h006, 32'h0000_0001, 32'h0000_0001);
    reg_check(12'h00B, 32'h0000_FFFF, 32'h0000_FFFF);

    // addresses outside the map
    unmapped = '{12'h00C, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, data, error, aborted);
      if (error !== 1'b1)
        fail($sformatf("read of unmapped %h ended without apb_pslverr", unmapped[i]));
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error, aborted);
      if (error !== 1'b1)
        fail($sformatf("write of unmapped %h ended without apb_pslverr", unmapped[i]));
    end

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_JOBS, REG_RETIRES, REG_DROPS, REG_LANE_BUSY,
                  REG_LANE_APPLIED};
    foreach (read_only[i]) begin
      reg_read(read_only[i], original);
      reg_write(read_only[i], ~original);
      reg_check(read_only[i], original, 32'hFFFF_FFFF);
    end

    // read and write registers
    reg_write(REG_LANE_ENABLE, 32'h0000_A5A5);
    reg_check(REG_LANE_ENABLE, 32'h0000_A5A5, 32'h0000_FFFF);
    reg_write(REG_LANE_ENABLE, 32'h0000_5A5A);
    reg_check(REG_LANE_ENABLE, 32'h0000_5A5A, 32'h0000_FFFF);
    lanes_allowed = 16'hFFFF;
    set_lanes(16'h3C3C);

    // disabled dispatcher takes no job
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_CTRL, 32'h0, 32'h0000_0001);
    reg_check(REG_STATUS, 32'h0001_0000, 32'h0003_0000);
    void'(push_job(flow_of(2, 5, 1), 2, 1'b0));
    wait_cycles(100);
    if (ingress_taken != 0)
      fail("a job was taken while CTRL.enable was 0");
    reg_write(REG_CTRL, 32'h1);
    reg_check(REG_STATUS, 32'h0003_0000, 32'h0003_0000);
    wait_idle(400);

    // counters
    make_pool(6);
    push_random(37);
    wait_idle(2000);
    reg_check(REG_JOBS,    32'd38, 32'hFFFF_FFFF);
    reg_check(REG_RETIRES, 32'd38, 32'hFFFF_FFFF);
    for (int i = 0; i < 3; i++)
      inject(i, make_cpl(9'h010 + 9'(i), 0, 1'b0, 4'd0, 8'h00, 8'h00));
    wait_cycles(40);
    reg_check(REG_DROPS, 32'd3, 32'hFFFF_FFFF);
    reg_check(REG_ERROR, 32'h1, 32'h0000_00F3);
    reg_write(REG_ERROR, 32'h1);
    reg_check(REG_ERROR, 32'h0, 32'h0000_00F3);

    // handles in use and lane busy with jobs held on one lane
    set_lanes(16'h1 << LANE);
    lane_hold[LANE] <= 1'b1;
    for (int i = 0; i < 5; i++)
      void'(push_job(flow_of(i % SLICES, 70 + i, 2), 1 + i % 3, 1'b0));
    waited = 0;
    while (u_model.lane_live[LANE] < 5 && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    reg_check(REG_STATUS,    32'h0003_0005, 32'h0003_03FF);
    reg_check(REG_LANE_BUSY, 32'h1 << LANE, 32'h0000_FFFF);
    lane_hold[LANE] <= 1'b0;
    wait_idle(600);
    reg_check(REG_STATUS,    32'h0003_0000, 32'h0003_03FF);
    reg_check(REG_LANE_BUSY, 32'h0, 32'h0000_FFFF);
    set_lanes(16'hFFFF);

    // A one-stage job whose completion the lane has returned still holds
    // its lane while its retire waits at the top behind a full waiting
    // room, and lets it go once the slice has applied the retire.
    host_hold = 1'b1;
    set_lanes(16'h00FF);
    for (int i = 0; i < 8; i++)
      for (int s = 0; s < SLICES; s++)
        void'(push_job(flow_of(s, 30 + i, 9), 1, 1'b0));
    wait_cycles(200);
    set_lanes(16'h1 << LANE);
    ops.delete();
    for (int s = 0; s < SLICES; s++)
      ops.push_back(push_job(flow_of(s, 40, 9), 1, 1'b0));
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      done = 1'b1;
      foreach (ops[i])
        if (job_of(ops[i]) < 0 || !u_model.jobs[job_of(ops[i])].final_seen)
          done = 1'b0;
    end while (!done && waited < 400);
    if (!done)
      fail($sformatf("lane %0d did not complete its jobs while the host waited", LANE));
    wait_cycles(10);
    reg_check(REG_LANE_BUSY, 32'h1 << LANE, 32'h1 << LANE);
    host_hold = 1'b0;
    wait_idle(1000);
    reg_check(REG_LANE_BUSY, 32'h0, 32'h0000_FFFF);
    set_lanes(16'hFFFF);

    // LANE_BUSY edges at the transfers of a job and of its final completion
    check_busy_edges();

    // LANE_BUSY while a lane is taken out of service, and after strays
    run_lane_service();

    // LANE_BUSY read right behind one or two lane-enable writes
    enable_race_sweep(2);
    enable_race_sweep(1);

    fill_handles(8);
    check_counters();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  string  test;
  int     seed_value;
  int     watchdog_cycles;

  initial begin
    lanes_allowed  = 16'hFFFF;
    inject_request = '0;
    lane_hold      = '0;
    pass_ids       = '0;
    error_valid    = '0;
    error_ops      = '0;
    error_statuses = '0;
    for (int l = 0; l < LANES; l++)
      inject_word[l] = '0;
    next_id        = 0;
    next_requester = 16'h0;
    swap_trials    = 0;

    if (!$value$plusargs("test=%s", test))
      test = "latency";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    keep_going  = $test$plusargs("keep_going");
    seed        = 32'(seed_value) * 32'h2545_F491 + 32'h1F;
    rng         = rng_step(seed);
    ingress_rng = rng_step(seed ^ 32'h0BAD_F00D);
    host_rng    = rng_step(seed ^ 32'h600D_CAFE);
    flow_salt   = 23'(rng_step(rng ^ 32'h5A17));
    steady_settings(1);

    case (test)
      "rate", "peak", "random", "workload":                 watchdog_cycles = 40000;
      "stopped_lane":                                       watchdog_cycles = 60000;
      "errors":                                             watchdog_cycles = 40000;
      "apb":                                                watchdog_cycles = 240000;
      "enable_race":                                        watchdog_cycles = 200000;
      default:                                              watchdog_cycles = 25000;
    endcase
    fork
      begin
        #(watchdog_cycles * core_period);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, cycle));
        $finish;
      end
    join_none

    // power-up reset, both domains, clocks running
    repeat (10) @(posedge apb_pclk);
    apb_reset_release();
    core_reset_release();
    wait_ready_after_reset(CLEAR_CYCLES + 60);
    reg_check(REG_STATUS, 32'h0003_0000, 32'h0003_0000);
    skew_rng  = rng_step(seed ^ 32'h5EED_0F5E);
    skew_vary = test != "latency" && test != "reset_core";

    case (test)
      "latency":      run_latency();
      "rate":         run_rate();
      "peak":         run_peak();
      "workload":     run_workload();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "errors":       run_errors();
      "stopped_lane": run_stopped_lane();
      "order":        run_order();
      "random":       run_random();
      "apb":          run_apb();
      "enable_race":  begin
                        run_enable_race();
                        enable_race_sweep(2);
                        enable_race_sweep(1);
                      end
      default:        fail($sformatf("unknown run %s", test));
    endcase

    wait_idle(4000);
    if (u_model.live != 0 || u_model.waiting_issue != 0)
      fail($sformatf("%0d jobs never completed", u_model.live));
    $display("run %s: %0d jobs, %0d issue words, %0d cycles",
             test, ingress_taken, u_model.issue_words, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d checks failed", failures);
      if (keep_going)
        $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
