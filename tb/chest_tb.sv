`timescale 1ns/1ps

module chest_tb;

  localparam int MAX_UPDATES = 32;
  localparam int MAX_PREAMBLES = 128;
  localparam int MAX_SEQ = 64;
  localparam int MAX_ERRORS = 10;
  localparam int ACK_TIMEOUT = 4000;
  localparam int RESULTS = 1024;
  localparam real REG_PERIOD = 4.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_SEED = 12'h004;
  localparam logic [11:0] ADDR_LOAD = 12'h008;
  localparam logic [11:0] ADDR_DELAY = 12'h009;
  localparam logic [11:0] ADDR_UPDATES = 12'h020;
  localparam logic [11:0] ADDR_SCALE = 12'h021;
  localparam logic [11:0] ADDR_TAP_SEQ = 12'h022;
  localparam logic [11:0] ADDR_UPDATE_CYCLES = 12'h023;

  localparam int BUSY_ENGINE = 8;
  localparam int BUSY_SET0 = 9;
  localparam int BUSY_SET1 = 10;
  localparam int WEIGHTS_PENDING = 11;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_preamble = 1'b0;
  logic [95:0]  smp_data = '0;
  logic         wgt_valid;
  logic         wgt_ready = 1'b0;
  logic [143:0] wgt_data;
  logic         wgt_last;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  anglesite_chest dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .smp_valid    (smp_valid),
    .smp_preamble (smp_preamble),
    .smp_data     (smp_data),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_data     (wgt_data),
    .wgt_last     (wgt_last),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "";
  real period_ns = 0.833;
  real reg_phase_ns = 1.377;
  int unsigned seed = 1;
  int lanes = 0;
  longint watchdog_cycles = 200000;
  int errors = 0;

  // clocks
  longint core_cycle = 0;
  longint reg_cycle = 0;
  real core_high_ns = 0.416;
  real core_low_ns = 0.417;

  // case data of a run, its cases stacked
  logic [95:0]  sample_mem [MAX_UPDATES*256];
  logic [63:0]  tap_mem [MAX_UPDATES*128];
  logic [143:0] beat_mem [MAX_UPDATES*32];
  logic [31:0]  scale_mem [MAX_UPDATES];
  logic [31:0]  reg_mem [MAX_UPDATES*6];
  logic [31:0]  meta_mem [1];
  int loaded_updates = 0;

  // samples
  typedef struct {
    logic        valid;
    logic        preamble;
    logic [95:0] data;
    int          first_of;
    int          end_of;
    int          last_of;
  } sample_t;

  sample_t sample_queue [$];
  int preamble_count = 0;
  int preamble_update [MAX_PREAMBLES];
  longint preamble_first_cycle [MAX_PREAMBLES];
  longint preamble_end_cycle [MAX_PREAMBLES];
  longint preamble_last_cycle [MAX_PREAMBLES];

  // expected updates in preamble order, numbered by seq
  int expect_queue [$];
  int expect_pending = 0;
  int expect_count = 0;
  int update_of_seq [MAX_SEQ];
  longint seq_end_cycle [MAX_SEQ];
  longint seq_first_valid [MAX_SEQ];
  longint seq_done_cycle [MAX_SEQ];
  int seq_beats [MAX_SEQ];
  bit seq_dropped [MAX_SEQ];
  int updates_done = 0;
  int beat_index = 0;
  int beats_accepted = 0;

  // weight port
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_permille = 500;
  int hold_seq = -1;
  int hold_beat = -1;
  longint hold_cycle = -1;
  // test=backpressure: ready_permille takes slow_permille once update slow_seq's first beat is accepted
  int slow_seq = -1;
  int slow_permille = 10;
  bit stall_pending = 1'b0;
  logic [143:0] stall_data = '0;
  logic stall_last = 1'b0;

  // register host
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          now;
  } reg_command_t;

  reg_command_t reg_commands [$];
  int reg_pushed = 0;
  int reg_completed = 0;
  logic [31:0] reg_result [RESULTS];
  bit reg_result_acked [RESULTS];
  bit host_abort = 1'b0;
  real host_req_time = 0.0;
  real host_ack_time = 0.0;
  real host_end_time = -100.0;
  longint host_ack_edge = 0;
  logic [31:0] last_tap_seq = '0;
  logic [2:0] last_tap_delay = '0;
  logic [63:0] tap_read [128];
  bit tap_pause = 1'b0;

  // reset windows
  longint core_fall_cycle = 0;
  longint core_rise_cycle = -1;
  real core_rise_time = -1.0;
  longint core_fall_reg_edge = 0;
  bit core_zone = 1'b1;
  longint reg_edges_since_core_fall = 0;
  longint reg_edges_since_reg_fall = 0;
  longint reg_edges_since_reg_rise = 1000000;
  bit ack_forbidden = 1'b1;
  string ack_forbidden_reason = "initial reset";
  bit req_at_edge = 1'b0;
  bit ack_prev = 1'b0;
  bit reg_zone = 1'b1;

  // checker processes
  bit tap_job = 1'b0;
  int tap_job_update = 0;
  int tap_job_count = 0;
  logic [31:0] tap_job_target = '0;
  bit result_job = 1'b0;
  int result_job_seq = 0;
  int result_job_count = 0;
  int result_job_updates_before = 0;
  int tap_sets_checked = 0;

  longint max_update_cycles = 0;
  longint max_output_cycles = 0;

  // errors

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("[%0.3f ns] core cycle %0d: ERROR %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  always @(posedge clk_core)
    if (errors >= MAX_ERRORS) finish_bench();

  // clocks

  initial begin : clock_core
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns);
      core_cycle = core_cycle + 1;
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
    end
  end

  // clk_reg starts at an odd phase that each run sets
  initial begin : clock_reg
    #(0.001);
    #(reg_phase_ns);
    forever begin
      reg_cycle = reg_cycle + 1;
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // case files

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int load_case(string name);
    string folder;
    int base;
    int count;
    folder = {"tests/cases/", name, "/"};
    base = loaded_updates;
    meta_mem[0] = '0;
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "regs.hex"}) ||
        !file_exists({folder, "samples.hex"}) || !file_exists({folder, "taps.hex"}) ||
        !file_exists({folder, "weights.hex"}) || !file_exists({folder, "scale.hex"})) begin
      fail($sformatf("case %s: a file is missing under %s", name, folder));
      return -1;
    end
    $readmemh({folder, "meta.hex"}, meta_mem);
    count = int'(meta_mem[0]);
    if (count <= 0 || base + count > MAX_UPDATES) begin
      fail($sformatf("case %s: meta.hex gives %0d updates", name, count));
      return -1;
    end
    $readmemh({folder, "regs.hex"}, reg_mem, base * 6);
    $readmemh({folder, "samples.hex"}, sample_mem, base * 256);
    $readmemh({folder, "taps.hex"}, tap_mem, base * 128);
    $readmemh({folder, "weights.hex"}, beat_mem, base * 32);
    $readmemh({folder, "scale.hex"}, scale_mem, base);
    loaded_updates = base + count;
    $display("case %s: %0d updates, entries %0d to %0d", name, count, base, base + count - 1);
    return base;
  endfunction

  function automatic logic [31:0] case_seed(int update, int t);
    return reg_mem[update * 6 + t] & 32'h007f_ffff;
  endfunction

  function automatic logic [31:0] case_load(int update);
    return reg_mem[update * 6 + 4] & 32'h0000_ffff;
  endfunction

  function automatic logic [31:0] case_delay(int update);
    return reg_mem[update * 6 + 5] & 32'h0000_0007;
  endfunction

  // sample driver

  function automatic sample_t idle_sample();
    sample_t sample;
    sample.valid = 1'b1;
    sample.preamble = 1'b0;
    sample.data = {$urandom, $urandom, $urandom};
    sample.first_of = -1;
    sample.end_of = -1;
    sample.last_of = -1;
    return sample;
  endfunction

  // length counts the valid preamble samples; split_at puts a sample without
  // the marker before that sample, which ends the run there
  function automatic int queue_preamble(int update, int length = 256, int gap_permille = 0,
                                        int split_at = -1, bit expect_result = 1'b1,
                                        bit separator = 1'b1);
    int pid;
    sample_t sample;
    pid = preamble_count;
    preamble_count++;
    preamble_update[pid] = update;
    preamble_first_cycle[pid] = -1;
    preamble_end_cycle[pid] = -1;
    preamble_last_cycle[pid] = -1;
    if (separator) sample_queue.push_back(idle_sample());
    for (int n = 0; n < length; n++) begin
      if (n > 0 && gap_permille > 0) begin
        while (int'($urandom % 1000) < gap_permille) begin
          sample = idle_sample();
          sample.valid = 1'b0;
          sample.preamble = 1'($urandom);
          sample_queue.push_back(sample);
        end
      end
      if (n == split_at) sample_queue.push_back(idle_sample());
      sample = idle_sample();
      sample.preamble = 1'b1;
      if (n < 256) sample.data = sample_mem[update * 256 + n];
      sample.first_of = (n == 0) ? pid : -1;
      sample.end_of = (n == 255 && expect_result) ? pid : -1;
      sample.last_of = (n == length - 1) ? pid : -1;
      sample_queue.push_back(sample);
    end
    return pid;
  endfunction

  function automatic void expect_update(int pid);
    int seq;
    seq = expect_count;
    expect_count++;
    update_of_seq[seq] = preamble_update[pid];
    seq_end_cycle[seq] = preamble_end_cycle[pid];
    seq_first_valid[seq] = -1;
    seq_done_cycle[seq] = -1;
    seq_beats[seq] = 0;
    seq_dropped[seq] = 1'b0;
    expect_queue.push_back(seq);
    expect_pending = expect_queue.size();
  endfunction

  always @(negedge clk_core) begin : sample_driver
    sample_t sample;
    if (sample_queue.size() != 0) sample = sample_queue.pop_front();
    else sample = idle_sample();
    smp_valid = sample.valid;
    smp_preamble = sample.preamble;
    smp_data = sample.data;
    if (sample.first_of >= 0) preamble_first_cycle[sample.first_of] = core_cycle + 1;
    if (sample.last_of >= 0) preamble_last_cycle[sample.last_of] = core_cycle + 1;
    if (sample.end_of >= 0) begin
      preamble_end_cycle[sample.end_of] = core_cycle + 1;
      expect_update(sample.end_of);
    end
  end

  // weight port, set and observed half a cycle before each edge

  function automatic string beat_text(logic [143:0] beat);
    return $sformatf("%036h", beat);
  endfunction

  function automatic void drop_expected();
    foreach (expect_queue[i]) seq_dropped[expect_queue[i]] = 1'b1;
    expect_queue.delete();
    expect_pending = 0;
    beat_index = 0;
  endfunction

  always @(negedge clk_core) begin : weight_monitor
    int seq;
    logic [143:0] expected;
    bit last_expected;
    case (ready_mode)
      READY_HIGH: wgt_ready = 1'b1;
      READY_LOW: wgt_ready = 1'b0;
      default: wgt_ready = int'($urandom % 1000) < ready_permille;
    endcase

    if (!core_zone) begin
      if (wgt_valid !== 1'b0 && wgt_valid !== 1'b1)
        fail("wgt_valid is unknown");
      if (stall_pending && (wgt_valid !== 1'b1 || wgt_data !== stall_data || wgt_last !== stall_last))
        fail($sformatf("beat changed while stalled: valid %b last %b data %s, held last %b data %s",
                       wgt_valid, wgt_last, beat_text(wgt_data), stall_last, beat_text(stall_data)));
    end
    // the power-on reset is left out, since the block may start in any state
    if (core_fall_cycle > 0 && core_cycle >= core_fall_cycle + 40 &&
        (rst_core_n == 1'b0 || core_cycle <= core_rise_cycle + 32) && wgt_valid !== 1'b0)
      fail("wgt_valid high while the core is in reset");
    stall_pending = (wgt_valid === 1'b1) && !wgt_ready;
    stall_data = wgt_data;
    stall_last = wgt_last;

    if (wgt_valid === 1'b1) begin
      if (expect_queue.size() == 0) begin
        if (!core_zone || (core_fall_cycle > 0 && core_cycle >= core_fall_cycle + 40))
          fail($sformatf("wgt_valid with no update expected (data %s)", beat_text(wgt_data)));
      end else begin
        seq = expect_queue[0];
        if (seq_first_valid[seq] < 0) seq_first_valid[seq] = core_cycle;
      end
    end

    if (wgt_valid === 1'b1 && wgt_ready && expect_queue.size() != 0) begin
      seq = expect_queue[0];
      expected = beat_mem[update_of_seq[seq] * 32 + beat_index];
      last_expected = (beat_index == 31);
      if (wgt_data !== expected || wgt_last !== last_expected)
        fail($sformatf("update %0d (case entry %0d) beat %0d: expected last %b data %s, got last %b data %s",
                       seq, update_of_seq[seq], beat_index, last_expected, beat_text(expected), wgt_last,
                       beat_text(wgt_data)));
      beat_index++;
      beats_accepted++;
      seq_beats[seq] = beat_index;
      if (seq == slow_seq && beat_index == 1) ready_permille = slow_permille;
      if (seq == hold_seq && beat_index == hold_beat) begin
        ready_mode = READY_LOW;
        hold_cycle = core_cycle;
      end
      if (beat_index == 32) begin
        seq_done_cycle[seq] = core_cycle + 1;
        void'(expect_queue.pop_front());
        expect_pending = expect_queue.size();
        beat_index = 0;
        updates_done++;
      end
    end
  end

  // register host: one process performs the queued accesses in order

  function automatic int reg_push(bit write, logic [11:0] addr, logic [31:0] wdata, bit now = 1'b0);
    reg_command_t command;
    command.write = write;
    command.addr = addr;
    command.wdata = wdata;
    command.now = now;
    reg_commands.push_back(command);
    reg_pushed++;
    return reg_pushed - 1;
  endfunction

  // a request "now" goes up at once when the port has been idle for an edge,
  // else at the next falling edge of clk_reg
  task automatic reg_transfer(reg_command_t command, output logic [31:0] rdata, output bit acked);
    int waited;
    string kind;
    kind = command.write ? "write" : "read";
    if (command.now && $realtime > host_end_time + REG_PERIOD / 2.0 + 0.05) #(0.013);
    else @(negedge clk_reg);
    reg_write = command.write;
    reg_addr = command.addr;
    reg_wdata = command.wdata;
    reg_req = 1'b1;
    host_req_time = $realtime;
    acked = 1'b0;
    rdata = '0;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (host_abort) break;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        host_ack_time = $realtime - REG_PERIOD / 2.0;
        host_ack_edge = reg_cycle;
        break;
      end
      waited++;
      if (waited == ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of 0x%03h in %0d clk_reg cycles", kind, command.addr, ACK_TIMEOUT));
        break;
      end
    end
    if (!host_abort) begin
      reg_req = 1'b0;
      reg_write = 1'($urandom);
      reg_addr = 12'($urandom);
      reg_wdata = $urandom;
    end
    host_end_time = $realtime;
  endtask

  initial begin : register_host
    reg_command_t command;
    logic [31:0] data;
    bit acked;
    int id;
    id = 0;
    forever begin
      wait (reg_pushed > id);
      command = reg_commands.pop_front();
      reg_transfer(command, data, acked);
      reg_result[id % RESULTS] = data;
      reg_result_acked[id % RESULTS] = acked;
      id++;
      reg_completed = id;
    end
  end

  // register addresses

  function automatic logic [11:0] tap_i_addr(int x);
    return 12'(32'h100 + 2 * x);
  endfunction

  function automatic logic [11:0] tap_q_addr(int x);
    return 12'(32'h101 + 2 * x);
  endfunction

  function automatic logic [11:0] shadow_seed_addr(int set, int t);
    return 12'(32'h010 + 8 * set + t);
  endfunction

  function automatic logic [11:0] shadow_load_addr(int set);
    return 12'(32'h014 + 8 * set);
  endfunction

  function automatic logic [11:0] shadow_delay_addr(int set);
    return 12'(32'h015 + 8 * set);
  endfunction

  function automatic string tap_text(logic [63:0] word);
    return $sformatf("I %0d Q %0d", $signed(word[31:0]), $signed(word[63:32]));
  endfunction

  // register port monitor

  always @(negedge rst_core_n) reg_edges_since_core_fall = 0;
  always @(negedge rst_reg_n) reg_edges_since_reg_fall = 0;
  always @(posedge rst_reg_n) reg_edges_since_reg_rise = 0;

  // the acknowledge is blocked from 4 clk_reg cycles after either reset falls,
  // so it may still come at the first four edges after the fall
  always @(posedge clk_reg) begin : reg_edge_monitor
    req_at_edge = reg_req;
    reg_edges_since_core_fall++;
    reg_edges_since_reg_fall++;
    reg_edges_since_reg_rise++;
    ack_forbidden = 1'b0;
    if (rst_reg_n == 1'b0 && reg_edges_since_reg_fall >= 5) begin
      ack_forbidden = 1'b1;
      ack_forbidden_reason = "rst_reg_n window";
    end
    if (rst_reg_n == 1'b1 && reg_edges_since_reg_rise <= 4) begin
      ack_forbidden = 1'b1;
      ack_forbidden_reason = "4 clk_reg cycles after rst_reg_n rises";
    end
    if (reg_edges_since_core_fall >= 5 &&
        (rst_core_n == 1'b0 || (core_rise_time >= 0.0 && $realtime < core_rise_time + 32.0 * period_ns))) begin
      ack_forbidden = 1'b1;
      ack_forbidden_reason = "core reset window";
    end
  end

  always @(negedge clk_reg) begin : reg_ack_monitor
    if (reg_cycle > 8) begin
      if (reg_ack === 1'b1) begin
        if (ack_forbidden)
          fail($sformatf("reg_ack in the %s (clk_reg edge %0d)", ack_forbidden_reason, reg_cycle));
        if (!req_at_edge && !reg_zone)
          fail("reg_ack without a request");
        if (ack_prev)
          fail("reg_ack high for more than one cycle");
      end else if (reg_ack !== 1'b0 && !ack_forbidden) begin
        fail("reg_ack is unknown");
      end
    end
    ack_prev = (reg_ack === 1'b1);
  end

  // port assertions

  property beat_held;
    @(posedge clk_core) disable iff (core_zone)
      (wgt_valid && !wgt_ready) |=> (wgt_valid && $stable(wgt_data) && $stable(wgt_last));
  endproperty

  property ack_one_cycle;
    @(posedge clk_reg) disable iff (reg_zone)
      reg_ack |=> !reg_ack;
  endproperty

  property ack_after_request;
    @(posedge clk_reg) disable iff (reg_zone)
      reg_ack |-> $past(reg_req);
  endproperty

  property ack_outside_resets;
    @(negedge clk_reg) disable iff (reg_cycle <= 8)
      ack_forbidden |-> !reg_ack;
  endproperty

  assert property (beat_held) else fail("assertion: beat not held while wgt_ready is low");
  assert property (ack_one_cycle) else fail("assertion: reg_ack longer than one cycle");
  assert property (ack_after_request) else fail("assertion: reg_ack without a request");
  assert property (ack_outside_resets) else fail("assertion: reg_ack during a reset window");

  // sequences of the runs
  class steps;

    // waits

    static task automatic wait_cycles(int count);
      repeat (count) @(posedge clk_core);
    endtask

    static task automatic wait_until_cycle(longint cycle);
      while (core_cycle < cycle) @(posedge clk_core);
    endtask

    static task automatic wait_reg_cycles(int count);
      repeat (count) @(negedge clk_reg);
    endtask

    static task automatic wait_updates(int count);
      while (updates_done < count) @(posedge clk_core);
    endtask

    static task automatic wait_first_valid(int seq);
      while (seq_first_valid[seq] < 0) @(posedge clk_core);
    endtask

    static task automatic wait_first_sample(int pid);
      while (preamble_first_cycle[pid] < 0 || core_cycle < preamble_first_cycle[pid]) @(posedge clk_core);
    endtask

    static task automatic wait_preamble_end(int pid);
      while (preamble_last_cycle[pid] < 0 || core_cycle < preamble_last_cycle[pid]) @(posedge clk_core);
    endtask

    static function automatic longint update_bound();
      int count;
      count = lanes > 0 ? lanes : 3;
      return longint'(32'(3000 + 84000 / count));
    endfunction

    // the separator is taken at first_cycle - 1 and the first sample at first_cycle
    static task automatic start_preamble_at(longint first_cycle, int update, output int pid,
                                            input int length = 256, input bit expect_result = 1'b1);
      wait_until_cycle(first_cycle - 2);
      pid = queue_preamble(update, length, 0, -1, expect_result);
    endtask

    // register access

    static task automatic reg_wait(int id);
      while (reg_completed <= id) @(reg_completed);
    endtask

    static task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                     output logic [31:0] rdata, output bit acked, input bit now = 1'b0);
      int id;
      id = reg_push(write, addr, wdata, now);
      reg_wait(id);
      rdata = reg_result[id % RESULTS];
      acked = reg_result_acked[id % RESULTS];
    endtask

    static task automatic reg_rd(input logic [11:0] addr, output logic [31:0] data, input bit now = 1'b0);
      int id;
      id = reg_push(1'b0, addr, '0, now);
      reg_wait(id);
      data = reg_result[id % RESULTS];
    endtask

    static task automatic reg_wr(input logic [11:0] addr, input logic [31:0] data, input bit now = 1'b0);
      int id;
      id = reg_push(1'b1, addr, data, now);
      reg_wait(id);
    endtask

    static task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_rd(addr, data);
      if (data !== expected)
        fail($sformatf("%s (0x%03h): expected 0x%08h, got 0x%08h", what, addr, expected, data));
    endtask

    // the count (15:0) is returned; the delay of the taps in the bank is kept aside
    static task automatic read_tap_seq(output logic [31:0] count);
      logic [31:0] value;
      reg_rd(ADDR_TAP_SEQ, value);
      count = {16'd0, value[15:0]};
      last_tap_delay = value[18:16];
      if (value[31:19] !== '0) fail($sformatf("TAP_SEQ 0x%08h: bits 31:19 set", value));
      if (count < last_tap_seq) fail($sformatf("TAP_SEQ went back from %0d to %0d", last_tap_seq, count));
      last_tap_seq = count;
    endtask

    // TAP_Q directly after TAP_I of the same tap, nothing between them
    static task automatic read_tap_pair(int x, output logic [63:0] word);
      int id;
      id = reg_push(1'b0, tap_i_addr(x), '0);
      void'(reg_push(1'b0, tap_q_addr(x), '0));
      reg_wait(id + 1);
      word = {reg_result[(id + 1) % RESULTS], reg_result[id % RESULTS]};
    endtask

    // a set is from one update when TAP_SEQ was even and the same before and after
    static task automatic read_tap_set(output logic [31:0] count_before, output logic [31:0] count_after);
      read_tap_seq(count_before);
      for (int x = 0; x < 128; x++) begin
        while (tap_pause) @(posedge clk_core);
        read_tap_pair(x, tap_read[x]);
      end
      read_tap_seq(count_after);
    endtask

    static function automatic void compare_tap_set(int update, string what);
      int wrong;
      wrong = 0;
      for (int x = 0; x < 128; x++) begin
        if (tap_read[x] !== tap_mem[update * 128 + x]) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("%s: tap %0d (t %0d s %0d l %0d) expected %s, got %s", what, x, x / 32, (x / 8) % 4, x % 8,
                           tap_text(tap_mem[update * 128 + x]), tap_text(tap_read[x])));
        end
      end
      if (wrong > 3) fail($sformatf("%s: %0d of 128 taps wrong", what, wrong));
      if (32'(last_tap_delay) !== case_delay(update))
        fail($sformatf("%s: TAP_SEQ gives delay %0d, expected %0d", what, last_tap_delay, case_delay(update)));
    endfunction

    // resets

    static task automatic release_core(bit preamble_after = 1'b0, int update = 0);
      if (preamble_after) begin
        @(posedge clk_core);
        sample_queue.delete();
        void'(queue_preamble(update, 256, 0, -1, 1'b0, 1'b0));
      end
      @(negedge clk_core);
      rst_core_n = 1'b1;
      core_rise_cycle = core_cycle + 1;
      core_rise_time = $realtime;
      fork
        begin
          wait_until_cycle(core_rise_cycle + 96);
          if (rst_core_n) core_zone = 1'b0;
        end
      join_none
    endtask

    // falls and rises at falling edges of clk_core; width in core cycles
    static task automatic core_reset_pulse(int width, bit preamble_after = 1'b0, int update = 0);
      @(negedge clk_core);
      rst_core_n = 1'b0;
      core_fall_cycle = core_cycle + 1;
      core_fall_reg_edge = reg_cycle;
      core_rise_time = -1.0;
      core_rise_cycle = longint'(1) << 40;
      core_zone = 1'b1;
      fork
        begin
          wait_until_cycle(core_fall_cycle + 40);
          drop_expected();
        end
      join_none
      repeat (width - 1) @(negedge clk_core);
      release_core(preamble_after, update);
    endtask

    // a host that is reset drops its request, unless keep_request
    static task automatic reg_reset(real low_ns, bit keep_request = 1'b0);
      rst_reg_n = 1'b0;
      reg_zone = 1'b1;
      if (!keep_request) begin
        host_abort = 1'b1;
        reg_req = 1'b0;
      end
      #(low_ns);
      rst_reg_n = 1'b1;
      reg_zone = 1'b0;
    endtask

    // checker processes

    static task automatic start_tap_checker(int update, int count, logic [31:0] target);
      tap_job_update = update;
      tap_job_count = count;
      tap_job_target = target;
      tap_job = 1'b1;
    endtask

    static task automatic start_result_checker(int seq, int count, int updates_before);
      result_job_seq = seq;
      result_job_count = count;
      result_job_updates_before = updates_before;
      result_job = 1'b1;
    endtask

    static task automatic wait_checkers();
      while (tap_job || result_job) @(posedge clk_core);
    endtask

    // common sequences

    static task automatic check_id(logic [31:0] id);
      if (id[31:16] !== 16'hC4E5 || id[15:8] !== 8'd1 || id[7:4] !== 4'd0)
        fail($sformatf("ID 0x%08h: expected 0xC4E5 in 31:16, version 1 in 15:8 and zeros in 7:4", id));
      if (id[3:0] < 3 || id[3:0] > 8)
        fail($sformatf("ID gives %0d lanes, outside 3 to 8", id[3:0]));
      if (lanes != 0 && lanes != int'(id[3:0]))
        fail($sformatf("ID gives %0d lanes, earlier %0d", id[3:0], lanes));
      lanes = int'(id[3:0]);
    endtask

    static task automatic check_reset_values();
      for (int t = 0; t < 4; t++) reg_check(ADDR_SEED + 12'(t), 32'(t + 1), $sformatf("SEED%0d after reset", t));
      reg_check(ADDR_LOAD, 32'h0000_0100, "DIAG_LOAD after reset");
      reg_check(ADDR_DELAY, 32'h2, "DELAY after reset");
      reg_check(ADDR_STATUS, 32'h0, "STATUS after reset");
      reg_check(ADDR_UPDATES, 32'h0, "UPDATES after reset");
      reg_check(ADDR_SCALE, 32'h0, "SCALE after reset");
      reg_check(ADDR_TAP_SEQ, 32'h0, "TAP_SEQ after reset");
      reg_check(ADDR_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES after reset");
      for (int p = 0; p < 2; p++) begin
        for (int t = 0; t < 4; t++) reg_check(shadow_seed_addr(p, t), 32'h0, "SHADOW_SEED after reset");
        reg_check(shadow_load_addr(p), 32'h0, "SHADOW_LOAD after reset");
        reg_check(shadow_delay_addr(p), 32'h0, "SHADOW_DELAY after reset");
      end
      last_tap_seq = '0;
    endtask

    // both resets released in either order, then ID and the reset values
    static task automatic init_run(bit core_first = 1'b0);
      logic [31:0] id;
      wait_cycles(40);
      if (core_first) begin
        release_core();
        #(REG_PERIOD * 3.0 + 0.7);
        rst_reg_n = 1'b1;
      end else begin
        #(0.9);
        rst_reg_n = 1'b1;
        wait_cycles(40);
        release_core();
      end
      fork
        begin
          wait_reg_cycles(8);
          reg_zone = 1'b0;
        end
      join_none
      reg_rd(ADDR_ID, id);
      check_id(id);
      check_reset_values();
    endtask

    static task automatic write_update_regs(int update, bit load_first = 1'b0, bit now = 1'b0);
      if (load_first) begin
        reg_wr(ADDR_LOAD, reg_mem[update * 6 + 4], now);
        reg_wr(ADDR_DELAY, reg_mem[update * 6 + 5]);
        for (int t = 0; t < 4; t++) reg_wr(ADDR_SEED + 12'(t), reg_mem[update * 6 + t]);
      end else begin
        for (int t = 0; t < 4; t++) reg_wr(ADDR_SEED + 12'(t), reg_mem[update * 6 + t], now && t == 0);
        reg_wr(ADDR_LOAD, reg_mem[update * 6 + 4]);
        reg_wr(ADDR_DELAY, reg_mem[update * 6 + 5]);
      end
    endtask

    static task automatic check_shadow(int set, int update, string when);
      for (int t = 0; t < 4; t++)
        reg_check(shadow_seed_addr(set, t), case_seed(update, t),
                  $sformatf("SHADOW_SEED set %0d transmitter %0d %s", set, t, when));
      reg_check(shadow_load_addr(set), case_load(update), $sformatf("SHADOW_LOAD set %0d %s", set, when));
      reg_check(shadow_delay_addr(set), case_delay(update), $sformatf("SHADOW_DELAY set %0d %s", set, when));
    endtask

    // the flags read as expected, stay through a write of the other bits and clear on 1
    static task automatic clear_flags(logic [2:0] expected, string what);
      logic [31:0] status;
      reg_rd(ADDR_STATUS, status);
      if (status[2:0] !== expected)
        fail($sformatf("STATUS 0x%08h after %s: expected flags %03b", status, what, expected));
      reg_wr(ADDR_STATUS, 32'hffff_fff8);
      reg_rd(ADDR_STATUS, status);
      if (status[2:0] !== expected) fail($sformatf("STATUS flags changed by a write without them after %s", what));
      reg_wr(ADDR_STATUS, 32'h7);
      reg_rd(ADDR_STATUS, status);
      if (status[2:0] !== 3'b000) fail($sformatf("STATUS 0x%08h: flags not cleared after %s", status, what));
    endtask

    static task automatic report_updates(int first_seq, int count, bit measure);
      longint cycles;
      longint output_cycles;
      for (int seq = first_seq; seq < first_seq + count; seq++) begin
        if (seq_done_cycle[seq] < 0) continue;
        cycles = seq_done_cycle[seq] - seq_end_cycle[seq];
        output_cycles = seq_done_cycle[seq] - seq_first_valid[seq];
        $display("update %0d (case entry %0d): preamble end at cycle %0d, first beat valid after %0d, last accepted after %0d",
                 seq, update_of_seq[seq], seq_end_cycle[seq], seq_first_valid[seq] - seq_end_cycle[seq], cycles);
        if (measure) begin
          if (cycles > max_update_cycles) max_update_cycles = cycles;
          if (output_cycles > max_output_cycles) max_output_cycles = output_cycles;
        end
      end
    endtask

    // sustained stream: preamble k ends when update k-1 puts its first beat on
    // the port, which is when the engine can take the next update. A spread
    // delays preamble k by (613 k) mod spread cycles, so that the updates start
    // at irregular times.
    static task automatic run_stream(int base, int count, int spread = 0);
      int pid;
      int first_seq;
      int gap;
      longint engine_time;
      first_seq = expect_count;
      write_update_regs(base);
      start_tap_checker(base, count, 32'd2);
      start_result_checker(first_seq, count, 0);
      pid = queue_preamble(base);
      wait_first_sample(pid);
      engine_time = 0;
      for (int k = 1; k < count; k++) begin
        gap = (spread > 0) ? (613 * k) % spread : 0;
        write_update_regs(base + k);
        if (k == 1) begin
          wait_first_valid(first_seq);
          engine_time = seq_first_valid[first_seq] - seq_end_cycle[first_seq];
          $display("engine time %0d cycles from preamble end to the first beat", engine_time);
          wait_cycles(gap);
          pid = queue_preamble(base + k);
        end else begin
          start_preamble_at(seq_end_cycle[first_seq + k - 1] + engine_time + gap - 255, base + k, pid);
        end
        wait_first_sample(pid);
      end
      wait_updates(first_seq + count);
      wait_checkers();
    endtask

    // runs

    static task automatic test_workload();
      int base;
      int count;
      base = load_case("workload");
      if (base < 0) return;
      count = loaded_updates - base;
      init_run();
      watchdog_cycles = core_cycle + longint'(count) * update_bound() + 2 * update_bound() + 40000;
      run_stream(base, count);
      report_updates(0, count, 1'b1);
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE update_cycles %0d", max_update_cycles);
      $display("FIGURE output_cycles %0d", max_output_cycles);
      if (max_update_cycles > update_bound())
        fail($sformatf("longest update %0d cycles, bound 3000 + 84000 / %0d = %0d", max_update_cycles, lanes,
                       update_bound()));
      if (tap_sets_checked != count) fail($sformatf("%0d tap sets checked of %0d", tap_sets_checked, count));
    endtask

    // the limit updates, then those of two more cases, sixteen after one reset
    static task automatic test_limits();
      int base;
      int count;
      base = load_case("limits");
      if (base < 0) return;
      if (load_case("workload") < 0 || load_case("regwrite") < 0) return;
      count = loaded_updates - base;
      init_run(1'b1);
      watchdog_cycles = core_cycle + longint'(count) * update_bound() + 2 * update_bound() + 40000;
      run_stream(base, count, 2048);
      report_updates(0, count, 1'b0);
      if (tap_sets_checked != count) fail($sformatf("%0d tap sets checked of %0d", tap_sets_checked, count));
    endtask

    // wgt_ready low from beat 5 of update 0 until update 2 waits at its
    // substitution. Update 1 then leaves at 1% from its first beat, and its
    // last beat waits until STATUS reports update 2 solved, so that the run
    // reaches its scenario at any ratio of the two clocks: update 2 solved
    // while update 1 is on the port, SCALE of the update on the port, update
    // 2's beats after update 1's last. The margin is counted at 1% alone, up
    // to the held beat where the hold was needed
    static task automatic check_scale_on_port(int seq, int update, string what);
      logic [31:0] value;
      reg_rd(ADDR_SCALE, value);
      if (updates_done != seq)
        fail($sformatf("%s: update %0d left the port before SCALE was read", what, seq));
      else if (value !== scale_mem[update])
        fail($sformatf("SCALE %s: expected 0x%04h, got 0x%04h", what, scale_mem[update], value));
    endtask

    static task automatic test_backpressure();
      int limits;
      int update [3];
      int pid;
      int low_permille;
      int held_beat;
      logic [31:0] status;
      longint release_cycle;
      longint solved_cycle;
      longint update1_hold;
      longint margin;
      string counted;
      limits = load_case("limits");
      if (limits < 0) return;
      // the rate and the held beat of update 1. A rate of 100% with no held
      // beat (0) lets update 1 leave early, the bad input of the run's own
      // check
      if (!$value$plusargs("backpressure_permille=%d", low_permille)) low_permille = 10;
      if (!$value$plusargs("backpressure_hold_beat=%d", held_beat)) held_beat = 31;
      // e_A 31, 0 and 30, e_b 20, 0 and 17, so each SCALE differs from the
      // next in most bits; update 1 has zero weights, the others not
      update[0] = limits;
      update[1] = limits + 2;
      update[2] = limits + 5;
      init_run();
      watchdog_cycles = core_cycle + 6 * update_bound() + 40000;
      hold_seq = 0;
      hold_beat = 5;
      ready_mode = READY_HIGH;
      write_update_regs(update[0]);
      pid = queue_preamble(update[0]);
      wait_first_sample(pid);
      write_update_regs(update[1]);
      pid = queue_preamble(update[1]);
      wait_first_sample(pid);
      write_update_regs(update[2]);

      // the third preamble takes the first set once the correlator releases it
      forever begin
        reg_rd(ADDR_STATUS, status);
        if (!status[BUSY_SET0] || !status[BUSY_SET1]) break;
        wait_cycles(50);
      end
      pid = queue_preamble(update[2]);
      wait_preamble_end(pid);

      wait_first_valid(0);
      while (seq_beats[0] < 5) @(posedge clk_core);
      reg_check(ADDR_SCALE, scale_mem[update[0]], "SCALE with update 0 on the port");
      release_cycle = seq_end_cycle[0] + 3 * update_bound();
      $display("wgt_ready low from beat 5 of update 0 at cycle %0d until cycle %0d", core_cycle, release_cycle);
      wait_until_cycle(release_cycle - 2000);
      reg_rd(ADDR_STATUS, status);
      if (!status[WEIGHTS_PENDING])
        fail($sformatf("STATUS 0x%08h: weights pending not set while a beat waits", status));
      if (!status[BUSY_ENGINE])
        fail($sformatf("STATUS 0x%08h: engine busy not set while update 2 waits for its substitution", status));
      reg_check(ADDR_SCALE, scale_mem[update[0]], "SCALE with update 0 held and update 1 solved");
      reg_check(ADDR_UPDATES, 32'd0, "UPDATES while update 0 is held");
      if (seq_beats[0] != 5) fail($sformatf("%0d beats of update 0 accepted while wgt_ready was low", seq_beats[0]));
      // from update 1's first beat wgt_ready is at the low rate, and low once
      // the held beat has been accepted, until update 2 has been solved
      slow_permille = low_permille;
      slow_seq = 1;
      hold_cycle = -1;
      hold_seq = 1;
      hold_beat = held_beat;
      wait_until_cycle(release_cycle);
      ready_permille = 100;
      ready_mode = READY_RANDOM;

      // SCALE follows the update whose beats are on the port
      wait_first_valid(1);
      check_scale_on_port(1, update[1], "with update 1 on the port");
      reg_check(ADDR_UPDATES, 32'd1, "UPDATES with update 1 on the port");

      // update 2 is solved while update 1 is still on the port: the engine
      // idle and a beat pending
      forever begin
        reg_rd(ADDR_STATUS, status);
        if (!status[BUSY_ENGINE] || updates_done > 1) break;
        wait_cycles(50);
      end
      solved_cycle = core_cycle;
      if (updates_done > 1) fail("update 1 left the port before update 2 was solved");
      else $display("update 2 reported solved at cycle %0d, %0d cycles after update 0's last beat, %0d beats of update 1 accepted, %s",
                    solved_cycle, solved_cycle - seq_done_cycle[0], seq_beats[1],
                    hold_cycle >= 0 ? $sformatf("held since cycle %0d", hold_cycle) : "not held");
      if (!status[WEIGHTS_PENDING])
        fail($sformatf("STATUS 0x%08h: weights pending not set while update 1 waits", status));
      check_scale_on_port(1, update[1], "with update 1 held and update 2 solved");
      reg_check(ADDR_UPDATES, 32'd1, "UPDATES with update 1 held and update 2 solved");

      // update 1 leaves at the low rate, update 2 follows at 10% and waits
      // before its held beat until its SCALE has been read
      update1_hold = hold_cycle;
      hold_cycle = -1;
      hold_seq = 2;
      ready_mode = READY_RANDOM;
      wait_updates(2);
      ready_permille = 100;
      wait_first_valid(2);
      if (update1_hold >= 0) begin
        margin = update1_hold - solved_cycle;
        counted = $sformatf("to update 1's held beat at cycle %0d", update1_hold);
      end else begin
        margin = seq_done_cycle[1] - solved_cycle;
        counted = "to update 1's last beat at the low rate";
      end
      $display("backpressure margin %0d cycles %s: update 2 reported solved at cycle %0d, update 1's last beat accepted at cycle %0d, update 2's first beat valid %0d cycles after it",
               margin, counted, solved_cycle, seq_done_cycle[1], seq_first_valid[2] - seq_done_cycle[1]);
      if (seq_first_valid[2] - seq_done_cycle[1] > 16)
        fail($sformatf("update 2's first beat valid %0d cycles after update 1's last: not solved before it",
                       seq_first_valid[2] - seq_done_cycle[1]));
      check_scale_on_port(2, update[2], "with update 2 on the port");
      hold_seq = -1;
      ready_mode = READY_RANDOM;
      wait_updates(3);
      ready_mode = READY_HIGH;
      reg_rd(ADDR_STATUS, status);
      if (status[WEIGHTS_PENDING] || status[BUSY_ENGINE])
        fail($sformatf("STATUS 0x%08h after the last beat: engine busy or weights pending", status));
      reg_check(ADDR_UPDATES, 32'd3, "UPDATES after three updates");
      reg_check(ADDR_SCALE, scale_mem[update[2]], "SCALE after the last update");
      report_updates(0, 3, 1'b0);
    endtask

    // a core reset falling offset ns from where the acknowledge is expected,
    // with an update running and a preamble in capture; the resets fall at
    // points spread over the update, in percent of the update bound
    static int placements [8] = '{2, 15, 40, 66, 72, 78, 84, 90};

    static task automatic reset_across_ack(int index, int width, real offset, real latency, int update);
      bit write_access;
      string kind;
      string outcome;
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] data;
      logic [31:0] written;
      bit acked;
      bit before_reset;
      real fall_target;
      int pid;
      write_access = (index % 2) == 1;
      written = 32'h0050_0000 + 32'(index * 4099);

      write_update_regs(update);
      pid = queue_preamble(update);
      wait_preamble_end(pid);
      wait_cycles(int'(update_bound()) * placements[index] / 100);
      pid = queue_preamble(update, 256, 0, -1, 1'b0);
      wait_first_sample(pid);
      wait_cycles(40);

      fork
        begin
          if (write_access) reg_access(1'b1, ADDR_SEED + 12'd3, written, data, acked);
          else reg_access(1'b0, ADDR_SEED, '0, data, acked);
        end
        begin
          @(posedge reg_req);
          fall_target = host_req_time + latency + offset;
          while ($realtime + period_ns < fall_target) @(posedge clk_core);
          core_reset_pulse(width, 1'b1, update);
        end
      join

      // an acknowledge at the first four clk_reg edges after the fall comes
      // before the blocked window, so the access was performed before the reset
      before_reset = acked && (host_ack_edge <= core_fall_reg_edge + 4);
      kind = write_access ? "write" : "read";
      outcome = before_reset ? "acknowledged before the reset" : "performed after the reset";
      $display("core reset %0d: %0d cycles, falling %0.1f ns from the expected acknowledge, %s %s", index, width,
               offset, kind, outcome);
      if (!acked) fail($sformatf("access caught by core reset %0d never acknowledged", index));

      // an access in the first clk_reg cycle after the reset when none waits
      if (before_reset) begin
        reg_rd(ADDR_SEED, value, 1'b1);
        if (value !== 32'd1)
          fail($sformatf("SEED0 read right after core reset %0d: expected the reset value 1, got 0x%06h", index, value));
      end
      if (write_access) begin
        expected = before_reset ? 32'd4 : (written & 32'h007f_ffff);
        reg_check(ADDR_SEED + 12'd3, expected, $sformatf("SEED3 after core reset %0d", index));
      end else begin
        expected = before_reset ? case_seed(update, 0) : 32'd1;
        if (data !== expected)
          fail($sformatf("SEED0 read caught by core reset %0d: expected 0x%06h, got 0x%06h", index, expected, data));
      end

      // the preamble that started with the reset release is cut short
      wait_preamble_end(preamble_count - 1);
      wait_cycles(4);
      clear_flags(3'b010, $sformatf("a preamble cut by core reset %0d", index));
      if (expect_pending != 0) fail($sformatf("updates still expected after core reset %0d", index));
    endtask

    static task automatic test_reset_core();
      int base;
      int first_seq;
      real latency;
      real latency_max;
      logic [31:0] value;
      int widths [8] = '{1, 2, 3, 4, 6, 9, 12, 16};
      real fractions [8] = '{0.95, 0.81, 0.68, 0.56, 0.43, 0.31, 0.14, -0.06};
      base = load_case("small");
      if (base < 0) return;
      init_run();
      watchdog_cycles = core_cycle + 5 * update_bound() + 60000;

      latency = 0.0;
      latency_max = 0.0;
      for (int i = 0; i < 8; i++) begin
        reg_rd(ADDR_ID, value);
        latency += host_ack_time - host_req_time;
        if (host_ack_time - host_req_time > latency_max) latency_max = host_ack_time - host_req_time;
      end
      latency = latency / 8.0;
      $display("register read: %0.2f ns from request to acknowledge on average, %0.2f ns at most", latency,
               latency_max);

      // falls from just after the request to just after the acknowledge
      for (int i = 0; i < 8; i++) reset_across_ack(i, widths[i], -fractions[i] * latency, latency, base + (i % 2));

      // a whole preamble inside a long reset is ignored
      fork
        core_reset_pulse(420);
        begin
          wait_until_cycle(core_fall_cycle + 60);
          void'(queue_preamble(base, 256, 0, -1, 1'b0));
        end
      join
      reg_check(ADDR_STATUS, 32'h0, "STATUS after a preamble inside a core reset");
      wait_cycles(2000);
      reg_check(ADDR_STATUS, 32'h0, "STATUS 2000 cycles after a preamble inside a core reset");
      reg_check(ADDR_TAP_SEQ, 32'h0, "TAP_SEQ after a preamble inside a core reset");

      // a core reset while beats leave
      write_update_regs(base);
      first_seq = expect_count;
      void'(queue_preamble(base));
      wait_first_valid(first_seq);
      ready_permille = 300;
      ready_mode = READY_RANDOM;
      while (seq_beats[first_seq] < 9) @(posedge clk_core);
      core_reset_pulse(5);
      wait_until_cycle(core_rise_cycle + 40);
      $display("core reset during the output: %0d beats of update %0d accepted before it", seq_beats[first_seq],
               first_seq);
      if (!seq_dropped[first_seq] && seq_done_cycle[first_seq] < 0) fail("update cut by the reset still expected");
      ready_mode = READY_HIGH;
      reg_rd(ADDR_ID, value);
      check_id(value);
      wait_cycles(2000);

      // the next update after the resets
      write_update_regs(base + 1);
      first_seq = expect_count;
      void'(queue_preamble(base + 1));
      wait_updates(updates_done + 1);
      start_tap_checker(base + 1, 1, 32'd2);
      wait_checkers();
      reg_check(ADDR_SCALE, scale_mem[base + 1], "SCALE after the update that follows the resets");
      reg_check(ADDR_UPDATES, 32'd1, "UPDATES after the update that follows the resets");
      report_updates(first_seq, 1, 1'b0);
    endtask

    static task automatic test_reset_reg();
      int base;
      int pid;
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] written;
      bit acked;
      longint rise_edge;
      int delays [5] = '{1, 2, 3, 4, 2};
      real fractions [5] = '{0.3, 1.1, 2.7, 3.6, 0.9};
      base = load_case("small");
      if (base < 0) return;
      init_run(1'b1);
      watchdog_cycles = core_cycle + 4 * update_bound() + 40000;
      write_update_regs(base);
      pid = queue_preamble(base);
      wait_first_sample(pid);
      write_update_regs(base + 1);
      pid = queue_preamble(base + 1);
      wait_first_sample(pid);

      // the correlation of update 0 writes the taps bank
      forever begin
        read_tap_seq(value);
        if (value[0]) break;
        wait_cycles(20);
      end
      for (int j = 0; j < 5; j++) begin
        written = 32'h0012_3400 + 32'(j * 257);
        fork
          begin
            // the last reset finds a write whose request the host keeps up
            if (j == 4) reg_access(1'b1, ADDR_SEED + 12'd1, written, data, acked);
            else reg_access(1'b0, tap_i_addr(17 + 29 * j), '0, data, acked);
          end
          begin
            @(posedge reg_req);
            wait_reg_cycles(delays[j] - 1);
            #(fractions[j]);
            reg_reset(REG_PERIOD * (2 + j) + 1.3, j == 4);
          end
        join
        host_abort = 1'b0;
        if (j == 4) begin
          if (!acked) fail("write kept up through a reg reset never acknowledged");
          reg_check(ADDR_SEED + 12'd1, written & 32'h007f_ffff, "SEED1 written through a reg reset");
          continue;
        end
        if (acked) $display("reg reset %0d: the tap read was acknowledged before the reset", j);
        rise_edge = reg_cycle;
        reg_wr(ADDR_SEED + 12'd2, written, 1'b1);
        if (host_ack_edge <= rise_edge + 4)
          fail($sformatf("write after reg reset %0d acknowledged %0d edges after the release", j,
                         host_ack_edge - rise_edge));
        reg_check(ADDR_SEED + 12'd2, written & 32'h007f_ffff, $sformatf("SEED2 read back after reg reset %0d", j));
        reg_rd(ADDR_ID, value);
        check_id(value);
      end
      read_tap_seq(value);
      if (value != 32'd1)
        fail($sformatf("TAP_SEQ %0d after the register resets, which were meant to fall in the correlation", value));

      // the register file keeps its contents
      reg_check(ADDR_SEED, case_seed(base + 1, 0), "SEED0 after reg resets");
      reg_check(ADDR_SEED + 12'd3, case_seed(base + 1, 3), "SEED3 after reg resets");
      reg_check(ADDR_LOAD, case_load(base + 1), "DIAG_LOAD after reg resets");
      reg_check(ADDR_DELAY, case_delay(base + 1), "DELAY after reg resets");

      wait_updates(2);
      start_tap_checker(base + 1, 1, 32'd4);
      wait_checkers();
      reg_check(ADDR_UPDATES, 32'd2, "UPDATES after two updates");
      report_updates(0, 2, 1'b0);
    endtask

    // each update uses the seeds, load and delay in force when its preamble started
    static task automatic test_regwrite();
      int base;
      int pid [4];
      int set [4];
      logic [31:0] status;
      logic [31:0] value;
      base = load_case("regwrite");
      if (base < 0) return;
      init_run();
      watchdog_cycles = core_cycle + 6 * update_bound() + 40000;
      tap_pause = 1'b1;
      start_tap_checker(base, 4, 32'd2);
      start_result_checker(0, 4, 0);

      // preamble 0 right after the last write is acknowledged
      write_update_regs(base);
      pid[0] = queue_preamble(base, 256, 0, -1, 1'b1, 1'b0);
      wait_first_sample(pid[0]);
      // a load write in the first clk_reg cycle after the first sample, then during capture
      write_update_regs(base + 1, 1'b1, 1'b1);
      pid[1] = queue_preamble(base + 1);
      wait_first_sample(pid[1]);
      reg_wr(ADDR_LOAD, 32'h0000_fff0, 1'b1);
      reg_wr(ADDR_DELAY, 32'h0000_0003);
      reg_wr(ADDR_SEED + 12'd2, 32'h0000_0abc);
      wait_preamble_end(pid[1]);

      // a captured set waits for the engine
      reg_rd(ADDR_STATUS, status);
      if (status[10:8] !== 3'b111)
        fail($sformatf("STATUS 0x%08h with one update running and one waiting: expected sets and engine busy", status));
      set[0] = -1;
      for (int p = 0; p < 2; p++) begin
        reg_rd(shadow_load_addr(p), value);
        if (value === case_load(base)) set[0] = p;
      end
      if (set[0] != 0) begin
        fail($sformatf("preamble 0 took set %0d, expected set 0 as the first claim after reset", set[0]));
        set[0] = 0;
      end
      set[1] = 1 - set[0];
      check_shadow(set[0], base, "of preamble 0");
      check_shadow(set[1], base + 1, "of preamble 1");
      write_update_regs(base + 2, 1'b1);
      tap_pause = 1'b0;

      // during the factor of update 0, while its correlation runs
      forever begin
        read_tap_seq(value);
        if (value[0]) break;
        wait_cycles(30);
      end
      tap_pause = 1'b1;
      reg_wr(ADDR_LOAD, 32'h0000_0001);
      reg_wr(ADDR_DELAY, 32'h0000_0006);
      reg_wr(ADDR_SEED, 32'h0000_0001);
      write_update_regs(base + 2, 1'b1);
      forever begin
        reg_rd(ADDR_STATUS, status);
        if (!status[BUSY_SET0 + set[0]]) break;
        wait_cycles(30);
      end
      check_shadow(set[1], base + 1, "of preamble 1 while it waits");
      pid[2] = queue_preamble(base + 2, 256, 0, -1, 1'b1, 1'b0);
      wait_first_sample(pid[2]);
      write_update_regs(base + 3, 1'b1, 1'b1);
      reg_rd(ADDR_STATUS, status);
      if (status[10:9] !== 2'b11)
        fail($sformatf("STATUS 0x%08h with preamble 2 captured and preamble 1 waiting: expected both sets busy", status));
      set[2] = set[0];
      check_shadow(set[2], base + 2, "of preamble 2");
      tap_pause = 1'b0;

      // during the covariance of update 1
      wait_first_valid(0);
      wait_cycles(1500);
      tap_pause = 1'b1;
      reg_wr(ADDR_LOAD, 32'h0000_7777);
      reg_wr(ADDR_DELAY, 32'h0000_0001);
      reg_wr(ADDR_SEED + 12'd1, 32'h0003_3333);
      write_update_regs(base + 3, 1'b1);
      tap_pause = 1'b0;

      // during the factor of update 1
      forever begin
        read_tap_seq(value);
        if (value == 32'd3) break;
        if (value > 32'd3) begin
          fail("missed the correlation of update 1");
          break;
        end
        wait_cycles(30);
      end
      tap_pause = 1'b1;
      reg_wr(ADDR_LOAD, 32'h0000_0002);
      reg_wr(ADDR_DELAY, 32'h0000_0004);
      reg_wr(ADDR_SEED + 12'd3, 32'h0000_0002);
      write_update_regs(base + 3, 1'b1);
      forever begin
        reg_rd(ADDR_STATUS, status);
        if (!status[BUSY_SET0 + set[1]]) break;
        wait_cycles(30);
      end
      pid[3] = queue_preamble(base + 3, 256, 0, -1, 1'b1, 1'b0);
      wait_first_sample(pid[3]);
      reg_wr(ADDR_SEED, 32'h0007_0707, 1'b1);
      reg_wr(ADDR_LOAD, 32'h0000_0707);
      reg_wr(ADDR_DELAY, 32'h0000_0001);
      check_shadow(set[1], base + 3, "of preamble 3");
      check_shadow(set[0], base + 2, "of preamble 2 while preamble 3 is captured");
      tap_pause = 1'b0;

      wait_updates(4);
      wait_checkers();
      report_updates(0, 4, 1'b0);
    endtask

    static task automatic test_tapread();
      int base;
      int pid;
      int x1;
      int overlapped;
      int pairs;
      logic [31:0] value;
      logic [31:0] count_before;
      logic [31:0] count_after;
      longint odd_offset;
      base = load_case("regwrite");
      if (base < 0) return;
      init_run(1'b1);
      watchdog_cycles = core_cycle + 5 * update_bound() + 40000;
      write_update_regs(base);
      pid = queue_preamble(base);
      wait_first_sample(pid);
      write_update_regs(base + 1);
      pid = queue_preamble(base + 1);

      // where the correlation falls after the engine takes an update
      odd_offset = -1;
      forever begin
        read_tap_seq(value);
        if (value[0] && odd_offset < 0) odd_offset = core_cycle - seq_end_cycle[0];
        if (value == 32'd2) break;
      end
      if (odd_offset < 0) odd_offset = core_cycle - seq_end_cycle[0];
      $display("correlation seen %0d cycles after the preamble end", odd_offset);
      read_tap_set(count_before, count_after);
      if (count_before != 32'd2 || count_after != 32'd2)
        fail($sformatf("TAP_SEQ %0d then %0d around a read of settled taps", count_before, count_after));
      else compare_tap_set(base, "taps of update 0");

      // TAP_Q without TAP_I of the same tap just before reads the bank
      reg_check(tap_q_addr(5), tap_mem[base * 128 + 5][63:32], "TAP_Q of tap 5 alone");
      reg_check(tap_i_addr(6), tap_mem[base * 128 + 6][31:0], "TAP_I of tap 6");
      reg_check(tap_q_addr(7), tap_mem[base * 128 + 7][63:32], "TAP_Q of tap 7 after TAP_I of tap 6");

      // TAP_I before the next correlation and TAP_Q of the same tap after it
      x1 = -1;
      for (int x = 0; x < 128 && x1 < 0; x++)
        if (tap_mem[base * 128 + x][63:32] != tap_mem[(base + 1) * 128 + x][63:32] &&
            tap_mem[base * 128 + x][31:0] != tap_mem[(base + 1) * 128 + x][31:0]) x1 = x;
      if (x1 < 0) begin
        fail("case regwrite: no tap differs between updates 0 and 1");
        x1 = 0;
      end
      wait_first_valid(0);
      reg_check(tap_i_addr(x1), tap_mem[base * 128 + x1][31:0], "TAP_I before the correlation of update 1");
      wait_first_valid(1);
      reg_check(tap_q_addr(x1), tap_mem[base * 128 + x1][63:32], "TAP_Q of the same tap after that correlation");
      read_tap_seq(value);
      if (value != 32'd4) fail($sformatf("TAP_SEQ %0d after the correlation of update 1, expected 4", value));
      reg_check(tap_q_addr(x1), tap_mem[(base + 1) * 128 + x1][63:32], "TAP_Q after another access");
      reg_check(tap_i_addr(x1), tap_mem[(base + 1) * 128 + x1][31:0], "TAP_I of update 1");
      reg_check(tap_q_addr(x1), tap_mem[(base + 1) * 128 + x1][63:32], "TAP_Q after TAP_I of update 1");

      // whole sets read one after another across the correlation of update 2
      write_update_regs(base + 2);
      pid = queue_preamble(base + 2);
      wait_preamble_end(pid);
      wait_until_cycle(seq_end_cycle[2] + odd_offset - 3000);
      overlapped = 0;
      pairs = 0;
      forever begin
        read_tap_set(count_before, count_after);
        for (int x = 0; x < 128; x++)
          if (tap_read[x] !== tap_mem[(base + 1) * 128 + x] && tap_read[x] !== tap_mem[(base + 2) * 128 + x])
            fail($sformatf("tap %0d read as %s: neither update 1 (%s) nor update 2 (%s)", x, tap_text(tap_read[x]),
                           tap_text(tap_mem[(base + 1) * 128 + x]), tap_text(tap_mem[(base + 2) * 128 + x])));
        pairs += 128;
        if (count_before != count_after || count_before[0]) begin
          overlapped++;
        end else if (count_before == 32'd4) begin
          compare_tap_set(base + 1, "taps of update 1 under an even, unchanged TAP_SEQ");
        end else if (count_before == 32'd6) begin
          compare_tap_set(base + 2, "taps of update 2 under an even, unchanged TAP_SEQ");
          break;
        end else begin
          fail($sformatf("TAP_SEQ %0d around a tap set, expected 4 or 6", count_before));
          break;
        end
      end
      $display("%0d tap pairs read, %0d sets overlapped the correlation", pairs, overlapped);
      if (overlapped == 0) fail("no tap set overlapped the correlation");
      wait_updates(3);
      report_updates(0, 3, 1'b0);
    endtask

    static task automatic test_preamble();
      int base;
      int pid;
      int set_a;
      int set_b;
      logic [31:0] status;
      logic [31:0] value;
      bit acked;
      longint free_offset;
      longint free_seen;
      base = load_case("workload");
      if (base < 0) return;

      // a preamble from the first cycle after the core reset is released, and a
      // read waiting through that reset
      wait_cycles(40);
      #(0.9);
      rst_reg_n = 1'b1;
      wait_cycles(30);
      reg_zone = 1'b0;
      fork
        reg_access(1'b0, ADDR_STATUS, '0, status, acked);
        begin
          wait_cycles(10);
          release_core(1'b1, base + 5);
        end
      join
      $display("read waiting in the core reset acknowledged %0d cycles after the release",
               longint'((host_ack_time - core_rise_time) / period_ns));
      if (status[8:0] !== 9'h0 || status[31:11] !== '0)
        fail($sformatf("STATUS 0x%08h read as the core left reset: expected no flag and the engine idle", status));
      reg_rd(ADDR_ID, value);
      check_id(value);
      watchdog_cycles = core_cycle + 7 * update_bound() + 60000;
      wait_preamble_end(preamble_count - 1);
      wait_cycles(4);
      if (host_ack_time < core_rise_time + 255.0 * period_ns) clear_flags(3'b010, "a preamble at the reset release");
      else $display("note: the core left reset after the preamble at its release, short flag not checked");
      reg_check(ADDR_STATUS, 32'h0, "STATUS after the preamble at the reset release");

      // short and split runs
      void'(queue_preamble(base + 4, 255, 0, -1, 1'b0));
      wait_preamble_end(preamble_count - 1);
      wait_cycles(4);
      clear_flags(3'b010, "a 255-sample preamble");
      void'(queue_preamble(base + 4, 256, 0, 100, 1'b0));
      wait_preamble_end(preamble_count - 1);
      wait_cycles(4);
      clear_flags(3'b010, "a preamble split by a sample without the marker");
      reg_check(ADDR_STATUS, 32'h0, "STATUS after short runs");

      // a good preamble, then a long one that waits
      write_update_regs(base);
      pid = queue_preamble(base);
      wait_first_sample(pid);
      write_update_regs(base + 1);
      pid = queue_preamble(base + 1, 257);
      wait_first_sample(pid);
      write_update_regs(base + 2);
      wait_preamble_end(pid);
      wait_cycles(4);
      reg_rd(ADDR_STATUS, status);
      if (status[10:8] !== 3'b111) fail($sformatf("STATUS 0x%08h with one update running and one waiting", status));
      clear_flags(3'b100, "a 257-sample preamble");

      // when update 0 releases its set, counted from its preamble end
      free_offset = -1;
      set_a = 0;
      forever begin
        reg_rd(ADDR_STATUS, status);
        if (!status[BUSY_SET0] || !status[BUSY_SET1]) begin
          free_offset = core_cycle - seq_end_cycle[0];
          set_a = status[BUSY_SET0] ? 1 : 0;
          break;
        end
      end
      set_b = 1 - set_a;
      $display("update 0 released set %0d about %0d cycles after its preamble end", set_a, free_offset);

      // a gapped preamble into the released set; it waits
      pid = queue_preamble(base + 2, 256, 300);
      wait_first_sample(pid);
      write_update_regs(base + 3);
      wait_preamble_end(pid);

      // both sets busy, and update 1 releases its set in the middle of the next preamble
      wait_first_valid(0);
      start_preamble_at(seq_first_valid[0] + free_offset - 128, base + 4, pid, 256, 1'b0);
      wait_first_sample(pid);
      free_seen = -1;
      while (free_seen < 0 && core_cycle < preamble_first_cycle[pid] + 300) begin
        reg_rd(ADDR_STATUS, status);
        if (!status[BUSY_SET0 + set_b]) free_seen = core_cycle;
      end
      if (free_seen < 0 || free_seen > preamble_first_cycle[pid] + 255)
        fail("update 1 did not release its set during the preamble that found both sets busy");
      else
        $display("set %0d released by sample %0d of the preamble that found both sets busy", set_b,
                 free_seen - preamble_first_cycle[pid]);
      wait_preamble_end(pid);
      wait_cycles(4);
      clear_flags(3'b001, "a preamble that found both sets busy");

      // the next preamble takes the released set
      pid = queue_preamble(base + 3);
      wait_preamble_end(pid);
      wait_cycles(4);
      reg_rd(ADDR_STATUS, status);
      if (status[2:0] !== 3'b000) fail($sformatf("STATUS 0x%08h after a good preamble", status));

      wait_updates(4);
      reg_check(ADDR_UPDATES, 32'd4, "UPDATES after four good preambles");
      reg_check(ADDR_STATUS, 32'h0, "STATUS at the end");
      report_updates(0, 4, 1'b0);
    endtask

    static task automatic test_small();
      int base;
      int pid;
      logic [31:0] value;
      logic [11:0] unmapped [12] = '{12'h002, 12'h003, 12'h00a, 12'h00c, 12'h016, 12'h017, 12'h01e, 12'h024,
                                     12'h0ff, 12'h200, 12'h804, 12'hfff};
      base = load_case("small");
      if (base < 0) return;
      init_run();
      watchdog_cycles = core_cycle + 4 * update_bound() + 40000;

      // register map
      reg_wr(ADDR_SEED, 32'hffff_ffff);
      reg_check(ADDR_SEED, 32'h007f_ffff, "SEED0 after writing ones");
      reg_wr(ADDR_LOAD, 32'hffff_ffff);
      reg_check(ADDR_LOAD, 32'h0000_ffff, "DIAG_LOAD after writing ones");
      reg_wr(ADDR_DELAY, 32'hffff_ffff);
      reg_check(ADDR_DELAY, 32'h0000_0007, "DELAY after writing ones");
      reg_wr(ADDR_SEED + 12'd1, 32'h0000_0000);
      reg_check(ADDR_SEED + 12'd1, 32'h0, "SEED1 after writing zero");
      foreach (unmapped[i]) begin
        reg_wr(unmapped[i], 32'h5a5a_5a5a);
        reg_check(unmapped[i], 32'h0, $sformatf("unmapped 0x%03h", unmapped[i]));
      end
      reg_check(ADDR_SEED, 32'h007f_ffff, "SEED0 after writes to unmapped addresses");
      reg_check(ADDR_SEED + 12'd1, 32'h0, "SEED1 after writes to unmapped addresses");
      reg_check(ADDR_LOAD, 32'h0000_ffff, "DIAG_LOAD after writes to unmapped addresses");
      reg_check(ADDR_DELAY, 32'h0000_0007, "DELAY after writes to unmapped addresses");
      reg_wr(ADDR_ID, 32'h0);
      reg_rd(ADDR_ID, value);
      check_id(value);
      reg_wr(ADDR_UPDATES, 32'hffff_ffff);
      reg_wr(ADDR_SCALE, 32'hffff_ffff);
      reg_wr(ADDR_TAP_SEQ, 32'hffff_ffff);
      reg_wr(ADDR_UPDATE_CYCLES, 32'hffff_ffff);
      reg_wr(shadow_seed_addr(0, 0), 32'hffff_ffff);
      reg_wr(shadow_load_addr(1), 32'hffff_ffff);
      reg_wr(shadow_delay_addr(0), 32'hffff_ffff);
      reg_check(ADDR_UPDATES, 32'h0, "UPDATES after a write");
      reg_check(ADDR_SCALE, 32'h0, "SCALE after a write");
      reg_check(ADDR_TAP_SEQ, 32'h0, "TAP_SEQ after a write");
      reg_check(ADDR_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES after a write");
      reg_check(shadow_seed_addr(0, 0), 32'h0, "SHADOW_SEED after a write");
      reg_check(shadow_load_addr(1), 32'h0, "SHADOW_LOAD after a write");
      reg_check(shadow_delay_addr(0), 32'h0, "SHADOW_DELAY after a write");

      // two updates back to back, the second gapped and waiting, with random wgt_ready
      ready_permille = 500;
      ready_mode = READY_RANDOM;
      write_update_regs(base);
      start_tap_checker(base, 2, 32'd2);
      start_result_checker(0, 2, 0);
      pid = queue_preamble(base);
      wait_first_sample(pid);
      write_update_regs(base + 1);
      pid = queue_preamble(base + 1, 256, 100);
      wait_updates(2);
      wait_checkers();
      ready_mode = READY_HIGH;
      reg_check(ADDR_STATUS, 32'h0, "STATUS at the end");
      report_updates(0, 2, 1'b0);
    endtask

  endclass

  // reads the taps of each update of a stream once TAP_SEQ shows them complete
  initial begin : tap_checker
    logic [31:0] count;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] target;
    bit done;
    int tries;
    forever begin
      wait (tap_job);
      for (int k = 0; k < tap_job_count; k++) begin
        target = tap_job_target + 32'(2 * k);
        done = 1'b0;
        tries = 0;
        while (!done) begin
          forever begin
            while (tap_pause) @(posedge clk_core);
            steps::read_tap_seq(count);
            if (count >= target) break;
            steps::wait_cycles(100);
          end
          if (count > target) begin
            fail($sformatf("taps of case entry %0d replaced (TAP_SEQ %0d) before a whole set was read",
                           tap_job_update + k, count));
            break;
          end
          steps::read_tap_set(count_before, count_after);
          if (count_before == target && count_after == target) begin
            steps::compare_tap_set(tap_job_update + k, $sformatf("taps of case entry %0d", tap_job_update + k));
            tap_sets_checked++;
            done = 1'b1;
          end else begin
            tries++;
            if (tries >= 3) begin
              fail($sformatf("no consistent tap set of case entry %0d (TAP_SEQ %0d then %0d)", tap_job_update + k,
                             count_before, count_after));
              break;
            end
          end
        end
      end
      tap_job = 1'b0;
    end
  end

  // SCALE, UPDATES and UPDATE_CYCLES right after each last beat
  initial begin : result_checker
    logic [31:0] value;
    int seq;
    int update;
    longint cycles;
    forever begin
      wait (result_job);
      for (int k = 0; k < result_job_count; k++) begin
        seq = result_job_seq + k;
        steps::wait_updates(seq + 1);
        update = update_of_seq[seq];
        steps::reg_rd(ADDR_SCALE, value);
        if (seq_first_valid[seq + 1] < 0 && value !== scale_mem[update])
          fail($sformatf("SCALE after the last beat of update %0d: expected 0x%04h, got 0x%04h", seq,
                         scale_mem[update], value));
        steps::reg_rd(ADDR_UPDATES, value);
        if (updates_done == seq + 1 && value !== 32'(result_job_updates_before + k + 1))
          fail($sformatf("UPDATES after update %0d: expected %0d, got %0d", seq, result_job_updates_before + k + 1,
                         value));
        steps::reg_rd(ADDR_UPDATE_CYCLES, value);
        cycles = seq_done_cycle[seq] - seq_end_cycle[seq];
        if (updates_done == seq + 1 && value !== 32'(cycles))
          fail($sformatf("UPDATE_CYCLES after update %0d: %0d measured at the ports, register %0d", seq, cycles,
                         value));
      end
      result_job = 1'b0;
    end
  end

  // one process for each run
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  initial begin : run_workload
    wait (run_started);
    if (test_name == "workload") begin
      steps::test_workload();
      run_finished = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (run_started);
    if (test_name == "backpressure") begin
      steps::test_backpressure();
      run_finished = 1'b1;
    end
  end

  initial begin : run_reset_core
    wait (run_started);
    if (test_name == "reset_core") begin
      steps::test_reset_core();
      run_finished = 1'b1;
    end
  end

  initial begin : run_reset_reg
    wait (run_started);
    if (test_name == "reset_reg") begin
      steps::test_reset_reg();
      run_finished = 1'b1;
    end
  end

  initial begin : run_regwrite
    wait (run_started);
    if (test_name == "regwrite") begin
      steps::test_regwrite();
      run_finished = 1'b1;
    end
  end

  initial begin : run_tapread
    wait (run_started);
    if (test_name == "tapread") begin
      steps::test_tapread();
      run_finished = 1'b1;
    end
  end

  initial begin : run_preamble
    wait (run_started);
    if (test_name == "preamble") begin
      steps::test_preamble();
      run_finished = 1'b1;
    end
  end

  initial begin : run_limits
    wait (run_started);
    if (test_name == "limits") begin
      steps::test_limits();
      run_finished = 1'b1;
    end
  end

  initial begin : run_small
    wait (run_started);
    if (test_name == "small") begin
      steps::test_small();
      run_finished = 1'b1;
    end
  end

  // watchdog

  initial begin : watchdog
    forever begin
      @(posedge clk_core);
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d core cycles, %0d of %0d expected updates done, %0d beats", core_cycle,
                       updates_done, expect_count, beats_accepted));
        finish_bench();
      end
    end
  end

  initial begin : main
    foreach (preamble_first_cycle[i]) begin
      preamble_first_cycle[i] = -1;
      preamble_end_cycle[i] = -1;
      preamble_last_cycle[i] = -1;
      preamble_update[i] = 0;
    end
    foreach (seq_first_valid[i]) begin
      seq_first_valid[i] = -1;
      seq_done_cycle[i] = -1;
      seq_end_cycle[i] = -1;
      seq_beats[i] = 0;
      seq_dropped[i] = 1'b0;
      update_of_seq[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": reg_phase_ns = 1.377;
      "backpressure": reg_phase_ns = 0.611;
      "reset_core": reg_phase_ns = 2.903;
      "reset_reg": reg_phase_ns = 3.217;
      "regwrite": reg_phase_ns = 1.049;
      "tapread": reg_phase_ns = 2.381;
      "preamble": reg_phase_ns = 0.287;
      "limits": reg_phase_ns = 3.659;
      default: reg_phase_ns = 1.733;
    endcase
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns from %0.3f ns", test_name, seed, period_ns,
             REG_PERIOD, reg_phase_ns);
    if (!(test_name inside {"workload", "backpressure", "reset_core", "reset_reg", "regwrite", "tapread", "preamble",
                            "limits", "small"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    run_started = 1'b1;
    wait (run_finished);
    steps::wait_cycles(200);
    if (expect_pending != 0) fail($sformatf("%0d updates still expected at the end", expect_pending));
    $display("%0d updates, %0d beats, %0d tap sets checked, %0d core cycles", updates_done, beats_accepted,
             tap_sets_checked, core_cycle);
    finish_bench();
  end

endmodule
