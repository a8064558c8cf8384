// =============================================================================
// start_probe.sv: start state of the register side under a random start
// =============================================================================
// Bound into the bench by scripts/start_seeds.py, never by sign-off. With
// +probe it prints the state that +verilator+rand+reset+2 gives the register
// side and the reset synchronizers at time 0, and ends the run. It also
// models the kit's clock gate, which sign-off models from its Liberty.

module start_probe;
  initial begin
    if ($test$plusargs("probe")) begin
      $display("PROBE state=%0d req=%b we=%b addr=%h wd=%h reset=%b rr1=%b rr2=%b cr1=%b cr2=%b cs1=%b cs2=%b creset=%b ack=%b",
        occ_tb.dut.u_reg_port.state, occ_tb.dut.u_reg_port.request, occ_tb.dut.u_reg_port.write,
        occ_tb.dut.u_reg_port.address, occ_tb.dut.u_reg_port.write_data, occ_tb.dut.u_reg_port.reset,
        occ_tb.dut.u_reg_reset_sync.first_stage, occ_tb.dut.u_reg_reset_sync.reset_out_n,
        occ_tb.dut.u_core_reset_reg_sync.first_stage, occ_tb.dut.u_core_reset_reg_sync.reset_out_n,
        occ_tb.dut.u_core_reset_sync.first_stage, occ_tb.dut.u_core_reset_sync.reset_out_n,
        occ_tb.dut.core_reset, occ_tb.dut.u_regs.acknowledge);
      $finish;
    end
  end
endmodule

bind occ_tb start_probe start_probe();

// Clock gate of the kit, as a latch and a gate, for this build alone
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
