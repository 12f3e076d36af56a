// ============================================================================
// jdu_ingress_pool.sv  Free map and prefetched handle of one slice
// ============================================================================

module jdu_ingress_pool (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // allocation, with the skid head that every take needs
  input  logic          head_valid,
  input  logic          take,
  output logic          candidate_valid,
  output logic [6:0]    candidate,

  // release from an accepted retire
  input  logic          release_valid,
  input  logic [6:0]    release_handle,

  // status
  output logic [127:0]  free_map,
  output logic [7:0]    in_use
);

  // --------------------------------------------------------------------------
  // Priority encoders
  // --------------------------------------------------------------------------
  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    first_of_16 = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index]) begin
        first_of_16 = 4'(index);
      end
    end
  endfunction

  function automatic logic [2:0] first_of_8(input logic [7:0] bits);
    first_of_8 = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        first_of_8 = 3'(index);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Next candidate
  // --------------------------------------------------------------------------
  // The search leaves out the current candidate, which is either taken in
  // this cycle or kept.
  logic [127:0]  candidate_bit;
  logic [127:0]  search;
  logic [15:0]   group_free;
  logic [3:0]    group_index;
  logic [7:0]    group_bits;
  logic [2:0]    bit_index;
  logic          found;

  assign candidate_bit = candidate_valid ? (128'd1 << candidate) : 128'd0;
  assign search        = free_map & ~candidate_bit;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group] = |search[8*group +: 8];
    end
  end

  assign found       = |group_free;
  assign group_index = first_of_16(group_free);
  assign group_bits  = search[8*group_index +: 8];
  assign bit_index   = first_of_8(group_bits);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // The take is late (hash and credits), so the registered skid head stands
  // in for it. Every register below keeps its own load condition.
  logic        map_enable;
  logic [3:0]  map_clk;
  logic        count_clk;

  assign map_enable = head_valid | release_valid | !rst_n;

  for (genvar part = 0; part < 4; part++) begin : g_map_gate
    jdu_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_enable),
      .test_enable (scan_en),
      .gated_clk   (map_clk[part])
    );
  end

  jdu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (map_enable | !candidate_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (take || !candidate_valid) begin
      candidate_valid <= found;
    end
  end

  always_ff @(posedge count_clk) begin
    if (take || !candidate_valid) begin
      candidate <= {group_index, bit_index};
    end
  end

  // --------------------------------------------------------------------------
  // Free map and count
  // --------------------------------------------------------------------------
  logic [127:0]  taken_bit;
  logic [127:0]  released_bit;

  assign taken_bit    = take ? candidate_bit : 128'd0;
  assign released_bit = release_valid ? (128'd1 << release_handle) : 128'd0;

  for (genvar part = 0; part < 4; part++) begin : g_map
    always_ff @(posedge map_clk[part]) begin
      if (!rst_n) begin
        free_map[32*part +: 32] <= '1;
      end else begin
        free_map[32*part +: 32] <= (free_map[32*part +: 32] & ~taken_bit[32*part +: 32])
                                 | released_bit[32*part +: 32];
      end
    end
  end

  jdu_top_updown #(
    .WIDTH (8)
  ) u_in_use (
    .clk   (count_clk),
    .rst_n (rst_n),
    .up    (take),
    .down  (release_valid),
    .count (in_use)
  );

  `ifndef SYNTHESIS
  // Checks start once the reset has been held for four cycles. A random
  // start can show the reset low for a cycle or two before it has acted.
  bit [2:0] reset_cycles = '0;
  bit       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  a_release_in_use: assert property (
    @(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1)
    release_valid |-> !free_map[release_handle]);
  `endif

endmodule
