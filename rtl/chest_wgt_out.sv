module chest_wgt_out
  import chest_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  // updates from the engine
  input  logic                      upd_start,
  input  logic                      upd_ready,
  input  logic                      upd_half,
  input  logic [EXP_A_WIDTH-1:0]    upd_exp_a,
  input  logic [EXP_B_WIDTH-1:0]    upd_exp_b,
  output logic [1:0]                half_release,
  // substitution bank, read only in cycles the sequencer leaves free
  input  logic                      sub_free,
  output logic                      sub_rd_req,
  output logic [SUB_ADDR_WIDTH-1:0] sub_rd_addr,
  input  logic [CPLX_WIDTH-1:0]     sub_rd_data,
  // weight port
  output logic                      wgt_valid,
  input  logic                      wgt_ready,
  output logic [WGT_WIDTH-1:0]      wgt_data,
  output logic                      wgt_last,
  // to the register file
  output logic                      pending,
  output logic [31:0]               updates,
  output logic [EXP_A_WIDTH-1:0]    scale_exp_a,
  output logic [EXP_B_WIDTH-1:0]    scale_exp_b,
  output logic [31:0]               update_cycles
);

  // complete updates waiting or on the port
  localparam int QUEUE_DEPTH = 2;
  // started updates not yet sent: two queued in the engine, one stalled in it, two here
  localparam int START_DEPTH = 8;
  localparam int START_PTR_WIDTH = $clog2(START_DEPTH);

  logic [QUEUE_DEPTH-1:0] queue_half;
  logic [QUEUE_DEPTH-1:0][EXP_A_WIDTH-1:0] queue_exp_a;
  logic [QUEUE_DEPTH-1:0][EXP_B_WIDTH-1:0] queue_exp_b;
  logic write_ptr;
  logic head_ptr;
  logic read_ptr;
  logic [1:0] queued;
  logic [1:0] unread;
  logic last_accepted;

  logic [4:0] read_beat;
  logic [1:0] read_word;
  logic read_issue;
  logic read_done;
  logic returning;
  logic [1:0] return_word;
  logic return_first;
  logic return_last;
  logic completing;

  logic [WGT_WORDS_PER_BEAT-1:0][CPLX_WIDTH-1:0] beat_words;
  logic beat_full;
  logic beat_first;
  logic beat_last;
  logic first_out;
  logic scale_ptr;
  logic out_free;
  logic load_out;

  logic [31:0] now;
  logic [START_DEPTH-1:0][31:0] start_time;
  logic [START_PTR_WIDTH-1:0] start_write;
  logic [START_PTR_WIDTH-1:0] start_read;

  // update queue
  always_ff @(posedge clk) begin
    if (upd_ready) begin
      queue_half[write_ptr] <= upd_half;
      queue_exp_a[write_ptr] <= upd_exp_a;
      queue_exp_b[write_ptr] <= upd_exp_b;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      head_ptr <= 1'b0;
      read_ptr <= 1'b0;
      queued <= 2'd0;
      unread <= 2'd0;
    end else begin
      write_ptr <= write_ptr ^ upd_ready;
      head_ptr <= head_ptr ^ last_accepted;
      read_ptr <= read_ptr ^ read_done;
      queued <= queued + 2'(upd_ready) - 2'(last_accepted);
      unread <= unread + 2'(upd_ready) - 2'(read_done);
    end
  end

  assign pending = (queued != 2'd0);

  // bank reads, beat 8t+g being words 128h + 32t + 4g to 4g+3. when a beat completes
  // while the port still holds one, the next beat's first read waits a cycle, since its
  // word could land in the beat register before that is unloaded
  assign completing = returning & (return_word == 2'd3);
  assign read_issue = sub_free & (unread != 2'd0) & ~beat_full & ~(completing & wgt_valid);
  assign read_done = read_issue & (read_beat == 5'd31) & (read_word == 2'd3);
  assign sub_rd_req = read_issue;
  assign sub_rd_addr = {queue_half[read_ptr], read_beat, read_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_beat <= 5'd0;
      read_word <= 2'd0;
      returning <= 1'b0;
    end else begin
      returning <= read_issue;
      if (read_issue) begin
        {read_beat, read_word} <= {read_beat, read_word} + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    return_word <= read_word;
    return_first <= (read_beat == 5'd0);
    return_last <= (read_beat == 5'd31);
  end

  // beat register
  always_ff @(posedge clk) begin
    if (returning) begin
      beat_words[return_word] <= sub_rd_data;
    end
    if (completing) begin
      beat_first <= return_first;
      beat_last <= return_last;
    end
  end

  // wgt_ready drives the load of the pin registers directly, as in a register slice.
  // through a register, an accepted beat would stay on the port for a second cycle
  assign out_free = ~wgt_valid | wgt_ready;
  assign load_out = (beat_full | completing) & out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full <= 1'b0;
    end else begin
      beat_full <= (beat_full | completing) & ~out_free;
    end
  end

  // pin registers, the last word may go straight from the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_valid <= 1'b0;
      wgt_last <= 1'b0;
    end else if (out_free) begin
      wgt_valid <= beat_full | completing;
      wgt_last <= beat_full ? beat_last : (completing & return_last);
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      wgt_data[3*CPLX_WIDTH-1:0] <= beat_words[2:0];
      wgt_data[4*CPLX_WIDTH-1:3*CPLX_WIDTH] <= beat_full ? beat_words[3] : sub_rd_data;
    end
  end

  // last beat accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= wgt_valid & wgt_ready & wgt_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_release <= 2'b00;
      updates <= '0;
    end else begin
      half_release <= {last_accepted & queue_half[head_ptr], last_accepted & ~queue_half[head_ptr]};
      updates <= updates + 32'(last_accepted);
    end
  end

  // scale of the update on the port, or of the last one sent. it changes with the
  // first beat of the next update, and first beats leave in queue order
  assign first_out = out_free & (beat_full ? beat_first : (completing & return_first));

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_ptr <= 1'b0;
      scale_exp_a <= '0;
      scale_exp_b <= '0;
    end else if (first_out) begin
      scale_ptr <= ~scale_ptr;
      scale_exp_a <= queue_exp_a[scale_ptr];
      scale_exp_b <= queue_exp_b[scale_ptr];
    end
  end

  // update cycles, from the start pulse to the cycle the last beat was accepted
  // (one cycle before last_accepted)
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      start_write <= '0;
      start_read <= '0;
      update_cycles <= '0;
    end else begin
      now <= now + 1'b1;
      if (upd_start) begin
        start_write <= start_write + 1'b1;
      end
      if (last_accepted) begin
        start_read <= start_read + 1'b1;
        update_cycles <= now + ~start_time[start_read];
      end
    end
  end

  // the start pulse comes CAPTURE_LATENCY cycles after the last sample was at the pins,
  // and the figure counts from the pins
  always_ff @(posedge clk) begin
    if (upd_start) begin
      start_time[start_write] <= now - 32'(CAPTURE_LATENCY);
    end
  end

  // engine contract
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(upd_ready && queued == 2'(QUEUE_DEPTH) && !last_accepted))
      else $error("%m: more than %0d complete updates waiting", QUEUE_DEPTH);
      assert (!(last_accepted && queued == 2'd0))
      else $error("%m: last beat accepted with no update queued");
      assert (!(beat_full && completing))
      else $error("%m: beat register overrun");
    end
  end

endmodule
