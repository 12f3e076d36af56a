// ============================================================================
// sram_128x64_instance.v  Netlist naming the withdrawn 128x64 SRAM
// ============================================================================

module sram_128x64_instance (
  input  wire        clk,
  input  wire        read_enable,
  input  wire [6:0]  read_addr,
  output wire [63:0] read_data,
  input  wire        write_enable,
  input  wire [6:0]  write_addr,
  input  wire [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
