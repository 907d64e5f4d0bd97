package sre_model_pkg;

  import sre_pkg::*;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [2*WORD_BITS-1:0] beat_t;
  typedef logic [7:0] byte_t;
  typedef word_t word_queue_t[$];
  typedef beat_t beat_queue_t[$];
  typedef byte_t byte_queue_t[$];
  typedef logic [63:0] counts_t;

  localparam int BYTES = WORD_BITS / 8;
  localparam int FRAME_WORDS_MAX = 2 + (CHAIN_LENGTH * (BYTES + 2) + 4 + BYTES - 1) / BYTES;

  // restore outcome of one partition
  typedef struct packed {
    bit fmt;
    bit crc;
    bit refused;
  } frame_error_t;

  // pseudo-random numbers shared by the bench and the case generator
  // every function stays out of line, since inlined copies at each call in the bench grew its C++ past 80 MB
  function automatic logic [31:0] hash32(logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] hash3(int seed, int a, int b);
    /*verilator no_inline_task*/
    return hash32(hash32(hash32(seed) ^ a) ^ (b * 32'h9e3779b9));
  endfunction

  // a word with the given number of nonzero bytes at hashed positions
  function automatic word_t sparse_word(int seed, int partition, int index, int nonzero);
    /*verilator no_inline_task*/
    word_t word;
    int start;
    int stride;
    int position;
    logic [31:0] random;
    word = '0;
    start = hash3(seed, partition, index) % BYTES;
    stride = 2 * (hash3(seed + 1, partition, index) % (BYTES / 2)) + 1;
    for (int i = 0; i < nonzero && i < BYTES; i++) begin
      position = (start + i * stride) % BYTES;
      random = hash3(seed ^ 32'h5bd1e995, partition * CHAIN_LENGTH + index, position);
      word[8*position +: 8] = (random[7:0] == 8'h00) ? 8'h01 : random[7:0];
    end
    return word;
  endfunction

  function automatic word_t random_word(int seed, int partition, int index);
    /*verilator no_inline_task*/
    word_t word;
    for (int i = 0; i < WORD_BITS / 32; i++) word[32*i +: 32] = hash3(seed, partition * CHAIN_LENGTH + index, i);
    return word;
  endfunction

  // crc-32
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, byte_t data);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_of_bytes(byte_queue_t data);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[i]) crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  function automatic logic [31:0] crc32_of_words(word_queue_t words, int count);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int w = 0; w < count; w++) begin
      for (int i = 0; i < BYTES; i++) crc = crc32_byte(crc, words[w][8*i +: 8]);
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] byte_mask(word_t word);
    /*verilator no_inline_task*/
    logic [15:0] mask;
    for (int i = 0; i < BYTES; i++) mask[i] = (word[8*i +: 8] != 8'h00);
    return mask;
  endfunction

  function automatic word_t trailer_word(logic [31:0] crc, int count, bit key);
    /*verilator no_inline_task*/
    word_t word;
    word = '0;
    word[31:0] = crc;
    word[47:32] = count[15:0];
    word[48] = key;
    return word;
  endfunction

  // token bytes to words, padding and trailer
  function automatic word_queue_t pack_frame(byte_queue_t tokens, bit key);
    /*verilator no_inline_task*/
    word_queue_t frame;
    word_t word;
    while (tokens.size() % BYTES != 0) tokens.push_back(8'h00);
    for (int w = 0; w < tokens.size() / BYTES; w++) begin
      for (int i = 0; i < BYTES; i++) word[8*i +: 8] = tokens[w * BYTES + i];
      frame.push_back(word);
    end
    frame.push_back(trailer_word(crc32_of_words(frame, frame.size()), frame.size(), key));
    return frame;
  endfunction

  function automatic void push_run(ref byte_queue_t tokens, input int run);
    /*verilator no_inline_task*/
    tokens.push_back(8'h00);
    tokens.push_back(8'h00);
    tokens.push_back(run[7:0]);
    tokens.push_back(run[15:8]);
  endfunction

  // frame encoding
  function automatic byte_queue_t encode_tokens(word_t state[CHAIN_LENGTH], word_t checkpoint[CHAIN_LENGTH], bit key,
                                                int count = CHAIN_LENGTH);
    /*verilator no_inline_task*/
    byte_queue_t tokens;
    word_t delta;
    logic [15:0] mask;
    int run;
    run = 0;
    for (int k = 0; k < count; k++) begin
      delta = key ? state[k] : state[k] ^ checkpoint[k];
      if (delta == '0) begin
        run++;
      end else begin
        if (run > 0) push_run(tokens, run);
        run = 0;
        mask = byte_mask(delta);
        tokens.push_back(mask[7:0]);
        tokens.push_back(mask[15:8]);
        for (int i = 0; i < BYTES; i++) if (mask[i]) tokens.push_back(delta[8*i +: 8]);
      end
    end
    if (run > 0) push_run(tokens, run);
    push_run(tokens, 0);
    return tokens;
  endfunction

  function automatic word_queue_t encode_frame(word_t state[CHAIN_LENGTH], word_t checkpoint[CHAIN_LENGTH], bit key);
    /*verilator no_inline_task*/
    return pack_frame(encode_tokens(state, checkpoint, key), key);
  endfunction

  // corruption helpers for restore inputs
  function automatic word_queue_t reseal_frame(word_queue_t frame);
    /*verilator no_inline_task*/
    bit key;
    key = frame[frame.size() - 1][48];
    frame[frame.size() - 1] = trailer_word(crc32_of_words(frame, frame.size() - 1), frame.size() - 1, key);
    return frame;
  endfunction

  function automatic byte_t frame_byte(word_queue_t frame, int offset);
    /*verilator no_inline_task*/
    return frame[offset / BYTES][8 * (offset % BYTES) +: 8];
  endfunction

  function automatic void set_frame_byte(ref word_queue_t frame, input int offset, input byte_t value);
    /*verilator no_inline_task*/
    frame[offset / BYTES][8 * (offset % BYTES) +: 8] = value;
  endfunction

  // byte offsets of the tokens, with the mask of each (zero for runs and the end token)
  function automatic void token_starts(input word_queue_t frame, output int starts[$], output logic [15:0] masks[$]);
    /*verilator no_inline_task*/
    int position;
    int length;
    logic [15:0] mask;
    starts = {};
    masks = {};
    length = (frame.size() - 1) * BYTES;
    position = 0;
    while (position + 4 <= length) begin
      mask = {frame_byte(frame, position + 1), frame_byte(frame, position)};
      starts.push_back(position);
      masks.push_back(mask);
      if (mask != 0) begin
        position += 2 + $countones(mask);
      end else begin
        if (frame_byte(frame, position + 2) == 0 && frame_byte(frame, position + 3) == 0) break;
        position += 4;
      end
    end
  endfunction

  // frame decoding with the restore error rules
  function automatic void decode_frame(input word_queue_t frame, input bit key, input bit checkpoint_valid,
                                       input word_t checkpoint[CHAIN_LENGTH], output word_t words[CHAIN_LENGTH],
                                       output bit load[CHAIN_LENGTH], output frame_error_t error);
    /*verilator no_inline_task*/
    byte_queue_t data;
    word_t trailer;
    word_t delta;
    logic [15:0] mask;
    int length;
    int position;
    int k;
    int run;
    int pad_end;
    bit ended;

    error = '0;
    for (int i = 0; i < CHAIN_LENGTH; i++) begin
      words[i] = '0;
      load[i] = 1'b0;
    end
    if (!key && !checkpoint_valid) begin
      error.refused = 1'b1;
      return;
    end
    if (frame.size() == 0) begin
      error.fmt = 1'b1;
      return;
    end

    for (int w = 0; w < frame.size() - 1; w++) begin
      for (int i = 0; i < BYTES; i++) data.push_back(frame[w][8*i +: 8]);
    end
    length = data.size();
    position = 0;
    k = 0;
    ended = 1'b0;

    while (!ended) begin
      if (position + 2 > length) begin
        error.fmt = 1'b1;
        break;
      end
      mask = {data[position + 1], data[position]};
      if (mask != 16'h0000) begin
        if (position + 2 + $countones(mask) > length) begin
          error.fmt = 1'b1;
          break;
        end
        delta = '0;
        position += 2;
        for (int i = 0; i < BYTES; i++) begin
          if (mask[i]) begin
            delta[8*i +: 8] = data[position];
            position++;
          end
        end
        if (k < CHAIN_LENGTH) begin
          words[k] = key ? delta : delta ^ checkpoint[k];
          load[k] = 1'b1;
          k++;
        end else begin
          error.fmt = 1'b1;
        end
      end else begin
        if (position + 4 > length) begin
          error.fmt = 1'b1;
          break;
        end
        run = {data[position + 3], data[position + 2]};
        position += 4;
        if (run == 0) begin
          ended = 1'b1;
          if (k < CHAIN_LENGTH) error.fmt = 1'b1;
        end else if (k >= CHAIN_LENGTH) begin
          error.fmt = 1'b1;
        end else begin
          if (k + run > CHAIN_LENGTH) begin
            error.fmt = 1'b1;
            run = CHAIN_LENGTH - k;
          end
          for (int i = 0; i < run; i++) begin
            words[k] = key ? '0 : checkpoint[k];
            load[k] = 1'b1;
            k++;
          end
        end
      end
    end

    // padding and the word count up to the trailer
    if (ended) begin
      pad_end = ((position + BYTES - 1) / BYTES) * BYTES;
      for (int i = position; i < pad_end; i++) if (data[i] != 8'h00) error.fmt = 1'b1;
      if (length > pad_end) error.fmt = 1'b1;
    end

    trailer = frame[frame.size() - 1];
    if (trailer[47:32] != 16'(frame.size() - 1)) error.fmt = 1'b1;
    if (trailer[48] != key) error.fmt = 1'b1;
    if (trailer[127:49] != '0) error.fmt = 1'b1;
    if (trailer[31:0] != crc32_of_words(frame, frame.size() - 1)) error.crc = 1'b1;
  endfunction

  // header words
  function automatic logic [15:0] header_check(word_t header);
    /*verilator no_inline_task*/
    logic [15:0] check;
    check = HEADER_CHECK_BASE;
    for (int i = 0; i < 7; i++) check ^= header[16*i +: 16];
    return check;
  endfunction

  function automatic word_t snapshot_header(logic [7:0] key_flags, logic [15:0] number);
    /*verilator no_inline_task*/
    word_t header;
    header = '0;
    header[15:0] = SNAP_MAGIC;
    header[23:16] = SNAP_VERSION;
    header[31:24] = 8'(LANES);
    header[39:32] = 8'(PARTITIONS);
    header[47:40] = key_flags;
    header[63:48] = number;
    return header;
  endfunction

  function automatic word_t frame_header(counts_t counts, logic [7:0] first, logic [7:0] last, logic [7:0] key,
                                         logic [15:0] number, bit final_flag, bit aborted);
    /*verilator no_inline_task*/
    word_t header;
    header = '0;
    header[63:0] = counts;
    header[71:64] = first;
    header[79:72] = last;
    header[87:80] = key;
    header[103:88] = number;
    header[104] = final_flag;
    header[105] = aborted;
    header[127:112] = header_check(header);
    return header;
  endfunction

  function automatic bit frame_header_valid(word_t header, logic [15:0] number);
    /*verilator no_inline_task*/
    return header[127:112] == header_check(header) && header[111:106] == '0 && header[103:88] == number;
  endfunction

  function automatic bit snapshot_header_valid(word_t header);
    /*verilator no_inline_task*/
    return header[15:0] == SNAP_MAGIC && header[23:16] == SNAP_VERSION && header[31:24] == 8'(LANES) &&
           header[39:32] == 8'(PARTITIONS);
  endfunction

  // segmentations
  function automatic counts_t counts_pack(int count[PARTITIONS]);
    /*verilator no_inline_task*/
    counts_t counts;
    for (int p = 0; p < PARTITIONS; p++) counts[8*p +: 8] = count[p][7:0];
    return counts;
  endfunction

  // every segment takes up to chunk words of each partition
  function automatic void segments_even(input word_queue_t frames[PARTITIONS], input int chunk,
                                        output counts_t segments[$]);
    /*verilator no_inline_task*/
    int remaining[PARTITIONS];
    int count[PARTITIONS];
    bit more;
    segments = {};
    for (int p = 0; p < PARTITIONS; p++) remaining[p] = frames[p].size();
    do begin
      more = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        count[p] = remaining[p] < chunk ? remaining[p] : chunk;
        remaining[p] -= count[p];
        if (count[p] > 0) more = 1'b1;
      end
      if (more) segments.push_back(counts_pack(count));
    end while (more);
  endfunction

  function automatic void segments_random(input word_queue_t frames[PARTITIONS], input int seed,
                                          output counts_t segments[$]);
    /*verilator no_inline_task*/
    int remaining[PARTITIONS];
    int count[PARTITIONS];
    int total;
    int draw;
    segments = {};
    for (int p = 0; p < PARTITIONS; p++) remaining[p] = frames[p].size();
    draw = 0;
    forever begin
      total = 0;
      for (int p = 0; p < PARTITIONS; p++) total += remaining[p];
      if (total == 0) break;
      total = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        count[p] = hash3(seed, draw, p) % 40;
        if (count[p] > remaining[p]) count[p] = remaining[p];
        total += count[p];
      end
      draw++;
      if (total == 0) continue;
      for (int p = 0; p < PARTITIONS; p++) remaining[p] -= count[p];
      segments.push_back(counts_pack(count));
    end
  endfunction

  // stream words from frames and a segmentation, final header and filler included
  function automatic word_queue_t build_stream(word_queue_t frames[PARTITIONS], counts_t segments[$],
                                               logic [7:0] key_flags, logic [15:0] number);
    /*verilator no_inline_task*/
    word_queue_t stream;
    int sent[PARTITIONS];
    int left[PARTITIONS];
    logic [7:0] first;
    logic [7:0] last;
    bit more;
    stream.push_back(snapshot_header(key_flags, number));
    for (int p = 0; p < PARTITIONS; p++) sent[p] = 0;
    foreach (segments[s]) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        left[p] = segments[s][8*p +: 8];
        first[p] = left[p] > 0 && sent[p] == 0;
        last[p] = left[p] > 0 && sent[p] + left[p] == frames[p].size();
      end
      stream.push_back(frame_header(segments[s], first, last, key_flags, 16'(s), 1'b0, 1'b0));
      do begin
        more = 1'b0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (left[p] > 0) begin
            stream.push_back(sent[p] < frames[p].size() ? frames[p][sent[p]] : '0);
            sent[p]++;
            left[p]--;
            more = 1'b1;
          end
        end
      end while (more);
    end
    stream.push_back(frame_header('0, '0, '0, key_flags, 16'(segments.size()), 1'b1, 1'b0));
    return stream;
  endfunction

  function automatic beat_queue_t words_to_beats(word_queue_t stream);
    /*verilator no_inline_task*/
    beat_queue_t beats;
    if (stream.size() % 2 != 0) stream.push_back('0);
    for (int i = 0; i < stream.size(); i += 2) beats.push_back({stream[i + 1], stream[i]});
    return beats;
  endfunction

  function automatic word_queue_t beats_to_words(beat_queue_t beats);
    /*verilator no_inline_task*/
    word_queue_t stream;
    foreach (beats[i]) begin
      stream.push_back(beats[i][WORD_BITS-1:0]);
      stream.push_back(beats[i][2*WORD_BITS-1:WORD_BITS]);
    end
    return stream;
  endfunction

  // snapshot stream check; with aborted allowed, counted words may be filler after the cut
  function automatic string parse_stream(input beat_queue_t beats, input bit aborted_allowed,
                                         output word_queue_t frames[PARTITIONS], output logic [7:0] key_flags,
                                         output logic [15:0] number, output bit aborted);
    /*verilator no_inline_task*/
    word_queue_t stream;
    word_t header;
    int position;
    int segment;
    int left[PARTITIONS];
    bit started[PARTITIONS];
    bit finished[PARTITIONS];
    bit more;

    aborted = 1'b0;
    key_flags = '0;
    number = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      frames[p] = {};
      started[p] = 1'b0;
      finished[p] = 1'b0;
    end
    stream = beats_to_words(beats);
    if (stream.size() < 2) return "stream shorter than one beat";

    header = stream[0];
    if (!snapshot_header_valid(header)) return $sformatf("snapshot header %h", header);
    if (header[127:64] != '0) return $sformatf("snapshot header zero field %h", header);
    key_flags = header[47:40];
    number = header[63:48];
    position = 1;
    segment = 0;

    forever begin
      if (position >= stream.size()) return $sformatf("stream ends before the final header (%0d words)", position);
      header = stream[position];
      position++;
      if (header[127:112] != header_check(header)) return $sformatf("header %0d check: %h", segment, header);
      if (header[111:106] != '0) return $sformatf("header %0d zero field: %h", segment, header);
      if (header[103:88] != 16'(segment)) return $sformatf("header %0d number: %h", segment, header);
      if (header[87:80] != key_flags) return $sformatf("header %0d key flags: %h", segment, header);
      if (header[104]) begin
        if (header[79:0] != '0) return $sformatf("final header counts or flags: %h", header);
        aborted = header[105];
        if (aborted && !aborted_allowed) return "aborted final header";
        break;
      end
      if (header[105]) return $sformatf("aborted flag without final: %h", header);
      if (header[63:0] == '0) return $sformatf("header %0d counts no word", segment);
      for (int p = 0; p < PARTITIONS; p++) begin
        left[p] = header[8*p +: 8];
        if (left[p] > 0 && finished[p]) return $sformatf("header %0d counts words of partition %0d after its trailer", segment, p);
        if (header[64 + p] != (left[p] > 0 && !started[p])) return $sformatf("header %0d first flag of partition %0d", segment, p);
        if (header[72 + p] && left[p] == 0) return $sformatf("header %0d last flag without words, partition %0d", segment, p);
        if (left[p] > 0) started[p] = 1'b1;
        if (header[72 + p]) finished[p] = 1'b1;
      end
      do begin
        more = 1'b0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (left[p] > 0) begin
            if (position >= stream.size()) return $sformatf("stream ends inside segment %0d", segment);
            frames[p].push_back(stream[position]);
            position++;
            left[p]--;
            more = 1'b1;
          end
        end
      end while (more);
      segment++;
    end

    if (stream.size() - position > 1) return $sformatf("%0d words after the final header", stream.size() - position);
    if (stream.size() - position == 1 && stream[position] != '0) return $sformatf("filler word %h", stream[position]);
    if (!aborted) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!finished[p]) return $sformatf("partition %0d has no last flag", p);
      end
    end
    return "";
  endfunction

  // restore splitter: the words each partition receives, stream errors, and whether the memory ran dry
  function automatic void split_stream(input beat_queue_t beats, input int restore_beats,
                                       output word_queue_t frames[PARTITIONS], output logic [7:0] key_flags,
                                       output bit stream_error, output bit starved);
    /*verilator no_inline_task*/
    word_queue_t stream;
    word_t header;
    int position;
    int segment;
    int left[PARTITIONS];
    bit finished[PARTITIONS];
    bit more;
    bit final_seen;
    bit short_memory;

    stream_error = 1'b0;
    starved = 1'b0;
    key_flags = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      frames[p] = {};
      finished[p] = 1'b0;
    end
    while (beats.size() > restore_beats) void'(beats.pop_back());
    short_memory = beats.size() < restore_beats;
    stream = beats_to_words(beats);
    if (stream.size() == 0) begin
      starved = 1'b1;
      return;
    end
    if (!snapshot_header_valid(stream[0])) begin
      stream_error = 1'b1;
      return;
    end
    position = 1;
    segment = 0;
    final_seen = 1'b0;
    while (!stream_error && !starved && !final_seen) begin
      if (position >= stream.size()) begin
        if (short_memory) starved = 1'b1;
        else stream_error = 1'b1;
        break;
      end
      header = stream[position];
      position++;
      if (!frame_header_valid(header, 16'(segment))) begin
        stream_error = 1'b1;
        break;
      end
      if (header[104]) begin
        final_seen = 1'b1;
        if (header[105] || header[79:0] != '0) stream_error = 1'b1;
        break;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        left[p] = header[8*p +: 8];
        if (header[64 + p] != (left[p] > 0 && frames[p].size() == 0)) stream_error = 1'b1;
        if (header[72 + p] && left[p] == 0) stream_error = 1'b1;
        if (left[p] > 0 && finished[p]) stream_error = 1'b1;
      end
      do begin
        more = 1'b0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (left[p] > 0 && !stream_error && !starved) begin
            if (position >= stream.size()) begin
              if (short_memory) starved = 1'b1;
              else stream_error = 1'b1;
            end else begin
              if (frames[p].size() == 0) key_flags[p] = header[80 + p];
              frames[p].push_back(stream[position]);
              position++;
              left[p]--;
              if (left[p] == 0 && header[72 + p]) finished[p] = 1'b1;
              more = 1'b1;
            end
          end
        end
      end while (more && !stream_error && !starved);
      segment++;
    end
    if (final_seen) begin
      for (int p = 0; p < PARTITIONS; p++) if (!finished[p]) stream_error = 1'b1;
      if (stream.size() - position > 1) stream_error = 1'b1;
      if (stream.size() - position == 1 && stream[position] != '0) stream_error = 1'b1;
    end
  endfunction

endpackage
