module sre_freeze
  import sre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // freeze port
  input  logic                  frz_trig,
  output logic                  frz_req,
  input  logic                  frz_ack,

  // requests
  input  logic                  trig_en,
  input  logic                  cmd_snapshot,
  input  logic                  cmd_restore,
  input  logic                  cmd_rollback,
  input  logic                  cmd_power_off,
  input  logic [15:0]           restore_beats,
  input  logic                  snap_on,
  input  logic                  discard,
  output logic                  power_off_grant,

  // partitions
  output logic [PARTITIONS-1:0] part_cmd_valid,
  output logic [2:0]            part_cmd,
  input  logic [PARTITIONS-1:0] part_done,
  input  logic [PARTITIONS-1:0] part_ckpt_valid,
  input  logic [PARTITIONS-1:0] part_err_crc,
  input  logic [PARTITIONS-1:0] part_err_fmt,
  input  logic [PARTITIONS-1:0] part_err_refused,

  // stream units and lanes
  output logic                  snapshot_start,
  output logic [PARTITIONS-1:0] snapshot_key,
  output logic [15:0]           snapshot_number,
  output logic                  restore_start,
  output logic                  abort,
  input  logic                  merge_done,
  input  logic                  merge_aborted,
  input  logic                  split_end,
  input  logic                  split_fmt_err,
  input  logic                  split_timeout,
  output logic                  lane_clear,
  output logic                  lane_finish,
  input  logic                  lanes_complete,

  // status
  input  logic                  pgood_err,
  input  logic                  ramp_err,
  input  logic [7:0]            status_clear,
  input  logic                  rejected_clear,
  output logic                  busy,
  output logic [7:0]            status_flags,
  output logic [15:0]           rejected,
  output logic [15:0]           sequence_number,
  output logic [23:0]           err_part
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    RUN,
    INVALIDATE,
    RELEASE
  } phase_t;

  typedef enum logic [1:0] {
    OP_SNAPSHOT,
    OP_RESTORE,
    OP_ROLLBACK
  } op_t;

  phase_t                phase_q;
  op_t                   op_q;
  logic                  trig_q;
  logic                  ack_q;
  logic                  req_q;
  logic                  issued_q;
  logic                  abort_q;
  logic                  merge_done_q;
  logic                  split_end_q;
  logic                  stream_fmt_q;
  logic                  timeout_q;
  logic                  abort_sent_q;
  logic [PARTITIONS-1:0] done_seen_q;
  logic [PARTITIONS-1:0] done_seen;
  logic [PARTITIONS-1:0] cmd_valid_q;
  logic [2:0]            cmd_q;
  logic                  off_pending_q;
  logic                  off_granted_q;
  logic [7:0]            flags_q;
  logic [7:0]            flags_set;
  logic [15:0]           rejected_q;
  logic [2:0]            rejects_q;
  logic [15:0]           sequence_q;
  logic [23:0]           err_part_q;

  // port registers
  // frz_trig passes two flops without reset, so that a trigger in the first cycle after rst_n rises at the pin
  // is still judged once the synchronized reset has ended
  logic trig_pin_q;

  always_ff @(posedge clk) begin
    trig_pin_q <= frz_trig;
    trig_q <= trig_pin_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= frz_ack;
    end
  end

  // start arbiter
  logic       idle;
  logic       start_ok;
  logic       snap_request;
  logic       accept_snapshot;
  logic       accept_restore;
  logic       accept_rollback;
  logic       accept;
  logic [2:0] requests;
  logic [2:0] rejects;
  logic       grant_off;

  assign idle = (phase_q == IDLE);
  // frz_ack must be low before a start, so that an acknowledge left high by a handshake that rst_n cut is never
  // taken as the answer to a new request
  assign start_ok = snap_on && idle && !ack_q && !off_granted_q;
  assign snap_request = (trig_q && trig_en) || cmd_snapshot;
  assign accept_snapshot = start_ok && snap_request;
  assign accept_restore = start_ok && !accept_snapshot && cmd_restore && !discard && (restore_beats != '0);
  assign accept_rollback = start_ok && !accept_snapshot && !accept_restore && cmd_rollback;
  assign accept = accept_snapshot || accept_restore || accept_rollback;
  assign requests = 3'(trig_q) + 3'(cmd_snapshot) + 3'(cmd_restore) + 3'(cmd_rollback);
  assign rejects = requests - 3'(accept);

  // a power-off waits for a cycle that is idle and accepts no start
  assign grant_off = off_pending_q && snap_on && idle && !accept && !off_granted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_pending_q <= 1'b0;
      off_granted_q <= 1'b0;
    end else begin
      if (!snap_on) begin
        off_pending_q <= 1'b0;
      end else if (cmd_power_off) begin
        off_pending_q <= 1'b1;
      end else if (grant_off) begin
        off_pending_q <= 1'b0;
      end
      if (!snap_on) begin
        off_granted_q <= 1'b0;
      end else if (grant_off) begin
        off_granted_q <= 1'b1;
      end
    end
  end

  assign power_off_grant = grant_off;

  // completion
  logic run_complete;
  logic abort_complete;
  logic finish_op;
  logic any_error;
  logic all_done;

  assign done_seen = done_seen_q | part_done;
  assign all_done = &done_seen_q;
  assign any_error = stream_fmt_q || timeout_q || (|part_err_crc) || (|part_err_fmt) || (|part_err_refused);

  // under an abort the top's finishing shifts (lane_finish) end before frz_req falls: an operation that issued
  // its command leaves RUN or INVALIDATE only once every partition has made 512 shifts
  assign abort_complete = lanes_complete || !issued_q;

  always_comb begin
    run_complete = 1'b0;
    if (abort_q) begin
      run_complete = abort_complete;
      if (op_q == OP_SNAPSHOT) begin
        run_complete = run_complete && merge_done_q;
      end
    end else begin
      case (op_q)
        OP_SNAPSHOT: run_complete = all_done && merge_done_q;
        OP_RESTORE:  run_complete = all_done && split_end_q;
        default:     run_complete = all_done;
      endcase
    end
  end

  // freeze sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      op_q <= OP_SNAPSHOT;
      req_q <= 1'b0;
      issued_q <= 1'b0;
      abort_q <= 1'b0;
      merge_done_q <= 1'b0;
      split_end_q <= 1'b0;
      stream_fmt_q <= 1'b0;
      timeout_q <= 1'b0;
      abort_sent_q <= 1'b0;
      done_seen_q <= '0;
      cmd_valid_q <= '0;
      cmd_q <= CMD_NONE;
      sequence_q <= '0;
      err_part_q <= '0;
    end else begin
      cmd_valid_q <= '0;
      done_seen_q <= done_seen;
      if (merge_done) begin
        merge_done_q <= 1'b1;
      end
      if (split_end) begin
        split_end_q <= 1'b1;
      end
      if (split_fmt_err) begin
        stream_fmt_q <= 1'b1;
      end
      if (split_timeout) begin
        timeout_q <= 1'b1;
      end
      // an operation that ends in this cycle, or has ended (RELEASE), is not cut: a loss then makes no shift, since
      // frz_req falls at this edge
      if (!idle && phase_q != RELEASE && !finish_op && !snap_on) begin
        abort_q <= 1'b1;
      end

      case (phase_q)
        IDLE: begin
          if (accept) begin
            phase_q <= REQUEST;
            req_q <= 1'b1;
            issued_q <= 1'b0;
            abort_q <= 1'b0;
            merge_done_q <= 1'b0;
            split_end_q <= 1'b0;
            stream_fmt_q <= 1'b0;
            timeout_q <= 1'b0;
            abort_sent_q <= 1'b0;
            if (accept_snapshot) begin
              op_q <= OP_SNAPSHOT;
              sequence_q <= sequence_q + 16'd1;
            end else if (accept_restore) begin
              op_q <= OP_RESTORE;
            end else begin
              op_q <= OP_ROLLBACK;
            end
          end
        end

        REQUEST: begin
          if (abort_q || !snap_on) begin
            phase_q <= RUN;
          end else if (ack_q) begin
            phase_q <= RUN;
            issued_q <= 1'b1;
            done_seen_q <= '0;
            cmd_valid_q <= '1;
            case (op_q)
              OP_SNAPSHOT: cmd_q <= CMD_SNAPSHOT;
              OP_RESTORE:  cmd_q <= CMD_RESTORE;
              default:     cmd_q <= CMD_ROLLBACK;
            endcase
          end
        end

        RUN: begin
          // a stream error or time-out stops every partition that has not ended its restore. The view of sp_done
          // is a cycle or two old, so a partition that has just ended gets the ABORT too and ignores it.
          if (op_q == OP_RESTORE && !abort_q && !abort_sent_q && (stream_fmt_q || timeout_q)) begin
            abort_sent_q <= 1'b1;
            cmd_valid_q <= ~done_seen;
            cmd_q <= CMD_ABORT;
          end else if (run_complete) begin
            if (op_q != OP_SNAPSHOT && !abort_q) begin
              err_part_q <= {part_err_refused, part_err_fmt, part_err_crc};
            end
            if (op_q == OP_RESTORE && !abort_q && any_error) begin
              phase_q <= INVALIDATE;
              done_seen_q <= '0;
              cmd_valid_q <= '1;
              cmd_q <= CMD_INVALIDATE;
            end else begin
              phase_q <= RELEASE;
              req_q <= 1'b0;
            end
          end
        end

        INVALIDATE: begin
          if (abort_q ? abort_complete : all_done) begin
            phase_q <= RELEASE;
            req_q <= 1'b0;
          end
        end

        default: begin
          if (!ack_q) begin
            phase_q <= IDLE;
          end
        end
      endcase
    end
  end

  // status flags 15:8
  logic op_crc;
  logic op_fmt;
  logic op_refused;

  assign finish_op = (phase_q == RUN && run_complete && !(op_q == OP_RESTORE && !abort_q && any_error))
                     || (phase_q == INVALIDATE && (abort_q ? abort_complete : all_done));
  assign op_crc = (op_q == OP_RESTORE) && (|err_part_q[7:0]);
  assign op_fmt = (op_q == OP_RESTORE) && (stream_fmt_q || (|err_part_q[15:8]));
  assign op_refused = (op_q != OP_SNAPSHOT) && (|err_part_q[23:16]);

  always_comb begin
    flags_set = '0;
    flags_set[6] = pgood_err;
    flags_set[7] = ramp_err;
    if (finish_op) begin
      flags_set[0] = 1'b1;
      // a snapshot is aborted when its stream ends with the aborted final header
      flags_set[5] = (op_q == OP_SNAPSHOT) ? merge_aborted : abort_q;
      if (op_q == OP_RESTORE && phase_q == INVALIDATE) begin
        flags_set[1] = op_crc;
        flags_set[2] = op_fmt;
        flags_set[3] = op_refused;
        flags_set[4] = timeout_q;
      end
      if (op_q == OP_ROLLBACK && phase_q == RUN && !abort_q) begin
        flags_set[3] = |part_err_refused;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= '0;
      rejected_q <= '0;
      rejects_q <= '0;
    end else begin
      flags_q <= (flags_q & ~status_clear) | flags_set;
      // counted a cycle after the arbiter decides, to keep the add off the arbiter's path
      rejects_q <= rejects;
      if (rejected_clear) begin
        rejected_q <= 16'(rejects_q);
      end else if ({1'b0, rejected_q} + 17'(rejects_q) > 17'hFFFF) begin
        rejected_q <= 16'hFFFF;
      end else begin
        rejected_q <= rejected_q + 16'(rejects_q);
      end
    end
  end

  // the lane strips clear their shift counters a cycle after the accept, long before the first shift, so that
  // the accept does not have to cross the die in its own cycle
  logic lane_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_clear_q <= 1'b0;
    end else begin
      lane_clear_q <= accept;
    end
  end

  // outputs
  assign frz_req = req_q;
  assign part_cmd_valid = cmd_valid_q;
  assign part_cmd = cmd_q;
  assign snapshot_start = accept_snapshot;
  assign snapshot_key = ~part_ckpt_valid;
  assign snapshot_number = sequence_q;
  assign restore_start = (phase_q == REQUEST) && ack_q && !abort_q && snap_on && (op_q == OP_RESTORE);
  assign abort = abort_q;
  assign lane_clear = lane_clear_q;
  assign lane_finish = abort_q && issued_q;
  assign busy = !idle;
  assign status_flags = flags_q;
  assign rejected = rejected_q;
  assign sequence_number = sequence_q;
  assign err_part = err_part_q;

endmodule
