// =============================================================================
// occ_tag_compare.sv: tile hit test for one lane
// =============================================================================

module occ_tag_compare
  import occ_pkg::*;
(
  input  logic            clk,
  input  lookup_t         issued,
  input  logic [3:0][27:0] tag_read_data,
  output logic            hit
);

  lookup_t    held;
  logic [3:0] match;

  always_ff @(posedge clk) begin
    held <= issued;
  end

  // ---------------------------------------------------------------------------
  // Expected tag word of the tile at each parity
  // ---------------------------------------------------------------------------
  for (genvar parity = 0; parity < 4; parity++) begin : gen_parity
    logic        column;
    logic        row;
    logic [18:0] expected;

    assign column   = (parity % 2 == 1) ^ held.tile_x0_odd;
    assign row      = (parity / 2 == 1) ^ held.tile_y0_odd;
    assign expected = {1'b1, held.level, row ? held.tile_y1_high : held.tile_y0_high, column ? held.tile_x1_high : held.tile_x0_high};
    assign match[parity] = tag_read_data[parity][27:9] == expected;
  end

  always_ff @(posedge clk) begin
    hit <= held.box_valid & (&(match | ~held.tag_use));
  end

endmodule
