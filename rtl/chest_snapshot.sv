module chest_snapshot (
  input  logic         clk,
  input  logic         rst,
  input  logic         prime,
  input  logic         prime_set,
  input  logic         pass_start,
  input  logic         pass_set,
  output logic [3:0]   rd_req,
  output logic [7:0]   rd_addr,
  output logic         rd_set,
  input  logic [127:0] rd_data,
  output logic         snap_valid,
  output logic [767:0] snap,
  output logic         busy
);

  // pass_start in cycle P reads in P + 1 to P + 128 and presents snapshot k
  // in P + 3 + k; the next prime or pass_start may come from P + 128, and a
  // pass from 7 cycles after the prime of its set
  localparam int SNAP_LATENCY = 3;
  localparam logic [7:0] PRIME_FIRST = 8'd121;
  localparam logic [7:0] PRIME_LAST = 8'd127;
  localparam logic [7:0] PASS_FIRST = 8'd128;
  localparam logic [7:0] PASS_LAST = 8'd255;

  // read sequence: words 121 to 127 for a prime, 128 to 255 for a pass
  logic       reading;
  logic       priming;
  logic [7:0] word;
  logic       set_q;
  logic       last_read;

  assign last_read = reading && (word == (priming ? PRIME_LAST : PASS_LAST));

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= prime || pass_start || (reading && !last_read);
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      priming <= 1'b1;
      word <= PRIME_FIRST;
      set_q <= prime_set;
    end else if (pass_start) begin
      priming <= 1'b0;
      word <= PASS_FIRST;
      set_q <= pass_set;
    end else if (reading) begin
      word <= word + 8'd1;
    end
  end

  assign rd_req = {4{reading}};
  assign rd_addr = word;
  assign rd_set = set_q;

  // tag of each read, aligned with its data
  logic copy_shift;
  logic line_shift;
  logic line_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_shift <= 1'b0;
      line_shift <= 1'b0;
    end else begin
      copy_shift <= reading && priming;
      line_shift <= reading && !priming;
    end
  end

  always_ff @(posedge clk) begin
    line_first <= word == PASS_FIRST;
  end

  // priming copy: entry j holds r(127 - j) once the prime is done
  logic [23:0] copy [4][7];

  always_ff @(posedge clk) begin
    if (copy_shift) begin
      for (int s = 0; s < 4; s++) begin
        copy[s][0] <= rd_data[32 * s +: 24];
        for (int j = 1; j < 7; j++) begin
          copy[s][j] <= copy[s][j - 1];
        end
      end
    end
  end

  // delay line: entry d holds r(128 + k - d) for snapshot k
  logic [23:0] line [4][8];

  always_ff @(posedge clk) begin
    if (line_shift) begin
      for (int s = 0; s < 4; s++) begin
        line[s][0] <= rd_data[32 * s +: 24];
        for (int d = 1; d < 8; d++) begin
          line[s][d] <= line_first ? copy[s][d - 1] : line[s][d - 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= line_shift;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream
    for (genvar d = 0; d < 8; d++) begin : g_delay
      assign snap[24 * (8 * s + d) +: 24] = line[s][d];
    end
  end

  assign busy = reading || copy_shift || line_shift || snap_valid;

  // a command may come while idle or with the last read of the one before;
  // a pass needs the copy of its own set
  logic primed;
  logic primed_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      primed <= 1'b0;
    end else if (prime) begin
      primed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (prime) begin
      primed_set <= prime_set;
    end
  end

  logic [SNAP_LATENCY-1:0] start_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_history <= '0;
    end else begin
      start_history <= {start_history[SNAP_LATENCY-2:0], pass_start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!start_history[SNAP_LATENCY-1] || snap_valid) else $error("first snapshot late");
      assert (!(prime && pass_start)) else $error("prime and pass_start together");
      assert (!((prime || pass_start) && reading && !last_read)) else $error("snapshot command while reading");
      assert (!(pass_start && !(primed && (primed_set == pass_set)))) else $error("pass of a set that is not primed");
    end
  end

endmodule
