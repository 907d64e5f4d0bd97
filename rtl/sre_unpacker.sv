module sre_unpacker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  output logic         in_ready,
  input  logic         in_end,
  output logic         tok_valid,
  input  logic         tok_ready,
  output logic [1:0]   tok_kind,
  output logic [15:0]  tok_mask,
  output logic [127:0] tok_bytes,
  output logic [15:0]  tok_count,
  output logic         pad_err
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_RUN = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_FAULT = 2'd3;

  typedef enum logic [1:0] {
    PARSE,
    PAD,
    TAIL,
    STOP
  } state_t;

  state_t state;

  // input register
  logic         word_valid;
  logic [127:0] word;
  logic         word_take;
  logic         write;

  assign in_ready = !frame_start && (!word_valid || word_take);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      word_valid <= 1'b0;
    end else if (in_ready) begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      word <= in_word;
    end
  end

  // token shape at every byte of the incoming word
  logic [7:0]  last_byte;
  logic [15:0] word_nonzero;
  logic [4:0]  byte_ones [17];
  logic [1:0]  shape_carry [16];
  logic [3:0]  shape_next [16];
  logic [1:0]  shape_span [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word_nonzero[i] = |word[8*i +: 8];
      byte_ones[i + 1] = 5'($countones(word[8*i +: 8]));
    end
    byte_ones[0] = 5'($countones(last_byte));

    // shape j belongs to the token that starts at byte j - 1
    for (int j = 0; j < 16; j++) begin
      logic [4:0] ones;
      logic [4:0] length;
      logic [5:0] stop;
      ones = byte_ones[j] + byte_ones[j + 1];
      length = (ones == 5'd0) ? 5'd4 : ones + 5'd2;
      stop = 6'((j + 15) % 16) + {1'b0, length};
      shape_carry[j] = stop[5:4];
      shape_next[j] = stop[3:0];
      shape_span[j] = 2'((stop - 6'd1) >> 4);
    end
  end

  // window of three words
  logic [383:0] window;
  logic [47:0]  window_nonzero;
  logic [1:0]   token_carry [48];
  logic [3:0]   token_next [48];
  logic [1:0]   token_span [48];
  logic [2:0]   present;
  logic [2:0]   write_slot;

  assign write = word_valid && state == PARSE && !(|(present & write_slot));

  // a free slot takes the input register in every cycle, and only a real write marks it present
  logic [2:0] open_slot;

  assign open_slot = write_slot & ~present;

  always_ff @(posedge clk) begin
    if (write) begin
      last_byte <= word[127:120];
    end
    for (int s = 0; s < 3; s++) begin
      if (open_slot[s]) begin
        window[128*s +: 128] <= word;
        window_nonzero[16*s +: 16] <= word_nonzero;
        for (int j = 1; j < 16; j++) begin
          token_carry[16*s + j - 1] <= shape_carry[j];
          token_next[16*s + j - 1] <= shape_next[j];
          token_span[16*s + j - 1] <= shape_span[j];
        end
        token_carry[(16*s + 47) % 48] <= shape_carry[0];
        token_next[(16*s + 47) % 48] <= shape_next[0];
        token_span[(16*s + 47) % 48] <= shape_span[0];
      end
    end
  end

  // read offset
  logic [2:0] read_slot;
  logic [3:0] read_byte;
  logic [2:0] rotate_slot [4];
  logic [3:0] rotate_byte [4];
  logic [5:0] read_index;
  logic [1:0] read_carry;
  logic [3:0] read_next;
  logic [1:0] read_span;
  logic [2:0] ahead_one;
  logic [2:0] ahead_two;
  logic       fits;

  always_comb begin
    read_index = 6'd0;
    for (int s = 0; s < 3; s++) begin
      if (read_slot[s]) begin
        read_index = 6'(16 * s) | {2'b00, read_byte};
      end
    end
  end

  assign read_carry = token_carry[read_index];
  assign read_next = token_next[read_index];
  assign read_span = token_span[read_index];
  assign ahead_one = {read_slot[1:0], read_slot[2]};
  assign ahead_two = {read_slot[0], read_slot[2:1]};

  // the shape at byte 15 is only written with the next word, so that word must be there
  always_comb begin
    fits = |(present & read_slot);
    if (read_span != 2'd0 || read_byte == 4'd15) begin
      fits = fits && |(present & ahead_one);
    end
    if (read_span == 2'd2) begin
      fits = fits && |(present & ahead_two);
    end
  end

  // token at the read offset
  logic [143:0] rotated_bytes;
  logic [17:0]  rotated_nonzero;

  // each copy of the read offset rotates a quarter of the token bytes
  always_comb begin
    rotated_bytes = '0;
    rotated_nonzero = '0;
    for (int c = 0; c < 4; c++) begin
      logic [271:0] copy_bytes;
      logic [33:0]  copy_nonzero;
      logic [143:0] copy_rotated;
      logic [17:0]  copy_rotated_nonzero;
      copy_bytes = '0;
      copy_nonzero = '0;
      for (int s = 0; s < 3; s++) begin
        if (rotate_slot[c][s]) begin
          copy_bytes = copy_bytes | 272'({window[128*((s+2)%3) +: 128], window[128*((s+1)%3) +: 128], window[128*s +: 128]});
          copy_nonzero = copy_nonzero | 34'({window_nonzero[16*((s+2)%3) +: 16], window_nonzero[16*((s+1)%3) +: 16], window_nonzero[16*s +: 16]});
        end
      end
      copy_rotated = 144'(copy_bytes >> {rotate_byte[c], 3'b000});
      copy_rotated_nonzero = 18'(copy_nonzero >> rotate_byte[c]);
      for (int i = 0; i < 18; i++) begin
        if (i * 4 / 18 == c) begin
          rotated_bytes[8*i +: 8] = copy_rotated[8*i +: 8];
          rotated_nonzero[i] = copy_rotated_nonzero[i];
        end
      end
    end
  end

  logic [1:0] rotated_kind;

  always_comb begin
    if (rotated_nonzero[1:0] != 2'b00) begin
      rotated_kind = KIND_DATA;
    end else if (rotated_nonzero[3:2] != 2'b00) begin
      rotated_kind = KIND_RUN;
    end else begin
      rotated_kind = KIND_END;
    end
  end

  // padding after the end token
  logic pad_nonzero;

  always_comb begin
    pad_nonzero = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (5'(i) < 5'd16 - {1'b0, read_byte} && rotated_nonzero[i]) begin
        pad_nonzero = 1'b1;
      end
    end
    if (read_byte == 4'd0) begin
      pad_nonzero = 1'b0;
    end
  end

  // token queue of two
  logic [1:0]   queue_count;
  logic         issue;
  logic         fault;
  logic         push;
  logic         pop;
  logic [1:0]   spare_kind;
  logic [15:0]  spare_mask;
  logic [127:0] spare_bytes;
  logic [15:0]  spare_count;

  assign issue = state == PARSE && fits && queue_count != 2'd2;
  assign fault = state == PARSE && !fits && queue_count != 2'd2 && in_end && !word_valid;
  assign push = issue || fault;
  assign tok_valid = queue_count != 2'd0;
  assign pop = tok_valid && tok_ready;

  // the registers take the token at the offset whenever they are free, and push marks it valid
  logic head_free;
  logic spare_free;

  assign head_free = queue_count == 2'd0 || (queue_count == 2'd1 && pop);
  assign spare_free = queue_count == 2'd1 && !pop;

  always_ff @(posedge clk) begin
    if (head_free) begin
      tok_kind <= fault ? KIND_FAULT : rotated_kind;
      tok_mask <= rotated_bytes[15:0];
      tok_bytes <= rotated_bytes[143:16];
      tok_count <= rotated_bytes[31:16];
    end else if (pop) begin
      tok_kind <= spare_kind;
      tok_mask <= spare_mask;
      tok_bytes <= spare_bytes;
      tok_count <= spare_count;
    end
    if (spare_free) begin
      spare_kind <= fault ? KIND_FAULT : rotated_kind;
      spare_mask <= rotated_bytes[15:0];
      spare_bytes <= rotated_bytes[143:16];
      spare_count <= rotated_bytes[31:16];
    end
  end

  // offset, window and state
  logic [2:0] consumed;
  logic [2:0] written;

  always_comb begin
    consumed = 3'b000;
    written = write ? write_slot : 3'b000;
    if (issue && read_carry != 2'd0) begin
      consumed = read_slot;
      if (read_carry == 2'd2) begin
        consumed = consumed | ahead_one;
      end
    end
    if (state == PAD && read_byte != 4'd0) begin
      consumed = read_slot;
    end
    if (state == TAIL || state == STOP) begin
      consumed = 3'b111;
    end
  end

  logic [2:0] next_slot;
  logic [3:0] next_byte;

  always_comb begin
    next_slot = read_slot;
    next_byte = read_byte;
    if (issue) begin
      next_byte = read_next;
      if (read_carry == 2'd1) begin
        next_slot = ahead_one;
      end else if (read_carry == 2'd2) begin
        next_slot = ahead_two;
      end
    end
    if (state == PAD && read_byte != 4'd0) begin
      next_slot = ahead_one;
      next_byte = 4'd0;
    end
  end

  assign word_take = write || (word_valid && (state == TAIL || state == STOP));

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      state <= PARSE;
      read_slot <= 3'b001;
      read_byte <= 4'd0;
      rotate_slot <= '{default: 3'b001};
      rotate_byte <= '{default: 4'd0};
      write_slot <= 3'b001;
      present <= 3'b000;
      queue_count <= 2'd0;
      pad_err <= 1'b0;
    end else begin
      present <= (present & ~consumed) | written;
      read_slot <= next_slot;
      read_byte <= next_byte;
      for (int c = 0; c < 4; c++) begin
        rotate_slot[c] <= next_slot;
        rotate_byte[c] <= next_byte;
      end
      if (write) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};

      case (state)
        PARSE: begin
          if (issue) begin
            if (rotated_kind == KIND_END) begin
              state <= PAD;
            end
          end else if (fault) begin
            state <= STOP;
          end
        end
        PAD: begin
          if (pad_nonzero) begin
            pad_err <= 1'b1;
          end
          state <= TAIL;
        end
        TAIL: begin
          if (word_valid || present != 3'b000) begin
            pad_err <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
