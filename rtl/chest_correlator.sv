module chest_correlator (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        set,
  input  logic [91:0] seeds,
  input  logic [2:0]  delay,
  output logic        rd_req,
  output logic        rd_set,
  output logic [1:0]  rd_stream,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        tap_we,
  output logic [6:0]  tap_addr,
  output logic [63:0] tap_wdata,
  output logic [1:0]  release_set,
  output logic        done,
  output logic [4:0]  tap_exp,
  output logic        tap_seq_inc,
  output logic        busy
);

  // pass p runs from S + 1 + 158 p after start in cycle S: pilot load, 8 - D
  // single and 15 eightfold steps to symbol 128 - D, reads of words 121 to
  // 255 from cycle 21 of the pass, tap writes in cycles 153 to 168 of the
  // pass; release in S + 1263 and done in S + 1277
  localparam int CYCLES = 1277;
  localparam int PERIOD = 158;
  localparam int TAP_BITS = 21;

  // pass sequence: stream p / 2, transmitters 2 (p mod 2) and 2 (p mod 2) + 1
  logic       running;
  logic [2:0] pass;
  logic [7:0] phase;
  logic       set_q;
  logic       end_of_pass;
  logic       last_read;
  logic       release_q;

  assign end_of_pass = phase == 8'(PERIOD - 1);
  assign last_read = running && (pass == 3'd7) && (phase == 8'd155);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      release_q <= 1'b0;
    end else begin
      running <= start || (running && !last_read);
      release_q <= last_read;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass <= '0;
      phase <= '0;
      set_q <= set;
    end else if (running && end_of_pass) begin
      pass <= pass + 3'd1;
      phase <= '0;
    end else if (running) begin
      phase <= phase + 8'd1;
    end
  end

  // pilot positioning in phases 0 to 23, reads in phases 21 to 155
  logic load;
  logic skip;
  logic advance;
  logic open;
  logic reading;

  assign load = running && (phase == 8'd0);
  assign skip = running && (phase >= 8'd1) && (phase <= 8'd8 - 8'(delay));
  assign advance = running && (phase >= 8'd9) && (phase <= 8'd23);
  assign open = phase == 8'd23;
  assign reading = running && (phase >= 8'd21) && (phase <= 8'd155);

  assign rd_req = reading;
  assign rd_set = set_q;
  assign rd_stream = pass[2:1];
  assign rd_addr = phase + 8'd100;
  assign release_set = {release_q && set_q, release_q && !set_q};

  // tag of each read, aligned with its data; sample 248 closes the window
  logic valid_d;
  logic close_d;
  logic valid_s;
  logic close_s;
  logic valid_a;
  logic close_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_d <= 1'b0;
      valid_s <= 1'b0;
      valid_a <= 1'b0;
    end else begin
      valid_d <= reading;
      valid_s <= valid_d;
      valid_a <= valid_s;
    end
  end

  always_ff @(posedge clk) begin
    close_d <= phase == 8'd148;
    close_s <= close_d;
    close_a <= close_s;
  end

  // sample register, then I + Q and I - Q
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [12:0] sum_a;
  logic signed [12:0] diff_a;
  logic signed [12:0] sum_not;
  logic signed [12:0] diff_not;

  always_ff @(posedge clk) begin
    if (valid_d) begin
      sample_i <= rd_data[11:0];
      sample_q <= rd_data[23:12];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s) begin
      sum_a <= 13'(sample_i) + 13'(sample_q);
      diff_a <= 13'(sample_i) - 13'(sample_q);
    end
  end

  assign sum_not = ~sum_a;
  assign diff_not = ~diff_a;

  // pilots of the two transmitters of the pass
  logic [31:0] symbols [2];
  logic [7:0]  symbol_first [2];

  for (genvar t = 0; t < 2; t++) begin : g_pilot
    logic [22:0] seed;

    assign seed = pass[0] ? seeds[23 * (2 + t) +: 23] : seeds[23 * t +: 23];

    chest_pilot_gen u_pilot (
      .clk          (clk),
      .rst          (rst),
      .load         (load),
      .seed         (seed),
      .skip         (skip),
      .advance      (advance),
      .open         (open),
      .step         (valid_a),
      .close        (close_a),
      .symbols      (symbols[t]),
      .symbol_first (symbol_first[t])
    );
  end

  // accumulators: r conj(p) is +-(I + Q) or +-(I - Q) in each part; the
  // minus is the complement and a carry in, and a zero symbol adds nothing
  logic signed [TAP_BITS-1:0] acc_i [2][8];
  logic signed [TAP_BITS-1:0] acc_q [2][8];

  for (genvar t = 0; t < 2; t++) begin : g_tx
    for (genvar l = 0; l < 8; l++) begin : g_lag
      logic [3:0]                 code;
      logic signed [12:0]         term_i;
      logic signed [12:0]         term_q;
      logic                       carry_i;
      logic                       carry_q;
      logic signed [TAP_BITS-1:0] base_i;
      logic signed [TAP_BITS-1:0] base_q;

      assign code = symbols[t][4 * l +: 4];
      assign term_i = ({13{code[0]}} & sum_a) | ({13{code[1]}} & diff_a)
                    | ({13{code[2]}} & diff_not) | ({13{code[3]}} & sum_not);
      assign term_q = ({13{code[0]}} & diff_not) | ({13{code[1]}} & sum_a)
                    | ({13{code[2]}} & sum_not) | ({13{code[3]}} & diff_a);
      assign carry_i = code[2] || code[3];
      assign carry_q = code[0] || code[2];
      assign base_i = symbol_first[t][l] ? '0 : acc_i[t][l];
      assign base_q = symbol_first[t][l] ? '0 : acc_q[t][l];

      always_ff @(posedge clk) begin
        if (valid_a) begin
          acc_i[t][l] <= base_i + TAP_BITS'(term_i) + TAP_BITS'(carry_i);
          acc_q[t][l] <= base_q + TAP_BITS'(term_q) + TAP_BITS'(carry_q);
        end
      end
    end
  end

  // tap writes: lag l ends with sample 248 + l, so slot k = 2 l + t after
  // sample 248 finds tap (t, l) complete, and the next pass reloads it much
  // later
  logic       writing;
  logic [3:0] slot;
  logic [2:0] write_pass;
  logic       final_slot;
  logic       write_q;
  logic       final_1;
  logic       final_2;
  logic       done_q;
  logic       start_q;
  logic [6:0] addr_q;
  logic signed [TAP_BITS-1:0] tap_i;
  logic signed [TAP_BITS-1:0] tap_q;

  assign final_slot = writing && (slot == 4'd15) && (write_pass == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      write_q <= 1'b0;
      final_1 <= 1'b0;
      final_2 <= 1'b0;
      done_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      writing <= (valid_a && close_a) || (writing && (slot != 4'd15));
      write_q <= writing;
      final_1 <= final_slot;
      final_2 <= final_1;
      done_q <= final_2;
      start_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_a && close_a) begin
      slot <= '0;
    end else if (writing) begin
      slot <= slot + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_pass <= '0;
    end else if (writing && (slot == 4'd15)) begin
      write_pass <= write_pass + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      addr_q <= {write_pass[0], slot[0], write_pass[2:1], slot[3:1]};
      tap_i <= acc_i[slot[0]][slot[3:1]];
      tap_q <= acc_q[slot[0]][slot[3:1]];
    end
  end

  assign tap_we = write_q;
  assign tap_addr = addr_q;
  assign tap_wdata = {{(32 - TAP_BITS){tap_q[TAP_BITS-1]}}, tap_q,
                      {(32 - TAP_BITS){tap_i[TAP_BITS-1]}}, tap_i};

  // tap exponent: the bit length of the largest magnitude is that of the
  // or of all magnitudes
  logic [TAP_BITS-2:0] magnitude_or;
  logic [TAP_BITS-2:0] abs_i;
  logic [TAP_BITS-2:0] abs_q;
  logic [4:0]          bit_length;

  assign abs_i = tap_i[TAP_BITS-1] ? (TAP_BITS-1)'(-tap_i) : (TAP_BITS-1)'(tap_i);
  assign abs_q = tap_q[TAP_BITS-1] ? (TAP_BITS-1)'(-tap_q) : (TAP_BITS-1)'(tap_q);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      magnitude_or <= '0;
    end else if (write_q) begin
      magnitude_or <= magnitude_or | abs_i | abs_q;
    end
  end

  always_comb begin
    bit_length = '0;
    for (int b = 0; b < TAP_BITS - 1; b++) begin
      if (magnitude_or[b]) begin
        bit_length = 5'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_exp <= '0;
    end else begin
      tap_exp <= bit_length;
    end
  end

  assign done = done_q;
  assign tap_seq_inc = start_q || done_q;

  // busy from start to done, for the clock gate of the unit
  logic busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= start || (busy_q && !done_q);
    end
  end

  assign busy = busy_q;

  // start only when idle; the tap write slots rely on the fixed pass timing
  logic [11:0] elapsed;

  always_ff @(posedge clk) begin
    if (start) begin
      elapsed <= '0;
    end else if (busy_q) begin
      elapsed <= elapsed + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!done_q || (elapsed == 12'(CYCLES - 1))) else $error("correlation took %0d cycles", elapsed + 1);
      assert (!valid_d || (rd_data[31:24] == 8'h00)) else $error("pilot buffer word with nonzero upper byte");
      assert (!(start && busy)) else $error("correlator started while busy");
      assert (!(valid_a && close_a && writing)) else $error("tap writes of two passes overlap");
    end
  end

endmodule
