module sre_merge
  import sre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // control
  input  logic                                  start,
  input  logic [PARTITIONS-1:0]                 start_key,
  input  logic [15:0]                           start_number,
  input  logic                                  abort,
  output logic                                  done,
  output logic                                  aborted,
  output logic [15:0]                           snap_beats,
  output logic [15:0]                           snap_cycles,

  // partitions, through the spine
  input  logic [PARTITIONS-1:0]                 part_out_valid,
  input  logic [PARTITIONS-1:0][WORD_BITS-1:0]  part_out_data,
  input  logic [PARTITIONS-1:0]                 part_out_word,
  input  logic [PARTITIONS-1:0]                 part_out_last,
  output logic [PARTITIONS-1:0]                 part_out_credit,

  // memory write port
  output logic                                  mem_wr_valid,
  output logic [2*WORD_BITS-1:0]                mem_wr_data,
  input  logic                                  mem_wr_ready
);

  localparam int DEPTH = OUT_BUFFER_WORDS;
  localparam int AVAIL_BITS = 10;

  typedef enum logic [1:0] {
    SLOT_DATA,
    SLOT_HEADER,
    SLOT_SNAPSHOT,
    SLOT_FILL
  } slot_t;

  function automatic logic [PARTITIONS-1:0] lowest(input logic [PARTITIONS-1:0] bits);
    return bits & ~(bits - PARTITIONS'(1));
  endfunction

  function automatic logic [PARTITIONS-1:0] above(input logic [PARTITIONS-1:0] grant);
    return ~(grant | (grant - PARTITIONS'(1)));
  endfunction

  // grant within the round, or from partition 0 once the round is used up
  function automatic logic [PARTITIONS-1:0] next_grant(input logic [PARTITIONS-1:0] remaining,
                                                       input logic [PARTITIONS-1:0] after);
    logic [PARTITIONS-1:0] eligible;
    eligible = remaining & after;
    if (eligible == '0) begin
      eligible = remaining;
    end
    return lowest(eligible);
  endfunction

  logic                  running_q;
  logic [PARTITIONS-1:0] key_q;
  logic [15:0]           number_q;
  logic                  abort_q;

  // buffers
  logic [2:0]            write_q [PARTITIONS];
  logic                  parity_q [PARTITIONS];
  logic [1:0]            even_read_q [PARTITIONS];
  logic [1:0]            odd_read_q [PARTITIONS];
  logic [3:0]            occupancy_q [PARTITIONS];
  logic [3:0]            credit_q [PARTITIONS];
  logic [PARTITIONS-1:0] credit_pulse_q;
  logic [WORD_BITS-1:0]  head_word [PARTITIONS];
  logic [WORD_BITS-1:0]  second_word [PARTITIONS];
  logic [PARTITIONS-1:0] has_one;
  logic [PARTITIONS-1:0] has_two;
  logic [PARTITIONS-1:0] has_one_q;
  logic [PARTITIONS-1:0] has_two_q;
  logic [1:0]            pops [PARTITIONS];
  logic [1:0]            planned_pops [PARTITIONS];
  logic                  popping;
  logic                  flush;

  // announced words not yet in a header
  logic [AVAIL_BITS-1:0] avail_q [PARTITIONS];
  logic [PARTITIONS-1:0] trailer_q;
  logic [PARTITIONS-1:0] started_q;
  logic [PARTITIONS-1:0] finished_q;

  // candidate header, one cycle behind the counts
  logic [7:0]            cand_count_q [PARTITIONS];
  logic [PARTITIONS-1:0] cand_nonzero_q;
  logic [PARTITIONS-1:0] cand_two_q;
  logic [PARTITIONS-1:0] cand_three_q;
  logic [PARTITIONS-1:0] cand_first_q;
  logic [PARTITIONS-1:0] cand_last_q;
  logic                  cand_fresh_q;

  // rotation after the planned beat
  logic [7:0]            remain_q [PARTITIONS];
  logic [PARTITIONS-1:0] remaining_q;
  logic [PARTITIONS-1:0] remaining_two_q;
  logic [PARTITIONS-1:0] after_q;
  logic                  snapshot_due_q;
  logic                  closed_q;
  logic [15:0]           header_number_q;

  // planned beat
  logic                  plan_valid_q;
  slot_t                 slot0_q;
  slot_t                 slot1_q;
  logic [PARTITIONS-1:0] grant0_q;
  logic [PARTITIONS-1:0] grant1_q;
  logic                  second_q;
  logic                  plan_last_q;
  logic [WORD_BITS-1:0]  header_q;
  logic                  header_planned;
  logic                  cut;

  // output entries
  logic                  out_free;
  logic                  transfer;
  logic                  issue;

  assign flush = start || (abort && running_q);

  // buffer writes, reads, pops and credits
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_buffer
    logic [WORD_BITS-1:0] entry_q [DEPTH];
    logic                 parity_next;
    logic [1:0]           even_next;
    logic [1:0]           odd_next;
    logic [2:0]           position [4];
    logic [3:0]           written;
    logic [WORD_BITS-1:0] even_ahead;
    logic [WORD_BITS-1:0] odd_ahead;
    logic [WORD_BITS-1:0] fresh [4];
    logic [WORD_BITS-1:0] head_mirror_q;
    logic [WORD_BITS-1:0] next_mirror_q;

    // Read pointers after this cycle's pops. Each value after the planned pops is formed from registers, and the
    // late issue only selects it.
    logic       parity_popped;
    logic [1:0] even_popped;
    logic [1:0] odd_popped;

    always_comb begin
      parity_popped = parity_q[p] ^ planned_pops[p][0];
      even_popped = even_read_q[p];
      odd_popped = odd_read_q[p];
      if (planned_pops[p] == 2'd2 || (planned_pops[p] == 2'd1 && !parity_q[p])) begin
        even_popped = even_read_q[p] + 2'd1;
      end
      if (planned_pops[p] == 2'd2 || (planned_pops[p] == 2'd1 && parity_q[p])) begin
        odd_popped = odd_read_q[p] + 2'd1;
      end
      parity_next = popping ? parity_popped : parity_q[p];
      even_next = popping ? even_popped : even_read_q[p];
      odd_next = popping ? odd_popped : odd_read_q[p];
      if (flush) begin
        parity_next = 1'b0;
        even_next = '0;
        odd_next = '0;
      end
    end

    // the two mirrors hold the head entry and the one after it, so that the beat select starts from registers
    // beside each buffer. The four words from the head on are formed from registers, a word written in the same
    // cycle is taken from the spine, and the late issue only selects among the options.
    assign position[0] = parity_q[p] ? {odd_read_q[p], 1'b1} : {even_read_q[p], 1'b0};
    assign position[1] = position[0] + 3'd1;
    assign position[2] = position[0] + 3'd2;
    assign position[3] = position[0] + 3'd3;
    assign even_ahead = entry_q[{even_read_q[p] + 2'd1, 1'b0}];
    assign odd_ahead = entry_q[{odd_read_q[p] + 2'd1, 1'b1}];

    for (genvar k = 0; k < 4; k++) begin : gen_fresh
      assign written[k] = part_out_valid[p] && (write_q[p] == position[k]);
    end

    assign fresh[0] = written[0] ? part_out_data[p] : head_mirror_q;
    assign fresh[1] = written[1] ? part_out_data[p] : next_mirror_q;
    assign fresh[2] = written[2] ? part_out_data[p] : (parity_q[p] ? odd_ahead : even_ahead);
    assign fresh[3] = written[3] ? part_out_data[p] : (parity_q[p] ? even_ahead : odd_ahead);

    // the mirrors after the planned pops, which the late issue selects
    logic [WORD_BITS-1:0] head_popped;
    logic [WORD_BITS-1:0] next_popped;

    always_comb begin
      case (planned_pops[p])
        2'd0: begin
          head_popped = fresh[0];
          next_popped = fresh[1];
        end
        2'd1: begin
          head_popped = fresh[1];
          next_popped = fresh[2];
        end
        default: begin
          head_popped = fresh[2];
          next_popped = fresh[3];
        end
      endcase
    end

    // in reset the mirrors take entries ahead of the head, which the open entry gates have cleared
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_mirror_q <= fresh[2];
        next_mirror_q <= fresh[3];
      end else if (popping) begin
        head_mirror_q <= head_popped;
        next_mirror_q <= next_popped;
      end else begin
        head_mirror_q <= fresh[0];
        next_mirror_q <= fresh[1];
      end
    end

    assign head_word[p] = head_mirror_q;
    assign second_word[p] = next_mirror_q;

    // The occupancy flags are registers of their own, so that the beat issue starts from them and not from a
    // compare of the count. Each option is formed from the count and this cycle's write, and the late issue only
    // selects among them.
    logic [3:0] filled;
    logic [3:0] above_pops;

    assign filled = occupancy_q[p] + 4'(part_out_valid[p]);
    for (genvar k = 0; k < 4; k++) begin : gen_above
      assign above_pops[k] = (filled > 4'(k));
    end

    assign has_one[p] = has_one_q[p];
    assign has_two[p] = has_two_q[p];

    assign planned_pops[p] = 2'(slot0_q == SLOT_DATA && grant0_q[p]) + 2'(slot1_q == SLOT_DATA && grant1_q[p]);
    assign pops[p] = popping ? planned_pops[p] : 2'd0;

    // each entry on a clock gate of its own, which saves the hold select of 8,192 flops. The gates stay open in
    // reset, so that every data register takes the closed clamps' zeros and none stays unknown.
    for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
      logic entry_clk;

      sre_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((part_out_valid[p] && write_q[p] == 3'(i)) || !rst_n),
        .test_enable (scan_en),
        .clk_gated   (entry_clk)
      );

      logic [WORD_BITS-1:0] word_q;

      always_ff @(posedge entry_clk) begin
        word_q <= part_out_data[p];
      end

      assign entry_q[i] = word_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        write_q[p] <= '0;
        parity_q[p] <= 1'b0;
        even_read_q[p] <= '0;
        odd_read_q[p] <= '0;
        occupancy_q[p] <= '0;
        has_one_q[p] <= 1'b0;
        has_two_q[p] <= 1'b0;
        credit_q[p] <= '0;
        credit_pulse_q[p] <= 1'b0;
      end else begin
        write_q[p] <= write_q[p] + 3'(part_out_valid[p]);
        parity_q[p] <= parity_next;
        even_read_q[p] <= even_next;
        odd_read_q[p] <= odd_next;
        occupancy_q[p] <= popping ? filled - 4'(planned_pops[p]) : filled;
        has_one_q[p] <= popping ? above_pops[planned_pops[p]] : above_pops[0];
        has_two_q[p] <= popping ? above_pops[planned_pops[p] + 2'd1] : above_pops[1];
        // each option is formed from the register, and only the select waits for the late pop count
        case (pops[p])
          2'd0: begin
            credit_pulse_q[p] <= (credit_q[p] != '0);
            credit_q[p] <= (credit_q[p] != '0) ? credit_q[p] - 4'd1 : credit_q[p];
          end
          2'd1: begin
            credit_pulse_q[p] <= 1'b1;
            credit_q[p] <= credit_q[p];
          end
          default: begin
            credit_pulse_q[p] <= 1'b1;
            credit_q[p] <= credit_q[p] + 4'd1;
          end
        endcase
      end
    end

    // occupancy flags against the count, once a reset has acted
    bit [1:0] reset_edges = 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n && reset_edges != 2'd3) begin
        reset_edges <= reset_edges + 2'd1;
      end
      if (rst_n && reset_edges == 2'd3) begin
        assert (has_one_q[p] == (occupancy_q[p] != 4'd0) && has_two_q[p] == (occupancy_q[p] > 4'd1))
          else $error("occupancy flags of partition %0d differ from its count", p);
      end
    end
  end

  assign part_out_credit = credit_pulse_q;

  // plan of the next beat
  logic                  can_plan;
  logic                  load;
  logic                  commit;
  slot_t                 next_slot0;
  slot_t                 next_slot1;
  logic [PARTITIONS-1:0] next_grant0;
  logic [PARTITIONS-1:0] next_grant1;
  logic                  next_second;
  logic                  next_last;
  logic                  next_closed;
  logic                  use_candidate;
  logic                  header_final;
  logic [PARTITIONS-1:0] next_after;
  logic [PARTITIONS-1:0] remaining;
  logic [PARTITIONS-1:0] remaining_two;
  logic [PARTITIONS-1:0] remaining_after0;
  logic                  segment_last;
  logic [PARTITIONS-1:0] remaining_next;
  logic [PARTITIONS-1:0] remaining_two_next;
  logic [PARTITIONS-1:0] grant_first;
  logic [PARTITIONS-1:0] grant_second;
  logic [PARTITIONS-1:0] candidate_grant;
  logic                  header_ready;
  logic                  final_ready;
  logic [1:0]            take [PARTITIONS];
  logic [7:0]            remain_next [PARTITIONS];
  logic                  all_finished;

  assign all_finished = &finished_q;
  assign final_ready = all_finished || abort_q;
  assign header_ready = final_ready || (cand_fresh_q && (cand_nonzero_q != '0));

  assign remaining = remaining_q;
  assign remaining_two = remaining_two_q;
  assign grant_first = next_grant(remaining, after_q);
  assign remaining_after0 = remaining & ~(grant_first & ~remaining_two);

  // one word left in the segment, found beside the grant rather than behind it
  assign segment_last = (remaining != '0) && ((remaining & (remaining - PARTITIONS'(1))) == '0)
                        && ((remaining & remaining_two) == '0);
  assign grant_second = next_grant(remaining_after0, above(grant_first));
  assign candidate_grant = lowest(cand_nonzero_q);

  always_comb begin
    can_plan = 1'b0;
    next_slot0 = SLOT_DATA;
    next_slot1 = SLOT_DATA;
    next_grant0 = '0;
    next_grant1 = '0;
    next_second = 1'b0;
    next_last = 1'b0;
    next_closed = 1'b0;
    next_after = after_q;
    use_candidate = 1'b0;
    header_final = final_ready;
    commit = 1'b0;

    if (running_q && !closed_q) begin
      if (snapshot_due_q) begin
        // snapshot header, then the first frame header
        next_slot0 = SLOT_SNAPSHOT;
        next_slot1 = SLOT_HEADER;
        can_plan = header_ready;
        use_candidate = !final_ready;
        next_after = '1;
        next_closed = final_ready;
        next_last = final_ready;
      end else if (remaining == '0) begin
        // frame header first, then the first word of its segment, or the final header and the filler
        next_slot0 = SLOT_HEADER;
        can_plan = header_ready;
        if (final_ready) begin
          next_slot1 = SLOT_FILL;
          next_closed = 1'b1;
          next_last = 1'b1;
        end else begin
          next_slot1 = SLOT_DATA;
          next_grant1 = candidate_grant;
          use_candidate = 1'b1;
          next_after = above(candidate_grant);
        end
      end else begin
        next_slot0 = SLOT_DATA;
        next_grant0 = grant_first;
        if (segment_last) begin
          // the segment ends with slot 0
          next_slot1 = SLOT_HEADER;
          can_plan = header_ready;
          use_candidate = !final_ready;
          next_after = '1;
          next_closed = final_ready;
          next_last = final_ready;
        end else begin
          can_plan = 1'b1;
          next_slot1 = SLOT_DATA;
          next_grant1 = grant_second;
          next_second = (grant_second == grant_first);
          next_after = above(grant_second);
        end
      end
    end

    commit = load && use_candidate;
  end

  assign load = (issue || !plan_valid_q) && can_plan && !cut;

  // each option of the counts after the planned beat is formed from registers, and only the select waits for the grant
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_remain
    logic [7:0] minus_one;
    logic [7:0] minus_two;
    logic [7:0] candidate_minus_one;
    logic       candidate_taken;

    assign minus_one = remain_q[p] - 8'd1;
    assign minus_two = remain_q[p] - 8'd2;
    assign candidate_minus_one = cand_count_q[p] - 8'd1;
    assign take[p] = 2'(next_grant0[p]) + 2'(next_slot1 == SLOT_DATA && next_grant1[p]);

    assign candidate_taken = (next_slot1 == SLOT_DATA) && next_grant1[p];

    always_comb begin
      if (use_candidate) begin
        remain_next[p] = candidate_taken ? candidate_minus_one : cand_count_q[p];
        remaining_next[p] = candidate_taken ? cand_two_q[p] : cand_nonzero_q[p];
        remaining_two_next[p] = candidate_taken ? cand_three_q[p] : cand_two_q[p];
      end else begin
        case (take[p])
          2'd0: begin
            remain_next[p] = remain_q[p];
            remaining_next[p] = remaining_q[p];
            remaining_two_next[p] = remaining_two_q[p];
          end
          2'd1: begin
            remain_next[p] = minus_one;
            remaining_next[p] = remaining_two_q[p];
            remaining_two_next[p] = (remain_q[p] > 8'd2);
          end
          default: begin
            remain_next[p] = minus_two;
            remaining_next[p] = (remain_q[p] > 8'd2);
            remaining_two_next[p] = (remain_q[p] > 8'd3);
          end
        endcase
      end
    end
  end

  // header word
  logic [WORD_BITS-1:0] header_word;
  logic [63:0]          counts;
  logic [PARTITIONS-1:0] first_flags;
  logic [PARTITIONS-1:0] last_flags;
  logic [15:0]          check;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      counts[8*p +: 8] = header_final ? 8'd0 : cand_count_q[p];
    end
    first_flags = header_final ? '0 : cand_first_q;
    last_flags = header_final ? '0 : cand_last_q;
    header_word = '0;
    header_word[63:0] = counts;
    header_word[71:64] = first_flags;
    header_word[79:72] = last_flags;
    header_word[87:80] = key_q;
    header_word[103:88] = header_number_q;
    header_word[104] = header_final;
    header_word[105] = header_final && abort_q;
    check = HEADER_CHECK_BASE;
    for (int field = 0; field < 7; field++) begin
      check = check ^ header_word[16*field +: 16];
    end
    header_word[127:112] = check;
  end

  // A beat is planned a cycle or more before it issues, so a planned header can meet the abort. Such a header
  // issues as the final header with the aborted flag, with its number, and ends the stream.
  logic [WORD_BITS-1:0] cut_header;
  logic [WORD_BITS-1:0] header_slot;

  assign header_planned = (slot0_q == SLOT_HEADER) || (slot1_q == SLOT_HEADER);
  assign cut = abort_q && plan_valid_q && header_planned;

  always_comb begin
    cut_header = '0;
    cut_header[87:80] = key_q;
    cut_header[103:88] = header_q[103:88];
    cut_header[104] = 1'b1;
    cut_header[105] = 1'b1;
    cut_header[127:112] = HEADER_CHECK_BASE ^ cut_header[95:80] ^ cut_header[111:96];
  end

  assign header_slot = abort_q ? cut_header : header_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      plan_valid_q <= 1'b0;
      slot0_q <= SLOT_DATA;
      slot1_q <= SLOT_DATA;
      grant0_q <= '0;
      grant1_q <= '0;
      second_q <= 1'b0;
      plan_last_q <= 1'b0;
      snapshot_due_q <= start;
      closed_q <= 1'b0;
      after_q <= '1;
      header_number_q <= '0;
      remaining_q <= '0;
      remaining_two_q <= '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        remain_q[p] <= '0;
      end
    end else begin
      if (load) begin
        plan_valid_q <= 1'b1;
        slot0_q <= next_slot0;
        slot1_q <= next_slot1;
        grant0_q <= next_grant0;
        grant1_q <= next_second ? next_grant0 : next_grant1;
        second_q <= next_second;
        plan_last_q <= next_last;
        snapshot_due_q <= 1'b0;
        closed_q <= next_closed;
        after_q <= next_after;
        remaining_q <= remaining_next;
        remaining_two_q <= remaining_two_next;
        for (int p = 0; p < PARTITIONS; p++) begin
          remain_q[p] <= remain_next[p];
        end
        if (next_slot0 == SLOT_HEADER || next_slot1 == SLOT_HEADER) begin
          header_number_q <= header_number_q + 16'd1;
        end
      end else if (issue) begin
        plan_valid_q <= 1'b0;
      end
      // under the abort every planned beat issues as soon as an entry is free
      if (cut && out_free) begin
        closed_q <= 1'b1;
      end
    end
  end

  logic header_clk;

  sre_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= header_word;
  end

  // both sums of each count are formed before the late commit selects one
  logic [AVAIL_BITS-1:0] avail_kept [PARTITIONS];
  logic [AVAIL_BITS-1:0] avail_taken [PARTITIONS];

  logic [PARTITIONS-1:0] word_q;
  logic [PARTITIONS-1:0] word_last_q;

  // announcements are taken a cycle late, which keeps the partition's wire off the count's adder
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_q <= '0;
      word_last_q <= '0;
    end else begin
      word_q <= part_out_word;
      word_last_q <= part_out_last;
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_avail
    assign avail_kept[p] = avail_q[p] + AVAIL_BITS'(word_q[p]);
    assign avail_taken[p] = avail_kept[p] - AVAIL_BITS'(cand_count_q[p]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cand_fresh_q <= 1'b0;
      trailer_q <= '0;
      started_q <= '0;
      finished_q <= '0;
      cand_nonzero_q <= '0;
      cand_two_q <= '0;
      cand_three_q <= '0;
      cand_first_q <= '0;
      cand_last_q <= '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        avail_q[p] <= '0;
        cand_count_q[p] <= '0;
      end
    end else begin
      cand_fresh_q <= !commit;
      for (int p = 0; p < PARTITIONS; p++) begin
        avail_q[p] <= commit ? avail_taken[p] : avail_kept[p];
        if (word_q[p] && word_last_q[p]) begin
          trailer_q[p] <= 1'b1;
        end
        cand_count_q[p] <= (avail_q[p] > AVAIL_BITS'(255)) ? 8'd255 : avail_q[p][7:0];
        cand_nonzero_q[p] <= (avail_q[p] != '0);
        cand_two_q[p] <= (avail_q[p] > AVAIL_BITS'(1));
        cand_three_q[p] <= (avail_q[p] > AVAIL_BITS'(2));
        cand_first_q[p] <= !started_q[p] && (avail_q[p] != '0);
        cand_last_q[p] <= trailer_q[p] && (avail_q[p] != '0) && (avail_q[p] <= AVAIL_BITS'(255));
      end
      if (commit) begin
        started_q <= started_q | cand_nonzero_q;
        finished_q <= finished_q | cand_last_q;
      end
    end
  end

  // beat issue
  logic                   data_ready;
  logic [WORD_BITS-1:0]   word0;
  logic [WORD_BITS-1:0]   word1;
  logic [WORD_BITS-1:0]   data0;
  logic [WORD_BITS-1:0]   data1;
  logic [WORD_BITS-1:0]   snapshot_word;

  assign data_ready = abort_q
                      || ((slot0_q != SLOT_DATA || (|(grant0_q & has_one)))
                          && (slot1_q != SLOT_DATA || (second_q ? (|(grant0_q & has_two)) : (|(grant1_q & has_one)))));
  assign issue = plan_valid_q && out_free && data_ready;
  assign popping = issue && !abort_q;

  assign snapshot_word = {64'd0, number_q, key_q, 8'(PARTITIONS), 8'(LANES), SNAP_VERSION, SNAP_MAGIC};

  always_comb begin
    data0 = '0;
    data1 = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      data0 = data0 | ({WORD_BITS{grant0_q[p]}} & head_word[p]);
      data1 = data1 | ({WORD_BITS{grant1_q[p] && !second_q}} & head_word[p])
                    | ({WORD_BITS{grant1_q[p] && second_q}} & second_word[p]);
    end
    if (abort_q) begin
      data0 = '0;
      data1 = '0;
    end
    case (slot0_q)
      SLOT_DATA:     word0 = data0;
      SLOT_HEADER:   word0 = header_slot;
      SLOT_SNAPSHOT: word0 = snapshot_word;
      default:       word0 = '0;
    endcase
    case (slot1_q)
      SLOT_DATA:     word1 = data1;
      SLOT_HEADER:   word1 = header_slot;
      SLOT_SNAPSHOT: word1 = snapshot_word;
      default:       word1 = '0;
    endcase
  end

  // Output buffer of two entries. mem_wr_ready reaches only the read pointer and the valid flops, and the pin's
  // data is the entry at the registered read pointer, so no gate enable and no data select sees the port. The
  // issue above sees registered state alone, which makes this the registered ready of the port.
  logic [1:0]             entry_valid_q;
  logic [1:0]             entry_last_q;
  logic [2*WORD_BITS-1:0] \entry_data_q[0] ;
  logic [2*WORD_BITS-1:0] \entry_data_q[1] ;
  logic                   out_write_q;
  logic                   out_read_q;
  logic                   out_valid_q;
  logic                   port_valid_q;
  logic                   transfer_q;
  logic                   transfer_last_q;
  logic [1:0]             entry_valid_next;
  logic                   out_read_next;
  logic [7:0]             out_read_select_q;
  logic                   head_if_transfer;
  logic                   head_if_held;

  assign out_free = !(entry_valid_q[0] && entry_valid_q[1]);
  assign transfer = out_valid_q && mem_wr_ready;

  // An issued beat goes into the free entry at out_write_q, which is never the entry that transfers in that cycle.
  always_comb begin
    entry_valid_next = entry_valid_q;
    if (transfer) begin
      entry_valid_next[out_read_q] = 1'b0;
    end
    if (issue) begin
      entry_valid_next[out_write_q] = 1'b1;
    end
  end

  assign out_read_next = out_read_q ^ transfer;

  // the head's next valid with the port's ready as the last select, since the ready arrives late in the cycle
  assign head_if_transfer = entry_valid_q[!out_read_q] || (issue && out_write_q == !out_read_q);
  assign head_if_held = out_valid_q || issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_last_q <= '0;
      out_write_q <= 1'b0;
      out_read_q <= 1'b0;
      out_read_select_q <= '0;
      out_valid_q <= 1'b0;
      port_valid_q <= 1'b0;
      transfer_q <= 1'b0;
      transfer_last_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      if (issue) begin
        entry_last_q[out_write_q] <= plan_last_q || cut;
      end
      out_write_q <= out_write_q ^ issue;
      out_read_q <= out_read_next;
      out_read_select_q <= {8{out_read_next}};
      out_valid_q <= transfer ? head_if_transfer : head_if_held;
      port_valid_q <= transfer ? head_if_transfer : head_if_held;
      transfer_q <= transfer;
      transfer_last_q <= entry_last_q[out_read_q];
    end
  end

  // Each entry is written in every cycle in which it is free, from its valid flop alone. A value written without
  // a beat is never read, because only an issue into the entry sets its valid flop, in a cycle in which the entry
  // is written. The two entries are two registers, not an array: they are written on two gated clocks, and an
  // array written on two clocks reads as a memory with two write clocks, which a reading that maps memories to
  // registers cannot map. Their escaped names are those of the array's elements, so that the netlist and the
  // register names of the constraints and reports stay as they were.
  for (genvar e = 0; e < 2; e++) begin : gen_out
    logic out_clk;

    sre_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (!entry_valid_q[e] || !rst_n),
      .test_enable (scan_en),
      .clk_gated   (out_clk)
    );

    if (e == 0) begin : gen_entry0
      always_ff @(posedge out_clk) \entry_data_q[0]  <= {word1, word0};
    end else begin : gen_entry1
      always_ff @(posedge out_clk) \entry_data_q[1]  <= {word1, word0};
    end
  end

  assign mem_wr_valid = port_valid_q;

  // The pin's data select has a copy of the read pointer for each 32 bits: one register drove the 256 selects
  // through four levels of buffers and missed the port budget by 20 ps at SS (run T25).
  for (genvar g = 0; g < 8; g++) begin : gen_port_select
    assign mem_wr_data[32*g +: 32] = out_read_select_q[g] ? \entry_data_q[1] [32*g +: 32]
                                                          : \entry_data_q[0] [32*g +: 32];
  end

  // snapshot figures
  logic [15:0] beats_q;
  logic [15:0] cycles_q;
  logic [15:0] snap_beats_q;
  logic [15:0] snap_cycles_q;
  logic        done_q;
  logic        aborted_q;

  // A header beat that issues under the abort is the last beat, and its header is the aborted final header. A
  // final header that issued before the abort leaves the flag clear.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      aborted_q <= 1'b0;
    end else if (cut && out_free) begin
      aborted_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      abort_q <= 1'b0;
      key_q <= '0;
      number_q <= '0;
      beats_q <= '0;
      cycles_q <= '0;
      snap_beats_q <= '0;
      snap_cycles_q <= '0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        running_q <= 1'b1;
        abort_q <= 1'b0;
        key_q <= start_key;
        number_q <= start_number;
        beats_q <= '0;
        // the count starts at the pin, two cycles before the arbiter accepts the start
        cycles_q <= 16'd3;
      end else if (running_q) begin
        if (abort) begin
          abort_q <= 1'b1;
        end
        if (cycles_q != 16'hFFFF) begin
          cycles_q <= cycles_q + 16'd1;
        end
        if (transfer_q && beats_q != 16'hFFFF) begin
          beats_q <= beats_q + 16'd1;
        end
        // the transfer is seen a cycle late, so the cycle count is taken back by one
        if (transfer_q && transfer_last_q) begin
          running_q <= 1'b0;
          done_q <= 1'b1;
          snap_beats_q <= (beats_q != 16'hFFFF) ? beats_q + 16'd1 : beats_q;
          snap_cycles_q <= cycles_q - 16'd1;
        end
      end
    end
  end

  assign done = done_q;
  assign aborted = aborted_q;
  assign snap_beats = snap_beats_q;
  assign snap_cycles = snap_cycles_q;

endmodule
