module chest_engine #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,

  // ready buffer sets and their diagonal loads
  input  logic                 done_valid,
  input  logic                 done_set,
  input  logic [1:0][15:0]     shadow_load,
  output logic                 busy,

  // snapshot register
  output logic                 snap_prime,
  output logic                 snap_pass_start,
  output logic                 snap_set,
  input  logic [767:0]         snap,

  // correlator
  output logic                 corr_start,
  output logic                 corr_set,
  input  logic                 corr_done,
  input  logic [4:0]           tap_exp,

  // covariance banks
  output logic [7:0]           cov_req,
  output logic [7:0]           cov_we,
  output logic [7:0][6:0]      cov_addr,
  output logic [7:0][63:0]     cov_wdata,
  input  logic [7:0][63:0]     cov_rdata,

  // taps bank, read only
  output logic                 tap_req,
  output logic [6:0]           tap_addr,
  input  logic [63:0]          tap_rdata,

  // substitution bank
  output logic                 sub_req,
  output logic                 sub_we,
  output logic [7:0]           sub_addr,
  output logic [63:0]          sub_wdata,
  input  logic [63:0]          sub_rdata,
  output logic                 sub_free,

  // weights
  output logic                 upd_ready,
  output logic                 upd_half,
  output logic [5:0]           upd_exp_a,
  output logic [4:0]           upd_exp_b,
  input  logic [1:0]           half_release
);

  localparam int NCH = (LANES + 3) / 4;

  logic [7:0][1:0]       cov_chan;
  logic [7:0][1:0]       cov_wsel;
  logic [1:0]            tap_chan;
  logic [1:0]            sub_chan;
  logic [1:0]            sub_wsel;
  logic [NCH-1:0]        wch_load;
  logic [NCH-1:0][1:0]   wch_slot;
  logic [NCH-1:0][1:0]   wch_src;
  logic [NCH-1:0]        wch_diag;
  logic                  exp_clear;
  logic [5:0]            exp_a;
  logic [LANES-1:0]      a_next_en;
  logic [LANES-1:0]      pre_hold_en;
  logic [LANES-1:0]      a_hold_en;
  logic [LANES-1:0]      a_hold_res;
  logic [LANES-1:0]      wb_hold_en;
  logic [3:0]            pivcol_en;
  logic                  rreg_en;
  logic                  pivr_en;
  logic [1:0]            pivr_idx;
  logic                  pivblk_en;
  logic [3:0]            pivblk_idx;
  logic                  x_en;
  logic [4:0]            rot_a;
  logic [4:0]            rot_b;
  logic [LANES-1:0]      x_step;
  logic [LANES-1:0][2:0] a_sel;
  logic [LANES-1:0][1:0] a_col;
  logic [LANES-1:0][1:0] pre_sel;
  logic [2:0]            b_sel;
  logic [1:0]            b_col;
  logic [3:0]            b_blk;
  logic [2:0]            fwd_lane;
  logic [2:0]            rsqrt_lane;

  logic [LANES-1:0]       lane_issue;
  logic [LANES-1:0][2:0]  lane_mode;
  logic [LANES-1:0][1:0]  lane_acc;
  logic [LANES-1:0]       lane_conj_a;
  logic [LANES-1:0]       lane_conj_b;
  logic [LANES-1:0]       lane_negate;
  logic [LANES-1:0][5:0]  lane_shift;
  logic [LANES-1:0]       lane_diag;
  logic [15:0]            diag_load;
  logic [LANES-1:0][35:0] lane_a;
  logic [LANES-1:0][35:0] lane_b;
  logic [LANES-1:0][63:0] lane_pre;
  logic [LANES-1:0][35:0] res;
  logic [LANES-1:0][63:0] res_exact;
  logic [LANES-1:0]       res_valid;

  logic                   rsqrt_start;
  logic                   rsqrt_done;
  logic [17:0]            rsqrt_d;
  logic [17:0]            rsqrt_r;

  chest_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk,
    .rst,
    .done_valid,
    .done_set,
    .shadow_load,
    .busy,
    .snap_prime,
    .snap_pass_start,
    .snap_set,
    .corr_start,
    .corr_set,
    .corr_done,
    .tap_exp,
    .cov_req,
    .cov_we,
    .cov_addr,
    .cov_chan,
    .cov_wsel,
    .tap_req,
    .tap_addr,
    .tap_chan,
    .sub_req,
    .sub_we,
    .sub_addr,
    .sub_chan,
    .sub_wsel,
    .sub_free,
    .wch_load,
    .wch_slot,
    .wch_src,
    .wch_diag,
    .exp_clear,
    .exp_a,
    .a_next_en,
    .pre_hold_en,
    .a_hold_en,
    .a_hold_res,
    .wb_hold_en,
    .pivcol_en,
    .rreg_en,
    .pivr_en,
    .pivr_idx,
    .pivblk_en,
    .pivblk_idx,
    .x_en,
    .rot_a,
    .rot_b,
    .x_step,
    .a_sel,
    .a_col,
    .pre_sel,
    .b_sel,
    .b_col,
    .b_blk,
    .fwd_lane,
    .rsqrt_lane,
    .lane_issue,
    .lane_mode,
    .lane_acc,
    .lane_conj_a,
    .lane_conj_b,
    .lane_negate,
    .lane_shift,
    .lane_diag,
    .diag_load,
    .rsqrt_start,
    .rsqrt_done,
    .upd_ready,
    .upd_half,
    .upd_exp_a,
    .upd_exp_b,
    .half_release
  );

  chest_xbar #(
    .LANES(LANES)
  ) u_xbar (
    .clk,
    .rst,
    .cov_req,
    .cov_we,
    .cov_chan,
    .tap_req,
    .tap_chan,
    .sub_req,
    .sub_we,
    .sub_chan,
    .cov_rdata,
    .tap_rdata,
    .sub_rdata,
    .wch_load,
    .wch_slot,
    .wch_src,
    .wch_diag,
    .cov_wsel,
    .sub_wsel,
    .cov_wdata,
    .sub_wdata,
    .exp_clear,
    .exp_a,
    .a_next_en,
    .pre_hold_en,
    .a_hold_en,
    .a_hold_res,
    .wb_hold_en,
    .pivcol_en,
    .rreg_en,
    .pivr_en,
    .pivr_idx,
    .pivblk_en,
    .pivblk_idx,
    .x_en,
    .rot_a,
    .rot_b,
    .x_step,
    .snap,
    .a_sel,
    .a_col,
    .pre_sel,
    .b_sel,
    .b_col,
    .b_blk,
    .fwd_lane,
    .rsqrt_lane,
    .res,
    .res_exact,
    .rsqrt_r,
    .lane_a,
    .lane_b,
    .lane_pre,
    .rsqrt_d
  );

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    chest_lane u_lane (
      .clk,
      .rst,
      .issue(lane_issue[n]),
      .mode(lane_mode[n]),
      .acc_sel(lane_acc[n]),
      .a(lane_a[n]),
      .b(lane_b[n]),
      .conj_a(lane_conj_a[n]),
      .conj_b(lane_conj_b[n]),
      .negate(lane_negate[n]),
      .pre(lane_pre[n]),
      .pre_shift(lane_shift[n]),
      .pre_diag(lane_diag[n]),
      .diag_load,
      .res_valid(res_valid[n]),
      .res(res[n]),
      .res_exact(res_exact[n])
    );
  end

  chest_rsqrt u_rsqrt (
    .clk,
    .rst,
    .start(rsqrt_start),
    .d(rsqrt_d),
    .done(rsqrt_done),
    .r(rsqrt_r)
  );

endmodule
