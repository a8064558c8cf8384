// =============================================================================
// occ_verdict.sv: reorder buffer and verdict output port
// =============================================================================

module occ_verdict
  import occ_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              output_enable,

  // Allocation in arrival order
  input  logic [1:0]        allocate,
  input  logic [1:0][15:0]  allocate_id,
  output logic [4:0]        tail,
  output logic [5:0]        occupancy,

  // Verdicts from both lanes
  input  logic [1:0]        verdict_valid,
  input  logic [1:0][4:0]   verdict_index,
  input  logic [1:0]        verdict_hit,
  input  logic [1:0]        verdict_culled,

  // Output port
  output logic [1:0]        vout_valid,
  input  logic              vout_ready,
  output logic [35:0]       vout_data
);

  logic [15:0]          identifier [ROB_DEPTH];
  logic [ROB_DEPTH-1:0] done;
  logic [ROB_DEPTH-1:0] hit;
  logic [ROB_DEPTH-1:0] culled;
  logic [5:0]           head_pointer;
  logic [5:0]           tail_pointer;
  logic [4:0]           head;
  logic [4:0]           second;
  logic [1:0]           available;
  logic                 load;
  logic [5:0]           taken;

  assign head      = head_pointer[4:0];
  assign second    = head + 5'd1;
  assign tail      = tail_pointer[4:0];
  assign occupancy = tail_pointer - head_pointer;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (allocate[0]) begin
      identifier[tail] <= allocate_id[0];
    end
    if (allocate[1]) begin
      identifier[tail + 5'd1] <= allocate_id[1];
    end
  end

  for (genvar entry = 0; entry < ROB_DEPTH; entry++) begin : gen_entry
    logic [1:0] written;
    logic [1:0] allocated;

    assign written[0]   = verdict_valid[0] & (verdict_index[0] == 5'(entry));
    assign written[1]   = verdict_valid[1] & (verdict_index[1] == 5'(entry));
    assign allocated[0] = allocate[0] & (tail == 5'(entry));
    assign allocated[1] = allocate[1] & (tail + 5'd1 == 5'(entry));

    always_ff @(posedge clk) begin
      if (written[0]) begin
        hit[entry] <= verdict_hit[0];
        culled[entry] <= verdict_culled[0];
      end
      if (written[1]) begin
        hit[entry] <= verdict_hit[1];
        culled[entry] <= verdict_culled[1];
      end
      if (reset | (|allocated)) begin
        done[entry] <= 1'b0;
      end else if (|written) begin
        done[entry] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output beat, oldest first
  // ---------------------------------------------------------------------------
  assign load         = ~vout_valid[0] | vout_ready;
  assign available[0] = (occupancy != 6'd0) & done[head];
  assign available[1] = available[0] & (occupancy > 6'd1) & done[second];
  assign taken        = load ? ({5'd0, available[0]} + {5'd0, available[1]}) : 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= 6'd0;
      tail_pointer <= 6'd0;
    end else begin
      head_pointer <= head_pointer + taken;
      tail_pointer <= tail_pointer + {5'd0, allocate[0]} + {5'd0, allocate[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      vout_data <= {hit[second], culled[second], identifier[second], hit[head], culled[head], identifier[head]};
    end
    if (~output_enable) begin
      vout_valid <= 2'b00;
    end else if (load) begin
      vout_valid <= available;
    end
  end

endmodule
