module sre_lane_io
  import sre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [WORD_BITS-1:0]   rb_rdata,
  output logic [WORD_BITS-1:0]   rb_wdata,
  output logic [LANES-1:0]       rb_shift,
  output logic [LANES-1:0]       rb_load,

  input  logic                   clear,
  input  logic                   key,
  input  logic                   run_snapshot,
  input  logic                   run_restore,
  input  logic                   run_rollback,
  input  logic                   run_finish,
  output logic                   shifts_done,
  output logic                   idle,

  input  logic                   phase_align,
  input  logic                   read_bank,
  output logic                   lock_read,
  output logic [8:0]             lock_index,
  output logic                   lock_bank,
  input  logic [127:0]           lock_data,
  output logic                   ckpt_write,
  output logic [8:0]             ckpt_write_index,
  output logic [127:0]           ckpt_write_data,

  input  logic                   enc_afull,
  output logic                   enc_valid,
  output logic [127:0]           enc_word,
  output logic [127:0]           enc_ckpt,

  input  logic                   dec_valid,
  input  logic [127:0]           dec_word,
  input  logic                   dec_load,
  output logic                   dec_ready,

  input  logic                   ck_valid,
  input  logic [127:0]           ck_word,
  output logic                   ck_ready
);

  // shift decision
  // a snapshot reads checkpoint word k + 1 in the shift cycle of word k, so word k shifts in the read phase of
  // bank (k + 1) mod 2 and word 0 waits for one read of its own first
  logic [9:0] shift_count;
  logic [9:0] read_count;
  logic       primed;
  logic       more;
  logic       phase_even;
  logic       phase_even_next;
  logic       snapshot_phase;
  logic       restore_phase;
  logic       prime_go;
  logic       snapshot_go;
  logic       restore_go;
  logic       rollback_go;
  logic       finish_go;
  logic       shift_next;
  logic       load_next;

  // phase_even (word parity equal to the read bank) is kept in a register of its own, a step ahead of the
  // counter and the bank phase, to take the compare off the shift decision
  assign more = !shift_count[9];
  assign phase_even_next = (!clear && (shift_count[0] ^ shift_next)) == (!phase_align && !read_bank);
  assign snapshot_phase = !phase_even;
  assign restore_phase = phase_even;

  assign prime_go = run_snapshot && !primed && !read_bank;
  assign snapshot_go = run_snapshot && primed && more && !enc_afull && snapshot_phase;
  // restore words wait in a two-word buffer, so the decoder's ready comes from a register and not from the
  // phase and shift decision
  logic [127:0] queue_word [2];
  logic [1:0]   queue_load;
  logic         queue_head;
  logic         queue_tail;
  logic [1:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;

  assign dec_ready = run_restore && queue_count != 2'd2;
  assign queue_push = dec_valid && dec_ready;
  assign queue_pop = restore_go;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_word[queue_tail] <= dec_word;
      queue_load[queue_tail] <= dec_load;
    end
  end

  logic queue_filled;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_filled <= 1'b0;
    end else if (queue_push) begin
      queue_filled <= 1'b1;
    end else if (queue_pop) begin
      queue_filled <= queue_count != 2'd1;
    end
  end

  assign restore_go = run_restore && more && queue_filled && restore_phase;
  assign rollback_go = run_rollback && more && ck_valid;
  assign finish_go = run_finish && more;

  assign shift_next = snapshot_go || restore_go || rollback_go || finish_go;
  assign load_next = restore_go ? queue_load[queue_head] : rollback_go;

  assign ck_ready = rollback_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_even <= 1'b1;
    end else begin
      phase_even <= phase_even_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      shift_count <= '0;
      read_count <= '0;
      primed <= 1'b0;
    end else begin
      if (shift_next) begin
        shift_count <= shift_count + 10'd1;
      end
      if (lock_read) begin
        read_count <= read_count + 10'd1;
      end
      if (prime_go) begin
        primed <= 1'b1;
      end
    end
  end

  assign shifts_done = shift_count[9];

  // lane outputs
  // each group of four lanes takes its rb_wdata source from its own copy of the run levels, a cycle late, which
  // is safe because the first word of a restore or rollback is never ready that early
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = WORD_BITS / GROUPS;

  logic [LANES-1:0]     shift_q;
  logic [LANES-1:0]     load_q;
  logic [WORD_BITS-1:0] wdata_q;
  logic [GROUPS-1:0]    restore_select;
  logic [GROUPS-1:0]    rollback_select;
  logic [GROUPS-1:0]    group_head;

  // each group also reads the queue through its own copy of the head pointer
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      group_head <= '0;
    end else if (queue_pop) begin
      group_head <= ~group_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_q <= '0;
      load_q <= '0;
      restore_select <= '0;
      rollback_select <= '0;
    end else begin
      shift_q <= {LANES{shift_next}};
      load_q <= {LANES{shift_next && load_next}};
      restore_select <= {GROUPS{run_restore}};
      rollback_select <= {GROUPS{run_rollback}};
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : wdata_groups
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wdata_q[group*GROUP_BITS +: GROUP_BITS] <= '0;
      end else if (restore_select[group]) begin
        wdata_q[group*GROUP_BITS +: GROUP_BITS] <= queue_word[group_head[group]][group*GROUP_BITS +: GROUP_BITS];
      end else if (rollback_select[group]) begin
        wdata_q[group*GROUP_BITS +: GROUP_BITS] <= ck_word[group*GROUP_BITS +: GROUP_BITS];
      end else begin
        wdata_q[group*GROUP_BITS +: GROUP_BITS] <= '0;
      end
    end
  end

  assign rb_shift = shift_q;
  assign rb_load = load_q;
  assign rb_wdata = wdata_q;

  // lane inputs
  logic [WORD_BITS-1:0] rdata_q;
  logic                 shifted;
  logic                 tail_valid;
  logic                 restore_written;
  logic [8:0]           tail_index;
  logic [8:0]           load_index;

  always_ff @(posedge clk) begin
    rdata_q <= rb_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      shifted <= 1'b0;
      tail_valid <= 1'b0;
      restore_written <= 1'b0;
      tail_index <= '0;
      load_index <= '0;
    end else begin
      shifted <= snapshot_go;
      tail_valid <= shifted;
      restore_written <= restore_go;
      if (tail_valid) begin
        tail_index <= tail_index + 9'd1;
      end
      if (restore_go) begin
        load_index <= shift_count[8:0];
      end
    end
  end

  assign idle = !shifted && !tail_valid && !restore_written;

  // encoder
  assign enc_valid = tail_valid;
  assign enc_word = rdata_q;
  assign lock_bank = tail_index[0];
  assign enc_ckpt = key ? '0 : lock_data;

  // checkpoint
  // a snapshot writes word k two cycles after its shift and a restore one cycle after, which puts each write
  // in the phase where its bank is not read
  assign lock_read = !key && !read_count[9] && (prime_go || snapshot_go);
  assign lock_index = read_count[8:0];

  assign ckpt_write = tail_valid || restore_written;

  // The checks wait for three clock edges in reset, because gate-level runs start every register at a random
  // value and the first random clock edge can come before the partition's reset stages agree.
  bit [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_edges == 2'd3) begin
      assert (phase_even == (shift_count[0] == read_bank))
        else $error("lane phase register out of step with the bank phase");
    end
  end
  assign ckpt_write_index = restore_written ? load_index : tail_index;
  assign ckpt_write_data = restore_written ? wdata_q : rdata_q;

endmodule
