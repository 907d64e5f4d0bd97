module sre_part
  import sre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  input  logic [WORD_BITS-1:0]        rb_rdata,
  output logic [WORD_BITS-1:0]        rb_wdata,
  output logic [LANES-1:0]            rb_shift,
  output logic [LANES-1:0]            rb_load,

  input  logic                        sp_cmd_valid,
  input  logic [2:0]                  sp_cmd,
  output logic                        sp_out_valid,
  output logic [WORD_BITS-1:0]        sp_out_data,
  input  logic                        sp_out_credit,
  output logic                        sp_out_word,
  output logic                        sp_out_last,
  input  logic                        sp_in_valid,
  input  logic [WORD_BITS-1:0]        sp_in_data,
  input  logic                        sp_in_first,
  input  logic                        sp_in_key,
  input  logic                        sp_in_last,
  output logic                        sp_in_credit,
  output logic                        sp_busy,
  output logic                        sp_done,
  output logic                        sp_ckpt_valid,
  output logic                        sp_err_crc,
  output logic                        sp_err_fmt,
  output logic                        sp_err_refused
);

  // the flow replaces these ties when it stitches the scan chains
  assign scan_out = '0;

  // reset registers
  // rst_n arrives late in the cycle from the top and reaches every flop, so each unit takes it from a flop of
  // its own at the pin and sees it one cycle later
  logic reset_ctrl;
  logic reset_lane;
  logic reset_ckpt;
  logic reset_fifo;
  logic reset_snapshot;
  logic reset_restore;

  always_ff @(posedge clk) begin
    reset_ctrl <= rst_n;
    reset_lane <= rst_n;
    reset_ckpt <= rst_n;
    reset_fifo <= rst_n;
    reset_snapshot <= rst_n;
    reset_restore <= rst_n;
  end

  // control
  logic         lane_clear;
  logic         lane_key;
  logic         run_snapshot;
  logic         run_restore;
  logic         run_rollback;
  logic         run_finish;
  logic         shifts_done;
  logic         lane_idle;
  logic         phase_align;
  logic         stream_start;
  logic         stream_enable;
  logic         zero_ckpt;
  logic         set_valid;
  logic         clear_valid;
  logic         ckpt_valid;
  logic         ckpt_write_busy;
  logic         fifo_start;
  logic         run_out;
  logic         run_in;

  // checkpoint
  logic         read_bank;
  logic         lock_read;
  logic [8:0]   lock_index;
  logic         lock_bank;
  logic [127:0] lock_data;
  logic         ck_valid;
  logic [127:0] ck_word;
  logic         ck_ready;
  logic         lane_ck_ready;
  logic         ckpt_write;
  logic [8:0]   ckpt_write_index;
  logic [127:0] ckpt_write_data;

  // snapshot stream
  logic         enc_frame_start;
  logic         enc_frame_key;
  logic         enc_valid;
  logic [127:0] enc_word;
  logic [127:0] enc_ckpt;
  logic         enc_afull;
  logic         grp_valid;
  logic [4:0]   grp_len;
  logic [175:0] grp_bytes;
  logic         grp_end;
  logic         grp_ready;
  logic         pk_valid;
  logic [127:0] pk_word;
  logic         pk_last;
  logic         pk_ready;
  logic         pk_word_done;
  logic         up_valid;
  logic [127:0] up_word;
  logic         up_ready;
  logic         taken_valid;
  logic [127:0] taken_word;

  // restore stream
  logic         arrive_valid;
  logic [127:0] arrive_word;
  logic         arrive_first;
  logic         arrive_key;
  logic         arrive_last;
  logic         dn_valid;
  logic [127:0] dn_word;
  logic         dn_ready;
  logic         unp_frame_start;
  logic         unp_valid;
  logic [127:0] unp_word;
  logic         unp_ready;
  logic         unp_end;
  logic         unp_pad_err;
  logic         tok_valid;
  logic         tok_ready;
  logic [1:0]   tok_kind;
  logic [15:0]  tok_mask;
  logic [127:0] tok_bytes;
  logic [15:0]  tok_count;
  logic         dec_frame_start;
  logic         dec_frame_key;
  logic         dec_ck_valid;
  logic [127:0] dec_ck_word;
  logic         dec_ck_ready;
  logic         dec_valid;
  logic [127:0] dec_word;
  logic         dec_load;
  logic         dec_ready;
  logic         dec_fmt_err;
  logic         dec_done;
  logic         dec_abort;

  sre_part_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (reset_ctrl),
    .sp_cmd_valid    (sp_cmd_valid),
    .sp_cmd          (sp_cmd),
    .sp_busy         (sp_busy),
    .sp_done         (sp_done),
    .sp_err_crc      (sp_err_crc),
    .sp_err_fmt      (sp_err_fmt),
    .sp_err_refused  (sp_err_refused),
    .sp_out_word     (sp_out_word),
    .sp_out_last     (sp_out_last),
    .lane_clear      (lane_clear),
    .lane_key        (lane_key),
    .run_snapshot    (run_snapshot),
    .run_restore     (run_restore),
    .run_rollback    (run_rollback),
    .run_finish      (run_finish),
    .shifts_done     (shifts_done),
    .lane_idle       (lane_idle),
    .phase_align     (phase_align),
    .stream_start    (stream_start),
    .stream_enable   (stream_enable),
    .zero_ckpt       (zero_ckpt),
    .set_valid       (set_valid),
    .clear_valid     (clear_valid),
    .ckpt_valid      (ckpt_valid),
    .ckpt_write_busy (ckpt_write_busy),
    .fifo_start      (fifo_start),
    .run_out         (run_out),
    .run_in          (run_in),
    .up_valid        (up_valid),
    .up_word         (up_word),
    .up_ready        (up_ready),
    .taken_valid     (taken_valid),
    .taken_word      (taken_word),
    .sent            (sp_out_valid),
    .arrive_valid    (arrive_valid),
    .arrive_word     (arrive_word),
    .arrive_first    (arrive_first),
    .arrive_key      (arrive_key),
    .arrive_last     (arrive_last),
    .dn_valid        (dn_valid),
    .dn_word         (dn_word),
    .dn_ready        (dn_ready),
    .enc_frame_start (enc_frame_start),
    .enc_frame_key   (enc_frame_key),
    .pk_valid        (pk_valid),
    .pk_word         (pk_word),
    .pk_last         (pk_last),
    .pk_ready        (pk_ready),
    .pk_word_done    (pk_word_done),
    .unp_frame_start (unp_frame_start),
    .unp_valid       (unp_valid),
    .unp_word        (unp_word),
    .unp_ready       (unp_ready),
    .unp_end         (unp_end),
    .unp_pad_err     (unp_pad_err),
    .dec_frame_start (dec_frame_start),
    .dec_frame_key   (dec_frame_key),
    .dec_fmt_err     (dec_fmt_err),
    .dec_abort       (dec_abort)
  );

  sre_lane_io u_lane (
    .clk              (clk),
    .rst_n            (reset_lane),
    .rb_rdata         (rb_rdata),
    .rb_wdata         (rb_wdata),
    .rb_shift         (rb_shift),
    .rb_load          (rb_load),
    .clear            (lane_clear),
    .key              (lane_key),
    .run_snapshot     (run_snapshot),
    .run_restore      (run_restore),
    .run_rollback     (run_rollback),
    .run_finish       (run_finish),
    .shifts_done      (shifts_done),
    .idle             (lane_idle),
    .phase_align      (phase_align),
    .read_bank        (read_bank),
    .lock_read        (lock_read),
    .lock_index       (lock_index),
    .lock_bank        (lock_bank),
    .lock_data        (lock_data),
    .ckpt_write       (ckpt_write),
    .ckpt_write_index (ckpt_write_index),
    .ckpt_write_data  (ckpt_write_data),
    .enc_afull        (enc_afull),
    .enc_valid        (enc_valid),
    .enc_word         (enc_word),
    .enc_ckpt         (enc_ckpt),
    .dec_valid        (dec_valid),
    .dec_word         (dec_word),
    .dec_load         (dec_load),
    .dec_ready        (dec_ready),
    .ck_valid         (ck_valid),
    .ck_word          (ck_word),
    .ck_ready         (lane_ck_ready)
  );

  // the decoder sees zeros as the checkpoint of a key frame and leaves the stream buffer alone
  assign dec_ck_valid = zero_ckpt || ck_valid;
  assign dec_ck_word = zero_ckpt ? '0 : ck_word;
  assign ck_ready = run_rollback ? lane_ck_ready : dec_ck_ready && !zero_ckpt;

  sre_ckpt u_ckpt (
    .clk           (clk),
    .rst_n         (reset_ckpt),
    .phase_align   (phase_align),
    .read_bank     (read_bank),
    .lock_read     (lock_read),
    .lock_index    (lock_index),
    .lock_bank     (lock_bank),
    .lock_data     (lock_data),
    .stream_start  (stream_start),
    .stream_enable (stream_enable),
    .ck_valid      (ck_valid),
    .ck_word       (ck_word),
    .ck_ready      (ck_ready),
    .write         (ckpt_write),
    .write_index   (ckpt_write_index),
    .write_data    (ckpt_write_data),
    .write_busy    (ckpt_write_busy),
    .set_valid     (set_valid),
    .clear_valid   (clear_valid),
    .valid         (ckpt_valid)
  );

  assign sp_ckpt_valid = ckpt_valid;

  sre_encoder u_encoder (
    .clk         (clk),
    .rst_n       (reset_snapshot),
    .frame_start (enc_frame_start),
    .frame_key   (enc_frame_key),
    .in_valid    (enc_valid),
    .in_word     (enc_word),
    .in_ckpt     (enc_ckpt),
    .in_afull    (enc_afull),
    .grp_valid   (grp_valid),
    .grp_len     (grp_len),
    .grp_bytes   (grp_bytes),
    .grp_end     (grp_end),
    .grp_ready   (grp_ready)
  );

  sre_packer u_packer (
    .clk           (clk),
    .rst_n         (reset_snapshot),
    .grp_valid     (grp_valid),
    .grp_len       (grp_len),
    .grp_bytes     (grp_bytes),
    .grp_end       (grp_end),
    .grp_ready     (grp_ready),
    .out_valid     (pk_valid),
    .out_word      (pk_word),
    .out_last      (pk_last),
    .out_ready     (pk_ready),
    .out_word_done (pk_word_done)
  );

  sre_fifo u_fifo (
    .clk           (clk),
    .rst_n         (reset_fifo),
    .start         (fifo_start),
    .run_out       (run_out),
    .run_in        (run_in),
    .up_valid      (up_valid),
    .up_word       (up_word),
    .up_ready      (up_ready),
    .taken_valid   (taken_valid),
    .taken_word    (taken_word),
    .sp_out_valid  (sp_out_valid),
    .sp_out_data   (sp_out_data),
    .sp_out_credit (sp_out_credit),
    .sp_in_valid   (sp_in_valid),
    .sp_in_data    (sp_in_data),
    .sp_in_first   (sp_in_first),
    .sp_in_key     (sp_in_key),
    .sp_in_last    (sp_in_last),
    .sp_in_credit  (sp_in_credit),
    .arrive_valid  (arrive_valid),
    .arrive_word   (arrive_word),
    .arrive_first  (arrive_first),
    .arrive_key    (arrive_key),
    .arrive_last   (arrive_last),
    .dn_valid      (dn_valid),
    .dn_word       (dn_word),
    .dn_ready      (dn_ready)
  );

  sre_unpacker u_unpacker (
    .clk         (clk),
    .rst_n       (reset_restore),
    .frame_start (unp_frame_start),
    .in_valid    (unp_valid),
    .in_word     (unp_word),
    .in_ready    (unp_ready),
    .in_end      (unp_end),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_kind    (tok_kind),
    .tok_mask    (tok_mask),
    .tok_bytes   (tok_bytes),
    .tok_count   (tok_count),
    .pad_err     (unp_pad_err)
  );

  sre_decoder u_decoder (
    .clk         (clk),
    .rst_n       (reset_restore),
    .frame_start (dec_frame_start),
    .frame_key   (dec_frame_key),
    .tok_valid   (tok_valid),
    .tok_kind    (tok_kind),
    .tok_mask    (tok_mask),
    .tok_bytes   (tok_bytes),
    .tok_count   (tok_count),
    .tok_ready   (tok_ready),
    .ck_valid    (dec_ck_valid),
    .ck_word     (dec_ck_word),
    .ck_ready    (dec_ck_ready),
    .out_valid   (dec_valid),
    .out_word    (dec_word),
    .out_load    (dec_load),
    .out_ready   (dec_ready),
    .fmt_err     (dec_fmt_err),
    .done        (dec_done),
    .abort       (dec_abort)
  );

endmodule
