// =============================================================================
// occ_level_select.sv: finest pyramid level that fits each box
// =============================================================================

module occ_level_select
  import occ_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          advance,
  input  beat_t         head,
  output leveled_t [1:0] leveled,
  output logic [1:0]    stage_count
);

  leveled_t [1:0] result;

  // ---------------------------------------------------------------------------
  // Fit test at every level, then a priority pick
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < 2; lane++) begin : gen_cluster
    cluster_t    cluster;
    logic [15:0] fits;
    logic [3:0]  fit_level;
    logic [3:0]  chosen_level;

    assign cluster = head.cluster[lane];

    for (genvar level = 0; level < 16; level++) begin : gen_level
      logic [13:0] span_x;
      logic [13:0] span_y;

      assign span_x = (cluster.xmax >> level) - (cluster.xmin >> level);
      assign span_y = (cluster.ymax >> level) - (cluster.ymin >> level);
      assign fits[level] = (span_x < 14'(FOOTPRINT_TEXELS)) & (span_y < 14'(FOOTPRINT_TEXELS));
    end

    always_comb begin
      fit_level = 4'd15;
      for (int level = 14; level >= 0; level--) begin
        if (fits[level]) begin
          fit_level = level[3:0];
        end
      end
    end

    assign chosen_level = (fit_level > head.base_level) ? fit_level : head.base_level;

    // Texel range at the chosen level, so the footprint stage starts from it
    assign result[lane].valid       = advance & head.valid[lane];
    assign result[lane].box_valid   = (cluster.xmin <= cluster.xmax) & (cluster.ymin <= cluster.ymax);
    assign result[lane].cull_enable = head.cull_enable;
    assign result[lane].level       = chosen_level;
    assign result[lane].id          = cluster.id;
    assign result[lane].depth       = cluster.depth;
    assign result[lane].texel_x0    = cluster.xmin >> chosen_level;
    assign result[lane].texel_x1    = cluster.xmax >> chosen_level;
    assign result[lane].texel_y0    = cluster.ymin >> chosen_level;
    assign result[lane].texel_y1    = cluster.ymax >> chosen_level;
  end

  // ---------------------------------------------------------------------------
  // Stage register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (advance) begin
      leveled <= result;
    end
    if (reset | ~advance) begin
      leveled[0].valid <= 1'b0;
      leveled[1].valid <= 1'b0;
    end
  end

  assign stage_count = {1'b0, leveled[0].valid} + {1'b0, leveled[1].valid};

endmodule
