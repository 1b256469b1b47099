`timescale 1ps / 1ps

module tb_regs;

  import chest_pkg::*;

  localparam int CORE_PERIOD = 833;
  localparam int LANES = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int errors = 0;
  longint edges = 0;

  initial begin
    forever begin
      #(CORE_PERIOD - CORE_PERIOD / 2) clk = 1'b1;
      #(CORE_PERIOD / 2) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // register file
  logic cross_req = 1'b0;
  logic cross_write = 1'b0;
  logic [11:0] cross_addr = '0;
  logic [31:0] cross_wdata = '0;
  logic cross_ack;
  logic [31:0] cross_rdata;
  logic flag_dropped = 1'b0;
  logic flag_short = 1'b0;
  logic flag_long = 1'b0;
  logic engine_busy = 1'b0;
  logic [1:0] set_busy = 2'b00;
  logic wgt_pending = 1'b0;
  logic [31:0] updates = '0;
  logic [5:0] scale_exp_a = '0;
  logic [4:0] scale_exp_b = '0;
  logic [31:0] update_cycles = '0;
  logic tap_seq_inc = 1'b0;
  logic [2:0] tap_delay = '0;
  logic claim_valid = 1'b0;
  logic claim_set = 1'b0;
  logic [3:0][22:0] seeds;
  logic [15:0] diag_load;
  logic [2:0] delay;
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
    .clk(clk),
    .rst(rst),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .flag_dropped(flag_dropped),
    .flag_short(flag_short),
    .flag_long(flag_long),
    .engine_busy(engine_busy),
    .set_busy(set_busy),
    .wgt_pending(wgt_pending),
    .updates(updates),
    .scale_exp_a(scale_exp_a),
    .scale_exp_b(scale_exp_b),
    .update_cycles(update_cycles),
    .tap_seq_inc(tap_seq_inc),
    .tap_delay(tap_delay),
    .claim_valid(claim_valid),
    .claim_set(claim_set),
    .seeds(seeds),
    .diag_load(diag_load),
    .delay(delay),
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
    .clk(clk),
    .rst(rst),
    .req({tap_rd_req & tap_rd_gnt, corr_busy}),
    .we({1'b0, corr_we}),
    .addr({tap_rd_addr, corr_addr}),
    .wdata({64'd0, corr_wdata}),
    .rdata(tap_rd_data)
  );

  always @(posedge clk) begin
    if (tap_rd_req && tap_rd_gnt) begin
      granted_reads <= granted_reads + 1;
    end
  end

  // the correlator writes one word and then holds the bank with reads
  task automatic corr_write(input logic [6:0] addr, input logic [63:0] data);
    @(negedge clk);
    corr_busy = 1'b1;
    corr_we = 1'b1;
    corr_addr = addr;
    corr_wdata = data;
    @(negedge clk);
    corr_we = 1'b0;
    corr_busy = 1'b0;
  endtask

  function automatic logic [63:0] tap_word(input logic signed [23:0] i, input logic signed [23:0] q);
    return {32'(q), 32'(i)};
  endfunction

  // one increment of the tap write sequence, with the correlator's delay beside it
  task automatic tap_seq_pulse(input logic [2:0] value);
    @(negedge clk);
    tap_delay = value;
    tap_seq_inc = 1'b1;
    @(negedge clk);
    tap_seq_inc = 1'b0;
  endtask

  // one access through the crossing signals, driven in the core clock
  longint ack_edge;

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge clk);
    cross_write = write;
    cross_addr = addr;
    cross_wdata = wdata;
    cross_req = 1'b1;
    while (cross_ack !== 1'b1) begin
      @(negedge clk);
    end
    ack_edge = edges;
    rdata = cross_rdata;
    cross_req = 1'b0;
    while (cross_ack !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'hDEAD_BEEF, value);
    if (value !== expected) begin
      $display("ERROR %s: read %03h gave %08h, expected %08h", what, addr, value, expected);
      errors++;
    end
  endtask

  // STATUS write of 1 to flag b, with the flag pulse sampled at a chosen edge
  int race_hits[3];

  task automatic status_race(input int b, input int offset);
    logic [31:0] status;
    longint pulse_edge;
    logic expected;
    int lead;
    // set the flag first, so the write has something to clear
    @(negedge clk);
    {flag_long, flag_short, flag_dropped} = 3'b001 << b;
    @(negedge clk);
    {flag_long, flag_short, flag_dropped} = 3'b000;
    pulse_edge = -1;
    // the write is performed about 6 edges after the request rises
    lead = 6 + offset;
    fork
      write_reg(ADDR_STATUS, 32'(1) << b);
      begin
        if (lead > 0) begin
          repeat (lead) @(negedge clk);
        end
        {flag_long, flag_short, flag_dropped} = 3'b001 << b;
        pulse_edge = edges + 1;
        @(negedge clk);
        {flag_long, flag_short, flag_dropped} = 3'b000;
      end
    join
    expected = (pulse_edge >= ack_edge);
    if (pulse_edge == ack_edge) begin
      race_hits[b]++;
    end
    access(1'b0, ADDR_STATUS, 32'd0, status);
    if (status[b] !== expected || (status[2:0] & ~(3'b001 << b)) != 3'b000) begin
      $display("ERROR STATUS race flag %0d: pulse at edge %0d, write at edge %0d, STATUS %03b",
               b, pulse_edge, ack_edge, status[2:0]);
      errors++;
    end
    // leave the flag clear
    write_reg(ADDR_STATUS, 32'h7);
  endtask

  logic [31:0] value;
  logic [31:0] value_q;
  logic [11:0] unmapped [15] = '{12'h002, 12'h003, 12'h00A, 12'h00B, 12'h00D, 12'h00F, 12'h016,
                                 12'h017, 12'h01E, 12'h01F, 12'h024, 12'h0FF, 12'h200, 12'h7FF, 12'hFFF};

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // reset values
    expect_reg(ADDR_ID, {16'hC4E5, 8'd1, 4'd0, 4'(LANES)}, "ID");
    expect_reg(ADDR_STATUS, 32'd0, "STATUS reset");
    for (int t = 0; t < 4; t++) begin
      expect_reg(ADDR_SEED + 12'(t), 32'(t + 1), "SEED reset");
    end
    expect_reg(ADDR_DIAG_LOAD, 32'h0100, "DIAG_LOAD reset");
    expect_reg(ADDR_DELAY, 32'd2, "DELAY reset");
    for (int p = 0; p < 2; p++) begin
      for (int t = 0; t < 4; t++) begin
        expect_reg(ADDR_SHADOW + 12'(8 * p + t), 32'd0, "SHADOW_SEED reset");
      end
      expect_reg(ADDR_SHADOW + 12'(8 * p + 4), 32'd0, "SHADOW_LOAD reset");
      expect_reg(ADDR_SHADOW + 12'(8 * p + 5), 32'd0, "SHADOW_DELAY reset");
    end
    expect_reg(ADDR_UPDATES, 32'd0, "UPDATES reset");
    expect_reg(ADDR_SCALE, 32'd0, "SCALE reset");
    expect_reg(ADDR_TAP_SEQ, 32'd0, "TAP_SEQ reset");
    expect_reg(ADDR_UPDATE_CYCLES, 32'd0, "UPDATE_CYCLES reset");
    if (seeds !== {23'd4, 23'd3, 23'd2, 23'd1} || diag_load !== 16'h0100 || delay !== 3'd2) begin
      $display("ERROR live seed, load or delay outputs after reset");
      errors++;
    end
    if (shadow_delay !== '0) begin
      $display("ERROR shadow delay outputs after reset");
      errors++;
    end

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'd0, "unmapped");
    end
    expect_reg(ADDR_DIAG_LOAD, 32'h0100, "DIAG_LOAD after unmapped writes");
    expect_reg(ADDR_DELAY, 32'd2, "DELAY after unmapped writes");

    // read-write registers keep their own bits
    for (int t = 0; t < 4; t++) begin
      write_reg(ADDR_SEED + 12'(t), 32'hFF80_0000 | 32'(23'h12345 * (t + 3)));
    end
    write_reg(ADDR_DIAG_LOAD, 32'hABCD_8765);
    for (int t = 0; t < 4; t++) begin
      expect_reg(ADDR_SEED + 12'(t), 32'(23'h12345 * (t + 3)), "SEED");
      if (seeds[t] !== 23'h12345 * (t + 3)) begin
        $display("ERROR seed output %0d", t);
        errors++;
      end
    end
    expect_reg(ADDR_DIAG_LOAD, 32'h8765, "DIAG_LOAD");
    for (int d = 0; d < 8; d++) begin
      write_reg(ADDR_DELAY, 32'hFFFF_FFF8 | 32'(d ^ 3));
      expect_reg(ADDR_DELAY, 32'(d ^ 3), "DELAY");
      if (delay !== 3'(d ^ 3)) begin
        $display("ERROR delay output %0d", d ^ 3);
        errors++;
      end
    end
    write_reg(ADDR_DELAY, 32'h0000_0005);

    // read-only registers ignore writes
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_UPDATES, 32'h55);
    write_reg(ADDR_SCALE, 32'h55);
    write_reg(ADDR_TAP_SEQ, 32'h55);
    write_reg(ADDR_UPDATE_CYCLES, 32'h55);
    write_reg(ADDR_SHADOW, 32'h55);
    write_reg(ADDR_SHADOW + 12'h4, 32'h55);
    write_reg(ADDR_SHADOW + 12'h5, 32'h55);
    write_reg(ADDR_SHADOW + 12'hD, 32'h55);
    expect_reg(ADDR_ID, {16'hC4E5, 8'd1, 4'd0, 4'(LANES)}, "ID after write");
    expect_reg(ADDR_UPDATES, 32'd0, "UPDATES after write");
    expect_reg(ADDR_TAP_SEQ, 32'd0, "TAP_SEQ after write");
    expect_reg(ADDR_SHADOW, 32'd0, "SHADOW after write");
    expect_reg(ADDR_SHADOW + 12'h5, 32'd0, "SHADOW_DELAY set 0 after write");
    expect_reg(ADDR_SHADOW + 12'hD, 32'd0, "SHADOW_DELAY set 1 after write");

    // shadows are copied when a set is claimed
    @(negedge clk);
    claim_valid = 1'b1;
    claim_set = 1'b1;
    @(negedge clk);
    claim_valid = 1'b0;
    for (int t = 0; t < 4; t++) begin
      write_reg(ADDR_SEED + 12'(t), 32'(100 + t));
    end
    write_reg(ADDR_DIAG_LOAD, 32'h0042);
    write_reg(ADDR_DELAY, 32'h0000_0006);
    expect_reg(ADDR_SHADOW + 12'hD, 32'd5, "SHADOW_DELAY set 1 after a DELAY write");
    @(negedge clk);
    claim_valid = 1'b1;
    claim_set = 1'b0;
    @(negedge clk);
    claim_valid = 1'b0;
    for (int t = 0; t < 4; t++) begin
      expect_reg(ADDR_SHADOW + 12'(t), 32'(100 + t), "SHADOW_SEED set 0");
      expect_reg(ADDR_SHADOW + 12'(8 + t), 32'(23'h12345 * (t + 3)), "SHADOW_SEED set 1");
      if (shadow_seeds[0][t] !== 23'(100 + t) || shadow_seeds[1][t] !== 23'h12345 * (t + 3)) begin
        $display("ERROR shadow seed outputs %0d", t);
        errors++;
      end
    end
    expect_reg(ADDR_SHADOW + 12'h4, 32'h0042, "SHADOW_LOAD set 0");
    expect_reg(ADDR_SHADOW + 12'hC, 32'h8765, "SHADOW_LOAD set 1");
    if (shadow_load[0] !== 16'h0042 || shadow_load[1] !== 16'h8765) begin
      $display("ERROR shadow load outputs");
      errors++;
    end
    expect_reg(ADDR_SHADOW + 12'h5, 32'd6, "SHADOW_DELAY set 0");
    expect_reg(ADDR_SHADOW + 12'hD, 32'd5, "SHADOW_DELAY set 1");
    if (shadow_delay[0] !== 3'd6 || shadow_delay[1] !== 3'd5) begin
      $display("ERROR shadow delay outputs");
      errors++;
    end
    write_reg(ADDR_DELAY, 32'h0000_0001);
    @(negedge clk);
    claim_valid = 1'b1;
    claim_set = 1'b1;
    @(negedge clk);
    claim_valid = 1'b0;
    expect_reg(ADDR_SHADOW + 12'h5, 32'd6, "SHADOW_DELAY set 0 after a claim of set 1");
    expect_reg(ADDR_SHADOW + 12'hD, 32'd1, "SHADOW_DELAY set 1 claimed again");
    expect_reg(ADDR_DELAY, 32'd1, "DELAY after the claims");

    // read-only sources
    @(negedge clk);
    engine_busy = 1'b1;
    set_busy = 2'b10;
    wgt_pending = 1'b1;
    updates = 32'd77;
    scale_exp_a = 6'd31;
    scale_exp_b = 5'd24;
    update_cycles = 32'd16543;
    expect_reg(ADDR_STATUS, 32'h0000_0D00, "STATUS read-only bits");
    set_busy = 2'b01;
    expect_reg(ADDR_STATUS, 32'h0000_0B00, "STATUS set 0 busy");
    expect_reg(ADDR_UPDATES, 32'd77, "UPDATES");
    expect_reg(ADDR_SCALE, 32'h0000_181F, "SCALE");
    expect_reg(ADDR_UPDATE_CYCLES, 32'd16543, "UPDATE_CYCLES");
    engine_busy = 1'b0;
    set_busy = 2'b00;
    wgt_pending = 1'b0;

    // TAP_SEQ takes the delay with the first increment of an update only
    tap_seq_pulse(3'd6);
    expect_reg(ADDR_TAP_SEQ, 32'h0006_0001, "TAP_SEQ while the taps are written");
    tap_seq_pulse(3'd1);
    expect_reg(ADDR_TAP_SEQ, 32'h0006_0002, "TAP_SEQ after an update");
    tap_seq_pulse(3'd3);
    tap_delay = 3'd7;
    expect_reg(ADDR_TAP_SEQ, 32'h0003_0003, "TAP_SEQ of the next update");
    tap_seq_pulse(3'd0);
    expect_reg(ADDR_TAP_SEQ, 32'h0003_0004, "TAP_SEQ after the next update");

    // the count wraps at 16 bits without reaching the delay field
    @(negedge clk);
    tap_delay = 3'd6;
    tap_seq_inc = 1'b1;
    repeat (65536 - 5) @(negedge clk);
    tap_seq_inc = 1'b0;
    expect_reg(ADDR_TAP_SEQ, 32'h0006_FFFF, "TAP_SEQ before the wrap");
    tap_seq_pulse(3'd2);
    expect_reg(ADDR_TAP_SEQ, 32'h0006_0000, "TAP_SEQ after the wrap");
    tap_seq_pulse(3'd4);
    expect_reg(ADDR_TAP_SEQ, 32'h0004_0001, "TAP_SEQ first increment after the wrap");

    // sticky flags and write-one-to-clear
    @(negedge clk);
    {flag_long, flag_short, flag_dropped} = 3'b111;
    @(negedge clk);
    {flag_long, flag_short, flag_dropped} = 3'b000;
    expect_reg(ADDR_STATUS, 32'h7, "STATUS sticky");
    write_reg(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_STATUS, 32'h5, "STATUS clear short");
    write_reg(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_STATUS, 32'h5, "STATUS write of 0");
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS clear all");

    // a flag set in the write's own cycle stays set
    for (int b = 0; b < 3; b++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        status_race(b, offset);
      end
      if (race_hits[b] == 0) begin
        $display("ERROR STATUS race flag %0d: the write's own cycle was never hit", b);
        errors++;
      end
    end

    // tap read-back, with the bank held by the correlator for a while
    for (int x = 0; x < 128; x += 9) begin
      corr_write(7'(x), tap_word(24'(-1000 * x - 7), 24'(3 * x + 1)));
    end
    for (int x = 0; x < 128; x += 9) begin
      expect_reg(ADDR_TAP + 12'(2 * x), 32'(-1000 * x - 7), "TAP_I");
      expect_reg(ADDR_TAP + 12'(2 * x + 1), 32'(3 * x + 1), "TAP_Q");
    end
    fork
      expect_reg(ADDR_TAP + 12'(2 * 9), 32'(-9007), "TAP_I while the bank is busy");
      begin
        @(negedge clk);
        corr_busy = 1'b1;
        repeat (60) @(negedge clk);
        if (cross_ack !== 1'b0) begin
          $display("ERROR tap read acknowledged while the bank was busy");
          errors++;
        end
        corr_busy = 1'b0;
      end
    join

    // the Q latch: TAP_I then TAP_Q of one tap come from one word
    access(1'b0, ADDR_TAP + 12'(2 * 18), 32'd0, value);
    corr_write(7'd18, tap_word(24'sd5, -24'sd6));
    access(1'b0, ADDR_TAP + 12'(2 * 18 + 1), 32'd0, value_q);
    if (value !== 32'(-18007) || value_q !== 32'(55)) begin
      $display("ERROR Q latch: TAP_I %08h TAP_Q %08h", value, value_q);
      errors++;
    end
    expect_reg(ADDR_TAP + 12'(2 * 18 + 1), 32'(-6), "TAP_Q read again from the bank");
    access(1'b0, ADDR_TAP + 12'(2 * 18), 32'd0, value);
    expect_reg(ADDR_TAP + 12'(2 * 27 + 1), 32'(82), "TAP_Q of another tap");
    access(1'b0, ADDR_TAP + 12'(2 * 18), 32'd0, value);
    corr_write(7'd18, tap_word(24'sd8, 24'sd9));
    expect_reg(ADDR_STATUS, 32'd0, "STATUS between TAP_I and TAP_Q");
    expect_reg(ADDR_TAP + 12'(2 * 18 + 1), 32'(9), "TAP_Q after another access");
    access(1'b0, ADDR_TAP + 12'(2 * 18), 32'd0, value);
    corr_write(7'd18, tap_word(24'sd10, 24'sd11));
    write_reg(ADDR_TAP + 12'(2 * 18 + 1), 32'h1234);
    expect_reg(ADDR_TAP + 12'(2 * 18 + 1), 32'(11), "TAP_Q after a write to it");

    // a waiting tap read is abandoned when the request falls
    @(negedge clk);
    corr_busy = 1'b1;
    begin
      automatic int reads_before = granted_reads;
      cross_write = 1'b0;
      cross_addr = ADDR_TAP + 12'(2 * 45);
      cross_req = 1'b1;
      repeat (20) @(negedge clk);
      if (tap_rd_req !== 1'b1) begin
        $display("ERROR tap read not waiting for the bank");
        errors++;
      end
      cross_req = 1'b0;
      repeat (4) @(negedge clk);
      if (tap_rd_req !== 1'b0 || cross_ack !== 1'b0) begin
        $display("ERROR tap read not abandoned");
        errors++;
      end
      corr_busy = 1'b0;
      repeat (20) @(negedge clk);
      if (granted_reads != reads_before || cross_ack !== 1'b0) begin
        $display("ERROR abandoned tap read was performed");
        errors++;
      end
    end

    // a one-cycle request pulse is abandoned before it is performed
    @(negedge clk);
    cross_write = 1'b1;
    cross_addr = ADDR_DIAG_LOAD;
    cross_wdata = 32'h0777;
    cross_req = 1'b1;
    @(negedge clk);
    cross_req = 1'b0;
    repeat (10) @(negedge clk);
    if (cross_ack !== 1'b0 || diag_load !== 16'h0042) begin
      $display("ERROR one-cycle request was performed");
      errors++;
    end

    // unmapped addresses again, now that every register holds a value
    foreach (unmapped[i]) begin
      expect_reg(unmapped[i], 32'd0, "unmapped at the end");
    end

    if (errors == 0) begin
      $display("PASS tb_regs (STATUS race hit %0d %0d %0d times)", race_hits[0], race_hits[1], race_hits[2]);
    end else begin
      $display("FAIL tb_regs (%0d errors)", errors);
    end
    $finish;
  end

endmodule
