// =============================================================================
// occ_sync.sv: two-flop synchronizer for one level signal
// =============================================================================

module occ_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // No reset, so the chain flushes within two edges of any release
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
