module chest_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        smp_valid,
  input  logic        smp_preamble,
  input  logic [95:0] smp_data,
  output logic        pb_we,
  output logic        pb_set,
  output logic [7:0]  pb_waddr,
  output logic [95:0] pb_wdata,
  output logic        claim_valid,
  output logic        claim_set,
  output logic        done_valid,
  output logic        done_set,
  input  logic [1:0]  release_set,
  output logic [1:0]  set_busy,
  output logic        flag_dropped,
  output logic        flag_short,
  output logic        flag_long
);

  typedef enum logic [1:0] {
    RUN_NONE,
    RUN_FILL,
    RUN_FULL,
    RUN_DROP
  } run_state_t;

  typedef enum logic [1:0] {
    SET_FREE,
    SET_FILL,
    SET_FULL
  } set_state_t;

  // pin registers; samples at the pins during reset are never taken
  logic        pin_valid;
  logic        pin_preamble;
  logic [95:0] pin_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_preamble <= 1'b0;
    end else begin
      pin_valid <= smp_valid;
      pin_preamble <= smp_preamble;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= smp_data;
  end

  // run rules, one cycle after the pin; a set released in cycle x can be
  // claimed by a run whose first sample is at the pins in cycle x or later
  run_state_t run;
  set_state_t set_state [2];
  logic [7:0] count;
  logic       run_set;
  logic       last_set;
  logic       marked;
  logic       unmarked;
  logic [1:0] free;
  logic       run_begins;
  logic       claim;
  logic       pick;
  logic       fill;
  logic       complete;

  assign marked = pin_valid && pin_preamble;
  assign unmarked = pin_valid && !pin_preamble;
  assign free[0] = set_state[0] == SET_FREE;
  assign free[1] = set_state[1] == SET_FREE;
  assign run_begins = marked && (run == RUN_NONE);
  assign claim = run_begins && (free != 2'b00);
  assign pick = free[!last_set] ? !last_set : last_set;
  assign fill = marked && (run == RUN_FILL);
  assign complete = fill && (count == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= RUN_NONE;
    end else if (unmarked) begin
      run <= RUN_NONE;
    end else if (claim) begin
      run <= RUN_FILL;
    end else if (run_begins) begin
      run <= RUN_DROP;
    end else if (complete) begin
      run <= RUN_FULL;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      count <= 8'd1;
      run_set <= pick;
    end else if (fill) begin
      count <= count + 8'd1;
    end
  end

  // ping-pong: a claim takes the set after the last one claimed when it is
  // free, so the first claim after reset takes set 0
  always_ff @(posedge clk) begin
    if (rst) begin
      last_set <= 1'b1;
    end else if (claim) begin
      last_set <= pick;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_set
    always_ff @(posedge clk) begin
      if (rst) begin
        set_state[p] <= SET_FREE;
      end else if (claim && (pick == p)) begin
        set_state[p] <= SET_FILL;
      end else if (complete && (run_set == p)) begin
        set_state[p] <= SET_FULL;
      end else if (unmarked && (run == RUN_FILL) && (run_set == p)) begin
        set_state[p] <= SET_FREE;
      end else if (release_set[p]) begin
        set_state[p] <= SET_FREE;
      end
    end

    assign set_busy[p] = set_state[p] != SET_FREE;
  end

  // buffer writes and events, registered
  always_ff @(posedge clk) begin
    if (rst) begin
      pb_we <= 1'b0;
      claim_valid <= 1'b0;
      done_valid <= 1'b0;
      flag_dropped <= 1'b0;
      flag_short <= 1'b0;
      flag_long <= 1'b0;
    end else begin
      pb_we <= claim || fill;
      claim_valid <= claim;
      done_valid <= complete;
      flag_dropped <= run_begins && !claim;
      flag_short <= unmarked && (run == RUN_FILL);
      flag_long <= marked && (run == RUN_FULL);
    end
  end

  always_ff @(posedge clk) begin
    if (claim || fill) begin
      pb_set <= claim ? pick : run_set;
      pb_waddr <= claim ? 8'd0 : count;
      pb_wdata <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      claim_set <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      done_set <= run_set;
    end
  end

  // a set is released once, after it was completed
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!release_set[0] || (set_state[0] == SET_FULL)) else $error("release of set 0 that is not full");
      assert (!release_set[1] || (set_state[1] == SET_FULL)) else $error("release of set 1 that is not full");
    end
  end

endmodule
