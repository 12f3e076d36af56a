// ============================================================================
// jdu_chain_table.sv  Chain table in eight SRAM banks
// ============================================================================

module jdu_chain_table
  import jdu_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,

  // write port from the ingress
  input  logic                         write_valid,
  input  logic [HANDLE_BITS-1:0]       write_handle,
  input  logic [63:0]                  write_data,

  // read port of each completion pipeline, banks 2s and 2s+1
  input  logic [SLICES-1:0]            read_valid,
  input  logic [SLICES-1:0]            read_active,
  input  logic [SLICES-1:0][6:0]       read_handle,
  output logic [SLICES-1:0][63:0]      read_data
);

  localparam int BANKS = 2 * SLICES;

  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0]        bank_read;
  logic [BANKS-1:0][5:0]   bank_read_row;
  logic [BANKS-1:0][63:0]  bank_data;
  logic [SLICES-1:0]       upper_bank;

  // --------------------------------------------------------------------------
  // Bank decode
  // --------------------------------------------------------------------------
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank]    = write_valid && write_handle[8:6] == 3'(bank);
      bank_read[bank]     = read_valid[bank / 2] && read_handle[bank / 2][6] == bank[0];
      bank_read_row[bank] = read_handle[bank / 2][5:0];
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    jdu_sram_64x64 u_sram (
      .clk               (clk),
      .scan_en           (scan_en),
      .read_clock_enable (read_active[bank / 2]),
      .read_enable       (bank_read[bank]),
      .read_addr         (bank_read_row[bank]),
      .read_data         (bank_data[bank]),
      .write_enable      (bank_write[bank]),
      .write_addr        (write_handle[5:0]),
      .write_data        (write_data)
    );
  end

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
    always_ff @(posedge clk) begin
      if (read_valid[slice]) begin
        upper_bank[slice] <= read_handle[slice][6];
      end
    end

    assign read_data[slice] = upper_bank[slice] ? bank_data[2*slice+1] : bank_data[2*slice];
  end

endmodule
