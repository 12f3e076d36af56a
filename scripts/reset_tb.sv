// ============================================================================
// reset_tb.sv  Control outputs of a netlist after reset from X
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  // Clocks at their function rates
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #0.5555 core_clk = ~core_clk;
  always #5      apb_pclk = ~apb_pclk;

  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;

  // --------------------------------------------------------------------------
  // Design, inputs idle
  // --------------------------------------------------------------------------
`ifdef TOP_LEVEL
  localparam string LEVEL = "jdu_top";

  logic        ingress_ready;
  logic [15:0] lane_issue_valid;
  logic [15:0] lane_cpl_ready;
  logic        host_cpl_valid;
  logic        apb_pready;
  logic        apb_pslverr;

  jdu_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .scan_en          (1'b0),
    .scan_in          (12'd0),
    .scan_out         (),
    .ingress_valid    (1'b0),
    .ingress_ready    (ingress_ready),
    .ingress_job      (96'd0),
    .lane_issue_valid (lane_issue_valid),
    .lane_issue_ready (16'd0),
    .lane_issue_word  (),
    .lane_cpl_valid   (16'd0),
    .lane_cpl_ready   (lane_cpl_ready),
    .lane_cpl_word    (512'd0),
    .host_cpl_valid   (host_cpl_valid),
    .host_cpl_ready   (1'b0),
    .host_cpl_word    (),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr)
  );

  localparam int WIDTH = 36;
  wire [WIDTH-1:0] control = {ingress_ready, lane_issue_valid, lane_cpl_ready,
                              host_cpl_valid, apb_pready, apb_pslverr};

  function automatic string bit_name(int index);
    if (index == 35) return "ingress_ready";
    if (index >= 19) return $sformatf("lane_issue_valid[%0d]", index - 19);
    if (index >= 3)  return $sformatf("lane_cpl_ready[%0d]", index - 3);
    if (index == 2)  return "host_cpl_valid";
    if (index == 1)  return "apb_pready";
    return "apb_pslverr";
  endfunction
`else
  localparam string LEVEL = "jdu_slice";

  logic        job_credit;
  logic        cpl_credit;
  logic        retire_valid;
  logic [15:0] lane_enqueue;
  logic [15:0] lane_held;
  logic        clear_done;
  logic        reject;

  jdu_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'd0),
    .scan_out      (),
    .lane_enable   (16'hFFFF),
    .job_valid     (1'b0),
    .job_op        (64'd0),
    .job_credit    (job_credit),
    .cpl_valid     (1'b0),
    .cpl_op        (53'd0),
    .cpl_credit    (cpl_credit),
    .retire_valid  (retire_valid),
    .retire_result (),
    .lane_enqueue  (lane_enqueue),
    .lane_grant    (16'd0),
    .lane_head     (),
    .lane_held     (lane_held),
    .clear_done    (clear_done),
    .reject        (reject)
  );

  localparam int WIDTH = 37;
  wire [WIDTH-1:0] control = {job_credit, cpl_credit, retire_valid, lane_enqueue,
                              lane_held, clear_done, reject};

  function automatic string bit_name(int index);
    if (index == 36) return "job_credit";
    if (index == 35) return "cpl_credit";
    if (index == 34) return "retire_valid";
    if (index >= 18) return $sformatf("lane_enqueue[%0d]", index - 18);
    if (index >= 2)  return $sformatf("lane_held[%0d]", index - 2);
    if (index == 1)  return "clear_done";
    return "reject";
  endfunction
`endif

  // --------------------------------------------------------------------------
  // Reset and checks
  // --------------------------------------------------------------------------
  // Both resets are held for 10 APB cycles, 90 core cycles, and checking
  // starts after 6 APB edges, once every synchronizer has passed its reset.
  localparam real HOLD_NS   = 100.0;
  localparam real START_NS  = 60.0;
  localparam int  AFTER     = 300;

  logic [WIDTH-1:0] seen_unknown = '0;
  bit               checking     = 1'b0;

  always @(negedge core_clk)
    if (checking)
      for (int index = 0; index < WIDTH; index++)
        if ($isunknown(control[index]))
          seen_unknown[index] = 1'b1;

  initial begin
    int unknown;
    #(START_NS);
    checking = 1'b1;
    #(HOLD_NS - START_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (AFTER) @(negedge core_clk);
    checking = 1'b0;

    unknown = 0;
    for (int index = WIDTH - 1; index >= 0; index--)
      if (seen_unknown[index]) begin
        unknown++;
        if (unknown <= 10)
          $display("unknown after reset: %s", bit_name(index));
      end
    $display("FIGURE reset_unknown_outputs_%s %0d", LEVEL, unknown);
    if (unknown == 0) begin
      $display("PASS reset %s: %0d control outputs known from reset on", LEVEL, WIDTH);
    end else begin
      $display("FAIL reset %s: %0d of %0d control outputs unknown after reset", LEVEL, unknown, WIDTH);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
