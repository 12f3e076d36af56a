// ============================================================================
// jdu_lane_engine.sv  Engine lane model with in-order completion
// ============================================================================

`timescale 1ns/1ps

module jdu_lane_engine
  import jdu_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [31:0]  seed,

  // issue port
  input  logic         issue_valid,
  output logic         issue_ready,
  input  logic [31:0]  issue_word,

  // completion port
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_word,
  output logic         cpl_bad,

  // behaviour
  input  logic [1:0]   ready_mode,
  input  int           ready_permille,
  input  int           delay_min,
  input  int           delay_max,
  input  logic         hold,
  input  logic [ID_SPACE-1:0]  pass_ids,
  input  int           error_permille,
  input  logic [3:0]   error_valid,
  input  logic [59:0]  error_ops,
  input  logic [31:0]  error_statuses,

  // injected completion
  input  logic         inject_request,
  input  logic [31:0]  inject_word,
  output logic         inject_done,

  output int           pending
);

  // --------------------------------------------------------------------------
  // Pending completions, oldest first
  // --------------------------------------------------------------------------
  // While the lane holds its completions, those of the job ids in pass_ids
  // still leave, out of issue order.
  logic [31:0]  queue_word[$];
  longint       queue_due[$];
  logic [12:0]  queue_id[$];
  int           offer_index;

  logic         seen_issue_valid;
  logic [31:0]  seen_issue_word;
  logic         seen_cpl_ready;
  logic         offering;
  logic         offering_inject;
  logic         inject_served;
  logic [31:0]  rng;

  function automatic logic [7:0] planned_status(input logic [31:0] word);
    logic [7:0] status;
    status = 8'd0;
    for (int i = 0; i < 4; i++)
      if (error_valid[i] && error_ops[15*i +: 15] == word[14:0])
        status = error_statuses[8*i +: 8];
    if (status == 0 && error_permille > 0) begin
      rng = rng_step(rng);
      if (rng_below(rng, 1000) < error_permille) begin
        rng    = rng_step(rng);
        status = rng[15:8] | 8'h01;
      end
    end
    return status;
  endfunction

  initial begin
    issue_ready      = 1'b0;
    cpl_valid        = 1'b0;
    cpl_word         = '0;
    cpl_bad          = 1'b0;
    inject_done      = 1'b0;
    pending          = 0;
    offering         = 1'b0;
    offering_inject  = 1'b0;
    offer_index      = 0;
    inject_served    = 1'b0;
    seen_issue_valid = 1'b0;
    seen_issue_word  = '0;
    seen_cpl_ready   = 1'b0;
    rng              = 32'h0;
  end

  // Everything moves a skew after the rising edge. The outputs of the last
  // tick were seen at this edge, and the ones driven now at the next.
  always @(posedge core_clk) begin
    #(drive_skew_ns);
    if (!rst_n) begin
      rng              = rng_step(seed ^ 32'h9E37_79B9);
      queue_word.delete();
      queue_due.delete();
      queue_id.delete();
      offering         = 1'b0;
      offering_inject  = 1'b0;
      inject_served    = 1'b0;
      seen_issue_valid = 1'b0;
      seen_cpl_ready   = 1'b0;
      issue_ready     <= 1'b0;
      cpl_valid       <= 1'b0;
      cpl_bad         <= 1'b0;
      inject_done     <= 1'b0;
      pending         <= 0;
    end else begin
      int          delay;
      logic        ready_next;
      logic [7:0]  status;

      // transfers at the last rising edge
      if (seen_issue_valid && issue_ready) begin
        delay = delay_min;
        if (delay_max > delay_min) begin
          rng   = rng_step(rng);
          delay = delay_min + rng_below(rng, delay_max - delay_min + 1);
        end
        if (delay < 1)
          delay = 1;
        status = planned_status(seen_issue_word);
        rng    = rng_step(rng);
        queue_word.push_back({rng[7:0], status, seen_issue_word[31:16]});
        queue_due.push_back(cycle + delay);
        queue_id.push_back(seen_issue_word[12:0]);
      end

      inject_done <= 1'b0;
      if (!inject_request)
        inject_served = 1'b0;
      if (offering && seen_cpl_ready) begin
        if (offering_inject) begin
          inject_done  <= 1'b1;
          inject_served = 1'b1;
        end else begin
          queue_word.delete(offer_index);
          queue_due.delete(offer_index);
          queue_id.delete(offer_index);
        end
        offering        = 1'b0;
        offering_inject = 1'b0;
      end

      // next completion
      if (!offering) begin
        if (inject_request && !inject_served) begin
          offering        = 1'b1;
          offering_inject = 1'b1;
          cpl_word       <= inject_word;
        end else if (hold) begin
          foreach (queue_word[i]) begin
            if (!offering && queue_due[i] <= cycle + 1 && pass_ids[queue_id[i]]) begin
              offering     = 1'b1;
              offer_index  = i;
              cpl_word    <= queue_word[i];
            end
          end
        end else if (queue_word.size() > 0 && queue_due[0] <= cycle + 1) begin
          offering     = 1'b1;
          offer_index  = 0;
          cpl_word    <= queue_word[0];
        end
      end
      cpl_valid <= offering;
      cpl_bad   <= offering_inject;

      // next ready
      case (ready_mode)
        READY_ALWAYS: ready_next = 1'b1;
        READY_RANDOM: begin
          rng        = rng_step(rng);
          ready_next = rng_below(rng, 1000) < ready_permille;
        end
        default:      ready_next = 1'b0;
      endcase
      issue_ready <= ready_next;

      pending          <= queue_word.size();
      seen_issue_valid  = issue_valid;
      seen_issue_word   = issue_word;
      seen_cpl_ready    = cpl_ready;
    end
  end

endmodule
