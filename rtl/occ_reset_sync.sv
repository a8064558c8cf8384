// =============================================================================
// occ_reset_sync.sv: reset synchronizer, both edges on the clock
// =============================================================================

module occ_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_stage;

  // Assertion is synchronized as well as release, because every consumer
  // takes the reset through a data input and the ports it gates are timed
  // to this clock.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    reset_out_n <= first_stage;
  end

endmodule
