module chest_reset_core
  import chest_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic ready
);

  localparam int STRETCH_WIDTH = $clog2(CORE_RESET_STRETCH + 1);

  logic meta_n;
  logic sync_n;
  logic [CORE_RESET_DELAY-1:0] delay;
  logic [STRETCH_WIDTH-1:0] stretch;
  logic rst_next;
  logic ready_next;

  // input synchronizer
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  // the reset starts CORE_RESET_DELAY cycles after the input falls, so the register
  // front end, which sees the input directly, blocks before any core flop is cleared
  always_ff @(posedge clk) begin
    delay <= {delay[CORE_RESET_DELAY-2:0], ~sync_n};
  end

  // the stretch counter is loaded from the delay line, never from its own power-up
  // value, so the reset settles in four-state simulation
  always_ff @(posedge clk) begin
    if (delay[CORE_RESET_DELAY-1]) begin
      stretch <= STRETCH_WIDTH'(CORE_RESET_STRETCH);
    end else if (stretch != '0) begin
      stretch <= stretch - 1'b1;
    end
  end

  assign rst_next = delay[CORE_RESET_DELAY-1] | (stretch != '0);
  assign ready_next = sync_n & ~(|delay) & (stretch == '0);

  // registered outputs
  always_ff @(posedge clk) begin
    rst <= rst_next;
    ready <= ready_next;
  end

endmodule
