module chest_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // open while the domain is in reset, so gated flops see the reset
  logic enable;

  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_en),
    .GCLK(gclk)
  );

endmodule
