`timescale 1ns / 1ps

module sre_part_tb;

  import sre_pkg::*;
  import sre_model_pkg::*;

  localparam int CREDITS = IN_FIFO_WORDS;
  localparam int COMMAND_BOUND = 2000;
  localparam int WAIT_BEFORE_ABORT = 40;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_SETTLE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [PART_SCAN_CHAINS-1:0] scan_in = '0;
  logic [PART_SCAN_CHAINS-1:0] scan_out;
  logic [WORD_BITS-1:0] rb_rdata;
  logic [WORD_BITS-1:0] rb_wdata;
  logic [LANES-1:0] rb_shift;
  logic [LANES-1:0] rb_load;
  logic sp_cmd_valid = 1'b0;
  logic [2:0] sp_cmd = CMD_NONE;
  logic sp_out_valid;
  logic [WORD_BITS-1:0] sp_out_data;
  logic sp_out_word;
  logic sp_out_last;
  logic sp_in_valid = 1'b0;
  logic [WORD_BITS-1:0] sp_in_data = '0;
  logic sp_in_first = 1'b0;
  logic sp_in_key = 1'b0;
  logic sp_in_last = 1'b0;
  logic sp_in_credit;
  logic sp_busy;
  logic sp_done;
  logic sp_ckpt_valid;
  logic sp_err_crc;
  logic sp_err_fmt;
  logic sp_err_refused;

  // sp_key is left open: the bench reads no output that the interface may drop
  sre_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rb_rdata(rb_rdata),
    .rb_wdata(rb_wdata),
    .rb_shift(rb_shift),
    .rb_load(rb_load),
    .sp_cmd_valid(sp_cmd_valid),
    .sp_cmd(sp_cmd),
    .sp_out_valid(sp_out_valid),
    .sp_out_data(sp_out_data),
    .sp_out_credit(1'b0),
    .sp_out_word(sp_out_word),
    .sp_out_last(sp_out_last),
    .sp_in_valid(sp_in_valid),
    .sp_in_data(sp_in_data),
    .sp_in_first(sp_in_first),
    .sp_in_key(sp_in_key),
    .sp_in_last(sp_in_last),
    .sp_in_credit(sp_in_credit),
    .sp_busy(sp_busy),
    .sp_done(sp_done),
    .sp_ckpt_valid(sp_ckpt_valid),
    .sp_err_crc(sp_err_crc),
    .sp_err_fmt(sp_err_fmt),
    .sp_err_refused(sp_err_refused)
  );

  string test_name;
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  bit checks_on = 1'b0;

  task automatic fail(string reason);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $error("%s", reason);
    $finish;
  endtask

  // clock
  real clk_half_ns;
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.666;
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) fail("watchdog");
  end

  // fabric, one circular buffer per lane
  logic [7:0] chain [LANES][CHAIN_LENGTH];
  int tail [LANES];
  int shift_count;
  int load_count;
  bit load_trace [CHAIN_LENGTH];
  word_t prior_state [CHAIN_LENGTH];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign rb_rdata[8*lane +: 8] = chain[lane][tail[lane]];
  end

  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown(rb_shift) || $isunknown(rb_load)) fail("rb_shift or rb_load unknown");
      if (rb_shift != '0 && rb_shift != '1) fail($sformatf("lanes shift apart: %h", rb_shift));
      if (rb_load != '0 && rb_load != '1) fail($sformatf("lanes load apart: %h", rb_load));
      if (rb_shift[0] && rb_load[0] && $isunknown(rb_wdata)) fail("an unknown word is loaded");
      if ($isunknown({sp_busy, sp_done, sp_in_credit, sp_out_valid, sp_out_word, sp_ckpt_valid}))
        fail("control output unknown");
      if (sp_out_valid) fail("snapshot word sent without a credit");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (rb_shift[lane] === 1'b1) begin
        chain[lane][tail[lane]] <= (rb_load[lane] === 1'b1) ? rb_wdata[8*lane +: 8] : chain[lane][tail[lane]];
        tail[lane] <= (tail[lane] + 1) % CHAIN_LENGTH;
      end
    end
    if (rb_shift[0] === 1'b1) begin
      if (shift_count < CHAIN_LENGTH) load_trace[shift_count] <= (rb_load[0] === 1'b1);
      shift_count <= shift_count + 1;
      load_count <= load_count + (rb_load[0] === 1'b1);
    end
  end

  function automatic word_t fabric_word(int k);
    word_t word;
    for (int l = 0; l < LANES; l++) word[8*l +: 8] = chain[l][(tail[l] + k) % CHAIN_LENGTH];
    return word;
  endfunction

  task automatic set_fabric(word_t state[CHAIN_LENGTH]);
    for (int k = 0; k < CHAIN_LENGTH; k++)
      for (int l = 0; l < LANES; l++) chain[l][(tail[l] + k) % CHAIN_LENGTH] = state[k][8*l +: 8];
  endtask

  task automatic save_fabric();
    for (int k = 0; k < CHAIN_LENGTH; k++) prior_state[k] = fabric_word(k);
  endtask

  task automatic expect_fabric(word_t state[CHAIN_LENGTH], string what);
    for (int k = 0; k < CHAIN_LENGTH; k++)
      if (fabric_word(k) !== state[k]) fail($sformatf("%s: word %0d is %h, expected %h", what, k, fabric_word(k), state[k]));
  endtask

  // top side: commands, input credits and done pulses
  int credits = CREDITS;
  int words_sent = 0;
  int credits_back = 0;
  int done_count = 0;

  always @(posedge clk) begin
    if (checks_on && sp_in_credit === 1'b1) credits_back <= credits_back + 1;
    if (checks_on && sp_done === 1'b1) done_count <= done_count + 1;
  end

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset();
    checks_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    clk_cycles(4);
    checks_on = 1'b1;
  endtask

  // inputs change at the falling edge, clear of the edge at which the partition samples them
  task automatic command(logic [2:0] code);
    @(negedge clk);
    sp_cmd_valid = 1'b1;
    sp_cmd = code;
    @(negedge clk);
    sp_cmd_valid = 1'b0;
    sp_cmd = CMD_NONE;
  endtask

  task automatic start(logic [2:0] code, string what);
    if (sp_busy !== 1'b0) fail($sformatf("%s: partition busy before its command", what));
    shift_count = 0;
    load_count = 0;
    for (int k = 0; k < CHAIN_LENGTH; k++) load_trace[k] = 1'b0;
    save_fabric();
    credits = CREDITS;
    words_sent = 0;
    credits_back = 0;
    command(code);
  endtask

  task automatic send_word(word_t word, bit first, bit key, bit last);
    while (credits - words_sent + credits_back <= 0) @(posedge clk);
    @(negedge clk);
    sp_in_valid = 1'b1;
    sp_in_data = word;
    sp_in_first = first;
    sp_in_key = key;
    sp_in_last = last;
    words_sent++;
    @(negedge clk);
    sp_in_valid = 1'b0;
    sp_in_data = '0;
    sp_in_first = 1'b0;
    sp_in_key = 1'b0;
    sp_in_last = 1'b0;
  endtask

  task automatic wait_done(string what);
    int done;
    longint begun;
    done = done_count;
    begun = cycle;
    while (done_count == done) begin
      @(posedge clk);
      if (cycle - begun > COMMAND_BOUND)
        fail($sformatf("%s: no sp_done within %0d cycles (%0d shifts)", what, COMMAND_BOUND, shift_count));
    end
    clk_cycles(2);
    if (sp_busy !== 1'b0) fail($sformatf("%s: sp_busy high after sp_done", what));
    clk_cycles(8);
    if (credits_back != words_sent) fail($sformatf("%s: %0d credits back for %0d words", what, credits_back, words_sent));
  endtask

  task automatic expect_flags(bit crc, bit fmt, bit refused, string what);
    if ({sp_err_crc, sp_err_fmt, sp_err_refused} !== {crc, fmt, refused})
      fail($sformatf("%s: crc, fmt, refused read %b%b%b, expected %b%b%b", what, sp_err_crc, sp_err_fmt, sp_err_refused,
                     crc, fmt, refused));
  endtask

  // a word without sp_in_first starts nothing, and ABORT then finishes the shifts unloaded
  task automatic unflagged_then_abort(word_t word, string what);
    start(CMD_RESTORE, what);
    send_word(word, 1'b0, 1'b0, 1'b0);
    clk_cycles(WAIT_BEFORE_ABORT);
    if (shift_count != 0) fail($sformatf("%s: %0d shifts before any word with sp_in_first", what, shift_count));
    if (sp_busy !== 1'b1) fail($sformatf("%s: restore ended before any word with sp_in_first", what));
    expect_flags(1'b0, 1'b0, 1'b0, {what, ", before ABORT"});
    command(CMD_ABORT);
    wait_done(what);
    if (shift_count != CHAIN_LENGTH || load_count != 0)
      fail($sformatf("%s: ABORT left %0d shifts and %0d loads", what, shift_count, load_count));
    expect_fabric(prior_state, {what, ": chains after ABORT"});
    expect_flags(1'b0, 1'b0, 1'b0, {what, ", after ABORT"});
  endtask

  task automatic key_restore(word_t state[CHAIN_LENGTH], string what);
    word_queue_t frame;
    word_t zero[CHAIN_LENGTH];
    for (int k = 0; k < CHAIN_LENGTH; k++) zero[k] = '0;
    frame = encode_frame(state, zero, 1'b1);
    start(CMD_RESTORE, what);
    foreach (frame[i]) send_word(frame[i], i == 0, i == 0, i == frame.size() - 1);
    wait_done(what);
    if (shift_count != CHAIN_LENGTH || load_count != CHAIN_LENGTH)
      fail($sformatf("%s: %0d shifts and %0d loads", what, shift_count, load_count));
    expect_fabric(state, what);
    expect_flags(1'b0, 1'b0, 1'b0, what);
    if (sp_ckpt_valid !== 1'b1) fail($sformatf("%s: checkpoint not valid", what));
  endtask

  task automatic run_first_flag();
    word_t state[CHAIN_LENGTH];
    word_t scrambled[CHAIN_LENGTH];
    word_t unflagged;

    for (int k = 0; k < CHAIN_LENGTH; k++) begin
      state[k] = sparse_word(7, 0, k, 1 + k % 16);
      scrambled[k] = random_word(8, 0, k);
    end
    // mask 16'h0001 and one byte: as the first word of a frame it would be a data token
    unflagged = {88'h0, 16'h00A5, 8'h5A, 16'h0001};

    reset();
    if (sp_ckpt_valid !== 1'b0) fail("checkpoint valid after reset");
    set_fabric(scrambled);
    unflagged_then_abort(unflagged, "unflagged word, checkpoint not valid");

    key_restore(state, "key restore");

    set_fabric(scrambled);
    unflagged_then_abort(unflagged, "unflagged word, checkpoint valid");
  endtask

  // rst_n alone in mid-restore with the clock running, which the top's sequencer never does, then a command
  // at once
  task automatic run_reset();
    word_t state[CHAIN_LENGTH];
    word_t scrambled[CHAIN_LENGTH];
    word_queue_t frame;
    word_t zero[CHAIN_LENGTH];
    int shifts;

    for (int k = 0; k < CHAIN_LENGTH; k++) begin
      state[k] = sparse_word(9, 0, k, 1 + k % 16);
      scrambled[k] = random_word(10, 0, k);
      zero[k] = '0;
    end
    frame = encode_frame(state, zero, 1'b1);

    reset();
    key_restore(state, "key restore before the reset");
    set_fabric(scrambled);
    start(CMD_RESTORE, "restore cut by rst_n");
    foreach (frame[i]) begin
      if (shift_count >= 100) break;
      send_word(frame[i], i == 0, i == 0, i == frame.size() - 1);
    end
    while (shift_count < 100) @(posedge clk);

    // each unit registers rst_n, so the outputs settle two edges after it falls
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(RESET_SETTLE);
    shifts = shift_count;
    clk_cycles(RESET_CYCLES - RESET_SETTLE);
    if (shift_count != shifts) fail($sformatf("%0d shifts in reset", shift_count - shifts));
    if (sp_busy !== 1'b0 || sp_ckpt_valid !== 1'b0 || sp_out_valid !== 1'b0 || sp_in_credit !== 1'b0)
      fail("outputs not at rest in reset");
    expect_flags(1'b0, 1'b0, 1'b0, "in reset");
    @(negedge clk);
    rst_n = 1'b1;

    // the restore again, its command in the first cycle in which the partition takes one
    start(CMD_RESTORE, "restore after rst_n");
    foreach (frame[i]) send_word(frame[i], i == 0, i == 0, i == frame.size() - 1);
    wait_done("restore after rst_n");
    if (shift_count != CHAIN_LENGTH || load_count != CHAIN_LENGTH)
      fail($sformatf("restore after rst_n: %0d shifts and %0d loads", shift_count, load_count));
    expect_fabric(state, "restore after rst_n");
    expect_flags(1'b0, 1'b0, 1'b0, "restore after rst_n");
    if (sp_ckpt_valid !== 1'b1) fail("restore after rst_n: checkpoint not valid");
  endtask

  // one cycle of ABORT from this falling edge, so that it can meet a cycle already under way
  task automatic abort_now();
    sp_cmd_valid = 1'b1;
    sp_cmd = CMD_ABORT;
    @(negedge clk);
    sp_cmd_valid = 1'b0;
    sp_cmd = CMD_NONE;
  endtask

  task automatic expect_idle(int count, string what);
    repeat (count) begin
      if (sp_busy !== 1'b0 || sp_done !== 1'b0)
        fail($sformatf("%s: sp_busy %b and sp_done %b with no command in progress", what, sp_busy, sp_done));
      @(negedge clk);
    end
  endtask

  task automatic invalidate(string what);
    start(CMD_INVALIDATE, what);
    wait_done(what);
    if (sp_ckpt_valid !== 1'b0) fail($sformatf("%s: checkpoint still valid", what));
  endtask

  // a key restore with ABORT given some cycles after its sp_done cycle, then INVALIDATE. The latency to sp_done
  // is counted from the falling edge that ends the command.
  task automatic abort_after_done(word_t state[CHAIN_LENGTH], int delay, string what, output int latency);
    word_queue_t frame;
    word_t zero[CHAIN_LENGTH];
    longint begun;
    for (int k = 0; k < CHAIN_LENGTH; k++) zero[k] = '0;
    frame = encode_frame(state, zero, 1'b1);
    start(CMD_RESTORE, what);
    begun = cycle;
    foreach (frame[i]) send_word(frame[i], i == 0, i == 0, i == frame.size() - 1);
    while (sp_done !== 1'b1) begin
      @(negedge clk);
      if (cycle - begun > COMMAND_BOUND) fail($sformatf("%s: no sp_done within %0d cycles", what, COMMAND_BOUND));
    end
    latency = int'(cycle - begun);
    repeat (delay) @(negedge clk);
    abort_now();
    expect_idle(16, {what, ", after ABORT"});
    if (shift_count != CHAIN_LENGTH || load_count != CHAIN_LENGTH)
      fail($sformatf("%s: %0d shifts and %0d loads", what, shift_count, load_count));
    expect_fabric(state, what);
    expect_flags(1'b0, 1'b0, 1'b0, what);
    if (sp_ckpt_valid !== 1'b1) fail($sformatf("%s: checkpoint not valid", what));
    invalidate({what, ", then INVALIDATE"});
  endtask

  task automatic run_abort();
    word_t state[CHAIN_LENGTH];
    word_t scrambled[CHAIN_LENGTH];
    word_queue_t frame;
    word_t zero[CHAIN_LENGTH];
    int latency;
    int unused;

    for (int k = 0; k < CHAIN_LENGTH; k++) begin
      state[k] = sparse_word(11, 0, k, k % 5);
      scrambled[k] = random_word(12, 0, k);
      zero[k] = '0;
    end
    frame = encode_frame(state, zero, 1'b1);

    // ABORT while idle, with the checkpoint valid and then with an error flag held
    reset();
    key_restore(state, "key restore before an idle ABORT");
    command(CMD_ABORT);
    expect_idle(16, "ABORT while idle");
    if (shift_count != CHAIN_LENGTH || sp_ckpt_valid !== 1'b1) fail("ABORT while idle changed the partition");
    invalidate("INVALIDATE after an idle ABORT");

    frame[frame.size() - 1][0] = ~frame[frame.size() - 1][0];
    set_fabric(scrambled);
    start(CMD_RESTORE, "restore with a CRC error");
    foreach (frame[i]) send_word(frame[i], i == 0, i == 0, i == frame.size() - 1);
    wait_done("restore with a CRC error");
    expect_flags(1'b1, 1'b0, 1'b0, "restore with a CRC error");
    command(CMD_ABORT);
    expect_idle(16, "ABORT while idle after a CRC error");
    expect_flags(1'b1, 1'b0, 1'b0, "ABORT while idle after a CRC error");
    set_fabric(scrambled);
    key_restore(state, "key restore after an idle ABORT");

    // ABORT in the first busy cycle, so that the words that follow are discarded and no shift loads
    frame[frame.size() - 1][0] = ~frame[frame.size() - 1][0];
    set_fabric(scrambled);
    start(CMD_RESTORE, "ABORT right after RESTORE");
    abort_now();
    for (int i = 0; i < 8; i++) send_word(frame[i], i == 0, i == 0, 1'b0);
    wait_done("ABORT right after RESTORE");
    expect_idle(16, "ABORT right after RESTORE, after sp_done");
    if (shift_count != CHAIN_LENGTH || load_count != 0)
      fail($sformatf("ABORT right after RESTORE: %0d shifts and %0d loads", shift_count, load_count));
    expect_fabric(prior_state, "ABORT right after RESTORE");
    expect_flags(1'b0, 1'b0, 1'b0, "ABORT right after RESTORE");

    // ABORT at the end of a restore has no effect
    set_fabric(scrambled);
    abort_after_done(state, 0, "ABORT in the cycle of sp_done", latency);
    set_fabric(scrambled);
    abort_after_done(state, 1, "ABORT a cycle after sp_done", unused);

    // ABORT in the cycle before sp_done, timed by the restores above
    set_fabric(scrambled);
    start(CMD_RESTORE, "ABORT a cycle before sp_done");
    fork
      foreach (frame[i]) send_word(frame[i], i == 0, i == 0, i == frame.size() - 1);
      begin
        repeat (latency - 1) @(negedge clk);
        abort_now();
      end
    join
    wait_done("ABORT a cycle before sp_done");
    expect_idle(16, "ABORT a cycle before sp_done, after sp_done");
    if (shift_count != CHAIN_LENGTH) fail($sformatf("ABORT a cycle before sp_done: %0d shifts", shift_count));
    invalidate("INVALIDATE after an ABORT a cycle before sp_done");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    for (int lane = 0; lane < LANES; lane++) begin
      tail[lane] = 0;
      for (int k = 0; k < CHAIN_LENGTH; k++) chain[lane][k] = '0;
    end
    shift_count = 0;
    load_count = 0;
    case (test_name)
      "first_flag": run_first_flag();
      "reset": run_reset();
      "abort": run_abort();
      "all": begin
        run_first_flag();
        run_reset();
        run_abort();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
