module sre_part_ctrl
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sp_cmd_valid,
  input  logic [2:0]   sp_cmd,
  output logic         sp_busy,
  output logic         sp_done,
  output logic         sp_err_crc,
  output logic         sp_err_fmt,
  output logic         sp_err_refused,
  output logic         sp_out_word,
  output logic         sp_out_last,

  output logic         lane_clear,
  output logic         lane_key,
  output logic         run_snapshot,
  output logic         run_restore,
  output logic         run_rollback,
  output logic         run_finish,
  input  logic         shifts_done,
  input  logic         lane_idle,

  output logic         phase_align,
  output logic         stream_start,
  output logic         stream_enable,
  output logic         zero_ckpt,
  output logic         set_valid,
  output logic         clear_valid,
  input  logic         ckpt_valid,
  input  logic         ckpt_write_busy,

  output logic         fifo_start,
  output logic         run_out,
  output logic         run_in,
  output logic         up_valid,
  output logic [127:0] up_word,
  input  logic         up_ready,
  input  logic         taken_valid,
  input  logic [127:0] taken_word,
  input  logic         sent,
  input  logic         arrive_valid,
  input  logic [127:0] arrive_word,
  input  logic         arrive_first,
  input  logic         arrive_key,
  input  logic         arrive_last,
  input  logic         dn_valid,
  input  logic [127:0] dn_word,
  output logic         dn_ready,

  output logic         enc_frame_start,
  output logic         enc_frame_key,

  input  logic         pk_valid,
  input  logic [127:0] pk_word,
  input  logic         pk_last,
  output logic         pk_ready,
  input  logic         pk_word_done,

  output logic         unp_frame_start,
  output logic         unp_valid,
  output logic [127:0] unp_word,
  input  logic         unp_ready,
  output logic         unp_end,
  input  logic         unp_pad_err,

  output logic         dec_frame_start,
  output logic         dec_frame_key,
  input  logic         dec_fmt_err,
  output logic         dec_abort
);

  // cycles from a word at the CRC input to its effect on crc, at least the latency of sre_crc32
  localparam int CRC_LATENCY = 2;

  typedef enum logic [2:0] {
    IDLE,
    SNAPSHOT,
    RESTORE,
    ROLLBACK,
    CLOSE
  } state_t;

  state_t state;
  logic   done_next;
  logic   snapshot_on;
  logic   restore_on;
  logic   rollback_on;

  // command register
  // the command is decoded at the pin so that the first shift decision starts from a register
  logic command;
  logic start_snapshot;
  logic start_restore;
  logic start_rollback;
  logic start_other;
  logic abort_q;
  logic abort_command;
  logic [2:0] cmd_q;
  logic busy_q;
  logic done_q;
  logic accept;

  // ABORT never starts a command, because the top sends it on a view of sp_done that is a cycle or two old and
  // it can meet a partition that has just ended
  assign accept = sp_cmd_valid && !busy_q && sp_cmd != CMD_ABORT;
  assign phase_align = accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= 1'b0;
      start_snapshot <= 1'b0;
      start_restore <= 1'b0;
      start_rollback <= 1'b0;
      start_other <= 1'b0;
      abort_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      command <= accept;
      start_snapshot <= accept && sp_cmd == CMD_SNAPSHOT;
      start_restore <= accept && sp_cmd == CMD_RESTORE;
      start_rollback <= accept && sp_cmd == CMD_ROLLBACK;
      start_other <= accept && sp_cmd != CMD_SNAPSHOT && sp_cmd != CMD_RESTORE && sp_cmd != CMD_ROLLBACK;
      abort_q <= sp_cmd_valid && busy_q && !done_q && sp_cmd == CMD_ABORT;
      busy_q <= accept || (busy_q && !done_q);
      done_q <= done_next;
    end
  end

  always_ff @(posedge clk) begin
    cmd_q <= sp_cmd;
  end

  assign sp_busy = busy_q;
  assign sp_done = done_q;
  assign abort_command = abort_q && restore_on;

  assign fifo_start = command;
  assign stream_start = command;

  // frame flags
  logic key_q;
  logic aborting;
  logic refused;
  logic crc_err_q;
  logic fmt_err_q;

  // snapshot words
  logic       packing_done;
  logic       trailer_ready;
  logic       trailer_taken;
  logic       taken_trailer;
  logic [1:0] settle;
  logic [9:0] frame_words;
  logic [9:0] sent_words;
  logic       pk_take;
  logic       trailer_take;

  assign pk_ready = snapshot_on && !packing_done && up_ready;
  assign pk_take = pk_valid && pk_ready;
  assign trailer_take = trailer_ready && up_ready;

  assign up_valid = snapshot_on && (trailer_ready || (!packing_done && pk_valid));

  logic [31:0] crc;

  // the word select has a register copy for each 16 bits, because up_word fans out to about 1,000 flops in
  // the FIFO
  localparam int SELECT_GROUPS = 8;
  localparam int SELECT_BITS = 128 / SELECT_GROUPS;

  logic [SELECT_GROUPS-1:0] trailer_select;
  logic [127:0]             trailer_word;

  assign trailer_word = {79'd0, key_q, 6'd0, frame_words, crc};

  for (genvar group = 0; group < SELECT_GROUPS; group++) begin : word_select
    assign up_word[group*SELECT_BITS +: SELECT_BITS] = trailer_select[group]
      ? trailer_word[group*SELECT_BITS +: SELECT_BITS] : pk_word[group*SELECT_BITS +: SELECT_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      packing_done <= 1'b0;
      trailer_ready <= 1'b0;
      trailer_select <= '0;
      trailer_taken <= 1'b0;
      taken_trailer <= 1'b0;
      settle <= '0;
      frame_words <= '0;
      sent_words <= '0;
    end else begin
      if (pk_take) begin
        frame_words <= frame_words + 10'd1;
      end
      if (pk_take && pk_last) begin
        packing_done <= 1'b1;
        settle <= 2'(CRC_LATENCY);
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (packing_done && !trailer_taken && settle == 2'd1) begin
        trailer_ready <= 1'b1;
        trailer_select <= '1;
      end else if (trailer_take) begin
        trailer_ready <= 1'b0;
        trailer_select <= '0;
      end
      if (trailer_take) begin
        trailer_taken <= 1'b1;
      end
      taken_trailer <= trailer_take;
      if (sent) begin
        sent_words <= sent_words + 10'd1;
      end
    end
  end

  // announcements
  logic out_word_q;
  logic out_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_word_q <= 1'b0;
      out_last_q <= 1'b0;
    end else begin
      out_word_q <= snapshot_on && (pk_word_done || (packing_done && settle == 2'd1 && !trailer_taken));
      out_last_q <= snapshot_on && packing_done && settle == 2'd1 && !trailer_taken;
    end
  end

  assign sp_out_word = out_word_q;
  assign sp_out_last = out_last_q;

  // restore arrivals
  logic        first_seen;
  logic        refuse_now;
  logic        trailer_seen;
  logic [9:0]  data_words;
  logic [31:0] trailer_crc;
  logic        trailer_fields_ok;
  logic [1:0]  check_wait;
  logic        trailer_checked;
  logic        decode_start;
  logic        decode_on;

  // a refused frame still passes the FIFO, and the sink below drops it and returns its credits
  assign refuse_now = arrive_valid && arrive_first && !first_seen && !arrive_key && !ckpt_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      first_seen <= 1'b0;
      refused <= 1'b0;
      trailer_seen <= 1'b0;
      data_words <= '0;
      check_wait <= '0;
      trailer_checked <= 1'b0;
      decode_start <= 1'b0;
      decode_on <= 1'b0;
    end else begin
      if (arrive_valid && arrive_first && !first_seen) begin
        first_seen <= 1'b1;
        refused <= refuse_now;
      end
      decode_start <= arrive_valid && arrive_first && !first_seen && !refuse_now && !aborting;
      if (decode_start) begin
        decode_on <= 1'b1;
      end
      if (arrive_valid && !arrive_last) begin
        data_words <= data_words + 10'd1;
      end
      if (arrive_valid && arrive_last && !trailer_seen) begin
        trailer_seen <= 1'b1;
        check_wait <= 2'(CRC_LATENCY);
      end else if (check_wait != 2'd0) begin
        check_wait <= check_wait - 2'd1;
      end
      if (trailer_seen && check_wait == 2'd0) begin
        trailer_checked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_q <= 1'b0;
    end else if (start_snapshot) begin
      key_q <= !ckpt_valid;
    end else if (arrive_valid && arrive_first && !first_seen) begin
      key_q <= arrive_key;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid && arrive_last && !trailer_seen) begin
      trailer_crc <= arrive_word[31:0];
      trailer_fields_ok <= arrive_word[47:32] == {6'd0, data_words} && arrive_word[48] == key_q
                           && arrive_word[127:49] == '0;
    end
  end

  logic encode_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encode_start <= 1'b0;
    end else begin
      encode_start <= start_snapshot;
    end
  end

  assign enc_frame_start = encode_start;
  assign enc_frame_key = key_q;
  assign unp_frame_start = decode_start;
  assign dec_frame_start = decode_start;
  assign dec_frame_key = key_q;
  assign zero_ckpt = key_q;

  // restore words toward the unpacker
  logic [9:0] popped_words;
  logic       trailer_head;
  logic       trailer_popped;
  logic       sink;

  assign trailer_head = trailer_seen && popped_words == data_words;
  assign sink = aborting || refused;

  assign unp_valid = dn_valid && decode_on && !trailer_head && !sink;
  assign unp_word = dn_word;
  assign dn_ready = (trailer_head || sink) ? 1'b1 : decode_on && unp_ready;
  assign unp_end = trailer_head;

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      popped_words <= '0;
      trailer_popped <= 1'b0;
    end else if (dn_valid && dn_ready) begin
      if (trailer_head) begin
        trailer_popped <= 1'b1;
      end else begin
        popped_words <= popped_words + 10'd1;
      end
    end
  end

  // crc over the frame words of either direction
  // the CRC's data term takes most of a cycle, so both directions give it the FIFO stage register, which
  // holds a restore word the cycle after it arrives
  logic crc_valid;
  logic arrived_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_data <= 1'b0;
    end else begin
      arrived_data <= restore_on && arrive_valid && !arrive_last;
    end
  end

  assign crc_valid = (snapshot_on && taken_valid && !taken_trailer) || arrived_data;

  sre_crc32 u_crc (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (command),
    .in_valid (crc_valid),
    .in_word  (taken_word),
    .crc      (crc)
  );

  // errors
  logic refused_q;

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      crc_err_q <= 1'b0;
      fmt_err_q <= 1'b0;
      refused_q <= start_rollback && !ckpt_valid;
      aborting <= 1'b0;
    end else begin
      if (restore_on && trailer_seen && check_wait == 2'd0 && !trailer_checked && !refused && !aborting) begin
        crc_err_q <= crc != trailer_crc;
        if (!trailer_fields_ok) begin
          fmt_err_q <= 1'b1;
        end
      end
      if (restore_on && decode_on && !aborting && (dec_fmt_err || unp_pad_err)) begin
        fmt_err_q <= 1'b1;
      end
      if (refuse_now) begin
        refused_q <= 1'b1;
      end
      if (abort_command) begin
        aborting <= 1'b1;
      end
    end
  end

  assign sp_err_crc = crc_err_q;
  assign sp_err_fmt = fmt_err_q;
  assign sp_err_refused = refused_q;
  assign dec_abort = aborting;

  // lanes and checkpoint
  // the run levels are registers of their own because each fans out to the shift decision of every lane
  logic restore_shifting;
  logic finishing;

  always_ff @(posedge clk) begin
    if (!rst_n || done_next) begin
      snapshot_on <= 1'b0;
      restore_on <= 1'b0;
      rollback_on <= 1'b0;
      restore_shifting <= 1'b0;
      finishing <= 1'b0;
    end else begin
      if (start_snapshot) begin
        snapshot_on <= 1'b1;
      end
      if (start_restore) begin
        restore_on <= 1'b1;
      end
      if (start_rollback && ckpt_valid) begin
        rollback_on <= 1'b1;
      end
      if (abort_command) begin
        restore_shifting <= 1'b0;
      end else if (decode_start) begin
        restore_shifting <= 1'b1;
      end
      if (abort_command && !refused) begin
        finishing <= 1'b1;
      end
    end
  end

  // the lane counters are cleared between commands, so the first shift decision already counts from zero
  assign lane_clear = !(snapshot_on || restore_on || rollback_on || start_snapshot || start_restore
                        || start_rollback);
  assign lane_key = start_snapshot ? !ckpt_valid : key_q;
  assign run_snapshot = start_snapshot || snapshot_on;
  assign run_restore = restore_shifting;
  assign run_finish = finishing;
  assign run_rollback = rollback_on;
  assign stream_enable = (restore_on && !aborting && !refused) || rollback_on;

  assign run_out = snapshot_on;
  assign run_in = restore_on;

  // sequencing
  logic quiet;

  assign quiet = lane_idle && !ckpt_write_busy;

  always_comb begin
    done_next = 1'b0;
    set_valid = 1'b0;
    clear_valid = 1'b0;
    case (state)
      SNAPSHOT: begin
        if (trailer_taken && sent_words == frame_words + 10'd1 && quiet) begin
          done_next = 1'b1;
          set_valid = 1'b1;
        end
      end
      RESTORE: begin
        if (refused) begin
          done_next = trailer_seen || aborting;
        end else if (aborting) begin
          done_next = shifts_done && quiet;
          clear_valid = done_next;
        end else if (shifts_done && trailer_checked && trailer_popped && quiet) begin
          done_next = 1'b1;
          set_valid = !crc_err_q && !fmt_err_q;
          clear_valid = crc_err_q || fmt_err_q;
        end
      end
      ROLLBACK: begin
        done_next = shifts_done && quiet;
      end
      CLOSE: begin
        done_next = 1'b1;
      end
      default: begin
        clear_valid = start_other && cmd_q == CMD_INVALIDATE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (done_next) begin
      state <= IDLE;
    end else if (start_snapshot) begin
      state <= SNAPSHOT;
    end else if (start_restore) begin
      state <= RESTORE;
    end else if (start_rollback) begin
      state <= ckpt_valid ? ROLLBACK : CLOSE;
    end else if (start_other) begin
      state <= CLOSE;
    end
  end

endmodule
