module tb_engine;

  parameter int LANES = 6;
  parameter int TIMEOUT = 60000;

  string case_dir;
  string out_dir;
  int    index;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // case inputs
  logic [95:0] samples [0:4095];
  logic [31:0] regs [0:255];
  logic [31:0] meta [0:0];
  logic [22:0] seeds [4];
  logic [15:0] load;
  logic [2:0]  delay;

  // engine
  logic              done_valid;
  logic              done_set;
  logic              busy;
  logic              snap_prime;
  logic              snap_pass_start;
  logic              snap_set;
  logic [767:0]      snap;
  logic              corr_start;
  logic              corr_set;
  logic              corr_done;
  logic [4:0]        tap_exp;
  logic [7:0]        cov_req;
  logic [7:0]        cov_we;
  logic [7:0][6:0]   cov_addr;
  logic [7:0][63:0]  cov_wdata;
  logic [7:0][63:0]  cov_rdata;
  logic              tap_req;
  logic [6:0]        tap_addr;
  logic [63:0]       tap_rdata;
  logic              sub_req;
  logic              sub_we;
  logic [7:0]        sub_addr;
  logic [63:0]       sub_wdata;
  logic [63:0]       sub_rdata;
  logic              sub_free;
  logic              upd_ready;
  logic              upd_half;
  logic [5:0]        upd_exp_a;
  logic [4:0]        upd_exp_b;

  chest_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk,
    .rst,
    .done_valid,
    .done_set,
    .shadow_load({load, load}),
    .busy,
    .snap_prime,
    .snap_pass_start,
    .snap_set,
    .snap,
    .corr_start,
    .corr_set,
    .corr_done,
    .tap_exp,
    .cov_req,
    .cov_we,
    .cov_addr,
    .cov_wdata,
    .cov_rdata,
    .tap_req,
    .tap_addr,
    .tap_rdata,
    .sub_req,
    .sub_we,
    .sub_addr,
    .sub_wdata,
    .sub_rdata,
    .sub_free,
    .upd_ready,
    .upd_half,
    .upd_exp_a,
    .upd_exp_b,
    .half_release(2'b00)
  );

  // snapshot register and correlator
  logic [3:0]   snap_rd_req;
  logic [7:0]   snap_rd_addr;
  logic         snap_rd_set;
  logic [127:0] snap_rd_data;
  logic         snap_valid;
  logic         snap_busy;

  chest_snapshot u_snapshot (
    .clk,
    .rst,
    .prime(snap_prime),
    .prime_set(snap_set),
    .pass_start(snap_pass_start),
    .pass_set(snap_set),
    .rd_req(snap_rd_req),
    .rd_addr(snap_rd_addr),
    .rd_set(snap_rd_set),
    .rd_data(snap_rd_data),
    .snap_valid,
    .snap,
    .busy(snap_busy)
  );

  logic        corr_rd_req;
  logic        corr_rd_set;
  logic [1:0]  corr_rd_stream;
  logic [7:0]  corr_rd_addr;
  logic [31:0] corr_rd_data;
  logic        tap_we;
  logic [6:0]  tap_waddr;
  logic [63:0] tap_wdata;
  logic [1:0]  release_set;
  logic        tap_seq_inc;
  logic        corr_busy;

  chest_correlator u_correlator (
    .clk,
    .rst,
    .start(corr_start),
    .set(corr_set),
    .seeds({seeds[3], seeds[2], seeds[1], seeds[0]}),
    .delay,
    .rd_req(corr_rd_req),
    .rd_set(corr_rd_set),
    .rd_stream(corr_rd_stream),
    .rd_addr(corr_rd_addr),
    .rd_data(corr_rd_data),
    .tap_we,
    .tap_addr(tap_waddr),
    .tap_wdata,
    .release_set,
    .done(corr_done),
    .tap_exp,
    .tap_seq_inc,
    .busy(corr_busy)
  );

  // pilot buffers: the snapshot register, the correlator and the loader
  logic        load_req;
  logic [7:0]  load_addr;
  logic [95:0] load_data;
  logic [3:0][1:0][31:0] pilot_rdata;
  logic        corr_rd_set_q;
  logic [1:0]  corr_rd_stream_q;

  for (genvar s = 0; s < 4; s++) begin : g_stream
    for (genvar p = 0; p < 2; p++) begin : g_set
      chest_sram_pilot #(
        .N_REQ(3)
      ) u_pilot (
        .clk,
        .rst,
        .req({load_req && p == 0,
              corr_rd_req && corr_rd_stream == 2'(s) && corr_rd_set == 1'(p),
              snap_rd_req[s] && snap_rd_set == 1'(p)}),
        .we(3'b100),
        .addr({load_addr, corr_rd_addr, snap_rd_addr}),
        .wdata({{8'd0, load_data[24 * s +: 24]}, 32'd0, 32'd0}),
        .rdata(pilot_rdata[s][p])
      );
    end
  end

  always_ff @(posedge clk) begin
    corr_rd_set_q <= corr_rd_set;
    corr_rd_stream_q <= corr_rd_stream;
  end

  for (genvar s = 0; s < 4; s++) begin : g_snap_data
    assign snap_rd_data[32 * s +: 32] = pilot_rdata[s][snap_rd_set];
  end

  assign corr_rd_data = pilot_rdata[corr_rd_stream_q][corr_rd_set_q];

  // banks
  event dump_banks;
  int   dump;

  for (genvar b = 0; b < 8; b++) begin : g_cov
    chest_sram_cov #(
      .N_REQ(1)
    ) u_cov (
      .clk,
      .rst,
      .req(cov_req[b]),
      .we(cov_we[b]),
      .addr(cov_addr[b]),
      .wdata(cov_wdata[b]),
      .rdata(cov_rdata[b])
    );

    always @(dump_banks) begin
      for (int w = 0; w < 128; w++) begin
        $fwrite(dump, "cov%0d %0d %h\n", b, w, u_cov.u_macro.mem[w]);
      end
    end
  end

  chest_sram_cov #(
    .N_REQ(2),
    .NAME("taps")
  ) u_taps (
    .clk,
    .rst,
    .req({tap_req, tap_we}),
    .we(2'b01),
    .addr({tap_addr, tap_waddr}),
    .wdata({64'd0, tap_wdata}),
    .rdata(tap_rdata)
  );

  chest_sram_sub #(
    .N_REQ(1)
  ) u_sub (
    .clk,
    .rst,
    .req(sub_req),
    .we(sub_we),
    .addr(sub_addr),
    .wdata(sub_wdata),
    .rdata(sub_rdata)
  );

  // trace of every bank access, lane operation and rsqrt start, cycle 0 at the prime
  int cycle;
  int trace;
  int ready_cycle;
  logic started;
  string mode_name [8] = '{"NOP", "MAC", "LOAD", "LOADMAC", "RNDACC", "RNDPROD", "CLEAR", "UNKNOWN"};

  always_ff @(posedge clk) begin
    if (snap_prime && !started) begin
      started <= 1'b1;
      cycle <= 1;
    end else if (started) begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (started || snap_prime) begin
      int now;
      now = started ? cycle : 0;
      for (int b = 0; b < 8; b++) begin
        if (cov_req[b]) begin
          $fwrite(trace, "%0d cov%0d %s %0d\n", now, b, cov_we[b] ? "W" : "R", cov_addr[b]);
        end
      end
      if (tap_req) begin
        $fwrite(trace, "%0d taps R %0d\n", now, tap_addr);
      end
      if (sub_req) begin
        $fwrite(trace, "%0d sub %s %0d\n", now, sub_we ? "W" : "R", sub_addr);
      end
      for (int n = 0; n < LANES; n++) begin
        if (u_engine.lane_issue[n]) begin
          $fwrite(trace, "%0d lane%0d %s %0d\n", now, n, mode_name[u_engine.lane_mode[n]], u_engine.lane_acc[n]);
        end
      end
      if (u_engine.rsqrt_start) begin
        $fwrite(trace, "%0d rsqrt start\n", now);
      end
      if (upd_ready) begin
        ready_cycle = now;
      end
    end
  end

  // run

  initial begin
    string path;
    int words;

    if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("out=%s", out_dir)) begin
      $fatal(1, "+case=FOLDER and +out=FOLDER are required");
    end
    if (!$value$plusargs("index=%d", index)) begin
      index = 0;
    end
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/regs.hex"}, regs);
    $readmemh({case_dir, "/meta.hex"}, meta);
    words = 6;
    for (int t = 0; t < 4; t++) begin
      seeds[t] = regs[words * index + t][22:0];
    end
    load = regs[words * index + 4][15:0];
    delay = regs[words * index + 5][2:0];

    path = $sformatf("%s/trace_rtl.txt", out_dir);
    trace = $fopen(path, "w");
    started = 1'b0;
    done_valid = 1'b0;
    done_set = 1'b0;
    load_req = 1'b0;
    load_addr = '0;
    load_data = '0;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    for (int n = 0; n < 256; n++) begin
      load_req <= 1'b1;
      load_addr <= 8'(n);
      load_data <= samples[256 * index + n];
      @(posedge clk);
    end
    load_req <= 1'b0;
    done_valid <= 1'b1;
    done_set <= 1'b0;
    @(posedge clk);
    done_valid <= 1'b0;

    for (int k = 0; k < TIMEOUT && !upd_ready; k++) begin
      @(posedge clk);
    end
    if (!upd_ready) begin
      $error("no upd_ready within %0d cycles", TIMEOUT);
    end
    repeat (2) @(posedge clk);
    $display("upd_ready in cycle %0d after the prime, half %0d, e_A %0d, e_b %0d", ready_cycle, upd_half,
             upd_exp_a, upd_exp_b);
    $fclose(trace);

    path = $sformatf("%s/banks_rtl.txt", out_dir);
    dump = $fopen(path, "w");
    $fwrite(dump, "ready %0d\n", ready_cycle);
    -> dump_banks;
    #1;
    for (int w = 0; w < 256; w++) begin
      $fwrite(dump, "sub %0d %h\n", w, u_sub.u_macro.mem[w]);
    end
    $fclose(dump);
    $finish;
  end

endmodule
