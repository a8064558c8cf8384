// =============================================================================
// occ_issue.sv: issue queue, bank and tag arbitration, memory controls
// =============================================================================

module occ_issue
  import occ_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Footprinted clusters
  input  entry_t [1:0]         new_entry,
  input  logic [1:0]           new_valid,
  output logic [3:0]           queue_count,

  // Fill beat and sweep
  input  logic                 fill_request,
  input  logic [1:0]           fill_row,
  input  logic [7:0]           fill_slot,
  input  logic [255:0]         fill_data,
  input  logic                 fill_tag_write,
  input  logic [1:0]           fill_tag_parity,
  input  logic [5:0]           fill_tag_index,
  input  logic [27:0]          fill_tag_word,
  output logic                 fill_go,
  input  logic                 sweep_active,
  input  logic [5:0]           sweep_index,

  // Memory controls
  output logic [15:0]          bank_chip_enable,
  output logic [15:0]          bank_write_enable,
  output logic [15:0][7:0]     bank_address,
  output logic [255:0]         bank_write_data,
  output logic [7:0]           tag_chip_enable,
  output logic [7:0]           tag_write_enable,
  output logic [7:0][5:0]      tag_address,
  output logic [27:0]          tag_write_data,

  // Issued lookups
  output lookup_t [1:0]        issued,
  output logic [1:0]           issued_valid,
  output logic                 conflict_cycle
);

  localparam int WINDOW   = 4;
  localparam int EXTENDED = QUEUE_DEPTH + 2;

  entry_t                      queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]      conflict [QUEUE_DEPTH];
  logic [3:0]                  count;

  // ---------------------------------------------------------------------------
  // Pair conflict: one bank at two different slots
  // ---------------------------------------------------------------------------
  function automatic logic pair_conflict(entry_t first, entry_t second);
    logic found;
    found = 1'b0;
    for (int bank = 0; bank < 16; bank++) begin
      if (first.bank_use[bank] & second.bank_use[bank]) begin
        if ((first.column_tile[bank % 4] != second.column_tile[bank % 4]) | (first.row_tile[bank / 4] != second.row_tile[bank / 4])) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // ---------------------------------------------------------------------------
  // Fill blocking and the four-cycle rule
  // ---------------------------------------------------------------------------
  logic [WINDOW-1:0] window_valid;
  logic [WINDOW-1:0] fill_block;
  logic [WINDOW-1:0] eligible;
  logic [WINDOW-1:0] fill_block_applied;
  logic [2:0]        lost_count;
  logic              starve;

  for (genvar position = 0; position < WINDOW; position++) begin : gen_window
    logic [3:0] row_use;

    assign window_valid[position] = count > 4'(position);
    assign row_use = queue[position].bank_use[4 * fill_row +: 4];
    assign fill_block[position] = (|row_use) | (fill_tag_write & queue[position].lookup.tag_use[fill_tag_parity]);
  end

  assign starve   = lost_count == 3'd4;
  assign fill_go  = fill_request & ~sweep_active & ~(starve & window_valid[0] & fill_block[0]);
  assign fill_block_applied = fill_block & {WINDOW{fill_go}};
  assign eligible = window_valid & ~fill_block_applied & {WINDOW{~sweep_active}};

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_count <= 3'd0;
    end else if (window_valid[0] & fill_go & fill_block[0]) begin
      lost_count <= lost_count + 3'd1;
    end else begin
      lost_count <= 3'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane picks
  // ---------------------------------------------------------------------------
  logic [WINDOW-1:0] first_pick;
  logic [WINDOW-1:0] second_pick;
  logic [1:0]        issue;
  logic [WINDOW-1:0] lane0_conflict;

  always_comb begin
    first_pick = '0;
    for (int position = WINDOW - 1; position >= 0; position--) begin
      if (eligible[position]) begin
        first_pick = '0;
        first_pick[position] = 1'b1;
      end
    end
  end

  always_comb begin
    lane0_conflict = '0;
    for (int position = 0; position < WINDOW; position++) begin
      if (first_pick[position]) begin
        lane0_conflict = conflict[position][WINDOW-1:0];
      end
    end
  end

  always_comb begin
    second_pick = '0;
    for (int position = WINDOW - 1; position >= 0; position--) begin
      if (eligible[position] & ~first_pick[position] & ~lane0_conflict[position]) begin
        second_pick = '0;
        second_pick[position] = 1'b1;
      end
    end
  end

  assign issue[0] = |first_pick;
  assign issue[1] = |second_pick;

  entry_t [1:0] chosen;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_chosen
    logic [WINDOW-1:0] lane_pick;

    assign lane_pick = (lane == 0) ? first_pick : second_pick;

    always_comb begin
      chosen[lane] = '0;
      for (int position = 0; position < WINDOW; position++) begin
        if (lane_pick[position]) begin
          chosen[lane] = queue[position];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue compaction and append
  // ---------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0]  shift_one;
  logic [QUEUE_DEPTH-1:0]  shift_two;
  logic [3:0]              issued_count;
  logic [EXTENDED-1:0]     source [QUEUE_DEPTH];
  logic [EXTENDED-1:0]     extended [EXTENDED];
  logic [QUEUE_DEPTH-1:0]  new_conflict [2];
  logic                    new_pair_conflict;

  assign issued_count = {3'd0, issue[0]} + {3'd0, issue[1]};

  // The picks lie in the window, so a destination moves up by one once it is
  // at or past the first pick, and by two once it is past the second pick
  // less one. The candidates depend only on the count, so the late picks
  // drive a single select.
  for (genvar destination = 0; destination < QUEUE_DEPTH; destination++) begin : gen_source
    localparam int FIRST_LIMIT  = (destination < WINDOW - 1) ? destination : WINDOW - 1;
    localparam int SECOND_LIMIT = (destination + 1 < WINDOW - 1) ? destination + 1 : WINDOW - 1;

    logic [EXTENDED-1:0] candidate [3];

    assign shift_two[destination] = |second_pick[SECOND_LIMIT:0];
    assign shift_one[destination] = (|first_pick[FIRST_LIMIT:0]) & ~shift_two[destination];

    always_comb begin
      for (int step = 0; step < 3; step++) begin
        candidate[step] = '0;
        if (destination + step < QUEUE_DEPTH && 4'(destination + step) < count) begin
          candidate[step][destination + step] = 1'b1;
        end
        if (4'(destination + step) == count) begin
          candidate[step][QUEUE_DEPTH] = new_valid[0];
        end
        if (4'(destination + step) == count + 4'd1) begin
          candidate[step][QUEUE_DEPTH + 1] = new_valid[1];
        end
      end
    end

    always_comb begin
      if (shift_two[destination]) begin
        source[destination] = candidate[2];
      end else if (shift_one[destination]) begin
        source[destination] = candidate[1];
      end else begin
        source[destination] = candidate[0];
      end
    end
  end

  // Conflicts of the incoming clusters, against every queued entry
  for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : gen_new_conflict
    assign new_conflict[0][position] = pair_conflict(new_entry[0], queue[position]);
    assign new_conflict[1][position] = pair_conflict(new_entry[1], queue[position]);
  end

  assign new_pair_conflict = pair_conflict(new_entry[0], new_entry[1]);

  for (genvar row = 0; row < EXTENDED; row++) begin : gen_extended
    for (genvar column = 0; column < EXTENDED; column++) begin : gen_column
      if (row < QUEUE_DEPTH && column < QUEUE_DEPTH) begin : gen_queued
        assign extended[row][column] = conflict[row][column];
      end else if (row < QUEUE_DEPTH) begin : gen_row_new
        assign extended[row][column] = new_conflict[column - QUEUE_DEPTH][row];
      end else if (column < QUEUE_DEPTH) begin : gen_column_new
        assign extended[row][column] = new_conflict[row - QUEUE_DEPTH][column];
      end else if (row != column) begin : gen_pair
        assign extended[row][column] = new_pair_conflict;
      end else begin : gen_self
        assign extended[row][column] = 1'b0;
      end
    end
  end

  logic [EXTENDED-1:0]    selected_row [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] conflict_next [QUEUE_DEPTH];
  entry_t                 queue_next [QUEUE_DEPTH];

  for (genvar destination = 0; destination < QUEUE_DEPTH; destination++) begin : gen_next
    always_comb begin
      selected_row[destination] = '0;
      queue_next[destination] = '0;
      for (int origin = 0; origin < QUEUE_DEPTH; origin++) begin
        if (source[destination][origin]) begin
          selected_row[destination] = extended[origin];
          queue_next[destination] = queue[origin];
        end
      end
      if (source[destination][QUEUE_DEPTH]) begin
        selected_row[destination] = extended[QUEUE_DEPTH];
        queue_next[destination] = new_entry[0];
      end
      if (source[destination][QUEUE_DEPTH + 1]) begin
        selected_row[destination] = extended[QUEUE_DEPTH + 1];
        queue_next[destination] = new_entry[1];
      end
    end

    for (genvar other = 0; other < QUEUE_DEPTH; other++) begin : gen_bit
      assign conflict_next[destination][other] = |(selected_row[destination] & source[other]);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      queue[position] <= queue_next[position];
      conflict[position] <= conflict_next[position];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 4'd0;
    end else begin
      count <= count - issued_count + {3'd0, new_valid[0]} + {3'd0, new_valid[1]};
    end
  end

  assign queue_count = count;

  // ---------------------------------------------------------------------------
  // Data bank controls
  // ---------------------------------------------------------------------------
  for (genvar bank = 0; bank < 16; bank++) begin : gen_bank
    logic       fill_bank;
    logic [1:0] lane_use;
    logic [7:0] lane_slot [2];

    assign fill_bank   = fill_go & (fill_row == 2'(bank / 4));
    assign lane_use[0] = issue[0] & chosen[0].bank_use[bank];
    assign lane_use[1] = issue[1] & chosen[1].bank_use[bank];
    assign lane_slot[0] = {chosen[0].row_tile[bank / 4], chosen[0].column_tile[bank % 4]};
    assign lane_slot[1] = {chosen[1].row_tile[bank / 4], chosen[1].column_tile[bank % 4]};

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_chip_enable[bank] <= 1'b0;
        bank_write_enable[bank] <= 1'b0;
      end else begin
        bank_chip_enable[bank] <= fill_bank | (|lane_use);
        bank_write_enable[bank] <= fill_bank;
      end
    end

    // Loaded every cycle: an enable here would come from the lane picks and
    // reach the clock gate too late.
    always_ff @(posedge clk) begin
      if (fill_bank) begin
        bank_address[bank] <= fill_slot;
      end else if (lane_use[0]) begin
        bank_address[bank] <= lane_slot[0];
      end else begin
        bank_address[bank] <= lane_slot[1];
      end
    end
  end

  // The head beat's data is loaded whether or not it wins, so the enable is
  // early. A beat that loses writes nothing, because its write enable is low.
  always_ff @(posedge clk) begin
    if (fill_request) begin
      bank_write_data <= fill_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag memory controls, four per lane
  // ---------------------------------------------------------------------------
  for (genvar memory = 0; memory < 8; memory++) begin : gen_tag
    localparam int LANE   = memory / 4;
    localparam int PARITY = memory % 4;

    logic fill_tag;
    logic lane_read;

    assign fill_tag  = fill_go & fill_tag_write & (fill_tag_parity == 2'(PARITY));
    assign lane_read = issue[LANE] & chosen[LANE].lookup.tag_use[PARITY];

    always_ff @(posedge clk) begin
      if (reset) begin
        tag_chip_enable[memory] <= 1'b0;
        tag_write_enable[memory] <= 1'b0;
      end else begin
        tag_chip_enable[memory] <= sweep_active | fill_tag | lane_read;
        tag_write_enable[memory] <= sweep_active | fill_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (sweep_active) begin
        tag_address[memory] <= sweep_index;
      end else if (fill_tag) begin
        tag_address[memory] <= fill_tag_index;
      end else if (lane_read) begin
        tag_address[memory] <= chosen[LANE].tag_index[PARITY];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      tag_write_data <= 28'd0;
    end else if (fill_request) begin
      tag_write_data <= fill_tag_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Issued lookups and the conflict-cycle count
  // ---------------------------------------------------------------------------
  logic [3:0] expected_issues;

  assign expected_issues = (count > 4'd2) ? 4'd2 : count;

  always_ff @(posedge clk) begin
    issued[0] <= chosen[0].lookup;
    issued[1] <= chosen[1].lookup;
    if (reset) begin
      issued_valid <= 2'b00;
      conflict_cycle <= 1'b0;
    end else begin
      issued_valid <= issue;
      conflict_cycle <= ~sweep_active & (issued_count < expected_issues);
    end
  end

endmodule
