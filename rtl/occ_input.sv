// =============================================================================
// occ_input.sv: cluster input port and two-beat skid buffer
// =============================================================================

module occ_input
  import occ_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          accept_enable,
  input  logic [1:0]    cin_valid,
  input  logic [175:0]  cin_data,
  output logic          cin_ready,
  input  logic          cull_enable,
  input  logic [3:0]    base_level,
  input  logic          advance,
  output logic          head_valid,
  output beat_t         head
);

  beat_t       entry [2];
  beat_t       incoming;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;

  // ---------------------------------------------------------------------------
  // Incoming beat with the settings sampled at acceptance
  // ---------------------------------------------------------------------------
  assign incoming.valid       = {cin_valid[1], 1'b1};
  assign incoming.cull_enable = cull_enable;
  assign incoming.base_level  = base_level;
  assign incoming.cluster     = cin_data;

  assign push = cin_valid[0] & cin_ready;
  assign pop  = advance & head_valid;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end
    if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (push & (count_next == 2'd1)) begin
      entry[0] <= incoming;
    end
    if (push & (count_next == 2'd2)) begin
      entry[1] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      cin_ready <= 1'b0;
    end else begin
      count <= count_next;
      cin_ready <= accept_enable & (count_next != 2'd2);
    end
  end

  assign head_valid = count != 2'd0;
  assign head       = entry[0];

endmodule
