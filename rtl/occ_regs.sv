// =============================================================================
// occ_regs.sv: core-side registers, counters and crossing handshake
// =============================================================================

module occ_regs
  import occ_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Crossing from the register port
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Settings
  output logic        cull_enable,
  output logic [3:0]  base_level,
  output logic        sweep_command,
  input  logic        sweep_active,
  input  logic        tile_in_progress,

  // Events to count
  input  logic [1:0]  miss_event,
  input  logic [1:0]  cull_event,
  input  logic        conflict_event
);

  localparam logic [7:0]  CONTROL_ADDRESS   = 8'h00;
  localparam logic [7:0]  STATUS_ADDRESS    = 8'h04;
  localparam logic [7:0]  BASE_ADDRESS      = 8'h08;
  localparam logic [7:0]  MISS_ADDRESS      = 8'h0C;
  localparam logic [7:0]  CULL_ADDRESS      = 8'h10;
  localparam logic [7:0]  CONFLICT_ADDRESS  = 8'h14;
  localparam logic [7:0]  ID_ADDRESS        = 8'h18;
  localparam logic [31:0] BLOCK_ID          = 32'h0CC1_0001;

  logic        request_sync;
  logic        access;
  logic        write_access;
  logic        count_enable;
  logic [31:0] miss_count;
  logic [31:0] cull_count;
  logic [31:0] conflict_count;
  logic [31:0] read_value;
  logic [1:0]  miss_pending;
  logic [1:0]  cull_pending;
  logic        conflict_pending;

  // ---------------------------------------------------------------------------
  // Four-phase handshake, core side
  // ---------------------------------------------------------------------------
  occ_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Address and data are stable while the request is high, so they are
  // sampled directly once the synchronized request is seen.
  assign access       = request_sync & ~acknowledge & ~reset;
  assign write_access = access & write;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Control and base level
  // ---------------------------------------------------------------------------
  assign sweep_command = write_access & (address == CONTROL_ADDRESS) & write_data[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      cull_enable <= 1'b0;
      count_enable <= 1'b0;
      base_level <= 4'd0;
    end else begin
      if (write_access & (address == CONTROL_ADDRESS)) begin
        cull_enable <= write_data[0];
        count_enable <= write_data[1];
      end
      if (write_access & (address == BASE_ADDRESS)) begin
        base_level <= write_data[3:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Events are counted one cycle after they occur, to keep the verdict
  // compare off the counter adders.
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_pending <= 2'b00;
      cull_pending <= 2'b00;
      conflict_pending <= 1'b0;
    end else begin
      miss_pending <= miss_event;
      cull_pending <= cull_event;
      conflict_pending <= conflict_event;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_count <= 32'd0;
      cull_count <= 32'd0;
      conflict_count <= 32'd0;
    end else begin
      if (write_access & (address == MISS_ADDRESS)) begin
        miss_count <= write_data;
      end else if (count_enable) begin
        miss_count <= miss_count + {30'd0, miss_pending[0]} + {30'd0, miss_pending[1]};
      end
      if (write_access & (address == CULL_ADDRESS)) begin
        cull_count <= write_data;
      end else if (count_enable) begin
        cull_count <= cull_count + {30'd0, cull_pending[0]} + {30'd0, cull_pending[1]};
      end
      if (write_access & (address == CONFLICT_ADDRESS)) begin
        conflict_count <= write_data;
      end else if (count_enable) begin
        conflict_count <= conflict_count + {31'd0, conflict_pending};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, held until the next access
  // ---------------------------------------------------------------------------
  always_comb begin
    case (address)
      CONTROL_ADDRESS:  read_value = {30'd0, count_enable, cull_enable};
      STATUS_ADDRESS:   read_value = {20'd0, 4'(FOOTPRINT_TEXELS), 6'd0, tile_in_progress, sweep_active};
      BASE_ADDRESS:     read_value = {28'd0, base_level};
      MISS_ADDRESS:     read_value = miss_count;
      CULL_ADDRESS:     read_value = cull_count;
      CONFLICT_ADDRESS: read_value = conflict_count;
      ID_ADDRESS:       read_value = BLOCK_ID;
      default:          read_value = 32'd0;
    endcase
  end

  // Not reset, because the register side can still take a read that
  // completed just before a core reset.
  always_ff @(posedge clk) begin
    if (access & ~write) begin
      read_data <= read_value;
    end
  end

endmodule
