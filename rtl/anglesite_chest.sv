module anglesite_chest
  import chest_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic          clk_core,
  input  logic          rst_core_n,

  // samples, west edge
  input  logic          smp_valid,
  input  logic          smp_preamble,
  input  logic [95:0]   smp_data,

  // weights, east edge
  output logic          wgt_valid,
  input  logic          wgt_ready,
  output logic [143:0]  wgt_data,
  output logic          wgt_last,

  // register port, south edge
  input  logic          clk_reg,
  input  logic          rst_reg_n,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // scan, stitched after placement
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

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

  // register port crossing
  logic                      cross_req;
  logic                      cross_write;
  logic [REG_ADDR_WIDTH-1:0] cross_addr;
  logic [REG_DATA_WIDTH-1:0] cross_wdata;
  logic                      cross_ack;
  logic [REG_DATA_WIDTH-1:0] cross_rdata;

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

  // register file
  logic                                         flag_dropped;
  logic                                         flag_short;
  logic                                         flag_long;
  logic                                         engine_busy;
  logic [1:0]                                   set_busy;
  logic                                         wgt_pending;
  logic [31:0]                                  updates;
  logic [EXP_A_WIDTH-1:0]                       scale_exp_a;
  logic [EXP_B_WIDTH-1:0]                       scale_exp_b;
  logic [31:0]                                  update_cycles;
  logic                                         tap_seq_inc;
  logic                                         claim_valid;
  logic                                         claim_set;
  logic [TRANSMITTERS-1:0][SEED_WIDTH-1:0]      seeds;
  logic [LOAD_WIDTH-1:0]                        diag_load;
  logic [DELAY_WIDTH-1:0]                       delay;
  logic [1:0][TRANSMITTERS-1:0][SEED_WIDTH-1:0] shadow_seeds;
  logic [1:0][LOAD_WIDTH-1:0]                   shadow_load;
  logic [1:0][DELAY_WIDTH-1:0]                  shadow_delay;
  logic                                         reg_tap_req;
  logic [TAP_ADDR_WIDTH-1:0]                    reg_tap_addr;
  logic                                         reg_tap_gnt;
  logic [WIDE_WIDTH-1:0]                        tap_rdata;
  logic                                         corr_set;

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
    .tap_delay(shadow_delay[corr_set]),
    .claim_valid(claim_valid),
    .claim_set(claim_set),
    .seeds(seeds),
    .diag_load(diag_load),
    .delay(delay),
    .shadow_seeds(shadow_seeds),
    .shadow_load(shadow_load),
    .shadow_delay(shadow_delay),
    .tap_rd_req(reg_tap_req),
    .tap_rd_addr(reg_tap_addr),
    .tap_rd_gnt(reg_tap_gnt),
    .tap_rd_data(tap_rdata)
  );

  // capture
  logic        pb_we;
  logic        pb_set;
  logic [7:0]  pb_waddr;
  logic [95:0] pb_wdata;
  logic        done_valid;
  logic        done_set;
  logic [1:0]  release_set;

  chest_capture u_capture (
    .clk(clk_core),
    .rst(rst_core),
    .smp_valid(smp_valid),
    .smp_preamble(smp_preamble),
    .smp_data(smp_data),
    .pb_we(pb_we),
    .pb_set(pb_set),
    .pb_waddr(pb_waddr),
    .pb_wdata(pb_wdata),
    .claim_valid(claim_valid),
    .claim_set(claim_set),
    .done_valid(done_valid),
    .done_set(done_set),
    .release_set(release_set),
    .set_busy(set_busy),
    .flag_dropped(flag_dropped),
    .flag_short(flag_short),
    .flag_long(flag_long)
  );

  // snapshot register
  logic         snap_prime;
  logic         snap_pass_start;
  logic         snap_set;
  logic [3:0]   snap_rd_req;
  logic [7:0]   snap_rd_addr;
  logic         snap_rd_set;
  logic [127:0] snap_rd_data;
  logic         snap_valid;
  logic [767:0] snap;
  logic         snap_busy;
  logic         snap_clk;

  chest_clock_gate u_snapshot_gate (
    .clk(clk_core),
    .rst(rst_core),
    .en(snap_prime | snap_pass_start | snap_busy),
    .test_en(scan_en),
    .gclk(snap_clk)
  );

  chest_snapshot u_snapshot (
    .clk(snap_clk),
    .rst(rst_core),
    .prime(snap_prime),
    .prime_set(snap_set),
    .pass_start(snap_pass_start),
    .pass_set(snap_set),
    .rd_req(snap_rd_req),
    .rd_addr(snap_rd_addr),
    .rd_set(snap_rd_set),
    .rd_data(snap_rd_data),
    .snap_valid(snap_valid),
    .snap(snap),
    .busy(snap_busy)
  );

  // correlator
  logic                   corr_start;
  logic                   corr_rd_req;
  logic                   corr_rd_set;
  logic [1:0]             corr_rd_stream;
  logic [7:0]             corr_rd_addr;
  logic [31:0]            corr_rd_data;
  logic                   corr_tap_we;
  logic [TAP_ADDR_WIDTH-1:0] corr_tap_addr;
  logic [WIDE_WIDTH-1:0]  corr_tap_wdata;
  logic                   corr_done;
  logic [4:0]             tap_exp;
  logic                   corr_busy;
  logic                   corr_clk;

  chest_clock_gate u_correlator_gate (
    .clk(clk_core),
    .rst(rst_core),
    .en(corr_start | corr_busy),
    .test_en(scan_en),
    .gclk(corr_clk)
  );

  chest_correlator u_correlator (
    .clk(corr_clk),
    .rst(rst_core),
    .start(corr_start),
    .set(corr_set),
    .seeds(shadow_seeds[corr_set]),
    .delay(shadow_delay[corr_set]),
    .rd_req(corr_rd_req),
    .rd_set(corr_rd_set),
    .rd_stream(corr_rd_stream),
    .rd_addr(corr_rd_addr),
    .rd_data(corr_rd_data),
    .tap_we(corr_tap_we),
    .tap_addr(corr_tap_addr),
    .tap_wdata(corr_tap_wdata),
    .release_set(release_set),
    .done(corr_done),
    .tap_exp(tap_exp),
    .tap_seq_inc(tap_seq_inc),
    .busy(corr_busy)
  );

  // pilot buffers: capture writes, snapshot and correlator read
  logic [3:0][1:0][31:0] pilot_rdata;
  logic                  snap_rd_set_q;
  logic                  corr_rd_set_q;
  logic [1:0]            corr_rd_stream_q;

  for (genvar s = 0; s < 4; s++) begin : g_stream
    for (genvar p = 0; p < 2; p++) begin : g_set
      logic [2:0]       req;
      logic [2:0]       we;
      logic [2:0][7:0]  addr;
      logic [2:0][31:0] wdata;

      assign req[0] = pb_we & (pb_set == 1'(p));
      assign we[0] = 1'b1;
      assign addr[0] = pb_waddr;
      assign wdata[0] = {8'b0, pb_wdata[24*s +: 24]};

      assign req[1] = snap_rd_req[s] & (snap_rd_set == 1'(p));
      assign we[1] = 1'b0;
      assign addr[1] = snap_rd_addr;
      assign wdata[1] = '0;

      assign req[2] = corr_rd_req & (corr_rd_set == 1'(p)) & (corr_rd_stream == 2'(s));
      assign we[2] = 1'b0;
      assign addr[2] = corr_rd_addr;
      assign wdata[2] = '0;

      chest_sram_pilot #(
        .N_REQ(3),
        .NAME("pilot")
      ) u_pilot (
        .clk(clk_core),
        .rst(rst_core),
        .req(req),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(pilot_rdata[s][p])
      );
    end
  end

  // the read word arrives a cycle after its request, so the selects are delayed by one
  always_ff @(posedge clk_core) begin
    snap_rd_set_q <= snap_rd_set;
    corr_rd_set_q <= corr_rd_set;
    corr_rd_stream_q <= corr_rd_stream;
  end

  for (genvar s = 0; s < 4; s++) begin : g_snap_data
    assign snap_rd_data[32*s +: 32] = pilot_rdata[s][snap_rd_set_q];
  end

  assign corr_rd_data = pilot_rdata[corr_rd_stream_q][corr_rd_set_q];

  // engine
  logic [7:0]             cov_req;
  logic [7:0]             cov_we;
  logic [7:0][6:0]        cov_addr;
  logic [7:0][63:0]       cov_wdata;
  logic [7:0][63:0]       cov_rdata;
  logic                   eng_tap_req;
  logic [TAP_ADDR_WIDTH-1:0] eng_tap_addr;
  logic                   eng_sub_req;
  logic                   eng_sub_we;
  logic [7:0]             eng_sub_addr;
  logic [63:0]            eng_sub_wdata;
  logic [63:0]            sub_rdata;
  logic                   sub_free;
  logic                   upd_ready;
  logic                   upd_half;
  logic [5:0]             upd_exp_a;
  logic [4:0]             upd_exp_b;
  logic [1:0]             half_release;

  chest_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk(clk_core),
    .rst(rst_core),
    .done_valid(done_valid),
    .done_set(done_set),
    .shadow_load(shadow_load),
    .busy(engine_busy),
    .snap_prime(snap_prime),
    .snap_pass_start(snap_pass_start),
    .snap_set(snap_set),
    .snap(snap),
    .corr_start(corr_start),
    .corr_set(corr_set),
    .corr_done(corr_done),
    .tap_exp(tap_exp),
    .cov_req(cov_req),
    .cov_we(cov_we),
    .cov_addr(cov_addr),
    .cov_wdata(cov_wdata),
    .cov_rdata(cov_rdata),
    .tap_req(eng_tap_req),
    .tap_addr(eng_tap_addr),
    .tap_rdata(tap_rdata),
    .sub_req(eng_sub_req),
    .sub_we(eng_sub_we),
    .sub_addr(eng_sub_addr),
    .sub_wdata(eng_sub_wdata),
    .sub_rdata(sub_rdata),
    .sub_free(sub_free),
    .upd_ready(upd_ready),
    .upd_half(upd_half),
    .upd_exp_a(upd_exp_a),
    .upd_exp_b(upd_exp_b),
    .half_release(half_release)
  );

  // covariance banks
  for (genvar b = 0; b < 8; b++) begin : g_cov
    chest_sram_cov #(
      .N_REQ(1),
      .NAME("cov")
    ) u_cov (
      .clk(clk_core),
      .rst(rst_core),
      .req(cov_req[b]),
      .we(cov_we[b]),
      .addr(cov_addr[b]),
      .wdata(cov_wdata[b]),
      .rdata(cov_rdata[b])
    );
  end

  // taps bank: correlator writes, engine reads, register reads take the cycles left
  logic [2:0]                     tap_req;
  logic [2:0]                     tap_we;
  logic [2:0][TAP_ADDR_WIDTH-1:0] tap_addr;
  logic [2:0][WIDE_WIDTH-1:0]     tap_wdata;

  assign reg_tap_gnt = reg_tap_req & ~corr_tap_we & ~eng_tap_req;

  assign tap_req = {reg_tap_gnt, eng_tap_req, corr_tap_we};
  assign tap_we = 3'b001;
  assign tap_addr = {reg_tap_addr, eng_tap_addr, corr_tap_addr};
  assign tap_wdata = {{WIDE_WIDTH{1'b0}}, {WIDE_WIDTH{1'b0}}, corr_tap_wdata};

  chest_sram_cov #(
    .N_REQ(3),
    .NAME("taps")
  ) u_taps (
    .clk(clk_core),
    .rst(rst_core),
    .req(tap_req),
    .we(tap_we),
    .addr(tap_addr),
    .wdata(tap_wdata),
    .rdata(tap_rdata)
  );

  // substitution bank: the engine first, the weight output in free cycles
  logic                     wgt_sub_req;
  logic [SUB_ADDR_WIDTH-1:0] wgt_sub_addr;
  logic [1:0]               sub_req;
  logic [1:0]               sub_we;
  logic [1:0][7:0]          sub_addr;
  logic [1:0][63:0]         sub_wdata;

  assign sub_req = {wgt_sub_req, eng_sub_req};
  assign sub_we = {1'b0, eng_sub_we};
  assign sub_addr = {wgt_sub_addr, eng_sub_addr};
  assign sub_wdata = {64'b0, eng_sub_wdata};

  chest_sram_sub #(
    .N_REQ(2),
    .NAME("sub")
  ) u_sub (
    .clk(clk_core),
    .rst(rst_core),
    .req(sub_req),
    .we(sub_we),
    .addr(sub_addr),
    .wdata(sub_wdata),
    .rdata(sub_rdata)
  );

  // weight output
  chest_wgt_out u_wgt_out (
    .clk(clk_core),
    .rst(rst_core),
    .upd_start(done_valid),
    .upd_ready(upd_ready),
    .upd_half(upd_half),
    .upd_exp_a(upd_exp_a),
    .upd_exp_b(upd_exp_b),
    .half_release(half_release),
    .sub_free(sub_free),
    .sub_rd_req(wgt_sub_req),
    .sub_rd_addr(wgt_sub_addr),
    .sub_rd_data(sub_rdata[CPLX_WIDTH-1:0]),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .wgt_last(wgt_last),
    .pending(wgt_pending),
    .updates(updates),
    .scale_exp_a(scale_exp_a),
    .scale_exp_b(scale_exp_b),
    .update_cycles(update_cycles)
  );

  // the chains replace this tie-off after placement
  assign scan_out = '0;

endmodule
