`timescale 1ns / 1ps

module sre_unpacker_tb;

  typedef logic [7:0] byte_t;
  typedef logic [127:0] word_t;
  typedef byte_t byte_queue_t[$];
  typedef word_t word_queue_t[$];

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_RUN = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_FAULT = 2'd3;

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_MOSTLY_LOW = 2;
  localparam int READY_RANDOM = 3;

  typedef struct {
    logic [1:0] kind;
    logic [15:0] mask;
    logic [127:0] bytes;
    logic [15:0] count;
  } token_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic frame_start = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_word = '0;
  logic in_ready;
  logic in_end = 1'b0;
  logic tok_valid;
  logic tok_ready = 1'b0;
  logic [1:0] tok_kind;
  logic [15:0] tok_mask;
  logic [127:0] tok_bytes;
  logic [15:0] tok_count;
  logic pad_err;

  sre_unpacker dut (
    .clk(clk),
    .rst_n(rst_n),
    .frame_start(frame_start),
    .in_valid(in_valid),
    .in_word(in_word),
    .in_ready(in_ready),
    .in_end(in_end),
    .tok_valid(tok_valid),
    .tok_ready(tok_ready),
    .tok_kind(tok_kind),
    .tok_mask(tok_mask),
    .tok_bytes(tok_bytes),
    .tok_count(tok_count),
    .pad_err(pad_err)
  );

  always #1 clk = ~clk;

  int failures = 0;
  longint cycle = 0;
  longint last_activity = 0;
  string test_name = "reset";
  string mode_name[4] = '{"ready high", "ready toggling", "ready mostly low", "ready random"};

  int ready_mode = READY_HIGH;
  bit ready_phase = 1'b0;
  int gap_chance = 0;

  int words_taken = 0;
  longint tokens_taken = 0;
  int frames_run = 0;
  longint first_token_cycle = -1;
  longint last_token_cycle = 0;

  token_t expected_tokens[$];
  bit expected_pad_err = 1'b0;
  bit pad_err_reported = 1'b0;
  bit closed = 1'b0;
  bit after_start = 1'b0;

  bit offered = 1'b0;
  token_t offered_token;

  word_queue_t frame_words;
  int frame_end_delay;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) $error("unpacker %s, frame %0d, cycle %0d: %s", test_name, frames_run, cycle, message);
    if (failures <= 3) begin
      $display("  frame of %0d words, in_end %0d cycles after the last word:", frame_words.size(), frame_end_delay + 1);
      foreach (frame_words[w]) $display("  word %0d %h", w, frame_words[w]);
    end
    if (failures == 50) begin
      $display("unpacker: stopped after %0d failures", failures);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string token_text(token_t token);
    case (token.kind)
      KIND_DATA: return $sformatf("data mask %h bytes %h", token.mask, token.bytes);
      KIND_RUN: return $sformatf("run %0d", token.count);
      KIND_END: return "end";
      default: return "fault";
    endcase
  endfunction

  // only the fields of the kind, and the bytes below the mask count, are compared
  function automatic bit same_token(token_t seen, token_t wanted);
    int count;
    if (seen.kind !== wanted.kind) return 1'b0;
    case (wanted.kind)
      KIND_DATA: begin
        if (seen.mask !== wanted.mask) return 1'b0;
        count = $countones(wanted.mask);
        for (int i = 0; i < count; i++) if (seen.bytes[8*i +: 8] !== wanted.bytes[8*i +: 8]) return 1'b0;
        return 1'b1;
      end
      KIND_RUN: return seen.count === wanted.count;
      default: return 1'b1;
    endcase
  endfunction

  // monitor
  always @(posedge clk) begin
    token_t seen;
    cycle <= cycle + 1;
    seen.kind = tok_kind;
    seen.mask = tok_mask;
    seen.bytes = tok_bytes;
    seen.count = tok_count;
    if (rst_n) begin
      if ($isunknown({in_ready, tok_valid, pad_err})) fail("control output unknown");
      if (frame_start && in_ready) fail("in_ready high in the frame_start cycle");

      if (after_start && pad_err) fail("pad_err still set after frame_start");
      after_start = frame_start;
      if (pad_err && !expected_pad_err && !pad_err_reported) begin
        fail("pad_err set");
        pad_err_reported = 1'b1;
      end

      if (closed && !frame_start && in_ready !== 1'b1) fail("in_ready low after the end or fault token");
      if (tok_valid && (tok_kind == KIND_END || tok_kind == KIND_FAULT)) closed = 1'b1;
      if (frame_start) closed = 1'b0;

      if (offered) begin
        if (tok_valid !== 1'b1) fail("tok_valid dropped before the token was taken");
        else if (!same_token(seen, offered_token)) fail("token changed before it was taken");
      end
      offered = tok_valid === 1'b1 && tok_ready !== 1'b1;
      offered_token = seen;

      if (tok_valid && expected_tokens.size() == 0 && !offered) begin
        fail($sformatf("token not expected: %s", token_text(seen)));
      end
      if (tok_valid && tok_ready) begin
        if (expected_tokens.size() != 0) begin
          if (!same_token(seen, expected_tokens[0]))
            fail($sformatf("token %0d is %s, expected %s", tokens_taken, token_text(seen),
                           token_text(expected_tokens[0])));
          void'(expected_tokens.pop_front());
        end
        if (first_token_cycle < 0) first_token_cycle = cycle;
        last_token_cycle = cycle;
        tokens_taken++;
        last_activity = cycle;
      end

      if (in_valid && in_ready) begin
        words_taken++;
        last_activity = cycle;
      end
      if (frame_start) last_activity = cycle;

      if (cycle - last_activity > 3000) begin
        fail($sformatf("no transfer for 3000 cycles, %0d tokens outstanding", expected_tokens.size()));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // token ready
  always @(negedge clk) begin
    ready_phase <= ~ready_phase;
    if (!rst_n) tok_ready <= 1'b0;
    else begin
      case (ready_mode)
        READY_HIGH: tok_ready <= 1'b1;
        READY_TOGGLE: tok_ready <= ready_phase;
        READY_MOSTLY_LOW: tok_ready <= $urandom_range(7) == 0;
        default: tok_ready <= 1'(($urandom_range(1)));
      endcase
    end
  end

  initial begin
    #4000000;
    $error("unpacker: watchdog at %0d cycles in %s", cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // frame bytes
  function automatic byte_t nonzero_byte();
    return 8'($urandom_range(255, 1));
  endfunction

  function automatic logic [15:0] random_mask(int ones);
    logic [15:0] mask;
    int position;
    mask = '0;
    while ($countones(mask) < ones) begin
      position = $urandom_range(15);
      mask[position] = 1'b1;
    end
    return mask;
  endfunction

  task automatic add_data(ref byte_queue_t frame, input int length);
    logic [15:0] mask;
    mask = random_mask(length - 2);
    frame.push_back(mask[7:0]);
    frame.push_back(mask[15:8]);
    repeat (length - 2) frame.push_back(nonzero_byte());
  endtask

  task automatic add_run(ref byte_queue_t frame, input int count);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(count[7:0]);
    frame.push_back(count[15:8]);
  endtask

  function automatic int random_count();
    case ($urandom_range(3))
      0: return 1;
      1: return $urandom_range(511, 1);
      2: return 65535;
      default: return $urandom_range(65535, 1);
    endcase
  endfunction

  task automatic add_random_token(ref byte_queue_t frame);
    if ($urandom_range(4) == 0) add_run(frame, random_count());
    else add_data(frame, $urandom_range(18, 3));
  endtask

  // tokens that bring the frame to a given byte offset in its word
  task automatic fill(ref byte_queue_t frame, input int offset);
    int length;
    length = (offset - frame.size() % 16 + 16) % 16;
    if (length == 0) return;
    if (length < 3) length += 16;
    if (length >= 7 && $urandom_range(1) == 0) begin
      add_run(frame, random_count());
      length -= 4;
    end
    add_data(frame, length);
  endtask

  function automatic word_queue_t words_of(byte_queue_t frame);
    word_queue_t words;
    word_t word;
    while (frame.size() % 16 != 0) frame.push_back(8'h00);
    for (int w = 0; w < frame.size() / 16; w++) begin
      for (int i = 0; i < 16; i++) word[8*i +: 8] = frame[16 * w + i];
      words.push_back(word);
    end
    return words;
  endfunction

  // expected tokens of a frame that is followed by in_end
  task automatic expect_frame(word_queue_t words);
    byte_queue_t data;
    token_t token;
    int position;
    int remaining;
    int boundary;
    logic [15:0] mask;
    foreach (words[w]) for (int i = 0; i < 16; i++) data.push_back(words[w][8*i +: 8]);
    expected_tokens.delete();
    expected_pad_err = 1'b0;
    position = 0;
    forever begin
      remaining = data.size() - position;
      token.mask = '0;
      token.bytes = '0;
      token.count = '0;
      if (remaining < 2) begin
        token.kind = KIND_FAULT;
        expected_tokens.push_back(token);
        break;
      end
      mask = {data[position + 1], data[position]};
      if (mask != 0) begin
        if (remaining < 2 + $countones(mask)) begin
          token.kind = KIND_FAULT;
          expected_tokens.push_back(token);
          break;
        end
        token.kind = KIND_DATA;
        token.mask = mask;
        for (int i = 0; i < $countones(mask); i++) token.bytes[8*i +: 8] = data[position + 2 + i];
        expected_tokens.push_back(token);
        position += 2 + $countones(mask);
      end else begin
        if (remaining < 4) begin
          token.kind = KIND_FAULT;
          expected_tokens.push_back(token);
          break;
        end
        token.count = {data[position + 3], data[position + 2]};
        position += 4;
        token.kind = token.count == 0 ? KIND_END : KIND_RUN;
        expected_tokens.push_back(token);
        if (token.kind == KIND_END) begin
          boundary = (position + 15) / 16 * 16;
          for (int i = position; i < boundary; i++) if (data[i] != 8'h00) expected_pad_err = 1'b1;
          if (data.size() > boundary) expected_pad_err = 1'b1;
          break;
        end
      end
    end
  endtask

  // frame driver
  // in_end rises end_delay cycles after the cycle that follows the last transfer. The last late_words
  // words wait until every expected token has been taken, and with end_first they follow in_end and
  // must be dropped.
  task automatic run_frame(word_queue_t words, int end_delay = 0, int late_words = 0, bit end_first = 1'b0);
    bit ready_seen;
    int taken_before;
    longint start;

    @(negedge clk);
    in_end = 1'b0;
    in_valid = 1'b0;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    frames_run++;
    frame_words = words;
    frame_end_delay = end_delay;
    pad_err_reported = 1'b0;
    if (end_first) begin
      word_queue_t early;
      for (int w = 0; w < words.size() - late_words; w++) early.push_back(words[w]);
      expect_frame(early);
    end else begin
      expect_frame(words);
    end

    foreach (words[w]) begin
      if (late_words > 0 && w == words.size() - late_words) begin
        if (end_first) begin
          repeat (end_delay) @(negedge clk);
          in_end = 1'b1;
        end
        start = cycle;
        while (expected_tokens.size() != 0 && cycle - start < 2000) @(negedge clk);
        repeat (4) @(negedge clk);
      end
      while (gap_chance > 0 && $urandom_range(99) < gap_chance) @(negedge clk);
      taken_before = words_taken;
      do begin
        in_valid = 1'b0;
        #0.1;
        ready_seen = in_ready;
        in_valid = 1'b1;
        in_word = words[w];
        #0.1;
        if (in_ready !== ready_seen) fail("in_ready follows in_valid");
        @(negedge clk);
      end while (words_taken == taken_before);
      in_valid = 1'b0;
      in_word = {$urandom, $urandom, $urandom, $urandom};
    end
    if (!in_end) begin
      repeat (end_delay) @(negedge clk);
      in_end = 1'b1;
    end

    start = cycle;
    while (expected_tokens.size() != 0 && cycle - start < 2000) @(negedge clk);
    if (expected_tokens.size() != 0) begin
      fail($sformatf("%0d tokens never came, the next is %s", expected_tokens.size(), token_text(expected_tokens[0])));
      expected_tokens.delete();
    end
    repeat (12) @(negedge clk);
    if (expected_pad_err && !pad_err) fail("pad_err not set");
  endtask

  // one token of every length at every offset, with a token after it
  task automatic offset_cases();
    byte_queue_t frame;
    for (int offset = 0; offset < 16; offset++) begin
      for (int length = 3; length <= 19; length++) begin
        frame.delete();
        fill(frame, offset);
        if (length == 19) add_run(frame, random_count());
        else add_data(frame, length);
        add_random_token(frame);
        add_run(frame, 0);
        run_frame(words_of(frame), $urandom_range(2));
      end
    end
  endtask

  // the end token at every offset, with clean padding and with each padding byte set
  task automatic end_cases();
    byte_queue_t frame;
    int boundary;
    for (int offset = 0; offset < 16; offset++) begin
      frame.delete();
      fill(frame, offset);
      add_run(frame, 0);
      run_frame(words_of(frame), $urandom_range(2));
      boundary = (frame.size() + 15) / 16 * 16;
      for (int position = frame.size(); position < boundary; position++) begin
        byte_queue_t padded;
        padded = frame;
        while (padded.size() < boundary) padded.push_back(8'h00);
        padded[position] = nonzero_byte();
        run_frame(words_of(padded), $urandom_range(2));
      end
    end
  endtask

  // words after the end token's word, at once or once the tokens have left
  task automatic further_word_cases();
    byte_queue_t frame;
    word_queue_t words;
    for (int offset = 0; offset < 16; offset++) begin
      for (int further = 1; further <= 3; further++) begin
        frame.delete();
        fill(frame, offset);
        add_run(frame, 0);
        words = words_of(frame);
        repeat (further) words.push_back($urandom_range(1) == 0 ? '0 : {$urandom, $urandom, $urandom, $urandom});
        run_frame(words, $urandom_range(2));
        run_frame(words, $urandom_range(2), further);
      end
    end
  endtask

  // frames cut inside a token or at a token boundary
  // length 19 stands for the run token and 20 for the end token.
  task automatic truncated_cases();
    byte_queue_t frame;
    byte_queue_t token;
    word_queue_t words;
    for (int length = 3; length <= 20; length++) begin
      for (int cut = 0; cut < (length > 18 ? 4 : length); cut++) begin
        token.delete();
        if (length == 19) add_run(token, random_count());
        else if (length == 20) add_run(token, 0);
        else add_data(token, length);
        frame.delete();
        if ($urandom_range(1) == 0) add_random_token(frame);
        fill(frame, (16 - cut % 16) % 16);
        for (int i = 0; i < cut; i++) frame.push_back(token[i]);
        words = words_of(frame);
        run_frame(words, $urandom_range(3));
        if ($urandom_range(2) == 0) begin
          words.push_back({$urandom, $urandom, $urandom, $urandom});
          words.push_back('0);
          run_frame(words, $urandom_range(3), 2, 1'b1);
        end
      end
    end
    words.delete();
    run_frame(words, $urandom_range(3));
  endtask

  task automatic random_frames(int count);
    byte_queue_t frame;
    word_queue_t words;
    int tokens;
    for (int n = 0; n < count; n++) begin
      ready_mode = $urandom_range(3);
      gap_chance = $urandom_range(2) == 0 ? 0 : $urandom_range(60);
      frame.delete();
      tokens = $urandom_range(60);
      repeat (tokens) begin
        case ($urandom_range(5))
          0: add_run(frame, random_count());
          1: add_data(frame, 18);
          2: add_data(frame, $urandom_range(4, 3));
          default: add_data(frame, $urandom_range(18, 3));
        endcase
      end
      case ($urandom_range(9))
        0: begin
          words = words_of(frame);
        end
        1: begin
          add_run(frame, 0);
          words = words_of(frame);
          words.push_back('0);
        end
        2: begin
          add_data(frame, 18);
          words = words_of(frame[0:frame.size() - 2 - $urandom_range(14)]);
        end
        default: begin
          add_run(frame, 0);
          words = words_of(frame);
        end
      endcase
      run_frame(words, $urandom_range(3));
    end
    gap_chance = 0;
  endtask

  initial begin
    byte_queue_t frame;
    longint tokens_before;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int mode = READY_HIGH; mode <= READY_RANDOM; mode++) begin
      ready_mode = mode;
      test_name = $sformatf("offsets, %s", mode_name[mode]);
      offset_cases();
      test_name = $sformatf("end token, %s", mode_name[mode]);
      end_cases();
      test_name = $sformatf("further word, %s", mode_name[mode]);
      further_word_cases();
      test_name = $sformatf("truncated, %s", mode_name[mode]);
      truncated_cases();
    end

    // the window at other fill levels
    ready_mode = READY_RANDOM;
    gap_chance = 50;
    test_name = "offsets, input gaps";
    offset_cases();
    test_name = "truncated, input gaps";
    truncated_cases();
    gap_chance = 0;

    // token rate with every ready high
    test_name = "token rate";
    ready_mode = READY_HIGH;
    frame.delete();
    repeat (200) add_data(frame, $urandom_range(4, 3));
    add_run(frame, 0);
    first_token_cycle = -1;
    tokens_before = tokens_taken;
    run_frame(words_of(frame));
    if (last_token_cycle - first_token_cycle != tokens_taken - tokens_before - 1)
      fail($sformatf("%0d tokens took %0d cycles", tokens_taken - tokens_before,
                     last_token_cycle - first_token_cycle + 1));

    test_name = "random frames";
    random_frames(400);

    $display("unpacker: %0d frames, %0d tokens, %0d cycles, %0d failures", frames_run, tokens_taken, cycle, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
