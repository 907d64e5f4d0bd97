logic clk = 1'b0;
logic pclk = 1'b0;
logic rst_n = 1'b0;
logic prst_n = 1'b0;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [79:0] scan_in = '0;
wire [79:0] scan_out;

logic [1023:0] rb_rdata = '0;
wire [1023:0] rb_wdata;
wire [127:0] rb_shift;
wire [127:0] rb_load;
wire mem_wr_valid;
wire [255:0] mem_wr_data;
logic mem_wr_ready = 1'b0;
logic mem_rd_valid = 1'b0;
logic [255:0] mem_rd_data = '0;
wire mem_rd_ready;
logic frz_trig = 1'b0;
wire frz_req;
logic frz_ack = 1'b0;

logic apb_psel = 1'b0;
logic apb_penable = 1'b0;
logic apb_pwrite = 1'b0;
logic [11:0] apb_paddr = '0;
logic [31:0] apb_pwdata = '0;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
wire apb_irq;
wire pwr_snap_en;
logic [15:0] regulator = '0;
bit brownout;
wire pwr_snap_good = regulator[15] && !brownout;

localparam logic [4:0] OFF = 5'b00100;
localparam logic [4:0] ON = 5'b11010;
localparam logic [11:0] CMD = 12'h008;
localparam logic [11:0] STATUS = 12'h00C;

always #(CLK_PERIOD / 2) clk = ~clk;

initial begin
  #(PCLK_OFFSET);
  forever #(PCLK_PERIOD / 2) pclk = ~pclk;
end

// board regulator with power-good 16 clk cycles behind its enable
always @(posedge clk) regulator <= {regulator[14:0], pwr_snap_en === 1'b1};

sre_top dut (
  .clk           (clk),
  .pclk          (pclk),
  .rst_n         (rst_n),
  .prst_n        (prst_n),
  .rb_rdata      (rb_rdata),
  .rb_wdata      (rb_wdata),
  .rb_shift      (rb_shift),
  .rb_load       (rb_load),
  .mem_wr_valid  (mem_wr_valid),
  .mem_wr_data   (mem_wr_data),
  .mem_wr_ready  (mem_wr_ready),
  .mem_rd_valid  (mem_rd_valid),
  .mem_rd_data   (mem_rd_data),
  .mem_rd_ready  (mem_rd_ready),
  .frz_trig      (frz_trig),
  .frz_req       (frz_req),
  .frz_ack       (frz_ack),
  .apb_psel      (apb_psel),
  .apb_penable   (apb_penable),
  .apb_pwrite    (apb_pwrite),
  .apb_paddr     (apb_paddr),
  .apb_pwdata    (apb_pwdata),
  .apb_prdata    (apb_prdata),
  .apb_pready    (apb_pready),
  .apb_pslverr   (apb_pslverr),
  .apb_irq       (apb_irq),
  .pwr_snap_en   (pwr_snap_en),
  .pwr_snap_good (pwr_snap_good),
  .test_mode     (test_mode),
  .scan_en       (scan_en),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);

// sequencer state, clock gate enables and clamp enable copies of the netlist
`include "top_probes.svh"

wire [4:0] state = ~seq_state;
wire [7:0] part_rst_n = {dut.u_part7.rst_n, dut.u_part6.rst_n, dut.u_part5.rst_n, dut.u_part4.rst_n,
                         dut.u_part3.rst_n, dut.u_part2.rst_n, dut.u_part1.rst_n, dut.u_part0.rst_n};

task automatic apb_write(logic [11:0] address, logic [31:0] data);
  @(negedge pclk);
  apb_psel = 1'b1;
  apb_pwrite = 1'b1;
  apb_paddr = address;
  apb_pwdata = data;
  @(negedge pclk);
  apb_penable = 1'b1;
  do @(negedge pclk); while (apb_pready !== 1'b1);
  @(posedge pclk);
  #(PCLK_PERIOD / 5);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
endtask

task automatic wait_state(logic [4:0] wanted, int limit, output bit reached);
  for (int cycle = 0; cycle < limit && state !== wanted; cycle++) @(negedge clk);
  reached = state === wanted;
  if (!reached) $error("sequencer not in state %b after %0d cycles (state %b)", wanted, limit, state);
endtask

// memory controller and freeze partner
bit stimulus;
logic [2:0] freeze_delay = '0;

always @(posedge clk) begin
  #(CLK_PERIOD / 5);
  if (stimulus) begin
    mem_wr_ready = 1'($urandom);
    for (int i = 0; i < 32; i++) rb_rdata[32 * i +: 32] = $urandom;
    freeze_delay = {freeze_delay[1:0], frz_req === 1'b1};
    frz_ack = freeze_delay[2];
  end
end

task automatic power_on(output bit reached);
  apb_write(CMD, 32'h8);
  wait_state(ON, 4000, reached);
  if (reached) $display("sequencer in ON at %t", $time);
  repeat (8) @(negedge clk);
endtask

// a snapshot from frz_trig, cut by a loss of power-good after the given number of cycles of frz_ack, if any
task automatic snapshot(int cut_after, output bit ok);
  int cycles;

  ok = 1'b0;
  frz_trig = 1'b1;
  @(negedge clk);
  frz_trig = 1'b0;
  for (cycles = 0; cycles < 200 && frz_ack !== 1'b1; cycles++) @(negedge clk);
  if (frz_ack !== 1'b1) begin
    $error("no freeze after the trigger");
    return;
  end
  if (cut_after > 0) begin
    repeat (cut_after) @(negedge clk);
    brownout = 1'b1;
    $display("power-good lost at %t", $time);
  end
  for (cycles = 0; cycles < 6000 && frz_req !== 1'b0; cycles++) @(negedge clk);
  if (frz_req !== 1'b0) begin
    $error("snapshot not finished after %0d cycles", cycles);
    return;
  end
  $display("snapshot done at %t", $time);
  repeat (16) @(negedge clk);
  ok = 1'b1;
endtask

// power on, a whole snapshot, power off, then power on again and lose power-good in the middle of a snapshot
task automatic off_on_off(output bit ok);
  bit reached;

  ok = 1'b0;
  stimulus = 1'b1;
  power_on(reached);
  if (!reached) return;
  snapshot(0, reached);
  if (!reached) return;
  apb_write(CMD, 32'h10);
  wait_state(OFF, 4000, reached);
  if (!reached) return;
  $display("sequencer in OFF at %t", $time);
  repeat (64) @(negedge clk);

  power_on(reached);
  if (!reached) return;
  snapshot(300, reached);
  if (!reached) return;
  wait_state(OFF, 4000, reached);
  if (!reached) return;
  $display("sequencer in OFF at %t", $time);
  brownout = 1'b0;
  repeat (64) @(negedge clk);
  ok = 1'b1;
endtask
