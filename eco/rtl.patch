diff --git a/rtl/anglesite_chest.sv b/rtl/anglesite_chest.sv
index c82702a..458fea1 100644
--- a/rtl/anglesite_chest.sv
+++ b/rtl/anglesite_chest.sv
@@ -88,6 +88,9 @@ module anglesite_chest
   logic [31:0]                                  updates;
   logic [EXP_A_WIDTH-1:0]                       scale_exp_a;
   logic [EXP_B_WIDTH-1:0]                       scale_exp_b;
+  logic [PIVOT_COUNT_WIDTH-1:0]                 health_pivots;
+  logic [WEIGHT_COUNT_WIDTH-1:0]                health_weights;
+  logic                                         health_set;
   logic [31:0]                                  update_cycles;
   logic                                         tap_seq_inc;
   logic                                         claim_valid;
@@ -124,6 +127,9 @@ module anglesite_chest
     .updates(updates),
     .scale_exp_a(scale_exp_a),
     .scale_exp_b(scale_exp_b),
+    .health_pivots(health_pivots),
+    .health_weights(health_weights),
+    .flag_health(health_set),
     .update_cycles(update_cycles),
     .tap_seq_inc(tap_seq_inc),
     .tap_delay(shadow_delay[corr_set]),
@@ -327,6 +333,8 @@ module anglesite_chest
   logic                   upd_half;
   logic [5:0]             upd_exp_a;
   logic [4:0]             upd_exp_b;
+  logic [5:0]             clipped_pivots;
+  logic [7:0]             clipped_weights;
   logic [1:0]             half_release;
 
   chest_engine #(
@@ -364,6 +372,8 @@ module anglesite_chest
     .upd_half(upd_half),
     .upd_exp_a(upd_exp_a),
     .upd_exp_b(upd_exp_b),
+    .clipped_pivots(clipped_pivots),
+    .clipped_weights(clipped_weights),
     .half_release(half_release)
   );
 
@@ -444,6 +454,8 @@ module anglesite_chest
     .upd_half(upd_half),
     .upd_exp_a(upd_exp_a),
     .upd_exp_b(upd_exp_b),
+    .upd_clipped_pivots(clipped_pivots),
+    .upd_clipped_weights(clipped_weights),
     .half_release(half_release),
     .sub_free(sub_free),
     .sub_rd_req(wgt_sub_req),
@@ -457,7 +469,10 @@ module anglesite_chest
     .updates(updates),
     .scale_exp_a(scale_exp_a),
     .scale_exp_b(scale_exp_b),
-    .update_cycles(update_cycles)
+    .update_cycles(update_cycles),
+    .health_pivots(health_pivots),
+    .health_weights(health_weights),
+    .health_set(health_set)
   );
 
   // the chains replace this tie-off after placement
diff --git a/rtl/chest_engine.sv b/rtl/chest_engine.sv
index 7c6b3cc..fae6f8f 100644
--- a/rtl/chest_engine.sv
+++ b/rtl/chest_engine.sv
@@ -47,6 +47,8 @@ module chest_engine #(
   output logic                 upd_half,
   output logic [5:0]           upd_exp_a,
   output logic [4:0]           upd_exp_b,
+  output logic [5:0]           clipped_pivots,
+  output logic [7:0]           clipped_weights,
   input  logic [1:0]           half_release
 );
 
@@ -102,6 +104,7 @@ module chest_engine #(
   logic [LANES-1:0][35:0] res;
   logic [LANES-1:0][63:0] res_exact;
   logic [LANES-1:0]       res_valid;
+  logic [LANES-1:0]       res_clipped;
 
   logic                   rsqrt_start;
   logic                   rsqrt_done;
@@ -178,10 +181,14 @@ module chest_engine #(
     .diag_load,
     .rsqrt_start,
     .rsqrt_done,
+    .rsqrt_r,
+    .res_clipped,
     .upd_ready,
     .upd_half,
     .upd_exp_a,
     .upd_exp_b,
+    .clipped_pivots,
+    .clipped_weights,
     .half_release
   );
 
@@ -262,7 +269,8 @@ module chest_engine #(
       .diag_load,
       .res_valid(res_valid[n]),
       .res(res[n]),
-      .res_exact(res_exact[n])
+      .res_exact(res_exact[n]),
+      .res_clipped(res_clipped[n])
     );
   end
 
diff --git a/rtl/chest_lane.sv b/rtl/chest_lane.sv
index 4c8fd14..daf7e6d 100644
--- a/rtl/chest_lane.sv
+++ b/rtl/chest_lane.sv
@@ -15,7 +15,8 @@ module chest_lane (
   input  logic [15:0] diag_load,
   output logic        res_valid,
   output logic [35:0] res,
-  output logic [63:0] res_exact
+  output logic [63:0] res_exact,
+  output logic        res_clipped
 );
 
   localparam logic [2:0] MODE_NOP = 3'd0;
@@ -50,6 +51,19 @@ module chest_lane (
     return x[17:0];
   endfunction
 
+  // whether round(acc, 16) leaves the 18-bit range, from acc[47:15] and without an adder
+  function automatic logic rounds_out(input logic [32:0] x);
+    if (&x[17:0]) begin
+      return ~&x[32:19];
+    end
+    return ~(&x[32:18] | ~|x[32:18]);
+  endfunction
+
+  // whether a rounded product leaves the 18-bit range, from term[36:29]
+  function automatic logic leaves18(input logic [7:0] x);
+    return ~(&x | ~|x);
+  endfunction
+
   // operand registers
   logic [2:0]  mode_1;
   logic [1:0]  sel_1;
@@ -310,6 +324,41 @@ module chest_lane (
     end
   end
 
+  // clip flags. a product takes the flag of the result that was in res when it issued, which in the
+  // substitution is the RNDACC of the same element, and adds its own saturation
+  logic [3:0] acc_clipped;
+  logic       inner_clipped;
+  logic       clipped_1;
+  logic       clipped_2;
+  logic       clipped_3;
+  logic       clipped_4;
+  logic       clipped_5;
+
+  for (genvar k = 0; k < 4; k++) begin : g_clip
+    assign acc_clipped[k] = rounds_out(acc_i[k][47:15]) | rounds_out(acc_q[k][47:15]);
+  end
+
+  always_ff @(posedge clk) begin
+    if (|read_5) begin
+      inner_clipped <= |(read_5 & acc_clipped);
+    end
+    clipped_1 <= inner_clipped;
+    clipped_2 <= clipped_1;
+    clipped_3 <= clipped_2;
+    clipped_4 <= clipped_3;
+    if (round_4) begin
+      clipped_5 <= clipped_4 | leaves18(term_i_4[36:29]) | leaves18(term_q_4[36:29]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      res_clipped <= 1'b0;
+    end else begin
+      res_clipped <= round_5 & clipped_5;
+    end
+  end
+
   // round and saturate
   logic [47:0]        chosen_i;
   logic [47:0]        chosen_q;
diff --git a/rtl/chest_pkg.sv b/rtl/chest_pkg.sv
index 8292d1b..8fcea94 100644
--- a/rtl/chest_pkg.sv
+++ b/rtl/chest_pkg.sv
@@ -10,6 +10,8 @@ package chest_pkg;
   localparam int WIDE_WIDTH = 64;
   localparam int EXP_A_WIDTH = 6;
   localparam int EXP_B_WIDTH = 5;
+  localparam int PIVOT_COUNT_WIDTH = 6;
+  localparam int WEIGHT_COUNT_WIDTH = 8;
   localparam int TRANSMITTERS = 4;
 
   // banks
@@ -31,7 +33,7 @@ package chest_pkg;
   localparam int REG_DATA_WIDTH = 32;
 
   localparam logic [15:0] ID_MAGIC = 16'hC4E5;
-  localparam logic [7:0] ID_VERSION = 8'd1;
+  localparam logic [7:0] ID_VERSION = 8'd2;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h001;
@@ -46,12 +48,14 @@ package chest_pkg;
   localparam logic [11:0] ADDR_SCALE = 12'h021;
   localparam logic [11:0] ADDR_TAP_SEQ = 12'h022;
   localparam logic [11:0] ADDR_UPDATE_CYCLES = 12'h023;
+  localparam logic [11:0] ADDR_HEALTH = 12'h024;
   localparam logic [11:0] ADDR_TAP = 12'h100;
 
   // STATUS bits
   localparam int STATUS_DROPPED = 0;
   localparam int STATUS_SHORT = 1;
   localparam int STATUS_LONG = 2;
+  localparam int STATUS_HEALTH = 3;
   localparam int STATUS_BUSY = 8;
   localparam int STATUS_SET0_BUSY = 9;
   localparam int STATUS_SET1_BUSY = 10;
diff --git a/rtl/chest_regs.sv b/rtl/chest_regs.sv
index b6a47c1..389866f 100644
--- a/rtl/chest_regs.sv
+++ b/rtl/chest_regs.sv
@@ -22,6 +22,9 @@ module chest_regs
   input  logic [31:0]                                   updates,
   input  logic [EXP_A_WIDTH-1:0]                        scale_exp_a,
   input  logic [EXP_B_WIDTH-1:0]                        scale_exp_b,
+  input  logic [PIVOT_COUNT_WIDTH-1:0]                  health_pivots,
+  input  logic [WEIGHT_COUNT_WIDTH-1:0]                 health_weights,
+  input  logic                                          flag_health,
   input  logic [31:0]                                   update_cycles,
   input  logic                                          tap_seq_inc,
   input  logic [DELAY_WIDTH-1:0]                        tap_delay,
@@ -74,6 +77,7 @@ module chest_regs
   logic [SEED_WIDTH-1:0] cmd_wdata;
   select_t decoded;
   select_t sel;
+  logic sel_health;
   logic [1:0] sel_seed;
   logic sel_set;
   logic tap_q;
@@ -82,6 +86,8 @@ module chest_regs
   logic write_strobe;
   logic [2:0] flags;
   logic [2:0] flag_clear;
+  logic health;
+  logic health_clear;
   logic [TAP_SEQ_WIDTH-1:0] tap_seq;
   logic [DELAY_WIDTH-1:0] tap_seq_delay;
   logic [REG_DATA_WIDTH-1:0] status_word;
@@ -150,6 +156,13 @@ module chest_regs
     end
   end
 
+  // HEALTH decodes as SEL_NONE, which reads 0, and is ORed in by this flag
+  always_ff @(posedge clk) begin
+    if (state == S_DECODE) begin
+      sel_health <= cmd_addr == ADDR_HEALTH;
+    end
+  end
+
   assign sel_seed = cmd_addr[1:0];
   assign sel_set = cmd_addr[3];
   assign tap_q = cmd_addr[0];
@@ -259,11 +272,22 @@ module chest_regs
     end
   end
 
+  assign health_clear = write_strobe && sel == SEL_STATUS && cmd_wdata[STATUS_HEALTH];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      health <= 1'b0;
+    end else begin
+      health <= (health & ~health_clear) | flag_health;
+    end
+  end
+
   always_comb begin
     status_word = '0;
     status_word[STATUS_DROPPED] = flags[0];
     status_word[STATUS_SHORT] = flags[1];
     status_word[STATUS_LONG] = flags[2];
+    status_word[STATUS_HEALTH] = health;
     status_word[STATUS_BUSY] = engine_busy;
     status_word[STATUS_SET0_BUSY] = set_busy[0];
     status_word[STATUS_SET1_BUSY] = set_busy[1];
@@ -335,6 +359,9 @@ module chest_regs
       SEL_UPDATE_CYCLES: read_value = update_cycles;
       default: read_value = '0;
     endcase
+    if (sel_health) begin
+      read_value = read_value | {16'd0, health_weights, 2'd0, health_pivots};
+    end
   end
 
 endmodule
diff --git a/rtl/chest_seq.sv b/rtl/chest_seq.sv
index 930d8e2..4801074 100644
--- a/rtl/chest_seq.sv
+++ b/rtl/chest_seq.sv
@@ -82,12 +82,16 @@ module chest_seq
   output logic [15:0]           diag_load,
   output logic                  rsqrt_start,
   input  logic                  rsqrt_done,
+  input  logic [17:0]           rsqrt_r,
+  input  logic [LANES-1:0]      res_clipped,
 
   // weights
   output logic                  upd_ready,
   output logic                  upd_half,
   output logic [5:0]            upd_exp_a,
   output logic [4:0]            upd_exp_b,
+  output logic [5:0]            clipped_pivots,
+  output logic [7:0]            clipped_weights,
   input  logic [1:0]            half_release
 );
 
@@ -1585,6 +1589,23 @@ module chest_seq
     end
   end
 
+  // health counts of the update being solved, handed to the weight output with upd_ready and cleared
+  // there. every w of the back substitution lands in S_BACK, and the last one lands before ev_ready.
+  // a new r is taken from pivr_en, the twin of rsqrt_done, because synthesis drops the unread rsqrt_done
+  always_ff @(posedge clk) begin
+    if (rst || upd_ready) begin
+      clipped_pivots <= '0;
+      clipped_weights <= '0;
+    end else begin
+      if (pivr_en && rsqrt_r[16:0] == '1) begin
+        clipped_pivots <= clipped_pivots + 6'd1;
+      end
+      if (phase == S_BACK && res_clipped != '0) begin
+        clipped_weights <= clipped_weights + 8'd1;
+      end
+    end
+  end
+
   assign busy = phase != S_IDLE;
   assign snap_set = set_q;
   assign corr_set = set_q;
@@ -1595,6 +1616,14 @@ module chest_seq
       assert (rsqrt_done == pivr_en) else $error("rsqrt done out of step with LAT_RSQRT");
       assert (!(rw_armed && fc_running && fc_x == 6'd0 && has_pivot(cur, int'(fc_c))))
       else $error("rsqrt armed twice");
+      assert (!(phase == S_BACK && (res_clipped & (res_clipped - 1'b1)) != '0))
+      else $error("two clipped weights in one cycle");
+      assert (!(res_clipped != '0 && (phase == S_IDLE || phase == S_COV)))
+      else $error("clipped product after the back substitution, missing from the handed count");
+      assert (!(res_clipped != '0 && sw_running && sw_back))
+      else $error("clipped product of the forward substitution counted as a weight");
+      assert (!(pivr_en && (phase == S_IDLE || phase == S_COV || phase == S_BACK)))
+      else $error("rsqrt result outside the factor");
     end
   end
 
diff --git a/rtl/chest_wgt_out.sv b/rtl/chest_wgt_out.sv
index fa4fb38..8f54e3f 100644
--- a/rtl/chest_wgt_out.sv
+++ b/rtl/chest_wgt_out.sv
@@ -9,6 +9,8 @@ module chest_wgt_out
   input  logic                      upd_half,
   input  logic [EXP_A_WIDTH-1:0]    upd_exp_a,
   input  logic [EXP_B_WIDTH-1:0]    upd_exp_b,
+  input  logic [PIVOT_COUNT_WIDTH-1:0]  upd_clipped_pivots,
+  input  logic [WEIGHT_COUNT_WIDTH-1:0] upd_clipped_weights,
   output logic [1:0]                half_release,
   // substitution bank, read only in cycles the sequencer leaves free
   input  logic                      sub_free,
@@ -25,7 +27,10 @@ module chest_wgt_out
   output logic [31:0]               updates,
   output logic [EXP_A_WIDTH-1:0]    scale_exp_a,
   output logic [EXP_B_WIDTH-1:0]    scale_exp_b,
-  output logic [31:0]               update_cycles
+  output logic [31:0]               update_cycles,
+  output logic [PIVOT_COUNT_WIDTH-1:0]  health_pivots,
+  output logic [WEIGHT_COUNT_WIDTH-1:0] health_weights,
+  output logic                      health_set
 );
 
   // complete updates waiting or on the port
@@ -37,6 +42,8 @@ module chest_wgt_out
   logic [QUEUE_DEPTH-1:0] queue_half;
   logic [QUEUE_DEPTH-1:0][EXP_A_WIDTH-1:0] queue_exp_a;
   logic [QUEUE_DEPTH-1:0][EXP_B_WIDTH-1:0] queue_exp_b;
+  logic [QUEUE_DEPTH-1:0][PIVOT_COUNT_WIDTH-1:0] queue_clipped_pivots;
+  logic [QUEUE_DEPTH-1:0][WEIGHT_COUNT_WIDTH-1:0] queue_clipped_weights;
   logic write_ptr;
   logic head_ptr;
   logic read_ptr;
@@ -74,6 +81,8 @@ module chest_wgt_out
       queue_half[write_ptr] <= upd_half;
       queue_exp_a[write_ptr] <= upd_exp_a;
       queue_exp_b[write_ptr] <= upd_exp_b;
+      queue_clipped_pivots[write_ptr] <= upd_clipped_pivots;
+      queue_clipped_weights[write_ptr] <= upd_clipped_weights;
     end
   end
 
@@ -200,6 +209,21 @@ module chest_wgt_out
     end
   end
 
+  // health counts, loaded with the scale
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      health_pivots <= '0;
+      health_weights <= '0;
+    end else if (first_out) begin
+      health_pivots <= queue_clipped_pivots[scale_ptr];
+      health_weights <= queue_clipped_weights[scale_ptr];
+    end
+  end
+
+  // STATUS bit 3 is set at the same edge
+  assign health_set = first_out
+                      & ((queue_clipped_pivots[scale_ptr] != '0) | (queue_clipped_weights[scale_ptr] != '0));
+
   // update cycles, from the start pulse to the cycle the last beat was accepted
   // (one cycle before last_accepted)
   always_ff @(posedge clk) begin
