module tb_pilot_gen;

  logic        clk = 1'b0;
  logic        rst;
  logic        load;
  logic [22:0] seed;
  logic        skip;
  logic        advance;
  logic        open;
  logic        step;
  logic        close;
  logic [31:0] symbols;
  logic [7:0]  symbol_first;

  chest_pilot_gen dut (
    .clk          (clk),
    .rst          (rst),
    .load         (load),
    .seed         (seed),
    .skip         (skip),
    .advance      (advance),
    .open         (open),
    .step         (step),
    .close        (close),
    .symbols      (symbols),
    .symbol_first (symbol_first)
  );

  always #5 clk = ~clk;

  initial begin
    string       stimulus_path;
    string       log_path;
    int          stimulus;
    int          log;
    int          fields;
    logic        next_rst;
    logic        next_load;
    logic [22:0] next_seed;
    logic        next_skip;
    logic        next_advance;
    logic        next_open;
    logic        next_step;
    logic        next_close;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +stimulus=FILE +log=FILE");
    end
    stimulus = $fopen(stimulus_path, "r");
    log = $fopen(log_path, "w");
    if (stimulus == 0 || log == 0) begin
      $fatal(1, "cannot open the stimulus or the log");
    end
    rst = 1'b1;
    load = 1'b0;
    seed = '0;
    skip = 1'b0;
    advance = 1'b0;
    open = 1'b0;
    step = 1'b0;
    close = 1'b0;
    forever begin
      @(negedge clk);
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h\n", next_rst, next_load, next_seed, next_skip, next_advance,
                       next_open, next_step, next_close);
      if (fields != 8) begin
        break;
      end
      if ($isunknown(symbol_first)) begin
        $error("unknown symbol_first");
      end
      $fwrite(log, "%08x %02x\n", symbols, symbol_first);
      rst = next_rst;
      load = next_load;
      seed = next_seed;
      skip = next_skip;
      advance = next_advance;
      open = next_open;
      step = next_step;
      close = next_close;
    end
    $fclose(log);
    $finish;
  end

endmodule
