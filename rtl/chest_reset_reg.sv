module chest_reset_reg
  import chest_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  localparam int STRETCH_WIDTH = $clog2(REG_RESET_STRETCH + 1);

  logic meta_n;
  logic sync_n;
  logic [STRETCH_WIDTH-1:0] stretch;

  // input synchronizer
  always_ff @(posedge clk) begin
    meta_n <= rst_n;
    sync_n <= meta_n;
  end

  // stretch after the input rises
  always_ff @(posedge clk) begin
    if (!sync_n) begin
      stretch <= STRETCH_WIDTH'(REG_RESET_STRETCH);
    end else if (stretch != '0) begin
      stretch <= stretch - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rst <= ~sync_n | (stretch != '0);
  end

endmodule
