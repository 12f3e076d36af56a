// ============================================================================
// jdu_top_rr_arbiter.sv  Round-robin arbiter over four requests
// ============================================================================

module jdu_top_rr_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  request,
  input  logic        advance,
  output logic [3:0]  grant
);

  logic [3:0] last;
  logic [3:0] above;
  logic [3:0] masked;
  logic [3:0] masked_first;
  logic [3:0] plain_first;

  // Requests above the last grant go first
  assign above        = ~((last << 1) - 4'd1);
  assign masked       = request & above;
  assign masked_first = masked & (~masked + 4'd1);
  assign plain_first  = request & (~request + 4'd1);
  assign grant        = (masked != 4'd0) ? masked_first : plain_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 4'b1000;
    end else if (advance && request != 4'd0) begin
      last <= grant;
    end
  end

endmodule
