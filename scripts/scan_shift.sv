// =============================================================================
// scan_shift.sv: shift test through every scan chain of occ
// =============================================================================

`timescale 1ns/1ps

module scan_shift;

  // CHAINS, MAX_LENGTH, LENGTH, ON_REG_CLK and the flop probes, from the
  // chain report
  `include "scan_shift_chains.svh"

  localparam real PERIOD    = 10.0;
  localparam real REG_SKEW  = 3.0;
  localparam int  SEGMENT   = MAX_LENGTH + 16;
  localparam int  EDGES     = 3 * SEGMENT;

  // ===========================================================================
  // Clocks and the block in shift mode
  // ===========================================================================
  logic       clk     = 1'b0;
  logic       reg_clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(REG_SKEW);
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  occ dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .cin_valid  (2'b00),
    .cin_ready  (),
    .cin_data   ('0),
    .vout_valid (),
    .vout_ready (1'b0),
    .vout_data  (),
    .fill_valid (1'b0),
    .fill_ready (),
    .fill_data  ('0),
    .fill_addr  ('0),
    .fill_beat  (2'b00),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Patterns
  // ===========================================================================
  // Alternating bits, then a walking one, then a pseudo-random stream, each
  // longer than the longest chain. The chains get different phases and seeds
  // so that two crossed chains cannot pass.
  function automatic logic pattern(int chain, int index);
    logic [15:0] lfsr;
    if (index < SEGMENT) begin
      return logic'((index + chain) % 2);
    end
    if (index < 2 * SEGMENT) begin
      return index - SEGMENT == 3 + chain;
    end
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int step = 2 * SEGMENT; step <= index; step++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    return lfsr[0];
  endfunction

  // Every SDFH inverts, so flop k (0 next to scan_in) holds the bit that
  // entered k edges ago, inverted when k is even.
  function automatic logic [MAX_LENGTH-1:0] even_positions();
    logic [MAX_LENGTH-1:0] mask = '0;
    for (int k = 0; k < MAX_LENGTH; k += 2) begin
      mask[k] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [MAX_LENGTH-1:0] INVERTED = even_positions();

  // ===========================================================================
  // One checker per chain, on the chain's own clock
  // ===========================================================================
  int errors [CHAINS];
  int checks [CHAINS];
  bit done   [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    localparam int L = LENGTH[chain];
    localparam logic [MAX_LENGTH-1:0] IN_CHAIN = (MAX_LENGTH'(1) << L) - 1;

    logic                  chain_clock;
    logic                  bit_in;
    logic [MAX_LENGTH-1:0] history = '0;
    logic [MAX_LENGTH-1:0] known   = '0;
    logic [MAX_LENGTH-1:0] wrong;
    int                    edges   = 0;

    assign chain_clock   = ON_REG_CLK[chain] ? reg_clk : clk;
    assign scan_in[chain] = bit_in;

    initial begin
      bit_in = pattern(chain, 0);
    end

    // The edge has sampled pattern(edges), so compare and then drive the
    // next bit.
    always @(negedge chain_clock) begin
      if (!done[chain]) begin
        history = {history[MAX_LENGTH-2:0], pattern(chain, edges)};
        known   = {known[MAX_LENGTH-2:0], 1'b1} & IN_CHAIN;

        wrong = (state[chain] ^ history ^ INVERTED) & known;
        if (wrong != '0) begin
          if (errors[chain] < 5) begin
            for (int k = 0; k < L; k++) begin
              if (wrong[k]) begin
                $display("scan chain %0d: edge %0d, flop %0d holds the wrong bit", chain, edges, k);
                break;
              end
            end
          end
          errors[chain]++;
        end

        if (known[L-1]) begin
          checks[chain]++;
          if (scan_out[chain] !== (history[L-1] ^ INVERTED[L-1])) begin
            if (errors[chain] < 5) begin
              $display("scan chain %0d: edge %0d, scan_out is %b", chain, edges, scan_out[chain]);
            end
            errors[chain]++;
          end
        end

        edges++;
        bit_in = pattern(chain, edges);
        done[chain] = edges == EDGES;
      end
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================
  initial begin
    int failed = 0;
    wait (done.and());
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string result = errors[chain] == 0 && checks[chain] > 0 ? "PASS" : "FAIL";
      automatic string clock  = ON_REG_CLK[chain] ? "reg_clk" : "clk";
      $display("scan chain %0d: %s, %0d flops on %s, %0d bits checked at scan_out, %0d errors",
        chain, result, LENGTH[chain], clock, checks[chain], errors[chain]);
      failed += int'(result == "FAIL");
    end
    $display("SCAN SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(PERIOD * (EDGES + 10));
    $display("scan_shift: no verdict after %0d periods", EDGES + 10);
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
