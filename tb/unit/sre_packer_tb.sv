`timescale 1ns / 1ps

module sre_packer_tb;

  typedef logic [7:0] byte_t;
  typedef logic [127:0] word_t;

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_MOSTLY_LOW = 2;
  localparam int READY_RANDOM = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic grp_valid = 1'b0;
  logic [4:0] grp_len = '0;
  logic [175:0] grp_bytes = '0;
  logic grp_end = 1'b0;
  logic grp_ready;
  logic out_valid;
  logic [127:0] out_word;
  logic out_last;
  logic out_ready = 1'b0;
  logic out_word_done;

  sre_packer dut (
    .clk(clk),
    .rst_n(rst_n),
    .grp_valid(grp_valid),
    .grp_len(grp_len),
    .grp_bytes(grp_bytes),
    .grp_end(grp_end),
    .grp_ready(grp_ready),
    .out_valid(out_valid),
    .out_word(out_word),
    .out_last(out_last),
    .out_ready(out_ready),
    .out_word_done(out_word_done)
  );

  always #1 clk = ~clk;

  int failures = 0;
  longint cycle = 0;
  longint last_activity = 0;
  string test_name = "reset";

  string mode_name[4] = '{"ready high", "ready toggling", "ready mostly low", "ready random"};
  int ready_mode = READY_HIGH;
  bit ready_hold = 1'b0;
  bit ready_phase = 1'b0;

  int groups_taken = 0;
  int words_taken = 0;
  longint last_group_cycle = 0;
  longint first_valid_cycle = -1;
  longint last_word_cycle = 0;

  byte_t pending[$];
  word_t expected_words[$];
  bit expected_last[$];

  bit offered = 1'b0;
  word_t offered_word;
  bit offered_last;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) $error("packer %s, cycle %0d: %s", test_name, cycle, message);
    if (failures == 50) begin
      $display("packer: stopped after %0d failures", failures);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // expected stream
  task automatic model_group(int length, logic [175:0] bytes, bit last);
    word_t word;
    for (int i = 0; i < length; i++) pending.push_back(bytes[8*i +: 8]);
    if (last) while (pending.size() % 16 != 0) pending.push_back(8'h00);
    while (pending.size() >= 16) begin
      for (int i = 0; i < 16; i++) word[8*i +: 8] = pending.pop_front();
      expected_words.push_back(word);
      expected_last.push_back(last && pending.size() == 0);
    end
  endtask

  // monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if ($isunknown({grp_ready, out_valid, out_word_done})) fail("control output unknown");
      if (out_word_done !== (out_valid && out_ready)) fail("out_word_done is not out_valid and out_ready");

      if (offered) begin
        if (out_valid !== 1'b1) fail("out_valid dropped before the word was taken");
        else if (out_word !== offered_word || out_last !== offered_last) fail("word changed before it was taken");
      end
      offered = out_valid === 1'b1 && out_ready !== 1'b1;
      offered_word = out_word;
      offered_last = out_last;
      if (out_valid === 1'b1 && first_valid_cycle < 0) first_valid_cycle = cycle;

      if (grp_valid && grp_ready) begin
        model_group(int'(grp_len), grp_bytes, grp_end);
        groups_taken++;
        last_group_cycle = cycle;
        last_activity = cycle;
      end

      if (out_valid && out_ready) begin
        if (expected_words.size() == 0) begin
          fail($sformatf("word %0d was not expected: %h", words_taken, out_word));
        end else begin
          if (out_word !== expected_words[0])
            fail($sformatf("word %0d is %h, expected %h", words_taken, out_word, expected_words[0]));
          if (out_last !== expected_last[0])
            fail($sformatf("word %0d has out_last %b, expected %b", words_taken, out_last, expected_last[0]));
          void'(expected_words.pop_front());
          void'(expected_last.pop_front());
        end
        words_taken++;
        last_word_cycle = cycle;
        last_activity = cycle;
      end

      if (cycle - last_activity > 3000) begin
        fail($sformatf("no transfer for 3000 cycles, %0d words outstanding", expected_words.size()));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // output ready
  always @(negedge clk) begin
    ready_phase <= ~ready_phase;
    if (ready_hold || !rst_n) out_ready <= 1'b0;
    else begin
      case (ready_mode)
        READY_HIGH: out_ready <= 1'b1;
        READY_TOGGLE: out_ready <= ready_phase;
        READY_MOSTLY_LOW: out_ready <= $urandom_range(7) == 0;
        default: out_ready <= 1'($urandom_range(1));
      endcase
    end
  end

  initial begin
    #2000000;
    $error("packer: watchdog at %0d cycles in %s", cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // group driver, called and returning at a falling edge
  task automatic offer(int length, bit last);
    int taken_before;
    logic [175:0] bytes;
    bytes = '0;
    for (int i = 0; i < length; i++) bytes[8*i +: 8] = 8'($urandom_range(255, 1));
    taken_before = groups_taken;
    grp_valid = 1'b1;
    grp_len = 5'(length);
    grp_bytes = bytes;
    grp_end = last;
    do @(negedge clk); while (groups_taken == taken_before);
    grp_valid = 1'b0;
    grp_len = 5'($urandom);
    grp_bytes = 176'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    grp_end = 1'($urandom_range(1));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    while (expected_words.size() != 0 || pending.size() != 0) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%0d words and %0d bytes never came out", expected_words.size(), pending.size()));
        expected_words.delete();
        expected_last.delete();
        pending.delete();
      end
    end
    idle(4);
  endtask

  // prefix groups that bring the bytes held to a given count
  task automatic fill(int held);
    int part;
    while (held > 0) begin
      part = $urandom_range(held < 22 ? held : 22, 1);
      offer(part, 1'b0);
      held -= part;
    end
  endtask

  // one group after a held count
  // at 16 bytes held and above the output is stopped until the group has reached the fit test, so
  // that the held words are still in the assembly register.
  task automatic held_case(int held, int length, bit last);
    ready_hold = held >= 16;
    fill(held);
    if (ready_hold) idle(4);
    offer(length, last);
    if (ready_hold) begin
      idle(3);
      ready_hold = 1'b0;
    end
    if (!last) offer(4, 1'b1);
    drain();
  endtask

  task automatic random_groups(int count, int end_chance, bit mixed);
    int length;
    for (int n = 0; n < count; n++) begin
      if (mixed && n % 200 == 0) ready_mode = $urandom_range(3);
      if ($urandom_range(3) == 0) idle($urandom_range(3));
      case ($urandom_range(5))
        0: length = 18;
        1: length = $urandom_range(4, 3);
        default: length = $urandom_range(22);
      endcase
      if ($urandom_range(end_chance - 1) == 0) offer(length == 0 ? 8 : length, 1'b1);
      else offer(length, 1'b0);
    end
    offer(4, 1'b1);
    drain();
  endtask

  initial begin
    longint start;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    // first word latency
    test_name = "latency";
    ready_mode = READY_HIGH;
    idle(4);
    first_valid_cycle = -1;
    offer(16, 1'b0);
    idle(6);
    if (first_valid_cycle != last_group_cycle + 3)
      fail($sformatf("out_valid %0d cycles after the group, expected 3", first_valid_cycle - last_group_cycle));
    offer(4, 1'b1);
    drain();

    // held counts and group lengths
    for (int mode = READY_HIGH; mode <= READY_MOSTLY_LOW; mode++) begin
      ready_mode = mode;
      test_name = $sformatf("held counts, %s", mode_name[mode]);
      for (int held = 0; held < 48; held++) begin
        for (int length = 0; length <= 22; length++) begin
          held_case(held, length, 1'b0);
          if (length > 0) held_case(held, length, 1'b1);
        end
      end
    end

    // five 3-byte groups and an 18-byte group, from every start byte
    test_name = "3-byte groups then 18 bytes";
    ready_mode = READY_TOGGLE;
    for (int start_byte = 0; start_byte < 16; start_byte++) begin
      fill(start_byte);
      repeat (8) begin
        repeat (5) offer(3, 1'b0);
        offer(18, 1'b0);
      end
      offer(4, 1'b1);
      drain();
    end

    // small groups flow at one a cycle with the output free
    test_name = "group rate";
    ready_mode = READY_HIGH;
    idle(4);
    start = cycle;
    for (int n = 0; n < 500; n++) offer($urandom_range(10), 1'b0);
    if (cycle - start != 500) fail($sformatf("500 groups of up to 10 bytes took %0d cycles", cycle - start));
    offer(4, 1'b1);
    drain();

    // incompressible groups at the output rate
    test_name = "18-byte rate";
    ready_mode = READY_HIGH;
    idle(4);
    start = cycle;
    words_taken = 0;
    repeat (900) offer(18, 1'b0);
    offer(4, 1'b1);
    drain();
    if (words_taken != 1013) fail($sformatf("900 groups of 18 bytes gave %0d words", words_taken));
    if (last_word_cycle - start > 1013 + 8)
      fail($sformatf("900 groups of 18 bytes took %0d cycles to the last word", last_word_cycle - start));

    // random sequences
    for (int mode = READY_HIGH; mode <= READY_RANDOM; mode++) begin
      test_name = $sformatf("random groups, %s", mode_name[mode]);
      ready_mode = mode;
      random_groups(1500, 24, 1'b0);
    end
    test_name = "random groups, mixed ready";
    random_groups(6000, 12, 1'b1);

    $display("packer: %0d groups, %0d cycles, %0d failures", groups_taken, cycle, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
