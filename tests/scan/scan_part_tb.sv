`timescale 1ns/1ps

module scan_part_tb;

  `include "part_chains.svh"

  localparam real PERIOD = 5.0;
  localparam int CYCLES = 2 * LONGEST + 64;
  localparam int WINDOWS = 2;

  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  bit chain_failed [CHAINS];

  always #(PERIOD / 2) clk = ~clk;

  sre_part dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rb_rdata       ('0),
    .rb_wdata       (),
    .rb_shift       (),
    .rb_load        (),
    .sp_cmd_valid   (1'b0),
    .sp_cmd         ('0),
    .sp_out_valid   (),
    .sp_out_data    (),
    .sp_out_credit  (1'b0),
    .sp_out_word    (),
    .sp_out_last    (),
    .sp_in_valid    (1'b0),
    .sp_in_data     ('0),
    .sp_in_first    (1'b0),
    .sp_in_key      (1'b0),
    .sp_in_last     (1'b0),
    .sp_in_credit   (),
    .sp_busy        (),
    .sp_done        (),
    .sp_ckpt_valid  (),
    .sp_err_crc     (),
    .sp_err_fmt     (),
    .sp_err_refused ()
  );

  // scan_out is sampled at the falling edge, so the bit sent in cycle t is seen in cycle t + LENGTH
  task automatic shift_window();
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[FIRST_PORT + c];
        sent[c][t] = 1'($urandom);
        scan_in[FIRST_PORT + c] = sent[c][t];
      end
    end
  endtask

  // on a miss the delay and polarity that would fit are searched for the message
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
        $display("window %0d chain %0d: %0d bits after %0d cycles, %s, pass", window, FIRST_PORT + c,
                 CYCLES - LENGTH[c], LENGTH[c], INVERT[c] ? "inverted" : "not inverted");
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

    repeat (4) @(negedge clk);
    for (int window = 0; window < WINDOWS; window++) begin
      shift_window();
      check_window(window);

      // one capture cycle between windows
      @(negedge clk);
      scan_en = 1'b0;
      @(negedge clk);
      scan_en = 1'b1;
    end

    failed = 0;
    foreach (chain_failed[c]) failed += chain_failed[c];
    $display("scan-part: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) $display("GATE PASS");
    else $display("GATE FAIL");
    $finish;
  end

endmodule
