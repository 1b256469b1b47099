module chest_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [17:0] d,
  output logic        done,
  output logic [17:0] r
);

  localparam int LAT_RSQRT = 18;

  // Bit k of r is tried against the remainder 2^40 - r^2 d scaled by 2^-2k, and
  // the trial term 4 (r d 2^-(k+1)) + d is kept in its own register. Every shift
  // is then fixed and a step is one 42-bit subtraction and a select.
  logic        busy;
  logic [4:0]  step;
  logic [16:0] pivot;
  logic [40:0] remainder;
  logic [35:0] trial_term;
  logic [15:0] root;

  logic signed [41:0] difference;
  logic               accept;
  logic [18:0]        pivot_x3;
  logic [35:0]        term_up;
  logic [35:0]        term_down;

  assign difference = $signed({1'b0, remainder}) - $signed(42'(trial_term));
  assign accept = ~difference[41];
  assign pivot_x3 = 19'(pivot) + {1'b0, pivot, 1'b0};
  assign term_up = {trial_term[34:0], 1'b0} + 36'(pivot_x3);
  assign term_down = {trial_term[34:0], 1'b0} - 36'(pivot);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start || (busy && (step != 5'd0));
      done <= busy && (step == 5'd0);
    end
  end

  // a pivot of zero or below passes every trial, which gives 2^17 - 1
  always_ff @(posedge clk) begin
    if (start) begin
      pivot <= d[17] ? 17'd0 : d[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 5'd16;
      remainder <= 41'd256;
      trial_term <= d[17] ? 36'd0 : 36'(d[16:0]);
      root <= '0;
    end else if (busy) begin
      step <= step - 5'd1;
      remainder <= accept ? {difference[38:0], 2'b00} : {remainder[38:0], 2'b00};
      trial_term <= accept ? term_up : term_down;
      root <= {root[14:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (step == 5'd0)) begin
      r <= {1'b0, root, accept};
    end
  end

endmodule
