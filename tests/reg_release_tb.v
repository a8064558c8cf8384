// =============================================================================
// reg_release_tb.v: register acknowledge near a reset release, on the netlist
// =============================================================================
// One trial a run, chosen by plusargs:
//   +scenario=together    both resets low from 0 to 40.3 ns
//   +scenario=reg_last    rst_n released at 40.3 ns, reg_rst_n +gap edges later
//   +scenario=core_last   reg_rst_n released at 40.3 ns, rst_n +gap edges later
//   +scenario=core_alone  both resets low from 0 to 40.3 ns, then a write W1
//                         caught by a core reset alone that falls +fall ns
//                         after W1 is raised and lasts 40 ns
//   +gap=G  +fall=F  +k=K
// Edge 1 is the first reg_clk edge that samples both reset inputs high (after
// the core reset alone, in core_alone). The host raises W2 so that it is first
// sampled at edge K, or as soon as the handshake allows if that is later; in
// core_last a K of 0 or less raises W2 while the core is still in reset. The
// host holds reg_req until reg_ack and raises it again only after reg_ack is
// low. Each access acknowledged prints its first sampled edge and the edge at
// which reg_ack rose, both counted from edge 1.

`timescale 1ns/1ps

module reg_release_tb;

  reg          clk       = 1'b0;
  reg          reg_clk   = 1'b0;
  reg          rst_n     = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg          reg_req   = 1'b0;
  reg          reg_we    = 1'b0;
  reg  [7:0]   reg_addr  = 8'h00;
  reg  [31:0]  reg_wdata = 32'h0;
  wire         cin_ready;
  wire [1:0]   vout_valid;
  wire [35:0]  vout_data;
  wire         fill_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [7:0]   scan_out;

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
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  // reg_clk edges at 5, 15, 25 ns and so on
  always #5.0 reg_clk = ~reg_clk;

  reg [8*16-1:0] scenario;
  integer gap;
  integer fall;
  integer k;
  integer edge_count = 0;
  integer first_edge = 0;
  integer counting = 0;

  // Edge 1 is found as each edge samples the reset inputs
  always @(posedge reg_clk) begin
    edge_count = edge_count + 1;
    if (counting && first_edge == 0 && rst_n && reg_rst_n) begin
      first_edge = edge_count;
    end
  end

  function integer relative(input integer count);
    relative = first_edge == 0 ? -1000 : count - first_edge + 1;
  endfunction

  // One access: raised 1 ns after an edge, so that the next edge samples it
  task access(input [7:0] address, input [31:0] data, input integer ack_limit);
    integer sampled;
    integer waited;
    begin
      #1.0;
      reg_req   = 1'b1;
      reg_we    = 1'b1;
      reg_addr  = address;
      reg_wdata = data;
      sampled   = edge_count + 1;
      waited    = 0;
      @(posedge reg_clk);
      #0.1;
      while (reg_ack !== 1'b1 && waited < ack_limit) begin
        @(posedge reg_clk);
        #0.1;
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("reg_release: FAIL no reg_ack for the write to %h", address);
        $finish;
      end
      $display("reg_release: access %h sampled %0d ack %0d", address, relative(sampled), relative(edge_count));
      #0.9;
      reg_req = 1'b0;
      @(posedge reg_clk);
      #0.1;
      while (reg_ack !== 1'b0) begin
        @(posedge reg_clk);
        #0.1;
      end
    end
  endtask

  // Raise W2 so that edge K samples it first, or at once if that is past
  task second_access;
    begin
      while (first_edge == 0 || edge_count < first_edge + k - 1) begin
        @(posedge reg_clk);
      end
      access(8'h08, 32'h5, 60);
    end
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "together";
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (!$value$plusargs("fall=%d", fall)) fall = 0;
    if (!$value$plusargs("k=%d", k)) k = 1;
    $display("reg_release: scenario %0s gap %0d fall %0d k %0d", scenario, gap, fall, k);
    if (scenario == "together") begin
      counting = 1;
      #40.3;
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      second_access;
    end else if (scenario == "reg_last") begin
      counting = 1;
      #40.3;
      rst_n = 1'b1;
      #(10.0 * gap);
      reg_rst_n = 1'b1;
      second_access;
    end else if (scenario == "core_last") begin
      counting = 1;
      #40.3;
      reg_rst_n = 1'b1;
      fork
        begin
          #(10.0 * gap);
          rst_n = 1'b1;
        end
        begin
          // The register side is out of reset three edges after its release
          repeat (4) @(posedge reg_clk);
          if (k <= 0) begin
            while (edge_count < 5 + gap + k - 1) @(posedge reg_clk);
            access(8'h08, 32'h5, 60);
          end else begin
            second_access;
          end
        end
      join
    end else if (scenario == "core_alone") begin
      #40.3;
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      repeat (8) @(posedge reg_clk);
      fork
        begin
          #(1.0 + fall);
          rst_n = 1'b0;
          #40.0;
          counting = 1;
          rst_n = 1'b1;
        end
        begin
          access(8'h0C, 32'h3, 60);
          second_access;
        end
      join
    end else begin
      $display("reg_release: FAIL unknown scenario %0s", scenario);
      $finish;
    end
    repeat (4) @(posedge reg_clk);
    $display("reg_release: end");
    $finish;
  end

endmodule
