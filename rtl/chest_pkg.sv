package chest_pkg;

  // number formats
  localparam int SAMPLE_WIDTH = 12;
  localparam int SEED_WIDTH = 23;
  localparam int LOAD_WIDTH = 16;
  localparam int DELAY_WIDTH = 3;
  localparam int TAP_SEQ_WIDTH = 16;
  localparam int CPLX_WIDTH = 36;
  localparam int WIDE_WIDTH = 64;
  localparam int EXP_A_WIDTH = 6;
  localparam int EXP_B_WIDTH = 5;
  localparam int TRANSMITTERS = 4;

  // banks
  localparam int PILOT_ADDR_WIDTH = 8;
  localparam int PILOT_DATA_WIDTH = 32;
  localparam int COV_ADDR_WIDTH = 7;
  localparam int COV_DATA_WIDTH = 64;
  localparam int TAP_ADDR_WIDTH = 7;
  localparam int SUB_ADDR_WIDTH = 8;
  localparam int SUB_DATA_WIDTH = 64;

  // weight port
  localparam int WGT_WIDTH = 144;
  localparam int WGT_BEATS = 32;
  localparam int WGT_WORDS_PER_BEAT = 4;

  // register port
  localparam int REG_ADDR_WIDTH = 12;
  localparam int REG_DATA_WIDTH = 32;

  localparam logic [15:0] ID_MAGIC = 16'hC4E5;
  localparam logic [7:0] ID_VERSION = 8'd1;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_SEED = 12'h004;
  localparam logic [11:0] ADDR_DIAG_LOAD = 12'h008;
  localparam logic [11:0] ADDR_DELAY = 12'h009;
  localparam logic [11:0] ADDR_SHADOW = 12'h010;
  localparam logic [11:0] ADDR_SHADOW_STRIDE = 12'h008;
  localparam logic [11:0] ADDR_SHADOW_LOAD = 12'h004;
  localparam logic [11:0] ADDR_SHADOW_DELAY = 12'h005;
  localparam logic [11:0] ADDR_UPDATES = 12'h020;
  localparam logic [11:0] ADDR_SCALE = 12'h021;
  localparam logic [11:0] ADDR_TAP_SEQ = 12'h022;
  localparam logic [11:0] ADDR_UPDATE_CYCLES = 12'h023;
  localparam logic [11:0] ADDR_TAP = 12'h100;

  // STATUS bits
  localparam int STATUS_DROPPED = 0;
  localparam int STATUS_SHORT = 1;
  localparam int STATUS_LONG = 2;
  localparam int STATUS_BUSY = 8;
  localparam int STATUS_SET0_BUSY = 9;
  localparam int STATUS_SET1_BUSY = 10;
  localparam int STATUS_PENDING = 11;

  // reset values
  localparam logic [TRANSMITTERS-1:0][SEED_WIDTH-1:0] SEED_RESET = {23'd4, 23'd3, 23'd2, 23'd1};
  localparam logic [LOAD_WIDTH-1:0] LOAD_RESET = 16'h0100;
  localparam logic [DELAY_WIDTH-1:0] DELAY_RESET = 3'd2;

  // cycles from a sample at the pins to its buffer write and the completion pulse
  localparam int CAPTURE_LATENCY = 2;

  // internal reset timing, in cycles of the domain's clock
  localparam int CORE_RESET_DELAY = 32;
  localparam int CORE_RESET_STRETCH = 32;
  localparam int REG_RESET_STRETCH = 4;

endpackage
