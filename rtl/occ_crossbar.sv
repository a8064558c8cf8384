// =============================================================================
// occ_crossbar.sv: sixteen banks to the quad slots of both lanes
// =============================================================================

module occ_crossbar
  import occ_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  lookup_t [1:0]                 issued,
  input  logic [1:0]                    issued_valid,
  input  logic [15:0][63:0]             bank_read_data,
  output lookup_t [1:0]                 selected,
  output logic [1:0]                    selected_valid,
  output logic [1:0][SLOTS-1:0][63:0]   quad
);

  lookup_t [1:0] held;
  logic [1:0]    held_valid;

  // ---------------------------------------------------------------------------
  // Lookup held while the banks read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    held <= issued;
    if (reset) begin
      held_valid <= 2'b00;
    end else begin
      held_valid <= issued_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Row select per slot row, then column select per slot
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [QUADS-1:0][3:0][63:0] row_data;

    for (genvar slot_row = 0; slot_row < QUADS; slot_row++) begin : gen_row
      logic [1:0] bank_row;

      assign bank_row = held[lane].quad_y + 2'(slot_row);

      for (genvar column = 0; column < 4; column++) begin : gen_column
        assign row_data[slot_row][column] = bank_read_data[{bank_row, 2'(column)}];
      end

      for (genvar slot_column = 0; slot_column < QUADS; slot_column++) begin : gen_slot
        logic [1:0] bank_column;

        assign bank_column = held[lane].quad_x + 2'(slot_column);

        always_ff @(posedge clk) begin
          if (held_valid[lane]) begin
            quad[lane][slot_row * QUADS + slot_column] <= row_data[slot_row][bank_column];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    selected <= held;
    if (reset) begin
      selected_valid <= 2'b00;
    end else begin
      selected_valid <= held_valid;
    end
  end

endmodule
