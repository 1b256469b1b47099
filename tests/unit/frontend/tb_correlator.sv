module tb_correlator;

  logic        clk = 1'b0;
  logic        rst;
  logic        start;
  logic        set;
  logic [91:0] seeds;
  logic [2:0]  delay;
  logic        rd_req;
  logic        rd_set;
  logic [1:0]  rd_stream;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic        tap_we;
  logic [6:0]  tap_addr;
  logic [63:0] tap_wdata;
  logic [1:0]  release_set;
  logic        done;
  logic [4:0]  tap_exp;
  logic        tap_seq_inc;
  logic        busy;

  chest_correlator dut (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .set         (set),
    .seeds       (seeds),
    .delay       (delay),
    .rd_req      (rd_req),
    .rd_set      (rd_set),
    .rd_stream   (rd_stream),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .tap_we      (tap_we),
    .tap_addr    (tap_addr),
    .tap_wdata   (tap_wdata),
    .release_set (release_set),
    .done        (done),
    .tap_exp     (tap_exp),
    .tap_seq_inc (tap_seq_inc),
    .busy        (busy)
  );

  always #5 clk = ~clk;

  // pilot buffers of both sets (word 1024 set + 256 stream + n) and the taps bank
  logic [31:0] buffers [2048];
  logic [63:0] taps [128];

  // each line of the runs file: buffer file, set, four seeds, decision delay,
  // idle cycles before start, and the cycle after start of a two-cycle reset
  // (0 for none); the log records every port event with its cycle
  initial begin
    string       runs_path;
    string       log_path;
    string       buffer_path;
    int          runs;
    int          log;
    int          fields;
    int          cycle;
    int          run;
    int          idle;
    int          elapsed;
    int          abort;
    logic        run_set;
    logic [22:0] run_seeds [4];
    logic [2:0]  run_delay;
    logic        pending;
    logic [10:0] pending_word;
    logic        released;

    if (!$value$plusargs("runs=%s", runs_path) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +runs=FILE +log=FILE");
    end
    runs = $fopen(runs_path, "r");
    log = $fopen(log_path, "w");
    if (runs == 0 || log == 0) begin
      $fatal(1, "cannot open the runs file or the log");
    end
    rst = 1'b1;
    start = 1'b0;
    set = 1'b0;
    seeds = '0;
    delay = '0;
    rd_data = '0;
    cycle = 0;
    pending = 1'b0;
    pending_word = '0;
    for (int k = 0; k < 128; k++) begin
      taps[k] = {$urandom, $urandom};
    end
    repeat (3) begin
      @(negedge clk);
      cycle++;
    end
    rst = 1'b0;
    run = 0;
    forever begin
      fields = $fscanf(runs, "%s %h %h %h %h %h %h %d %d\n", buffer_path, run_set, run_seeds[0], run_seeds[1], run_seeds[2],
                       run_seeds[3], run_delay, idle, abort);
      if (fields != 9) begin
        break;
      end
      $readmemh(buffer_path, buffers);
      for (int k = 0; k < 128; k++) begin
        taps[k] = {$urandom, $urandom};
      end
      elapsed = 0;
      released = 1'b0;
      do begin
        @(negedge clk);
        cycle++;
        elapsed++;

        // outputs of this cycle
        if ($isunknown({rd_req, tap_we, release_set, done, tap_seq_inc, busy, tap_exp})) begin
          $error("unknown control output in cycle %0d", cycle);
        end
        if ((rd_req && $isunknown({rd_set, rd_stream, rd_addr})) || (tap_we && $isunknown({tap_addr, tap_wdata}))) begin
          $error("unknown read or write in cycle %0d", cycle);
        end
        if (rd_req) begin
          $fwrite(log, "R %0d %0d %0d %0d\n", cycle, rd_set, rd_stream, rd_addr);
        end
        if (tap_we) begin
          $fwrite(log, "W %0d %0d %016x\n", cycle, tap_addr, tap_wdata);
          taps[tap_addr] = tap_wdata;
        end
        if (release_set != 2'b00) begin
          $fwrite(log, "L %0d %0d\n", cycle, release_set);
          released = 1'b1;
        end
        if (tap_seq_inc) begin
          $fwrite(log, "S %0d\n", cycle);
        end
        if (done) begin
          $fwrite(log, "D %0d %0d\n", cycle, tap_exp);
        end

        // inputs of this cycle: read data for last cycle's request, else junk
        rd_data = pending ? buffers[pending_word] : $urandom;
        pending = rd_req;
        pending_word = {rd_set, rd_stream, rd_addr};
        start = elapsed == idle;
        set = start ? run_set : 1'($urandom);
        for (int t = 0; t < 4; t++) begin
          seeds[23 * t +: 23] = released ? 23'($urandom) : run_seeds[t];
        end
        delay = released ? 3'($urandom) : run_delay;
        if (start) begin
          $fwrite(log, "G %0d %0d %0d\n", cycle, run, tap_exp);
        end
        rst = (abort != 0) && (elapsed >= idle + abort) && (elapsed < idle + abort + 2);
        if (rst) begin
          $fwrite(log, "A %0d\n", cycle);
        end
      end while (!(done && elapsed > idle) && elapsed < idle + 3000 && !((abort != 0) && (elapsed == idle + abort + 20)));
      if (abort == 0 && !done) begin
        $fwrite(log, "TIMEOUT %0d\n", cycle);
      end
      for (int k = 0; k < 128; k++) begin
        $fwrite(log, "T %0d %016x\n", k, taps[k]);
      end
      $fwrite(log, "E %0d %0d\n", run, tap_exp);
      run++;
    end
    repeat (2) begin
      @(negedge clk);
    end
    $fclose(log);
    $finish;
  end

endmodule
