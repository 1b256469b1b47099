`timescale 1ns/1ps

module xprobe_tb;

  localparam realtime CORE_PERIOD = 0.833;
  localparam realtime REG_PERIOD = 4.0;
  localparam int RESET_CYCLES = 64;
  localparam int PREAMBLE_START = 16;
  localparam int PREAMBLE_SAMPLES = 256;
  // one update, since release 2.0 first holds all of them known in cycle 14,545 and sends its last beat
  // in cycle 16,225, and then register reads for another 2,700 cycles
  localparam int CHECK_CYCLES = 19000;
  localparam int REGISTERS = 20;
  localparam int MAX_BITS = 128;
  localparam int OUTPUTS = 5;
  localparam int ACK_TIMEOUT = 64;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_preamble = 1'b0;
  logic [95:0]  smp_data = '0;
  logic         reg_req = 1'b0;
  logic [11:0]  reg_addr = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          wgt_valid;
  wire          wgt_last;
  wire  [143:0] wgt_data;
  wire  [15:0]  scan_out;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // the weight port always ready
  anglesite_chest dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_valid(smp_valid),
    .smp_preamble(smp_preamble),
    .smp_data(smp_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(1'b1),
    .wgt_data(wgt_data),
    .wgt_last(wgt_last),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

`ifndef NETLIST
  // registers of measure M7 without a reset value
  string                names [REGISTERS];
  int                   widths [REGISTERS];
  logic [MAX_BITS-1:0]  probes [REGISTERS];

  `define PROBE(INDEX, PATH) \
    assign probes[INDEX] = PATH; \
    initial begin \
      names[INDEX] = `"PATH`"; \
      widths[INDEX] = $bits(PATH); \
    end

  // loaded in reset
  `PROBE(0, dut.u_engine.u_seq.next_e_q)
  `PROBE(1, dut.u_engine.u_seq.next_elem)
  `PROBE(2, dut.u_engine.u_seq.this_diag_q)
  `PROBE(3, dut.u_engine.u_seq.this_bank_q)
  `PROBE(4, dut.u_engine.u_seq.this_word_q)
  `PROBE(5, dut.u_engine.u_seq.after_group)
  `PROBE(6, dut.u_engine.u_seq.after_nxt)
  `PROBE(7, dut.u_engine.u_seq.rwr_addr_0)
  `PROBE(8, dut.u_engine.u_seq.rwr_addr_1)
  `PROBE(9, dut.u_engine.u_seq.cov_wsel)
  `PROBE(10, dut.u_engine.u_xbar.chan_1)
  `PROBE(11, dut.u_engine.u_xbar.chan_2)

  // not loaded in reset
  `PROBE(12, dut.u_engine.u_seq.cov_we)
  `PROBE(13, dut.u_engine.u_seq.cov_chan)
  `PROBE(14, dut.u_engine.u_seq.lane_mode)
  `PROBE(15, dut.u_engine.u_seq.lane_acc)
  `PROBE(16, dut.u_engine.u_seq.lane_shift)
  `PROBE(17, dut.u_engine.u_seq.a_sel)
  `PROBE(18, dut.u_engine.u_seq.a_col)
  `PROBE(19, dut.u_engine.u_seq.pre_sel)
`endif

  // core cycles counted from the first edge at which the core is out of its internal reset
  int   cycles = 0;
  int   limit = CHECK_CYCLES;
  logic running = 1'b0;
  int   last_unknown [REGISTERS];
  int   beats = 0;
  int   unknown_beats = 0;
  int   unknown_valid = 0;
  int   first_beat = 0;
  logic [143:0] checksum = '0;

  initial begin
    foreach (last_unknown[index]) begin
      last_unknown[index] = -1;
    end
  end

`ifdef NETLIST
  // a netlist has no internal reset to watch, so the core is counted out of reset at the same edge as
  // in RTL, which the reset synchronizer and its delay and stretch place 67 edges after rst_core_n rises
  localparam int CORE_RESET_EDGES = 67;
  int reset_edges = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      reset_edges++;
      if (reset_edges > CORE_RESET_EDGES) begin
        running = 1'b1;
      end
    end
`else
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && dut.rst_core === 1'b0) begin
      running = 1'b1;
    end
`endif
    if (running) begin
      cycles++;
      if ($isunknown(wgt_valid)) begin
        unknown_valid++;
      end
      if (wgt_valid === 1'b1) begin
        beats++;
        if (first_beat == 0) begin
          first_beat = cycles;
        end
        if ($isunknown(wgt_data)) begin
          unknown_beats++;
        end
        checksum = {checksum[142:0], checksum[143]} ^ wgt_data;
      end
    end
  end

`ifndef NETLIST
  // the last cycle in which each register held an unknown bit, 0 for the end of the reset
  always @(negedge clk_core) begin
    for (int index = 0; index < REGISTERS; index++) begin
      if (running) begin
        if ($isunknown(probes[index])) begin
          last_unknown[index] = cycles;
        end
      end else if (rst_core_n === 1'b1) begin
        last_unknown[index] = $isunknown(probes[index]) ? 0 : -1;
      end
    end
  end
`endif

  // control outputs after both resets: the first and last time each was unknown
  string   output_names [OUTPUTS] = '{"wgt_valid", "wgt_last", "wgt_data (valid beat)", "reg_ack", "reg_rdata"};
  int      unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown_time [OUTPUTS];
  int      first_unknown_cycle [OUTPUTS];

  initial begin
    foreach (unknown_count[index]) begin
      unknown_count[index] = 0;
      first_unknown[index] = 0.0;
      last_unknown_time[index] = 0.0;
      first_unknown_cycle[index] = 0;
    end
  end

  function automatic void note_output(input int index, input logic unknown);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        first_unknown_cycle[index] = cycles;
      end
      unknown_count[index]++;
      last_unknown_time[index] = $realtime;
    end
  endfunction

  always @(negedge clk_core) begin
    if (running) begin
      note_output(0, $isunknown(wgt_valid));
      note_output(1, $isunknown(wgt_last));
      note_output(2, wgt_valid === 1'b1 && $isunknown(wgt_data));
    end
  end

  always @(negedge clk_reg) begin
    if (running) begin
      note_output(3, $isunknown(reg_ack));
      note_output(4, $isunknown(reg_rdata));
    end
  end

  // register reads from the end of the reset to the end of the run. taps are read once the weights leave,
  // since a bank word that no update has written holds the macro's power-up content, unknown in four states
  localparam int READ_ADDRESSES = 14;
  localparam int FIRST_TAP = 8;
  logic [11:0] read_list [READ_ADDRESSES] = '{12'h000, 12'h001, 12'h020, 12'h021, 12'h024, 12'h022, 12'h026, 12'h027,
                                             12'h100, 12'h101, 12'h17e, 12'h17f, 12'h1fe, 12'h1ff};
  int reads = 0;
  int reads_acknowledged = 0;
  int reads_unknown = 0;

  initial begin
    int waited;
    wait (running);
    repeat (8) @(negedge clk_reg);
    forever begin
      for (int index = 0; index < (beats == 0 ? FIRST_TAP : READ_ADDRESSES); index++) begin
        reg_addr = read_list[index];
        reg_req = 1'b1;
        reads++;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
          @(negedge clk_reg);
          waited++;
        end
        if (reg_ack === 1'b1) begin
          reads_acknowledged++;
          if ($isunknown(reg_rdata)) begin
            reads_unknown++;
          end
        end
        reg_req = 1'b0;
        @(negedge clk_reg);
      end
    end
  end

  // preamble of pseudo-random samples, full-scale 12-bit I and Q
  logic [31:0] noise = 32'h1d872b41;

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    wait (running);
    repeat (PREAMBLE_START) @(negedge clk_core);
    for (int sample = 0; sample < PREAMBLE_SAMPLES; sample++) begin
      for (int stream = 0; stream < 4; stream++) begin
        noise = shuffle(noise);
        smp_data[24 * stream +: 24] = noise[23:0];
      end
      smp_valid = 1'b1;
      smp_preamble = 1'b1;
      @(negedge clk_core);
    end
    smp_valid = 1'b0;
    smp_preamble = 1'b0;
    smp_data = '0;
  end

  function automatic string bits_of(input logic [MAX_BITS-1:0] value, input int width);
    string text;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      case (value[bit_index])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

  // both resets as the reset check applies them, then the core left to run
  initial begin
    int failed;
    int outputs_failed;
    string outputs_text;
    if ($value$plusargs("cycles=%d", limit)) begin
      $display("cycles set to %0d by the command line", limit);
    end
    repeat (RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;

    wait (running);
    wait (cycles == limit);
    @(negedge clk_core);
    #(CORE_PERIOD / 4.0);

    failed = 0;
    $display("CYCLES %0d after the core reset", cycles);
`ifdef NETLIST
    $display("REGISTER probes left out on a netlist");
`else
    for (int index = 0; index < REGISTERS; index++) begin
      int unknown;
      unknown = 0;
      for (int bit_index = 0; bit_index < widths[index]; bit_index++) begin
        if ($isunknown(probes[index][bit_index])) begin
          unknown++;
        end
      end
      if (unknown != 0) begin
        failed++;
      end
      $display("REGISTER %s %0d bits, %0d unknown, %s: %s",
               names[index].substr(4, names[index].len() - 1), widths[index], unknown,
               last_unknown[index] < 0 ? "known at reset end" :
               unknown != 0 ? $sformatf("unknown through cycle %0d", last_unknown[index]) :
               $sformatf("known from cycle %0d", last_unknown[index] + 1),
               bits_of(probes[index], widths[index]));
    end
`endif
    $display("WEIGHTS %0d beats, %0d with an unknown bit, first in cycle %0d, wgt_valid unknown in %0d cycles",
             beats, unknown_beats, first_beat, unknown_valid);
    $display("CHECKSUM %h", checksum);
    $display("READS %0d, %0d acknowledged, %0d of them with unknown data", reads, reads_acknowledged, reads_unknown);

    outputs_failed = 0;
    outputs_text = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        outputs_failed++;
        outputs_text = {outputs_text, outputs_failed > 1 ? ", " : "",
                        $sformatf("%s from %0.3f us (cycle %0d)", output_names[index], first_unknown[index] / 1000.0,
                                  first_unknown_cycle[index])};
        $display("OUTPUT %s unknown in %0d samples, from %0.3f us (cycle %0d) to %0.3f us", output_names[index],
                 unknown_count[index], first_unknown[index] / 1000.0, first_unknown_cycle[index],
                 last_unknown_time[index] / 1000.0);
      end else begin
        $display("OUTPUT %s known after the resets", output_names[index]);
      end
    end

    if (beats != 32) begin
      $display("M7 XPROBE FAIL: %0d weight beats in %0d cycles, expected the 32 of one update", beats, limit);
      $error("the update did not reach the weight port");
    end else if (failed != 0 || outputs_failed != 0) begin
`ifdef NETLIST
      $display("M7 XPROBE FAIL: %0d of %0d control outputs unknown after the resets: %s",
               outputs_failed, OUTPUTS, outputs_text);
`else
      $display("M7 XPROBE FAIL: %0d of %0d registers hold an unknown bit, %0d of %0d control outputs unknown after the resets%s",
               failed, REGISTERS, outputs_failed, OUTPUTS, outputs_failed != 0 ? {": ", outputs_text} : "");
`endif
      $error("unknown bits after the resets");
    end else begin
`ifdef NETLIST
      $display("M7 XPROBE PASS: %0d control outputs known, registers not probed", OUTPUTS);
`else
      $display("M7 XPROBE PASS: %0d registers and %0d control outputs known", REGISTERS, OUTPUTS);
`endif
    end
    $finish;
  end

endmodule
