module chest_seq
  import chest_engine_pkg::*;
#(
  parameter int LANES = 6,
  parameter int LAT_RSQRT = 18,
  localparam int NCH = (LANES + 3) / 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // ready buffer sets and their diagonal loads
  input  logic                  done_valid,
  input  logic                  done_set,
  input  logic [1:0][15:0]      shadow_load,
  output logic                  busy,

  // snapshot register and correlator
  output logic                  snap_prime,
  output logic                  snap_pass_start,
  output logic                  snap_set,
  output logic                  corr_start,
  output logic                  corr_set,
  input  logic                  corr_done,
  input  logic [4:0]            tap_exp,

  // bank requests
  output logic [7:0]            cov_req,
  output logic [7:0]            cov_we,
  output logic [7:0][6:0]       cov_addr,
  output logic [7:0][1:0]       cov_chan,
  output logic [7:0][1:0]       cov_wsel,
  output logic                  tap_req,
  output logic [6:0]            tap_addr,
  output logic [1:0]            tap_chan,
  output logic                  sub_req,
  output logic                  sub_we,
  output logic [7:0]            sub_addr,
  output logic [1:0]            sub_chan,
  output logic [1:0]            sub_wsel,
  output logic                  sub_free,

  // crossbar
  output logic [NCH-1:0]        wch_load,
  output logic [NCH-1:0][1:0]   wch_slot,
  output logic [NCH-1:0][1:0]   wch_src,
  output logic [NCH-1:0]        wch_diag,
  output logic                  exp_clear,
  input  logic [5:0]            exp_a,
  output logic [LANES-1:0]      a_next_en,
  output logic [LANES-1:0]      pre_hold_en,
  output logic [LANES-1:0]      a_hold_en,
  output logic [LANES-1:0]      a_hold_res,
  output logic [LANES-1:0]      wb_hold_en,
  output logic [3:0]            pivcol_en,
  output logic                  rreg_en,
  output logic                  pivr_en,
  output logic [1:0]            pivr_idx,
  output logic                  pivblk_en,
  output logic [3:0]            pivblk_idx,
  output logic                  x_en,
  output logic [4:0]            rot_a,
  output logic [4:0]            rot_b,
  output logic [LANES-1:0]      x_step,
  output logic [LANES-1:0][2:0] a_sel,
  output logic [LANES-1:0][1:0] a_col,
  output logic [LANES-1:0][1:0] pre_sel,
  output logic [2:0]            b_sel,
  output logic [1:0]            b_col,
  output logic [3:0]            b_blk,
  output logic [2:0]            fwd_lane,
  output logic [2:0]            rsqrt_lane,

  // lanes and rsqrt
  output logic [LANES-1:0]      lane_issue,
  output logic [LANES-1:0][2:0] lane_mode,
  output logic [LANES-1:0][1:0] lane_acc,
  output logic [LANES-1:0]      lane_conj_a,
  output logic [LANES-1:0]      lane_conj_b,
  output logic [LANES-1:0]      lane_negate,
  output logic [LANES-1:0][5:0] lane_shift,
  output logic [LANES-1:0]      lane_diag,
  output logic [15:0]           diag_load,
  output logic                  rsqrt_start,
  input  logic                  rsqrt_done,

  // weights
  output logic                  upd_ready,
  output logic                  upd_half,
  output logic [5:0]            upd_exp_a,
  output logic [4:0]            upd_exp_b,
  input  logic [1:0]            half_release
);

  localparam int ELEMENTS = 528;
  localparam int PASSES = (ELEMENTS + LANES - 1) / LANES;
  localparam int LAST_LANE = ELEMENTS - 1 - (PASSES - 1) * LANES;
  localparam int PIVOT_FRAME = FRAME + LAT_RSQRT;

  // factor groups

  function automatic logic closing_of(input group_t g);
    return int'(g.first) + int'(g.count) == 32;
  endfunction

  function automatic group_t following(input group_t g);
    group_t f;
    int first;
    if (closing_of(g)) begin
      f.block = g.block + 3'd1;
      first = 4 * (int'(g.block) + 1);
    end else begin
      f.block = g.block;
      first = int'(g.first) + int'(g.count);
    end
    f.first = 5'(first);
    f.count = 4'((32 - first < LANES) ? 32 - first : LANES);
    return f;
  endfunction

  function automatic group_info_t describe(input group_t g);
    group_info_t d;
    d = '0;
    d.g = g;
    for (int n = 0; n < 8; n++) begin
      int row;
      row = int'(g.first) + n;
      d.valid[n] = n < int'(g.count) && n < LANES;
      d.pivot[n] = (row >> 2) == int'(g.block);
      d.q[n] = 2'(row);
      d.block_row[n] = 3'(row >> 2);
    end
    for (int c = 0; c < 4; c++) begin
      int row;
      row = 4 * int'(g.block) + c;
      d.has_pivot[c] = row >= int'(g.first) && row < int'(g.first) + int'(g.count);
      // the pivot row is in the group and some row below it waits for r
      d.pivot_frame[c] = row >= int'(g.first) && row < int'(g.first) + int'(g.count) - 1;
      d.pivot_lane[c] = 3'(row - int'(g.first));
    end
    d.closing = closing_of(g);
    return d;
  endfunction

  localparam group_info_t FIRST_GROUP = describe('{block: 3'd0, first: 5'd0, count: 4'(LANES)});

  function automatic int row_of(input group_info_t g, input int n);
    return 4 * int'(g.block_row[n[2:0]]) + int'(g.q[n[2:0]]);
  endfunction

  function automatic logic in_group(input group_info_t g, input int n);
    return n >= 0 && n < 8 && g.valid[n[2:0]];
  endfunction

  function automatic logic pivot_row(input group_info_t g, input int n);
    return g.pivot[n[2:0]];
  endfunction

  function automatic logic needs(input group_info_t g, input int n, input int c);
    return in_group(g, n) && (!g.pivot[n[2:0]] || int'(g.q[n[2:0]]) >= c);
  endfunction

  function automatic logic diagonal(input group_info_t g, input int n, input int c);
    return in_group(g, n) && g.pivot[n[2:0]] && int'(g.q[n[2:0]]) == c;
  endfunction

  function automatic logic produces(input group_info_t g, input int n, input int c);
    return needs(g, n, c) && !diagonal(g, n, c);
  endfunction

  function automatic logic has_pivot(input group_info_t g, input int c);
    return c >= 0 && c <= 3 && g.has_pivot[c[1:0]];
  endfunction

  function automatic logic [2:0] pivot_lane(input group_info_t g, input int c);
    return g.pivot_lane[c[1:0]];
  endfunction

  function automatic logic pivot_frame(input group_info_t g, input int c);
    return c >= 0 && c <= 3 && g.pivot_frame[c[1:0]];
  endfunction

  function automatic logic closing(input group_info_t g);
    return g.closing;
  endfunction

  function automatic logic [3:0] cov_bank(input int hi, input int lo);
    return 4'(((hi >> 2) - (lo >> 2)) & 7);
  endfunction

  function automatic logic [7:0] cov_word(input int hi, input int lo);
    return 8'(16 * (lo >> 2) + 4 * (hi & 3) + (lo & 3));
  endfunction

  function automatic lane_op_t make_op(input logic [2:0] mode, input int acc, input logic [2:0] a_src,
                                       input int col, input logic [1:0] pre_src, input logic conj_a,
                                       input logic conj_b, input logic negate, input logic [1:0] shift,
                                       input logic diag);
    lane_op_t op;
    op.issue = 1'b1;
    op.mode = mode;
    op.acc = 2'(acc);
    op.conj_a = conj_a;
    op.conj_b = conj_b;
    op.negate = negate;
    op.shift = shift;
    op.diag = diag;
    op.a_sel = a_src;
    op.a_col = 2'(col);
    op.pre_sel = pre_src;
    return op;
  endfunction

  function automatic read_t make_read(input logic [3:0] macro, input int addr, input logic [2:0] dest,
                                      input int slot, input int acc, input logic [1:0] shift, input logic diag);
    read_t r;
    r.valid = 1'b1;
    r.macro = macro;
    r.addr = 8'(addr);
    r.dest = dest;
    r.slot = 2'(slot);
    r.acc = 2'(acc);
    r.shift = shift;
    r.diag = diag;
    return r;
  endfunction

  function automatic write_t make_write(input logic [3:0] macro, input int addr, input int slot,
                                        input logic [1:0] src, input logic diag);
    write_t w;
    w.valid = 1'b1;
    w.macro = macro;
    w.addr = 8'(addr);
    w.slot = 2'(slot);
    w.src = src;
    w.diag = diag;
    return w;
  endfunction

  // substitution rows: group rows run up from first (forward) or down from it (back)
  function automatic int sub_row(input logic back, input int first, input int q);
    return back ? first - q : first + q;
  endfunction

  function automatic logic [7:0] sub_word(input logic half, input int t, input int i);
    return {half, 2'(t), 5'(i)};
  endfunction

  function automatic logic [7:0] tap_word(input int t, input int i);
    return 8'(32 * t + 8 * (i >> 3) + 7 - (i & 7));
  endfunction

  // update queue and phase

  typedef enum logic [2:0] {
    S_IDLE,
    S_COV,
    S_FACTOR,
    S_FORWARD_WAIT,
    S_FORWARD,
    S_BACK
  } phase_t;

  phase_t      phase;
  logic [1:0]  queued;
  logic [1:0]  queue_set;
  logic        set_q;
  logic        half_q;
  logic [1:0]  half_busy;
  logic        corr_seen;
  logic [4:0]  exp_b;
  logic [1:0]  forward_wait;

  // events of the slot being prepared
  lane_op_t [LANES-1:0] ev_op;
  read_t [NCH:0]        ev_rd;
  write_t [NCH-1:0]     ev_wr;
  logic                 ev_rwr;
  logic [6:0]           ev_rwr_addr;
  logic [2:0]           ev_b_sel;
  logic [1:0]           ev_b_col;
  logic [3:0]           ev_b_blk;
  logic [2:0]           ev_fwd;
  logic [LANES-1:0]     ev_a_hold_en;
  logic [LANES-1:0]     ev_a_hold_res;
  logic [LANES-1:0]     ev_wb_hold_en;
  logic                 ev_pivr_en;
  logic [1:0]           ev_pivr_idx;
  logic                 ev_pivblk_en;
  logic [3:0]           ev_pivblk_idx;
  logic                 ev_x_en;
  logic [4:0]           ev_rot_a;
  logic [4:0]           ev_rot_b;
  logic [LANES-1:0]     ev_x_step;
  logic                 ev_prime;
  logic                 ev_pass_start;
  logic                 ev_corr_start;
  logic                 ev_rsqrt_start;
  logic [2:0]           ev_rsqrt_lane;
  logic                 ev_ready;
  logic                 ev_clash;

  // covariance
  logic        cov_priming;
  logic [3:0]  cov_t;
  logic        cov_running;
  logic [7:0]  cov_p;
  logic [7:0]  cov_v;
  logic [9:0]  cov_e;

  // factor window, chain frames and rsqrt write-back
  logic        fw_running;
  logic [4:0]  fw_w;
  logic        fc_running;
  logic        fc_waiting;
  logic [5:0]  fc_wait;
  logic [2:0]  fc_c;
  logic [5:0]  fc_x;
  group_info_t cur;
  group_info_t prv;
  group_info_t nxt;
  logic        cur_first;
  logic        prv_defer;
  logic        nxt_valid;
  logic        rw_armed;
  logic        rw_busy;
  logic [4:0]  rw_count;
  logic [2:0]  rw_block;
  logic [1:0]  rw_col;
  logic [2:0]  rw_lane;

  // update counter, shared by the factor and the substitution
  localparam logic [1:0] UP_FACTOR = 2'd0;
  localparam logic [1:0] UP_FORWARD = 2'd1;
  localparam logic [1:0] UP_BACK = 2'd2;

  logic        up_pending;
  logic [5:0]  up_delay;
  logic        up_running;
  logic [1:0]  up_mode;
  group_info_t up_group;
  logic [4:0]  up_first;
  logic [3:0]  up_count;
  logic [5:0]  up_periods;
  logic [5:0]  up_m;
  logic [1:0]  up_p;
  logic [2:0]  op_delay;
  logic        op_running;
  logic [5:0]  op_m;
  logic [1:0]  op_p;
  logic [2:0]  op_last;

  // substitution window and row frames
  logic        sw_running;
  logic        sw_back;
  logic [4:0]  sw_j;
  logic        sc_running;
  logic        sc_back;
  logic [3:0]  sc_q;
  logic [3:0]  sc_x;
  logic [4:0]  sc_first;
  logic [3:0]  sc_count;
  logic        sc_nxt_valid;
  logic [4:0]  sc_nxt_first;
  logic [3:0]  sc_nxt_count;

  // event logic

  logic [5:0] frame_length;
  logic [5:0] rndprod_slot;
  logic [5:0] stall;
  logic [5:0] stall_first;

  assign frame_length = pivot_frame(cur, int'(fc_c)) ? 6'(PIVOT_FRAME) : 6'(FRAME);
  assign rndprod_slot = pivot_frame(cur, int'(fc_c)) ? 6'(6 + LAT_RSQRT) : 6'd6;

  // covariance pass state, read by the event decode below
  logic [4:0]             cov_rot_a;
  logic [4:0]             cov_rot_b;
  logic [LANES-1:0]       cov_step;
  logic [LANES-1:0]       cov_valid;
  logic [LANES-1:0]       cov_wrap;
  logic [LANES-1:0]       cov_wvalid;
  logic [LANES-1:0]       cov_wdiag;
  logic [LANES-1:0][2:0]  cov_wbank;
  logic [LANES-1:0][6:0]  cov_wword;

  // The deferred product of column 3 needs r of column 3, so the next group waits when that r comes
  // from this group's own rsqrt.
  always_comb begin
    stall = '0;
    stall_first = '0;
    if (pivot_frame(cur, 3)) begin
      stall = (LAT_RSQRT + 3 - 16 * int'(nxt.g.block) > 0) ? 6'(LAT_RSQRT + 3 - 16 * int'(nxt.g.block)) : 6'd0;
      stall_first = 6'(LAT_RSQRT + 1);
    end
  end

  always_comb begin
    int n;
    int c;
    int k;
    int p;
    int i;
    int m;
    int x;
    int source;
    int target;
    logic due;
    int s;
    int t;
    int q;
    int row;
    int lane;
    int tt;

    n = 0;
    c = 0;
    k = 0;
    p = 0;
    i = 0;
    m = 0;
    x = 0;
    source = 0;
    target = 0;
    due = '0;
    s = 0;
    t = 0;
    q = 0;
    row = 0;
    lane = 0;
    tt = 0;
    ev_op = '0;
    ev_rd = '0;
    ev_wr = '0;
    ev_rwr = 1'b0;
    ev_rwr_addr = '0;
    ev_b_sel = B_PIVCOL;
    ev_b_col = '0;
    ev_b_blk = '0;
    ev_fwd = '0;
    ev_a_hold_en = '0;
    ev_a_hold_res = '0;
    ev_wb_hold_en = '0;
    ev_pivr_en = 1'b0;
    ev_pivr_idx = '0;
    ev_pivblk_en = 1'b0;
    ev_pivblk_idx = '0;
    ev_x_en = 1'b0;
    ev_rot_a = '0;
    ev_rot_b = '0;
    ev_x_step = '0;
    ev_prime = 1'b0;
    ev_pass_start = 1'b0;
    ev_corr_start = 1'b0;
    ev_rsqrt_start = 1'b0;
    ev_rsqrt_lane = '0;
    ev_ready = 1'b0;
    ev_clash = 1'b0;

    // covariance: prime, then passes of 129 slots; slot 0 of a pass has snapshot 0 in the register
    if (cov_priming) begin
      ev_prime = cov_t == 4'd0;
      ev_pass_start = cov_t == 4'd7;
    end

    if (cov_running) begin
      if (int'(cov_p) < PASSES && cov_v <= 8'd127) begin
        ev_x_en = 1'b1;
        ev_rot_b = cov_rot_b;
        ev_rot_a = cov_rot_a;
        ev_x_step = cov_step;
      end
      if (int'(cov_p) < PASSES && cov_v >= 8'd1 && cov_v <= 8'd128) begin
        for (n = 0; n < LANES; n++) begin
          if (cov_valid[n]) begin
            ev_op[n] = make_op(cov_v == 8'd1 ? MODE_LOADMAC : MODE_MAC, int'(cov_p[0]), A_SNAP, 0, PRE_ZERO,
                               cov_wrap[n], !cov_wrap[n], 1'b0, SHIFT_NONE, 1'b0);
          end
        end
        ev_b_sel = B_SNAP;
      end
      if (cov_p != 8'd0 && cov_v == 8'd0) begin
        for (n = 0; n < LANES; n++) begin
          if (cov_wvalid[n]) begin
            ev_op[n] = make_op(MODE_RNDACC, cov_p[0] ? 0 : 1, A_RES, 0, PRE_ZERO, 1'b0, 1'b0, 1'b0, SHIFT_NONE,
                               1'b0);
          end
        end
      end
      if (cov_p != 8'd0 && cov_v >= 8'd6 && int'(cov_v) < 6 + LANES) begin
        for (n = 0; n < LANES; n++) begin
          if (int'(cov_v) == 6 + n && cov_wvalid[n]) begin
            ev_clash = ev_clash | ev_wr[n / 4].valid;
            ev_wr[n / 4] = make_write({1'b0, cov_wbank[n]}, int'(cov_wword[n]), n % 4, WSRC_EXACT, cov_wdiag[n]);
          end
        end
      end
      ev_pass_start = int'(cov_p) + 1 < PASSES && cov_v == 8'd126;
      ev_corr_start = int'(cov_p) == PASSES - 1 && cov_v == 8'd125;
    end

    // factor, first group's preload window
    if (fw_running && fw_w <= 5'd15) begin
      for (int ch = 0; ch < NCH; ch++) begin
        n = 4 * ch + int'(fw_w[1:0]);
        c = int'(fw_w[3:2]);
        if (needs(FIRST_GROUP, n, c)) begin
          ev_clash = ev_clash | ev_rd[ch].valid;
          ev_rd[ch] = make_read(cov_bank(n, c), int'(cov_word(n, c)), DEST_LOAD, n % 4, c, SHIFT_EXP_A, n == c);
        end
      end
    end

    // update: reads one period ahead of the operations
    if (up_running) begin
      p = int'(up_p);
      if (up_mode == UP_FACTOR) begin
        k = int'(up_m);
        ev_clash = ev_clash | ev_rd[NCH].valid;
        ev_rd[NCH] = make_read(cov_bank(4 * int'(up_group.g.block) + p, k),
                               int'(cov_word(4 * int'(up_group.g.block) + p, k)), DEST_PIVCOL, p, 0, SHIFT_NONE,
                               1'b0);
        for (int ch = 0; ch < NCH; ch++) begin
          n = 4 * ch + p;
          if (in_group(up_group, n) && !pivot_row(up_group, n)) begin
            ev_clash = ev_clash | ev_rd[ch].valid;
            ev_rd[ch] = make_read(cov_bank(row_of(up_group, n), k), int'(cov_word(row_of(up_group, n), k)),
                                  DEST_NEXT, p, 0, SHIFT_NONE, 1'b0);
          end
        end
      end else begin
        k = (up_mode == UP_BACK) ? 31 - int'(up_m) : int'(up_m);
        ev_clash = ev_clash | ev_rd[NCH].valid;
        ev_rd[NCH] = make_read(MACRO_SUB, int'(sub_word(half_q, p, k)), DEST_PIVCOL, p, 0, SHIFT_NONE, 1'b0);
        for (int ch = 0; ch < NCH; ch++) begin
          n = 4 * ch + p;
          i = sub_row(up_mode == UP_BACK, int'(up_first), n);
          if (n < int'(up_count)) begin
            if (up_mode == UP_BACK) begin
              ev_clash = ev_clash | ev_rd[ch].valid;
              ev_rd[ch] = make_read(cov_bank(k, i), int'(cov_word(k, i)), DEST_NEXT, p, 0, SHIFT_NONE, 1'b0);
            end else begin
              ev_clash = ev_clash | ev_rd[ch].valid;
              ev_rd[ch] = make_read(cov_bank(i, k), int'(cov_word(i, k)), DEST_NEXT, p, 0, SHIFT_NONE, 1'b0);
            end
          end
        end
      end
    end

    if (op_running && !(op_m + 6'd1 == up_periods && op_last_gap(up_mode, op_last))) begin
      p = op_last_p(op_m + 6'd1 == up_periods, op_last, op_p);
      m = int'(op_m);
      ev_b_sel = B_PIVCOL;
      ev_b_col = 2'(p);
      for (n = 0; n < LANES; n++) begin
        if (up_mode == UP_FACTOR) begin
          if (in_group(up_group, n) && !pivot_row(up_group, n)) begin
            ev_clash = ev_clash | ev_op[n].issue;
            ev_op[n] = make_op((m == 0 && p == 3) ? MODE_LOADMAC : MODE_MAC, p, p == 0 ? A_NEXT : A_HOLD, 0,
                               PRE_HOLD, 1'b0, 1'b1, 1'b1, SHIFT_EXP_A, 1'b0);
            ev_a_hold_en[n] = p == 0;
          end else if (in_group(up_group, n) && (row_of(up_group, n) & 3) >= p) begin
            ev_clash = ev_clash | ev_op[n].issue;
            ev_op[n] = make_op((m == 0 && p == 3) ? MODE_LOADMAC : MODE_MAC, p, A_PIVCOL, row_of(up_group, n) & 3,
                               PRE_HOLD, 1'b0, 1'b1, 1'b1, SHIFT_EXP_A, p == 3);
          end
        end else if (n < int'(up_count)) begin
          ev_clash = ev_clash | ev_op[n].issue;
          ev_op[n] = make_op(MODE_MAC, p, p == 0 ? A_NEXT : A_HOLD, 0, PRE_ZERO, up_mode == UP_BACK, 1'b0, 1'b1,
                             SHIFT_NONE, 1'b0);
          ev_a_hold_en[n] = p == 0;
        end
      end
    end

    // factor chain frames
    if (fc_running) begin
      c = int'(fc_c);
      x = int'(fc_x);

      if (x == 0 && c <= 3) begin
        for (n = 0; n < LANES; n++) begin
          if (needs(cur, n, c)) begin
            ev_clash = ev_clash | ev_op[n].issue;
            ev_op[n] = make_op(MODE_RNDACC, c, A_RES, 0, PRE_ZERO, 1'b0, 1'b0, 1'b0, SHIFT_NONE, 1'b0);
          end
        end
      end

      if (c == 0 && x == 1 && cur.g.block == 3'd0 && !cur_first) begin
        for (n = 0; n < LANES; n++) begin
          if (needs(cur, n, 3)) begin
            ev_clash = ev_clash | ev_op[n].issue;
            ev_op[n] = make_op(MODE_LOAD, 3, A_RES, 0, PRE_HOLD, 1'b0, 1'b0, 1'b0, SHIFT_EXP_A, diagonal(cur, n, 3));
          end
        end
      end


      if (x == 6 && c <= 3 && pivot_frame(cur, c)) begin
        for (n = 0; n < LANES; n++) begin
          if (produces(cur, n, c)) begin
            ev_a_hold_en[n] = 1'b1;
            ev_a_hold_res[n] = 1'b1;
          end
        end
      end

      if (fc_x == rndprod_slot && (c <= 2 || (c == 3 && closing(cur)))) begin
        for (n = 0; n < LANES; n++) begin
          if (produces(cur, n, c)) begin
            ev_clash = ev_clash | ev_op[n].issue;
            ev_op[n] = make_op(MODE_RNDPROD, 0, pivot_frame(cur, c) ? A_HOLD : A_RES, 0, PRE_ZERO, 1'b0, 1'b0,
                               1'b0, SHIFT_NONE, 1'b0);
          end
        end
        ev_b_sel = pivot_frame(cur, c) ? B_RSQRT : B_PIVBLK;
        ev_b_blk = 4'(c);
      end

      // products of column c - 1 with the pivot rows' new elements: c + 1 at the frame's end, c + 2 and
      // c + 3 in the next frame's slots 1 and 2
      for (int step = 0; step < 3; step++) begin
        source = (step == 0) ? c : c - 1;
        target = (step == 0) ? c + 1 : c + step;
        due = (step == 0) ? (fc_x == frame_length - 6'd1) : (x == step);
        if (due && source >= 0 && source <= 2 && target <= 3) begin
          if (has_pivot(cur, target)) begin
            ev_b_sel = B_FWD;
            ev_fwd = pivot_lane(cur, target);
            ev_pivblk_en = 1'b1;
            ev_pivblk_idx = pivblk_l(2'(target), 2'(source));
          end else begin
            ev_b_sel = B_PIVBLK;
            ev_b_blk = pivblk_l(2'(target), 2'(source));
          end
          for (n = 0; n < LANES; n++) begin
            if (produces(cur, n, source) && needs(cur, n, target)) begin
              ev_clash = ev_clash | ev_op[n].issue;
              ev_op[n] = make_op(MODE_MAC, target, A_RES, 0, PRE_ZERO, 1'b0, 1'b1, 1'b1, SHIFT_NONE, 1'b0);
            end
          end
        end
      end

      // own writes of the previous column, two cycles ahead of slots 2 to 5
      if (c >= 1 && (c <= 2 || closing(cur)) && x <= 3) begin
        for (int w = 0; w < NCH; w++) begin
          n = 4 * w + x;
          if (produces(cur, n, c - 1)) begin
            ev_clash = ev_clash | ev_wr[w].valid;
            ev_wr[w] = make_write(cov_bank(row_of(cur, n), 4 * int'(cur.g.block)),
                                  int'(cov_word(row_of(cur, n), 4 * int'(cur.g.block) + c - 1)), x, WSRC_RES, 1'b0);
          end
        end
      end

      // the previous group's column 2 and 3, deferred to this group's first two frames
      if (prv_defer && c == 0 && x >= 6 && x <= 9) begin
        for (int w = 0; w < NCH; w++) begin
          n = 4 * w + x - 6;
          if (produces(prv, n, 2)) begin
            ev_clash = ev_clash | ev_wr[w].valid;
            ev_wr[w] = make_write(cov_bank(row_of(prv, n), 4 * int'(prv.g.block)),
                                  int'(cov_word(row_of(prv, n), 4 * int'(prv.g.block) + 2)), n % 4, WSRC_HOLD, 1'b0);
          end
        end
      end
      if (prv_defer && c == 0 && x == DEFER_RNDPROD_SLOT) begin
        for (n = 0; n < LANES; n++) begin
          if (produces(prv, n, 3)) begin
            ev_clash = ev_clash | ev_op[n].issue;
            ev_op[n] = make_op(MODE_RNDPROD, 0, A_RES, 0, PRE_ZERO, 1'b0, 1'b0, 1'b0, SHIFT_NONE, 1'b0);
          end
        end
        ev_b_sel = B_PIVBLK;
        ev_b_blk = 4'd3;
      end
      if (prv_defer && c == 0 && x == DEFER_CAPTURE_SLOT) begin
        for (n = 0; n < LANES; n++) begin
          ev_wb_hold_en[n] = produces(prv, n, 3);
        end
      end
      if (prv_defer && c == 1 && x >= 7 && x <= 10) begin
        for (int w = 0; w < NCH; w++) begin
          n = 4 * w + x - 7;
          if (produces(prv, n, 3)) begin
            ev_clash = ev_clash | ev_wr[w].valid;
            ev_wr[w] = make_write(cov_bank(row_of(prv, n), 4 * int'(prv.g.block)),
                                  int'(cov_word(row_of(prv, n), 4 * int'(prv.g.block) + 3)), n % 4, WSRC_HOLD, 1'b0);
          end
        end
      end
      if (c == 3 && x == 0 && !closing(cur)) begin
        for (n = 0; n < LANES; n++) begin
          ev_wb_hold_en[n] = produces(cur, n, 2);
        end
      end

      // the next group's preloads: columns 0 to 2 into the lanes, column 3 into the hold register
      if (nxt_valid && c <= 2) begin
        for (int ch = 0; ch < NCH; ch++) begin
          s = (c == 0) ? x - 4 : (x == 0 ? 3 : x - 6);
          n = 4 * ch + s;
          if (((c == 0 && x >= 4 && x <= 7) || (c > 0 && (x == 0 || (x >= 6 && x <= 8)))) && needs(nxt, n, c)) begin
            ev_clash = ev_clash | ev_rd[ch].valid;
            ev_rd[ch] = make_read(cov_bank(row_of(nxt, n), 4 * int'(nxt.g.block)),
                                  int'(cov_word(row_of(nxt, n), 4 * int'(nxt.g.block) + c)), DEST_LOAD, s, c,
                                  SHIFT_EXP_A, diagonal(nxt, n, c));
          end
          n = 4 * ch + x;
          if (c == 0 && x <= 3 && needs(nxt, n, 3)) begin
            ev_clash = ev_clash | ev_rd[ch].valid;
            ev_rd[ch] = make_read(cov_bank(row_of(nxt, n), 4 * int'(nxt.g.block)),
                                  int'(cov_word(row_of(nxt, n), 4 * int'(nxt.g.block) + 3)), DEST_HOLD, x, 3,
                                  SHIFT_NONE, 1'b0);
          end
        end
      end
    end

    // r of a column: the rsqrt starts six slots after the column's RNDACC, and r goes into the pivot
    // block register and bank 0 when it is done
    if (rw_armed && rw_count == 5'd0) begin
      ev_rsqrt_start = 1'b1;
      ev_rsqrt_lane = rw_lane;
    end
    if (rw_busy && rw_count == 5'd0) begin
      ev_pivr_en = 1'b1;
      ev_pivr_idx = rw_col;
      ev_rwr = 1'b1;
      ev_rwr_addr = 7'(16 * int'(rw_block) + 5 * int'(rw_col));
    end

    // substitution window
    if (sw_running) begin
      n = int'(sw_j[4:2]);
      t = int'(sw_j[1:0]);
      i = sw_back ? 31 - n : n;
      if (sw_back) begin
        ev_clash = ev_clash | ev_rd[n / 4].valid;
        ev_rd[n / 4] = make_read(MACRO_SUB, int'(sub_word(half_q, t, i)), DEST_LOAD, n % 4, t, SHIFT_16, 1'b0);
      end else begin
        ev_clash = ev_clash | ev_rd[n / 4].valid;
        ev_rd[n / 4] = make_read(MACRO_TAPS, int'(tap_word(t, i)), DEST_LOAD, n % 4, t, SHIFT_EXP_B, 1'b0);
      end
    end

    // substitution chain: row q in slots 0 to 12 of its frame, its last steps in the next frame
    if (sc_running) begin
      q = int'(sc_q);
      x = int'(sc_x);
      i = sub_row(sc_back, int'(sc_first), q);

      if (q < int'(sc_count)) begin
        if (x == 2) begin
          ev_clash = ev_clash | ev_rd[NCH].valid;
          ev_rd[NCH] = make_read(4'd0, 16 * (i >> 2) + 5 * (i & 3), DEST_RREG, 0, 0, SHIFT_NONE, 1'b0);
        end
        if (x >= 4 && x <= 7) begin
          for (int w = 0; w < NCH; w++) begin
            n = 4 * w + x - 4;
            row = sub_row(sc_back, int'(sc_first), n);
            if (n > q && n < int'(sc_count)) begin
              if (sc_back) begin
                ev_clash = ev_clash | ev_rd[w].valid;
                ev_rd[w] = make_read(cov_bank(i, row), int'(cov_word(i, row)), DEST_NEXT, n % 4, 0, SHIFT_NONE,
                                     1'b0);
              end else begin
                ev_clash = ev_clash | ev_rd[w].valid;
                ev_rd[w] = make_read(cov_bank(row, i), int'(cov_word(row, i)), DEST_NEXT, n % 4, 0, SHIFT_NONE,
                                     1'b0);
              end
            end
          end
        end
        t = (x == 0) ? 0 : (x == 3) ? 1 : (x == 5) ? 2 : (x == 8) ? 3 : -1;
        if (t >= 0) begin
          ev_clash = ev_clash | ev_op[q].issue;
          ev_op[q] = make_op(MODE_RNDACC, t, A_RES, 0, PRE_ZERO, 1'b0, 1'b0, 1'b0, SHIFT_NONE, 1'b0);
        end
        if (x == 6 || x == 9 || x == 11) begin
          ev_clash = ev_clash | ev_op[q].issue;
          ev_op[q] = make_op(MODE_RNDPROD, 0, A_RES, 0, PRE_ZERO, 1'b0, 1'b0, 1'b0, SHIFT_NONE, 1'b0);
          ev_b_sel = B_RREG;
        end
      end

      if (q >= 1 && x == 1) begin
        ev_clash = ev_clash | ev_op[q - 1].issue;
        ev_op[q - 1] = make_op(MODE_RNDPROD, 0, A_RES, 0, PRE_ZERO, 1'b0, 1'b0, 1'b0, SHIFT_NONE, 1'b0);
        ev_b_sel = B_RREG;
      end

      // a solved element: write it and take it from every later row of the group
      for (int r = 0; r < 2; r++) begin
        lane = q - r;
        tt = (r == 0) ? ((x == 12) ? 0 : -1) : ((x == 2) ? 1 : (x == 4) ? 2 : (x == 7) ? 3 : -1);
        row = sub_row(sc_back, int'(sc_first), lane);
        if (tt >= 0 && lane >= 0 && lane < int'(sc_count)) begin
          ev_clash = ev_clash | ev_wr[lane / 4].valid;
          ev_wr[lane / 4] = make_write(MACRO_SUB, int'(sub_word(half_q, tt, row)), lane % 4, WSRC_RES, 1'b0);
          ev_b_sel = B_FWD;
          ev_fwd = 3'(lane);
          for (n = 0; n < LANES; n++) begin
            if (n > lane && n < int'(sc_count)) begin
              ev_clash = ev_clash | ev_op[n].issue;
              ev_op[n] = make_op(MODE_MAC, tt, tt == 0 ? A_NEXT : A_HOLD, 0, PRE_ZERO, sc_back, 1'b0, 1'b1,
                                 SHIFT_NONE, 1'b0);
              ev_a_hold_en[n] = tt == 0;
            end
          end
        end
      end

      // the next group's preload on the lane whose row is done
      if (q >= 1 && sc_nxt_valid && q - 1 < int'(sc_nxt_count)) begin
        lane = q - 1;
        row = sub_row(sc_back, int'(sc_nxt_first), lane);
        t = (x == 0) ? 0 : (x == 2) ? 1 : (x == 3) ? 2 : (x == 8) ? 3 : -1;
        if (t >= 0) begin
          if (sc_back) begin
            ev_clash = ev_clash | ev_rd[lane / 4].valid;
            ev_rd[lane / 4] = make_read(MACRO_SUB, int'(sub_word(half_q, t, row)), DEST_LOAD, lane % 4, t, SHIFT_16,
                                        1'b0);
          end else begin
            ev_clash = ev_clash | ev_rd[lane / 4].valid;
            ev_rd[lane / 4] = make_read(MACRO_TAPS, int'(tap_word(t, row)), DEST_LOAD, lane % 4, t, SHIFT_EXP_B,
                                        1'b0);
          end
        end
      end

      if (q == int'(sc_count) && x == 10 && !sc_nxt_valid && sc_back) begin
        ev_ready = 1'b1;
      end
    end
  end

  function automatic logic op_last_gap(input logic [1:0] mode, input logic [2:0] last);
    // last period: factor p0 - p1 p2 p3, substitution p0 - p1 p2 - p3
    if (mode == UP_FACTOR) begin
      return last == 3'd1;
    end
    return last == 3'd1 || last == 3'd4;
  endfunction

  function automatic int op_last_p(input logic is_last, input logic [2:0] last, input logic [1:0] p);
    if (!is_last) begin
      return int'(p);
    end
    case (last)
      3'd0: return 0;
      3'd2: return 1;
      3'd3: return 2;
      default: return 3;
    endcase
  endfunction

  // state

  logic up_trigger;
  logic [5:0] up_trigger_delay;
  logic chain_start;
  logic sub_chain_start;
  logic sub_window_start;
  logic factor_window_start;

  always_comb begin
    factor_window_start = cov_running && cov_p == 8'(PASSES) && int'(cov_v) == 8 + LAST_LANE;
    up_trigger = 1'b0;
    up_trigger_delay = '0;
    if (fc_running && nxt_valid && nxt.g.block != 3'd0) begin
      if (!closing(cur) && fc_c == 3'd2 && fc_x == frame_length - 6'd5) begin
        up_trigger = 1'b1;
        up_trigger_delay = stall;
      end
      if (closing(cur) && fc_c == 3'd4 && fc_x == 6'd5) begin
        up_trigger = 1'b1;
      end
    end
    chain_start = (fw_running && fw_w == 5'd18)
                  || (op_running && up_mode == UP_FACTOR && op_m + 6'd1 == up_periods && op_last == 3'd0)
                  || (fc_waiting && fc_wait == 6'd1);
    sub_chain_start = (sw_running && {1'b0, sw_j} == 6'(4 * LANES - 5))
                      || (op_running && up_mode != UP_FACTOR && op_m + 6'd1 == up_periods && op_last == 3'd0);
    sub_window_start = (phase == S_FORWARD_WAIT && forward_wait == 2'd0 && (corr_seen || corr_done) && !half_busy[half_q])
                       || (phase == S_FORWARD && sc_running && sc_q == sc_count && sc_x == 4'd9 && !sc_nxt_valid);
  end

  // queue and phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= S_IDLE;
      queued <= '0;
      queue_set <= '0;
      set_q <= 1'b0;
      half_q <= 1'b0;
      half_busy <= '0;
      corr_seen <= 1'b0;
      forward_wait <= '0;
    end else begin
      logic [1:0] count;
      logic [1:0] sets;
      count = queued;
      sets = queue_set;
      if (phase == S_IDLE && count != 2'd0) begin
        count = count - 2'd1;
        sets = {1'b0, sets[1]};
      end
      if (done_valid) begin
        sets[count[0]] = done_set;
        count = count + 2'd1;
      end
      queued <= count;
      queue_set <= sets;

      half_busy <= (half_busy & ~half_release) | ({1'b0, ev_ready} << half_q);
      if (corr_done) begin
        corr_seen <= 1'b1;
      end

      case (phase)
        S_IDLE: begin
          if (queued != 2'd0) begin
            phase <= S_COV;
            set_q <= queue_set[0];
            corr_seen <= 1'b0;
          end
        end
        S_COV: begin
          if (factor_window_start) begin
            phase <= S_FACTOR;
          end
        end
        S_FACTOR: begin
          if (ev_rwr && rw_block == 3'd7 && rw_col == 2'd3) begin
            phase <= S_FORWARD_WAIT;
            forward_wait <= 2'd1;
          end
        end
        S_FORWARD_WAIT: begin
          if (forward_wait != 2'd0) begin
            forward_wait <= forward_wait - 2'd1;
          end else if (sub_window_start) begin
            phase <= S_FORWARD;
          end
        end
        S_FORWARD: begin
          if (sub_window_start) begin
            phase <= S_BACK;
          end
        end
        default: begin
          if (ev_ready) begin
            phase <= S_IDLE;
            half_q <= ~half_q;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diag_load <= '0;
      exp_b <= '0;
    end else begin
      if (phase == S_IDLE && queued != 2'd0) begin
        diag_load <= shadow_load[queue_set[0]];
      end
      if (corr_done) begin
        exp_b <= tap_exp;
      end
    end
  end

  // covariance: the lanes' elements of the next pass, and the write addresses of this one
  logic [9:0]             next_e;

  assign next_e = cov_priming ? 10'd0 : cov_e + 10'(LANES);

  // Element e = 32 lag + m has row m + lag and column m, or with the wrap (the carry of m + lag) row m and
  // column m + lag - 32. cov_e holds for a whole pass, so the facts go through two register stages and are
  // two cycles old, but still right, when the pass ends.
  logic [LANES-1:0][9:0]  next_elem;
  logic [LANES-1:0][9:0]  this_elem;
  logic [LANES-1:0]       next_step_q;
  logic [LANES-1:0]       next_valid_q;
  logic [LANES-1:0]       next_wrap_q;
  logic [LANES-1:0]       this_diag_q;
  logic [LANES-1:0][2:0]  this_bank_q;
  logic [LANES-1:0][6:0]  this_word_q;
  logic [4:0]             next_rot_a_q;
  logic [4:0]             next_rot_b_q;
  logic [9:0]             next_e_q;

  always_ff @(posedge clk) begin
    next_e_q <= next_e;
    for (int n = 0; n < LANES; n++) begin
      next_elem[n] <= next_e + 10'(n);
      this_elem[n] <= cov_e + 10'(n);
    end
  end

  always_ff @(posedge clk) begin
    next_rot_a_q <= next_e_q[4:0] + next_e_q[9:5];
    next_rot_b_q <= next_e_q[4:0];
    for (int n = 0; n < LANES; n++) begin
      logic [5:0] sum;
      logic [4:0] row;
      logic [4:0] column;
      sum = {1'b0, next_elem[n][4:0]} + {1'b0, next_elem[n][9:5]};
      next_step_q[n] <= {1'b0, next_e_q[4:0]} + 6'(n) >= 6'd32;
      next_valid_q[n] <= next_elem[n] < 10'(ELEMENTS);
      next_wrap_q[n] <= sum[5];
      sum = {1'b0, this_elem[n][4:0]} + {1'b0, this_elem[n][9:5]};
      row = sum[5] ? this_elem[n][4:0] : sum[4:0];
      column = sum[5] ? sum[4:0] : this_elem[n][4:0];
      this_diag_q[n] <= this_elem[n][9:5] == 5'd0;
      this_bank_q[n] <= row[4:2] - column[4:2];
      this_word_q[n] <= {column[4:2], row[1:0], column[1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if ((cov_priming && cov_t == 4'd9) || (cov_running && cov_v == 8'd128)) begin
      cov_rot_a <= next_rot_a_q;
      cov_rot_b <= next_rot_b_q;
      cov_step <= next_step_q;
      cov_valid <= next_valid_q;
      cov_wrap <= next_wrap_q;
      cov_wvalid <= cov_priming ? '0 : cov_valid;
      cov_wdiag <= this_diag_q;
      cov_wbank <= this_bank_q;
      cov_wword <= this_word_q;
    end
  end

  // covariance counters
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_priming <= 1'b0;
      cov_running <= 1'b0;
    end else begin
      if (phase == S_IDLE && queued != 2'd0) begin
        cov_priming <= 1'b1;
        cov_t <= '0;
      end else if (cov_priming) begin
        cov_t <= cov_t + 4'd1;
        if (cov_t == 4'd9) begin
          cov_priming <= 1'b0;
          cov_running <= 1'b1;
          cov_p <= '0;
          cov_v <= '0;
          cov_e <= '0;
        end
      end
      if (cov_running) begin
        if (cov_v == 8'd128) begin
          cov_v <= '0;
          cov_p <= cov_p + 8'd1;
          cov_e <= cov_e + 10'(LANES);
        end else begin
          cov_v <= cov_v + 8'd1;
        end
        if (factor_window_start) begin
          cov_running <= 1'b0;
        end
      end
    end
  end

  // the group after nxt, ready two cycles after nxt changes; chain starts are at least a frame apart
  group_t      after_group;
  group_info_t after_nxt;

  always_ff @(posedge clk) begin
    after_group <= following(nxt.g);
    after_nxt <= describe(after_group);
  end

  // factor window and chain
  always_ff @(posedge clk) begin
    if (rst) begin
      fw_running <= 1'b0;
      fc_running <= 1'b0;
      fc_waiting <= 1'b0;
      rw_armed <= 1'b0;
      rw_busy <= 1'b0;
    end else begin
      if (factor_window_start) begin
        fw_running <= 1'b1;
        fw_w <= '0;
      end else if (fw_running) begin
        fw_w <= fw_w + 5'd1;
        if (fw_w == 5'd18) begin
          fw_running <= 1'b0;
        end
      end

      if (chain_start) begin
        fc_running <= 1'b1;
        fc_waiting <= 1'b0;
        fc_c <= '0;
        fc_x <= '0;
        if (fw_running) begin
          cur <= FIRST_GROUP;
          nxt <= describe(following(FIRST_GROUP.g));
          nxt_valid <= 1'b1;
          cur_first <= 1'b1;
          prv_defer <= 1'b0;
        end else begin
          prv <= cur;
          prv_defer <= !closing(cur);
          cur <= nxt;
          nxt <= after_nxt;
          nxt_valid <= !(closing(nxt) && nxt.g.block == 3'd7);
          cur_first <= 1'b0;
        end
      end else if (fc_running) begin
        if (fc_c == 3'd3 && !closing(cur)) begin
          fc_running <= 1'b0;
          if (nxt_valid && nxt.g.block == 3'd0) begin
            fc_waiting <= 1'b1;
            fc_wait <= 6'd1 + stall_first;
          end
        end else if (fc_c == 3'd4 && fc_x == 6'd5) begin
          fc_running <= 1'b0;
        end else if (fc_x == frame_length - 6'd1) begin
          fc_c <= fc_c + 3'd1;
          fc_x <= '0;
        end else begin
          fc_x <= fc_x + 6'd1;
        end
      end else if (fc_waiting) begin
        fc_wait <= fc_wait - 6'd1;
      end

      if (fc_running && fc_x == 6'd0 && fc_c <= 3'd3 && has_pivot(cur, int'(fc_c))) begin
        rw_armed <= 1'b1;
        rw_count <= 5'd5;
        rw_block <= cur.g.block;
        rw_col <= fc_c[1:0];
        rw_lane <= pivot_lane(cur, int'(fc_c));
      end else if (rw_armed) begin
        rw_count <= rw_count - 5'd1;
        if (rw_count == 5'd0) begin
          rw_armed <= 1'b0;
          rw_busy <= 1'b1;
          rw_count <= 5'(LAT_RSQRT - 1);
        end
      end else if (rw_busy) begin
        rw_count <= rw_count - 5'd1;
        if (rw_count == 5'd0) begin
          rw_busy <= 1'b0;
        end
      end
    end
  end

  // update counter and its operation stream
  always_ff @(posedge clk) begin
    if (rst) begin
      up_pending <= 1'b0;
      up_running <= 1'b0;
      op_delay <= '0;
      op_running <= 1'b0;
    end else begin
      logic load;
      load = 1'b0;
      if (up_trigger) begin
        up_mode <= UP_FACTOR;
        up_group <= nxt;
        up_periods <= 6'(4 * int'(nxt.g.block));
        if (up_trigger_delay == 6'd0) begin
          load = 1'b1;
        end else begin
          up_pending <= 1'b1;
          up_delay <= up_trigger_delay;
        end
      end
      if (sc_running && sc_q == sc_count && sc_x == 4'd9 && sc_nxt_valid) begin
        up_mode <= sc_back ? UP_BACK : UP_FORWARD;
        up_first <= sc_nxt_first;
        up_count <= sc_nxt_count;
        up_periods <= sc_back ? 6'(31 - int'(sc_nxt_first)) : 6'(sc_nxt_first);
        load = 1'b1;
      end
      if (up_pending) begin
        up_delay <= up_delay - 6'd1;
        if (up_delay == 6'd1) begin
          up_pending <= 1'b0;
          load = 1'b1;
        end
      end

      if (load) begin
        up_running <= 1'b1;
        up_m <= '0;
        up_p <= '0;
        op_delay <= 3'd7;
      end else if (up_running) begin
        up_p <= up_p + 2'd1;
        if (up_p == 2'd3) begin
          up_m <= up_m + 6'd1;
          if (up_m + 6'd1 == up_periods) begin
            up_running <= 1'b0;
          end
        end
      end

      if (op_delay != 3'd0) begin
        op_delay <= op_delay - 3'd1;
        if (op_delay == 3'd1) begin
          op_running <= 1'b1;
          op_m <= '0;
          op_p <= '0;
          op_last <= '0;
        end
      end else if (op_running) begin
        if (op_m + 6'd1 == up_periods) begin
          op_last <= op_last + 3'd1;
          if (op_last == ((up_mode == UP_FACTOR) ? 3'd4 : 3'd5)) begin
            op_running <= 1'b0;
          end
        end else begin
          op_p <= op_p + 2'd1;
          if (op_p == 2'd3) begin
            op_m <= op_m + 6'd1;
          end
        end
      end
    end
  end

  // substitution window and row frames
  always_ff @(posedge clk) begin
    if (rst) begin
      sw_running <= 1'b0;
      sc_running <= 1'b0;
    end else begin
      if (sub_window_start) begin
        sw_running <= 1'b1;
        sw_j <= '0;
        sw_back <= phase == S_FORWARD;
      end else if (sw_running) begin
        sw_j <= sw_j + 5'd1;
        if ({1'b0, sw_j} == 6'(4 * LANES - 1)) begin
          sw_running <= 1'b0;
        end
      end

      if (sub_chain_start) begin
        logic back;
        int first;
        int count;
        int next_first;
        back = sw_running ? sw_back : (up_mode == UP_BACK);
        first = sw_running ? (sw_back ? 31 : 0) : int'(up_first);
        count = sw_running ? LANES : int'(up_count);
        next_first = back ? first - count : first + count;
        sc_running <= 1'b1;
        sc_back <= back;
        sc_q <= '0;
        sc_x <= '0;
        sc_first <= 5'(first);
        sc_count <= 4'(count);
        sc_nxt_valid <= back ? next_first >= 0 : next_first <= 31;
        sc_nxt_first <= 5'(next_first);
        sc_nxt_count <= 4'(back ? ((next_first + 1 < LANES) ? next_first + 1 : LANES)
                                : ((32 - next_first < LANES) ? 32 - next_first : LANES));
      end else if (sc_running) begin
        if (sc_x == 4'd12) begin
          sc_x <= '0;
          sc_q <= sc_q + 4'd1;
        end else begin
          sc_x <= sc_x + 4'd1;
        end
        if (sc_q == sc_count && sc_x == 4'd10) begin
          sc_running <= 1'b0;
        end
      end
    end
  end

  // The events go through one register before the output registers, which keeps the slot logic and
  // the merging of its events into the banks' requests in separate cycles.
  lane_op_t [LANES-1:0]  eq_op;
  read_t [NCH:0]         eq_rd;
  write_t [NCH-1:0]      eq_wr;
  logic [6:0]            eq_rwr_addr;
  logic                  eq_rwr;
  logic [2:0]            eq_b_sel;
  logic [1:0]            eq_b_col;
  logic [3:0]            eq_b_blk;
  logic [2:0]            eq_fwd;
  logic [LANES-1:0]      eq_a_hold_en;
  logic [LANES-1:0]      eq_a_hold_res;
  logic [LANES-1:0]      eq_wb_hold_en;
  logic                  eq_pivr_en;
  logic [1:0]            eq_pivr_idx;
  logic                  eq_pivblk_en;
  logic [3:0]            eq_pivblk_idx;
  logic                  eq_x_en;
  logic [4:0]            eq_rot_a;
  logic [4:0]            eq_rot_b;
  logic [LANES-1:0]      eq_x_step;
  logic                  eq_prime;
  logic                  eq_pass_start;
  logic                  eq_corr_start;
  logic                  eq_rsqrt_start;
  logic [2:0]            eq_rsqrt_lane;
  logic                  eq_ready;
  logic                  eq_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      eq_op <= '0;
      eq_rd <= '0;
      eq_wr <= '0;
      eq_rwr <= '0;
      eq_a_hold_en <= '0;
      eq_wb_hold_en <= '0;
      eq_pivr_en <= '0;
      eq_pivblk_en <= '0;
      eq_x_en <= '0;
      eq_prime <= '0;
      eq_pass_start <= '0;
      eq_corr_start <= '0;
      eq_rsqrt_start <= '0;
      eq_ready <= '0;
    end else begin
      eq_op <= ev_op;
      eq_rd <= ev_rd;
      eq_wr <= ev_wr;
      eq_rwr <= ev_rwr;
      eq_a_hold_en <= ev_a_hold_en;
      eq_wb_hold_en <= ev_wb_hold_en;
      eq_pivr_en <= ev_pivr_en;
      eq_pivblk_en <= ev_pivblk_en;
      eq_x_en <= ev_x_en;
      eq_prime <= ev_prime;
      eq_pass_start <= ev_pass_start;
      eq_corr_start <= ev_corr_start;
      eq_rsqrt_start <= ev_rsqrt_start;
      eq_ready <= ev_ready;
    end
  end

  always_ff @(posedge clk) begin
    eq_rwr_addr <= ev_rwr_addr;
    eq_b_sel <= ev_b_sel;
    eq_b_col <= ev_b_col;
    eq_b_blk <= ev_b_blk;
    eq_fwd <= ev_fwd;
    eq_a_hold_res <= ev_a_hold_res;
    eq_pivr_idx <= ev_pivr_idx;
    eq_pivblk_idx <= ev_pivblk_idx;
    eq_rot_a <= ev_rot_a;
    eq_rot_b <= ev_rot_b;
    eq_x_step <= ev_x_step;
    eq_rsqrt_lane <= ev_rsqrt_lane;
    eq_half <= half_q;
  end

  // output registers, with the read and write pipelines

  read_t [NCH:0]    rd_0;
  read_t [NCH:0]    rd_1;
  read_t [NCH:0]    rd_2;
  write_t [NCH-1:0] wr_0;
  write_t [NCH-1:0] wr_1;
  logic             rwr_0;
  logic             rwr_1;
  logic [6:0]       rwr_addr_0;
  logic [6:0]       rwr_addr_1;

  function automatic logic [5:0] shift_amount(input logic [1:0] kind, input logic [5:0] ea, input logic [4:0] eb);
    case (kind)
      SHIFT_EXP_A: return 6'd32 - ea;
      SHIFT_EXP_B: return 6'd31 - {1'b0, eb};
      SHIFT_16:    return 6'd16;
      default:     return 6'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_0 <= '0;
      rd_1 <= '0;
      rd_2 <= '0;
      wr_0 <= '0;
      wr_1 <= '0;
      rwr_0 <= 1'b0;
      rwr_1 <= 1'b0;
    end else begin
      rd_0 <= eq_rd;
      rd_1 <= rd_0;
      rd_2 <= rd_1;
      wr_0 <= eq_wr;
      wr_1 <= wr_0;
      rwr_0 <= eq_rwr;
      rwr_1 <= rwr_0;
    end
  end

  always_ff @(posedge clk) begin
    rwr_addr_0 <= eq_rwr_addr;
    rwr_addr_1 <= rwr_addr_0;
  end

  // bank requests: reads in their slot, writes two slots after the write channel load
  always_ff @(posedge clk) begin
    if (rst) begin
      cov_req <= '0;
      tap_req <= 1'b0;
      sub_req <= 1'b0;
    end else begin
      cov_req <= '0;
      cov_we <= '0;
      tap_req <= 1'b0;
      sub_req <= 1'b0;
      sub_we <= 1'b0;
      for (int ch = 0; ch <= NCH; ch++) begin
        if (eq_rd[ch].valid) begin
          if (eq_rd[ch].macro < 4'd8) begin
            cov_req[eq_rd[ch].macro[2:0]] <= 1'b1;
            cov_addr[eq_rd[ch].macro[2:0]] <= eq_rd[ch].addr[6:0];
            cov_chan[eq_rd[ch].macro[2:0]] <= (ch == NCH) ? CHAN_B : 2'(ch);
          end else if (eq_rd[ch].macro == MACRO_TAPS) begin
            tap_req <= 1'b1;
            tap_addr <= eq_rd[ch].addr[6:0];
            tap_chan <= (ch == NCH) ? CHAN_B : 2'(ch);
          end else begin
            sub_req <= 1'b1;
            sub_addr <= eq_rd[ch].addr;
            sub_chan <= (ch == NCH) ? CHAN_B : 2'(ch);
          end
        end
      end
      for (int w = 0; w < NCH; w++) begin
        if (wr_1[w].valid) begin
          if (wr_1[w].macro < 4'd8) begin
            cov_req[wr_1[w].macro[2:0]] <= 1'b1;
            cov_we[wr_1[w].macro[2:0]] <= 1'b1;
            cov_addr[wr_1[w].macro[2:0]] <= wr_1[w].addr[6:0];
          end else begin
            sub_req <= 1'b1;
            sub_we <= 1'b1;
            sub_addr <= wr_1[w].addr;
          end
        end
      end
      if (rwr_1) begin
        cov_req[0] <= 1'b1;
        cov_we[0] <= 1'b1;
        cov_addr[0] <= rwr_addr_1;
      end
    end
  end

  assign sub_free = ~sub_req;

  // write data: channel loads in the event's slot, the macro's data register one slot later
  always_ff @(posedge clk) begin
    for (int w = 0; w < NCH; w++) begin
      wch_load[w] <= eq_wr[w].valid;
      wch_slot[w] <= eq_wr[w].slot;
      wch_src[w] <= eq_wr[w].src;
      wch_diag[w] <= eq_wr[w].valid && eq_wr[w].diag;
    end
    cov_wsel <= {8{WSEL_HOLD}};
    sub_wsel <= WSEL_HOLD;
    for (int w = 0; w < NCH; w++) begin
      if (wr_0[w].valid) begin
        if (wr_0[w].macro < 4'd8) begin
          cov_wsel[wr_0[w].macro[2:0]] <= (w == 0) ? WSEL_WCH0 : WSEL_WCH1;
        end else begin
          sub_wsel <= (w == 0) ? WSEL_WCH0 : WSEL_WCH1;
        end
      end
    end
    if (rwr_0) begin
      cov_wsel[0] <= WSEL_RSQRT;
    end
  end

  // lane operations, with the preloads that bank reads deliver three slots after their access
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_issue <= '0;
      a_next_en <= '0;
      pre_hold_en <= '0;
      pivcol_en <= '0;
      rreg_en <= 1'b0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        lane_op_t op;
        op = eq_op[n];
        a_next_en[n] <= 1'b0;
        pre_hold_en[n] <= 1'b0;
        if (rd_2[n / 4].valid && int'(rd_2[n / 4].slot) == n % 4) begin
          case (rd_2[n / 4].dest)
            DEST_NEXT: a_next_en[n] <= 1'b1;
            DEST_HOLD: pre_hold_en[n] <= 1'b1;
            DEST_LOAD: op = make_op(MODE_LOAD, int'(rd_2[n / 4].acc), A_RES, 0, PRE_CHAN, 1'b0, 1'b0, 1'b0,
                                    rd_2[n / 4].shift, rd_2[n / 4].diag);
            default: ;
          endcase
        end
        lane_issue[n] <= op.issue;
        lane_mode[n] <= op.mode;
        lane_acc[n] <= op.acc;
        lane_conj_a[n] <= op.conj_a;
        lane_conj_b[n] <= op.conj_b;
        lane_negate[n] <= op.negate;
        lane_shift[n] <= shift_amount(op.shift, exp_a, exp_b);
        lane_diag[n] <= op.diag;
        a_sel[n] <= op.a_sel;
        a_col[n] <= op.a_col;
        pre_sel[n] <= op.pre_sel;
      end
      pivcol_en <= '0;
      rreg_en <= 1'b0;
      if (rd_2[NCH].valid) begin
        if (rd_2[NCH].dest == DEST_PIVCOL) begin
          pivcol_en[rd_2[NCH].slot] <= 1'b1;
        end else begin
          rreg_en <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_hold_en <= '0;
      wb_hold_en <= '0;
      pivr_en <= 1'b0;
      pivblk_en <= 1'b0;
      x_en <= 1'b0;
      snap_prime <= 1'b0;
      snap_pass_start <= 1'b0;
      corr_start <= 1'b0;
      rsqrt_start <= 1'b0;
      upd_ready <= 1'b0;
      exp_clear <= 1'b0;
    end else begin
      a_hold_en <= eq_a_hold_en;
      a_hold_res <= eq_a_hold_res;
      wb_hold_en <= eq_wb_hold_en;
      pivr_en <= eq_pivr_en;
      pivr_idx <= eq_pivr_idx;
      pivblk_en <= eq_pivblk_en;
      pivblk_idx <= eq_pivblk_idx;
      x_en <= eq_x_en;
      rot_a <= eq_rot_a;
      rot_b <= eq_rot_b;
      x_step <= eq_x_step;
      b_sel <= eq_b_sel;
      b_col <= eq_b_col;
      b_blk <= eq_b_blk;
      fwd_lane <= eq_fwd;
      rsqrt_lane <= eq_rsqrt_lane;
      snap_prime <= eq_prime;
      snap_pass_start <= eq_pass_start;
      corr_start <= eq_corr_start;
      rsqrt_start <= eq_rsqrt_start;
      upd_ready <= eq_ready;
      exp_clear <= phase == S_IDLE && queued != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_half <= 1'b0;
      upd_exp_a <= '0;
      upd_exp_b <= '0;
    end else if (eq_ready) begin
      upd_half <= eq_half;
      upd_exp_a <= exp_a;
      upd_exp_b <= exp_b;
    end
  end

  assign busy = phase != S_IDLE;
  assign snap_set = set_q;
  assign corr_set = set_q;

  always @(posedge clk) begin
    if (!rst) begin
      assert (!ev_clash) else $error("two events for one lane, channel or write channel in a slot");
      assert (rsqrt_done == pivr_en) else $error("rsqrt done out of step with LAT_RSQRT");
      assert (!(rw_armed && fc_running && fc_x == 6'd0 && has_pivot(cur, int'(fc_c))))
      else $error("rsqrt armed twice");
    end
  end

endmodule
