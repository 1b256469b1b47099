module chest_xbar
  import chest_engine_pkg::*;
#(
  parameter int LANES = 6,
  localparam int NCH = (LANES + 3) / 4,
  localparam int PAIRS = (LANES + 1) / 2
) (
  input  logic                         clk,
  input  logic                         rst,

  // bank requests as the sequencer drives them, and the macros' read data
  input  logic [7:0]                   cov_req,
  input  logic [7:0]                   cov_we,
  input  logic [7:0][1:0]              cov_chan,
  input  logic                         tap_req,
  input  logic [1:0]                   tap_chan,
  input  logic                         sub_req,
  input  logic                         sub_we,
  input  logic [1:0]                   sub_chan,
  input  logic [7:0][63:0]             cov_rdata,
  input  logic [63:0]                  tap_rdata,
  input  logic [63:0]                  sub_rdata,

  // write channels, loaded two cycles before the write
  input  logic [NCH-1:0]               wch_load,
  input  logic [NCH-1:0][1:0]          wch_slot,
  input  logic [NCH-1:0][1:0]          wch_src,
  input  logic [NCH-1:0]               wch_diag,
  // write data registers at the macros, loaded one cycle before the write
  input  logic [7:0][1:0]              cov_wsel,
  input  logic [1:0]                   sub_wsel,
  output logic [7:0][63:0]             cov_wdata,
  output logic [63:0]                  sub_wdata,

  // covariance exponent
  input  logic                         exp_clear,
  output logic [5:0]                   exp_a,

  // capture registers
  input  logic [LANES-1:0]             a_next_en,
  input  logic [LANES-1:0]             pre_hold_en,
  input  logic [LANES-1:0]             a_hold_en,
  input  logic [LANES-1:0]             a_hold_res,
  input  logic [LANES-1:0]             wb_hold_en,
  input  logic [3:0]                   pivcol_en,
  input  logic                         rreg_en,
  input  logic                         pivr_en,
  input  logic [1:0]                   pivr_idx,
  input  logic                         pivblk_en,
  input  logic [3:0]                   pivblk_idx,

  // snapshot selection
  input  logic                         x_en,
  input  logic [4:0]                   rot_a,
  input  logic [4:0]                   rot_b,
  input  logic [LANES-1:0]             x_step,
  input  logic [767:0]                 snap,

  // central stage
  input  logic [LANES-1:0][2:0]        a_sel,
  input  logic [LANES-1:0][1:0]        a_col,
  input  logic [LANES-1:0][1:0]        pre_sel,
  input  logic [2:0]                   b_sel,
  input  logic [1:0]                   b_col,
  input  logic [3:0]                   b_blk,
  input  logic [2:0]                   fwd_lane,
  input  logic [2:0]                   rsqrt_lane,

  // lanes and rsqrt
  input  logic [LANES-1:0][35:0]       res,
  input  logic [LANES-1:0][63:0]       res_exact,
  input  logic [17:0]                  rsqrt_r,
  output logic [LANES-1:0][35:0]       lane_a,
  output logic [LANES-1:0][35:0]       lane_b,
  output logic [LANES-1:0][63:0]       lane_pre,
  output logic [17:0]                  rsqrt_d
);

  function automatic logic [35:0] widen12(input logic [23:0] x);
    return {{6{x[23]}}, x[23:12], {6{x[11]}}, x[11:0]};
  endfunction

  function automatic logic [63:0] widen18(input logic [35:0] x);
    return {{14{x[35]}}, x[35:18], {14{x[17]}}, x[17:0]};
  endfunction

  // bank read registers beside the macros
  logic [9:0]       read_1;
  logic [9:0]       read_2;
  logic [9:0][1:0]  chan_1;
  logic [9:0][1:0]  chan_2;
  logic [9:0][63:0] bank_q;
  logic [9:0][63:0] rdata;
  logic [9:0]       read_0;
  logic [9:0][1:0]  chan_0;

  assign rdata = {sub_rdata, tap_rdata, cov_rdata};
  assign read_0 = {sub_req & ~sub_we, tap_req, cov_req & ~cov_we};
  assign chan_0 = {sub_chan, tap_chan, cov_chan};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_1 <= '0;
      read_2 <= '0;
    end else begin
      read_1 <= read_0;
      read_2 <= read_1;
    end
  end

  always_ff @(posedge clk) begin
    chan_1 <= chan_0;
    chan_2 <= chan_1;
  end

  for (genvar m = 0; m < 10; m++) begin : g_bank
    always_ff @(posedge clk) begin
      if (read_1[m]) begin
        bank_q[m] <= rdata[m];
      end
    end
  end

  // first stage beside each macro group: cov 0-3, cov 4-7, taps and sub
  logic [2:0][NCH-1:0][63:0] first_a;
  logic [2:0][35:0]          first_b;

  for (genvar g = 0; g < 3; g++) begin : g_group
    localparam int FIRST = 4 * g;
    localparam int COUNT = (g < 2) ? 4 : 2;
    logic [NCH-1:0][63:0] pick_a;
    logic [35:0]          pick_b;

    always_comb begin
      pick_a = '0;
      pick_b = '0;
      for (int k = 0; k < COUNT; k++) begin
        for (int ch = 0; ch < NCH; ch++) begin
          if (read_2[FIRST + k] && chan_2[FIRST + k] == 2'(ch)) begin
            // the substitution bank feeds channel A only as a preload of y
            pick_a[ch] = pick_a[ch] | ((FIRST + k == 9) ? widen18(bank_q[FIRST + k][35:0]) : bank_q[FIRST + k]);
          end
        end
        if (read_2[FIRST + k] && chan_2[FIRST + k] == CHAN_B) begin
          pick_b = pick_b | bank_q[FIRST + k][35:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      first_a[g] <= pick_a;
      first_b[g] <= pick_b;
    end
  end

  logic [NCH-1:0][63:0] chan_a;
  logic [35:0]          chan_b;

  assign chan_a = first_a[0] | first_a[1] | first_a[2];
  assign chan_b = first_b[0] | first_b[1] | first_b[2];

  // capture registers
  logic [LANES-1:0][35:0] a_next;
  logic [LANES-1:0][35:0] a_hold;
  logic [LANES-1:0][63:0] pre_hold;
  logic [LANES-1:0][35:0] wb_hold;
  logic [LANES-1:0][23:0] xa;
  logic [LANES-1:0][23:0] xb;
  logic [17:0]            rreg;
  logic [PIVBLK_ENTRIES-1:0][35:0] pivblk;

  for (genvar n = 0; n < LANES; n++) begin : g_lane_reg
    always_ff @(posedge clk) begin
      if (a_next_en[n]) begin
        a_next[n] <= chan_a[n / 4][35:0];
      end
      if (pre_hold_en[n]) begin
        pre_hold[n] <= chan_a[n / 4];
      end
      if (a_hold_en[n]) begin
        a_hold[n] <= a_hold_res[n] ? res[n] : a_next[n];
      end
      if (wb_hold_en[n]) begin
        wb_hold[n] <= res[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rreg_en) begin
      rreg <= chan_b[17:0];
    end
  end

  logic [35:0] fwd;

  assign fwd = res[fwd_lane];
  assign rsqrt_d = res[rsqrt_lane][17:0];

  // r from the rsqrt and L from the pivot lanes can arrive in the same cycle
  always_ff @(posedge clk) begin
    if (pivr_en) begin
      pivblk[pivr_idx] <= {18'd0, rsqrt_r};
    end
    if (pivblk_en) begin
      pivblk[pivblk_idx] <= fwd;
    end
  end

  // The update's broadcast register is kept once for every two lanes to bound
  // the fanout of its 36 bits.
  logic [PAIRS-1:0][3:0][35:0] pivcol;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    for (genvar p = 0; p < 4; p++) begin : g_col
      always_ff @(posedge clk) begin
        if (pivcol_en[p]) begin
          pivcol[k][p] <= chan_b;
        end
      end
    end
  end

  // snapshot elements, two rotations by the pass's first elements
  logic [1535:0]               doubled;
  logic [24 * (LANES + 1)-1:0] rotated_a;
  logic [24 * LANES-1:0]       rotated_b;

  assign doubled = {snap, snap};
  assign rotated_a = (24 * (LANES + 1))'(doubled >> (24 * rot_a));
  assign rotated_b = (24 * LANES)'(doubled >> (24 * rot_b));

  for (genvar n = 0; n < LANES; n++) begin : g_snap
    always_ff @(posedge clk) begin
      if (x_en) begin
        xa[n] <= x_step[n] ? rotated_a[24 * (n + 1) +: 24] : rotated_a[24 * n +: 24];
        xb[n] <= rotated_b[24 * n +: 24];
      end
    end
  end

  // central stage
  for (genvar n = 0; n < LANES; n++) begin : g_central
    logic [35:0] b_common;

    always_comb begin
      case (b_sel)
        B_PIVCOL: b_common = pivcol[n / 2][b_col];
        B_RSQRT:  b_common = {18'd0, rsqrt_r};
        B_PIVBLK: b_common = pivblk[b_blk];
        B_FWD:    b_common = fwd;
        B_RREG:   b_common = {18'd0, rreg};
        default:  b_common = widen12(xb[n]);
      endcase
    end

    always_comb begin
      case (a_sel[n])
        A_NEXT:   lane_a[n] = a_next[n];
        A_HOLD:   lane_a[n] = a_hold[n];
        A_PIVCOL: lane_a[n] = pivcol[n / 2][a_col[n]];
        A_RES:    lane_a[n] = res[n];
        default:  lane_a[n] = widen12(xa[n]);
      endcase
    end

    always_comb begin
      case (pre_sel[n])
        PRE_CHAN: lane_pre[n] = chan_a[n / 4];
        PRE_HOLD: lane_pre[n] = pre_hold[n];
        default:  lane_pre[n] = '0;
      endcase
    end

    assign lane_b[n] = b_common;
  end

  // write channels
  logic [NCH-1:0][63:0] wch;
  logic [NCH-1:0][30:0] diagonal;
  logic [NCH-1:0]       diagonal_valid;
  logic [30:0]          largest;

  for (genvar w = 0; w < NCH; w++) begin : g_wch
    localparam int SLOTS = (LANES - 4 * w < 4) ? LANES - 4 * w : 4;
    logic [63:0] source;

    always_comb begin
      source = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (wch_slot[w] == 2'(s)) begin
          case (wch_src[w])
            WSRC_EXACT: source = res_exact[4 * w + s];
            WSRC_HOLD:  source = {28'd0, wb_hold[4 * w + s]};
            default:    source = {28'd0, res[4 * w + s]};
          endcase
        end
      end
    end

    always_ff @(posedge clk) begin
      if (wch_load[w]) begin
        wch[w] <= source;
      end
    end

    assign diagonal[w] = source[30:0];
    assign diagonal_valid[w] = wch_load[w] & wch_diag[w];
  end

  // largest diagonal element of the covariance, written one a cycle
  always_ff @(posedge clk) begin
    if (exp_clear) begin
      largest <= '0;
    end else begin
      for (int w = 0; w < NCH; w++) begin
        if (diagonal_valid[w] && diagonal[w] > largest) begin
          largest <= diagonal[w];
        end
      end
    end
  end

  always_comb begin
    exp_a = '0;
    for (int k = 0; k < 31; k++) begin
      if (largest[k]) begin
        exp_a = 6'(k + 1);
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_wdata
    always_ff @(posedge clk) begin
      case (cov_wsel[m])
        WSEL_WCH0:  cov_wdata[m] <= wch[0];
        WSEL_WCH1:  cov_wdata[m] <= wch[NCH - 1];
        WSEL_RSQRT: cov_wdata[m] <= {46'd0, rsqrt_r};
        default:    ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (sub_wsel)
      WSEL_WCH0: sub_wdata <= wch[0];
      WSEL_WCH1: sub_wdata <= wch[NCH - 1];
      default:   ;
    endcase
  end

endmodule
