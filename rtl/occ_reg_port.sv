// =============================================================================
// occ_reg_port.sv: register port on reg_clk with the reset interlock
// =============================================================================

module occ_reg_port (
  input  logic        reg_clk,
  input  logic        reset_request,
  input  logic        core_in_reset,

  // Host side
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   reset;
  logic   acknowledge_sync;
  logic   released;
  logic   core_released;
  logic   issue;
  logic   completing;
  logic   holding;

  always_ff @(posedge reg_clk) begin
    reset <= reset_request;
  end

  occ_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // An access is kept until the host has seen its acknowledge and dropped
  // reg_req. A core reset seen before then sends it back to ISSUE, so it is
  // carried out again once the core is out of reset.
  //
  // An access issues only after the core reset has been seen released at two
  // edges in a row, and only while the synchronized register-port reset is
  // low. A register-port reset that falls before the core reset rises is
  // therefore seen before the access could issue, even when its synchronizer
  // resolves one edge later than that of the core reset, and the access is
  // dropped with the register side.
  always_ff @(posedge reg_clk) begin
    core_released <= ~core_in_reset;
  end

  assign issue = ~reset_request & ~core_in_reset & core_released & ~acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      state <= IDLE;
      released <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= ISSUE;
            write <= reg_we;
            address <= reg_addr;
            write_data <= reg_wdata;
            released <= 1'b0;
          end
        end
        ISSUE: begin
          if (issue) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= ISSUE;
          end else if (acknowledge_sync) begin
            state <= DONE;
            reg_rdata <= read_data;
          end
        end
        DONE: begin
          if (core_in_reset) begin
            state <= ISSUE;
          end else if (released | ~reg_req) begin
            state <= IDLE;
          end
        end
      endcase
      if ((state != IDLE) & ~reg_req) begin
        released <= 1'b1;
      end
    end
  end

  // The request to the core is high only in WAIT, from the issue of an access
  // until its acknowledge or a reset of either side. It is low in every other
  // state, so no start state of the register side leaves one behind.
  always_ff @(posedge reg_clk) begin
    request <= ~reset & ~reset_request & ~core_in_reset & ~acknowledge_sync &
               (((state == ISSUE) & issue) | ((state == WAIT) & request));
  end

  // ---------------------------------------------------------------------------
  // Acknowledge, low while either side is in reset
  // ---------------------------------------------------------------------------
  assign completing = (state == WAIT) & acknowledge_sync;
  assign holding    = (state == DONE);

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ~reset_request & ~core_in_reset & reg_req & ~released & (completing | holding);
    end
  end

endmodule
