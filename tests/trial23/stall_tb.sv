`timescale 1ps / 1ps

module stall_tb;

  import chest_pkg::*;

  localparam int CORE_PERIOD = 769;
  localparam int TIMEOUT_EDGES = 40000;
  localparam logic [31:0] STALL = 32'h1 << STATUS_STALL;
  localparam logic [31:0] PENDING = 32'h1 << STATUS_PENDING;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int errors = 0;
  int checks = 0;
  longint edges = 0;

  initial begin
    forever begin
      #(CORE_PERIOD - CORE_PERIOD / 2) clk = 1'b1;
      #(CORE_PERIOD / 2) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges >= TIMEOUT_EDGES) begin
      $fatal(1, "FAIL stall_tb: no end after %0d core cycles", TIMEOUT_EDGES);
    end
  end

  // weight output
  logic upd_start = 1'b0;
  logic upd_ready = 1'b0;
  logic upd_half = 1'b0;
  logic [EXP_A_WIDTH-1:0] upd_exp_a = '0;
  logic [EXP_B_WIDTH-1:0] upd_exp_b = '0;
  logic [PIVOT_COUNT_WIDTH-1:0] upd_clipped_pivots = '0;
  logic [WEIGHT_COUNT_WIDTH-1:0] upd_clipped_weights = '0;
  logic [1:0] half_release;
  logic sub_rd_req;
  logic [SUB_ADDR_WIDTH-1:0] sub_rd_addr;
  logic [CPLX_WIDTH-1:0] sub_rd_data = '0;
  logic wgt_valid;
  logic wgt_ready = 1'b1;
  logic [WGT_WIDTH-1:0] wgt_data;
  logic wgt_last;
  logic wgt_pending;
  logic [31:0] updates;
  logic [EXP_A_WIDTH-1:0] scale_exp_a;
  logic [EXP_B_WIDTH-1:0] scale_exp_b;
  logic [31:0] update_cycles;
  logic [PIVOT_COUNT_WIDTH-1:0] health_pivots;
  logic [WEIGHT_COUNT_WIDTH-1:0] health_weights;
  logic health_set;
  logic wgt_stall;

  chest_wgt_out u_wgt_out (
    .clk(clk),
    .rst(rst),
    .upd_start(upd_start),
    .upd_ready(upd_ready),
    .upd_half(upd_half),
    .upd_exp_a(upd_exp_a),
    .upd_exp_b(upd_exp_b),
    .upd_clipped_pivots(upd_clipped_pivots),
    .upd_clipped_weights(upd_clipped_weights),
    .half_release(half_release),
    .sub_free(1'b1),
    .sub_rd_req(sub_rd_req),
    .sub_rd_addr(sub_rd_addr),
    .sub_rd_data(sub_rd_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .wgt_last(wgt_last),
    .pending(wgt_pending),
    .updates(updates),
    .scale_exp_a(scale_exp_a),
    .scale_exp_b(scale_exp_b),
    .update_cycles(update_cycles),
    .health_pivots(health_pivots),
    .health_weights(health_weights),
    .health_set(health_set),
    .stall(wgt_stall)
  );

  // substitution bank: every word reads as its own address
  always @(posedge clk) begin
    if (sub_rd_req) begin
      sub_rd_data <= CPLX_WIDTH'(sub_rd_addr);
    end
  end

  // register file
  logic cross_req = 1'b0;
  logic cross_write = 1'b0;
  logic [REG_ADDR_WIDTH-1:0] cross_addr = '0;
  logic [REG_DATA_WIDTH-1:0] cross_wdata = '0;
  logic cross_ack;
  logic [REG_DATA_WIDTH-1:0] cross_rdata;
  logic flag_dropped = 1'b0;
  logic flag_short = 1'b0;
  logic flag_long = 1'b0;
  logic engine_busy = 1'b1;
  logic [1:0] set_busy = 2'b10;
  logic [TRANSMITTERS-1:0][SEED_WIDTH-1:0] seeds;
  logic [LOAD_WIDTH-1:0] diag_load;
  logic [DELAY_WIDTH-1:0] delay;
  logic [1:0][TRANSMITTERS-1:0][SEED_WIDTH-1:0] shadow_seeds;
  logic [1:0][LOAD_WIDTH-1:0] shadow_load;
  logic [1:0][DELAY_WIDTH-1:0] shadow_delay;
  logic tap_rd_req;
  logic [TAP_ADDR_WIDTH-1:0] tap_rd_addr;

  chest_regs #(
    .LANES(6)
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
    .health_pivots(health_pivots),
    .health_weights(health_weights),
    .flag_health(health_set),
    .flag_stall(wgt_stall),
    .update_cycles(update_cycles),
    .tap_seq_inc(1'b0),
    .tap_delay('0),
    .claim_valid(1'b0),
    .claim_set(1'b0),
    .seeds(seeds),
    .diag_load(diag_load),
    .delay(delay),
    .shadow_seeds(shadow_seeds),
    .shadow_load(shadow_load),
    .shadow_delay(shadow_delay),
    .tap_rd_req(tap_rd_req),
    .tap_rd_addr(tap_rd_addr),
    .tap_rd_gnt(1'b0),
    .tap_rd_data('0)
  );

  // read-only bits that every STATUS read carries
  logic [31:0] background;
  assign background = (32'(engine_busy) << STATUS_BUSY) | (32'(set_busy[0]) << STATUS_SET0_BUSY)
                      | (32'(set_busy[1]) << STATUS_SET1_BUSY);

  function automatic void check(input bit good, input string what);
    checks++;
    if (!good) begin
      errors++;
      $display("ERROR %s", what);
    end
  endfunction

  // beat on the port, counted from the transfers and checked against its data
  int port_beat = 0;

  always @(posedge clk) begin
    if (rst) begin
      port_beat <= 0;
    end else if (wgt_valid && wgt_ready) begin
      port_beat <= (port_beat + 1) % WGT_BEATS;
    end
  end

  always @(negedge clk) begin
    if (!rst && wgt_valid) begin
      if (wgt_data[6:2] != 5'(port_beat) || wgt_last != (port_beat == WGT_BEATS - 1)) begin
        errors++;
        $display("ERROR beat %0d on the port carries beat %0d, last %b", port_beat, wgt_data[6:2], wgt_last);
      end
    end
  end

  // stall output against the beat on the port, at every edge
  int stall_edges = 0;
  longint last_stall_edge = -1;

  always @(posedge clk) begin
    if (!rst) begin
      if (wgt_stall !== (wgt_valid && !wgt_ready && port_beat == 0)) begin
        errors++;
        $display("ERROR edge %0d: stall %b with valid %b, ready %b, beat %0d", edges, wgt_stall, wgt_valid,
                 wgt_ready, port_beat);
      end
      if (wgt_stall === 1'b1) begin
        stall_edges <= stall_edges + 1;
        last_stall_edge <= edges;
      end
    end
  end

  // receiver: takes every beat at once except the one to hold
  int hold_beat = -1;
  int hold_left = 0;
  bit hold_on = 1'b0;

  task automatic step();
    @(negedge clk);
    if (wgt_valid && port_beat == hold_beat && (hold_on || hold_left > 0)) begin
      wgt_ready = 1'b0;
      if (hold_left > 0) begin
        hold_left--;
      end
    end else begin
      wgt_ready = 1'b1;
    end
  endtask

  task automatic hold(input int beat, input int cycles);
    hold_beat = beat;
    hold_left = cycles;
  endtask

  task automatic reg_request(input logic write, input logic [REG_ADDR_WIDTH-1:0] addr,
                             input logic [REG_DATA_WIDTH-1:0] data);
    cross_write = write;
    cross_addr = addr;
    cross_wdata = data;
    cross_req = 1'b1;
    do begin
      step();
    end while (!cross_ack);
  endtask

  task automatic reg_release();
    cross_req = 1'b0;
    while (cross_ack) begin
      step();
    end
  endtask

  task automatic status_write(input logic [31:0] data);
    reg_request(1'b1, ADDR_STATUS, data);
    reg_release();
  endtask

  task automatic expect_status(input logic [31:0] sticky, input string what);
    logic [31:0] value;
    reg_request(1'b0, ADDR_STATUS, '0);
    value = cross_rdata;
    reg_release();
    check(value === (background | sticky), $sformatf("%s: STATUS 0x%08x, expected 0x%08x", what, value,
                                                     background | sticky));
  endtask

  // one update into the weight output, then the tb waits for its last beat
  bit half = 1'b0;
  int sent = 0;
  int total_sent = 0;

  task automatic update_start(input int clipped);
    step();
    upd_start = 1'b1;
    step();
    upd_start = 1'b0;
    upd_ready = 1'b1;
    upd_half = half;
    upd_exp_a = EXP_A_WIDTH'(sent + 1);
    upd_exp_b = EXP_B_WIDTH'(sent + 2);
    upd_clipped_pivots = PIVOT_COUNT_WIDTH'(clipped);
    step();
    upd_ready = 1'b0;
    upd_clipped_pivots = '0;
    half = ~half;
    sent++;
    total_sent++;
  endtask

  task automatic update_wait();
    while (updates != 32'(sent)) begin
      step();
    end
    step();
  endtask

  task automatic update(input int clipped);
    update_start(clipped);
    update_wait();
  endtask

  task automatic pulse_flags();
    step();
    flag_dropped = 1'b1;
    flag_short = 1'b1;
    flag_long = 1'b1;
    step();
    flag_dropped = 1'b0;
    flag_short = 1'b0;
    flag_long = 1'b0;
  endtask

  task automatic core_reset();
    step();
    rst = 1'b1;
    repeat (4) step();
    rst = 1'b0;
    half = 1'b0;
    sent = 0;
  endtask

  int stall_mark;
  longint clear_edge;

  initial begin
    repeat (4) step();
    rst = 1'b0;
    repeat (2) step();
    expect_status('0, "after reset");

    // first beat taken at once
    stall_mark = stall_edges;
    update(0);
    check(stall_edges == stall_mark, "stall with every beat taken at once");
    expect_status('0, "first beat taken at once");

    // later beats held
    stall_mark = stall_edges;
    hold(1, 3);
    update_start(0);
    while (port_beat != 2) begin
      step();
    end
    hold(17, 6);
    while (port_beat != 18) begin
      step();
    end
    hold(WGT_BEATS - 1, 4);
    update_wait();
    check(stall_edges == stall_mark, "stall with beats 1, 17 and 31 held");
    expect_status('0, "later beats held");

    // first beat held one cycle, with a clipped pivot for bit 3
    stall_mark = stall_edges;
    hold(0, 1);
    update(2);
    check(stall_edges == stall_mark + 1,
          $sformatf("%0d stall edges for a first beat held one cycle", stall_edges - stall_mark));
    expect_status(STALL | 32'h8, "first beat held one cycle");

    pulse_flags();
    expect_status(STALL | 32'hF, "older flags set");

    // writes of 0 to bit 4, and of 1 to bit 4 alone
    status_write(32'h0);
    expect_status(STALL | 32'hF, "write of 0");
    status_write(32'hFFFF_FFE0);
    expect_status(STALL | 32'hF, "write of 1 to bits 5 to 31");
    status_write(STALL);
    expect_status(32'hF, "write of 1 to bit 4");

    // bit 4 held while the others clear
    stall_mark = stall_edges;
    hold(0, 5);
    update(0);
    check(stall_edges == stall_mark + 5,
          $sformatf("%0d stall edges for a first beat held five cycles", stall_edges - stall_mark));
    expect_status(STALL | 32'hF, "first beat held five cycles");
    status_write(32'hF);
    expect_status(STALL, "write of 1 to bits 0 to 3");
    pulse_flags();
    status_write(STALL | 32'hF);
    expect_status('0, "write of 1 to bits 0 to 4");

    // clear at the last edge of a held first beat
    stall_mark = stall_edges;
    hold_beat = 0;
    hold_on = 1'b1;
    update_start(0);
    while (!(wgt_valid && port_beat == 0)) begin
      step();
    end
    repeat (3) step();
    reg_request(1'b1, ADDR_STATUS, STALL);
    clear_edge = edges - 1;
    hold_on = 1'b0;
    wgt_ready = 1'b1;
    reg_release();
    update_wait();
    check(last_stall_edge == clear_edge, $sformatf("last stall at edge %0d, clear at edge %0d", last_stall_edge,
                                                   clear_edge));
    expect_status(STALL, "clear in the cycle of a new stall");

    // core reset with the first beat held
    stall_mark = stall_edges;
    hold_beat = 0;
    hold_on = 1'b1;
    update_start(0);
    while (stall_edges < stall_mark + 3) begin
      step();
    end
    pulse_flags();
    expect_status(PENDING | STALL | 32'h7, "before the core reset");
    core_reset();
    hold_on = 1'b0;
    stall_mark = stall_edges;
    repeat (2) step();
    check(wgt_valid === 1'b0, "weight port empty after the core reset");
    expect_status('0, "after the core reset");
    check(stall_edges == stall_mark, "stall after the core reset");

    // and the flag works after it
    hold(0, 2);
    update(0);
    expect_status(STALL, "first beat held after the core reset");
    status_write(STALL);
    expect_status('0, "final clear");

    if (errors == 0) begin
      $display("PASS stall_tb (%0d checks, %0d stall edges, %0d updates)", checks, stall_edges, total_sent);
      $finish;
    end else begin
      $fatal(1, "FAIL stall_tb (%0d errors in %0d checks and the monitors)", errors, checks);
    end
  end

endmodule
