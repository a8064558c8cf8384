// =============================================================================
// occ_reduce.sv: masked texel maximum and depth compare, one lane
// =============================================================================

module occ_reduce
  import occ_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  lookup_t                selected,
  input  logic                   selected_valid,
  input  logic [SLOTS-1:0][63:0] quad,
  input  logic                   hit,
  output logic                   verdict_valid,
  output logic [4:0]             verdict_index,
  output logic                   verdict_box_valid,
  output logic                   verdict_hit,
  output logic                   verdict_culled
);

  typedef struct packed {
    logic [4:0]  rob_index;
    logic        box_valid;
    logic        cull_enable;
    logic        hit;
    logic [15:0] depth;
  } carried_t;

  function automatic logic [15:0] maximum(logic [15:0] first, logic [15:0] second);
    return (first > second) ? first : second;
  endfunction

  carried_t                  carried_in;
  carried_t [1:0]            carried;
  logic [1:0]                carried_valid;
  logic [SLOTS-1:0][15:0]    slot_maximum;
  logic [QUADS-1:0][15:0]    row_maximum;

  assign carried_in.rob_index   = selected.rob_index;
  assign carried_in.box_valid   = selected.box_valid;
  assign carried_in.cull_enable = selected.cull_enable;
  assign carried_in.hit         = hit;
  assign carried_in.depth       = selected.depth;

  // ---------------------------------------------------------------------------
  // Edge 6: masked maximum of each quad
  // ---------------------------------------------------------------------------
  // The six comparisons of a quad run side by side and the winner is
  // selected once, which saves a compare level against a tree of two.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    localparam int COLUMN = slot % QUADS;
    localparam int ROW    = slot / QUADS;

    logic [3:0][15:0] texel;
    logic [3:0]       wins;
    logic [15:0]      winner;

    for (genvar index = 0; index < 4; index++) begin : gen_texel
      logic covered;

      assign covered = selected.column_mask[2 * COLUMN + index % 2] & selected.row_mask[2 * ROW + index / 2];
      assign texel[index] = covered ? quad[slot][16 * index +: 16] : 16'd0;
    end

    for (genvar index = 0; index < 4; index++) begin : gen_wins
      logic [3:0] beats;

      for (genvar other = 0; other < 4; other++) begin : gen_other
        if (other < index) begin : gen_older
          assign beats[other] = texel[index] > texel[other];
        end else if (other > index) begin : gen_younger
          assign beats[other] = texel[index] >= texel[other];
        end else begin : gen_self
          assign beats[other] = 1'b1;
        end
      end

      assign wins[index] = &beats;
    end

    always_comb begin
      winner = '0;
      for (int index = 0; index < 4; index++) begin
        winner = winner | (texel[index] & {16{wins[index]}});
      end
    end

    always_ff @(posedge clk) begin
      if (selected_valid) begin
        slot_maximum[slot] <= winner;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 7: maximum of each slot row
  // ---------------------------------------------------------------------------
  for (genvar row = 0; row < QUADS; row++) begin : gen_row
    logic [15:0] row_value;

    if (QUADS == 3) begin : gen_three
      assign row_value = maximum(maximum(slot_maximum[row * QUADS], slot_maximum[row * QUADS + 1]), slot_maximum[row * QUADS + 2]);
    end else begin : gen_two
      assign row_value = maximum(slot_maximum[row * QUADS], slot_maximum[row * QUADS + 1]);
    end

    always_ff @(posedge clk) begin
      if (carried_valid[0]) begin
        row_maximum[row] <= row_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 8: footprint maximum and the verdict
  // ---------------------------------------------------------------------------
  logic [15:0] footprint_maximum;

  if (QUADS == 3) begin : gen_final_three
    assign footprint_maximum = maximum(maximum(row_maximum[0], row_maximum[1]), row_maximum[2]);
  end else begin : gen_final_two
    assign footprint_maximum = maximum(row_maximum[0], row_maximum[1]);
  end

  always_ff @(posedge clk) begin
    if (selected_valid) begin
      carried[0] <= carried_in;
    end
    if (carried_valid[0]) begin
      carried[1] <= carried[0];
    end
    if (reset) begin
      carried_valid <= 2'b00;
    end else begin
      carried_valid <= {carried_valid[0], selected_valid};
    end
  end

  // The reorder buffer registers the verdict at edge 8
  assign verdict_valid     = carried_valid[1];
  assign verdict_index     = carried[1].rob_index;
  assign verdict_box_valid = carried[1].box_valid;
  assign verdict_hit       = carried[1].hit;
  assign verdict_culled    = carried[1].hit & carried[1].cull_enable & (carried[1].depth > footprint_maximum);

endmodule
