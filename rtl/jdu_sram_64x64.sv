// ============================================================================
// jdu_sram_64x64.sv  Wrapper of the 64x64 two-port SRAM macro
// ============================================================================

module jdu_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  // Port gates
  // A clock pin toggles only in a cycle that may access its port. The read
  // gate opens on a wider condition than the read enable, which comes late
  // in the cycle. The macro ignores a port whose enable is low, so the gates
  // change nothing that it does.
  logic read_clk;
  logic write_clk;

  jdu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  jdu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Rows are always written whole, so the mask is tied.
  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
