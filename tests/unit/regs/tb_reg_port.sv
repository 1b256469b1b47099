`timescale 1ps / 1ps

module tb_reg_port;

  import chest_pkg::*;

  localparam int CORE_PERIOD = 833;
  localparam int REG_PERIOD = 4000;
  localparam int LANES = 6;
  // an acknowledge this close after rst_core_n falls may belong to an access done before the reset
  localparam int NOTICE_WINDOW = 4 * REG_PERIOD;
  // a pulse longer than a register clock period is seen directly, two edges after it falls
  localparam int DIRECT_WINDOW = 2 * REG_PERIOD + 20;
  localparam logic [31:0] LOAD_BEFORE = 32'h0000_1234;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  int errors = 0;

  initial begin
    forever begin
      #(CORE_PERIOD - CORE_PERIOD / 2) clk_core = 1'b1;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
    end
  end

  // the register clock drifts against the core clock, so the trials see many phases
  initial begin
    #1777;
    forever begin
      #(REG_PERIOD / 2) clk_reg = 1'b1;
      #(REG_PERIOD / 2 + 3) clk_reg = 1'b0;
    end
  end

  // resets
  logic rst_core;
  logic core_ready;
  logic rst_reg;

  chest_reset_core u_reset_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst(rst_core),
    .ready(core_ready)
  );

  chest_reset_reg u_reset_reg (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .rst(rst_reg)
  );

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic cross_req;
  logic cross_write;
  logic [11:0] cross_addr;
  logic [31:0] cross_wdata;
  logic cross_ack;
  logic [31:0] cross_rdata;

  chest_reg_if u_reg_if (
    .clk(clk_reg),
    .rst(rst_reg),
    .rst_core_n(rst_core_n),
    .core_ready(core_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata)
  );

  logic [3:0][22:0] seeds;
  logic [15:0] diag_load;
  logic [2:0] decision_delay;
  logic [1:0][3:0][22:0] shadow_seeds;
  logic [1:0][15:0] shadow_load;
  logic [1:0][2:0] shadow_delay;
  logic tap_rd_req;
  logic [6:0] tap_rd_addr;
  logic tap_rd_gnt;
  logic [63:0] tap_rd_data;

  chest_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(clk_core),
    .rst(rst_core),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .flag_dropped(1'b0),
    .flag_short(1'b0),
    .flag_long(1'b0),
    .engine_busy(1'b0),
    .set_busy(2'b00),
    .wgt_pending(1'b0),
    .updates(32'd0),
    .scale_exp_a(6'd0),
    .scale_exp_b(5'd0),
    .update_cycles(32'd0),
    .tap_seq_inc(1'b0),
    .tap_delay(3'd0),
    .claim_valid(1'b0),
    .claim_set(1'b0),
    .seeds(seeds),
    .diag_load(diag_load),
    .delay(decision_delay),
    .shadow_seeds(shadow_seeds),
    .shadow_load(shadow_load),
    .shadow_delay(shadow_delay),
    .tap_rd_req(tap_rd_req),
    .tap_rd_addr(tap_rd_addr),
    .tap_rd_gnt(tap_rd_gnt),
    .tap_rd_data(tap_rd_data)
  );

  // taps bank: port 0 is the correlator, port 1 the register read
  logic corr_busy = 1'b0;
  logic corr_we = 1'b0;
  logic [6:0] corr_addr = '0;
  logic [63:0] corr_wdata = '0;
  int granted_reads = 0;

  assign tap_rd_gnt = ~corr_busy;

  chest_sram_cov #(
    .N_REQ(2),
    .NAME("taps")
  ) u_taps (
    .clk(clk_core),
    .rst(rst_core),
    .req({tap_rd_req & tap_rd_gnt, corr_busy}),
    .we({1'b0, corr_we}),
    .addr({tap_rd_addr, corr_addr}),
    .wdata({64'd0, corr_wdata}),
    .rdata(tap_rd_data)
  );

  always @(posedge clk_core) begin
    if (rst_core !== 1'b1 && tap_rd_req && tap_rd_gnt) begin
      granted_reads <= granted_reads + 1;
    end
  end

  task automatic corr_write(input logic [6:0] addr, input logic [63:0] data);
    @(negedge clk_core);
    corr_busy = 1'b1;
    corr_we = 1'b1;
    corr_addr = addr;
    corr_wdata = data;
    @(negedge clk_core);
    corr_we = 1'b0;
    corr_busy = 1'b0;
  endtask

  // port monitor: every acknowledge is one cycle, answers a request, and comes outside the resets
  int acks = 0;
  bit host_waiting = 1'b0;
  logic reg_ack_last = 1'b0;
  realtime core_fall_time = -1.0e12;
  realtime core_rise_time = -1.0e12;
  realtime reg_fall_time = -1.0e12;
  realtime reg_rise_time = -1.0e12;

  always @(negedge rst_core_n) core_fall_time = $realtime;
  always @(posedge rst_core_n) core_rise_time = $realtime;
  always @(negedge rst_reg_n) reg_fall_time = $realtime;
  always @(posedge rst_reg_n) reg_rise_time = $realtime;

  always @(posedge clk_reg) begin
    #1;
    if (reg_ack === 1'b1) begin
      acks++;
      if (reg_ack_last === 1'b1) begin
        $display("ERROR %0t: reg_ack high for two cycles", $time);
        errors++;
      end
      if (!host_waiting) begin
        $display("ERROR %0t: reg_ack without a request", $time);
        errors++;
      end
      if (rst_core_n === 1'b0 && $realtime - core_fall_time > NOTICE_WINDOW) begin
        $display("ERROR %0t: reg_ack while rst_core_n is low", $time);
        errors++;
      end
      if (rst_core_n === 1'b1 && $realtime - core_rise_time < 32 * CORE_PERIOD
          && $realtime - core_fall_time > NOTICE_WINDOW) begin
        $display("ERROR %0t: reg_ack %0t ps after rst_core_n rose", $time, $realtime - core_rise_time);
        errors++;
      end
      if (rst_core === 1'b1) begin
        $display("ERROR %0t: reg_ack during the core reset", $time);
        errors++;
      end
      if (rst_reg_n === 1'b0 && $realtime - reg_fall_time > NOTICE_WINDOW) begin
        $display("ERROR %0t: reg_ack while rst_reg_n is low", $time);
        errors++;
      end
      if (rst_reg_n === 1'b1 && $realtime - reg_rise_time < 4 * REG_PERIOD
          && $realtime - reg_fall_time > NOTICE_WINDOW) begin
        $display("ERROR %0t: reg_ack %0t ps after rst_reg_n rose", $time, $realtime - reg_rise_time);
        errors++;
      end
    end
    reg_ack_last = reg_ack;
  end

  // host: drives just after the rising edge, and keeps the request until the acknowledge
  realtime ack_time;
  realtime request_time;

  task automatic host_start(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    host_waiting = 1'b1;
    request_time = $realtime;
  endtask

  task automatic host_wait_ack(output logic [31:0] rdata);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      #2;
      cycles++;
      if (cycles > 2000) begin
        $display("ERROR %0t: no acknowledge for the request at %0t", $time, request_time);
        errors++;
        $finish;
      end
    end while (reg_ack !== 1'b1);
    ack_time = $realtime;
    rdata = reg_rdata;
    host_waiting = 1'b0;
  endtask

  task automatic host_wait(output logic [31:0] rdata);
    host_wait_ack(rdata);
    // next cycle: the request is dropped
    @(posedge clk_reg);
    #2;
    reg_req = 1'b0;
    reg_write = $urandom_range(1);
    reg_addr = 12'($urandom());
    reg_wdata = $urandom();
  endtask

  task automatic host_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    @(posedge clk_reg);
    #2;
    host_start(write, addr, wdata);
    host_wait(rdata);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    host_access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    host_access(1'b0, addr, 32'h0, value);
    if (value !== expected) begin
      $display("ERROR %0t %s: read %03h gave %08h, expected %08h", $time, what, addr, value, expected);
      errors++;
    end
  endtask

  task automatic wait_core_ready();
    while (rst_core_n !== 1'b1 || core_ready !== 1'b1) begin
      @(posedge clk_core);
    end
    repeat (4) @(posedge clk_reg);
  endtask

  // core reset pulse of the given length, starting at a given core edge plus a fraction
  task automatic core_pulse(input int cycles, input int offset_ps);
    #(offset_ps);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(offset_ps);
    rst_core_n = 1'b1;
  endtask

  // Access across a core reset: the request rises, and the reset falls some core cycles
  // later, before or after the acknowledge edge. The outcome is judged from the times.
  int outcome_before = 0;
  int outcome_window_old = 0;
  int outcome_window_new = 0;
  int outcome_after = 0;
  realtime window_seen = 0;

  task automatic core_reset_trial(input int cycles, input int delay, input bit write);
    logic [31:0] rdata;
    logic [31:0] load_after;
    logic [31:0] written;
    realtime fall;
    bit performed_after;
    realtime acknowledged;
    written = 32'(16'h5000 + 16'($urandom_range(16'h0FFF)));
    write_reg(ADDR_DIAG_LOAD, LOAD_BEFORE);
    repeat ($urandom_range(5)) @(posedge clk_core);
    @(posedge clk_reg);
    #2;
    host_start(write, ADDR_DIAG_LOAD, written);
    fork
      host_wait(rdata);
      begin
        repeat (delay) @(posedge clk_core);
        core_pulse(cycles, $urandom_range(CORE_PERIOD - 2, 1));
      end
    join
    fall = core_fall_time;
    acknowledged = ack_time;
    wait_core_ready();
    host_access(1'b0, ADDR_DIAG_LOAD, 32'h0, load_after);
    if (write) begin
      performed_after = (load_after[15:0] == written[15:0]);
      if (!performed_after && load_after !== 32'(LOAD_RESET)) begin
        $display("ERROR core reset trial %0d/%0d write: DIAG_LOAD %08h", cycles, delay, load_after);
        errors++;
      end
    end else begin
      performed_after = (rdata == 32'(LOAD_RESET));
      if (!performed_after && rdata !== LOAD_BEFORE) begin
        $display("ERROR core reset trial %0d/%0d read: %08h", cycles, delay, rdata);
        errors++;
      end
      if (load_after !== 32'(LOAD_RESET)) begin
        $display("ERROR core reset trial %0d/%0d: DIAG_LOAD not reset", cycles, delay);
        errors++;
      end
    end
    if (acknowledged < fall) begin
      outcome_before++;
      if (performed_after) begin
        $display("ERROR core reset trial %0d/%0d: acknowledged before the reset, performed after it",
                 cycles, delay);
        errors++;
      end
    end else if (acknowledged - fall <= NOTICE_WINDOW) begin
      if (performed_after) begin
        outcome_window_new++;
      end else begin
        outcome_window_old++;
        if (acknowledged - fall > window_seen) begin
          window_seen = acknowledged - fall;
        end
        if (cycles * CORE_PERIOD > REG_PERIOD + 20 && acknowledged - fall > DIRECT_WINDOW) begin
          $display("ERROR core reset trial %0d/%0d: acknowledged %0t ps after a long reset pulse fell",
                   cycles, delay, acknowledged - fall);
          errors++;
        end
      end
    end else begin
      outcome_after++;
      if (!performed_after) begin
        $display("ERROR core reset trial %0d/%0d %s: acknowledged %0t ps after the reset fell, performed before it",
                 cycles, delay, write ? "write" : "read", acknowledged - fall);
        errors++;
      end
    end
  endtask

  // an access raised in the first register cycle after rst_core_n rises
  task automatic core_reset_first_cycle(input int cycles, input bit write);
    logic [31:0] rdata;
    write_reg(ADDR_DIAG_LOAD, LOAD_BEFORE);
    @(posedge clk_core);
    core_pulse(cycles, $urandom_range(CORE_PERIOD - 2, 1));
    @(posedge clk_reg);
    #1;
    if (write) begin
      host_start(1'b1, ADDR_SEED, 32'h0000_0ABC);
      host_wait(rdata);
      expect_reg(ADDR_SEED, 32'h0000_0ABC, "write in the first cycle after a core reset");
      write_reg(ADDR_SEED, 32'h1);
    end else begin
      host_start(1'b0, ADDR_DIAG_LOAD, 32'h0);
      host_wait(rdata);
      if (rdata !== 32'(LOAD_RESET)) begin
        $display("ERROR read in the first cycle after a core reset: %08h", rdata);
        errors++;
      end
    end
  endtask

  // register port reset while a tap read waits for the bank
  task automatic reg_reset_during_tap_read(input int cycles, input bit first_after_input);
    logic [31:0] rdata;
    int reads_before;
    write_reg(ADDR_SEED + 12'd1, 32'h2);
    @(negedge clk_core);
    corr_busy = 1'b1;
    reads_before = granted_reads;
    @(posedge clk_reg);
    #2;
    host_start(1'b0, ADDR_TAP + 12'(2 * 77), 32'h0);
    while (tap_rd_req !== 1'b1) begin
      @(posedge clk_core);
    end
    repeat ($urandom_range(6, 1)) @(posedge clk_reg);
    // the host is reset with the port
    #($urandom_range(REG_PERIOD - 4, 4));
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    host_waiting = 1'b0;
    fork
      begin
        repeat (cycles) @(posedge clk_reg);
        #($urandom_range(REG_PERIOD - 4, 4));
        rst_reg_n = 1'b1;
        if (first_after_input) begin
          @(posedge clk_reg);
        end else begin
          do begin
            @(posedge clk_reg);
          end while (rst_reg !== 1'b0);
        end
        #2;
        host_start(1'b1, ADDR_SEED + 12'd1, 32'h0000_0777);
      end
      begin
        // the bank frees up once the core has seen the request fall
        while (rst_reg !== 1'b1) begin
          @(posedge clk_reg);
        end
        repeat (4) @(posedge clk_core);
        if (tap_rd_req !== 1'b0) begin
          $display("ERROR tap read still waiting during the register port reset");
          errors++;
        end
        @(negedge clk_core);
        corr_busy = 1'b0;
      end
    join
    host_wait(rdata);
    if (granted_reads != reads_before) begin
      $display("ERROR abandoned tap read was performed");
      errors++;
    end
    expect_reg(ADDR_SEED + 12'd1, 32'h0000_0777, "write in the first cycle after a port reset");
  endtask

  // register port reset during a write, before or after the core performs it
  int port_reset_performed = 0;
  int port_reset_abandoned = 0;

  task automatic reg_reset_during_write(input int delay);
    bit performed;
    int acks_before;
    write_reg(ADDR_DIAG_LOAD, LOAD_BEFORE);
    @(posedge clk_reg);
    #2;
    acks_before = acks;
    host_start(1'b1, ADDR_DIAG_LOAD, 32'h0000_0999);
    performed = 1'b0;
    fork
      begin
        repeat (delay) @(posedge clk_core);
        #($urandom_range(CORE_PERIOD - 2, 1));
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
      end
      begin
        repeat (delay + 12) begin
          @(posedge clk_core);
          if (u_regs.write_strobe === 1'b1) begin
            performed = 1'b1;
          end
        end
      end
    join
    while (rst_reg !== 1'b1) begin
      @(posedge clk_reg);
    end
    host_waiting = 1'b0;
    if (acks != acks_before && !performed) begin
      $display("ERROR write acknowledged but not performed");
      errors++;
    end
    repeat (2) @(posedge clk_reg);
    #5;
    rst_reg_n = 1'b1;
    while (rst_reg !== 1'b0) begin
      @(posedge clk_reg);
    end
    expect_reg(ADDR_DIAG_LOAD, performed ? 32'h0000_0999 : LOAD_BEFORE, "write caught by a port reset");
    if (performed) begin
      port_reset_performed++;
    end else begin
      port_reset_abandoned++;
    end
  endtask

  logic [31:0] value;
  logic [31:0] value_q;

  initial begin
    // power-up with both resets low
    repeat (60) @(posedge clk_core);
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;
    wait_core_ready();

    // plain accesses
    expect_reg(ADDR_ID, {16'hC4E5, 8'd1, 4'd0, 4'(LANES)}, "ID");
    expect_reg(ADDR_DIAG_LOAD, 32'h0100, "DIAG_LOAD reset");
    expect_reg(ADDR_DELAY, 32'h0002, "DELAY reset");
    for (int t = 0; t < 4; t++) begin
      expect_reg(ADDR_SEED + 12'(t), 32'(t + 1), "SEED reset");
    end
    write_reg(ADDR_SEED + 12'd2, 32'h007F_FFFF);
    expect_reg(ADDR_SEED + 12'd2, 32'h007F_FFFF, "SEED");
    expect_reg(12'h3FF, 32'h0, "unmapped");

    // back-to-back accesses, the next request in the cycle after the acknowledge
    @(posedge clk_reg);
    #2;
    host_start(1'b1, ADDR_SEED + 12'd3, 32'h0000_1111);
    for (int i = 0; i < 8; i++) begin
      host_wait_ack(value);
      if (i % 2 == 1 && value !== 32'h0000_1111 + 32'(i / 2)) begin
        $display("ERROR back-to-back read %0d gave %08h", i, value);
        errors++;
      end
      @(posedge clk_reg);
      #2;
      if (i % 2 == 0) begin
        host_start(1'b0, ADDR_SEED + 12'd3, 32'h0);
      end else begin
        host_start(1'b1, ADDR_SEED + 12'd3, 32'h0000_1111 + 32'(i / 2 + 1));
      end
    end
    host_wait(value);

    // taps and the Q latch through the port
    corr_write(7'd33, {32'hFFFF_FFF0, 32'h0001_0000});
    expect_reg(ADDR_TAP + 12'(2 * 33), 32'h0001_0000, "TAP_I");
    corr_write(7'd33, {32'h0000_0005, 32'h0000_0006});
    expect_reg(ADDR_TAP + 12'(2 * 33 + 1), 32'hFFFF_FFF0, "TAP_Q from the latch");
    expect_reg(ADDR_TAP + 12'(2 * 33 + 1), 32'h0000_0005, "TAP_Q from the bank");

    // core reset pulses of 1 to 16 cycles, falling before, at and after the acknowledge edge
    for (int cycles = 1; cycles <= 16; cycles++) begin
      for (int delay = 0; delay <= 40; delay += 2) begin
        core_reset_trial(cycles, delay + (cycles % 2), (delay / 2 + cycles) % 2 == 0);
      end
    end
    $display("core reset trials: acknowledged before the reset %0d, in the notice window %0d (done before) and %0d (done after), after the window %0d",
             outcome_before, outcome_window_old, outcome_window_new, outcome_after);
    $display("latest acknowledge of an access done before the reset: %0t ps after rst_core_n fell", window_seen);
    if (outcome_before == 0 || outcome_after == 0 || outcome_window_old + outcome_window_new == 0) begin
      $display("ERROR core reset trials did not cover the acknowledge edge");
      errors++;
    end

    // an access in the first register cycle after a core reset, and one raised during it
    for (int cycles = 1; cycles <= 16; cycles += 5) begin
      core_reset_first_cycle(cycles, 1'b0);
      core_reset_first_cycle(cycles, 1'b1);
    end
    write_reg(ADDR_DIAG_LOAD, LOAD_BEFORE);
    @(posedge clk_core);
    fork
      core_pulse(40, 100);
      begin
        repeat (10) @(posedge clk_core);
        expect_reg(ADDR_DIAG_LOAD, 32'(LOAD_RESET), "read raised during a core reset");
      end
    join

    // register port resets
    for (int cycles = 1; cycles <= 4; cycles++) begin
      reg_reset_during_tap_read(cycles, 1'b1);
      reg_reset_during_tap_read(cycles, 1'b0);
    end
    for (int delay = 0; delay <= 30; delay++) begin
      reg_reset_during_write(delay);
    end
    $display("port reset during a write: performed %0d, abandoned %0d", port_reset_performed,
             port_reset_abandoned);
    if (port_reset_performed == 0 || port_reset_abandoned == 0) begin
      $display("ERROR port reset trials did not cover both outcomes");
      errors++;
    end

    repeat (20) @(posedge clk_reg);
    if (errors == 0) begin
      $display("PASS tb_reg_port (%0d acknowledges)", acks);
    end else begin
      $display("FAIL tb_reg_port (%0d errors)", errors);
    end
    $finish;
  end

endmodule
