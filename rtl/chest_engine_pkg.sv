package chest_engine_pkg;

  // datapath latencies
  localparam int LAT_RES = 6;
  localparam int READ_LAT = 3;
  localparam int WRITE_LAT = 2;

  // lane modes
  localparam logic [2:0] MODE_NOP = 3'd0;
  localparam logic [2:0] MODE_MAC = 3'd1;
  localparam logic [2:0] MODE_LOAD = 3'd2;
  localparam logic [2:0] MODE_LOADMAC = 3'd3;
  localparam logic [2:0] MODE_RNDACC = 3'd4;
  localparam logic [2:0] MODE_RNDPROD = 3'd5;

  // central stage, operand a of one lane
  localparam logic [2:0] A_NEXT = 3'd0;
  localparam logic [2:0] A_HOLD = 3'd1;
  localparam logic [2:0] A_PIVCOL = 3'd2;
  localparam logic [2:0] A_RES = 3'd3;
  localparam logic [2:0] A_SNAP = 3'd4;

  // central stage, the broadcast operand b
  localparam logic [2:0] B_PIVCOL = 3'd0;
  localparam logic [2:0] B_RSQRT = 3'd1;
  localparam logic [2:0] B_PIVBLK = 3'd2;
  localparam logic [2:0] B_FWD = 3'd3;
  localparam logic [2:0] B_RREG = 3'd4;
  localparam logic [2:0] B_SNAP = 3'd5;

  // central stage, preload of one lane
  localparam logic [1:0] PRE_ZERO = 2'd0;
  localparam logic [1:0] PRE_CHAN = 2'd1;
  localparam logic [1:0] PRE_HOLD = 2'd2;

  // preload shift
  localparam logic [1:0] SHIFT_NONE = 2'd0;
  localparam logic [1:0] SHIFT_EXP_A = 2'd1;
  localparam logic [1:0] SHIFT_EXP_B = 2'd2;
  localparam logic [1:0] SHIFT_16 = 2'd3;

  // read channel of a bank read: A0, A1 or B
  localparam logic [1:0] CHAN_B = 2'd2;

  // write channel source
  localparam logic [1:0] WSRC_RES = 2'd0;
  localparam logic [1:0] WSRC_EXACT = 2'd1;
  localparam logic [1:0] WSRC_HOLD = 2'd2;

  // write data register of a bank: write channel 0 or 1, the rsqrt output (bank 0), or hold
  localparam logic [1:0] WSEL_WCH0 = 2'd0;
  localparam logic [1:0] WSEL_WCH1 = 2'd1;
  localparam logic [1:0] WSEL_RSQRT = 2'd2;
  localparam logic [1:0] WSEL_HOLD = 2'd3;

  // pivot block register: r of columns 0 to 3, then L(1,0) (2,0) (3,0) (2,1) (3,1) (3,2)
  localparam int PIVBLK_ENTRIES = 10;

  function automatic logic [3:0] pivblk_l(input logic [1:0] row, input logic [1:0] column);
    case (column)
      2'd0: return 4'(3 + row);
      2'd1: return 4'(5 + row);
      default: return 4'd9;
    endcase
  endfunction

  // destination of a bank read, three cycles after the access
  localparam logic [2:0] DEST_NEXT = 3'd0;
  localparam logic [2:0] DEST_HOLD = 3'd1;
  localparam logic [2:0] DEST_LOAD = 3'd2;
  localparam logic [2:0] DEST_PIVCOL = 3'd3;
  localparam logic [2:0] DEST_RREG = 3'd4;

  // macro numbers
  localparam logic [3:0] MACRO_TAPS = 4'd8;
  localparam logic [3:0] MACRO_SUB = 4'd9;

  // factor chain frame, slots relative to the frame's RNDACC
  localparam int FRAME = 13;
  localparam int DEFER_RNDPROD_SLOT = 4;
  localparam int DEFER_CAPTURE_SLOT = DEFER_RNDPROD_SLOT + LAT_RES;
  localparam int UPDATE_LAG = 3;
  localparam int CLOSE_LAG = 13;

  // substitution chain, a row every 13 cycles
  localparam int ROW = 13;

  typedef struct packed {
    logic       valid;
    logic [3:0] macro;
    logic [7:0] addr;
    logic [2:0] dest;
    logic [1:0] slot;
    logic [1:0] acc;
    logic [1:0] shift;
    logic       diag;
  } read_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] macro;
    logic [7:0] addr;
    logic [1:0] slot;
    logic [1:0] src;
    logic       diag;
  } write_t;

  typedef struct packed {
    logic [2:0] block;
    logic [4:0] first;
    logic [3:0] count;
  } group_t;

  // a factor group with the facts of each lane's row, kept in registers so that the slot logic does no
  // row arithmetic
  typedef struct packed {
    group_t          g;
    logic [7:0]      valid;
    logic [7:0]      pivot;
    logic [7:0][1:0] q;
    logic [7:0][2:0] block_row;
    logic [3:0]      has_pivot;
    logic [3:0]      pivot_frame;
    logic [3:0][2:0] pivot_lane;
    logic            closing;
  } group_info_t;

  typedef struct packed {
    logic       issue;
    logic [2:0] mode;
    logic [1:0] acc;
    logic       conj_a;
    logic       conj_b;
    logic       negate;
    logic [1:0] shift;
    logic       diag;
    logic [2:0] a_sel;
    logic [1:0] a_col;
    logic [1:0] pre_sel;
  } lane_op_t;

endpackage
