module chest_reg_if
  import chest_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_core_n,
  input  logic                      core_ready,
  // register port pins
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [REG_ADDR_WIDTH-1:0] reg_addr,
  input  logic [REG_DATA_WIDTH-1:0] reg_wdata,
  output logic                      reg_ack,
  output logic [REG_DATA_WIDTH-1:0] reg_rdata,
  // crossing to the register file
  output logic                      cross_req,
  output logic                      cross_write,
  output logic [REG_ADDR_WIDTH-1:0] cross_addr,
  output logic [REG_DATA_WIDTH-1:0] cross_wdata,
  input  logic                      cross_ack,
  input  logic [REG_DATA_WIDTH-1:0] cross_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE
  } state_t;

  state_t state;
  logic req_pin;
  logic write_pin;
  logic [REG_ADDR_WIDTH-1:0] addr_pin;
  logic [REG_DATA_WIDTH-1:0] wdata_pin;
  logic core_reset_sync;
  logic core_ready_sync;
  logic blocked;
  logic ack_sync;
  logic ack_usable;
  logic start;

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= reg_write;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // core reset notice
  chest_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(clk),
    .rst(rst),
    .d(rst_core_n),
    .q(core_reset_sync)
  );

  chest_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_ready_sync (
    .clk(clk),
    .rst(rst),
    .d(core_ready),
    .q(core_ready_sync)
  );

  // the pin covers the cycles before the core's own reset starts, and core_ready
  // a pulse too short for this clock to sample
  assign blocked = ~core_reset_sync | ~core_ready_sync;

  // the acknowledge is ignored while the core is in reset. a stale one cannot follow a
  // block, since the core clears it at least 32 cycles before core_ready rises and both
  // cross with the same latency
  chest_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(cross_ack),
    .q(ack_sync)
  );

  assign ack_usable = ~blocked;
  assign start = (state == IDLE) & req_pin & ack_usable & ~ack_sync;

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            cross_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_usable && ack_sync) begin
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= cross_rdata;
            state <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (ack_usable && !ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held toward the core from the request until the next one
  always_ff @(posedge clk) begin
    if (start) begin
      cross_write <= write_pin;
      cross_addr <= addr_pin;
      cross_wdata <= wdata_pin;
    end
  end

endmodule
