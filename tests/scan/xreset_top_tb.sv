`timescale 1ns/1ps

module xreset_top_tb;

  localparam real CLK_PERIOD = 0.666;
  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_OFFSET = 0.37;
  localparam int RST_CYCLES = 32;
  localparam int PRST_CYCLES = 4;

  `include "top_harness.svh"

  wire [259:0] clk_controls = {mem_wr_valid, mem_rd_ready, frz_req, pwr_snap_en, rb_shift, rb_load};
  wire [2:0] pclk_controls = {apb_pready, apb_pslverr, apb_irq};
  localparam string CLK_NAMES [4] = '{"mem_wr_valid", "mem_rd_ready", "frz_req", "pwr_snap_en"};
  localparam string PCLK_NAMES [3] = '{"apb_pready", "apb_pslverr", "apb_irq"};

  int clk_cycle;
  int pclk_cycle;
  int last_unknown_clk [4];
  int last_unknown_lanes;
  int last_unknown_pclk [3];
  bit checking_clk;
  bit checking_pclk;
  int misses;

  always @(posedge clk) clk_cycle++;
  always @(posedge pclk) pclk_cycle++;

  // the last cycle in which each output was unknown, counted in rising edges of its clock from time 0
  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) if ($isunknown(clk_controls[259 - i])) last_unknown_clk[i] = clk_cycle;
    if ($isunknown(clk_controls[255:0])) last_unknown_lanes = clk_cycle;
    if (checking_clk && $isunknown(clk_controls)) begin
      misses++;
      if (misses <= 10) $error("clk control outputs unknown after rst_n at %t: %b", $time, clk_controls[259:256]);
    end
  end

  always @(negedge pclk) begin
    for (int i = 0; i < 3; i++) if ($isunknown(pclk_controls[2 - i])) last_unknown_pclk[i] = pclk_cycle;
    if (checking_pclk && $isunknown(pclk_controls)) begin
      misses++;
      if (misses <= 10) $error("APB outputs unknown after prst_n at %t: %b", $time, pclk_controls);
    end
  end

  initial begin
    bit ok;

    $timeformat(-9, 3, " ns", 12);

    // every register starts unknown, both resets low from time 0 for their minimum lengths
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 5);
        rst_n = 1'b1;
        @(negedge clk);
        checking_clk = 1'b1;
      end
      begin
        repeat (PRST_CYCLES) @(posedge pclk);
        #(PCLK_PERIOD / 5);
        prst_n = 1'b1;
        @(negedge pclk);
        checking_pclk = 1'b1;
      end
    join
    repeat (8) @(negedge pclk);

    off_on_off(ok);
    if (!ok) misses++;

    for (int i = 0; i < 4; i++) begin
      $display("known: %s from clk edge %0d (rst_n rises after edge %0d)", CLK_NAMES[i], last_unknown_clk[i] + 1,
               RST_CYCLES);
    end
    $display("known: rb_shift and rb_load from clk edge %0d", last_unknown_lanes + 1);
    for (int i = 0; i < 3; i++) begin
      $display("known: %s from pclk edge %0d (prst_n rises after edge %0d)", PCLK_NAMES[i],
               last_unknown_pclk[i] + 1, PRST_CYCLES);
    end
    $display("xreset-top: %0d unknown samples after reset, sequence %s", misses, ok ? "completed" : "FAILED");
    if (misses == 0 && ok) $display("GATE PASS");
    else $display("GATE FAIL");
    $finish;
  end

endmodule
