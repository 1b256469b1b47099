module chest_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue,
  input  logic [2:0]  mode,
  input  logic [1:0]  acc_sel,
  input  logic [35:0] a,
  input  logic [35:0] b,
  input  logic        conj_a,
  input  logic        conj_b,
  input  logic        negate,
  input  logic [63:0] pre,
  input  logic [5:0]  pre_shift,
  input  logic        pre_diag,
  input  logic [15:0] diag_load,
  output logic        res_valid,
  output logic [35:0] res,
  output logic [63:0] res_exact
);

  localparam logic [2:0] MODE_NOP = 3'd0;
  localparam logic [2:0] MODE_MAC = 3'd1;
  localparam logic [2:0] MODE_LOAD = 3'd2;
  localparam logic [2:0] MODE_LOADMAC = 3'd3;
  localparam logic [2:0] MODE_RNDACC = 3'd4;
  localparam logic [2:0] MODE_RNDPROD = 3'd5;
  localparam logic [2:0] MODE_CLEAR = 3'd6;

  localparam int LAT_RES = 6;

  function automatic logic uses_product(input logic [2:0] m);
    return (m == MODE_MAC) || (m == MODE_LOADMAC) || (m == MODE_RNDPROD);
  endfunction

  function automatic logic uses_preload(input logic [2:0] m);
    return (m == MODE_LOAD) || (m == MODE_LOADMAC);
  endfunction

  function automatic logic writes_acc(input logic [2:0] m);
    return (m == MODE_MAC) || (m == MODE_LOAD) || (m == MODE_LOADMAC) || (m == MODE_CLEAR);
  endfunction

  function automatic logic [17:0] saturate18(input logic signed [32:0] x);
    if (x > 33'sd131071) begin
      return 18'h1ffff;
    end
    if (x < -33'sd131072) begin
      return 18'h20000;
    end
    return x[17:0];
  endfunction

  // operand registers
  logic [2:0]  mode_1;
  logic [1:0]  sel_1;
  logic [35:0] a_1;
  logic [35:0] b_1;
  logic        conj_a_1;
  logic        conj_b_1;
  logic        negate_1;
  logic [63:0] pre_1;
  logic [5:0]  shift_1;
  logic        diag_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_1 <= MODE_NOP;
    end else begin
      mode_1 <= issue ? mode : MODE_NOP;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sel_1 <= acc_sel;
    end
    if (issue && uses_product(mode)) begin
      a_1 <= a;
      b_1 <= b;
      conj_a_1 <= conj_a;
      conj_b_1 <= conj_b;
      negate_1 <= negate;
    end
    if (issue && uses_preload(mode)) begin
      pre_1 <= pre;
      shift_1 <= pre_shift;
      diag_1 <= pre_diag;
    end
  end

  // multiply, first stage: each real product as two 18x9 halves of its multiplier
  logic signed [17:0] factor_x [4];
  logic signed [17:0] factor_y [4];
  logic [3:0]         subtract_1;

  assign factor_x[0] = a_1[17:0];
  assign factor_y[0] = b_1[17:0];
  assign factor_x[1] = a_1[35:18];
  assign factor_y[1] = b_1[35:18];
  assign factor_x[2] = a_1[17:0];
  assign factor_y[2] = b_1[35:18];
  assign factor_x[3] = a_1[35:18];
  assign factor_y[3] = b_1[17:0];

  // the conjugations and the negation become the signs of the four products
  logic negative_1;

  assign negative_1 = negate_1 && (mode_1 != MODE_RNDPROD);
  assign subtract_1[0] = negative_1;
  assign subtract_1[1] = ~(negative_1 ^ conj_a_1 ^ conj_b_1);
  assign subtract_1[2] = negative_1 ^ conj_b_1;
  assign subtract_1[3] = negative_1 ^ conj_a_1;

  logic [2:0]         mode_2;
  logic [1:0]         sel_2;
  logic signed [26:0] high_2 [4];
  logic signed [26:0] low_2 [4];
  logic [3:0]         subtract_2;
  logic               round_2;
  logic [63:0]        pre_2;
  logic [5:0]         shift_2;
  logic               diag_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_2 <= MODE_NOP;
    end else begin
      mode_2 <= mode_1;
    end
  end

  always_ff @(posedge clk) begin
    if (mode_1 != MODE_NOP) begin
      sel_2 <= sel_1;
    end
    if (uses_product(mode_1)) begin
      subtract_2 <= subtract_1;
      round_2 <= mode_1 == MODE_RNDPROD;
    end
    if (uses_preload(mode_1)) begin
      pre_2 <= pre_1;
      shift_2 <= shift_1;
      diag_2 <= diag_1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_half
    logic signed [26:0] high;
    logic signed [26:0] low;

    assign high = 27'(factor_x[k]) * 27'($signed(factor_y[k][17:9]));
    assign low = 27'(factor_x[k]) * 27'($signed({1'b0, factor_y[k][8:0]}));

    always_ff @(posedge clk) begin
      if (uses_product(mode_1)) begin
        high_2[k] <= high;
        low_2[k] <= low;
      end
    end
  end

  // multiply, second stage: join the halves and apply the sign
  logic [2:0]         mode_3;
  logic [1:0]         sel_3;
  logic signed [35:0] product_3 [4];
  logic [63:0]        pre_3;
  logic [5:0]         shift_3;
  logic               diag_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_3 <= MODE_NOP;
    end else begin
      mode_3 <= mode_2;
    end
  end

  always_ff @(posedge clk) begin
    if (mode_2 != MODE_NOP) begin
      sel_3 <= sel_2;
    end
    if (uses_preload(mode_2)) begin
      pre_3 <= pre_2;
      shift_3 <= shift_2;
      diag_3 <= diag_2;
    end
  end

  // -(h + l) is formed as ~h + ~l + 2. The rounding constant of RNDPROD (2^11)
  // rides on the products that start the real and the imaginary sum.
  for (genvar k = 0; k < 4; k++) begin : g_join
    logic [35:0] mask;
    logic [35:0] extra;
    logic [35:0] joined;

    assign mask = {36{subtract_2[k]}};
    assign extra = {24'd0, round_2 && (k % 2 == 0), 9'd0, subtract_2[k], 1'b0};
    assign joined = ({high_2[k], 9'd0} ^ mask) + (36'(low_2[k]) ^ mask) + extra;

    always_ff @(posedge clk) begin
      if (uses_product(mode_2)) begin
        product_3[k] <= joined;
      end
    end
  end

  // complex sum of the products, shifted preload
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic signed [47:0] shifted_i;
  logic signed [47:0] shifted_q;
  logic [47:0]        diag_term;

  assign sum_i = 37'(product_3[0]) + 37'(product_3[1]);
  assign sum_q = 37'(product_3[2]) + 37'(product_3[3]);
  assign shifted_i = 48'($signed(pre_3[31:0])) <<< shift_3;
  assign shifted_q = 48'($signed(pre_3[63:32])) <<< shift_3;
  // diag_load is read here without a pipeline register, so it must not change
  // while a LOAD or LOADMAC is in flight
  assign diag_term = diag_3 ? {16'd0, diag_load, 16'd0} : 48'd0;

  logic [3:0]         write_4;
  logic [3:0]         pick_4;
  logic               load_4;
  logic [3:0]         read_4;
  logic               round_4;
  logic signed [36:0] term_i_4;
  logic signed [36:0] term_q_4;
  logic [47:0]        preload_i_4;
  logic [47:0]        preload_q_4;
  logic [3:0]         sel_onehot_3;

  assign sel_onehot_3 = 4'b0001 << sel_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_4 <= '0;
      pick_4 <= '0;
      load_4 <= 1'b0;
      read_4 <= '0;
      round_4 <= 1'b0;
    end else begin
      write_4 <= writes_acc(mode_3) ? sel_onehot_3 : 4'd0;
      pick_4 <= (mode_3 == MODE_MAC) ? sel_onehot_3 : 4'd0;
      load_4 <= (mode_3 == MODE_LOAD) || (mode_3 == MODE_LOADMAC) || (mode_3 == MODE_CLEAR);
      read_4 <= (mode_3 == MODE_RNDACC) ? sel_onehot_3 : 4'd0;
      round_4 <= mode_3 == MODE_RNDPROD;
    end
  end

  always_ff @(posedge clk) begin
    if (writes_acc(mode_3) || (mode_3 == MODE_RNDPROD)) begin
      term_i_4 <= uses_product(mode_3) ? sum_i : 37'd0;
      term_q_4 <= uses_product(mode_3) ? sum_q : 37'd0;
    end
    if (uses_preload(mode_3) || (mode_3 == MODE_CLEAR)) begin
      preload_i_4 <= (mode_3 == MODE_CLEAR) ? 48'd0 : shifted_i + diag_term;
      preload_q_4 <= (mode_3 == MODE_CLEAR) ? 48'd0 : shifted_q;
    end
  end

  // accumulate loop: the addend select and the 48-bit adder only
  logic [47:0] acc_i [4];
  logic [47:0] acc_q [4];
  logic [47:0] addend_i;
  logic [47:0] addend_q;
  logic [47:0] next_i;
  logic [47:0] next_q;

  always_comb begin
    addend_i = {48{load_4}} & preload_i_4;
    addend_q = {48{load_4}} & preload_q_4;
    for (int k = 0; k < 4; k++) begin
      addend_i = addend_i | ({48{pick_4[k]}} & acc_i[k]);
      addend_q = addend_q | ({48{pick_4[k]}} & acc_q[k]);
    end
  end

  assign next_i = addend_i + 48'(term_i_4);
  assign next_q = addend_q + 48'(term_q_4);

  for (genvar k = 0; k < 4; k++) begin : g_acc
    always_ff @(posedge clk) begin
      if (write_4[k]) begin
        acc_i[k] <= next_i;
        acc_q[k] <= next_q;
      end
    end
  end

  // rounded product, held for the output stage
  logic [3:0]  read_5;
  logic        round_5;
  logic [35:0] product_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_5 <= '0;
      round_5 <= 1'b0;
    end else begin
      read_5 <= read_4;
      round_5 <= round_4;
    end
  end

  always_ff @(posedge clk) begin
    if (round_4) begin
      product_5[17:0] <= saturate18(33'($signed(term_i_4[36:12])));
      product_5[35:18] <= saturate18(33'($signed(term_q_4[36:12])));
    end
  end

  // round and saturate
  logic [47:0]        chosen_i;
  logic [47:0]        chosen_q;
  logic signed [32:0] rounded_i;
  logic signed [32:0] rounded_q;

  always_comb begin
    chosen_i = '0;
    chosen_q = '0;
    for (int k = 0; k < 4; k++) begin
      chosen_i = chosen_i | ({48{read_5[k]}} & acc_i[k]);
      chosen_q = chosen_q | ({48{read_5[k]}} & acc_q[k]);
    end
  end

  assign rounded_i = 33'($signed(chosen_i[47:16])) + 33'(chosen_i[15]);
  assign rounded_q = 33'($signed(chosen_q[47:16])) + 33'(chosen_q[15]);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= (|read_5) || round_5;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_5) begin
      res <= {saturate18(rounded_q), saturate18(rounded_i)};
      res_exact <= {chosen_q[31:0], chosen_i[31:0]};
    end else if (round_5) begin
      res <= product_5;
    end
  end

endmodule
