diff --git a/tb/chest_lane_clip_tb.sv b/tb/chest_lane_clip_tb.sv
new file mode 100644
index 0000000..cf24718
--- /dev/null
+++ b/tb/chest_lane_clip_tb.sv
@@ -0,0 +1,442 @@
+`timescale 1ns/1ps
+
+module chest_lane_clip_tb;
+
+  localparam logic [2:0] MODE_LOADMAC = 3'd3;
+  localparam logic [2:0] MODE_RNDACC = 3'd4;
+  localparam logic [2:0] MODE_RNDPROD = 3'd5;
+  localparam int LATENCY = 6;
+  localparam int MAX_ERRORS = 10;
+  localparam int RANDOM_VECTORS = 600;
+  localparam longint WATCHDOG_CYCLES = 200000;
+  localparam longint HIGH = 131071;
+  localparam longint LOW = -131072;
+  localparam longint ONE_Q12 = 4096;
+
+  logic        clk = 1'b0;
+  logic        rst = 1'b1;
+  logic        issue = 1'b0;
+  logic [2:0]  mode = '0;
+  logic [1:0]  acc_sel = '0;
+  logic [35:0] a = '0;
+  logic [35:0] b = '0;
+  logic        conj_a = 1'b0;
+  logic        conj_b = 1'b0;
+  logic        negate = 1'b0;
+  logic [63:0] pre = '0;
+  logic [5:0]  pre_shift = '0;
+  logic        pre_diag = 1'b0;
+  logic [15:0] diag_load = '0;
+  logic        res_valid;
+  logic [35:0] res;
+  logic [63:0] res_exact;
+  logic        res_clipped;
+
+  chest_lane dut (
+    .clk       (clk),
+    .rst       (rst),
+    .issue     (issue),
+    .mode      (mode),
+    .acc_sel   (acc_sel),
+    .a         (a),
+    .b         (b),
+    .conj_a    (conj_a),
+    .conj_b    (conj_b),
+    .negate    (negate),
+    .pre       (pre),
+    .pre_shift (pre_shift),
+    .pre_diag  (pre_diag),
+    .diag_load (diag_load),
+    .res_valid (res_valid),
+    .res       (res),
+    .res_exact (res_exact),
+    .res_clipped(res_clipped)
+  );
+
+  real period_ns = 0.833;
+  int unsigned seed = 1;
+  longint cycle = 0;
+  int errors = 0;
+  int results = 0;
+  int products = 0;
+  int inner_clips = 0;
+  int outer_clips = 0;
+  int flagged = 0;
+
+  // accumulators as the bench holds them, and the clip of the last RNDACC
+  longint model_i [4];
+  longint model_q [4];
+  bit inner_flag = 1'b0;
+
+  // errors
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors <= MAX_ERRORS)
+      $display("[%0.3f ns] cycle %0d: ERROR %s", $realtime, cycle, message);
+  endfunction
+
+  task automatic finish_bench();
+    if (errors == 0) begin
+      $display("BENCH PASS");
+      $finish;
+    end else begin
+      $display("BENCH FAIL: %0d errors", errors);
+      $error("BENCH FAIL: %0d errors", errors);
+      $finish;
+    end
+  endtask
+
+  // reference arithmetic
+
+  function automatic longint rounded(longint value, int bits);
+    return (value + (longint'(1) << (bits - 1))) >>> bits;
+  endfunction
+
+  function automatic bit outside(longint value);
+    return value > HIGH || value < LOW;
+  endfunction
+
+  function automatic logic [17:0] saturated(longint value);
+    if (value > HIGH) return 18'h1ffff;
+    if (value < LOW) return 18'h20000;
+    return value[17:0];
+  endfunction
+
+  function automatic longint part(logic [17:0] bits);
+    return longint'($signed(bits));
+  endfunction
+
+  function automatic logic [35:0] complex18(longint value_i, longint value_q);
+    return {value_q[17:0], value_i[17:0]};
+  endfunction
+
+  function automatic longint near(longint base, longint spread);
+    return base + longint'($urandom_range(2 * spread)) - spread;
+  endfunction
+
+  // clock and cycle count
+
+  initial begin : clock
+    longint period_ps;
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
+    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
+    forever begin
+      #(real'(period_ps - period_ps / 2) / 1000.0);
+      clk = 1'b1;
+      cycle = cycle + 1;
+      #(real'(period_ps / 2) / 1000.0);
+      clk = 1'b0;
+    end
+  end
+
+  initial begin : watchdog
+    repeat (WATCHDOG_CYCLES) @(posedge clk);
+    fail($sformatf("watchdog: %0d cycles, %0d results", cycle, results));
+    finish_bench();
+  end
+
+  always @(posedge clk)
+    if (errors >= MAX_ERRORS) finish_bench();
+
+  // lane operations
+
+  // inputs change only at falling edges, because the simulator may let a change made at a rising edge reach
+  // the lane at that edge. each call takes one cycle and returns at the next falling edge
+  task automatic send(logic [2:0] op, int target, logic [35:0] x, logic [35:0] y, bit conjugate_x, bit conjugate_y,
+                      logic [63:0] preload);
+    issue = 1'b1;
+    mode = op;
+    acc_sel = 2'(target);
+    a = x;
+    b = y;
+    conj_a = conjugate_x;
+    conj_b = conjugate_y;
+    negate = 1'b0;
+    pre = preload;
+    pre_shift = 6'd16;
+    @(negedge clk);
+    issue = 1'b0;
+    mode = 3'($urandom_range(7));
+    a = {$urandom, $urandom};
+    b = {$urandom, $urandom};
+    pre = {$urandom, $urandom};
+  endtask
+
+  // a LOADMAC of (value >> 16) << 16 plus the low 16 bits times 1 sets any 48-bit value
+  task automatic load(int target, longint value_i, longint value_q);
+    longint high_i = value_i >>> 16;
+    longint high_q = value_q >>> 16;
+    send(MODE_LOADMAC, target, complex18(value_i & 64'hffff, value_q & 64'hffff), complex18(1, 0), 1'b0, 1'b0,
+         {high_q[31:0], high_i[31:0]});
+    model_i[target] = value_i;
+    model_q[target] = value_q;
+  endtask
+
+  // one result, at the LATENCY-th edge counted from the one that takes the operation
+  task automatic wait_result(string what);
+    for (int edge_count = 2; edge_count <= LATENCY; edge_count++) begin
+      @(negedge clk);
+      if (edge_count < LATENCY && (res_valid || res_clipped))
+        fail($sformatf("%s: res_valid %b, res_clipped %b %0d edges after the issue", what, res_valid, res_clipped,
+                       edge_count));
+    end
+    if (!res_valid) fail($sformatf("%s: no result %0d edges after the issue", what, LATENCY));
+    results++;
+  endtask
+
+  task automatic check_accumulator(int target, string what);
+    logic [35:0] expected;
+    longint value_i = rounded(model_i[target], 16);
+    longint value_q = rounded(model_q[target], 16);
+    send(MODE_RNDACC, target, {$urandom, $urandom}, {$urandom, $urandom}, 1'($urandom), 1'($urandom),
+         {$urandom, $urandom});
+    wait_result(what);
+    expected = {saturated(value_q), saturated(value_i)};
+    if (res !== expected)
+      fail($sformatf("%s: RNDACC of accumulator %0d (%0d, %0d) gave res %h, expected %h", what, target,
+                     model_i[target], model_q[target], res, expected));
+    if (res_exact !== {model_q[target][31:0], model_i[target][31:0]})
+      fail($sformatf("%s: res_exact %h of accumulator %0d", what, res_exact, target));
+    if (res_clipped !== 1'b0) fail($sformatf("%s: res_clipped with an RNDACC result", what));
+    inner_flag = outside(value_i) || outside(value_q);
+    inner_clips += int'(inner_flag);
+  endtask
+
+  task automatic check_product(logic [35:0] x, logic [35:0] y, bit conjugate_x, bit conjugate_y, string what);
+    logic [35:0] expected;
+    bit expected_flag;
+    longint x_i = part(x[17:0]);
+    longint x_q = conjugate_x ? -part(x[35:18]) : part(x[35:18]);
+    longint y_i = part(y[17:0]);
+    longint y_q = conjugate_y ? -part(y[35:18]) : part(y[35:18]);
+    longint value_i = rounded(x_i * y_i - x_q * y_q, 12);
+    longint value_q = rounded(x_i * y_q + x_q * y_i, 12);
+    expected_flag = inner_flag || outside(value_i) || outside(value_q);
+    send(MODE_RNDPROD, $urandom_range(3), x, y, conjugate_x, conjugate_y, {$urandom, $urandom});
+    wait_result(what);
+    expected = {saturated(value_q), saturated(value_i)};
+    if (res !== expected)
+      fail($sformatf("%s: RNDPROD of %h and %h (conj %b%b) gave res %h, expected %h", what, x, y, conjugate_x,
+                     conjugate_y, res, expected));
+    if (res_clipped !== expected_flag)
+      fail($sformatf("%s: res_clipped %b, expected %b (inner %b, product %0d, %0d)", what, res_clipped,
+                     expected_flag, inner_flag, value_i, value_q));
+    products++;
+    outer_clips += int'(outside(value_i) || outside(value_q));
+    flagged += int'(expected_flag);
+  endtask
+
+  // accumulator values at both edges of round(acc, 16), and whether each clips
+  longint acc_edges [$];
+  bit acc_clips [$];
+
+  task automatic add_acc_edge(longint value, bit clips);
+    if (outside(rounded(value, 16)) != clips) fail($sformatf("edge table: accumulator %0d", value));
+    acc_edges.push_back(value);
+    acc_clips.push_back(clips);
+  endtask
+
+  // the lane decides from acc[47:15] alone. where acc[32:15] is all ones the rounding carries across bit 32,
+  // which pushes 2^33 - 2^15 out of range and keeps -2^33 - 2^15 and -2^15 to -1 in it
+  task automatic fill_acc_edges();
+    add_acc_edge((longint'(1) << 33) - (1 << 15) - 1, 1'b0);
+    add_acc_edge((longint'(1) << 33) - (1 << 15), 1'b1);
+    add_acc_edge((longint'(1) << 33) - (1 << 15) + 1, 1'b1);
+    add_acc_edge((longint'(1) << 33) - (1 << 16), 1'b0);
+    add_acc_edge((longint'(1) << 33) - 1, 1'b1);
+    add_acc_edge(longint'(1) << 33, 1'b1);
+    add_acc_edge((longint'(1) << 34) - (1 << 15), 1'b1);
+    add_acc_edge(-(longint'(1) << 33) - (1 << 15), 1'b0);
+    add_acc_edge(-(longint'(1) << 33) - (1 << 15) + 1, 1'b0);
+    add_acc_edge(-(longint'(1) << 33) - (1 << 15) - 1, 1'b1);
+    add_acc_edge(-(longint'(1) << 33), 1'b0);
+    add_acc_edge(-(longint'(1) << 33) - (1 << 16), 1'b1);
+    add_acc_edge(-(longint'(1) << 34) - (1 << 15), 1'b1);
+    add_acc_edge(-1, 1'b0);
+    add_acc_edge(-(1 << 15), 1'b0);
+    add_acc_edge(-(1 << 15) - 1, 1'b0);
+    add_acc_edge(0, 1'b0);
+    add_acc_edge((1 << 15) - 1, 1'b0);
+    add_acc_edge(1 << 15, 1'b0);
+    add_acc_edge((longint'(1) << 47) - 1, 1'b1);
+    add_acc_edge(-(longint'(1) << 47), 1'b1);
+    add_acc_edge((longint'(1) << 40) + (longint'(1) << 33) - (1 << 15), 1'b1);
+    add_acc_edge(-(longint'(1) << 40) + (longint'(1) << 33) - (1 << 15), 1'b1);
+  endtask
+
+  // products at both edges of round(p, 12), made exact by a second term of 1 or 8192
+  longint product_edges [$];
+  bit product_clips [$];
+
+  task automatic add_product_edge(longint value, bit clips);
+    if (outside(rounded(value, 12)) != clips) fail($sformatf("edge table: product %0d", value));
+    product_edges.push_back(value);
+    product_clips.push_back(clips);
+  endtask
+
+  task automatic fill_product_edges();
+    add_product_edge((longint'(1) << 29) - 2049, 1'b0);
+    add_product_edge((longint'(1) << 29) - 2048, 1'b1);
+    add_product_edge((longint'(1) << 29) + 2047, 1'b1);
+    add_product_edge(-(longint'(1) << 29) - 2048, 1'b0);
+    add_product_edge(-(longint'(1) << 29) - 2049, 1'b1);
+    add_product_edge(-(longint'(1) << 29) + 2047, 1'b0);
+    add_product_edge(2047, 1'b0);
+    add_product_edge(-2048, 1'b0);
+    add_product_edge(-2049, 1'b0);
+  endtask
+
+  // the other accumulators clip where the one under test does not, and the reverse
+  function automatic longint other_value(bit clips);
+    return clips ? 64'd0 : (longint'(1) << 33);
+  endfunction
+
+  task automatic directed_accumulators();
+    foreach (acc_edges[e]) begin
+      for (int target = 0; target < 4; target++) begin
+        for (int quadrature = 0; quadrature < 2; quadrature++) begin
+          string what = $sformatf("accumulator %0d %s at %0d", target, quadrature ? "Q" : "I", acc_edges[e]);
+          for (int k = 0; k < 4; k++) begin
+            if (k == target)
+              load(k, quadrature ? 64'd12345 : acc_edges[e], quadrature ? acc_edges[e] : -64'd12345);
+            else
+              load(k, other_value(acc_clips[e]), -other_value(acc_clips[e]));
+          end
+          check_accumulator(target, what);
+          if (inner_flag != acc_clips[e]) fail($sformatf("%s: reference clip %b", what, inner_flag));
+          check_product(res, complex18(ONE_Q12, 0), 1'b0, 1'b0, what);
+        end
+      end
+    end
+  endtask
+
+  // exact products from b = 8192 + j (I part x_i * 8192 - x_q) or b = 1 + 8192 j (Q part x_i * 8192 + x_q)
+  task automatic directed_products();
+    foreach (product_edges[e]) begin
+      for (int quadrature = 0; quadrature < 2; quadrature++) begin
+        for (int inner = 0; inner < 2; inner++) begin
+          string what = $sformatf("product %s at %0d, inner clip %0d", quadrature ? "Q" : "I", product_edges[e], inner);
+          longint x_i = (product_edges[e] + 4096) >>> 13;
+          longint x_q = quadrature ? product_edges[e] - 8192 * x_i : 8192 * x_i - product_edges[e];
+          load(0, inner ? (longint'(1) << 33) : 64'd0, 0);
+          check_accumulator(0, what);
+          check_product(complex18(x_i, x_q), quadrature ? complex18(1, 8192) : complex18(8192, 1), 1'b0, 1'b0, what);
+        end
+      end
+    end
+  endtask
+
+  // full-scale operands with every conjugation
+  task automatic corner_products();
+    longint corners [5] = '{LOW, HIGH, 0, 1, -1};
+    for (int n = 0; n < 40; n++) begin
+      logic [35:0] x = complex18(corners[$urandom_range(4)], corners[$urandom_range(4)]);
+      logic [35:0] y = complex18(corners[$urandom_range(4)], corners[$urandom_range(4)]);
+      load(1, 0, 0);
+      check_accumulator(1, "corner");
+      check_product(x, y, 1'($urandom), 1'($urandom), "corner");
+    end
+  endtask
+
+  // random accumulators near the edges, each rounded and multiplied by a pivot as in the substitution
+  task automatic random_vectors();
+    longint bases [6] = '{(longint'(1) << 33) - (1 << 15), -(longint'(1) << 33) - (1 << 15), 0,
+                          (longint'(1) << 33) - (1 << 15), -(longint'(1) << 33) - (1 << 15), -(1 << 15)};
+    for (int n = 0; n < RANDOM_VECTORS; n++) begin
+      int target = $urandom_range(3);
+      longint pivot;
+      for (int k = 0; k < 4; k++)
+        load(k, near(bases[$urandom_range(5)], 3 << 14), near(bases[$urandom_range(5)], 3 << 14));
+      check_accumulator(target, "random");
+      case ($urandom_range(2))
+        0: pivot = near(ONE_Q12, 8);
+        1: pivot = longint'($urandom_range(131071));
+        default: pivot = near(8192, 4);
+      endcase
+      check_product(res, complex18(pivot, 0), 1'b0, 1'b0, "random");
+    end
+  endtask
+
+  // two RNDACCs back to back, and the product issued in the first cycle in which res holds the first result.
+  // the second result lands at the product's issue edge, so a flag pipeline of the wrong length takes its flag
+  task automatic pipelined_pair(int first, int second, longint pivot);
+    logic [35:0] first_res;
+    logic [35:0] second_res;
+    bit first_flag;
+    bit second_flag;
+    longint first_i = rounded(model_i[first], 16);
+    longint first_q = rounded(model_q[first], 16);
+    longint second_i = rounded(model_i[second], 16);
+    longint second_q = rounded(model_q[second], 16);
+    first_res = {saturated(first_q), saturated(first_i)};
+    second_res = {saturated(second_q), saturated(second_i)};
+    first_flag = outside(first_i) || outside(first_q);
+    second_flag = outside(second_i) || outside(second_q);
+
+    send(MODE_RNDACC, first, {$urandom, $urandom}, {$urandom, $urandom}, 1'b0, 1'b0, {$urandom, $urandom});
+    send(MODE_RNDACC, second, {$urandom, $urandom}, {$urandom, $urandom}, 1'b0, 1'b0, {$urandom, $urandom});
+    repeat (LATENCY - 3) begin
+      @(negedge clk);
+      if (res_valid || res_clipped) fail("pipelined pair: early result");
+    end
+    @(negedge clk);
+    if (!res_valid || res !== first_res || res_clipped)
+      fail($sformatf("pipelined pair: first result %b %h %b, expected %h", res_valid, res, res_clipped, first_res));
+    inner_flag = first_flag;
+    inner_clips += int'(first_flag);
+    results++;
+    fork
+      check_product(first_res, complex18(pivot, 0), 1'b0, 1'b0, "pipelined pair");
+      begin
+        @(posedge clk);
+        @(negedge clk);
+        if (!res_valid || res !== second_res || res_clipped)
+          fail($sformatf("pipelined pair: second result %b %h %b, expected %h", res_valid, res, res_clipped,
+                         second_res));
+      end
+    join
+    inner_flag = second_flag;
+    inner_clips += int'(second_flag);
+    results++;
+  endtask
+
+  task automatic pipelined_vectors();
+    longint bases [4] = '{(longint'(1) << 33) - (1 << 15), -(longint'(1) << 33) - (1 << 15), 0, -(1 << 15)};
+    for (int n = 0; n < 200; n++) begin
+      int first = $urandom_range(3);
+      int second = (first + 1 + $urandom_range(2)) % 4;
+      for (int k = 0; k < 4; k++)
+        load(k, near(bases[$urandom_range(3)], 1 << 15), near(bases[$urandom_range(3)], 1 << 15));
+      pipelined_pair(first, second, near(ONE_Q12, 4));
+    end
+  endtask
+
+  initial begin : main
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    $display("lane clip test, seed %0d, clk %0.3f ns", seed, period_ns);
+    fill_acc_edges();
+    fill_product_edges();
+
+    repeat (4) @(negedge clk);
+    rst = 1'b0;
+    @(negedge clk);
+    if (res_valid || res_clipped) fail("res_valid or res_clipped after reset");
+
+    directed_accumulators();
+    directed_products();
+    corner_products();
+    random_vectors();
+    pipelined_vectors();
+
+    repeat (LATENCY + 2) begin
+      @(negedge clk);
+      if (res_valid || res_clipped) fail("res_valid or res_clipped while idle");
+    end
+    $display("%0d results, %0d products, %0d inner clips, %0d product clips, %0d flagged, %0d cycles", results,
+             products, inner_clips, outer_clips, flagged, cycle);
+    finish_bench();
+  end
+
+endmodule
diff --git a/tb/chest_tb.sv b/tb/chest_tb.sv
index c9b02d3..d042c20 100644
--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -9,6 +9,7 @@ module chest_tb;
   localparam int ACK_TIMEOUT = 4000;
   localparam int RESULTS = 1024;
   localparam real REG_PERIOD = 4.0;
+  localparam longint REQUEST_PHASE_PS = 200;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h001;
@@ -19,7 +20,9 @@ module chest_tb;
   localparam logic [11:0] ADDR_SCALE = 12'h021;
   localparam logic [11:0] ADDR_TAP_SEQ = 12'h022;
   localparam logic [11:0] ADDR_UPDATE_CYCLES = 12'h023;
+  localparam logic [11:0] ADDR_HEALTH = 12'h024;
 
+  localparam int FLAG_HEALTH = 3;
   localparam int BUSY_ENGINE = 8;
   localparam int BUSY_SET0 = 9;
   localparam int BUSY_SET1 = 10;
@@ -71,6 +74,7 @@ module chest_tb;
 
   // run settings
   string test_name = "";
+  string case_root = "tests/cases";
   real period_ns = 0.833;
   real reg_phase_ns = 1.377;
   int unsigned seed = 1;
@@ -89,6 +93,7 @@ module chest_tb;
   logic [63:0]  tap_mem [MAX_UPDATES*128];
   logic [143:0] beat_mem [MAX_UPDATES*32];
   logic [31:0]  scale_mem [MAX_UPDATES];
+  logic [31:0]  health_mem [MAX_UPDATES];
   logic [31:0]  reg_mem [MAX_UPDATES*6];
   logic [31:0]  meta_mem [1];
   int loaded_updates = 0;
@@ -156,6 +161,8 @@ module chest_tb;
   real host_ack_time = 0.0;
   real host_end_time = -100.0;
   longint host_ack_edge = 0;
+  longint host_req_cycle = 0;
+  longint host_ack_cycle = 0;
   logic [31:0] last_tap_seq = '0;
   logic [2:0] last_tap_delay = '0;
   logic [63:0] tap_read [128];
@@ -190,6 +197,18 @@ module chest_tb;
   longint max_update_cycles = 0;
   longint max_output_cycles = 0;
 
+  // STATUS bit 3: sets, clears and core resets seen at the ports
+  longint flag_set_cycles [$];
+  longint flag_clear_first [$];
+  longint flag_clear_last [$];
+  bit flag_clear_done [$];
+  longint flag_reset_cycles [$];
+  longint flag_reset_edges [$];
+
+  // health run
+  longint health_engine_time = 0;
+  longint request_latency = 0;
+
   // errors
 
   function automatic void fail(string message);
@@ -256,12 +275,13 @@ module chest_tb;
     string folder;
     int base;
     int count;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, "/", name, "/"};
     base = loaded_updates;
     meta_mem[0] = '0;
     if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "regs.hex"}) ||
         !file_exists({folder, "samples.hex"}) || !file_exists({folder, "taps.hex"}) ||
-        !file_exists({folder, "weights.hex"}) || !file_exists({folder, "scale.hex"})) begin
+        !file_exists({folder, "weights.hex"}) || !file_exists({folder, "scale.hex"}) ||
+        !file_exists({folder, "health.hex"})) begin
       fail($sformatf("case %s: a file is missing under %s", name, folder));
       return -1;
     end
@@ -276,6 +296,13 @@ module chest_tb;
     $readmemh({folder, "taps.hex"}, tap_mem, base * 128);
     $readmemh({folder, "weights.hex"}, beat_mem, base * 32);
     $readmemh({folder, "scale.hex"}, scale_mem, base);
+    $readmemh({folder, "health.hex"}, health_mem, base);
+    for (int k = base; k < base + count; k++) begin
+      if ((health_mem[k] & 32'hffff_00c0) !== '0 || health_mem[k][5:0] > 6'd32 || health_mem[k][15:8] > 8'd128) begin
+        fail($sformatf("case %s: health.hex gives 0x%08h for update %0d", name, health_mem[k], k - base));
+        return -1;
+      end
+    end
     loaded_updates = base + count;
     $display("case %s: %0d updates, entries %0d to %0d", name, count, base, base + count - 1);
     return base;
@@ -414,7 +441,10 @@ module chest_tb;
           fail($sformatf("wgt_valid with no update expected (data %s)", beat_text(wgt_data)));
       end else begin
         seq = expect_queue[0];
-        if (seq_first_valid[seq] < 0) seq_first_valid[seq] = core_cycle;
+        if (seq_first_valid[seq] < 0) begin
+          seq_first_valid[seq] = core_cycle;
+          if (health_mem[update_of_seq[seq]] != '0) flag_set_cycles.push_back(core_cycle);
+        end
       end
     end
 
@@ -444,6 +474,43 @@ module chest_tb;
     end
   end
 
+  // The read is performed after its request cycle and before its acknowledge cycle, and so is a
+  // clearing write. A core reset counts when the read was acknowledged after its first four
+  // clk_reg edges.
+  function automatic void check_health_flag(logic [31:0] status, longint request_cycle, longint ack_cycle,
+                                            longint ack_edge);
+    longint start;
+    bit must_set;
+    bit may_set;
+    bit may_clear;
+    bit cleared;
+    start = 0;
+    foreach (flag_reset_cycles[i])
+      if (ack_edge > flag_reset_edges[i] + 4) start = flag_reset_cycles[i] + 40;
+    must_set = 1'b0;
+    may_set = 1'b0;
+    foreach (flag_set_cycles[i]) begin
+      if (flag_set_cycles[i] < start || flag_set_cycles[i] >= ack_cycle) continue;
+      may_clear = 1'b0;
+      cleared = 1'b0;
+      foreach (flag_clear_first[k]) begin
+        if (flag_clear_last[k] >= flag_set_cycles[i] && flag_clear_first[k] < ack_cycle) may_clear = 1'b1;
+        if (flag_clear_done[k] && flag_clear_first[k] >= flag_set_cycles[i] && flag_clear_last[k] <= request_cycle)
+          cleared = 1'b1;
+      end
+      if (flag_set_cycles[i] <= request_cycle && !may_clear) must_set = 1'b1;
+      if (!cleared) may_set = 1'b1;
+    end
+    if (status[FLAG_HEALTH] !== 1'b0 && status[FLAG_HEALTH] !== 1'b1)
+      fail($sformatf("STATUS 0x%08h: bit 3 unknown", status));
+    else if (status[FLAG_HEALTH] && !may_set)
+      fail($sformatf("STATUS 0x%08h read in cycles %0d to %0d: bit 3 set, but no update with a nonzero HEALTH reached the port since it was last cleared",
+                     status, request_cycle, ack_cycle));
+    else if (!status[FLAG_HEALTH] && must_set)
+      fail($sformatf("STATUS 0x%08h read in cycles %0d to %0d: bit 3 clear, but an update with a nonzero HEALTH reached the port since it was last cleared",
+                     status, request_cycle, ack_cycle));
+  endfunction
+
   // register host: one process performs the queued accesses in order
 
   function automatic int reg_push(bit write, logic [11:0] addr, logic [31:0] wdata, bit now = 1'b0);
@@ -470,6 +537,7 @@ module chest_tb;
     reg_wdata = command.wdata;
     reg_req = 1'b1;
     host_req_time = $realtime;
+    host_req_cycle = core_cycle;
     acked = 1'b0;
     rdata = '0;
     waited = 0;
@@ -481,6 +549,7 @@ module chest_tb;
         rdata = reg_rdata;
         host_ack_time = $realtime - REG_PERIOD / 2.0;
         host_ack_edge = reg_cycle;
+        host_ack_cycle = core_cycle;
         break;
       end
       waited++;
@@ -508,6 +577,13 @@ module chest_tb;
       wait (reg_pushed > id);
       command = reg_commands.pop_front();
       reg_transfer(command, data, acked);
+      if (command.addr == ADDR_STATUS && !command.write && acked)
+        check_health_flag(data, host_req_cycle, host_ack_cycle, host_ack_edge);
+      if (command.addr == ADDR_STATUS && command.write && command.wdata[FLAG_HEALTH]) begin
+        flag_clear_first.push_back(host_req_cycle);
+        flag_clear_last.push_back(acked ? host_ack_cycle : core_cycle);
+        flag_clear_done.push_back(acked);
+      end
       reg_result[id % RESULTS] = data;
       reg_result_acked[id % RESULTS] = acked;
       id++;
@@ -766,6 +842,8 @@ module chest_tb;
       rst_core_n = 1'b0;
       core_fall_cycle = core_cycle + 1;
       core_fall_reg_edge = reg_cycle;
+      flag_reset_cycles.push_back(core_fall_cycle);
+      flag_reset_edges.push_back(core_fall_reg_edge);
       core_rise_time = -1.0;
       core_rise_cycle = longint'(1) << 40;
       core_zone = 1'b1;
@@ -815,8 +893,8 @@ module chest_tb;
     // common sequences
 
     static task automatic check_id(logic [31:0] id);
-      if (id[31:16] !== 16'hC4E5 || id[15:8] !== 8'd1 || id[7:4] !== 4'd0)
-        fail($sformatf("ID 0x%08h: expected 0xC4E5 in 31:16, version 1 in 15:8 and zeros in 7:4", id));
+      if (id[31:16] !== 16'hC4E5 || id[15:8] !== 8'd2 || id[7:4] !== 4'd0)
+        fail($sformatf("ID 0x%08h: expected 0xC4E5 in 31:16, version 2 in 15:8 and zeros in 7:4", id));
       if (id[3:0] < 3 || id[3:0] > 8)
         fail($sformatf("ID gives %0d lanes, outside 3 to 8", id[3:0]));
       if (lanes != 0 && lanes != int'(id[3:0]))
@@ -831,6 +909,7 @@ module chest_tb;
       reg_check(ADDR_STATUS, 32'h0, "STATUS after reset");
       reg_check(ADDR_UPDATES, 32'h0, "UPDATES after reset");
       reg_check(ADDR_SCALE, 32'h0, "SCALE after reset");
+      reg_check(ADDR_HEALTH, 32'h0, "HEALTH after reset");
       reg_check(ADDR_TAP_SEQ, 32'h0, "TAP_SEQ after reset");
       reg_check(ADDR_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES after reset");
       for (int p = 0; p < 2; p++) begin
@@ -892,14 +971,25 @@ module chest_tb;
       reg_rd(ADDR_STATUS, status);
       if (status[2:0] !== expected)
         fail($sformatf("STATUS 0x%08h after %s: expected flags %03b", status, what, expected));
-      reg_wr(ADDR_STATUS, 32'hffff_fff8);
+      reg_wr(ADDR_STATUS, 32'hffff_fff0);
       reg_rd(ADDR_STATUS, status);
       if (status[2:0] !== expected) fail($sformatf("STATUS flags changed by a write without them after %s", what));
+      reg_wr(ADDR_STATUS, 32'h8);
+      reg_rd(ADDR_STATUS, status);
+      if (status[2:0] !== expected) fail($sformatf("STATUS flags changed by a write of bit 3 after %s", what));
       reg_wr(ADDR_STATUS, 32'h7);
       reg_rd(ADDR_STATUS, status);
       if (status[2:0] !== 3'b000) fail($sformatf("STATUS 0x%08h: flags not cleared after %s", status, what));
     endtask
 
+    // bit 3 is checked by the register host
+    static task automatic status_check(logic [31:0] expected, string what);
+      logic [31:0] status;
+      reg_rd(ADDR_STATUS, status);
+      if ((status & ~(32'd1 << FLAG_HEALTH)) !== expected)
+        fail($sformatf("%s: STATUS expected 0x%08h apart from bit 3, got 0x%08h", what, expected, status));
+    endtask
+
     static task automatic report_updates(int first_seq, int count, bit measure);
       longint cycles;
       longint output_cycles;
@@ -1000,6 +1090,12 @@ module chest_tb;
         fail($sformatf("%s: update %0d left the port before SCALE was read", what, seq));
       else if (value !== scale_mem[update])
         fail($sformatf("SCALE %s: expected 0x%04h, got 0x%04h", what, scale_mem[update], value));
+      reg_rd(ADDR_HEALTH, value);
+      if (updates_done != seq)
+        fail($sformatf("%s: update %0d left the port before HEALTH was read", what, seq));
+      else if (value !== health_mem[update])
+        fail($sformatf("HEALTH %s: expected 0x%04h, got 0x%04h", what, health_mem[update], value));
+      reg_rd(ADDR_STATUS, value);
     endtask
 
     static task automatic test_backpressure();
@@ -1051,6 +1147,7 @@ module chest_tb;
       wait_first_valid(0);
       while (seq_beats[0] < 5) @(posedge clk_core);
       reg_check(ADDR_SCALE, scale_mem[update[0]], "SCALE with update 0 on the port");
+      reg_check(ADDR_HEALTH, health_mem[update[0]], "HEALTH with update 0 on the port");
       release_cycle = seq_end_cycle[0] + 3 * update_bound();
       $display("wgt_ready low from beat 5 of update 0 at cycle %0d until cycle %0d", core_cycle, release_cycle);
       wait_until_cycle(release_cycle - 2000);
@@ -1060,6 +1157,7 @@ module chest_tb;
       if (!status[BUSY_ENGINE])
         fail($sformatf("STATUS 0x%08h: engine busy not set while update 2 waits for its substitution", status));
       reg_check(ADDR_SCALE, scale_mem[update[0]], "SCALE with update 0 held and update 1 solved");
+      reg_check(ADDR_HEALTH, health_mem[update[0]], "HEALTH with update 0 held and update 1 solved");
       reg_check(ADDR_UPDATES, 32'd0, "UPDATES while update 0 is held");
       if (seq_beats[0] != 5) fail($sformatf("%0d beats of update 0 accepted while wgt_ready was low", seq_beats[0]));
       // from update 1's first beat wgt_ready is at the low rate, and low once
@@ -1126,6 +1224,7 @@ module chest_tb;
         fail($sformatf("STATUS 0x%08h after the last beat: engine busy or weights pending", status));
       reg_check(ADDR_UPDATES, 32'd3, "UPDATES after three updates");
       reg_check(ADDR_SCALE, scale_mem[update[2]], "SCALE after the last update");
+      reg_check(ADDR_HEALTH, health_mem[update[2]], "HEALTH after the last update");
       report_updates(0, 3, 1'b0);
     endtask
 
@@ -1267,6 +1366,7 @@ module chest_tb;
       start_tap_checker(base + 1, 1, 32'd2);
       wait_checkers();
       reg_check(ADDR_SCALE, scale_mem[base + 1], "SCALE after the update that follows the resets");
+      reg_check(ADDR_HEALTH, health_mem[base + 1], "HEALTH after the update that follows the resets");
       reg_check(ADDR_UPDATES, 32'd1, "UPDATES after the update that follows the resets");
       report_updates(first_seq, 1, 1'b0);
     endtask
@@ -1666,7 +1766,7 @@ module chest_tb;
 
       wait_updates(4);
       reg_check(ADDR_UPDATES, 32'd4, "UPDATES after four good preambles");
-      reg_check(ADDR_STATUS, 32'h0, "STATUS at the end");
+      status_check(32'h0, "STATUS at the end");
       report_updates(0, 4, 1'b0);
     endtask
 
@@ -1674,7 +1774,7 @@ module chest_tb;
       int base;
       int pid;
       logic [31:0] value;
-      logic [11:0] unmapped [12] = '{12'h002, 12'h003, 12'h00a, 12'h00c, 12'h016, 12'h017, 12'h01e, 12'h024,
+      logic [11:0] unmapped [12] = '{12'h002, 12'h003, 12'h00a, 12'h00c, 12'h016, 12'h017, 12'h01e, 12'h025,
                                      12'h0ff, 12'h200, 12'h804, 12'hfff};
       base = load_case("small");
       if (base < 0) return;
@@ -1703,6 +1803,7 @@ module chest_tb;
       check_id(value);
       reg_wr(ADDR_UPDATES, 32'hffff_ffff);
       reg_wr(ADDR_SCALE, 32'hffff_ffff);
+      reg_wr(ADDR_HEALTH, 32'hffff_ffff);
       reg_wr(ADDR_TAP_SEQ, 32'hffff_ffff);
       reg_wr(ADDR_UPDATE_CYCLES, 32'hffff_ffff);
       reg_wr(shadow_seed_addr(0, 0), 32'hffff_ffff);
@@ -1710,6 +1811,7 @@ module chest_tb;
       reg_wr(shadow_delay_addr(0), 32'hffff_ffff);
       reg_check(ADDR_UPDATES, 32'h0, "UPDATES after a write");
       reg_check(ADDR_SCALE, 32'h0, "SCALE after a write");
+      reg_check(ADDR_HEALTH, 32'h0, "HEALTH after a write");
       reg_check(ADDR_TAP_SEQ, 32'h0, "TAP_SEQ after a write");
       reg_check(ADDR_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES after a write");
       reg_check(shadow_seed_addr(0, 0), 32'h0, "SHADOW_SEED after a write");
@@ -1729,10 +1831,301 @@ module chest_tb;
       wait_updates(2);
       wait_checkers();
       ready_mode = READY_HIGH;
-      reg_check(ADDR_STATUS, 32'h0, "STATUS at the end");
+      status_check(32'h0, "STATUS at the end");
       report_updates(0, 2, 1'b0);
     endtask
 
+    // health run
+
+    // The request goes up at the clk_reg falling edge that lies REQUEST_PHASE_PS after a clk_core
+    // rising edge, so every timed access is performed the same number of core cycles after its
+    // request. wgt_ready then rises in time to load the waiting beat release_after cycles later.
+    static task automatic timed_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
+                                       input int release_after, output logic [31:0] data,
+                                       output longint request_cycle);
+      longint period_ps;
+      longint low_ps;
+      longint edge_ps;
+      real now;
+      int id;
+      period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
+      low_ps = period_ps - period_ps / 2;
+      while (reg_completed < reg_pushed) @(posedge clk_core);
+      wait_reg_cycles(8);
+      forever begin
+        @(negedge clk_reg);
+        now = $realtime;
+        edge_ps = longint'($floor((now + REG_PERIOD) * 1000.0 + 0.5));
+        if ((edge_ps - low_ps) % period_ps == REQUEST_PHASE_PS) break;
+      end
+      id = reg_push(write, addr, wdata);
+      @(posedge reg_req);
+      request_cycle = core_cycle;
+      now = $realtime;
+      if (longint'($floor(now * 1000.0 + 0.5)) != edge_ps)
+        fail($sformatf("timed request at %0.3f ns, planned for %0d ps", now, edge_ps));
+      if (release_after > 0) begin
+        wait_until_cycle(request_cycle + release_after - 1);
+        ready_mode = READY_HIGH;
+      end
+      reg_wait(id);
+      data = reg_result[id % RESULTS];
+    endtask
+
+    // waits behind the held last beat of the update before, then is held at its own
+    static task automatic placed_update(input int entry, input bit write, input logic [11:0] addr,
+                                        input logic [31:0] wdata, input int release_after,
+                                        output logic [31:0] data, output longint request_cycle,
+                                        output longint first_cycle);
+      int seq;
+      int pid;
+      seq = expect_count;
+      write_update_regs(entry);
+      pid = queue_preamble(entry);
+      wait_preamble_end(pid);
+      wait_until_cycle(seq_end_cycle[seq] + health_engine_time + 300);
+      if (seq_first_valid[seq] >= 0) fail($sformatf("update %0d reached the port while the one before it was held", seq));
+      hold_seq = seq;
+      hold_beat = 31;
+      timed_access(write, addr, wdata, release_after, data, request_cycle);
+      wait_first_valid(seq);
+      first_cycle = seq_first_valid[seq];
+      if (first_cycle != request_cycle + release_after)
+        fail($sformatf("update %0d: first beat in cycle %0d, placed for cycle %0d", seq, first_cycle,
+                       request_cycle + release_after));
+      while (seq_beats[seq] < 31) @(posedge clk_core);
+    endtask
+
+    static task automatic wait_sent(int seq);
+      while (seq_done_cycle[seq] < 0) @(posedge clk_core);
+    endtask
+
+    static task automatic send_update(int entry);
+      int seq;
+      seq = expect_count;
+      write_update_regs(entry);
+      void'(queue_preamble(entry));
+      wait_sent(seq);
+    endtask
+
+    // the first case's entries come first, and one with both counts nonzero before one without
+    static function automatic int next_entry(int current, int first, int count, bit scale_differs,
+                                             bit health_differs, bit both_counts);
+      int entry;
+      string what;
+      for (int relaxed = 0; relaxed < 2; relaxed++) begin
+        for (int pass = 0; pass < 2; pass++) begin
+          for (int k = 1; k <= loaded_updates; k++) begin
+            entry = (current + k) % loaded_updates;
+            if (pass == 0 && (entry < first || entry >= first + count)) continue;
+            if (scale_differs && scale_mem[entry] === scale_mem[current]) continue;
+            if (health_differs && health_mem[entry] === health_mem[current]) continue;
+            if (both_counts && !relaxed && (health_mem[entry][5:0] == '0 || health_mem[entry][15:8] == '0)) continue;
+            return entry;
+          end
+        end
+      end
+      what = scale_differs ? "SCALE" : "HEALTH";
+      fail($sformatf("no entry of the loaded cases differs from entry %0d in %s", current, what));
+      return current;
+    endfunction
+
+    static task automatic test_health();
+      int base;
+      int count;
+      int entry;
+      int previous;
+      int zero_entry;
+      int low;
+      int high;
+      int new_at;
+      int old_at;
+      int offset;
+      int side;
+      int read_sides [4] = '{-2, -1, 0, 1};
+      int write_sides [3] = '{-2, -1, 0};
+      int seq;
+      int pid;
+      logic [31:0] value;
+      logic [31:0] expected;
+      longint request_cycle;
+      longint first_cycle;
+      base = load_case("health");
+      if (base < 0) return;
+      count = loaded_updates - base;
+      if (load_case("limits") < 0) return;
+      init_run();
+      watchdog_cycles = core_cycle + 26 * update_bound() + 100000;
+
+      entry = -1;
+      zero_entry = -1;
+      for (int k = base + count - 1; k >= base; k--) begin
+        if (health_mem[k][5:0] != '0 && health_mem[k][15:8] != '0) entry = k;
+        if (health_mem[k] == '0) zero_entry = k;
+      end
+      if (entry < 0 || zero_entry < 0) begin
+        fail("case health: no update with both counts nonzero, or none with both zero");
+        return;
+      end
+
+      // update 0 with wgt_ready high, then held at its last beat
+      hold_seq = 0;
+      hold_beat = 31;
+      write_update_regs(entry);
+      void'(queue_preamble(entry));
+      wait_first_valid(0);
+      health_engine_time = seq_first_valid[0] - seq_end_cycle[0];
+      reg_check(ADDR_HEALTH, health_mem[entry], "HEALTH with update 0 on the port");
+      reg_wr(ADDR_HEALTH, 32'h0);
+      reg_wr(ADDR_HEALTH, ~health_mem[entry]);
+      reg_check(ADDR_HEALTH, health_mem[entry], "HEALTH after two writes");
+      reg_wr(ADDR_STATUS, 32'hffff_fff7);
+      reg_rd(ADDR_STATUS, value);
+      if (value[FLAG_HEALTH] !== 1'b1)
+        fail($sformatf("STATUS 0x%08h with update 0 on the port, after a write of 0 to bit 3: bit 3 clear", value));
+      while (seq_beats[0] < 31) @(posedge clk_core);
+
+      // The specification gives no latency for the crossing, so it is found from SCALE, which
+      // changes at the edge that loads the first beat: a read performed in that beat's cycle or
+      // later returns the new update's. The acknowledge bounds the search.
+      timed_access(1'b0, ADDR_ID, '0, 0, value, request_cycle);
+      low = 1;
+      high = int'(host_ack_cycle - request_cycle) - 1;
+      new_at = -1;
+      old_at = -1;
+      while (low < high) begin
+        offset = (low + high + 1) / 2;
+        previous = entry;
+        entry = next_entry(entry, base, count, 1'b1, 1'b0, 1'b0);
+        if (entry == previous) return;
+        placed_update(entry, 1'b0, ADDR_SCALE, '0, offset, value, request_cycle, first_cycle);
+        if (value === scale_mem[entry]) begin
+          low = offset;
+          new_at = offset;
+        end else if (value === scale_mem[previous]) begin
+          high = offset - 1;
+          old_at = offset;
+        end else begin
+          fail($sformatf("SCALE read as the next update reached the port: 0x%04h, neither 0x%04h nor 0x%04h", value,
+                         scale_mem[previous], scale_mem[entry]));
+          return;
+        end
+      end
+      if (new_at != low || old_at != low + 1) begin
+        fail($sformatf("crossing latency not found: SCALE new at %0d, old at %0d cycles", new_at, old_at));
+        return;
+      end
+      request_latency = low;
+      $display("an access requested %0d ps after a clk_core edge is performed %0d core cycles after the request's cycle",
+               REQUEST_PHASE_PS, request_latency);
+
+      // HEALTH read as the next update reaches the port
+      foreach (read_sides[i]) begin
+        previous = entry;
+        entry = next_entry(entry, base, count, 1'b0, 1'b1, 1'b1);
+        placed_update(entry, 1'b0, ADDR_HEALTH, '0, int'(request_latency) - read_sides[i], value, request_cycle,
+                      first_cycle);
+        side = int'(request_cycle + request_latency - first_cycle);
+        expected = (side >= 0) ? health_mem[entry] : health_mem[previous];
+        $display("HEALTH read %0d cycles from the first beat: 0x%04h", side, value);
+        if (value !== expected)
+          fail($sformatf("HEALTH read %0d cycles from the first beat of the next update: expected 0x%04h (%s), got 0x%04h",
+                         side, expected, (side >= 0) ? "new" : "old", value));
+      end
+
+      // STATUS read as an update that sets bit 3 reaches the port
+      for (int i = 0; i < 2; i++) begin
+        reg_wr(ADDR_STATUS, 32'h8);
+        reg_rd(ADDR_STATUS, value);
+        if (value[FLAG_HEALTH] !== 1'b0) fail($sformatf("STATUS 0x%08h: bit 3 not cleared by a write of 1", value));
+        entry = next_entry(entry, base, count, 1'b0, 1'b0, 1'b1);
+        placed_update(entry, 1'b0, ADDR_STATUS, '0, int'(request_latency) + 1 - i, value, request_cycle, first_cycle);
+        side = int'(request_cycle + request_latency - first_cycle);
+        $display("STATUS read %0d cycles from the first beat: 0x%08h", side, value);
+        if (value[FLAG_HEALTH] !== (side >= 0))
+          fail($sformatf("STATUS read %0d cycles from the first beat of an update with HEALTH 0x%04h: bit 3 %b", side,
+                         health_mem[entry], value[FLAG_HEALTH]));
+      end
+
+      // a write of 1 to bit 3 a cycle before, in and a cycle after the cycle that sets it
+      foreach (write_sides[i]) begin
+        reg_rd(ADDR_STATUS, value);
+        if (value[FLAG_HEALTH] !== 1'b1) fail($sformatf("STATUS 0x%08h before the write: bit 3 clear", value));
+        entry = next_entry(entry, base, count, 1'b0, 1'b0, 1'b1);
+        placed_update(entry, 1'b1, ADDR_STATUS, 32'h8, int'(request_latency) - write_sides[i], value, request_cycle,
+                      first_cycle);
+        side = int'(request_cycle + request_latency - first_cycle);
+        reg_rd(ADDR_STATUS, value);
+        $display("STATUS write of bit 3 performed %0d cycles from the first beat: bit 3 then %b", side,
+                 value[FLAG_HEALTH]);
+        if (value[FLAG_HEALTH] !== (side < 0))
+          fail($sformatf("write of 1 to STATUS bit 3 performed %0d cycles from the first beat that sets it: expected bit 3 %b, got %b",
+                         side, side < 0, value[FLAG_HEALTH]));
+      end
+      hold_seq = -1;
+      ready_mode = READY_HIGH;
+      wait_updates(expect_count);
+
+      // a core reset in the back substitution, which ends 130 cycles before the first beat
+      entry = next_entry(entry, base, count, 1'b0, 1'b1, 1'b1);
+      send_update(entry);
+      reg_check(ADDR_HEALTH, health_mem[entry], "HEALTH before the core reset");
+      reg_rd(ADDR_STATUS, value);
+      if (value[FLAG_HEALTH] !== 1'b1) fail($sformatf("STATUS 0x%08h before the core reset: bit 3 clear", value));
+      entry = next_entry(entry, base, count, 1'b0, 1'b1, 1'b1);
+      seq = expect_count;
+      write_update_regs(entry);
+      pid = queue_preamble(entry);
+      wait_preamble_end(pid);
+      wait_until_cycle(seq_end_cycle[seq] + health_engine_time - 400);
+      core_reset_pulse(6);
+      reg_rd(ADDR_HEALTH, value, 1'b1);
+      if (value !== 32'h0)
+        fail($sformatf("HEALTH read in the first clk_reg cycle after a core reset: expected 0, got 0x%04h", value));
+      reg_rd(ADDR_STATUS, value);
+      if (value[FLAG_HEALTH] !== 1'b0) fail($sformatf("STATUS 0x%08h after a core reset: bit 3 set", value));
+      wait_until_cycle(seq_end_cycle[seq] + health_engine_time + 2000);
+      if (!seq_dropped[seq]) fail("update cut by the core reset still expected");
+      reg_check(ADDR_HEALTH, 32'h0, "HEALTH when the update dropped by the core reset was due");
+      reg_rd(ADDR_STATUS, value);
+      if (value[FLAG_HEALTH] !== 1'b0)
+        fail($sformatf("STATUS 0x%08h when the update dropped by the core reset was due: bit 3 set", value));
+
+      // the next updates count from zero
+      send_update(zero_entry);
+      reg_check(ADDR_HEALTH, 32'h0, "HEALTH of an update with zero counts after the core reset");
+      reg_rd(ADDR_STATUS, value);
+      if (value[FLAG_HEALTH] !== 1'b0)
+        fail($sformatf("STATUS 0x%08h after an update with zero counts: bit 3 set", value));
+      entry = next_entry(zero_entry, base, count, 1'b0, 1'b1, 1'b1);
+      send_update(entry);
+      reg_check(ADDR_HEALTH, health_mem[entry], "HEALTH of the second update after the core reset");
+      reg_rd(ADDR_STATUS, value);
+      if (value[FLAG_HEALTH] !== 1'b1)
+        fail($sformatf("STATUS 0x%08h after an update with nonzero counts: bit 3 clear", value));
+
+      // a register port reset in the back substitution
+      previous = entry;
+      entry = next_entry(entry, base, count, 1'b0, 1'b1, 1'b0);
+      seq = expect_count;
+      write_update_regs(entry);
+      pid = queue_preamble(entry);
+      wait_preamble_end(pid);
+      wait_until_cycle(seq_end_cycle[seq] + health_engine_time - 400);
+      reg_reset(REG_PERIOD * 5.0 + 1.3, 1'b1);
+      reg_rd(ADDR_HEALTH, value, 1'b1);
+      if (value !== health_mem[previous])
+        fail($sformatf("HEALTH read in the first clk_reg cycle after a register port reset: expected 0x%04h, got 0x%04h",
+                       health_mem[previous], value));
+      reg_rd(ADDR_STATUS, value);
+      if (value[FLAG_HEALTH] !== 1'b1) fail($sformatf("STATUS 0x%08h after a register port reset: bit 3 clear", value));
+      wait_sent(seq);
+      reg_check(ADDR_HEALTH, health_mem[entry], "HEALTH of the update that ran through the register port reset");
+      reg_rd(ADDR_STATUS, value);
+      reg_check(ADDR_UPDATES, 32'd3, "UPDATES of the three updates after the core reset");
+      report_updates(0, expect_count, 1'b0);
+    endtask
+
   endclass
 
   // reads the taps of each update of a stream once TAP_SEQ shows them complete
@@ -1780,7 +2173,7 @@ module chest_tb;
     end
   end
 
-  // SCALE, UPDATES and UPDATE_CYCLES right after each last beat
+  // SCALE, HEALTH, STATUS, UPDATES and UPDATE_CYCLES right after each last beat
   initial begin : result_checker
     logic [31:0] value;
     int seq;
@@ -1796,6 +2189,11 @@ module chest_tb;
         if (seq_first_valid[seq + 1] < 0 && value !== scale_mem[update])
           fail($sformatf("SCALE after the last beat of update %0d: expected 0x%04h, got 0x%04h", seq,
                          scale_mem[update], value));
+        steps::reg_rd(ADDR_HEALTH, value);
+        if (seq_first_valid[seq + 1] < 0 && value !== health_mem[update])
+          fail($sformatf("HEALTH after the last beat of update %0d: expected 0x%04h, got 0x%04h", seq,
+                         health_mem[update], value));
+        steps::reg_rd(ADDR_STATUS, value);
         steps::reg_rd(ADDR_UPDATES, value);
         if (updates_done == seq + 1 && value !== 32'(result_job_updates_before + k + 1))
           fail($sformatf("UPDATES after update %0d: expected %0d, got %0d", seq, result_job_updates_before + k + 1,
@@ -1886,6 +2284,14 @@ module chest_tb;
     end
   end
 
+  initial begin : run_health
+    wait (run_started);
+    if (test_name == "health") begin
+      steps::test_health();
+      run_finished = 1'b1;
+    end
+  end
+
   // watchdog
 
   initial begin : watchdog
@@ -1924,16 +2330,18 @@ module chest_tb;
       "tapread": reg_phase_ns = 2.381;
       "preamble": reg_phase_ns = 0.287;
       "limits": reg_phase_ns = 3.659;
+      "health": reg_phase_ns = 2.459;
       default: reg_phase_ns = 1.733;
     endcase
     void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($value$plusargs("cases=%s", case_root));
     void'($urandom(seed));
-    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns from %0.3f ns", test_name, seed, period_ns,
-             REG_PERIOD, reg_phase_ns);
+    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns from %0.3f ns, cases in %s", test_name, seed,
+             period_ns, REG_PERIOD, reg_phase_ns, case_root);
     if (!(test_name inside {"workload", "backpressure", "reset_core", "reset_reg", "regwrite", "tapread", "preamble",
-                            "limits", "small"})) begin
+                            "limits", "small", "health"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
