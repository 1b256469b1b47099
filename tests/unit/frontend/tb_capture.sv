module tb_capture;

  logic        clk = 1'b0;
  logic        rst;
  logic        smp_valid;
  logic        smp_preamble;
  logic [95:0] smp_data;
  logic [1:0]  release_set;
  logic        pb_we;
  logic        pb_set;
  logic [7:0]  pb_waddr;
  logic [95:0] pb_wdata;
  logic        claim_valid;
  logic        claim_set;
  logic        done_valid;
  logic        done_set;
  logic [1:0]  set_busy;
  logic        flag_dropped;
  logic        flag_short;
  logic        flag_long;

  chest_capture dut (
    .clk          (clk),
    .rst          (rst),
    .smp_valid    (smp_valid),
    .smp_preamble (smp_preamble),
    .smp_data     (smp_data),
    .pb_we        (pb_we),
    .pb_set       (pb_set),
    .pb_waddr     (pb_waddr),
    .pb_wdata     (pb_wdata),
    .claim_valid  (claim_valid),
    .claim_set    (claim_set),
    .done_valid   (done_valid),
    .done_set     (done_set),
    .release_set  (release_set),
    .set_busy     (set_busy),
    .flag_dropped (flag_dropped),
    .flag_short   (flag_short),
    .flag_long    (flag_long)
  );

  always #5 clk = ~clk;

  // line i of the stimulus is applied in cycle i; line i of the log holds
  // the outputs seen in cycle i
  initial begin
    string       stimulus_path;
    string       log_path;
    int          stimulus;
    int          log;
    int          fields;
    int          cycle;
    logic        next_rst;
    logic        next_valid;
    logic        next_preamble;
    logic [95:0] next_data;
    logic [1:0]  next_release;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +stimulus=FILE +log=FILE");
    end
    stimulus = $fopen(stimulus_path, "r");
    log = $fopen(log_path, "w");
    if (stimulus == 0 || log == 0) begin
      $fatal(1, "cannot open the stimulus or the log");
    end
    rst = 1'b1;
    smp_valid = 1'b0;
    smp_preamble = 1'b0;
    smp_data = '0;
    release_set = '0;
    cycle = 0;
    forever begin
      @(negedge clk);
      fields = $fscanf(stimulus, "%h %h %h %h %h\n", next_rst, next_valid, next_preamble, next_data, next_release);
      if (fields != 5) begin
        break;
      end
      if ($isunknown({pb_we, claim_valid, done_valid, set_busy, flag_dropped, flag_short, flag_long})) begin
        $error("unknown control output in cycle %0d", cycle);
      end
      if (pb_we && $isunknown({pb_set, pb_waddr, pb_wdata})) begin
        $error("unknown write in cycle %0d", cycle);
      end
      $fwrite(log, "%0d %0d %0d %02x %024x %0d %0d %0d %0d %02b %0d %0d %0d\n", cycle, pb_we, pb_set, pb_waddr,
              pb_wdata, claim_valid, claim_set, done_valid, done_set, set_busy, flag_dropped, flag_short, flag_long);
      rst = next_rst;
      smp_valid = next_valid;
      smp_preamble = next_preamble;
      smp_data = next_data;
      release_set = next_release;
      cycle++;
    end
    $fclose(log);
    $finish;
  end

endmodule
