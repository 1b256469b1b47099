module port_record;

  string path;
  int handle;
  longint core_cycles = 0;
  longint reg_cycles = 0;

  // every output port of the block in port order, and its inputs apart from the clocks
  wire [194:0] outputs = {chest_tb.dut.wgt_valid, chest_tb.dut.wgt_data, chest_tb.dut.wgt_last, chest_tb.dut.reg_ack,
                          chest_tb.dut.reg_rdata, chest_tb.dut.scan_out};
  wire [163:0] inputs = {chest_tb.dut.rst_core_n, chest_tb.dut.smp_valid, chest_tb.dut.smp_preamble,
                         chest_tb.dut.smp_data, chest_tb.dut.wgt_ready, chest_tb.dut.rst_reg_n, chest_tb.dut.reg_req,
                         chest_tb.dut.reg_write, chest_tb.dut.reg_addr, chest_tb.dut.reg_wdata, chest_tb.dut.scan_en,
                         chest_tb.dut.scan_in};

  logic [194:0] core_outputs;
  logic [163:0] core_inputs;
  logic [194:0] reg_outputs;
  logic [163:0] reg_inputs;

  initial begin
    if (!$value$plusargs("compare_dump=%s", path))
      $fatal(1, "port_record: no +compare_dump=FILE");
    handle = $fopen(path, "w");
    if (handle == 0)
      $fatal(1, "port_record: cannot open %s", path);
    $fwrite(handle, "outputs wgt_valid:1 wgt_data:144 wgt_last:1 reg_ack:1 reg_rdata:32 scan_out:16\n");
    $fwrite(handle, "inputs rst_core_n:1 smp_valid:1 smp_preamble:1 smp_data:96 wgt_ready:1 rst_reg_n:1 reg_req:1 ");
    $fwrite(handle, "reg_write:1 reg_addr:12 reg_wdata:32 scan_en:1 scan_in:16\n");
  end

  // a line for a clock edge whose sample differs from that clock's previous one, so the lines hold every
  // cycle's value; read in the active region of the edge, that is the value the edge samples
  always @(posedge chest_tb.clk_core) begin
    core_cycles = core_cycles + 1;
    if (core_cycles == 1 || outputs !== core_outputs || inputs !== core_inputs)
      $fwrite(handle, "c %0d %b %b\n", core_cycles, outputs, inputs);
    core_outputs = outputs;
    core_inputs = inputs;
  end

  always @(posedge chest_tb.clk_reg) begin
    reg_cycles = reg_cycles + 1;
    if (reg_cycles == 1 || outputs !== reg_outputs || inputs !== reg_inputs)
      $fwrite(handle, "r %0d %b %b\n", reg_cycles, outputs, inputs);
    reg_outputs = outputs;
    reg_inputs = inputs;
  end

  final begin
    $fwrite(handle, "end %0d %0d\n", core_cycles, reg_cycles);
    $fclose(handle);
  end

endmodule

bind chest_tb port_record port_record ();
