// =============================================================================
// occ.sv: cluster occlusion culler, top level
// =============================================================================

module occ
  import occ_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          reg_clk,
  input  logic          reg_rst_n,

  // Cluster in
  input  logic [1:0]    cin_valid,
  output logic          cin_ready,
  input  logic [175:0]  cin_data,

  // Verdict out
  output logic [1:0]    vout_valid,
  input  logic          vout_ready,
  output logic [35:0]   vout_data,

  // Tile fill
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [255:0]  fill_data,
  input  logic [25:0]   fill_addr,
  input  logic [1:0]    fill_beat,

  // Register port
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // Scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic core_reset_sync_n;
  logic core_reset_request;
  logic core_reset;
  logic reg_reset_sync_n;
  logic core_reset_seen_n;

  occ_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_sync_n)
  );

  occ_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (reg_reset_sync_n)
  );

  occ_reset_sync u_core_reset_reg_sync (
    .clk         (reg_clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_seen_n)
  );

  // Ports close at the edge at which the logic enters reset
  assign core_reset_request = ~core_reset_sync_n;

  always_ff @(posedge clk) begin
    core_reset <= core_reset_request;
  end

  // ===========================================================================
  // Register port and core-side registers
  // ===========================================================================
  logic        crossing_request;
  logic        crossing_write;
  logic [7:0]  crossing_address;
  logic [31:0] crossing_write_data;
  logic        crossing_acknowledge;
  logic [31:0] crossing_read_data;
  logic        cull_enable;
  logic [3:0]  base_level;
  logic        sweep_command;
  logic        sweep_active;
  logic [5:0]  sweep_index;
  logic        sweep_next;
  logic        tile_in_progress;
  logic [1:0]  miss_event;
  logic [1:0]  cull_event;
  logic        conflict_event;

  occ_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reset_request (~reg_reset_sync_n),
    .core_in_reset (~core_reset_seen_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (crossing_request),
    .write         (crossing_write),
    .address       (crossing_address),
    .write_data    (crossing_write_data),
    .acknowledge   (crossing_acknowledge),
    .read_data     (crossing_read_data)
  );

  occ_regs u_regs (
    .clk              (clk),
    .reset            (core_reset),
    .request          (crossing_request),
    .write            (crossing_write),
    .address          (crossing_address),
    .write_data       (crossing_write_data),
    .acknowledge      (crossing_acknowledge),
    .read_data        (crossing_read_data),
    .cull_enable      (cull_enable),
    .base_level       (base_level),
    .sweep_command    (sweep_command),
    .sweep_active     (sweep_active),
    .tile_in_progress (tile_in_progress),
    .miss_event       (miss_event),
    .cull_event       (cull_event),
    .conflict_event   (conflict_event)
  );

  // ===========================================================================
  // Front end: input, level select, footprint
  // ===========================================================================
  beat_t           head;
  logic            head_valid;
  logic            advance;
  leveled_t [1:0]  leveled;
  logic [1:0]      leveled_count;
  logic [1:0]      head_count;
  entry_t [1:0]    new_entry;
  logic [1:0]      new_valid;
  logic [3:0]      queue_count;
  logic [4:0]      rob_tail;
  logic [5:0]      rob_occupancy;
  logic [5:0]      queue_room;
  logic [5:0]      rob_room;
  logic [5:0]      demand;

  occ_input u_input (
    .clk           (clk),
    .reset         (core_reset),
    .accept_enable (~core_reset_request & ~sweep_next),
    .cin_valid     (cin_valid),
    .cin_data      (cin_data),
    .cin_ready     (cin_ready),
    .cull_enable   (cull_enable),
    .base_level    (base_level),
    .advance       (advance),
    .head_valid    (head_valid),
    .head          (head)
  );

  // A beat enters only when the queue and the reorder buffer have room for
  // it and for the clusters already between the input and the queue.
  assign head_count = {1'b0, head.valid[0]} + {1'b0, head.valid[1]};
  assign demand     = {4'd0, head_count} + {4'd0, leveled_count};
  assign queue_room = 6'(QUEUE_DEPTH) - {2'd0, queue_count};
  assign rob_room   = 6'(ROB_DEPTH) - rob_occupancy;
  assign advance    = head_valid & ~core_reset & (demand <= queue_room) & (demand <= rob_room);

  occ_level_select u_level_select (
    .clk         (clk),
    .reset       (core_reset),
    .advance     (advance),
    .head        (head),
    .leveled     (leveled),
    .stage_count (leveled_count)
  );

  occ_footprint u_footprint (
    .leveled     (leveled),
    .rob_tail    (rob_tail),
    .entry       (new_entry),
    .entry_valid (new_valid)
  );

  // ===========================================================================
  // Issue and fill
  // ===========================================================================
  logic                fill_request;
  logic [1:0]          fill_row;
  logic [7:0]          fill_slot;
  logic [255:0]        fill_write_data;
  logic                fill_tag_write;
  logic [1:0]          fill_tag_parity;
  logic [5:0]          fill_tag_index;
  logic [27:0]         fill_tag_word;
  logic                fill_go;
  logic [15:0]         bank_chip_enable;
  logic [15:0]         bank_write_enable;
  logic [15:0][7:0]    bank_address;
  logic [255:0]        bank_write_data;
  logic [15:0][63:0]   bank_read_data;
  logic [7:0]          tag_chip_enable;
  logic [7:0]          tag_write_enable;
  logic [7:0][5:0]     tag_address;
  logic [27:0]         tag_write_data;
  logic [7:0][27:0]    tag_read_data;
  lookup_t [1:0]       issued;
  logic [1:0]          issued_valid;

  occ_fill u_fill (
    .clk              (clk),
    .reset            (core_reset),
    .accept_enable    (~core_reset_request),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_addr        (fill_addr),
    .fill_beat        (fill_beat),
    .fill_request     (fill_request),
    .fill_row         (fill_row),
    .fill_slot        (fill_slot),
    .fill_write_data  (fill_write_data),
    .fill_tag_write   (fill_tag_write),
    .fill_tag_parity  (fill_tag_parity),
    .fill_tag_index   (fill_tag_index),
    .fill_tag_word    (fill_tag_word),
    .fill_go          (fill_go),
    .sweep_command    (sweep_command),
    .sweep_active     (sweep_active),
    .sweep_index      (sweep_index),
    .sweep_next       (sweep_next),
    .tile_in_progress (tile_in_progress)
  );

  occ_issue u_issue (
    .clk               (clk),
    .reset             (core_reset),
    .new_entry         (new_entry),
    .new_valid         (new_valid),
    .queue_count       (queue_count),
    .fill_request      (fill_request),
    .fill_row          (fill_row),
    .fill_slot         (fill_slot),
    .fill_data         (fill_write_data),
    .fill_tag_write    (fill_tag_write),
    .fill_tag_parity   (fill_tag_parity),
    .fill_tag_index    (fill_tag_index),
    .fill_tag_word     (fill_tag_word),
    .fill_go           (fill_go),
    .sweep_active      (sweep_active),
    .sweep_index       (sweep_index),
    .bank_chip_enable  (bank_chip_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .tag_chip_enable   (tag_chip_enable),
    .tag_write_enable  (tag_write_enable),
    .tag_address       (tag_address),
    .tag_write_data    (tag_write_data),
    .issued            (issued),
    .issued_valid      (issued_valid),
    .conflict_cycle    (conflict_event)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================
  for (genvar bank = 0; bank < 16; bank++) begin : gen_bank
    occ_sram_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (bank_chip_enable[bank]),
      .write_enable (bank_write_enable[bank]),
      .address      (bank_address[bank]),
      .write_data   (bank_write_data[64 * (bank % 4) +: 64]),
      .read_data    (bank_read_data[bank])
    );
  end

  for (genvar memory = 0; memory < 8; memory++) begin : gen_tag
    occ_sram_tag u_tag (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (tag_chip_enable[memory]),
      .write_enable (tag_write_enable[memory]),
      .address      (tag_address[memory]),
      .write_data   (tag_write_data),
      .read_data    (tag_read_data[memory])
    );
  end

  // ===========================================================================
  // Lookup: crossbar, tag compare, reduction
  // ===========================================================================
  lookup_t [1:0]                 selected;
  logic [1:0]                    selected_valid;
  logic [1:0][SLOTS-1:0][63:0]   quad;
  logic [1:0]                    hit;
  logic [1:0]                    verdict_valid;
  logic [1:0][4:0]               verdict_index;
  logic [1:0]                    verdict_box_valid;
  logic [1:0]                    verdict_hit;
  logic [1:0]                    verdict_culled;

  occ_crossbar u_crossbar (
    .clk            (clk),
    .reset          (core_reset),
    .issued         (issued),
    .issued_valid   (issued_valid),
    .bank_read_data (bank_read_data),
    .selected       (selected),
    .selected_valid (selected_valid),
    .quad           (quad)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    occ_tag_compare u_tag_compare (
      .clk           (clk),
      .issued        (issued[lane]),
      .tag_read_data (tag_read_data[4 * lane +: 4]),
      .hit           (hit[lane])
    );

    occ_reduce u_reduce (
      .clk               (clk),
      .reset             (core_reset),
      .selected          (selected[lane]),
      .selected_valid    (selected_valid[lane]),
      .quad              (quad[lane]),
      .hit               (hit[lane]),
      .verdict_valid     (verdict_valid[lane]),
      .verdict_index     (verdict_index[lane]),
      .verdict_box_valid (verdict_box_valid[lane]),
      .verdict_hit       (verdict_hit[lane]),
      .verdict_culled    (verdict_culled[lane])
    );
  end

  assign miss_event = verdict_valid & verdict_box_valid & ~verdict_hit;
  assign cull_event = verdict_valid & verdict_culled;

  // ===========================================================================
  // Reorder buffer and verdict port
  // ===========================================================================
  occ_verdict u_verdict (
    .clk            (clk),
    .reset          (core_reset),
    .output_enable  (~core_reset_request),
    .allocate       (new_valid),
    .allocate_id    ({leveled[1].id, leveled[0].id}),
    .tail           (rob_tail),
    .occupancy      (rob_occupancy),
    .verdict_valid  (verdict_valid),
    .verdict_index  (verdict_index),
    .verdict_hit    (verdict_hit),
    .verdict_culled (verdict_culled),
    .vout_valid     (vout_valid),
    .vout_ready     (vout_ready),
    .vout_data      (vout_data)
  );

  // Chains are stitched into the netlist after synthesis
  assign scan_out = 8'd0;

endmodule
