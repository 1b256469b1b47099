`timescale 1ns/1ps

// the register file's STATUS word, sampled in every core cycle
`ifndef STATUS_WORD
`define STATUS_WORD dut.u_regs.status_word
`endif

module mends_tb #(
  parameter int LANES = 6
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_SEED = 12'h004;
  localparam logic [11:0] ADDR_LOAD = 12'h008;
  localparam logic [11:0] ADDR_DELAY = 12'h009;
  localparam logic [11:0] ADDR_UPDATES = 12'h020;
  localparam logic [11:0] ADDR_SCALE = 12'h021;
  localparam logic [11:0] ADDR_TAP_SEQ = 12'h022;
  localparam logic [11:0] ADDR_HEALTH = 12'h024;
  localparam logic [11:0] ADDR_RESETS = 12'h026;
  localparam logic [11:0] ADDR_SINCE_RESET = 12'h027;
  localparam int BUSY = 8;
  localparam int PENDING = 11;

  localparam int ACK_TIMEOUT = 4000;
  localparam int MAX_ENTRIES = 16;
  localparam int MAX_ERRORS = 20;
  localparam real REG_PERIOD = 4.0;
  localparam real RESET_NS = 20.0;
  localparam real CORE_PERIOD = 0.833;
  // cycles from the preamble end to the engine's busy bit, with the engine idle
  localparam int TAKE_LIMIT = 16;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_preamble = 1'b0;
  logic [95:0]  smp_data = '0;
  logic         wgt_valid;
  logic         wgt_ready = 1'b1;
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
  logic [15:0]  scan_out;

  anglesite_chest #(
    .LANES(LANES)
  ) dut (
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
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "";
  string run_name = "";
  string case_root = "tests/cases";
  real reg_phase_ns = 1.377;
  int torn_delay = 500;
  longint watchdog_cycles = 0;
  int checks = 0;
  int errors = 0;
  longint core_cycle = 0;

  function automatic void pass_check();
    checks++;
  endfunction

  function automatic void fail(string message);
    checks++;
    errors++;
    if (errors <= MAX_ERRORS) $display("[%0.3f ns] core cycle %0d: ERROR %s", $realtime, core_cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0 && checks > 0) $display("PASS %s: %0d checks", run_name, checks);
    else $display("FAIL %s: %0d of %0d checks failed", run_name, errors, checks);
    $finish;
  endtask

  // clocks
  initial begin : clock_core
    forever begin
      #0.417;
      core_cycle = core_cycle + 1;
      clk_core = 1'b1;
      #0.416;
      clk_core = 1'b0;
    end
  end

  initial begin : clock_reg
    #0.001;
    #(reg_phase_ns);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // case entries: A and B
  localparam int UPDATES_USED = 2;
  string       entry_name [UPDATES_USED] = '{"A", "B"};
  logic [95:0]  samples [UPDATES_USED][256];
  logic [63:0]  taps [UPDATES_USED][128];
  logic [143:0] beats [UPDATES_USED][32];
  logic [31:0]  regs [UPDATES_USED][6];
  logic [31:0]  scale [UPDATES_USED];
  logic [31:0]  health [UPDATES_USED];
  bit           sent [UPDATES_USED] = '{1'b0, 1'b0};

  logic [95:0]  file_samples [MAX_ENTRIES*256];
  logic [63:0]  file_taps [MAX_ENTRIES*128];
  logic [143:0] file_beats [MAX_ENTRIES*32];
  logic [31:0]  file_regs [MAX_ENTRIES*6];
  logic [31:0]  file_scale [MAX_ENTRIES];
  logic [31:0]  file_health [MAX_ENTRIES];
  logic [31:0]  file_meta [1];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_entry(int slot, string name, int entry);
    string folder;
    string files [7] = '{"meta", "regs", "samples", "taps", "weights", "scale", "health"};
    folder = {case_root, "/", name, "/"};
    foreach (files[k]) begin
      if (!file_exists({folder, files[k], ".hex"})) begin
        fail($sformatf("case %s: %s.hex is missing under %s", name, files[k], folder));
        return 1'b0;
      end
    end
    $readmemh({folder, "meta.hex"}, file_meta);
    if (int'(file_meta[0]) <= entry || int'(file_meta[0]) > MAX_ENTRIES) begin
      fail($sformatf("case %s has %0d updates, entry %0d asked for", name, file_meta[0], entry));
      return 1'b0;
    end
    $readmemh({folder, "regs.hex"}, file_regs);
    $readmemh({folder, "samples.hex"}, file_samples);
    $readmemh({folder, "taps.hex"}, file_taps);
    $readmemh({folder, "weights.hex"}, file_beats);
    $readmemh({folder, "scale.hex"}, file_scale);
    $readmemh({folder, "health.hex"}, file_health);
    for (int k = 0; k < 6; k++) regs[slot][k] = file_regs[entry * 6 + k];
    for (int n = 0; n < 256; n++) samples[slot][n] = file_samples[entry * 256 + n];
    for (int x = 0; x < 128; x++) taps[slot][x] = file_taps[entry * 128 + x];
    for (int b = 0; b < 32; b++) beats[slot][b] = file_beats[entry * 32 + b];
    scale[slot] = file_scale[entry];
    health[slot] = file_health[entry];
    $display("update %s: case %s entry %0d, load 0x%04h, delay %0d, SCALE 0x%04h, HEALTH 0x%04h", entry_name[slot],
             name, entry, regs[slot][4], regs[slot][5], scale[slot], health[slot]);
    return 1'b1;
  endfunction

  // samples, set half a cycle before the edge that takes them
  typedef struct {
    logic        valid;
    logic        preamble;
    logic [95:0] data;
    int          end_of;
  } sample_t;

  sample_t sample_queue [$];
  longint preamble_end [UPDATES_USED] = '{-1, -1};
  int expect_queue [$];
  int beat_index = 0;
  longint first_beat [UPDATES_USED] = '{-1, -1};
  longint last_accept [UPDATES_USED] = '{-1, -1};

  function automatic sample_t idle_sample();
    sample_t sample;
    sample.valid = 1'b1;
    sample.preamble = 1'b0;
    sample.data = {$urandom, $urandom, $urandom};
    sample.end_of = -1;
    return sample;
  endfunction

  function automatic void queue_preamble(int slot);
    sample_t sample;
    preamble_end[slot] = -1;
    first_beat[slot] = -1;
    last_accept[slot] = -1;
    sample_queue.push_back(idle_sample());
    for (int n = 0; n < 256; n++) begin
      sample = idle_sample();
      sample.preamble = 1'b1;
      sample.data = samples[slot][n];
      sample.end_of = (n == 255) ? slot : -1;
      sample_queue.push_back(sample);
    end
  endfunction

  always @(negedge clk_core) begin : sample_driver
    sample_t sample;
    if (sample_queue.size() != 0) sample = sample_queue.pop_front();
    else sample = idle_sample();
    smp_valid = sample.valid;
    smp_preamble = sample.preamble;
    smp_data = sample.data;
    if (sample.end_of >= 0) begin
      preamble_end[sample.end_of] = core_cycle + 1;
      expect_queue.push_back(sample.end_of);
    end
  end

  // status rule: bit 8 or bit 11 from the engine's take to the last beat's acceptance
  bit status_watch = 1'b0;
  int watch_slot = 0;
  int watch_state = 0;
  longint take_cycle = -1;
  longint close_cycle = -1;
  longint watched_cycles = 0;
  longint idle_cycles = 0;
  longint first_idle = -1;
  longint last_idle = -1;

  // weight port: wgt_ready stays high, every accepted beat is compared
  always @(negedge clk_core) begin : weight_monitor
    int slot;
    logic [31:0] status;
    bit accepted_last;
    accepted_last = 1'b0;
    if (rst_core_n === 1'b1 && wgt_valid === 1'b1 && wgt_ready) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("beat with no update expected: last %b data %036h", wgt_last, wgt_data));
      end else begin
        slot = expect_queue[0];
        if (beat_index == 0) begin
          first_beat[slot] = core_cycle;
          sent[slot] = 1'b1;
        end
        if (wgt_data !== beats[slot][beat_index] || wgt_last !== (beat_index == 31))
          fail($sformatf("update %s beat %0d: expected last %b data %036h, got last %b data %036h", entry_name[slot],
                         beat_index, beat_index == 31, beats[slot][beat_index], wgt_last, wgt_data));
        beat_index++;
        if (beat_index == 32) begin
          pass_check();
          last_accept[slot] = core_cycle;
          accepted_last = 1'b1;
          beat_index = 0;
          void'(expect_queue.pop_front());
        end
      end
    end

    if (status_watch) begin
      status = `STATUS_WORD;
      if (watch_state == 0 && preamble_end[watch_slot] >= 0 && core_cycle >= preamble_end[watch_slot]) begin
        if (status[BUSY] === 1'b1) begin
          watch_state = 1;
          take_cycle = core_cycle;
          $display("update %s taken by the engine in cycle %0d, %0d cycles after the preamble end", entry_name[watch_slot],
                   core_cycle, core_cycle - preamble_end[watch_slot]);
        end else if (core_cycle > preamble_end[watch_slot] + TAKE_LIMIT) begin
          fail($sformatf("STATUS bit 8 still low %0d cycles after the preamble end of update %s", TAKE_LIMIT,
                         entry_name[watch_slot]));
          watch_state = 2;
        end
      end
      if (watch_state == 1) begin
        watched_cycles++;
        if (status[BUSY] !== 1'b1 && status[PENDING] !== 1'b1) begin
          if (first_idle < 0) first_idle = core_cycle;
          last_idle = core_cycle;
          idle_cycles++;
          fail($sformatf("STATUS word 0x%03h in cycle %0d: bits 8 and 11 low between the take (cycle %0d) and the last beat",
                         status, core_cycle, take_cycle));
        end else begin
          pass_check();
        end
        if (accepted_last) begin
          watch_state = 2;
          close_cycle = core_cycle;
        end
      end
    end
  end

  // register host, one access at a time
  longint req_cycle = 0;
  longint ack_cycle = 0;

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    req_cycle = core_cycle;
    rdata = '0;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        ack_cycle = core_cycle;
        break;
      end
      waited++;
      if (waited == ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %s of 0x%03h in %0d clk_reg cycles", write ? "write" : "read", addr,
                       ACK_TIMEOUT));
        finish_run();
      end
    end
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_rd(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
  endtask

  task automatic write_update_regs(int slot);
    for (int t = 0; t < 4; t++) reg_wr(ADDR_SEED + 12'(t), regs[slot][t]);
    reg_wr(ADDR_LOAD, regs[slot][4]);
    reg_wr(ADDR_DELAY, regs[slot][5]);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_sent(int slot);
    while (last_accept[slot] < 0) @(posedge clk_core);
    wait_cycles(8);
  endtask

  // resets, and the SINCE_RESET count that the bench expects
  int core_pulses = 0;
  logic [15:0] since_reset = '0;
  int since_reset_reads = 0;

  function automatic void note_core_reset(string what, real low_ns);
    expect_queue.delete();
    beat_index = 0;
    core_pulses++;
    since_reset = '0;
    $display("core reset %0d (%s): rst_core_n low for %0.3f ns from cycle %0d", core_pulses, what, low_ns, core_cycle);
  endfunction

  // low_ns of one core period falls and rises at falling edges, so one rising edge sees it
  task automatic core_reset(string what, real low_ns);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    note_core_reset(what, low_ns);
    #(low_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic port_reset(string what, real low_ns);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    since_reset = '0;
    $display("register port reset (%s): rst_reg_n low for %0.3f ns from cycle %0d", what, low_ns, core_cycle);
    #(low_ns);
    rst_reg_n = 1'b1;
  endtask

  task automatic both_resets(string what, real low_ns);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    note_core_reset(what, low_ns);
    $display("register port reset (%s): rst_reg_n low for %0.3f ns from cycle %0d", what, low_ns, core_cycle);
    #(low_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // the design's own assertions are turned on once the core's internal reset holds, since the registers start
  // from random values
  initial $assertoff(0, dut);

  task automatic init_run();
    logic [31:0] id;
    wait_cycles(40);
    #0.9;
    rst_reg_n = 1'b1;
    wait_cycles(40);
    $asserton(0, dut);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    reg_rd(ADDR_ID, id);
    if (id[31:16] !== 16'hC4E5 || id[3:0] !== 4'(LANES))
      fail($sformatf("ID 0x%08h: expected 0xC4E5 and %0d lanes", id, LANES));
    else pass_check();
  endtask

  // RESETS: core resets in 15:0, nothing above
  task automatic read_resets(output logic [31:0] value);
    reg_rd(ADDR_RESETS, value);
    if (value[31:16] !== 16'd0) fail($sformatf("RESETS 0x%08h: bits 31:16 should read 0", value));
    else pass_check();
  endtask

  task automatic expect_resets(logic [15:0] count, string what);
    logic [31:0] value;
    read_resets(value);
    if (value[15:0] !== count) fail($sformatf("RESETS %s: expected %0d core resets, got 0x%08h", what, count, value));
    else pass_check();
  endtask

  // a SINCE_RESET value and the number of SINCE_RESET reads of the run before it
  typedef struct packed {
    int          index;
    logic [31:0] value;
  } mark_t;

  task automatic read_since_reset(output mark_t mark);
    reg_rd(ADDR_SINCE_RESET, mark.value);
    mark.index = since_reset_reads;
    since_reset_reads++;
    if (mark.value !== 32'(since_reset))
      fail($sformatf("SINCE_RESET 0x%08h: expected %0d reads since the last reset", mark.value, since_reset));
    else pass_check();
    if (since_reset != 16'hffff) since_reset++;
  endtask

  function automatic int reads_between(mark_t first, mark_t second);
    return second.index - first.index - 1;
  endfunction

  // no reset between two SINCE_RESET reads with k others between them: the second is min(first + k + 1, 0xffff)
  function automatic bit no_reset_between(mark_t first, mark_t second);
    longint next;
    next = longint'(first.value[15:0]) + longint'(second.index - first.index);
    if (next > 64'hffff) next = 64'hffff;
    return second.value === 32'(next);
  endfunction

  // tap check: SINCE_RESET, TAP_SEQ, taps, TAP_SEQ, SINCE_RESET. level 1 holds a check nested in one of level 0
  mark_t       tap_since [2][2];
  logic [31:0] tap_seq [2][2];
  logic [63:0] tap_words [2][128];

  task automatic read_taps(int first, int last, int level = 0);
    logic [31:0] tap_i;
    logic [31:0] tap_q;
    for (int x = first; x <= last; x++) begin
      reg_rd(12'(32'h100 + 2 * x), tap_i);
      reg_rd(12'(32'h101 + 2 * x), tap_q);
      tap_words[level][x] = {tap_q, tap_i};
    end
  endtask

  task automatic tap_check_begin(int level = 0);
    read_since_reset(tap_since[level][0]);
    reg_rd(ADDR_TAP_SEQ, tap_seq[level][0]);
  endtask

  task automatic tap_check_end(int level = 0);
    reg_rd(ADDR_TAP_SEQ, tap_seq[level][1]);
    read_since_reset(tap_since[level][1]);
  endtask

  // the slot whose 128 taps the set equals, -1 for none; counts of the taps of each slot
  function automatic int tap_origin(int level, output string text);
    int matched [UPDATES_USED];
    int neither;
    int origin;
    neither = 0;
    origin = -1;
    foreach (matched[s]) matched[s] = 0;
    for (int x = 0; x < 128; x++) begin
      bit found;
      found = 1'b0;
      for (int s = 0; s < UPDATES_USED; s++) begin
        if (preamble_end[s] >= 0 && tap_words[level][x] === taps[s][x]) begin
          matched[s]++;
          found = 1'b1;
        end
      end
      if (!found) neither++;
    end
    for (int s = 0; s < UPDATES_USED; s++)
      if (matched[s] == 128) origin = s;
    text = $sformatf("%0d taps of A, %0d of B, %0d of neither (tap 0 %08h_%08h)", matched[0], matched[1], neither,
                     tap_words[level][0][63:32], tap_words[level][0][31:0]);
    return origin;
  endfunction

  // must_accept: the slot whose set was read with no reset or update in between, else -1
  function automatic bit judge_tap_set(string what, int must_accept, int level = 0);
    bit accepted;
    int origin;
    string text;
    accepted = tap_seq[level][0][15:0] != 16'd0 && !tap_seq[level][0][0] && tap_seq[level][0] === tap_seq[level][1] &&
               no_reset_between(tap_since[level][0], tap_since[level][1]);
    origin = tap_origin(level, text);
    $display("%s: SINCE_RESET 0x%0h then 0x%0h with %0d between, TAP_SEQ 0x%0h then 0x%0h, %s; the set holds %s", what,
             tap_since[level][0].value, tap_since[level][1].value, reads_between(tap_since[level][0], tap_since[level][1]),
             tap_seq[level][0], tap_seq[level][1], accepted ? "accepted" : "rejected", text);
    if (accepted && origin < 0)
      fail($sformatf("%s: the tap check accepts a set that is not from one update (%s)", what, text));
    else if (accepted && 32'(tap_seq[level][0][18:16]) !== (regs[origin][5] & 32'h7))
      fail($sformatf("%s: TAP_SEQ gives delay %0d, update %s has %0d", what, tap_seq[level][0][18:16],
                     entry_name[origin], regs[origin][5]));
    else if (must_accept >= 0 && !accepted)
      fail($sformatf("%s: the tap check rejects a set read with no reset in between", what));
    else if (must_accept >= 0 && origin != must_accept)
      fail($sformatf("%s: expected the taps of update %s, read %s", what, entry_name[must_accept], text));
    else
      pass_check();
    return accepted;
  endfunction

  task automatic read_tap_set(string what, int must_accept);
    tap_check_begin();
    read_taps(0, 127);
    tap_check_end();
    void'(judge_tap_set(what, must_accept));
  endtask

  // HEALTH/SCALE check: SINCE_RESET, UPDATES, HEALTH, SCALE, STATUS, UPDATES, SINCE_RESET
  mark_t       pair_since [2][2];
  logic [31:0] pair_updates [2][2];
  logic [31:0] pair_health [2];
  logic [31:0] pair_scale [2];
  logic [31:0] pair_status [2];

  task automatic pair_check_begin(int level = 0);
    read_since_reset(pair_since[level][0]);
    reg_rd(ADDR_UPDATES, pair_updates[level][0]);
    reg_rd(ADDR_HEALTH, pair_health[level]);
  endtask

  task automatic pair_check_end(int level = 0);
    reg_rd(ADDR_SCALE, pair_scale[level]);
    reg_rd(ADDR_STATUS, pair_status[level]);
    reg_rd(ADDR_UPDATES, pair_updates[level][1]);
    read_since_reset(pair_since[level][1]);
  endtask

  function automatic bit judge_pair(string what, int must_accept, int level = 0);
    bit accepted;
    int origin;
    accepted = pair_updates[level][0] != 32'd0 && pair_updates[level][0] === pair_updates[level][1] &&
               pair_status[level][PENDING] === 1'b0 && no_reset_between(pair_since[level][0], pair_since[level][1]);
    origin = -1;
    for (int s = 0; s < UPDATES_USED; s++)
      if (sent[s] && pair_health[level] === health[s] && pair_scale[level] === scale[s]) origin = s;
    $display("%s: SINCE_RESET 0x%0h then 0x%0h with %0d between, UPDATES %0d then %0d, STATUS 0x%03h, HEALTH 0x%04h, %s",
             what, pair_since[level][0].value, pair_since[level][1].value,
             reads_between(pair_since[level][0], pair_since[level][1]), pair_updates[level][0], pair_updates[level][1],
             pair_status[level], pair_health[level], $sformatf("SCALE 0x%04h, %s, %s", pair_scale[level],
             accepted ? "accepted" : "rejected",
             origin >= 0 ? $sformatf("the pair of update %s", entry_name[origin]) : "a pair of no update"));
    if (accepted && origin < 0)
      fail($sformatf("%s: the HEALTH/SCALE check accepts HEALTH 0x%04h and SCALE 0x%04h, which are not from one update",
                     what, pair_health[level], pair_scale[level]));
    else if (must_accept >= 0 && !accepted)
      fail($sformatf("%s: the HEALTH/SCALE check rejects a pair read with no reset in between", what));
    else if (must_accept >= 0 && origin != must_accept)
      fail($sformatf("%s: expected HEALTH 0x%04h and SCALE 0x%04h of update %s", what, health[must_accept],
                     scale[must_accept], entry_name[must_accept]));
    else
      pass_check();
    return accepted;
  endfunction

  task automatic read_pair(string what, int must_accept);
    pair_check_begin();
    pair_check_end();
    void'(judge_pair(what, must_accept));
  endtask

  // both checks on one pair of SINCE_RESET reads, the tap set between HEALTH and SCALE
  task automatic shared_check_begin(int level = 0);
    pair_check_begin(level);
    reg_rd(ADDR_TAP_SEQ, tap_seq[level][0]);
    tap_since[level][0] = pair_since[level][0];
  endtask

  task automatic shared_check_end(int level = 0);
    reg_rd(ADDR_TAP_SEQ, tap_seq[level][1]);
    pair_check_end(level);
    tap_since[level][1] = pair_since[level][1];
  endtask

  task automatic read_shared(string what, int must_accept, int level = 0);
    shared_check_begin(level);
    read_taps(0, 127, level);
    shared_check_end(level);
    void'(judge_tap_set($sformatf("%s, taps", what), must_accept, level));
    void'(judge_pair($sformatf("%s, pair", what), must_accept, level));
  endtask

  // TAP_SEQ, UPDATES and STATUS pass, and SINCE_RESET passes as if no other SINCE_RESET read came between
  function automatic bit accepts_with_k_zero(int level);
    return tap_seq[level][0][15:0] != 16'd0 && !tap_seq[level][0][0] && tap_seq[level][0] === tap_seq[level][1] &&
           pair_updates[level][0] != 32'd0 && pair_updates[level][0] === pair_updates[level][1] &&
           pair_status[level][PENDING] === 1'b0 && pair_since[level][1].value === pair_since[level][0].value + 32'd1;
  endfunction

  // both checks of a shared check read across resets must reject
  function automatic void expect_rejected(string what, int level);
    if (judge_tap_set($sformatf("%s, taps", what), -1, level))
      fail($sformatf("%s: the tap check accepts a set read across the resets", what));
    else pass_check();
    if (judge_pair($sformatf("%s, pair", what), -1, level))
      fail($sformatf("%s: the HEALTH/SCALE check accepts a pair read across the resets", what));
    else pass_check();
  endfunction

  // covariance passes before the correlation writes its first tap
  function automatic longint correlation_start();
    return longint'((528 + LANES - 1) / LANES) * 129;
  endfunction

  // a whole tap set read while the preamble of slot goes in, timed so that its correlation starts after the set
  task automatic read_tap_set_before(string what, int must_accept, int slot);
    longint start;
    bit queued;
    start = core_cycle;
    queued = 1'b0;
    tap_check_begin();
    for (int x = 0; x < 128; x++) begin
      if (!queued && x > 0 && (core_cycle - start) * 128 / x - (core_cycle - start) < correlation_start() - 2000) begin
        queue_preamble(slot);
        queued = 1'b1;
      end
      read_taps(x, x);
    end
    tap_check_end();
    if (!queued) queue_preamble(slot);
    void'(judge_tap_set(what, must_accept));
  endtask

  // half the taps and HEALTH of one update, a core reset, the next update, the rest and SCALE
  task automatic split_read(int first, int second, real low_ns, string label);
    shared_check_begin();
    read_taps(0, 63);
    core_reset(label, low_ns);
    wait_cycles(100);
    write_update_regs(second);
    queue_preamble(second);
    wait_sent(second);
    read_taps(64, 127);
    shared_check_end();
    void'(judge_tap_set($sformatf("%s, taps 0 to 63 of %s before the reset and 64 to 127 after", label,
                                  entry_name[first]), -1));
    void'(judge_pair($sformatf("%s, HEALTH of %s before the reset and SCALE after", label, entry_name[first]), -1));
  endtask

  task automatic send_update(int slot);
    write_update_regs(slot);
    queue_preamble(slot);
    wait_sent(slot);
  endtask

  // the tap and HEALTH/SCALE checks across core resets, each also shown a set that it must accept
  task automatic test_reset_checks();
    logic [31:0] value;
    logic [31:0] start_resets;
    mark_t mark;
    longint full_start;
    longint odd_cycle;
    string text;
    init_run();

    // RESETS and SINCE_RESET ignore writes, and a write is not counted
    read_resets(start_resets);
    reg_wr(ADDR_RESETS, 32'hffff_ffff);
    expect_resets(start_resets[15:0], "after a write of 0xffffffff");
    $display("RESETS 0x%0h after power-up", start_resets);
    read_since_reset(mark);
    reg_wr(ADDR_SINCE_RESET, 32'hffff_ffff);
    read_since_reset(mark);
    $display("SINCE_RESET 0x%0h after one read and a write of 0xffffffff", mark.value);

    // before any update, with A's preamble timed to follow the set
    write_update_regs(0);
    read_pair("power-up, pair before any update", -1);
    read_tap_set_before("power-up, taps before any update", -1, 0);
    wait_sent(0);
    read_pair("pair of A, no reset", 0);

    // split reads, with a 20 ns reset from A to B and a reset of one core cycle from B to A
    split_read(0, 1, RESET_NS, "split read");
    expect_resets(start_resets[15:0] + 16'd1, "after one core reset");
    read_pair("pair of B, no reset", 1);
    split_read(1, 0, CORE_PERIOD, "split read, short reset");
    expect_resets(start_resets[15:0] + 16'd2, "after two core resets");
    read_pair("pair of A after B, no reset", 0);

    // A's taps checked whole, then the bank torn by a core reset during B's correlation
    write_update_regs(1);
    read_tap_set_before("taps of A, no reset", 0, 1);
    odd_cycle = -1;
    while (odd_cycle < 0) begin
      reg_rd(ADDR_TAP_SEQ, value);
      if (value[0]) odd_cycle = ack_cycle;
      if (core_cycle > preamble_end[1] + 3 * correlation_start()) begin
        fail("TAP_SEQ never odd during the correlation of the second update B");
        finish_run();
      end
    end
    $display("TAP_SEQ 0x%0h (odd) acknowledged in cycle %0d, %0d cycles after the preamble end", value, odd_cycle,
             odd_cycle - preamble_end[1]);
    while (core_cycle < odd_cycle + torn_delay) @(posedge clk_core);
    core_reset($sformatf("torn bank, %0d cycles after TAP_SEQ read odd", torn_delay), RESET_NS);
    read_tap_set("torn bank, taps after a reset during the correlation", -1);
    if (tap_origin(0, text) >= 0) fail($sformatf("torn bank: the reset left the taps of one update (%s)", text));
    else pass_check();
    read_pair("torn bank, pair after the reset", -1);
    expect_resets(start_resets[15:0] + 16'd3, "after three core resets");

    // SINCE_RESET held at 0xffff, with both checks across its first two reads of 0xffff and then nested there
    send_update(0);
    full_start = core_cycle;
    while (since_reset != 16'hffff) read_since_reset(mark);
    $display("SINCE_RESET read 0x%0h after %0d core cycles of SINCE_RESET reads", mark.value, core_cycle - full_start);
    read_shared("A across SINCE_RESET 0xffff, no reset", 0);
    shared_check_begin();
    read_taps(0, 63);
    read_shared("A nested at SINCE_RESET 0xffff, no reset, inner", 0, 1);
    read_taps(64, 127);
    shared_check_end();
    void'(judge_tap_set("A nested at SINCE_RESET 0xffff, no reset, outer, taps", 0));
    void'(judge_pair("A nested at SINCE_RESET 0xffff, no reset, outer, pair", 0));

    // each reset clears it from there
    core_reset("with SINCE_RESET at 0xffff", RESET_NS);
    wait_cycles(100);
    read_since_reset(mark);
    $display("SINCE_RESET 0x%0h after the core reset", mark.value);
    expect_resets(start_resets[15:0] + 16'd4, "after four core resets");
    read_since_reset(mark);
    port_reset("alone", 40.0);
    repeat (10) @(negedge clk_reg);
    expect_resets(16'd0, "after a reset of the register port alone");
    read_since_reset(mark);
    $display("SINCE_RESET 0x%0h after the reset of the register port", mark.value);
  endtask

  // taps 0 to 63, HEALTH and the first SINCE_RESET of A, resets, then B and the rest; both checks must reject
  task automatic port_case(string label, bit together, logic [15:0] count);
    logic [31:0] resets [2];
    bit hard;
    read_resets(resets[0]);
    shared_check_begin();
    read_taps(0, 63);
    if (together) begin
      both_resets(label, RESET_NS);
    end else begin
      port_reset(label, RESET_NS);
      wait_cycles(200);
      core_reset(label, RESET_NS);
    end
    wait_cycles(100);
    send_update(1);
    read_taps(64, 127);
    shared_check_end();
    read_resets(resets[1]);

    // the values that release 2.3's rule accepts, else the case is not tested
    $display("%s: RESETS 0x%08h then 0x%08h, SINCE_RESET 0x%0h then 0x%0h, TAP_SEQ 0x%0h then 0x%0h, %s", label,
             resets[0], resets[1], pair_since[0][0].value, pair_since[0][1].value, tap_seq[0][0], tap_seq[0][1],
             $sformatf("UPDATES %0d then %0d, STATUS 0x%03h", pair_updates[0][0], pair_updates[0][1], pair_status[0]));
    hard = resets[0][15:0] === count && resets[1][15:0] === count && tap_seq[0][0][15:0] != 16'd0 &&
           !tap_seq[0][0][0] && tap_seq[0][0] === tap_seq[0][1] && pair_updates[0][0] === 32'd1 &&
           pair_updates[0][1] === 32'd1 && pair_status[0][PENDING] === 1'b0;
    if (!hard)
      fail($sformatf("%s: expected %0d core resets in both RESETS reads, one even TAP_SEQ, UPDATES 1 twice %s", label,
                     count, "and STATUS bit 11 low"));
    else pass_check();

    expect_rejected($sformatf("%s, HEALTH and taps 0 to 63 of A before the resets, the rest of B after", label), 0);
  endtask

  // resets of both domains between the reads of one check, together and each alone
  task automatic test_port_resets();
    init_run();
    send_update(0);
    port_case("both resets together", 1'b1, 16'd0);
    read_shared("B after both resets, no reset", 1);

    // one core reset since the register port's reset, so RESETS counts 1 on either side
    core_reset("before each reset alone", RESET_NS);
    wait_cycles(100);
    send_update(0);
    port_case("each reset alone", 1'b0, 16'd1);
    read_shared("B after each reset alone, no reset", 1);
  endtask

  // an outer check that the rule for k = 0 accepts, else the case is not tested
  function automatic void expect_hard(string label);
    $display("%s: outer SINCE_RESET 0x%0h then 0x%0h with %0d between", label, pair_since[0][0].value,
             pair_since[0][1].value, reads_between(pair_since[0][0], pair_since[0][1]));
    if (!accepts_with_k_zero(0))
      fail($sformatf("%s: expected TAP_SEQ, UPDATES and STATUS to pass and the outer SINCE_RESET to go up by 1", label));
    else pass_check();
  endfunction

  // checks nested in a shared check, judged with the reads between them
  task automatic test_nested_checks();
    mark_t mark;
    init_run();
    send_update(0);

    // one read ahead, so that after both resets the outer end returns one above the outer begin
    read_since_reset(mark);
    shared_check_begin();
    read_taps(0, 63);
    both_resets("inner check after them", RESET_NS);
    wait_cycles(100);
    send_update(1);
    read_shared("nested, both resets, inner after them", 1, 1);
    read_taps(64, 127);
    shared_check_end();
    expect_hard("nested, both resets, inner after them");
    expect_rejected("nested, both resets, inner after them, outer", 0);

    // no reset, so both accept
    shared_check_begin();
    read_taps(0, 63);
    read_shared("nested, no reset, inner", 1, 1);
    read_taps(64, 127);
    shared_check_end();
    void'(judge_tap_set("nested, no reset, outer, taps", 1));
    void'(judge_pair("nested, no reset, outer, pair", 1));

    // both checks open across the resets, the outer begin first after a reset
    core_reset("before the checks open across the resets", RESET_NS);
    wait_cycles(100);
    send_update(0);
    shared_check_begin();
    shared_check_begin(1);
    read_taps(0, 63);
    read_taps(0, 63, 1);
    port_reset("checks open across the resets", RESET_NS);
    wait_cycles(200);
    core_reset("checks open across the resets", RESET_NS);
    wait_cycles(100);
    send_update(1);
    read_taps(64, 127, 1);
    read_taps(64, 127);
    shared_check_end(1);
    shared_check_end();
    expect_hard("nested, each reset alone, both open");
    expect_rejected("nested, each reset alone, both open, inner", 1);
    expect_rejected("nested, each reset alone, both open, outer", 0);
    read_shared("B after the nested checks, no reset", 1);
  endtask

  // STATUS through one update with the engine idle, polled from its preamble end to its last beat
  typedef struct {
    logic [31:0] value;
    longint      first;
    longint      last;
  } poll_t;

  task automatic test_busy_status();
    logic [31:0] value;
    poll_t polls [$];
    poll_t poll;
    int judged;
    int idle_reads;
    init_run();
    write_update_regs(0);
    watch_slot = 0;
    status_watch = 1'b1;
    queue_preamble(0);
    while (preamble_end[0] < 0) @(posedge clk_core);
    while (last_accept[0] < 0) begin
      reg_rd(ADDR_STATUS, value);
      poll.value = value;
      poll.first = req_cycle;
      poll.last = ack_cycle;
      polls.push_back(poll);
    end
    wait_cycles(8);
    status_watch = 1'b0;
    if (watch_state != 2 || close_cycle < 0) fail("the update was never followed from the take to its last beat");
    $display("STATUS word checked in %0d cycles from the take (cycle %0d) to the last beat (cycle %0d), bits 8 and 11 low in %0d (first %0d, last %0d)",
             watched_cycles, take_cycle, close_cycle, idle_cycles, first_idle, last_idle);

    // a read performed between its request and its acknowledge
    judged = 0;
    idle_reads = 0;
    foreach (polls[k]) begin
      if (polls[k].value[BUSY] !== 1'b1 && polls[k].value[PENDING] !== 1'b1) begin
        $display("STATUS read 0x%03h in cycles %0d to %0d, first beat in cycle %0d", polls[k].value, polls[k].first,
                 polls[k].last, first_beat[0]);
        if (polls[k].first >= take_cycle && polls[k].last <= close_cycle) idle_reads++;
      end
      if (polls[k].first >= take_cycle && polls[k].last <= close_cycle) judged++;
    end
    $display("%0d STATUS reads, %0d within the update, %0d of them with bits 8 and 11 low", polls.size(), judged,
             idle_reads);
    if (idle_reads != 0) fail($sformatf("%0d STATUS reads within the update show bits 8 and 11 low", idle_reads));
    else pass_check();
  endtask

  // watchdog
  initial begin : watchdog
    forever begin
      @(posedge clk_core);
      if (watchdog_cycles > 0 && core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d core cycles", core_cycle));
        finish_run();
      end
    end
  end

  initial begin : main
    longint bound;
    string a_case;
    string b_case;
    int a_entry;
    int b_entry;
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_checks";
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    void'($value$plusargs("torn_delay=%d", torn_delay));
    if (!$value$plusargs("a_case=%s", a_case)) a_case = "limits";
    if (!$value$plusargs("a_entry=%d", a_entry)) a_entry = 4;
    if (!$value$plusargs("b_case=%s", b_case)) b_case = "small";
    if (!$value$plusargs("b_entry=%d", b_entry)) b_entry = 0;
    run_name = $sformatf("%s_%0d", test_name, LANES);
    bound = longint'(3000 + 84000 / LANES);
    $display("test %s, %0d lanes, clk_reg from %0.3f ns, cases in %s", test_name, LANES, reg_phase_ns, case_root);
    if (!load_entry(0, a_case, a_entry) || !load_entry(1, b_case, b_entry)) finish_run();

    // a split read needs two updates alike in delay and unlike in HEALTH, SCALE and either half of the taps
    if (regs[0][5] !== regs[1][5] || health[0] === health[1] || scale[0] === scale[1] ||
        taps[0][0] === taps[1][0] || taps[0][127] === taps[1][127]) begin
      fail("updates A and B must share their delay and differ in HEALTH, SCALE and taps");
      finish_run();
    end

    case (test_name)
      "reset_checks": begin
        // SINCE_RESET reaches 0xffff after 65,535 reads of at most 60 core cycles each
        watchdog_cycles = 8 * bound + 100000 + 65536 * 60;
        test_reset_checks();
      end
      "port_resets": begin
        watchdog_cycles = 5 * bound + 60000;
        test_port_resets();
      end
      "nested_checks": begin
        watchdog_cycles = 6 * bound + 80000;
        test_nested_checks();
      end
      "busy_status": begin
        watchdog_cycles = bound + 10000;
        test_busy_status();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
