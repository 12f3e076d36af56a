// ============================================================================
// jdu_cpl_pipe.sv  Completion pipeline of one slice
// ============================================================================

module jdu_cpl_pipe
  import jdu_pkg::*;
#(
  parameter int SLICE      = 0,
  parameter int LINK_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // links from the four group registers
  input  logic [3:0]              link_valid,
  input  logic [3:0][23:0]        link_word,
  output logic [3:0]              link_credit,

  // handle state
  input  logic [127:0]            free_map,
  input  logic                    row_write,
  input  logic [HANDLE_BITS-1:0]  row_handle,

  // chain table read
  output logic                    read_valid,
  output logic                    read_active,
  output logic [6:0]              read_handle,
  input  logic [63:0]             read_data,

  // operations to the slice
  output logic                    cpl_valid,
  output cpl_op_t                 cpl_op,
  input  logic                    cpl_credit,

  // retire result FIFO
  input  logic                    result_popped,
  input  logic                    result_rejected,

  // drops
  output logic                    drop_free,
  output logic                    drop_stage
);

  localparam int CPL_CREDIT_BITS    = $clog2(CPL_FIFO_DEPTH + 1);
  localparam int RETIRE_CREDIT_BITS = $clog2(RESULT_FIFO_DEPTH + 1);

  // Link word, as the group registers send it
  typedef struct packed {
    logic [1:0]              lane;
    logic [STATUS_BITS-1:0]  status;
    logic [SEQ_BITS-1:0]     seq;
    logic                    way;
    logic [1:0]              stage;
    logic [6:0]              handle;
  } link_word_t;

  typedef struct packed {
    logic [1:0]              group;
    link_word_t              word;
  } entry_t;

  // --------------------------------------------------------------------------
  // Link FIFOs
  // --------------------------------------------------------------------------
  logic [3:0]              head_valid;
  logic [3:0][23:0]        head_word;
  logic [3:0]              link_pop;

  for (genvar group = 0; group < 4; group++) begin : g_link
    jdu_top_fifo #(
      .WIDTH (24),
      .DEPTH (LINK_DEPTH)
    ) u_link (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (link_valid[group]),
      .write_data (link_word[group]),
      .pop        (link_pop[group]),
      .out_valid  (head_valid[group]),
      .out_data   (head_word[group])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_credit <= '0;
    end else begin
      link_credit <= link_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Group choice
  // --------------------------------------------------------------------------
  logic        picked_valid;
  entry_t      picked;
  logic [3:0]  choice;
  logic        lookup_open;
  logic        lookup_clk;

  // The lookup stage and the arbiter load only with a link head waiting.
  // The stage's own opening is late (it needs the table's read data), so
  // the gate opens on the heads alone and the hold multiplexer stays.
  jdu_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      ((head_valid != '0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  jdu_top_rr_arbiter u_arbiter (
    .clk     (lookup_clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .advance (lookup_open),
    .grant   (choice)
  );

  assign picked_valid = head_valid != 4'd0;
  assign link_pop     = choice & {4{lookup_open}};

  always_comb begin
    picked = '0;
    for (int group = 0; group < 4; group++) begin
      if (choice[group]) begin
        picked.group = 2'(group);
        picked.word  = head_word[group];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free check and chain table read
  // --------------------------------------------------------------------------
  // The row that the ingress writes at this edge reads as unknown, so a
  // handle taken at the last edge still counts as free.
  logic        picked_collides;
  logic        picked_in_use;
  logic        lookup_valid;
  entry_t      lookup;
  logic        lookup_in_use;

  assign picked_collides = row_write && row_handle == {2'(SLICE), picked.word.handle};
  assign picked_in_use   = !free_map[picked.word.handle] & !picked_collides;

  // While the lookup stage waits, its row is read again
  assign read_valid  = lookup_open ? picked_valid : lookup_valid;
  assign read_active = picked_valid | lookup_valid;
  assign read_handle = lookup_open ? picked.word.handle : lookup.word.handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (lookup_open) begin
      lookup_valid <= picked_valid;
    end
  end

  always_ff @(posedge lookup_clk) begin
    if (lookup_open && picked_valid) begin
      lookup        <= picked;
      lookup_in_use <= picked_in_use;
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  chain_row_t  row;
  logic [1:0]  stage;
  logic        stage_exists;
  logic        stage_last;
  logic        is_drop_free;
  logic        is_drop_stage;
  logic        is_next;
  logic        is_retire;
  logic        cpl_ok;
  logic        retire_ok;
  logic        send;
  logic        retire_send;

  assign row   = read_data;
  assign stage = lookup.word.stage;

  assign stage_exists = (stage == 2'd0)
                      | (stage == 2'd1 & row.stage1.valid)
                      | (stage == 2'd2 & row.stage1.valid & row.stage2.valid);
  assign stage_last   = (stage == 2'd0 & !row.stage1.valid)
                      | (stage == 2'd1 & !row.stage2.valid)
                      | (stage == 2'd2);

  assign is_drop_free  = !lookup_in_use;
  assign is_drop_stage = lookup_in_use & !stage_exists;
  assign is_next       = lookup_in_use & stage_exists & !stage_last & (lookup.word.status == '0);
  assign is_retire     = lookup_in_use & stage_exists & !is_next;

  assign send        = lookup_valid & cpl_ok & (is_next | (is_retire & retire_ok));
  assign retire_send = send & is_retire;
  assign lookup_open = !lookup_valid | is_drop_free | is_drop_stage | send;

  // --------------------------------------------------------------------------
  // Operation register
  // --------------------------------------------------------------------------
  logic [OP_BITS-1:0]  next_op;
  logic                next_last;

  assign next_op   = (stage == 2'd0) ? row.stage1.op : row.stage2.op;
  assign next_last = (stage == 2'd1) | !row.stage2.valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= send;
    end
  end

  // The handle's slice bits are constant in each pipeline. The slice reads
  // the operation only under its valid, and a send needs a waiting lookup,
  // so the gates open on the registered lookup valid and the hold
  // multiplexer stays.
  logic [6:0]  op_handle;
  logic [1:0]  op_clk;

  assign cpl_op.handle = {2'(SLICE), op_handle};

  for (genvar part = 0; part < 2; part++) begin : g_op_gate
    jdu_clock_gate u_op_gate (
      .clk         (clk),
      .enable      (lookup_valid),
      .test_enable (scan_en),
      .gated_clk   (op_clk[part])
    );
  end

  always_ff @(posedge op_clk[0]) begin
    if (send) begin
      cpl_op.retire       <= is_retire;
      cpl_op.set          <= row.set;
      cpl_op.way          <= lookup.word.way;
      cpl_op.lane         <= {lookup.group, lookup.word.lane};
      op_handle           <= lookup.word.handle;
    end
  end

  always_ff @(posedge op_clk[1]) begin
    if (send) begin
      cpl_op.stage        <= is_next ? stage + 2'd1 : stage;
      cpl_op.seq          <= lookup.word.seq;
      cpl_op.payload      <= is_next ? {next_last, next_op} : row.requester;
      cpl_op.status       <= lookup.word.status;
      cpl_op.release_slot <= is_retire & !stage_last;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  logic                           cpl_return;
  logic [CPL_CREDIT_BITS-1:0]     cpl_credits;
  logic [RETIRE_CREDIT_BITS-1:0]  retire_credits;
  logic [RETIRE_CREDIT_BITS-1:0]  retire_returned;
  logic [RETIRE_CREDIT_BITS-1:0]  retire_kept;
  logic [RETIRE_CREDIT_BITS-1:0]  retire_spent;

  assign cpl_ok    = cpl_credits != '0;
  assign retire_ok = retire_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_return <= 1'b0;
    end else begin
      cpl_return <= cpl_credit;
    end
  end

  jdu_top_updown #(
    .WIDTH       (CPL_CREDIT_BITS),
    .RESET_VALUE (CPL_FIFO_DEPTH)
  ) u_cpl_credits (
    .clk   (clk),
    .rst_n (rst_n),
    .up    (cpl_return),
    .down  (send),
    .count (cpl_credits)
  );

  // A popped and a rejected result can both come back in one cycle
  assign retire_returned = RETIRE_CREDIT_BITS'(result_popped) + RETIRE_CREDIT_BITS'(result_rejected);
  assign retire_kept     = retire_credits + retire_returned;
  assign retire_spent    = retire_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_credits <= RETIRE_CREDIT_BITS'(RESULT_FIFO_DEPTH);
    end else begin
      retire_credits <= retire_send ? retire_spent : retire_kept;
    end
  end

  // --------------------------------------------------------------------------
  // Drops
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_free  <= 1'b0;
      drop_stage <= 1'b0;
    end else begin
      drop_free  <= lookup_valid & is_drop_free;
      drop_stage <= lookup_valid & is_drop_stage;
    end
  end

endmodule
