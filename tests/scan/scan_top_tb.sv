`timescale 1ns/1ps

module scan_top_tb;

  `include "top_chains.svh"

  localparam real CLK_PERIOD = 5.0;
  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_OFFSET = 1.7;
  localparam int CYCLES = 2 * LONGEST + 64;
  localparam int WINDOWS = 3;
  localparam int ON_TIMEOUT = 4000;

  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  bit chain_failed [CHAINS];

  `include "top_harness.svh"

  // power controls that shift and capture must leave alone
  wire [0:0] snap_enable = pwr_snap_en;
  wire [3:0] sequencer = state[4:1];
  bit watching;
  int moves [string];

  task automatic watch(string label, logic [63:0] value, logic [63:0] held);
    if (watching && value !== held) begin
      moves[label]++;
      if (moves[label] <= 5) $error("%s moved from %h to %h at %t", label, held, value, $time);
    end
  endtask

  localparam string HELD_LABELS [5] = '{"pwr_snap_en", "sequencer state bits 4:1", "clamp enable copies",
                                        "partition clock gate enables", "partition resets"};
  logic [63:0] held_snap_enable;
  logic [63:0] held_sequencer;
  logic [63:0] held_clamp;
  logic [63:0] held_clock_enable;
  logic [63:0] held_part_rst_n;

  always @(snap_enable) watch(HELD_LABELS[0], 64'(snap_enable), held_snap_enable);
  always @(sequencer) watch(HELD_LABELS[1], 64'(sequencer), held_sequencer);
  always @(clamp_copy) watch(HELD_LABELS[2], 64'(clamp_copy), held_clamp);
  always @(clock_enable) watch(HELD_LABELS[3], 64'(clock_enable), held_clock_enable);
  always @(part_rst_n) watch(HELD_LABELS[4], 64'(part_rst_n), held_part_rst_n);

  // each domain samples scan_out at its falling edge, so the bit sent in cycle t is seen in cycle t + LENGTH
  task automatic shift_domain(int clock);
    for (int t = 0; t < CYCLES; t++) begin
      if (clock == 0) @(negedge clk);
      else @(negedge pclk);
      for (int c = 0; c < CHAINS; c++) begin
        if (CLOCK[c] == clock) begin
          seen[c][t] = scan_out[FIRST_PORT + c];
          sent[c][t] = 1'($urandom);
          scan_in[FIRST_PORT + c] = sent[c][t];
        end
      end
    end
  endtask

  function automatic bit fits(int c, int delay, bit invert);
    for (int t = 0; t + delay < CYCLES; t++) begin
      if (seen[c][t + delay] !== (sent[c][t] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_window(int window);
    for (int c = 0; c < CHAINS; c++) begin
      int wrong = 0;
      int unknown = 0;
      for (int t = 0; t + LENGTH[c] < CYCLES; t++) begin
        if ($isunknown(seen[c][t + LENGTH[c]])) unknown++;
        else if (seen[c][t + LENGTH[c]] !== (sent[c][t] ^ INVERT[c])) wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("window %0d chain %0d (%s): %0d bits after %0d cycles, %s, pass", window, FIRST_PORT + c,
                 CLOCK[c] ? "pclk" : "clk", CYCLES - LENGTH[c], LENGTH[c], INVERT[c] ? "inverted" : "not inverted");
      end else begin
        int found = -1;
        bit found_invert;
        for (int delay = 1; delay < CYCLES - 64 && found < 0; delay++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (found < 0 && fits(c, delay, invert)) begin
              found = delay;
              found_invert = invert;
            end
          end
        end
        if (found < 0) begin
          $error("window %0d chain %0d: %0d wrong and %0d unknown bits against length %0d, no delay fits",
                 window, FIRST_PORT + c, wrong, unknown, LENGTH[c]);
        end else begin
          $error("window %0d chain %0d: %0d wrong and %0d unknown bits against length %0d, data comes out after %0d cycles %s",
                 window, FIRST_PORT + c, wrong, unknown, LENGTH[c], found, found_invert ? "inverted" : "not inverted");
        end
        chain_failed[c] = 1'b1;
      end
    end
  endfunction

  initial begin
    int failed;
    int moved;
    bit entry_wrong;
    bit reached;

    $timeformat(-9, 1, " ns", 10);

    // both resets, then POWER_ON until the sequencer is in ON
    repeat (8) @(negedge pclk);
    prst_n = 1'b1;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    apb_write(CMD, 32'h8);
    wait_state(ON, ON_TIMEOUT, reached);
    if (!reached) begin
      $display("GATE FAIL");
      $finish;
    end
    repeat (4) @(negedge clk);
    entry_wrong = pwr_snap_en !== 1'b1 || clock_enable !== '1 || part_rst_n !== '1 || $isunknown(clamp_copy);
    if (entry_wrong) begin
      $error("power controls at test entry: pwr_snap_en %b, clock gates %b, partition resets %b, clamp copies %b",
             pwr_snap_en, clock_enable, part_rst_n, clamp_copy);
    end
    $display("sequencer in ON at %t, entering test mode", $time);

    // test mode, then shift windows with one capture cycle of each clock between them
    held_snap_enable = 64'(snap_enable);
    held_sequencer = 64'(sequencer);
    held_clamp = 64'(clamp_copy);
    held_clock_enable = 64'(clock_enable);
    held_part_rst_n = 64'(part_rst_n);
    foreach (HELD_LABELS[i]) moves[HELD_LABELS[i]] = 0;
    watching = 1'b1;
    test_mode = 1'b1;

    // the design's assertions do not hold while capture data is random
    $assertoff(0, dut);
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    for (int window = 0; window < WINDOWS; window++) begin
      fork
        shift_domain(0);
        shift_domain(1);
      join
      check_window(window);
      @(negedge clk);
      scan_en = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
    end
    repeat (4) @(negedge clk);
    watching = 1'b0;

    failed = 0;
    foreach (chain_failed[c]) failed += chain_failed[c];
    $display("scan-top: %0d passed, %0d failed", CHAINS - failed, failed);
    moved = 0;
    foreach (HELD_LABELS[i]) begin
      $display("held in test: %s, %0d moves, %s", HELD_LABELS[i], moves[HELD_LABELS[i]],
               moves[HELD_LABELS[i]] == 0 ? "pass" : "FAIL");
      moved += moves[HELD_LABELS[i]] != 0;
    end
    if (failed == 0 && moved == 0 && !entry_wrong) $display("GATE PASS");
    else $display("GATE FAIL");
    $finish;
  end

endmodule
