`timescale 1ns/1ps

module scan_tb;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         wgt_valid;
  wire         wgt_last;
  wire [143:0] wgt_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  int          span;
  int          cycles;

  // shift mode: both clocks at 10 ns, every other input unknown
  always #5 clk = ~clk;

  anglesite_chest dut (
    .clk_core(clk),
    .rst_core_n(1'bx),
    .smp_valid(1'bx),
    .smp_preamble(1'bx),
    .smp_data({96{1'bx}}),
    .wgt_valid(wgt_valid),
    .wgt_ready(1'bx),
    .wgt_data(wgt_data),
    .wgt_last(wgt_last),
    .clk_reg(clk),
    .rst_reg_n(1'bx),
    .reg_req(1'bx),
    .reg_write(1'bx),
    .reg_addr({12{1'bx}}),
    .reg_wdata({32{1'bx}}),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain i: a one in cycle i, then a pattern alternating from cycle span, then zeros from 2 * span
  function automatic logic [15:0] pattern(int cycle);
    for (int chain = 0; chain < 16; chain++) begin
      if (cycle < span) begin
        pattern[chain] = cycle == chain;
      end else if (cycle < 2 * span) begin
        pattern[chain] = (cycle + chain) % 2 == 1;
      end else begin
        pattern[chain] = 1'b0;
      end
    end
  endfunction

  // scan_out is sampled before the edge that takes scan_in
  initial begin
    if (!$value$plusargs("span=%d", span) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "span and cycles are needed");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern(cycle);
      #1;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      @(posedge clk);
      @(negedge clk);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
