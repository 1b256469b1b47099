module chest_pilot_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [22:0] seed,
  input  logic        skip,
  input  logic        advance,
  input  logic        open,
  input  logic        step,
  input  logic        close,
  output logic [31:0] symbols,
  output logic [7:0]  symbol_first
);

  // a symbol is kept one-hot, bit 2 b0 + b1 for I = 1 - 2 b0 and Q = 1 - 2 b1;
  // all zero is the zero symbol outside the window
  function automatic logic [3:0] point(input logic b0, input logic b1);
    return 4'b0001 << {b0, b1};
  endfunction

  logic [22:0] state;
  logic [22:0] after_one;
  logic [22:0] after_eight;
  logic        window;
  logic [3:0]  current;
  logic [27:0] history;
  logic [7:0]  first_q;

  // x^23 + x^18 + 1, two steps a symbol; eight symbols at once still use
  // only bits of the old state
  assign after_one = {state[20:0], state[22] ^ state[17], state[21] ^ state[16]};
  assign after_eight[22:16] = state[6:0];

  for (genvar j = 0; j < 16; j++) begin : g_eight
    assign after_eight[15 - j] = state[22 - j] ^ state[17 - j];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      state <= seed;
    end else if (advance) begin
      state <= after_eight;
    end else if (skip || step) begin
      state <= after_one;
    end
  end

  // current is the symbol that the next step consumes; the window opens with
  // an advance and closes with the step of its last symbol
  always_ff @(posedge clk) begin
    if (rst || load) begin
      window <= 1'b0;
    end else if (advance && open) begin
      window <= 1'b1;
    end else if (step && close) begin
      window <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current <= '0;
    end else if (advance && open) begin
      current <= point(after_eight[22], after_eight[21]);
    end else if (step) begin
      current <= (window && !close) ? point(after_one[22], after_one[21]) : 4'b0000;
    end
  end

  // entry d is the symbol consumed d steps ago
  always_ff @(posedge clk) begin
    if (load) begin
      history <= '0;
    end else if (step) begin
      history <= {history[23:0], current};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      first_q <= '0;
    end else if (advance && open) begin
      first_q <= 8'h01;
    end else if (step) begin
      first_q <= {first_q[6:0], 1'b0};
    end
  end

  assign symbols = {history, current};
  assign symbol_first = first_q;

endmodule
