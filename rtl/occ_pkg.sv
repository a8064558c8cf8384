// =============================================================================
// occ_pkg.sv: sizes and records shared by the culler units
// =============================================================================

package occ_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int FOOTPRINT_TEXELS = 4;
  localparam int QUADS            = (FOOTPRINT_TEXELS > 3) ? 3 : 2;
  localparam int SLOTS            = QUADS * QUADS;
  localparam int SPAN             = 2 * QUADS;
  localparam int QUEUE_DEPTH      = 12;
  localparam int ROB_DEPTH        = 32;

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [15:0] id;
    logic [15:0] depth;
    logic [13:0] ymax;
    logic [13:0] xmax;
    logic [13:0] ymin;
    logic [13:0] xmin;
  } cluster_t;

  typedef struct packed {
    logic [1:0]          valid;
    logic                cull_enable;
    logic [3:0]          base_level;
    cluster_t [1:0]      cluster;
  } beat_t;

  typedef struct packed {
    logic                valid;
    logic                box_valid;
    logic                cull_enable;
    logic [3:0]          level;
    logic [15:0]         id;
    logic [15:0]         depth;
    logic [13:0]         texel_x0;
    logic [13:0]         texel_x1;
    logic [13:0]         texel_y0;
    logic [13:0]         texel_y1;
  } leveled_t;

  typedef struct packed {
    logic [4:0]          rob_index;
    logic                box_valid;
    logic                cull_enable;
    logic [15:0]         depth;
    logic [3:0]          level;
    logic [1:0]          quad_x;
    logic [1:0]          quad_y;
    logic [SPAN-1:0]     column_mask;
    logic [SPAN-1:0]     row_mask;
    logic [6:0]          tile_x0_high;
    logic [6:0]          tile_x1_high;
    logic [6:0]          tile_y0_high;
    logic [6:0]          tile_y1_high;
    logic                tile_x0_odd;
    logic                tile_y0_odd;
    logic [3:0]          tag_use;
  } lookup_t;

  typedef struct packed {
    lookup_t             lookup;
    logic [15:0]         bank_use;
    logic [3:0][3:0]     column_tile;
    logic [3:0][3:0]     row_tile;
    logic [3:0][5:0]     tag_index;
  } entry_t;

endpackage
