`timescale 1ps / 1ps

module tb_wgt_out;

  localparam int CORE_PERIOD = 833;
  localparam int UPDATES = 24;
  localparam int MAX_STARTED = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int errors = 0;
  longint cycle = 0;

  initial begin
    forever begin
      #(CORE_PERIOD - CORE_PERIOD / 2) clk = 1'b1;
      #(CORE_PERIOD / 2) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // weight output
  logic upd_start = 1'b0;
  logic upd_ready = 1'b0;
  logic upd_half = 1'b0;
  logic [5:0] upd_exp_a = '0;
  logic [4:0] upd_exp_b = '0;
  logic [1:0] half_release;
  logic sub_free;
  logic sub_rd_req;
  logic [7:0] sub_rd_addr;
  logic [63:0] sub_rdata;
  logic wgt_valid;
  logic wgt_ready = 1'b0;
  logic [143:0] wgt_data;
  logic wgt_last;
  logic pending;
  logic [31:0] updates;
  logic [5:0] scale_exp_a;
  logic [4:0] scale_exp_b;
  logic [31:0] update_cycles;

  chest_wgt_out u_wgt_out (
    .clk(clk),
    .rst(rst),
    .upd_start(upd_start),
    .upd_ready(upd_ready),
    .upd_half(upd_half),
    .upd_exp_a(upd_exp_a),
    .upd_exp_b(upd_exp_b),
    .half_release(half_release),
    .sub_free(sub_free),
    .sub_rd_req(sub_rd_req),
    .sub_rd_addr(sub_rd_addr),
    .sub_rd_data(sub_rdata[35:0]),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .wgt_last(wgt_last),
    .pending(pending),
    .updates(updates),
    .scale_exp_a(scale_exp_a),
    .scale_exp_b(scale_exp_b),
    .update_cycles(update_cycles)
  );

  // substitution bank: port 0 is the sequencer, port 1 the weight output
  logic engine_req = 1'b0;
  logic engine_we = 1'b0;
  logic [7:0] engine_addr = '0;
  logic [63:0] engine_wdata = '0;
  logic engine_hold = 1'b0;

  assign sub_free = ~engine_req & ~engine_hold;

  chest_sram_sub #(
    .N_REQ(2),
    .NAME("sub")
  ) u_sub (
    .clk(clk),
    .rst(rst),
    .req({sub_rd_req, engine_req}),
    .we({1'b0, engine_we}),
    .addr({sub_rd_addr, engine_addr}),
    .wdata({64'd0, engine_wdata}),
    .rdata(sub_rdata)
  );

  // expected weights of each update
  logic [35:0] weight [UPDATES][128];
  logic [5:0] exp_a [UPDATES];
  logic [4:0] exp_b [UPDATES];
  longint start_cycle [UPDATES];
  longint accept_cycle [UPDATES];
  int started = 0;
  int ready_given = 0;
  int accepted_updates = 0;
  bit half_busy [2];

  // engine busy level in percent, and the receiver's ready pattern
  int engine_load = 30;
  int ready_mode = 0;
  bit serial = 1'b0;

  // sequencer traffic that is not a weight write: it only takes the bank
  always @(negedge clk) begin
    engine_hold <= ($urandom_range(99) < engine_load);
  end

  task automatic engine_write(input logic [7:0] addr, input logic [63:0] data);
    // the sequencer writes in a cycle of its own choice
    while ($urandom_range(99) < engine_load) begin
      @(negedge clk);
    end
    engine_req = 1'b1;
    engine_we = 1'b1;
    engine_addr = addr;
    engine_wdata = data;
    @(negedge clk);
    engine_req = 1'b0;
    engine_we = 1'b0;
  endtask

  // preamble ends: at most MAX_STARTED updates started and not sent
  initial begin
    @(negedge clk);
    while (rst) begin
      @(negedge clk);
    end
    for (int u = 0; u < UPDATES; u++) begin
      while (u - accepted_updates >= MAX_STARTED) begin
        @(negedge clk);
      end
      repeat ($urandom_range(40)) @(negedge clk);
      upd_start = 1'b1;
      @(negedge clk);
      upd_start = 1'b0;
      started++;
    end
  end

  always @(posedge clk) begin
    if (upd_start) begin
      start_cycle[started] = cycle;
    end
  end

  // substitution: waits for its half, writes 128 weights, then hands the update over
  initial begin
    @(negedge clk);
    while (rst) begin
      @(negedge clk);
    end
    for (int u = 0; u < UPDATES; u++) begin
      automatic int h = u % 2;
      while (started <= u || half_busy[h] || (serial && current < u)) begin
        @(negedge clk);
      end
      half_busy[h] = 1'b1;
      for (int i = 0; i < 128; i++) begin
        weight[u][i] = {$urandom(), $urandom()};
        engine_write(8'(128 * h + i), {28'($urandom()), weight[u][i]});
      end
      exp_a[u] = 6'($urandom());
      exp_b[u] = 5'($urandom_range(24));
      upd_ready = 1'b1;
      upd_half = 1'(h);
      upd_exp_a = exp_a[u];
      upd_exp_b = exp_b[u];
      @(negedge clk);
      upd_ready = 1'b0;
      upd_half = 1'($urandom());
      upd_exp_a = 6'($urandom());
      upd_exp_b = 5'($urandom());
      ready_given++;
    end
  end

  // receiver
  always @(negedge clk) begin
    case (ready_mode)
      0: wgt_ready <= ($urandom_range(1) == 1);
      1: wgt_ready <= ~wgt_ready;
      2: wgt_ready <= 1'b1;
      default: begin
        if ($urandom_range(199) == 0) begin
          wgt_ready <= ~wgt_ready;
        end
      end
    endcase
  end

  // port checker
  int beat = 0;
  int current = 0;
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic [143:0] last_data;
  logic last_last;
  longint last_beat_cycle;
  int max_gap = 0;
  int beats_checked = 0;
  int releases [2];
  bit measure_gap = 1'b0;
  int most_waiting = 0;
  int most_started = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (sub_rd_req && !sub_free) begin
        $display("ERROR %0d: weight read in a cycle the sequencer uses", cycle);
        errors++;
      end
      if (last_valid && !last_ready) begin
        if (!wgt_valid || wgt_data !== last_data || wgt_last !== last_last) begin
          $display("ERROR %0d: beat changed before it was accepted", cycle);
          errors++;
        end
      end
      if (wgt_valid && wgt_ready) begin
        automatic logic [143:0] expected;
        for (int k = 0; k < 4; k++) begin
          expected[36 * k +: 36] = weight[current][4 * beat + k];
        end
        if (current >= ready_given) begin
          $display("ERROR %0d: beat of update %0d before its weights were complete", cycle, current);
          errors++;
        end
        if (wgt_data !== expected || wgt_last !== (beat == 31)) begin
          $display("ERROR %0d: update %0d beat %0d data %h last %b, expected %h", cycle, current, beat,
                   wgt_data, wgt_last, expected);
          errors++;
        end
        if (scale_exp_a !== exp_a[current] || scale_exp_b !== exp_b[current]) begin
          $display("ERROR %0d: SCALE %0d %0d during update %0d", cycle, scale_exp_a, scale_exp_b, current);
          errors++;
        end
        if (beat > 0 && measure_gap && cycle - last_beat_cycle > max_gap) begin
          max_gap = int'(cycle - last_beat_cycle);
        end
        last_beat_cycle = cycle;
        beats_checked++;
        if (beat == 31) begin
          accept_cycle[current] = cycle;
          beat = 0;
          current++;
        end else begin
          beat++;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (half_release[h]) begin
          releases[h]++;
          if (current == 0 || (current - 1) % 2 != h || cycle - accept_cycle[current - 1] > 3) begin
            $display("ERROR %0d: half %0d released out of turn", cycle, h);
            errors++;
          end
          half_busy[h] = 1'b0;
          accepted_updates = current;
        end
      end
      if (current > 0 && cycle - accept_cycle[current - 1] == 3) begin
        if (updates !== 32'(current) || update_cycles !== 32'(accept_cycle[current - 1] - start_cycle[current - 1] + chest_pkg::CAPTURE_LATENCY)) begin
          $display("ERROR %0d: UPDATES %0d UPDATE_CYCLES %0d, expected %0d and %0d", cycle, updates,
                   update_cycles, current, accept_cycle[current - 1] - start_cycle[current - 1] + chest_pkg::CAPTURE_LATENCY);
          errors++;
        end
      end
      if (ready_given > current && cycle > 0 && !pending && !(current > 0 && cycle - accept_cycle[current - 1] < 3)) begin
        $display("ERROR %0d: weights waiting but not pending", cycle);
        errors++;
      end
    end
    if (ready_given - current > most_waiting) begin
      most_waiting = ready_given - current;
    end
    if (started - current > most_started) begin
      most_started = started - current;
    end
    last_valid = wgt_valid;
    last_ready = wgt_ready;
    last_data = wgt_data;
    last_last = wgt_last;
  end

  task automatic run_until(input int count);
    longint limit;
    limit = cycle + 200000;
    while (current < count) begin
      @(negedge clk);
      if (cycle > limit) begin
        $display("ERROR timeout at update %0d beat %0d", current, beat);
        errors++;
        $finish;
      end
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;

    // random ready, busy sequencer
    ready_mode = 0;
    engine_load = 30;
    run_until(6);
    // ready toggling every cycle
    ready_mode = 1;
    run_until(10);
    // long stalls, so two complete updates wait
    ready_mode = 3;
    engine_load = 10;
    run_until(16);
    // ready high, quiet sequencer: four cycles a beat
    ready_mode = 2;
    engine_load = 0;
    serial = 1'b1;
    run_until(20);
    measure_gap = 1'b1;
    run_until(UPDATES);

    repeat (10) @(negedge clk);
    if (updates !== 32'(UPDATES) || releases[0] + releases[1] != UPDATES || pending !== 1'b0) begin
      $display("ERROR end: UPDATES %0d, releases %0d %0d, pending %b", updates, releases[0], releases[1], pending);
      errors++;
    end
    if (most_waiting < 2 || most_started < MAX_STARTED) begin
      $display("ERROR coverage: at most %0d complete and %0d started updates waited", most_waiting, most_started);
      errors++;
    end
    if (max_gap > 4) begin
      $display("ERROR beats %0d cycles apart with ready high and a free bank", max_gap);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_wgt_out (%0d beats, %0d updates, %0d cycles a beat at full rate, up to %0d complete and %0d started updates waiting)",
               beats_checked, UPDATES, max_gap, most_waiting, most_started);
    end else begin
      $display("FAIL tb_wgt_out (%0d errors)", errors);
    end
    $finish;
  end

endmodule
