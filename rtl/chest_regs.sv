module chest_regs
  import chest_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                                          clk,
  input  logic                                          rst,
  // crossing from the register front end
  input  logic                                          cross_req,
  input  logic                                          cross_write,
  input  logic [REG_ADDR_WIDTH-1:0]                     cross_addr,
  input  logic [REG_DATA_WIDTH-1:0]                     cross_wdata,
  output logic                                          cross_ack,
  output logic [REG_DATA_WIDTH-1:0]                     cross_rdata,
  // status sources
  input  logic                                          flag_dropped,
  input  logic                                          flag_short,
  input  logic                                          flag_long,
  input  logic                                          engine_busy,
  input  logic [1:0]                                    set_busy,
  input  logic                                          wgt_pending,
  input  logic [31:0]                                   updates,
  input  logic [EXP_A_WIDTH-1:0]                        scale_exp_a,
  input  logic [EXP_B_WIDTH-1:0]                        scale_exp_b,
  input  logic [31:0]                                   update_cycles,
  input  logic                                          tap_seq_inc,
  input  logic [DELAY_WIDTH-1:0]                        tap_delay,
  // seeds, diagonal load and decision delay, live and shadowed per buffer set
  input  logic                                          claim_valid,
  input  logic                                          claim_set,
  output logic [TRANSMITTERS-1:0][SEED_WIDTH-1:0]       seeds,
  output logic [LOAD_WIDTH-1:0]                         diag_load,
  output logic [DELAY_WIDTH-1:0]                        delay,
  output logic [1:0][TRANSMITTERS-1:0][SEED_WIDTH-1:0]  shadow_seeds,
  output logic [1:0][LOAD_WIDTH-1:0]                    shadow_load,
  output logic [1:0][DELAY_WIDTH-1:0]                   shadow_delay,
  // taps bank read
  output logic                                          tap_rd_req,
  output logic [TAP_ADDR_WIDTH-1:0]                     tap_rd_addr,
  input  logic                                          tap_rd_gnt,
  input  logic [WIDE_WIDTH-1:0]                         tap_rd_data
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_ACCESS,
    S_TAP_READ,
    S_TAP_DATA,
    S_ACK
  } state_t;

  typedef enum logic [3:0] {
    SEL_NONE,
    SEL_ID,
    SEL_STATUS,
    SEL_SEED,
    SEL_LOAD,
    SEL_DELAY,
    SEL_SHADOW_SEED,
    SEL_SHADOW_LOAD,
    SEL_SHADOW_DELAY,
    SEL_UPDATES,
    SEL_SCALE,
    SEL_TAP_SEQ,
    SEL_UPDATE_CYCLES,
    SEL_TAP
  } select_t;

  state_t state;
  logic req_sync;
  logic cmd_write;
  logic [REG_ADDR_WIDTH-1:0] cmd_addr;
  logic [SEED_WIDTH-1:0] cmd_wdata;
  select_t decoded;
  select_t sel;
  logic [1:0] sel_seed;
  logic sel_set;
  logic tap_q;
  logic [TAP_ADDR_WIDTH-1:0] tap_index;
  logic perform;
  logic write_strobe;
  logic [2:0] flags;
  logic [2:0] flag_clear;
  logic [TAP_SEQ_WIDTH-1:0] tap_seq;
  logic [DELAY_WIDTH-1:0] tap_seq_delay;
  logic [REG_DATA_WIDTH-1:0] status_word;
  logic [REG_DATA_WIDTH-1:0] read_value;
  logic latch_valid;
  logic [TAP_ADDR_WIDTH-1:0] latch_index;
  logic [REG_DATA_WIDTH-1:0] latch_q;
  logic latch_hit;

  // request crossing
  chest_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst(rst),
    .d(cross_req),
    .q(req_sync)
  );

  // command capture, the bus is stable while the request is high
  always_ff @(posedge clk) begin
    if (state == S_IDLE && req_sync) begin
      cmd_write <= cross_write;
      cmd_addr <= cross_addr;
      cmd_wdata <= cross_wdata[SEED_WIDTH-1:0];
    end
  end

  // address decode
  always_comb begin
    if (cmd_addr == ADDR_ID) begin
      decoded = SEL_ID;
    end else if (cmd_addr == ADDR_STATUS) begin
      decoded = SEL_STATUS;
    end else if (cmd_addr[11:2] == ADDR_SEED[11:2]) begin
      decoded = SEL_SEED;
    end else if (cmd_addr == ADDR_DIAG_LOAD) begin
      decoded = SEL_LOAD;
    end else if (cmd_addr == ADDR_DELAY) begin
      decoded = SEL_DELAY;
    end else if (cmd_addr[11:4] == ADDR_SHADOW[11:4] && cmd_addr[2] == 1'b0) begin
      decoded = SEL_SHADOW_SEED;
    end else if (cmd_addr[11:4] == ADDR_SHADOW[11:4] && cmd_addr[2:0] == ADDR_SHADOW_LOAD[2:0]) begin
      decoded = SEL_SHADOW_LOAD;
    end else if (cmd_addr[11:4] == ADDR_SHADOW[11:4] && cmd_addr[2:0] == ADDR_SHADOW_DELAY[2:0]) begin
      decoded = SEL_SHADOW_DELAY;
    end else if (cmd_addr == ADDR_UPDATES) begin
      decoded = SEL_UPDATES;
    end else if (cmd_addr == ADDR_SCALE) begin
      decoded = SEL_SCALE;
    end else if (cmd_addr == ADDR_TAP_SEQ) begin
      decoded = SEL_TAP_SEQ;
    end else if (cmd_addr == ADDR_UPDATE_CYCLES) begin
      decoded = SEL_UPDATE_CYCLES;
    end else if (cmd_addr[11:8] == ADDR_TAP[11:8]) begin
      decoded = SEL_TAP;
    end else begin
      decoded = SEL_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_DECODE) begin
      sel <= decoded;
    end
  end

  assign sel_seed = cmd_addr[1:0];
  assign sel_set = cmd_addr[3];
  assign tap_q = cmd_addr[0];
  assign tap_index = cmd_addr[TAP_ADDR_WIDTH:1];

  // one access per request level
  assign perform = (state == S_ACCESS) & req_sync;
  assign write_strobe = perform & cmd_write;
  assign latch_hit = latch_valid & tap_q & (latch_index == tap_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      cross_ack <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (req_sync) begin
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          state <= req_sync ? S_ACCESS : S_IDLE;
        end
        S_ACCESS: begin
          if (!req_sync) begin
            state <= S_IDLE;
          end else if (sel == SEL_TAP && !cmd_write && !latch_hit) begin
            state <= S_TAP_READ;
          end else begin
            state <= S_ACK;
            cross_ack <= 1'b1;
          end
        end
        S_TAP_READ: begin
          if (!req_sync) begin
            state <= S_IDLE;
          end else if (tap_rd_gnt) begin
            state <= S_TAP_DATA;
          end
        end
        S_TAP_DATA: begin
          if (!req_sync) begin
            state <= S_IDLE;
          end else begin
            state <= S_ACK;
            cross_ack <= 1'b1;
          end
        end
        S_ACK: begin
          if (!req_sync) begin
            state <= S_IDLE;
            cross_ack <= 1'b0;
          end
        end
        default: begin
          state <= S_IDLE;
          cross_ack <= 1'b0;
        end
      endcase
    end
  end

  // taps bank, read while neither the correlator nor the engine uses it
  assign tap_rd_req = (state == S_TAP_READ);
  assign tap_rd_addr = tap_index;

  // read data, held toward the front end while the acknowledge is high
  always_ff @(posedge clk) begin
    if (rst) begin
      cross_rdata <= '0;
    end else if (perform && sel == SEL_TAP && latch_hit) begin
      cross_rdata <= latch_q;
    end else if (perform) begin
      cross_rdata <= read_value;
    end else if (state == S_TAP_DATA) begin
      cross_rdata <= tap_q ? tap_rd_data[63:32] : tap_rd_data[31:0];
    end
  end

  // TAP_I latches the Q of its word for a TAP_Q read of the same tap that comes next
  always_ff @(posedge clk) begin
    if (rst) begin
      latch_valid <= 1'b0;
    end else if (state == S_TAP_DATA && !tap_q) begin
      latch_valid <= 1'b1;
    end else if (perform) begin
      latch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_TAP_DATA && !tap_q) begin
      latch_index <= tap_index;
      latch_q <= tap_rd_data[63:32];
    end
  end

  // status flags, a new flag wins over a clear in the same cycle
  assign flag_clear = (write_strobe && sel == SEL_STATUS) ? cmd_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= 3'b000;
    end else begin
      flags <= (flags & ~flag_clear) | {flag_long, flag_short, flag_dropped};
    end
  end

  always_comb begin
    status_word = '0;
    status_word[STATUS_DROPPED] = flags[0];
    status_word[STATUS_SHORT] = flags[1];
    status_word[STATUS_LONG] = flags[2];
    status_word[STATUS_BUSY] = engine_busy;
    status_word[STATUS_SET0_BUSY] = set_busy[0];
    status_word[STATUS_SET1_BUSY] = set_busy[1];
    status_word[STATUS_PENDING] = wgt_pending;
  end

  // seeds, diagonal load and decision delay
  always_ff @(posedge clk) begin
    if (rst) begin
      seeds <= SEED_RESET;
      diag_load <= LOAD_RESET;
      delay <= DELAY_RESET;
    end else if (write_strobe && sel == SEL_SEED) begin
      seeds[sel_seed] <= cmd_wdata[SEED_WIDTH-1:0];
    end else if (write_strobe && sel == SEL_LOAD) begin
      diag_load <= cmd_wdata[LOAD_WIDTH-1:0];
    end else if (write_strobe && sel == SEL_DELAY) begin
      delay <= cmd_wdata[DELAY_WIDTH-1:0];
    end
  end

  // shadows of the set being claimed
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_seeds <= '0;
      shadow_load <= '0;
      shadow_delay <= '0;
    end else if (claim_valid) begin
      shadow_seeds[claim_set] <= seeds;
      shadow_load[claim_set] <= diag_load;
      shadow_delay[claim_set] <= delay;
    end
  end

  // tap write sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_seq <= '0;
    end else if (tap_seq_inc) begin
      tap_seq <= tap_seq + 1'b1;
    end
  end

  // delay of the taps in the bank, taken from the correlator's delay input
  // with the first increment of an update (the one that makes the count odd),
  // because the set can be claimed again before the last tap write
  always_ff @(posedge clk) begin
    if (rst) begin
      tap_seq_delay <= '0;
    end else if (tap_seq_inc && !tap_seq[0]) begin
      tap_seq_delay <= tap_delay;
    end
  end

  // read multiplexer
  always_comb begin
    case (sel)
      SEL_ID: read_value = {ID_MAGIC, ID_VERSION, 4'd0, 4'(LANES)};
      SEL_STATUS: read_value = status_word;
      SEL_SEED: read_value = REG_DATA_WIDTH'(seeds[sel_seed]);
      SEL_LOAD: read_value = REG_DATA_WIDTH'(diag_load);
      SEL_DELAY: read_value = REG_DATA_WIDTH'(delay);
      SEL_SHADOW_SEED: read_value = REG_DATA_WIDTH'(shadow_seeds[sel_set][sel_seed]);
      SEL_SHADOW_LOAD: read_value = REG_DATA_WIDTH'(shadow_load[sel_set]);
      SEL_SHADOW_DELAY: read_value = REG_DATA_WIDTH'(shadow_delay[sel_set]);
      SEL_UPDATES: read_value = updates;
      SEL_SCALE: read_value = {18'd0, 1'b0, scale_exp_b, 2'd0, scale_exp_a};
      SEL_TAP_SEQ: read_value = REG_DATA_WIDTH'({tap_seq_delay, tap_seq});
      SEL_UPDATE_CYCLES: read_value = update_cycles;
      default: read_value = '0;
    endcase
  end

endmodule
