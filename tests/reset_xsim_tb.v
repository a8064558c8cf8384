// =============================================================================
// reset_xsim_tb.v: four-state reset test of the synthesized netlist
// =============================================================================

`timescale 1ns/1ps

module reset_xsim_tb;

  localparam real RESET_NS    = 40.0;
  localparam int  IDLE_CYCLES = 500;
  localparam int  OUTPUTS     = 5;

  reg          clk       = 1'b0;
  reg          reg_clk   = 1'b0;
  reg          rst_n     = 1'b0;
  reg          reg_rst_n = 1'b0;
  wire         cin_ready;
  wire [1:0]   vout_valid;
  wire [35:0]  vout_data;
  wire         fill_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [7:0]   scan_out;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  // Every input but the clocks and resets is held at zero, with vout_ready
  // high, so the block stays idle after its sweep.
  occ dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .cin_valid  (2'b00),
    .cin_ready  (cin_ready),
    .cin_data   (176'd0),
    .vout_valid (vout_valid),
    .vout_ready (1'b1),
    .vout_data  (vout_data),
    .fill_valid (1'b0),
    .fill_ready (fill_ready),
    .fill_data  (256'd0),
    .fill_addr  (26'd0),
    .fill_beat  (2'd0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // The 0.889 ns period is split 0.445 + 0.444 so that it stays exact at the
  // 1 ps resolution.
  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  always #5.0 reg_clk = ~reg_clk;

  // ===========================================================================
  // Output watch
  // ===========================================================================
  string names [0:OUTPUTS-1];
  wire [OUTPUTS-1:0] unknown;
  real known_since [0:OUTPUTS-1];
  integer bad_samples [0:OUTPUTS-1];
  real first_bad [0:OUTPUTS-1];
  integer samples;
  reg released;

  assign unknown[0] = ^cin_ready  === 1'bx;
  assign unknown[1] = ^fill_ready === 1'bx;
  assign unknown[2] = ^vout_valid === 1'bx;
  assign unknown[3] = ^reg_ack    === 1'bx;
  assign unknown[4] = ^scan_out   === 1'bx;

  wire [7:0] final_values [0:OUTPUTS-1];
  assign final_values[0] = {7'd0, cin_ready};
  assign final_values[1] = {7'd0, fill_ready};
  assign final_values[2] = {6'd0, vout_valid};
  assign final_values[3] = {7'd0, reg_ack};
  assign final_values[4] = scan_out;

  initial begin
    names[0] = "cin_ready";
    names[1] = "fill_ready";
    names[2] = "vout_valid";
    names[3] = "reg_ack";
    names[4] = "scan_out";
    for (int i = 0; i < OUTPUTS; i++) begin
      known_since[i] = -1.0;
      bad_samples[i] = 0;
      first_bad[i]   = -1.0;
    end
    samples  = 0;
    released = 1'b0;
  end

  // Time from which each output has stayed known, during reset too
  always @(unknown or negedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i]) begin
        known_since[i] = -1.0;
      end else if (known_since[i] < 0.0) begin
        known_since[i] = $realtime;
      end
    end
  end

  // Outputs are sampled in the middle of every clk cycle after release.
  always @(negedge clk) begin
    if (released) begin
      samples = samples + 1;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          bad_samples[i] = bad_samples[i] + 1;
          if (first_bad[i] < 0.0) begin
            first_bad[i] = $realtime;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Reset and idle
  // ===========================================================================
  // +sequence=together holds both resets low from the start and releases
  // them together at 40 ns. +sequence=core_first holds rst_n low from 0 to
  // 40 ns and reg_rst_n from 36 to 76 ns, so both last their minimum length,
  // they overlap by 4 ns and the core is released first: the reg_clk edge at
  // 45 ns is the first to sample reg_rst_n low and rst_n high. Outputs are
  // judged from the release of the second reset on.
  localparam real OVERLAP_NS = 4.0;
  reg [8*16-1:0] sequence_name;

  initial begin
    if (!$value$plusargs("sequence=%s", sequence_name)) begin
      sequence_name = "together";
    end
    if (sequence_name == "together") begin
      #(RESET_NS);
      rst_n     = 1'b1;
      reg_rst_n = 1'b1;
    end else if (sequence_name == "core_first") begin
      reg_rst_n = 1'b1;
      #(RESET_NS - OVERLAP_NS);
      reg_rst_n = 1'b0;
      #(OVERLAP_NS);
      rst_n = 1'b1;
      #(RESET_NS - OVERLAP_NS);
      reg_rst_n = 1'b1;
    end else begin
      $display("reset_xsim: unknown sequence %0s", sequence_name);
      $finish;
    end
    released  = 1'b1;
    $display("reset_xsim: sequence %0s, rst_n released at %0.3f ns, reg_rst_n at %0.3f ns",
      sequence_name, RESET_NS, $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (bad_samples[i] == 0 && known_since[i] >= 0.0) begin
        $display("reset_xsim: %-12s PASS  known from %0.3f ns, 0 of %0d samples X or Z, ends at %0b",
          names[i], known_since[i], samples, final_values[i]);
      end else begin
        $display("reset_xsim: %-12s FAIL  %0d of %0d samples X or Z, first at %0.3f ns, ends at %0b",
          names[i], bad_samples[i], samples, first_bad[i], final_values[i]);
      end
    end
    $display("reset_xsim: end");
    $finish;
  end

endmodule
