`timescale 1ps / 1ps

module tb_sram;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int errors = 0;
  bit collide;

  always #500 clk = ~clk;

  // pilot buffer with two requesters
  logic [1:0] pilot_req;
  logic [1:0] pilot_we;
  logic [1:0][7:0] pilot_addr;
  logic [1:0][31:0] pilot_wdata;
  logic [31:0] pilot_rdata;

  chest_sram_pilot #(
    .N_REQ(2),
    .NAME("pilot")
  ) u_pilot (
    .clk(clk),
    .rst(rst),
    .req(pilot_req),
    .we(pilot_we),
    .addr(pilot_addr),
    .wdata(pilot_wdata),
    .rdata(pilot_rdata)
  );

  // covariance bank with three requesters
  logic [2:0] cov_req;
  logic [2:0] cov_we;
  logic [2:0][6:0] cov_addr;
  logic [2:0][63:0] cov_wdata;
  logic [63:0] cov_rdata;

  chest_sram_cov #(
    .N_REQ(3),
    .NAME("cov")
  ) u_cov (
    .clk(clk),
    .rst(rst),
    .req(cov_req),
    .we(cov_we),
    .addr(cov_addr),
    .wdata(cov_wdata),
    .rdata(cov_rdata)
  );

  // substitution bank with two requesters
  logic [1:0] sub_req;
  logic [1:0] sub_we;
  logic [1:0][7:0] sub_addr;
  logic [1:0][63:0] sub_wdata;
  logic [63:0] sub_rdata;

  chest_sram_sub #(
    .N_REQ(2),
    .NAME("sub")
  ) u_sub (
    .clk(clk),
    .rst(rst),
    .req(sub_req),
    .we(sub_we),
    .addr(sub_addr),
    .wdata(sub_wdata),
    .rdata(sub_rdata)
  );

  // reference contents
  logic [31:0] pilot_ref [256];
  logic [63:0] cov_ref [128];
  logic [63:0] sub_ref [256];
  bit pilot_known [256];
  bit cov_known [128];
  bit sub_known [256];

  // expected read data, one cycle after the read
  bit pilot_check;
  bit cov_check;
  bit sub_check;
  logic [31:0] pilot_expect;
  logic [63:0] cov_expect;
  logic [63:0] sub_expect;
  int reads_checked = 0;

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  task automatic drive_idle();
    pilot_req = '0;
    cov_req = '0;
    sub_req = '0;
  endtask

  initial begin
    collide = $test$plusargs("collide");
    drive_idle();
    pilot_we = '0;
    cov_we = '0;
    sub_we = '0;
    pilot_addr = '0;
    cov_addr = '0;
    sub_addr = '0;
    pilot_wdata = '0;
    cov_wdata = '0;
    sub_wdata = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // check the read issued in the previous cycle
      if (pilot_check && pilot_rdata !== pilot_expect) begin
        $display("ERROR pilot read %h, expected %h", pilot_rdata, pilot_expect);
        errors++;
      end
      if (cov_check && cov_rdata !== cov_expect) begin
        $display("ERROR cov read %h, expected %h", cov_rdata, cov_expect);
        errors++;
      end
      if (sub_check && sub_rdata !== sub_expect) begin
        $display("ERROR sub read %h, expected %h", sub_rdata, sub_expect);
        errors++;
      end
      reads_checked += int'(pilot_check) + int'(cov_check) + int'(sub_check);
      pilot_check = 1'b0;
      cov_check = 1'b0;
      sub_check = 1'b0;
      drive_idle();

      // at most one requester per bank, picked at random
      if ($urandom_range(3) != 0) begin
        automatic int unsigned who = $urandom_range(1);
        automatic logic [7:0] a = 8'($urandom());
        automatic logic w = ($urandom_range(1) == 0) || !pilot_known[a];
        pilot_req[who] = 1'b1;
        pilot_we[who] = w;
        pilot_addr[who] = a;
        pilot_wdata[who] = $urandom();
        pilot_we[1 - who] = $urandom_range(1);
        pilot_addr[1 - who] = 8'($urandom());
        pilot_wdata[1 - who] = $urandom();
        if (w) begin
          pilot_ref[a] = pilot_wdata[who];
          pilot_known[a] = 1'b1;
        end else begin
          pilot_check = 1'b1;
          pilot_expect = pilot_ref[a];
        end
      end

      if ($urandom_range(3) != 0) begin
        automatic int unsigned who = $urandom_range(2);
        automatic logic [6:0] a = 7'($urandom());
        automatic logic w = ($urandom_range(1) == 0) || !cov_known[a];
        cov_req[who] = 1'b1;
        cov_we[who] = w;
        cov_addr[who] = a;
        cov_wdata[who] = random64();
        if (w) begin
          cov_ref[a] = cov_wdata[who];
          cov_known[a] = 1'b1;
        end else begin
          cov_check = 1'b1;
          cov_expect = cov_ref[a];
        end
      end

      if ($urandom_range(3) != 0) begin
        automatic int unsigned who = $urandom_range(1);
        automatic logic [7:0] a = 8'($urandom());
        automatic logic w = ($urandom_range(1) == 0) || !sub_known[a];
        sub_req[who] = 1'b1;
        sub_we[who] = w;
        sub_addr[who] = a;
        sub_wdata[who] = random64();
        if (w) begin
          sub_ref[a] = sub_wdata[who];
          sub_known[a] = 1'b1;
        end else begin
          sub_check = 1'b1;
          sub_expect = sub_ref[a];
        end
      end

      // a schedule fault on the substitution bank
      if (collide && cycle == CYCLES / 2) begin
        sub_req = 2'b11;
        sub_we = 2'b00;
        sub_check = 1'b0;
      end
    end

    @(negedge clk);
    if (reads_checked < CYCLES) begin
      $display("ERROR only %0d reads checked", reads_checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_sram (%0d reads checked)", reads_checked);
    end else begin
      $display("FAIL tb_sram (%0d errors)", errors);
    end
    $finish;
  end

endmodule
