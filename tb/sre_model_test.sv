module sre_model_test;

  import sre_pkg::*;
  import sre_model_pkg::*;

  int failures = 0;

  task automatic check(bit condition, string what);
    if (!condition) begin
      failures++;
      $error("model test: %s", what);
    end
  endtask

  function automatic byte_queue_t text_bytes(string text);
    byte_queue_t data;
    for (int i = 0; i < text.len(); i++) data.push_back(text[i]);
    return data;
  endfunction

  function automatic bit same_frame(word_queue_t a, word_queue_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  word_t zero[CHAIN_LENGTH];
  word_t state[CHAIN_LENGTH];
  word_t other[CHAIN_LENGTH];
  word_t words[CHAIN_LENGTH];
  bit load[CHAIN_LENGTH];
  word_queue_t frame;
  word_queue_t bad;
  word_queue_t frames[PARTITIONS];
  word_queue_t parsed[PARTITIONS];
  word_queue_t stream;
  beat_queue_t beats;
  counts_t segments[$];
  frame_error_t error;
  int starts[$];
  logic [15:0] masks[$];
  logic [7:0] key_flags;
  logic [15:0] number;
  bit aborted;
  bit stream_error;
  bit starved;
  string message;
  int loaded;

  initial begin
    // crc-32 check values
    check(crc32_of_bytes(text_bytes("123456789")) == 32'hCBF43926, "crc32 of 123456789");
    check(crc32_of_bytes(text_bytes("The quick brown fox jumps over the lazy dog")) == 32'h414FA339, "crc32 of fox");
    check(crc32_of_bytes(text_bytes("")) == 32'h00000000, "crc32 of nothing");

    // frame sizes
    foreach (zero[k]) zero[k] = '0;
    frame = encode_frame(zero, zero, 1'b1);
    check(frame.size() == 2, $sformatf("empty frame is %0d words", frame.size()));
    check(frame[0] == {64'd0, 16'd0, 16'd512, 16'd0}, $sformatf("empty frame word %h", frame[0]));
    foreach (state[k]) state[k] = sparse_word(1, 0, k, 2);
    frame = encode_frame(state, zero, 1'b1);
    check(frame.size() == 130, $sformatf("4:1 frame is %0d words", frame.size()));
    foreach (state[k]) state[k] = sparse_word(2, 0, k, 16);
    frame = encode_frame(state, zero, 1'b1);
    check(frame.size() == 578, $sformatf("raw frame is %0d words", frame.size()));
    foreach (state[k]) state[k] = sparse_word(3, 0, k, 9);
    frame = encode_frame(state, zero, 1'b1);
    check(frame.size() == 354, $sformatf("9-byte frame is %0d words", frame.size()));
    check(frame[frame.size() - 1][48] == 1'b1 && frame[frame.size() - 1][47:32] == 353, "trailer fields");

    // round trips, key and delta
    for (int seed = 0; seed < 6; seed++) begin
      foreach (state[k]) state[k] = (hash3(seed, 1, k) % 3 == 0) ? '0 : sparse_word(seed, 1, k, hash3(seed, 2, k) % 17);
      foreach (other[k]) other[k] = (hash3(seed, 3, k) % 2 == 0) ? state[k] : random_word(seed, 2, k);
      frame = encode_frame(state, zero, 1'b1);
      decode_frame(frame, 1'b1, 1'b0, zero, words, load, error);
      check(error == '0, $sformatf("key round trip %0d errors", seed));
      foreach (words[k]) check(load[k] && words[k] == state[k], $sformatf("key round trip %0d word %0d", seed, k));
      frame = encode_frame(other, state, 1'b0);
      decode_frame(frame, 1'b0, 1'b1, state, words, load, error);
      check(error == '0, $sformatf("delta round trip %0d errors", seed));
      foreach (words[k]) check(load[k] && words[k] == other[k], $sformatf("delta round trip %0d word %0d", seed, k));
    end

    // refused delta
    decode_frame(frame, 1'b0, 1'b0, state, words, load, error);
    check(error.refused && !error.fmt && !error.crc, "delta without checkpoint is refused");
    loaded = 0;
    foreach (load[k]) loaded += load[k];
    check(loaded == 0, "refused frame loads nothing");

    // corruptions
    foreach (state[k]) state[k] = (k % 5 == 0) ? '0 : sparse_word(7, 0, k, 1 + k % 6);
    frame = encode_frame(state, zero, 1'b1);
    token_starts(frame, starts, masks);

    bad = frame;
    foreach (masks[i]) begin
      if ($countones(masks[i]) >= 2) begin
        set_frame_byte(bad, starts[i], masks[i][7:0] & (masks[i][7:0] - 8'd1));
        set_frame_byte(bad, starts[i] + 1, masks[i][7:0] == 0 ? masks[i][15:8] & (masks[i][15:8] - 8'd1) : masks[i][15:8]);
        break;
      end
    end
    bad = reseal_frame(bad);
    decode_frame(bad, 1'b1, 1'b0, zero, words, load, error);
    check(error.fmt && !error.crc, "cleared mask bit gives a format error");

    bad = frame;
    foreach (masks[i]) begin
      if (masks[i] == 0) begin
        set_frame_byte(bad, starts[i] + 2, frame_byte(bad, starts[i] + 2) ^ 8'h04);
        break;
      end
    end
    bad = reseal_frame(bad);
    decode_frame(bad, 1'b1, 1'b0, zero, words, load, error);
    check(error.fmt && !error.crc, "flipped run count gives a format error");

    bad = pack_frame(encode_tokens(state, zero, 1'b1, 300), 1'b1);
    decode_frame(bad, 1'b1, 1'b0, zero, words, load, error);
    check(error.fmt && !error.crc, "early end gives a format error");
    check(load[299] && !load[300] && words[299] == state[299], "early end loads words before the end only");

    bad = frame;
    bad.insert(bad.size() - 1, '0);
    bad = reseal_frame(bad);
    decode_frame(bad, 1'b1, 1'b0, zero, words, load, error);
    check(error.fmt && !error.crc, "surplus word gives a format error");

    bad = frame;
    repeat (10) bad.delete(bad.size() - 2);
    bad = reseal_frame(bad);
    decode_frame(bad, 1'b1, 1'b0, zero, words, load, error);
    check(error.fmt && !error.crc, "truncated frame gives a format error");

    bad = frame;
    set_frame_byte(bad, starts[3] + 2, frame_byte(bad, starts[3] + 2) ^ 8'h20);
    decode_frame(bad, 1'b1, 1'b0, zero, words, load, error);
    check(!error.fmt && error.crc, "flipped data byte gives a crc error");

    bad = frame;
    bad[bad.size() - 1][40] = ~bad[bad.size() - 1][40];
    decode_frame(bad, 1'b1, 1'b0, zero, words, load, error);
    check(error.fmt && !error.crc, "trailer count gives a format error");

    bad = frame;
    bad[bad.size() - 1][48] = 1'b0;
    decode_frame(bad, 1'b1, 1'b0, zero, words, load, error);
    check(error.fmt && !error.crc, "trailer key flag gives a format error");

    bad = frame;
    bad[bad.size() - 2][127:120] = 8'h11;
    bad = reseal_frame(bad);
    decode_frame(bad, 1'b1, 1'b0, zero, words, load, error);
    check(error.fmt && !error.crc, "nonzero padding gives a format error");

    // header check value
    check(frame_header_valid(frame_header(64'h0102030405060708, 8'hff, 8'h01, 8'h0f, 16'd5, 1'b0, 1'b0), 16'd5),
          "frame header check");
    check(!frame_header_valid(frame_header(64'h01, 8'h01, 8'h01, 8'h00, 16'd5, 1'b0, 1'b0), 16'd4),
          "frame header number");
    check(frame_header('0, '0, '0, '0, '0, 1'b0, 1'b0)[127:112] == 16'hC3A5, "check of an empty header");

    // stream round trips
    for (int seed = 0; seed < 4; seed++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        foreach (state[k]) state[k] = (hash3(seed, p, k) % 4 == 0) ? sparse_word(seed, p, k, p + 1) : '0;
        frames[p] = encode_frame(state, zero, 1'b1);
      end
      if (seed % 2 == 0) segments_even(frames, 1 + seed * 7, segments);
      else segments_random(frames, seed, segments);
      stream = build_stream(frames, segments, 8'hff, 16'(seed));
      beats = words_to_beats(stream);
      message = parse_stream(beats, 1'b0, parsed, key_flags, number, aborted);
      check(message == "", $sformatf("stream %0d: %s", seed, message));
      check(key_flags == 8'hff && number == 16'(seed) && !aborted, "stream header fields");
      for (int p = 0; p < PARTITIONS; p++) check(same_frame(parsed[p], frames[p]), $sformatf("stream %0d frame %0d", seed, p));
      split_stream(beats, beats.size(), parsed, key_flags, stream_error, starved);
      check(!stream_error && key_flags == 8'hff, $sformatf("split %0d", seed));
      for (int p = 0; p < PARTITIONS; p++) check(same_frame(parsed[p], frames[p]), $sformatf("split %0d frame %0d", seed, p));
      split_stream(beats, beats.size() - 1, parsed, key_flags, stream_error, starved);
      check(stream_error && !starved, "restore beats used up before the final header");
      split_stream(beats[0:beats.size() - 3], beats.size(), parsed, key_flags, stream_error, starved);
      check(!stream_error && starved, "memory runs dry before the restore beats");
      beats[0][255:240] = ~beats[0][255:240];
      split_stream(beats, beats.size(), parsed, key_flags, stream_error, starved);
      check(stream_error, "bad header check");
      message = parse_stream(beats, 1'b0, parsed, key_flags, number, aborted);
      check(message != "", "parser takes a bad header");
    end

    // parser rejects filler and a missing last flag
    stream = build_stream(frames, segments, 8'hff, 16'd0);
    if (stream.size() % 2 == 0) stream.insert(1, frame_header(64'h1, 8'h0, 8'h0, 8'hff, 16'd0, 1'b0, 1'b0));
    stream.push_back(128'h1);
    message = parse_stream(words_to_beats(stream), 1'b0, parsed, key_flags, number, aborted);
    check(message != "", "parser takes a nonzero filler");

    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL (%0d checks)", failures);
    $finish;
  end

endmodule
