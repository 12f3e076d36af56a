// ============================================================================
// jdu_cpl_group.sv  Group registers of four completion lanes
// ============================================================================

module jdu_cpl_group
  import jdu_pkg::*;
#(
  parameter int LINK_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // heads of the four lane skids, {status, tag}
  input  logic [3:0]               head_valid,
  input  logic [3:0][23:0]         head_word,
  output logic [3:0]               head_pop,

  // one link to each completion pipeline
  output logic [SLICES-1:0]        send_valid,
  output logic [SLICES-1:0][23:0]  send_word,
  input  logic [SLICES-1:0]        credit_return
);

  localparam int CREDIT_BITS = $clog2(LINK_DEPTH + 1);

  typedef struct packed {
    logic [STATUS_BITS-1:0]  status;
    issue_tag_t              tag;
  } lane_word_t;

  // Link word, as the completion pipelines take it
  typedef struct packed {
    logic [1:0]              lane;
    logic [STATUS_BITS-1:0]  status;
    logic [SEQ_BITS-1:0]     seq;
    logic                    way;
    logic [1:0]              stage;
    logic [6:0]              handle;
  } link_word_t;

  lane_word_t [3:0]                     head;
  logic [SLICES-1:0][3:0]               request;
  logic [SLICES-1:0][3:0]               choice;
  logic [SLICES-1:0]                    credit_ok;
  logic [SLICES-1:0]                    send;
  logic [SLICES-1:0][CREDIT_BITS-1:0]   credits;
  link_word_t [SLICES-1:0]              chosen;

  assign head = head_word;

  // --------------------------------------------------------------------------
  // Credit and arbiter clock
  // --------------------------------------------------------------------------
  // Grants need a lane head and credits move on a send or a return, so the
  // registered heads and returns stand in for the late grant.
  logic count_clk;

  jdu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((head_valid != '0) | (credit_return != '0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // --------------------------------------------------------------------------
  // Lane choice for each pipeline
  // --------------------------------------------------------------------------
  // A lane head belongs to exactly one pipeline, so no lane is popped twice.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        request[slice][lane] = head_valid[lane] && head[lane].tag.handle[8:7] == 2'(slice);
      end
    end

    jdu_top_rr_arbiter u_arbiter (
      .clk     (count_clk),
      .rst_n   (rst_n),
      .request (request[slice]),
      .advance (credit_ok[slice]),
      .grant   (choice[slice])
    );

    assign credit_ok[slice] = credits[slice] != '0;
    assign send[slice]      = credit_ok[slice] & (request[slice] != 4'd0);

    always_comb begin
      chosen[slice] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (choice[slice][lane]) begin
          chosen[slice].lane   = 2'(lane);
          chosen[slice].status = head[lane].status;
          chosen[slice].seq    = head[lane].tag.seq;
          chosen[slice].way    = head[lane].tag.way;
          chosen[slice].stage  = head[lane].tag.stage;
          chosen[slice].handle = head[lane].tag.handle[6:0];
        end
      end
    end

    // Credits count free entries of the pipeline's link FIFO
    jdu_top_updown #(
      .WIDTH       (CREDIT_BITS),
      .RESET_VALUE (LINK_DEPTH)
    ) u_credits (
      .clk   (count_clk),
      .rst_n (rst_n),
      .up    (credit_return[slice]),
      .down  (send[slice]),
      .count (credits[slice])
    );
  end

  always_comb begin
    head_pop = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      head_pop = head_pop | (choice[slice] & {4{credit_ok[slice]}});
    end
  end

  // --------------------------------------------------------------------------
  // Group registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= '0;
    end else begin
      send_valid <= send;
    end
  end

  // A link word is read only under its valid, so the links load while a
  // lane head waits and hold otherwise. The heads' own valids stand in for
  // the requests, which would load the skid's head select further. The
  // reset still clears the words to keep them known.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_send
    logic send_clk;

    jdu_clock_gate u_send_gate (
      .clk         (clk),
      .enable      ((head_valid != '0) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (send_clk)
    );

    always_ff @(posedge send_clk) begin
      send_word[slice] <= chosen[slice];
    end
  end

endmodule
