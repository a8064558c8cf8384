// =============================================================================
// occ_sram_tag.sv: tag memory wrapper, 64 x 28
// =============================================================================

module occ_sram_tag (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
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
  fakeram7_64x28 u_ram (
    .clk     (gated_clk),
    .ce_in   (chip_enable & functional),
    .we_in   (write_enable & functional),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
