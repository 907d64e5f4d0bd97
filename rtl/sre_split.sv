module sre_split
  import sre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // control
  input  logic                                  start,
  input  logic [15:0]                           restore_beats,
  input  logic [15:0]                           timeout,
  input  logic                                  abort,
  input  logic                                  cancel,
  output logic                                  finished,
  output logic                                  fmt_err,
  output logic                                  timeout_err,
  output logic                                  discard,

  // memory read port
  input  logic                                  mem_rd_valid,
  input  logic [2*WORD_BITS-1:0]                mem_rd_data,
  output logic                                  mem_rd_ready,

  // partitions, through the spine
  output logic [PARTITIONS-1:0]                 part_in_valid,
  output logic [PARTITIONS-1:0][WORD_BITS-1:0]  part_in_data,
  output logic [PARTITIONS-1:0]                 part_in_first,
  output logic [PARTITIONS-1:0]                 part_in_key,
  output logic [PARTITIONS-1:0]                 part_in_last,
  input  logic [PARTITIONS-1:0]                 part_in_credit
);

  typedef enum logic [2:0] {
    IDLE,
    SNAPSHOT,
    HEADER,
    DATA,
    FILLER,
    DISCARD
  } phase_t;

  function automatic logic [PARTITIONS-1:0] lowest(input logic [PARTITIONS-1:0] bits);
    return bits & ~(bits - PARTITIONS'(1));
  endfunction

  function automatic logic [PARTITIONS-1:0] above(input logic [PARTITIONS-1:0] grant);
    return ~(grant | (grant - PARTITIONS'(1)));
  endfunction

  function automatic logic [PARTITIONS-1:0] next_grant(input logic [PARTITIONS-1:0] remaining,
                                                       input logic [PARTITIONS-1:0] after);
    logic [PARTITIONS-1:0] eligible;
    eligible = remaining & after;
    if (eligible == '0) begin
      eligible = remaining;
    end
    return lowest(eligible);
  endfunction

  phase_t phase_q;

  // beat buffer of two entries behind the pin
  logic [2*WORD_BITS-1:0] beat_q [2];
  logic                   write_q;
  logic                   read_q;
  logic [1:0]             count_q;
  logic                   ready_q;
  logic                   port_ready_q;
  logic                   push;
  logic                   pop;
  logic                   fifo_pop;
  logic [15:0]            to_receive_q;
  logic [15:0]            to_parse_q;
  logic                   accepting;
  logic                   parse_valid_q;

  assign push = mem_rd_valid && ready_q;
  assign accepting = (phase_q != IDLE);
  assign fifo_pop = (count_q != '0) && (!parse_valid_q || pop);

  // The beat gates open on the registered ready alone, so that mem_rd_valid reaches no gate enable. While ready_q
  // is set the entry at write_q holds no beat, so a cycle without a beat only writes it again. The gates stay open
  // in reset so that no data register keeps an unknown value from power-up.
  for (genvar k = 0; k < 2; k++) begin : gen_beat
    logic beat_clk;

    sre_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      ((ready_q && write_q == 1'(k)) || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (beat_clk)
    );

    logic [2*WORD_BITS-1:0] data_q;

    always_ff @(posedge beat_clk) begin
      data_q <= mem_rd_data;
    end

    assign beat_q[k] = data_q;
  end

  // the pin's valid only selects among values formed from registers
  logic [1:0]  count_next;
  logic [15:0] to_receive_next;
  logic        more_after_push;
  logic        more_without_push;

  assign count_next = count_q + 2'(push) - 2'(fifo_pop);
  assign to_receive_next = push ? to_receive_q - 16'd1 : to_receive_q;
  assign more_after_push = (to_receive_q > 16'd1);
  assign more_without_push = (to_receive_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n || !accepting) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      count_q <= '0;
      ready_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      write_q <= write_q ^ push;
      read_q <= read_q ^ fifo_pop;
      count_q <= count_next;
      // a beat may still arrive in the cycle after ready falls, so ready asks for a free entry beyond it
      ready_q <= (count_next <= 2'd1) && (push ? more_after_push : more_without_push) && !start;
      port_ready_q <= (count_next <= 2'd1) && (push ? more_after_push : more_without_push) && !start;
    end
  end

  // parse register with the header checks of both words formed a cycle ahead
  logic [2*WORD_BITS-1:0] fifo_head;
  logic [2*WORD_BITS-1:0] parse_q;
  logic [1:0]             fields_ok_q;
  logic [1:0]             snapshot_ok_q;
  logic [1:0]             zero_q;
  logic [PARTITIONS-1:0]  nonzero_q [2];
  logic [PARTITIONS-1:0]  two_q [2];
  logic [1:0]             fields_ok;
  logic [1:0]             snapshot_fields;
  logic [1:0]             zero;
  logic [PARTITIONS-1:0]  nonzero [2];
  logic [PARTITIONS-1:0]  two [2];

  assign fifo_head = beat_q[read_q];

  // checks of both entries, so that only the flags wait for the read select
  logic [1:0]            entry_fields_ok [2];
  logic [1:0]            entry_snapshot [2];
  logic [1:0]            entry_zero [2];
  logic [PARTITIONS-1:0] entry_nonzero [2][2];
  logic [PARTITIONS-1:0] entry_two [2][2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int k = 0; k < 2; k++) begin
        logic [WORD_BITS-1:0] candidate;
        logic [15:0]          sum;
        candidate = beat_q[e][WORD_BITS*k +: WORD_BITS];
        sum = HEADER_CHECK_BASE;
        for (int field = 0; field < 7; field++) begin
          sum = sum ^ candidate[16*field +: 16];
        end
        entry_fields_ok[e][k] = (candidate[127:112] == sum) && (candidate[111:106] == '0);
        entry_snapshot[e][k] = (candidate[15:0] == SNAP_MAGIC) && (candidate[23:16] == SNAP_VERSION)
                               && (candidate[31:24] == 8'(LANES));
        entry_zero[e][k] = (candidate == '0);
        for (int p = 0; p < PARTITIONS; p++) begin
          entry_nonzero[e][k][p] = (candidate[8*p +: 8] != 8'd0);
          entry_two[e][k][p] = (candidate[8*p +: 8] > 8'd1);
        end
      end
    end
  end

  assign fields_ok = entry_fields_ok[read_q];
  assign snapshot_fields = entry_snapshot[read_q];
  assign zero = entry_zero[read_q];
  assign nonzero = entry_nonzero[read_q];
  assign two = entry_two[read_q];

  always_ff @(posedge clk) begin
    if (!rst_n || !accepting) begin
      parse_valid_q <= 1'b0;
    end else if (fifo_pop) begin
      parse_valid_q <= 1'b1;
    end else if (pop) begin
      parse_valid_q <= 1'b0;
    end
  end

  logic parse_clk;

  sre_clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (fifo_pop || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (parse_clk)
  );

  always_ff @(posedge parse_clk) begin
    parse_q <= fifo_head;
    fields_ok_q <= fields_ok;
    snapshot_ok_q <= snapshot_fields;
    zero_q <= zero;
    nonzero_q <= nonzero;
    two_q <= two;
  end

  // head words
  logic                 head_valid;
  logic [WORD_BITS-1:0] word0;
  logic [WORD_BITS-1:0] word1;
  logic                 half_q;
  logic [WORD_BITS-1:0] word;

  assign head_valid = parse_valid_q;
  assign {word1, word0} = parse_q;
  assign word = half_q ? word1 : word0;

  // header checks on the word in turn
  logic                  check_ok;
  logic                  snapshot_ok;
  logic [7:0]            counts [PARTITIONS];
  logic [PARTITIONS-1:0] count_nonzero;
  logic [PARTITIONS-1:0] count_two;
  logic [PARTITIONS-1:0] first_flags;
  logic [PARTITIONS-1:0] last_flags;
  logic [PARTITIONS-1:0] key_flags;
  logic [15:0]           header_number;
  logic                  header_final;
  logic                  header_aborted;
  logic                  frame_ok;
  logic                  final_ok;
  logic [15:0]           number_q;
  logic [PARTITIONS-1:0] started_q;
  logic [PARTITIONS-1:0] ended_q;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      counts[p] = word[8*p +: 8];
    end
  end

  assign count_nonzero = half_q ? nonzero_q[1] : nonzero_q[0];
  assign count_two = half_q ? two_q[1] : two_q[0];
  assign first_flags = word[71:64];
  assign last_flags = word[79:72];
  assign key_flags = word[87:80];
  assign header_number = word[103:88];
  assign header_final = word[104];
  assign header_aborted = word[105];
  assign check_ok = (half_q ? fields_ok_q[1] : fields_ok_q[0]) && (header_number == number_q);
  assign snapshot_ok = snapshot_ok_q[0];

  // a segment counts words only for partitions whose frame is open, and its flags must agree with its counts
  assign frame_ok = check_ok && !header_final && !header_aborted && (count_nonzero != '0)
                    && ((count_nonzero & ended_q) == '0)
                    && (first_flags == (count_nonzero & ~started_q))
                    && ((last_flags & ~count_nonzero) == '0);
  assign final_ok = check_ok && header_final && !header_aborted && (count_nonzero == '0)
                    && (first_flags == '0) && (last_flags == '0) && (&ended_q);

  // the rotation is replayed as a queue of the next two grants, refilled from the counts that follow them
  logic [PARTITIONS-1:0] grant_a_q;
  logic                  grant_a_valid_q;
  logic                  grant_a_last_q;
  logic [PARTITIONS-1:0] grant_b_q;
  logic                  grant_b_valid_q;
  logic                  grant_b_last_q;
  logic [7:0]            remain_q [PARTITIONS];
  logic [PARTITIONS-1:0] remaining_q;
  logic [PARTITIONS-1:0] remaining_two_q;
  logic [PARTITIONS-1:0] after_q;
  logic [PARTITIONS-1:0] segment_last_q;
  logic [PARTITIONS-1:0] segment_key_q;

  logic [PARTITIONS-1:0] fill1;
  logic                  fill1_valid;
  logic                  fill1_last;
  logic [PARTITIONS-1:0] remaining3;
  logic [PARTITIONS-1:0] remaining_two3;
  logic [PARTITIONS-1:0] fill2;
  logic                  fill2_valid;
  logic                  fill2_last;

  assign fill1 = next_grant(remaining_q, after_q);
  assign fill1_valid = (remaining_q != '0);
  assign fill1_last = |(fill1 & ~remaining_two_q);

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_fill
    assign remaining3[p] = fill1[p] ? remaining_two_q[p] : remaining_q[p];
    assign remaining_two3[p] = fill1[p] ? (remain_q[p] > 8'd2) : remaining_two_q[p];
  end

  assign fill2 = next_grant(remaining3, above(fill1));
  assign fill2_valid = (remaining3 != '0);
  assign fill2_last = |(fill2 & ~remaining_two3);

  // credits
  logic [8:0]            credit_q [PARTITIONS];
  logic [PARTITIONS-1:0] has_credit;

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_has_credit
    assign has_credit[p] = (credit_q[p] != '0);
  end

  // routing of the word in turn and, when it goes elsewhere, the word after it
  logic       route_a;
  logic       route_b;
  logic [1:0] words;
  logic [1:0] kept;

  assign route_a = (phase_q == DATA) && head_valid && !abort && grant_a_valid_q && (|(grant_a_q & has_credit));
  assign route_b = route_a && !half_q && grant_b_valid_q && (grant_b_q != grant_a_q) && (|(grant_b_q & has_credit));
  assign words = 2'(route_a) + 2'(route_b);
  assign kept = 2'(grant_a_valid_q) + 2'(grant_b_valid_q) - words;

  // parser
  logic       error;
  logic       ending;
  logic       consumed;
  logic       last_beat;
  logic [15:0] idle_q;
  logic       timed_out;
  logic       load_counts;

  logic [15:0] to_parse_minus_one;

  assign last_beat = (to_parse_q == 16'd1);
  assign to_parse_minus_one = to_parse_q - 16'd1;
  assign timed_out = (phase_q inside {SNAPSHOT, HEADER, DATA, FILLER}) && (to_receive_q != '0) && (idle_q >= timeout)
                     && !abort;

  always_comb begin
    error = 1'b0;
    ending = 1'b0;
    consumed = 1'b0;
    load_counts = 1'b0;
    if (head_valid && !abort) begin
      case (phase_q)
        SNAPSHOT: begin
          error = !snapshot_ok;
        end
        HEADER: begin
          consumed = half_q;
          if (header_final) begin
            error = !final_ok || (half_q && !last_beat);
            ending = half_q;
          end else begin
            error = !frame_ok;
            load_counts = frame_ok;
          end
        end
        DATA: begin
          consumed = (words == 2'd2) || (half_q && words == 2'd1);
        end
        FILLER: begin
          consumed = 1'b1;
          error = !zero_q[1] || !last_beat;
          ending = 1'b1;
        end
        default: begin
        end
      endcase
      // the last beat must close the stream
      if (phase_q != DISCARD && phase_q != IDLE && consumed && last_beat && !ending) begin
        error = 1'b1;
      end
    end
  end

  // a word in error is dropped by the discard a cycle later, which keeps the error off the parse register's enable
  assign pop = head_valid && (consumed || phase_q == DISCARD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      half_q <= 1'b0;
      to_receive_q <= '0;
      to_parse_q <= '0;
      idle_q <= '0;
      number_q <= '0;
      started_q <= '0;
      ended_q <= '0;
      segment_last_q <= '0;
      segment_key_q <= '0;
      finished <= 1'b0;
      fmt_err <= 1'b0;
      timeout_err <= 1'b0;
    end else begin
      finished <= 1'b0;
      fmt_err <= 1'b0;
      timeout_err <= 1'b0;
      to_receive_q <= to_receive_next;
      to_parse_q <= pop ? to_parse_minus_one : to_parse_q;
      // the time-out counts cycles in a row in which the port is ready and no beat comes
      idle_q <= (push || !ready_q) ? 16'd0 : idle_q + 16'(idle_q != 16'hFFFF);

      if (start) begin
        phase_q <= SNAPSHOT;
        half_q <= 1'b0;
        to_receive_q <= restore_beats;
        to_parse_q <= restore_beats;
        idle_q <= '0;
        number_q <= '0;
        started_q <= '0;
        ended_q <= '0;
      end else if (phase_q == DISCARD) begin
        half_q <= 1'b0;
        if (cancel || (to_parse_q == 16'd1 && pop) || to_parse_q == '0) begin
          phase_q <= IDLE;
        end
      end else if (phase_q != IDLE && (abort || timed_out || error)) begin
        // every error stops the parse, and the remaining beats are taken and dropped
        phase_q <= (to_parse_q == 16'(pop)) ? IDLE : DISCARD;
        half_q <= 1'b0;
        finished <= 1'b1;
        fmt_err <= error && !abort;
        timeout_err <= timed_out && !error;
      end else if (head_valid) begin
        case (phase_q)
          SNAPSHOT: begin
            phase_q <= HEADER;
            half_q <= 1'b1;
          end
          HEADER: begin
            half_q <= !half_q;
            number_q <= number_q + 16'd1;
            if (header_final) begin
              phase_q <= half_q ? IDLE : FILLER;
              finished <= half_q;
            end else begin
              phase_q <= DATA;
              segment_last_q <= last_flags;
              segment_key_q <= key_flags;
            end
          end
          DATA: begin
            if (consumed) begin
              half_q <= 1'b0;
            end else if (words == 2'd1) begin
              half_q <= 1'b1;
            end
            if (kept == 2'd0 && !fill1_valid) begin
              phase_q <= HEADER;
            end
          end
          FILLER: begin
            phase_q <= IDLE;
            half_q <= 1'b0;
            finished <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      if (route_a) begin
        started_q <= started_q | grant_a_q | (route_b ? grant_b_q : '0);
        ended_q <= ended_q | (grant_a_last_q ? (grant_a_q & segment_last_q) : '0)
                           | ((route_b && grant_b_last_q) ? (grant_b_q & segment_last_q) : '0);
      end
    end
  end

  // the decremented counts are formed beside the grants, which only select them
  logic [7:0] remain_minus_one [PARTITIONS];
  logic [7:0] remain_minus_two [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_remain
    assign remain_minus_one[p] = remain_q[p] - 8'd1;
    assign remain_minus_two[p] = remain_q[p] - 8'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      grant_a_valid_q <= 1'b0;
      grant_b_valid_q <= 1'b0;
      grant_a_q <= '0;
      grant_b_q <= '0;
      grant_a_last_q <= 1'b0;
      grant_b_last_q <= 1'b0;
      remaining_q <= '0;
      remaining_two_q <= '0;
      after_q <= '1;
      for (int p = 0; p < PARTITIONS; p++) begin
        remain_q[p] <= '0;
      end
    end else if (load_counts) begin
      grant_a_valid_q <= 1'b0;
      grant_b_valid_q <= 1'b0;
      remaining_q <= count_nonzero;
      remaining_two_q <= count_two;
      after_q <= '1;
      for (int p = 0; p < PARTITIONS; p++) begin
        remain_q[p] <= counts[p];
      end
    end else if (phase_q != DATA || abort) begin
      grant_a_valid_q <= 1'b0;
      grant_b_valid_q <= 1'b0;
    end else begin
      case (kept)
        2'd2: begin
        end
        2'd1: begin
          if (words == 2'd1) begin
            grant_a_q <= grant_b_q;
            grant_a_last_q <= grant_b_last_q;
          end
          grant_a_valid_q <= 1'b1;
          grant_b_q <= fill1;
          grant_b_valid_q <= fill1_valid;
          grant_b_last_q <= fill1_last;
          if (fill1_valid) begin
            after_q <= above(fill1);
          end
          remaining_q <= remaining3;
          remaining_two_q <= remaining_two3;
          for (int p = 0; p < PARTITIONS; p++) begin
            remain_q[p] <= fill1[p] ? remain_minus_one[p] : remain_q[p];
          end
        end
        default: begin
          grant_a_q <= fill1;
          grant_a_valid_q <= fill1_valid;
          grant_a_last_q <= fill1_last;
          grant_b_q <= fill2;
          grant_b_valid_q <= fill2_valid;
          grant_b_last_q <= fill2_last;
          if (fill2_valid) begin
            after_q <= above(fill2);
          end else if (fill1_valid) begin
            after_q <= above(fill1);
          end
          remaining_q <= remaining3 & ~(fill2 & ~remaining_two3);
          for (int p = 0; p < PARTITIONS; p++) begin
            remaining_two_q[p] <= (fill1[p] && fill2[p]) ? (remain_q[p] > 8'd3)
                                  : (fill1[p] || fill2[p]) ? (remain_q[p] > 8'd2) : remaining_two_q[p];
            remain_q[p] <= (fill1[p] && fill2[p]) ? remain_minus_two[p]
                           : (fill1[p] || fill2[p]) ? remain_minus_one[p] : remain_q[p];
          end
        end
      endcase
    end
  end

  // credits and the word registers toward the partitions
  logic [WORD_BITS-1:0]  bus0_q;
  logic [WORD_BITS-1:0]  bus1_q;
  logic [PARTITIONS-1:0] valid_q;
  logic [PARTITIONS-1:0] select_q;
  logic [PARTITIONS-1:0] first_q;
  logic [PARTITIONS-1:0] key_q;
  logic [PARTITIONS-1:0] last_q;
  logic [PARTITIONS-1:0] sent;

  assign sent = (route_a ? grant_a_q : '0) | (route_b ? grant_b_q : '0);

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[p] <= '0;
      end else if (start) begin
        credit_q[p] <= 9'(IN_FIFO_WORDS);
      end else begin
        credit_q[p] <= credit_q[p] + 9'(part_in_credit[p]) - 9'(sent[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= sent;
    end
  end

  always_ff @(posedge clk) begin
    bus0_q <= word0;
    bus1_q <= word1;
    for (int p = 0; p < PARTITIONS; p++) begin
      select_q[p] <= (route_b && grant_b_q[p]) || half_q;
      first_q[p] <= !started_q[p];
      key_q[p] <= segment_key_q[p];
      last_q[p] <= segment_last_q[p] && ((route_b && grant_b_q[p]) ? grant_b_last_q : grant_a_last_q);
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_out
    assign part_in_data[p] = select_q[p] ? bus1_q : bus0_q;
  end

  assign part_in_valid = valid_q;
  assign part_in_first = first_q & valid_q;
  assign part_in_key = key_q & first_q & valid_q;
  assign part_in_last = last_q & valid_q;
  // the port has a ready flop of its own, so that the pin does not share a flop with the logic behind it
  assign mem_rd_ready = port_ready_q;
  assign discard = (phase_q == DISCARD);

endmodule
