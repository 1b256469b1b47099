`timescale 1ns/1ps

module reset_tb;

  localparam realtime CORE_PERIOD = 0.833;
  localparam realtime REG_PERIOD = 4.0;
  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 64;
  localparam int WATCH_CYCLES = 3000;
  localparam int ACK_TIMEOUT = 64;
  localparam int REGISTERS = 24;

  // every register but the taps, whose bank the reset does not clear
  localparam logic [11:0] ADDRESSES [REGISTERS] = '{
    12'h000, 12'h001, 12'h004, 12'h005, 12'h006, 12'h007, 12'h008, 12'h009,
    12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015,
    12'h018, 12'h019, 12'h01a, 12'h01b, 12'h01c, 12'h01d,
    12'h020, 12'h021, 12'h022, 12'h023
  };

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          wgt_valid;
  wire          wgt_last;
  wire  [143:0] wgt_data;
  wire  [15:0]  scan_out;
  logic         in_reset = 1'b0;
  logic         watching = 1'b0;
  int           watched = 0;
  int           unknown = 0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // every unit idle from power-up
  anglesite_chest dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_valid(1'b0),
    .smp_preamble(1'b0),
    .smp_data(96'd0),
    .wgt_valid(wgt_valid),
    .wgt_ready(1'b0),
    .wgt_data(wgt_data),
    .wgt_last(wgt_last),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  bind chest_clock_gate gate_reset_check u_reset_check (
    .clk(clk),
    .gclk(gclk)
  );

  // control outputs in every core cycle after the reset sequence
  always @(negedge clk_core) begin
    if (watching) begin
      watched++;
      if ($isunknown({wgt_valid, wgt_last, reg_ack, scan_out})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("UNKNOWN %0.3f ns wgt_valid=%b wgt_last=%b reg_ack=%b scan_out=%b",
                   $realtime, wgt_valid, wgt_last, reg_ack, scan_out);
        end
      end
    end
  end

  task automatic read(input logic [11:0] address);
    int waited;
    waited = 0;
    @(negedge clk_reg);
    reg_addr = address;
    reg_req = 1'b1;
    forever begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        $display("REGISTER %03h %b", address, reg_rdata);
        break;
      end
      waited++;
      if (waited == ACK_TIMEOUT) begin
        $display("REGISTER %03h none", address);
        break;
      end
    end
    reg_req = 1'b0;
  endtask

  initial begin
    // both domains count as in reset once the internal resets have had time to assert
    repeat (RESET_CYCLES / 2) @(posedge clk_reg);
    in_reset = 1'b1;
    repeat (RESET_CYCLES / 2) @(posedge clk_reg);
    in_reset = 1'b0;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_reg);

    watching = 1'b1;
    $display("REGISTERS %0d", REGISTERS);
    foreach (ADDRESSES[index]) begin
      read(ADDRESSES[index]);
    end
    repeat (WATCH_CYCLES) @(posedge clk_core);
    $display("WATCH %0d %0d", watched, unknown);
    $finish;
  end

endmodule
