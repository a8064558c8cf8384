// =============================================================================
// occ_footprint.sv: quads, banks, tiles and texel mask of each box
// =============================================================================

module occ_footprint
  import occ_pkg::*;
(
  input  leveled_t [1:0] leveled,
  input  logic [4:0]     rob_tail,
  output entry_t [1:0]   entry,
  output logic [1:0]     entry_valid
);

  for (genvar lane = 0; lane < 2; lane++) begin : gen_cluster
    logic [3:0]  level;
    logic [13:0] x0;
    logic [13:0] x1;
    logic [13:0] y0;
    logic [13:0] y1;
    logic [10:0] tile_x0;
    logic [10:0] tile_x1;
    logic [10:0] tile_y0;
    logic [10:0] tile_y1;
    logic [1:0]  quad_count_x;
    logic [1:0]  quad_count_y;
    logic [2:0]  texel_span_x;
    logic [2:0]  texel_span_y;
    logic [3:0]  column_used;
    logic [3:0]  row_used;
    logic [1:0]  tile_column_used;
    logic [1:0]  tile_row_used;

    assign level = leveled[lane].level;

    // -------------------------------------------------------------------------
    // Tile ranges
    // -------------------------------------------------------------------------
    assign x0 = leveled[lane].texel_x0;
    assign x1 = leveled[lane].texel_x1;
    assign y0 = leveled[lane].texel_y0;
    assign y1 = leveled[lane].texel_y1;

    assign tile_x0 = x0[13:3];
    assign tile_x1 = x1[13:3];
    assign tile_y0 = y0[13:3];
    assign tile_y1 = y1[13:3];

    // Spans are below eight texels, so the low bits give them exactly
    assign quad_count_x = x1[2:1] - x0[2:1];
    assign quad_count_y = y1[2:1] - y0[2:1];
    assign texel_span_x = x1[2:0] - x0[2:0];
    assign texel_span_y = y1[2:0] - y0[2:0];

    // -------------------------------------------------------------------------
    // Covered texels, relative to the first quad
    // -------------------------------------------------------------------------
    for (genvar texel = 0; texel < SPAN; texel++) begin : gen_mask
      assign entry[lane].lookup.column_mask[texel] = (texel >= x0[0]) & (texel <= texel_span_x + x0[0]);
      assign entry[lane].lookup.row_mask[texel]    = (texel >= y0[0]) & (texel <= texel_span_y + y0[0]);
    end

    // -------------------------------------------------------------------------
    // Banks and the tile slot each one reads
    // -------------------------------------------------------------------------
    for (genvar quad = 0; quad < 4; quad++) begin : gen_quad
      logic [1:0] column_offset;
      logic [1:0] row_offset;

      assign column_offset = 2'(quad) - x0[2:1];
      assign row_offset    = 2'(quad) - y0[2:1];
      assign column_used[quad] = column_offset <= quad_count_x;
      assign row_used[quad]    = row_offset <= quad_count_y;

      // A bank column left of the first quad lies in the next tile
      assign entry[lane].column_tile[quad] = (2'(quad) < x0[2:1]) ? tile_x1[3:0] : tile_x0[3:0];
      assign entry[lane].row_tile[quad]    = (2'(quad) < y0[2:1]) ? tile_y1[3:0] : tile_y0[3:0];
    end

    for (genvar bank = 0; bank < 16; bank++) begin : gen_bank
      assign entry[lane].bank_use[bank] = leveled[lane].box_valid & column_used[bank % 4] & row_used[bank / 4];
    end

    // -------------------------------------------------------------------------
    // Tag memories by tile parity
    // -------------------------------------------------------------------------
    assign tile_column_used = {tile_x1[0] != tile_x0[0], 1'b1};
    assign tile_row_used    = {tile_y1[0] != tile_y0[0], 1'b1};

    for (genvar parity = 0; parity < 4; parity++) begin : gen_parity
      logic        column;
      logic        row;
      logic [10:0] tile_x;
      logic [10:0] tile_y;

      assign column = (parity % 2 == 1) ^ tile_x0[0];
      assign row    = (parity / 2 == 1) ^ tile_y0[0];
      assign tile_x = column ? tile_x1 : tile_x0;
      assign tile_y = row ? tile_y1 : tile_y0;

      assign entry[lane].lookup.tag_use[parity] = leveled[lane].box_valid & tile_column_used[column] & tile_row_used[row];
      assign entry[lane].tag_index[parity]      = {tile_y[3:1], tile_x[3:1]};
    end

    // -------------------------------------------------------------------------
    // Fields carried to the lookup
    // -------------------------------------------------------------------------
    assign entry[lane].lookup.rob_index    = rob_tail + 5'(lane);
    assign entry[lane].lookup.box_valid    = leveled[lane].box_valid;
    assign entry[lane].lookup.cull_enable  = leveled[lane].cull_enable;
    assign entry[lane].lookup.depth        = leveled[lane].depth;
    assign entry[lane].lookup.level        = level;
    assign entry[lane].lookup.quad_x       = x0[2:1];
    assign entry[lane].lookup.quad_y       = y0[2:1];
    assign entry[lane].lookup.tile_x0_high = tile_x0[10:4];
    assign entry[lane].lookup.tile_x1_high = tile_x1[10:4];
    assign entry[lane].lookup.tile_y0_high = tile_y0[10:4];
    assign entry[lane].lookup.tile_y1_high = tile_y1[10:4];
    assign entry[lane].lookup.tile_x0_odd  = tile_x0[0];
    assign entry[lane].lookup.tile_y0_odd  = tile_y0[0];

    assign entry_valid[lane] = leveled[lane].valid;
  end

endmodule
