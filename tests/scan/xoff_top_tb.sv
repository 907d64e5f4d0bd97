`timescale 1ns/1ps

module xoff_top_tb;

  localparam real CLK_PERIOD = 0.666;
  localparam real PCLK_PERIOD = 5.0;
  localparam real PCLK_OFFSET = 0.37;
  localparam int RST_CYCLES = 32;
  localparam int PRST_CYCLES = 4;

  `include "top_harness.svh"
  `include "top_chains.svh"
  `include "top_flops.svh"
  `include "top_forces.svh"

  wire [2431:0] outputs = {rb_wdata, rb_shift, rb_load, mem_wr_valid, mem_wr_data, mem_rd_ready, frz_req,
                           apb_prdata, apb_pready, apb_pslverr, apb_irq, pwr_snap_en, scan_out};
  bit checking;
  realtime first_unknown [string];
  int flop_misses;
  int output_misses;

  // every SNAP output is unknown while the sequencer is anywhere but ON
  always @(state) force_unknown(state !== ON);

  task automatic check(string edge_name);
    logic [FLOPS_BITS-1:0] flops;
    if (!checking) return;
    flops = flops_now();
    if ($isunknown(flops)) begin
      for (int i = 0; i < FLOPS_BITS; i++) begin
        if ($isunknown(flops[i])) begin
          if (!first_unknown.exists(FLOPS_NAMES[FLOPS_BITS - 1 - i]))
            first_unknown[FLOPS_NAMES[FLOPS_BITS - 1 - i]] = $realtime;
          flop_misses++;
          if (flop_misses <= 10) $error("flop %s unknown at %t (%s, state %b)", FLOPS_NAMES[FLOPS_BITS - 1 - i],
                                        $time, edge_name, state);
        end
      end
    end
    if ($isunknown(outputs)) begin
      output_misses++;
      if (output_misses <= 10) begin
        $error("outputs unknown at %t (%s, state %b): rb_wdata %0d, rb_shift %0d, rb_load %0d, mem %b%b%b, frz_req %b, apb %b%b%b, pwr_snap_en %b, scan_out %0d",
               $time, edge_name, state, $countbits(rb_wdata, 'x), $countbits(rb_shift, 'x), $countbits(rb_load, 'x),
               mem_wr_valid, $isunknown(mem_wr_data), mem_rd_ready, frz_req, apb_pready, apb_pslverr, apb_irq,
               pwr_snap_en, $countbits(scan_out, 'x));
      end
    end
  endtask

  always @(negedge clk) check("clk");
  always @(negedge pclk) check("pclk");

  // scan preload of every top chain
  task automatic preload(int clock);
    for (int t = 0; t < LONGEST + 4; t++) begin
      if (clock == 0) @(negedge clk);
      else @(negedge pclk);
      for (int c = 0; c < CHAINS; c++) begin
        if (CLOCK[c] == clock) scan_in[FIRST_PORT + c] = 1'($urandom);
      end
    end
  endtask

  initial begin
    bit ok;

    $timeformat(-9, 3, " ns", 12);

    // the design's assertions do not hold while shift data is random
    $assertoff(0, dut);
    test_mode = 1'b1;
    scan_en = 1'b1;
    fork
      preload(0);
      preload(1);
    join
    scan_en = 1'b0;
    test_mode = 1'b0;

    // both resets at their minimum lengths
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RST_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 5);
        rst_n = 1'b1;
      end
      begin
        @(negedge pclk);
        prst_n = 1'b0;
        repeat (PRST_CYCLES) @(posedge pclk);
        #(PCLK_PERIOD / 5);
        prst_n = 1'b1;
      end
    join
    @(negedge pclk);
    $asserton(0, dut);
    checking = 1'b1;
    $display("checking from %t", $time);

    off_on_off(ok);
    checking = 1'b0;

    begin
      int units [string];
      realtime units_first [string];
      string unit;
      foreach (first_unknown[name]) begin
        unit = name;
        for (int k = 0; k < name.len(); k++) begin
          if (name[k] == "." || name[k] == "[" || name[k] == "$") begin
            unit = name.substr(0, k - 1);
            break;
          end
        end
        if (!units.exists(unit) || first_unknown[name] < units_first[unit]) units_first[unit] = first_unknown[name];
        units[unit]++;
      end
      foreach (first_unknown[name]) $display("  unknown flop %s first at %t", name, first_unknown[name]);
      foreach (units[unit]) $display("xoff-top: unknown flops in %s: %0d, first at %t", unit, units[unit], units_first[unit]);
    end
    $display("xoff-top: %0d unknown flop samples, %0d unknown output samples, sequence %s", flop_misses,
             output_misses, ok ? "completed" : "FAILED");
    if (flop_misses == 0 && output_misses == 0 && ok) $display("GATE PASS");
    else $display("GATE FAIL");
    $finish;
  end

endmodule
