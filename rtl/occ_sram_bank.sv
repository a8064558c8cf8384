// =============================================================================
// occ_sram_bank.sv: data bank wrapper, 256 x 64
// =============================================================================

module occ_sram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;
  logic functional;

  assign functional = ~scan_en;

  // Clock only on accesses
  occ_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Shift data never reaches the array
  fakeram_256x64 u_ram (
    .clk     (gated_clk),
    .ce_in   (chip_enable & functional),
    .we_in   (write_enable & functional),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
