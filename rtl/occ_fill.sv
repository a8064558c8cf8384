// =============================================================================
// occ_fill.sv: fill port, tile in progress and tag sweep
// =============================================================================

module occ_fill (
  input  logic         clk,
  input  logic         reset,
  input  logic         accept_enable,

  // Fill port
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [25:0]  fill_addr,
  input  logic [1:0]   fill_beat,

  // Head beat towards the arbiter
  output logic         fill_request,
  output logic [1:0]   fill_row,
  output logic [7:0]   fill_slot,
  output logic [255:0] fill_write_data,
  output logic         fill_tag_write,
  output logic [1:0]   fill_tag_parity,
  output logic [5:0]   fill_tag_index,
  output logic [27:0]  fill_tag_word,
  input  logic         fill_go,

  // Sweep
  input  logic         sweep_command,
  output logic         sweep_active,
  output logic [5:0]   sweep_index,
  output logic         sweep_next,
  output logic         tile_in_progress
);

  typedef struct packed {
    logic [25:0]  address;
    logic [1:0]   beat;
    logic [255:0] data;
  } fill_beat_t;

  fill_beat_t  entry [2];
  fill_beat_t  incoming;
  fill_beat_t  head;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic        read_pointer;
  logic        write_pointer;

  // ---------------------------------------------------------------------------
  // Two-beat skid buffer
  // ---------------------------------------------------------------------------
  assign incoming.address = fill_addr;
  assign incoming.beat    = fill_beat;
  assign incoming.data    = fill_data;

  assign push = fill_valid & fill_ready;
  assign pop  = fill_go;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end
    if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // Entries stay in place and two pointers move, so the wide entry registers
  // are enabled by the early push alone and not by the arbitration result.
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      fill_ready <= 1'b0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count_next;
      fill_ready <= accept_enable & ~sweep_next & (count_next != 2'd2);
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
    end
  end

  assign head = entry[read_pointer];

  logic [1:0]  head_beat;
  logic [1:0]  head_parity;

  // ---------------------------------------------------------------------------
  // Beat decode against the tile in progress
  // ---------------------------------------------------------------------------
  logic        tile_active;
  logic [25:0] tile_address;
  logic [1:0]  expected_beat;
  logic [10:0] tile_x;
  logic [10:0] tile_y;
  logic [3:0]  level;
  logic        in_sequence;
  logic        completes;

  assign tile_x = head.address[10:0];
  assign tile_y = head.address[21:11];
  assign level  = head.address[25:22];

  assign completes = in_sequence & (head_beat == 2'd3);

  assign fill_request    = count != 2'd0;
  assign fill_row        = head_beat;
  assign fill_slot       = {tile_y[3:0], tile_x[3:0]};
  assign fill_write_data = head.data;
  assign fill_tag_write  = ~in_sequence | completes;
  assign fill_tag_parity = head_parity;
  assign fill_tag_index  = {tile_y[3:1], tile_x[3:1]};
  assign fill_tag_word   = {completes, level, tile_y[10:4], tile_x[10:4], 9'd0};

  // Only beat 0 starts a tile; any other beat out of order ends it
  logic        active_after_go;
  logic [25:0] address_after_go;
  logic [1:0]  expected_after_go;

  always_comb begin
    active_after_go = 1'b0;
    address_after_go = tile_address;
    expected_after_go = expected_beat + 2'd1;
    if (head_beat == 2'd0) begin
      active_after_go = 1'b1;
      address_after_go = head.address;
      expected_after_go = 2'd1;
    end else if (in_sequence & ~completes) begin
      active_after_go = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | sweep_command) begin
      tile_active <= 1'b0;
    end else if (fill_go) begin
      tile_active <= active_after_go;
      expected_beat <= expected_after_go;
    end
  end

  // The address is taken while a beat 0 waits at the head, before it wins,
  // so its enable does not wait for arbitration. Until that beat is written
  // no beat can be in sequence, so the early copy changes no decision.
  always_ff @(posedge clk) begin
    if (fill_request & (head_beat == 2'd0)) begin
      tile_address <= head.address;
    end
  end

  // The sequence test of the next head beat is registered, so the address
  // compare stays off the arbitration path. It is formed for both outcomes
  // of this cycle's arbitration and picked by fill_go.
  fill_beat_t  head_if_stay;
  fill_beat_t  head_if_go;
  logic        sequence_if_stay;
  logic        sequence_if_go;

  assign head_if_stay = (count == 2'd0) ? incoming : entry[read_pointer];
  assign head_if_go   = (count == 2'd2) ? entry[~read_pointer] : incoming;

  // The beat and tag parity of the head feed the fill arbitration, so they
  // are registered for the next head as well. The read pointer then selects
  // only the wide head fields, which end at enabled registers.
  always_ff @(posedge clk) begin
    if (fill_go) begin
      head_beat   <= head_if_go.beat;
      head_parity <= {head_if_go.address[11], head_if_go.address[0]};
    end else begin
      head_beat   <= head_if_stay.beat;
      head_parity <= {head_if_stay.address[11], head_if_stay.address[0]};
    end
  end

  assign sequence_if_stay = tile_active & (head_if_stay.address == tile_address) & (head_if_stay.beat == expected_beat);
  assign sequence_if_go   = active_after_go & (head_if_go.address == address_after_go) & (head_if_go.beat == expected_after_go);

  always_ff @(posedge clk) begin
    if (reset | sweep_command) begin
      in_sequence <= 1'b0;
    end else if (fill_go) begin
      in_sequence <= sequence_if_go;
    end else begin
      in_sequence <= sequence_if_stay;
    end
  end

  assign tile_in_progress = tile_active;

  // ---------------------------------------------------------------------------
  // Tag sweep, one index of all eight memories per cycle
  // ---------------------------------------------------------------------------
  assign sweep_next = sweep_command | (sweep_active & (sweep_index != 6'd63));

  always_ff @(posedge clk) begin
    if (reset | sweep_command) begin
      sweep_active <= 1'b1;
      sweep_index <= 6'd0;
    end else if (sweep_active) begin
      sweep_active <= sweep_index != 6'd63;
      sweep_index <= sweep_index + 6'd1;
    end
  end

endmodule
