// ============================================================================
// scan_shift_tb.sv  Shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int    CHAINS = 12;
  localparam string LEVEL  = "jdu_top";
`else
  localparam int    CHAINS = 2;
  localparam string LEVEL  = "jdu_slice";
`endif
  localparam int    CHECKED = 512;

  // Shift clock, 100 MHz on every clock port
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design, every other input held low
  // --------------------------------------------------------------------------
`ifdef TOP_LEVEL
  jdu_top dut (
    .core_clk         (clk),
    .core_rst_n       (1'b1),
    .apb_pclk         (clk),
    .apb_presetn      (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ingress_valid    (1'b0),
    .ingress_ready    (),
    .ingress_job      (96'd0),
    .lane_issue_valid (),
    .lane_issue_ready (16'd0),
    .lane_issue_word  (),
    .lane_cpl_valid   (16'd0),
    .lane_cpl_ready   (),
    .lane_cpl_word    (512'd0),
    .host_cpl_valid   (),
    .host_cpl_ready   (1'b0),
    .host_cpl_word    (),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        (12'd0),
    .apb_pwdata       (32'd0),
    .apb_prdata       (),
    .apb_pready       (),
    .apb_pslverr      ()
  );
`else
  jdu_slice dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lane_enable   (16'd0),
    .job_valid     (1'b0),
    .job_op        (64'd0),
    .job_credit    (),
    .cpl_valid     (1'b0),
    .cpl_op        (53'd0),
    .cpl_credit    (),
    .retire_valid  (),
    .retire_result (),
    .lane_enqueue  (),
    .lane_grant    (16'd0),
    .lane_head     (),
    .lane_held     (),
    .clear_done    (),
    .reject        ()
  );
`endif

  // --------------------------------------------------------------------------
  // Chains from the layout trace
  // --------------------------------------------------------------------------
  int length[CHAINS];
  bit invert[CHAINS];
  int chains;
  int flops;
  int longest;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("flops=%d", flops))
      $fatal(1, "no chain list given");
    if (chains != CHAINS)
      $fatal(1, "%0d chains in the layout, %0d scan ports", chains, CHAINS);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), value))
        $fatal(1, "chain %0d missing from the chain list", c);
      invert[c] = value[0];
      if (length[c] < 1)
        $fatal(1, "chain %0d has no flip-flop", c);
      if (length[c] > longest)
        longest = length[c];
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // Bit m enters before rising edge m+1, so after edge m a chain of length
  // L shows bit m-L at scan_out, inverted if the chain inverts.
  bit          pattern[CHAINS][$];
  logic [31:0] state[CHAINS];
  int          wrong[CHAINS];
  int          unknown[CHAINS];

  function automatic bit next_bit(int c);
    state[c] ^= state[c] << 13;
    state[c] ^= state[c] >> 17;
    state[c] ^= state[c] << 5;
    return state[c][0];
  endfunction

  initial begin
    int shifted_chains;
    int shifted_flops;
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      state[c]   = 32'h9E37_79B9 ^ (32'h0101_0101 * (c + 1));
      wrong[c]   = 0;
      unknown[c] = 0;
      pattern[c].push_back(next_bit(c));
      scan_in[c] = pattern[c][0];
    end

    for (int m = 1; m <= longest + CHECKED; m++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (m >= length[c] && m < length[c] + CHECKED) begin
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (scan_out[c] !== (pattern[c][m - length[c]] ^ invert[c])) begin
            if (wrong[c] < 4)
              $display("chain %0d: bit %0d came out as %b after %0d edges",
                       c, m - length[c], scan_out[c], length[c]);
            wrong[c]++;
          end
        end
        pattern[c].push_back(next_bit(c));
        scan_in[c] = pattern[c][m];
      end
    end

    // Verdict
    shifted_chains = 0;
    shifted_flops  = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flip-flops, %s, %0d wrong and %0d unknown of %0d bits",
               c, length[c], invert[c] ? "inverting" : "not inverting",
               wrong[c], unknown[c], CHECKED);
      if (wrong[c] == 0 && unknown[c] == 0) begin
        shifted_chains++;
        shifted_flops += length[c];
      end
    end
    $display("FIGURE scan_chains_%s %0d", LEVEL, shifted_chains);
    $display("FIGURE scan_flops_%s %0d", LEVEL, shifted_flops);
    if (shifted_chains == CHAINS && shifted_flops == flops) begin
      $display("PASS scan shift %s: %0d chains, %0d flip-flops", LEVEL, shifted_chains, shifted_flops);
    end else begin
      $display("FAIL scan shift %s: %0d of %0d chains, %0d of %0d flip-flops",
               LEVEL, shifted_chains, CHAINS, shifted_flops, flops);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
