`timescale 1ns/1ps

module gate_reset_check (
  input logic clk,
  input logic gclk
);

  int edges = 0;
  int closed = 0;

  // the gated clock must follow its clock while the bench holds both domains in reset
  always @(posedge clk) begin
    if (reset_tb.in_reset) begin
      #0.1;
      edges++;
      if (gclk !== 1'b1) begin
        closed++;
      end
    end
  end

  final begin
    $display("GATE %m %0d %0d", edges, closed);
  end

endmodule
