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

  input  logic                   read_bank,
  output logic                   lock_read,
  output logic [8:0]             lock_index,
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
  logic [9:0] shift_count;
  logic       more;
  logic       in_phase;
  logic       snapshot_go;
  logic       restore_go;
  logic       rollback_go;
  logic       finish_go;
  logic       shift_next;
  logic       load_next;

  assign more = !shift_count[9];
  assign in_phase = shift_count[0] == read_bank;

  assign snapshot_go = run_snapshot && more && !enc_afull && in_phase;
  assign restore_go = run_restore && more && dec_valid && in_phase;
  assign rollback_go = run_rollback && more && ck_valid;
  assign finish_go = run_finish && more;

  assign shift_next = snapshot_go || restore_go || rollback_go || finish_go;
  assign load_next = restore_go ? dec_load : rollback_go;

  assign dec_ready = restore_go;
  assign ck_ready = rollback_go;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      shift_count <= '0;
    end else if (shift_next) begin
      shift_count <= shift_count + 10'd1;
    end
  end

  assign shifts_done = shift_count[9];

  // lane outputs
  logic [LANES-1:0]     shift_q;
  logic [LANES-1:0]     load_q;
  logic [WORD_BITS-1:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_q <= '0;
      load_q <= '0;
      wdata_q <= '0;
    end else begin
      shift_q <= {LANES{shift_next}};
      load_q <= {LANES{shift_next && load_next}};
      if (restore_go) begin
        wdata_q <= dec_word;
      end else if (rollback_go) begin
        wdata_q <= ck_word;
      end else if (shift_next) begin
        wdata_q <= '0;
      end
    end
  end

  assign rb_shift = shift_q;
  assign rb_load = load_q;
  assign rb_wdata = wdata_q;

  // lane inputs
  logic [WORD_BITS-1:0] rdata_q;
  logic [WORD_BITS-1:0] word_q;
  logic                 shifted;
  logic                 tail_valid;
  logic                 word_valid;
  logic                 restore_written;
  logic [8:0]           word_index;
  logic [8:0]           load_index;

  always_ff @(posedge clk) begin
    rdata_q <= rb_rdata;
    word_q <= rdata_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      shifted <= 1'b0;
      tail_valid <= 1'b0;
      word_valid <= 1'b0;
      restore_written <= 1'b0;
      word_index <= '0;
      load_index <= '0;
    end else begin
      shifted <= snapshot_go;
      tail_valid <= shifted;
      word_valid <= tail_valid;
      restore_written <= restore_go;
      if (word_valid) begin
        word_index <= word_index + 9'd1;
      end
      if (restore_go) begin
        load_index <= shift_count[8:0];
      end
    end
  end

  assign idle = !shifted && !tail_valid && !word_valid && !restore_written;

  // encoder
  assign enc_valid = word_valid;
  assign enc_word = word_q;
  assign enc_ckpt = key ? '0 : lock_data;

  // checkpoint
  // a snapshot reads word k in the cycle of its shift and writes it three cycles later, a restore writes
  // word k the cycle after its shift, so both distances are odd and the write falls in the other phase
  assign lock_read = snapshot_go && !key;
  assign lock_index = shift_count[8:0];

  assign ckpt_write = word_valid || restore_written;
  assign ckpt_write_index = restore_written ? load_index : word_index;
  assign ckpt_write_data = restore_written ? wdata_q : word_q;

endmodule
