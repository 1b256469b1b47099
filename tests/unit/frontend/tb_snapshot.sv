module tb_snapshot;

  logic         clk = 1'b0;
  logic         rst;
  logic         prime;
  logic         prime_set;
  logic         pass_start;
  logic         pass_set;
  logic [3:0]   rd_req;
  logic [7:0]   rd_addr;
  logic         rd_set;
  logic [127:0] rd_data;
  logic         snap_valid;
  logic [767:0] snap;
  logic         busy;

  chest_snapshot dut (
    .clk        (clk),
    .rst        (rst),
    .prime      (prime),
    .prime_set  (prime_set),
    .pass_start (pass_start),
    .pass_set   (pass_set),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_set     (rd_set),
    .rd_data    (rd_data),
    .snap_valid (snap_valid),
    .snap       (snap),
    .busy       (busy)
  );

  always #5 clk = ~clk;

  // pilot buffers, word 1024 set + 256 stream + n
  logic [31:0] buffers [2048];

  // line i of the command file is applied in cycle i: rst prime pass set
  initial begin
    string  buffer_path;
    string  command_path;
    string  log_path;
    int     commands;
    int     log;
    int     fields;
    int     cycle;
    logic   next_rst;
    logic   next_prime;
    logic   next_pass;
    logic   next_set;
    logic   pending;
    logic   pending_set;
    logic [7:0] pending_word;

    if (!$value$plusargs("buffers=%s", buffer_path) || !$value$plusargs("commands=%s", command_path) ||
        !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +buffers=FILE +commands=FILE +log=FILE");
    end
    $readmemh(buffer_path, buffers);
    commands = $fopen(command_path, "r");
    log = $fopen(log_path, "w");
    if (commands == 0 || log == 0) begin
      $fatal(1, "cannot open the command file or the log");
    end
    rst = 1'b1;
    prime = 1'b0;
    prime_set = 1'b0;
    pass_start = 1'b0;
    pass_set = 1'b0;
    rd_data = '0;
    pending = 1'b0;
    pending_set = 1'b0;
    pending_word = '0;
    cycle = 0;
    forever begin
      @(negedge clk);
      fields = $fscanf(commands, "%h %h %h %h\n", next_rst, next_prime, next_pass, next_set);
      if (fields != 4) begin
        break;
      end
      if ($isunknown({rd_req, snap_valid, busy})) begin
        $error("unknown control output in cycle %0d", cycle);
      end
      if ((rd_req != 4'b0000 && $isunknown({rd_set, rd_addr})) || (snap_valid && $isunknown(snap))) begin
        $error("unknown read or snapshot in cycle %0d", cycle);
      end
      if (rd_req != 4'b0000) begin
        $fwrite(log, "R %0d %0d %0d %01x\n", cycle, rd_set, rd_addr, rd_req);
      end
      if (snap_valid) begin
        $fwrite(log, "V %0d %0192x\n", cycle, snap);
      end
      for (int s = 0; s < 4; s++) begin
        rd_data[32 * s +: 32] = pending ? buffers[{pending_set, 2'(s), pending_word}] : $urandom;
      end
      pending = rd_req != 4'b0000;
      pending_set = rd_set;
      pending_word = rd_addr;
      rst = next_rst;
      prime = next_prime;
      pass_start = next_pass;
      prime_set = next_prime ? next_set : 1'($urandom);
      pass_set = next_pass ? next_set : 1'($urandom);
      cycle++;
    end
    $fclose(log);
    $finish;
  end

endmodule
