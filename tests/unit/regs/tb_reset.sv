`timescale 1ps / 1ps

module tb_reset;

  import chest_pkg::*;

  localparam int CORE_PERIOD = 833;
  localparam int REG_PERIOD = 4000;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  int errors = 0;

  initial begin
    forever begin
      #(CORE_PERIOD - CORE_PERIOD / 2) clk_core = 1'b1;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
    end
  end

  initial begin
    #1234;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  logic rst_core;
  logic core_ready;
  logic rst_reg;

  chest_reset_core u_reset_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst(rst_core),
    .ready(core_ready)
  );

  chest_reset_reg u_reset_reg (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .rst(rst_reg)
  );

  // core edge counter and reset history
  longint core_edges = 0;
  longint reg_edges = 0;
  longint core_fall_edge = -1;
  longint core_rise_edge = -1;
  longint core_rst_start = -1;
  longint core_rst_end = -1;
  longint reg_rise_edge = -1;
  longint reg_rst_end = -1;
  logic rst_core_n_sampled = 1'b0;
  logic rst_reg_n_sampled = 1'b0;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_reg) begin
    reg_edges <= reg_edges + 1;
  end

  // ready must never be high while the internal reset is
  always @(negedge clk_core) begin
    if (rst_core === 1'b1 && core_ready !== 1'b0) begin
      $display("ERROR %0t: core_ready high during the core reset", $time);
      errors++;
    end
  end

  // one isolated core reset pulse of the given length in core cycles
  task automatic core_pulse(input int cycles, input int offset_ps);
    longint fall_edge;
    longint rise_edge;
    longint start_edge;
    longint end_edge;
    longint ready_low_edge;
    bit seen_start;
    bit seen_ready_low;
    @(posedge clk_core);
    #(offset_ps);
    rst_core_n = 1'b0;
    fall_edge = core_edges;
    seen_start = 1'b0;
    seen_ready_low = 1'b0;
    start_edge = -1;
    ready_low_edge = -1;
    fork
      begin
        repeat (cycles) @(posedge clk_core);
        #(offset_ps);
        rst_core_n = 1'b1;
        rise_edge = core_edges;
      end
      begin
        while (!seen_start) begin
          @(negedge clk_core);
          if (!seen_ready_low && core_ready === 1'b0) begin
            seen_ready_low = 1'b1;
            ready_low_edge = core_edges;
          end
          if (rst_core === 1'b1) begin
            seen_start = 1'b1;
            start_edge = core_edges;
          end
        end
      end
    join
    while (rst_core === 1'b1) begin
      @(negedge clk_core);
    end
    end_edge = core_edges;
    if (start_edge - fall_edge < 2 + CORE_RESET_DELAY) begin
      $display("ERROR pulse %0d: reset started %0d core cycles after the input fell", cycles, start_edge - fall_edge);
      errors++;
    end
    if (ready_low_edge - fall_edge > 4) begin
      $display("ERROR pulse %0d: core_ready fell %0d core cycles after the input", cycles, ready_low_edge - fall_edge);
      errors++;
    end
    if (end_edge - start_edge < CORE_RESET_STRETCH) begin
      $display("ERROR pulse %0d: reset lasted %0d core cycles", cycles, end_edge - start_edge);
      errors++;
    end
    if (end_edge - rise_edge < 2 + CORE_RESET_DELAY + CORE_RESET_STRETCH) begin
      $display("ERROR pulse %0d: reset ended %0d core cycles after the input rose", cycles, end_edge - rise_edge);
      errors++;
    end
    repeat (2) @(negedge clk_core);
    if (core_ready !== 1'b1) begin
      $display("ERROR pulse %0d: core_ready low after the reset", cycles);
      errors++;
    end
    $display("core pulse %2d cycles: start +%0d, ready low +%0d, length %0d, end %0d after rise",
             cycles, start_edge - fall_edge, ready_low_edge - fall_edge, end_edge - start_edge,
             end_edge - rise_edge);
  endtask

  task automatic reg_pulse(input int cycles, input int offset_ps);
    longint fall_edge;
    longint rise_edge;
    longint start_edge;
    longint end_edge;
    @(posedge clk_reg);
    #(offset_ps);
    rst_reg_n = 1'b0;
    fall_edge = reg_edges;
    start_edge = -1;
    fork
      begin
        repeat (cycles) @(posedge clk_reg);
        #(offset_ps);
        rst_reg_n = 1'b1;
        rise_edge = reg_edges;
      end
      begin
        while (start_edge < 0) begin
          @(negedge clk_reg);
          if (rst_reg === 1'b1) begin
            start_edge = reg_edges;
          end
        end
      end
    join
    while (rst_reg === 1'b1) begin
      @(negedge clk_reg);
    end
    end_edge = reg_edges;
    if (start_edge - fall_edge > 3) begin
      $display("ERROR reg pulse %0d: reset started %0d cycles after the input fell", cycles, start_edge - fall_edge);
      errors++;
    end
    if (end_edge - rise_edge < 2 + REG_RESET_STRETCH) begin
      $display("ERROR reg pulse %0d: reset ended %0d cycles after the input rose", cycles, end_edge - rise_edge);
      errors++;
    end
    $display("reg pulse %2d cycles: start +%0d, end %0d after rise", cycles, start_edge - fall_edge,
             end_edge - rise_edge);
  endtask

  // clock gate, open in reset, by enable or by test enable
  logic gate_rst = 1'b0;
  logic gate_en = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int gated_edges = 0;
  realtime high_start;
  bit high_seen = 1'b0;

  chest_clock_gate u_gate (
    .clk(clk_core),
    .rst(gate_rst),
    .en(gate_en),
    .test_en(gate_test),
    .gclk(gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
    high_start = $realtime;
    high_seen = 1'b1;
  end

  // a glitch would show as a high phase shorter than the clock's
  always @(negedge gclk) begin
    if (high_seen && $realtime - high_start < CORE_PERIOD / 2 - 1) begin
      $display("ERROR %0t: gated clock pulse of %0t ps", $time, $realtime - high_start);
      errors++;
    end
  end

  task automatic gate_case(input logic r, input logic e, input logic t, input int expected);
    int edges_before;
    @(negedge clk_core);
    gate_rst = r;
    gate_en = e;
    gate_test = t;
    edges_before = gated_edges;
    repeat (10) @(negedge clk_core);
    if (gated_edges - edges_before != expected) begin
      $display("ERROR clock gate rst %b en %b test %b: %0d edges, expected %0d", r, e, t,
               gated_edges - edges_before, expected);
      errors++;
    end
  endtask

  // synchronizer
  logic [3:0] sync_d = 4'h0;
  logic [3:0] sync_q;
  logic sync_rst = 1'b1;

  chest_sync #(
    .WIDTH(4),
    .RESET_VALUE(4'h5)
  ) u_sync (
    .clk(clk_core),
    .rst(sync_rst),
    .d(sync_d),
    .q(sync_q)
  );

  initial begin
    // power-up with both inputs low
    repeat (100) @(posedge clk_core);
    if (rst_core !== 1'b1 || core_ready !== 1'b0) begin
      $display("ERROR power-up: rst_core %b core_ready %b", rst_core, core_ready);
      errors++;
    end
    if (rst_reg !== 1'b1) begin
      $display("ERROR power-up: rst_reg %b", rst_reg);
      errors++;
    end

    // synchronizer reset value and latency
    @(negedge clk_core);
    if (sync_q !== 4'h5) begin
      $display("ERROR synchronizer reset value %h", sync_q);
      errors++;
    end
    sync_rst = 1'b0;
    sync_d = 4'hA;
    @(negedge clk_core);
    if (sync_q !== 4'h5) begin
      $display("ERROR synchronizer passed data after one cycle");
      errors++;
    end
    @(negedge clk_core);
    if (sync_q !== 4'hA) begin
      $display("ERROR synchronizer output %h after two cycles", sync_q);
      errors++;
    end

    // clock gate
    gate_case(1'b0, 1'b0, 1'b0, 0);
    gate_case(1'b0, 1'b1, 1'b0, 10);
    gate_case(1'b1, 1'b0, 1'b0, 10);
    gate_case(1'b0, 1'b0, 1'b1, 10);
    gate_case(1'b0, 1'b0, 1'b0, 0);
    // enable changes in the high phase take effect at the next rising edge only
    for (int i = 0; i < 50; i++) begin
      @(posedge clk_core);
      #($urandom_range(CORE_PERIOD / 2 - 20, 10));
      gate_en = $urandom_range(1);
    end
    gate_en = 1'b0;

    // release after power-up
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    rst_core_n = 1'b1;
    fork
      begin
        while (rst_core !== 1'b0) @(negedge clk_core);
      end
      begin
        while (rst_reg !== 1'b0) @(negedge clk_reg);
      end
    join
    repeat (10) @(posedge clk_reg);

    // isolated pulses at several phases
    for (int cycles = 1; cycles <= 40; cycles++) begin
      core_pulse(cycles, $urandom_range(CORE_PERIOD - 1));
      repeat ($urandom_range(20, 5)) @(posedge clk_core);
    end
    for (int cycles = 1; cycles <= 12; cycles++) begin
      reg_pulse(cycles, $urandom_range(REG_PERIOD - 1));
      repeat ($urandom_range(8, 2)) @(posedge clk_reg);
    end

    if (errors == 0) begin
      $display("PASS tb_reset");
    end else begin
      $display("FAIL tb_reset (%0d errors)", errors);
    end
    $finish;
  end

endmodule
