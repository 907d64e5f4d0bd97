module sre_encoder
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic         frame_key,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  input  logic [127:0] in_ckpt,
  output logic         in_afull,
  output logic         grp_valid,
  output logic [4:0]   grp_len,
  output logic [175:0] grp_bytes,
  output logic         grp_end,
  input  logic         grp_ready
);

  localparam int DEPTH = 12;
  localparam int AFULL_ROOM = 6;

  // word index within the frame
  logic       frame_key_held;
  logic [8:0] word_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 9'd0;
      frame_key_held <= 1'b0;
    end else if (frame_start) begin
      word_index <= 9'd0;
      frame_key_held <= frame_key;
    end else if (in_valid) begin
      word_index <= word_index + 9'd1;
    end
  end

  // delta register
  logic         delta_valid;
  logic [127:0] delta;
  logic         delta_first;
  logic         delta_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    delta <= frame_key_held ? in_word : in_word ^ in_ckpt;
    delta_first <= word_index == 9'd0;
    delta_last <= word_index == 9'(CHAIN_LENGTH - 1);
  end

  // byte compaction by a tree of merges, each half placed after the bytes of the one below
  logic [15:0]  delta_mask;
  logic [127:0] merged_pair;
  logic [127:0] merged_quad;
  logic [127:0] merged_oct;
  logic [1:0]   pair_count [8];
  logic [2:0]   quad_count [4];
  logic [3:0]   oct_count [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      delta_mask[i] = |delta[8*i +: 8];
    end

    for (int g = 0; g < 8; g++) begin
      pair_count[g] = {1'b0, delta_mask[2*g]} + {1'b0, delta_mask[2*g+1]};
      merged_pair[16*g +: 16] = delta_mask[2*g] ? delta[16*g +: 16] : {8'd0, delta[16*g+8 +: 8]};
    end

    for (int g = 0; g < 4; g++) begin
      quad_count[g] = {1'b0, pair_count[2*g]} + {1'b0, pair_count[2*g+1]};
      merged_quad[32*g +: 32] = {16'd0, merged_pair[32*g +: 16]};
      for (int s = 0; s <= 2; s++) begin
        if (pair_count[2*g] == 2'(s)) begin
          merged_quad[32*g +: 32] = merged_quad[32*g +: 32] | ({16'd0, merged_pair[32*g+16 +: 16]} << (8*s));
        end
      end
    end

    for (int g = 0; g < 2; g++) begin
      oct_count[g] = {1'b0, quad_count[2*g]} + {1'b0, quad_count[2*g+1]};
      merged_oct[64*g +: 64] = {32'd0, merged_quad[64*g +: 32]};
      for (int s = 0; s <= 4; s++) begin
        if (quad_count[2*g] == 3'(s)) begin
          merged_oct[64*g +: 64] = merged_oct[64*g +: 64] | ({32'd0, merged_quad[64*g+32 +: 32]} << (8*s));
        end
      end
    end
  end

  logic         coded_valid;
  logic [127:0] coded_halves;
  logic [15:0]  coded_mask;
  logic [3:0]   coded_low_count [4];
  logic [3:0]   coded_high_count;
  logic         coded_first;
  logic         coded_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_valid <= 1'b0;
    end else begin
      coded_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    coded_halves <= merged_oct;
    coded_mask <= delta_mask;
    coded_low_count <= '{default: oct_count[0]};
    coded_high_count <= oct_count[1];
    coded_first <= delta_first;
    coded_last <= delta_last;
  end

  logic [127:0] compact;
  logic [4:0]   coded_count;

  // each copy of the lower count places a quarter of the upper bytes
  always_comb begin
    compact = {64'd0, coded_halves[63:0]};
    for (int j = 0; j < 8; j++) begin
      for (int s = 0; s <= 8; s++) begin
        if (coded_low_count[j / 2] == 4'(s)) begin
          compact[8*(j+s) +: 8] = compact[8*(j+s) +: 8] | coded_halves[64 + 8*j +: 8];
        end
      end
    end
  end

  assign coded_count = {1'b0, coded_low_count[0]} + {1'b0, coded_high_count};

  // zero-run count
  logic       coded_zero;
  logic [9:0] run_length;
  logic [9:0] run_before;
  logic       entry_write;

  assign coded_zero = coded_mask == 16'd0;
  assign run_before = coded_first ? 10'd0 : run_length;
  assign entry_write = coded_valid && (!coded_zero || coded_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_length <= 10'd0;
    end else if (coded_valid) begin
      if (coded_zero && !coded_last) begin
        run_length <= run_before + 10'd1;
      end else begin
        run_length <= 10'd0;
      end
    end
  end

  // groups as they will leave, a last data word sends its end token as a group of its own
  typedef struct packed {
    logic [175:0] bytes;
    logic [4:0]   len;
    logic         ends;
    logic         end_follows;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);
  localparam int COPY_BITS = (ENTRY_BITS + 3) / 4;

  entry_t write_entry;

  always_comb begin
    logic [31:0]  run_token;
    logic [143:0] data_token;
    data_token = {compact, coded_mask};
    if (coded_zero) begin
      run_token = {6'd0, run_before + 10'd1, 16'd0};
      write_entry.bytes = {144'd0, run_token};
      write_entry.len = 5'd8;
      write_entry.ends = 1'b1;
      write_entry.end_follows = 1'b0;
    end else begin
      run_token = {6'd0, run_before, 16'd0};
      if (run_before != 10'd0) begin
        write_entry.bytes = {data_token, run_token};
        write_entry.len = 5'd6 + coded_count;
      end else begin
        write_entry.bytes = {32'd0, data_token};
        write_entry.len = 5'd2 + coded_count;
      end
      write_entry.ends = 1'b0;
      write_entry.end_follows = coded_last;
    end
  end

  // group buffer
  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [ENTRY_BITS-1:0] head_bits;
  entry_t                head;
  logic [3:0]            write_pointer;
  logic [DEPTH-1:0]      read_select [4];
  logic [3:0]            entry_count;
  logic [3:0]            word_count;
  logic                  pop;
  logic                  tail;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_write && write_pointer == 4'(e)) begin
        entries[e] <= write_entry;
      end
    end
  end

  // each copy of the one-hot read pointer selects a quarter of the entry bits
  always_comb begin
    head_bits = '0;
    for (int i = 0; i < ENTRY_BITS; i++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (read_select[i / COPY_BITS][e]) begin
          head_bits[i] = head_bits[i] | entries[e][i];
        end
      end
    end
  end

  assign head = head_bits;

  // words held from in_valid until their group leaves
  logic       word_dropped;
  logic [3:0] word_count_next;

  assign word_dropped = coded_valid && !entry_write;
  assign word_count_next = word_count + {3'd0, in_valid} - {3'd0, word_dropped} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_select <= '{default: DEPTH'(1)};
      entry_count <= 4'd0;
      word_count <= 4'd0;
      in_afull <= 1'b0;
    end else begin
      if (entry_write) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        for (int c = 0; c < 4; c++) begin
          read_select[c] <= {read_select[c][DEPTH-2:0], read_select[c][DEPTH-1]};
        end
      end
      entry_count <= entry_count + {3'd0, entry_write} - {3'd0, pop};
      word_count <= word_count_next;
      in_afull <= word_count_next > 4'(DEPTH - AFULL_ROOM);
    end
  end

  // group register
  logic head_valid;
  logic load;

  assign head_valid = entry_count != 4'd0;
  assign load = head_valid && (!grp_valid || grp_ready);
  assign pop = load && !(head.end_follows && !tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 1'b0;
      grp_valid <= 1'b0;
    end else begin
      if (load) begin
        tail <= !pop;
      end
      if (!grp_valid || grp_ready) begin
        grp_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      grp_bytes <= tail ? 176'd0 : head.bytes;
      grp_len <= tail ? 5'd4 : head.len;
      grp_end <= tail || head.ends;
    end
  end

endmodule
