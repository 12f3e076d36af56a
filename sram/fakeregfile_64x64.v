// ============================================================================
// fakeregfile_64x64.v  Behavioural model with the macro's LEF pins
// ============================================================================

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // A read of the row written at the same edge is unknown, so that any use
  // of such data shows in a four-state simulation. Both clocks are one net
  // in every instance, so the write enable is sampled at the read edge.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 64'bx;
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
