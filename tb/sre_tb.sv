`timescale 1ns / 1ps

module sre_tb;

  import sre_pkg::*;
  import sre_model_pkg::*;

  localparam int LANE_COUNT = PARTITIONS * LANES;

  // registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h010;
  localparam logic [11:0] ADDR_RAMP_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_RESET_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_RESTORE_BEATS = 12'h01C;
  localparam logic [11:0] ADDR_REJECTED = 12'h020;
  localparam logic [11:0] ADDR_SNAP_CYCLES = 12'h024;
  localparam logic [11:0] ADDR_SNAP_BEATS = 12'h028;
  localparam logic [11:0] ADDR_SEQUENCE = 12'h02C;
  localparam logic [11:0] ADDR_ERR_PART = 12'h030;
  localparam logic [11:0] ADDR_CKPT_VALID = 12'h034;

  localparam logic [31:0] CMD_BIT_SNAPSHOT = 32'h01;
  localparam logic [31:0] CMD_BIT_RESTORE = 32'h02;
  localparam logic [31:0] CMD_BIT_ROLLBACK = 32'h04;
  localparam logic [31:0] CMD_BIT_POWER_ON = 32'h08;
  localparam logic [31:0] CMD_BIT_POWER_OFF = 32'h10;
  localparam logic [31:0] CMD_BIT_CANCEL = 32'h20;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DISCARD = 4;
  localparam int STATUS_DONE = 8;
  localparam int STATUS_CRC = 9;
  localparam int STATUS_FMT = 10;
  localparam int STATUS_REFUSED = 11;
  localparam int STATUS_TIMEOUT = 12;
  localparam int STATUS_ABORTED = 13;
  localparam int STATUS_PGOOD = 14;
  localparam int STATUS_RAMP = 15;

  localparam int POWER_OFF = 0;
  localparam int POWER_RAMP = 1;
  localparam int POWER_RESET = 2;
  localparam int POWER_ON = 3;
  localparam int POWER_ISOLATE = 4;

  // bounds of the checks
  localparam int START_BOUND = 100;
  localparam int RELEASE_BOUND = 1000;
  localparam int APB_BOUND = 16;
  localparam int REGISTER_LAG = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic prst_n = 1'b0;
  logic [PARTITIONS*WORD_BITS-1:0] rb_rdata;
  logic [PARTITIONS*WORD_BITS-1:0] rb_wdata;
  logic [LANE_COUNT-1:0] rb_shift;
  logic [LANE_COUNT-1:0] rb_load;
  logic mem_wr_valid;
  logic [2*WORD_BITS-1:0] mem_wr_data;
  logic mem_wr_ready = 1'b0;
  logic mem_rd_valid = 1'b0;
  logic [2*WORD_BITS-1:0] mem_rd_data = '0;
  logic mem_rd_ready;
  logic frz_trig = 1'b0;
  logic frz_req;
  logic frz_ack = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic pwr_snap_en;
  logic pwr_snap_good = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  sre_top dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .prst_n(prst_n),
    .rb_rdata(rb_rdata),
    .rb_wdata(rb_wdata),
    .rb_shift(rb_shift),
    .rb_load(rb_load),
    .mem_wr_valid(mem_wr_valid),
    .mem_wr_data(mem_wr_data),
    .mem_wr_ready(mem_wr_ready),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_data(mem_rd_data),
    .mem_rd_ready(mem_rd_ready),
    .frz_trig(frz_trig),
    .frz_req(frz_req),
    .frz_ack(frz_ack),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .pwr_snap_en(pwr_snap_en),
    .pwr_snap_good(pwr_snap_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int seed;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit checks_on = 1'b0;

  task automatic fail(string reason);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $error("%s", reason);
    $finish;
  endtask

  task automatic expect_true(bit condition, string what);
    if (!condition) fail(what);
  endtask

  // each process draws from its own state, so that both simulators see the same numbers
  function automatic int random_next(ref int state, input int limit);
    state = hash32(state + 32'h3c6ef372);
    return limit <= 1 ? 0 : (state & 32'h7fffffff) % limit;
  endfunction

  function automatic int random_below(int limit);
    return random_next(seed, limit);
  endfunction

  int ack_state;
  int write_state;
  int read_state;

  // clocks
  real clk_half_ns;
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.666;
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial forever #2.5 pclk = ~pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) fail("watchdog");
  end

  // emulated fabric
  logic [7:0] chain [LANE_COUNT][CHAIN_LENGTH];
  int tail [LANE_COUNT];
  int shift_count [PARTITIONS];
  int load_count [PARTITIONS];
  bit load_trace [PARTITIONS][CHAIN_LENGTH];
  longint shift_cycle [PARTITIONS][CHAIN_LENGTH];
  longint first_unloaded_shift = -1;
  bit handshake_monitor = 1'b0;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    assign rb_rdata[8*lane +: 8] = chain[lane][tail[lane]];
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if ($isunknown(rb_shift) || $isunknown(rb_load)) fail("rb_shift or rb_load unknown");
      for (int p = 0; p < PARTITIONS; p++) begin
        if (rb_shift[LANES*p +: LANES] != '0 && rb_shift[LANES*p +: LANES] != '1)
          fail($sformatf("partition %0d lanes shift apart: %h", p, rb_shift[LANES*p +: LANES]));
        if (rb_load[LANES*p +: LANES] != '0 && rb_load[LANES*p +: LANES] != '1)
          fail($sformatf("partition %0d lanes load apart: %h", p, rb_load[LANES*p +: LANES]));
        if (rb_shift[LANES*p] && !frz_ack) fail($sformatf("partition %0d shifts while the fabric runs", p));
        if (handshake_monitor && rb_shift[LANES*p] && frz_req !== 1'b1)
          fail($sformatf("partition %0d shifts outside the freeze handshake (frz_req low, frz_ack %0d)", p, frz_ack));
        if (rb_shift[LANES*p] && rb_load[LANES*p] && $isunknown(rb_wdata[WORD_BITS*p +: WORD_BITS]))
          fail($sformatf("partition %0d loads an unknown word", p));
      end
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (rb_shift[lane] === 1'b1) begin
        chain[lane][tail[lane]] <= (rb_load[lane] === 1'b1) ? rb_wdata[8*lane +: 8] : chain[lane][tail[lane]];
        tail[lane] <= (tail[lane] + 1) % CHAIN_LENGTH;
      end
    end
    if (rb_shift[0] === 1'b1 && rb_load[0] !== 1'b1 && first_unloaded_shift < 0) first_unloaded_shift <= cycle;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (rb_shift[LANES*p] === 1'b1) begin
        if (shift_count[p] < CHAIN_LENGTH) begin
          load_trace[p][shift_count[p]] <= (rb_load[LANES*p] === 1'b1);
          shift_cycle[p][shift_count[p]] <= cycle;
        end
        shift_count[p] <= shift_count[p] + 1;
        load_count[p] <= load_count[p] + (rb_load[LANES*p] === 1'b1);
      end
    end
  end

  function automatic word_t fabric_word(int p, int k);
    word_t word;
    for (int l = 0; l < LANES; l++) word[8*l +: 8] = chain[LANES*p + l][(tail[LANES*p + l] + k) % CHAIN_LENGTH];
    return word;
  endfunction

  task automatic set_fabric_word(int p, int k, word_t word);
    for (int l = 0; l < LANES; l++) chain[LANES*p + l][(tail[LANES*p + l] + k) % CHAIN_LENGTH] = word[8*l +: 8];
  endtask

  task automatic clear_traces();
    first_unloaded_shift = -1;
    for (int p = 0; p < PARTITIONS; p++) begin
      shift_count[p] = 0;
      load_count[p] = 0;
      for (int k = 0; k < CHAIN_LENGTH; k++) load_trace[p][k] = 1'b0;
    end
  endtask

  // freeze handshake
  int ack_delay = 2;
  int ack_delay_min = 2;
  int ack_delay_max = 2;
  int ack_wait = 0;
  int freeze_starts = 0;
  int freeze_ends = 0;
  longint freeze_start_cycle = 0;
  longint freeze_end_cycle = 0;
  logic frz_req_last = 1'b0;
  // while set, the fabric raises frz_ack as usual but does not lower it
  bit ack_hold = 1'b0;

  always @(posedge clk) begin
    if (checks_on && rst_n && $isunknown(frz_req)) fail("frz_req unknown");
    frz_req_last <= frz_req;
    if (frz_req === 1'b1 && frz_req_last !== 1'b1) begin
      if (frz_ack) fail("frz_req raised while frz_ack is high");
      freeze_starts <= freeze_starts + 1;
      freeze_start_cycle <= cycle;
    end
    if (frz_req !== 1'b1 && frz_req_last === 1'b1) begin
      freeze_ends <= freeze_ends + 1;
      freeze_end_cycle <= cycle;
    end
    if ((frz_req === 1'b1) != frz_ack && !(ack_hold && frz_ack)) begin
      if (ack_wait + 1 >= ack_delay) begin
        frz_ack <= (frz_req === 1'b1);
        ack_wait <= 0;
        ack_delay <= ack_delay_min + random_next(ack_state, ack_delay_max - ack_delay_min + 1);
      end else begin
        ack_wait <= ack_wait + 1;
      end
    end else begin
      ack_wait <= 0;
    end
  end

  // memory controller, snapshot side
  beat_queue_t captured;
  longint last_beat_cycle = 0;
  int wr_ready_percent = 100;
  longint wr_stall_until = 0;
  logic wr_hold = 1'b0;
  logic [2*WORD_BITS-1:0] wr_hold_data;

  always @(posedge clk) begin
    bit ready_draw;
    if (checks_on && rst_n && $isunknown(mem_wr_valid)) fail("mem_wr_valid unknown");
    if (mem_wr_valid === 1'b1 && mem_wr_ready) begin
      if ($isunknown(mem_wr_data)) fail("snapshot beat unknown");
      captured.push_back(mem_wr_data);
      last_beat_cycle <= cycle;
    end
    if (checks_on && rst_n && wr_hold && (mem_wr_valid !== 1'b1 || mem_wr_data !== wr_hold_data))
      fail("snapshot beat withdrawn or changed before it transferred");
    wr_hold <= mem_wr_valid === 1'b1 && !mem_wr_ready;
    wr_hold_data <= mem_wr_data;
    ready_draw = random_next(write_state, 100) < wr_ready_percent;
    mem_wr_ready <= ready_draw && cycle >= wr_stall_until;
  end

  // memory controller, restore side
  beat_queue_t served;
  int served_count = 0;
  int rd_valid_percent = 100;
  int rd_stall_after = -1;
  int rd_pause_at = -1;
  int rd_pause_cycles = 0;
  int rd_paused = 0;
  longint last_read_cycle = 0;
  longint accept_cycle [$];

  beat_queue_t serve_next;
  bit serve_reload = 1'b0;

  always @(posedge clk) begin
    bit reloaded;
    if (checks_on && rst_n && $isunknown(mem_rd_ready)) fail("mem_rd_ready unknown");
    reloaded = serve_reload;
    if (serve_reload) begin
      served = serve_next;
      served_count = 0;
      accept_cycle = {};
      serve_reload = 1'b0;
      mem_rd_valid <= 1'b0;
      mem_rd_data <= 'x;
    end else if (mem_rd_valid && mem_rd_ready === 1'b1) begin
      served_count = served_count + 1;
      accept_cycle.push_back(cycle);
      last_read_cycle <= cycle;
    end
    if (!reloaded) begin
      if (mem_rd_valid && mem_rd_ready !== 1'b1) begin
        mem_rd_valid <= 1'b1;
      end else if (served_count == rd_pause_at && rd_paused < rd_pause_cycles) begin
        rd_paused++;
        mem_rd_valid <= 1'b0;
        mem_rd_data <= 'x;
      end else if (served_count < served.size() && (rd_stall_after < 0 || served_count < rd_stall_after) &&
                   random_next(read_state, 100) < rd_valid_percent) begin
        mem_rd_valid <= 1'b1;
        mem_rd_data <= served[served_count];
      end else begin
        mem_rd_valid <= 1'b0;
        mem_rd_data <= 'x;
      end
    end
  end

  // regulator of VDD_SNAP
  typedef enum {REGULATOR_FOLLOW, REGULATOR_LOW, REGULATOR_STALE, REGULATOR_DEAD} regulator_mode_t;
  regulator_mode_t regulator_mode = REGULATOR_FOLLOW;
  int regulator_rise = 20;
  int regulator_fall = 4;
  int regulator_wait = 0;
  bit snap_en_seen_high = 1'b0;

  always @(posedge clk) begin
    if (checks_on && rst_n && $isunknown(pwr_snap_en)) fail("pwr_snap_en unknown");
    case (regulator_mode)
      REGULATOR_FOLLOW: begin
        if ((pwr_snap_en === 1'b1) != pwr_snap_good) begin
          regulator_wait <= regulator_wait + 1;
          if (regulator_wait + 1 >= (pwr_snap_good ? regulator_fall : regulator_rise)) begin
            pwr_snap_good <= (pwr_snap_en === 1'b1);
            regulator_wait <= 0;
          end
        end else begin
          regulator_wait <= 0;
        end
      end
      REGULATOR_LOW, REGULATOR_DEAD: pwr_snap_good <= 1'b0;
      REGULATOR_STALE: pwr_snap_good <= 1'b1;
    endcase
    if (pwr_snap_en === 1'b1) snap_en_seen_high <= 1'b1;
  end

  longint enable_rise_cycle = 0;
  longint enable_fall_cycle = 0;
  longint good_fall_cycle = 0;
  longint good_rise_cycle = 0;
  logic enable_last = 1'b0;
  logic good_last = 1'b0;

  always @(posedge clk) begin
    enable_last <= pwr_snap_en;
    good_last <= pwr_snap_good;
    if (pwr_snap_en === 1'b1 && enable_last !== 1'b1) enable_rise_cycle <= cycle;
    if (pwr_snap_en !== 1'b1 && enable_last === 1'b1) enable_fall_cycle <= cycle;
    if (!pwr_snap_good && good_last) good_fall_cycle <= cycle;
    if (pwr_snap_good && !good_last) good_rise_cycle <= cycle;
  end

  // two synchronizer flops, the state register, then 16 cycles of ISOLATE
  task automatic expect_isolate_time(string what);
    longint isolate;
    isolate = enable_fall_cycle - good_fall_cycle;
    if (isolate < 17 || isolate > 22)
      fail($sformatf("%s: pwr_snap_en fell %0d cycles after power-good, expected 17 to 22", what, isolate));
  endtask

  // outputs known after reset
  always @(posedge pclk) begin
    if (checks_on && prst_n && ($isunknown(apb_pready) || $isunknown(apb_irq))) fail("apb_pready or apb_irq unknown");
  end

  // apb master, one process so that its body is built once
  bit apb_busy = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_cut;

  initial forever begin
    int waits;
    wait (apb_busy);
    apb_result_cut = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= apb_request_write;
    apb_paddr <= apb_request_address;
    apb_pwdata <= apb_request_write ? apb_request_data : 32'h0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!prst_n) begin
        apb_result_cut = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > APB_BOUND) fail($sformatf("apb access to %h took more than %0d pclk cycles", apb_request_address, APB_BOUND));
    end
    apb_result_data = apb_prdata;
    apb_result_error = apb_pslverr;
    if (!apb_result_cut && $isunknown(apb_result_error)) fail($sformatf("apb_pslverr unknown at %h", apb_request_address));
    if (!apb_result_cut && !apb_request_write && !apb_result_error && $isunknown(apb_result_data))
      fail($sformatf("apb_prdata unknown at %h", apb_request_address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit cut);
    wait (!apb_busy);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_busy = 1'b1;
    wait (!apb_busy);
    read_data = apb_result_data;
    error = apb_result_error;
    cut = apb_result_cut;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    bit cut;
    apb_access(1'b1, address, data, unused, error, cut);
    if (!cut && error != expect_error) fail($sformatf("write %h to %h: pslverr %0d", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit cut;
    apb_access(1'b0, address, 32'h0, data, error, cut);
    if (!cut && error != expect_error) fail($sformatf("read of %h: pslverr %0d", address, error));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s: register %h reads %h, expected %h under %h", what, address, data, value, mask));
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [31:0] status_expected_errors(bit crc, bit fmt, bit refused, bit timeout, bit aborted);
    return (32'(crc) << STATUS_CRC) | (32'(fmt) << STATUS_FMT) | (32'(refused) << STATUS_REFUSED) |
           (32'(timeout) << STATUS_TIMEOUT) | (32'(aborted) << STATUS_ABORTED);
  endfunction

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  task automatic wait_power(int state, int bound_pclk, string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      read_status(status);
      if (status[3:1] == 3'(state)) break;
      waited += 4;
      if (waited > bound_pclk) fail($sformatf("%s: power state %0d, expected %0d", what, status[3:1], state));
    end
  endtask

  // wait for STATUS.DONE with BUSY low, within a bound of clk cycles
  task automatic wait_done(longint bound, string what, output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[STATUS_DONE] && !status[STATUS_BUSY]) break;
      if (cycle - start > bound) fail($sformatf("%s: not done after %0d cycles (STATUS %h)", what, bound, status));
    end
  endtask

  task automatic clear_status();
    apb_write(ADDR_STATUS, 32'h0000FF00);
  endtask

  // resets
  task automatic reset_both(int clk_length = 40, int pclk_length = 6);
    checks_on = 1'b0;
    fork
      begin
        @(posedge clk);
        rst_n <= 1'b0;
        clk_cycles(clk_length);
        rst_n <= 1'b1;
      end
      begin
        @(posedge pclk);
        prst_n <= 1'b0;
        pclk_cycles(pclk_length);
        prst_n <= 1'b1;
      end
    join
    model_reset_clk();
    clk_cycles(8);
    checks_on = 1'b1;
  endtask

  // model of the engine's own state
  word_t checkpoint [PARTITIONS][CHAIN_LENGTH];
  bit checkpoint_valid [PARTITIONS];
  int sequence_number = 0;
  word_t prior_state [PARTITIONS][CHAIN_LENGTH];
  word_t zero_state [CHAIN_LENGTH];

  task automatic model_reset_clk();
    sequence_number = 0;
    for (int p = 0; p < PARTITIONS; p++) checkpoint_valid[p] = 1'b0;
  endtask

  function automatic logic [7:0] valid_mask();
    logic [7:0] mask;
    for (int p = 0; p < PARTITIONS; p++) mask[p] = checkpoint_valid[p];
    return mask;
  endfunction

  task automatic save_fabric_body();
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < CHAIN_LENGTH; k++) prior_state[p][k] = fabric_word(p, k);
  endtask

  task automatic expect_fabric_unchanged_body(string what);
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < CHAIN_LENGTH; k++)
        if (fabric_word(p, k) !== prior_state[p][k]) fail($sformatf("%s: partition %0d word %0d changed", what, p, k));
  endtask

  // fabric patterns
  typedef enum {
    PATTERN_ZERO, PATTERN_SPARSE, PATTERN_RAW, PATTERN_MIXED, PATTERN_RANDOM, PATTERN_LATE, PATTERN_PACKER
  } pattern_t;

  function automatic word_t pattern_word(pattern_t pattern, int pattern_seed, int p, int k, int bytes);
    case (pattern)
      PATTERN_ZERO: return '0;
      PATTERN_SPARSE: return sparse_word(pattern_seed, p, k, bytes);
      PATTERN_RAW: return sparse_word(pattern_seed, p, k, BYTES);
      PATTERN_MIXED: return sparse_word(pattern_seed, p, k, hash3(pattern_seed, p + 100, k) % 4 == 0 ? 0 : hash3(pattern_seed, p + 200, k) % 17);
      PATTERN_RANDOM: return random_word(pattern_seed, p, k);
      PATTERN_LATE: return k >= CHAIN_LENGTH - 128 ? sparse_word(pattern_seed, p, k, bytes) : '0;
      PATTERN_PACKER: return k % 6 == 5 ? sparse_word(pattern_seed, p, k, BYTES) : sparse_word(pattern_seed, p, k, 1);
      default: return '0;
    endcase
  endfunction

  // set partition p to its checkpoint XOR the pattern, or to the pattern alone
  task automatic apply_pattern(int p, pattern_t pattern, int pattern_seed, int bytes, bit relative);
    word_t word;
    if (frz_ack || frz_req) fail("fabric written while frozen");
    for (int k = 0; k < CHAIN_LENGTH; k++) begin
      word = pattern_word(pattern, pattern_seed, p, k, bytes);
      if (relative) word ^= checkpoint[p][k];
      if ($isunknown(word)) fail("bench pattern unknown");
      set_fabric_word(p, k, word);
    end
  endtask

  task automatic apply_all(pattern_t pattern, int pattern_seed, int bytes, bit relative);
    for (int p = 0; p < PARTITIONS; p++) apply_pattern(p, pattern, pattern_seed, bytes, relative);
  endtask

  // power sequence
  task automatic power_on(string what);
    apb_write(ADDR_CMD, CMD_BIT_POWER_ON);
    wait_power(POWER_ON, 400, what);
  endtask

  task automatic power_off(string what);
    apb_write(ADDR_CMD, CMD_BIT_POWER_OFF);
    wait_power(POWER_OFF, 400, what);
    for (int p = 0; p < PARTITIONS; p++) checkpoint_valid[p] = 1'b0;
  endtask

  task automatic wait_freeze_over(longint bound, string what);
    longint start;
    start = cycle;
    while (frz_req === 1'b1 || frz_ack) begin
      @(posedge clk);
      if (cycle - start > bound) fail($sformatf("%s: freeze not released within %0d cycles", what, bound));
    end
  endtask

  // snapshot, with the trigger's first cycle taken where the beats are counted
  longint trigger_cycle;
  logic frz_trig_last = 1'b0;

  always @(posedge clk) begin
    frz_trig_last <= frz_trig;
    if (frz_trig && !frz_trig_last && frz_req !== 1'b1 && !frz_ack) trigger_cycle <= cycle;
  end

  task automatic pulse_trigger();
    @(posedge clk);
    frz_trig <= 1'b1;
    @(posedge clk);
    frz_trig <= 1'b0;
  endtask

  task automatic start_snapshot(bit by_trigger, string what);
    int starts;
    longint start;
    starts = freeze_starts;
    captured = {};
    clear_traces();
    save_fabric();
    if (by_trigger) pulse_trigger();
    else apb_write(ADDR_CMD, CMD_BIT_SNAPSHOT);
    start = cycle;
    while (freeze_starts == starts) begin
      @(posedge clk);
      if (cycle - start > START_BOUND) fail($sformatf("%s: snapshot did not raise frz_req", what));
    end
  endtask

  // frames a snapshot must carry, from the state before it and the model checkpoint
  task automatic expected_frames(output word_queue_t frames[PARTITIONS]);
    for (int p = 0; p < PARTITIONS; p++) frames[p] = encode_frame(prior_state[p], checkpoint[p], !checkpoint_valid[p]);
  endtask

  bit power_off_pending = 1'b0;

  task automatic check_snapshot_body(string what, beat_queue_t beats, bit by_trigger, bit aborted_expected, output int cycles);
    word_queue_t frames[PARTITIONS];
    word_queue_t expected[PARTITIONS];
    logic [7:0] key_flags;
    logic [15:0] number;
    bit aborted;
    string message;
    logic [31:0] data;

    message = parse_stream(beats, aborted_expected, frames, key_flags, number, aborted);
    if (message != "") fail($sformatf("%s: stream: %s", what, message));
    if (aborted != aborted_expected) fail($sformatf("%s: aborted flag %0d", what, aborted));
    expected_frames(expected);
    if (key_flags !== ~valid_mask()) fail($sformatf("%s: key flags %h, expected %h", what, key_flags, ~valid_mask()));
    if (number !== 16'(sequence_number)) fail($sformatf("%s: snapshot number %0d, expected %0d", what, number, sequence_number));
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!aborted && frames[p].size() != expected[p].size())
        fail($sformatf("%s: partition %0d frame of %0d words, expected %0d", what, p, frames[p].size(), expected[p].size()));
      if (frames[p].size() > expected[p].size()) fail($sformatf("%s: partition %0d frame too long", what, p));
      foreach (frames[p][i]) begin
        if (frames[p][i] !== expected[p][i] && !(aborted && frames[p][i] == '0))
          fail($sformatf("%s: partition %0d frame word %0d is %h, expected %h", what, p, i, frames[p][i], expected[p][i]));
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (shift_count[p] != CHAIN_LENGTH) fail($sformatf("%s: partition %0d made %0d shifts", what, p, shift_count[p]));
      if (load_count[p] != 0) fail($sformatf("%s: partition %0d loaded %0d words", what, p, load_count[p]));
    end
    expect_fabric_unchanged_body(what);
    cycles = int'(last_beat_cycle - trigger_cycle);
    if ($test$plusargs("trace")) $display("trace %s: trigger %0d freeze %0d last beat %0d", what, trigger_cycle, freeze_start_cycle, last_beat_cycle);

    sequence_number++;
    if (!aborted) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int k = 0; k < CHAIN_LENGTH; k++) checkpoint[p][k] = prior_state[p][k];
        checkpoint_valid[p] = 1'b1;
      end
    end

    pclk_cycles(REGISTER_LAG);
    if (!aborted) begin
      expect_register(ADDR_STATUS, 32'h0000FF01, 32'h00000100, {what, ": STATUS after snapshot"});
      if (!power_off_pending) expect_register(ADDR_CKPT_VALID, 32'hFFFFFFFF, 32'h000000FF, {what, ": CKPT_VALID"});
      expect_register(ADDR_SNAP_BEATS, 32'hFFFFFFFF, 32'(beats.size()), {what, ": SNAP_BEATS"});
      if (by_trigger) expect_register(ADDR_SNAP_CYCLES, 32'hFFFFFFFF, 32'(cycles), {what, ": SNAP_CYCLES"});
    end else begin
      expect_register(ADDR_STATUS, 32'h00002000, 32'h00002000, {what, ": STATUS.ABORTED"});
    end
    expect_register(ADDR_SEQUENCE, 32'hFFFFFFFF, 32'(sequence_number), {what, ": SEQUENCE"});
    clear_status();
  endtask

  task automatic snapshot(string what, bit by_trigger, output int cycles);
    start_snapshot(by_trigger, what);
    wait_freeze_over(20000, what);
    check_snapshot(what, captured, by_trigger, 1'b0, cycles);
  endtask

  // restore
  typedef struct packed {
    bit crc;
    bit fmt;
    bit refused;
    bit timeout;
    bit aborted;
  } outcome_t;

  // the outcome the model gives for a stream, and the chain words it leaves
  task automatic model_restore(input beat_queue_t beats, input int restore_beats, input bit timeout_expected,
                               output outcome_t outcome, output logic [7:0] crc_mask, output logic [7:0] fmt_mask,
                               output logic [7:0] refused_mask, output bit chains_known,
                               output word_t words[PARTITIONS][CHAIN_LENGTH], output bit loads[PARTITIONS][CHAIN_LENGTH]);
    word_queue_t frames[PARTITIONS];
    logic [7:0] key_flags;
    bit stream_error;
    bit starved;
    frame_error_t error;
    word_t part_words[CHAIN_LENGTH];
    bit part_load[CHAIN_LENGTH];

    split_stream(beats, restore_beats, frames, key_flags, stream_error, starved);
    if (timeout_expected) stream_error = 1'b0;
    outcome = '0;
    crc_mask = '0;
    fmt_mask = '0;
    refused_mask = '0;
    chains_known = !stream_error && !starved && !timeout_expected;
    outcome.fmt = stream_error;
    outcome.timeout = starved || timeout_expected;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < CHAIN_LENGTH; k++) begin
        words[p][k] = '0;
        loads[p][k] = 1'b0;
      end
      if (frames[p].size() == 0) continue;
      if (!key_flags[p] && !checkpoint_valid[p]) begin
        refused_mask[p] = 1'b1;
        continue;
      end
      if (!chains_known) continue;
      decode_frame(frames[p], key_flags[p], checkpoint_valid[p], checkpoint[p], part_words, part_load, error);
      crc_mask[p] = error.crc;
      fmt_mask[p] = error.fmt;
      refused_mask[p] = error.refused;
      for (int k = 0; k < CHAIN_LENGTH; k++) begin
        words[p][k] = part_words[k];
        loads[p][k] = part_load[k];
      end
    end
    outcome.crc = |crc_mask;
    outcome.fmt |= |fmt_mask;
    outcome.refused = |refused_mask;
  endtask

  // a new stream withdraws any beat still offered from the last one
  task automatic serve_beats(beat_queue_t beats);
    serve_next = beats;
    serve_reload = 1'b1;
    wait (!serve_reload);
  endtask

  task automatic start_restore(beat_queue_t beats, int restore_beats);
    serve_beats(beats);
    clear_traces();
    save_fabric();
    apb_write(ADDR_RESTORE_BEATS, 32'(restore_beats));
    apb_write(ADDR_CMD, CMD_BIT_RESTORE);
  endtask

  // restore bound of an incompressible frame, from the beat of its trailer to its last shift, for the streams
  // that the engine wrote
  localparam int INCOMPRESSIBLE_WORDS = (CHAIN_LENGTH * (BYTES + 2) + 4 + BYTES - 1) / BYTES + 1;
  localparam int RESTORE_DRAIN = 20;
  bit engine_stream = 1'b1;

  // stream word of every frame word of one partition, in the order the splitter routes them, for a stream
  // without errors
  function automatic void frame_word_positions(input beat_queue_t beats, input int partition, output int positions[$]);
    word_queue_t stream;
    word_t header;
    int position;
    int left[PARTITIONS];
    bit more;
    stream = beats_to_words(beats);
    positions = {};
    position = 1;
    while (position < stream.size()) begin
      header = stream[position];
      position++;
      if (header[104]) break;
      for (int p = 0; p < PARTITIONS; p++) left[p] = header[8*p +: 8];
      do begin
        more = 1'b0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (left[p] > 0 && position < stream.size()) begin
            if (p == partition) positions.push_back(position);
            position++;
            left[p]--;
            more = 1'b1;
          end
        end
      end while (more);
    end
  endfunction

  task automatic expect_restore_drain(string what, beat_queue_t beats);
    int positions[$];
    int beat;
    longint drain;
    for (int p = 0; p < PARTITIONS; p++) begin
      frame_word_positions(beats, p, positions);
      if (positions.size() != INCOMPRESSIBLE_WORDS) continue;
      beat = positions[INCOMPRESSIBLE_WORDS - 1] / 2;
      if (beat >= accept_cycle.size()) fail($sformatf("%s: beat %0d of partition %0d not taken", what, beat, p));
      drain = shift_cycle[p][CHAIN_LENGTH - 1] - accept_cycle[beat];
      if ($test$plusargs("trace"))
        $display("trace %s: partition %0d last shift %0d cycles after its trailer's beat", what, p, drain);
      if (drain > RESTORE_DRAIN)
        fail($sformatf("%s: partition %0d made its last shift %0d cycles after the beat of its trailer", what, p, drain));
    end
  endtask

  // checks one restore to its end; the discard is judged when the memory holds every beat
  task automatic finish_restore_body(string what, beat_queue_t beats, int restore_beats, bit timeout_expected,
                                longint bound);
    outcome_t outcome;
    logic [7:0] crc_mask;
    logic [7:0] fmt_mask;
    logic [7:0] refused_mask;
    bit chains_known;
    word_t words[PARTITIONS][CHAIN_LENGTH];
    bit loads[PARTITIONS][CHAIN_LENGTH];
    logic [31:0] status;
    logic [31:0] error_bits;
    logic [31:0] data;
    bit any_error;
    word_t expected;

    model_restore(beats, restore_beats, timeout_expected, outcome, crc_mask, fmt_mask, refused_mask, chains_known, words, loads);
    wait_done(bound, what, status);
    wait_freeze_over(RELEASE_BOUND, what);
    error_bits = status_expected_errors(outcome.crc, outcome.fmt, outcome.refused, outcome.timeout, 1'b0);
    if ((status & 32'h0000FE00) !== error_bits) begin
      apb_read(ADDR_ERR_PART, data);
      fail($sformatf("%s: STATUS %h, expected error bits %h (ERR_PART %h, %0d beats taken)", what, status, error_bits,
                     data, served_count));
    end
    any_error = error_bits != 0;

    for (int p = 0; p < PARTITIONS; p++) begin
      if (refused_mask[p]) begin
        if (shift_count[p] != 0 || load_count[p] != 0)
          fail($sformatf("%s: refused partition %0d shifted %0d times, loaded %0d", what, p, shift_count[p], load_count[p]));
      end else if (shift_count[p] != CHAIN_LENGTH && !(shift_count[p] == 0 && !chains_known)) begin
        fail($sformatf("%s: partition %0d made %0d shifts", what, p, shift_count[p]));
      end
      if (chains_known && !refused_mask[p]) begin
        for (int k = 0; k < CHAIN_LENGTH; k++) begin
          expected = loads[p][k] ? words[p][k] : prior_state[p][k];
          if (load_trace[p][k] != loads[p][k])
            fail($sformatf("%s: partition %0d word %0d rb_load %0d, expected %0d", what, p, k, load_trace[p][k], loads[p][k]));
          if (fabric_word(p, k) !== expected)
            fail($sformatf("%s: partition %0d word %0d is %h, expected %h", what, p, k, fabric_word(p, k), expected));
        end
      end
    end

    if (!any_error && engine_stream) expect_restore_drain(what, beats);

    if (any_error) begin
      for (int p = 0; p < PARTITIONS; p++) checkpoint_valid[p] = 1'b0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int k = 0; k < CHAIN_LENGTH; k++) checkpoint[p][k] = words[p][k];
        checkpoint_valid[p] = 1'b1;
      end
    end

    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_ERR_PART, 32'h00FFFFFF, {8'h0, refused_mask, fmt_mask, crc_mask}, {what, ": ERR_PART"});
    expect_register(ADDR_CKPT_VALID, 32'hFFFFFFFF, 32'(valid_mask()), {what, ": CKPT_VALID"});
  endtask

  task automatic expect_discard_done(string what, int restore_beats, longint bound);
    longint start;
    logic [31:0] status;
    start = cycle;
    while (served_count < restore_beats) begin
      @(posedge clk);
      if (cycle - start > bound) fail($sformatf("%s: %0d of %0d beats taken", what, served_count, restore_beats));
    end
    pclk_cycles(REGISTER_LAG);
    read_status(status);
    if (status[STATUS_DISCARD]) fail($sformatf("%s: discard still pending after every beat", what));
    clk_cycles(20);
    if (served_count != restore_beats) fail($sformatf("%s: %0d beats taken of %0d", what, served_count, restore_beats));
  endtask

  task automatic restore(string what, beat_queue_t beats);
    start_restore(beats, beats.size());
    finish_restore(what, beats, beats.size(), 1'b0, 20000);
    expect_discard_done(what, beats.size(), 20000);
    clear_status();
  endtask

  task automatic rollback_body(string what);
    logic [31:0] status;
    logic [7:0] refused;
    clear_traces();
    save_fabric_body();
    apb_write(ADDR_CMD, CMD_BIT_ROLLBACK);
    wait_done(4000, what, status);
    wait_freeze_over(RELEASE_BOUND, what);
    refused = ~valid_mask();
    if ((status & 32'h0000FE00) !== status_expected_errors(1'b0, 1'b0, refused != 0, 1'b0, 1'b0))
      fail($sformatf("%s: STATUS %h after rollback", what, status));
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!checkpoint_valid[p]) begin
        if (shift_count[p] != 0 || load_count[p] != 0) fail($sformatf("%s: refused partition %0d shifted", what, p));
      end else begin
        if (shift_count[p] != CHAIN_LENGTH || load_count[p] != CHAIN_LENGTH)
          fail($sformatf("%s: partition %0d shifted %0d and loaded %0d", what, p, shift_count[p], load_count[p]));
        for (int k = 0; k < CHAIN_LENGTH; k++)
          if (fabric_word(p, k) !== checkpoint[p][k]) fail($sformatf("%s: partition %0d word %0d not rolled back", what, p, k));
      end
    end
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_ERR_PART, 32'h00FFFFFF, {8'h0, refused, 16'h0}, {what, ": ERR_PART"});
    expect_register(ADDR_CKPT_VALID, 32'hFFFFFFFF, 32'(valid_mask()), {what, ": CKPT_VALID"});
    clear_status();
  endtask

  task automatic scramble_fabric(int scramble_seed);
    apply_all(PATTERN_RANDOM, scramble_seed, 0, 1'b0);
  endtask

  task automatic expect_fabric_body(word_t state[PARTITIONS][CHAIN_LENGTH], string what);
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < CHAIN_LENGTH; k++)
        if (fabric_word(p, k) !== state[p][k]) fail($sformatf("%s: partition %0d word %0d is %h, expected %h", what, p, k, fabric_word(p, k), state[p][k]));
  endtask

  task automatic bring_up(string what);
    reset_both();
    power_on(what);
  endtask

  // heavy checks run in one process, so that each body is built once
  typedef enum {
    JOB_NONE, JOB_CHECK_SNAPSHOT, JOB_FINISH_RESTORE, JOB_ROLLBACK, JOB_EXPECT_FABRIC, JOB_SAVE_FABRIC, JOB_FABRIC_UNCHANGED
  } job_t;
  job_t job = JOB_NONE;
  string job_what;
  beat_queue_t job_beats;
  bit job_first;
  bit job_second;
  int job_count;
  longint job_bound;
  int job_result;
  word_t job_state[PARTITIONS][CHAIN_LENGTH];

  initial forever begin
    wait (job != JOB_NONE);
    case (job)
      JOB_CHECK_SNAPSHOT: check_snapshot_body(job_what, job_beats, job_first, job_second, job_result);
      JOB_FINISH_RESTORE: finish_restore_body(job_what, job_beats, job_count, job_first, job_bound);
      JOB_ROLLBACK: rollback_body(job_what);
      JOB_EXPECT_FABRIC: expect_fabric_body(job_state, job_what);
      JOB_SAVE_FABRIC: save_fabric_body();
      JOB_FABRIC_UNCHANGED: expect_fabric_unchanged_body(job_what);
      default: fail("unknown job");
    endcase
    job = JOB_NONE;
  end

  task automatic run_job(job_t kind);
    job = kind;
    wait (job == JOB_NONE);
  endtask

  task automatic check_snapshot(string what, beat_queue_t beats, bit by_trigger, bit aborted_expected, output int cycles);
    job_what = what;
    job_beats = beats;
    job_first = by_trigger;
    job_second = aborted_expected;
    run_job(JOB_CHECK_SNAPSHOT);
    cycles = job_result;
  endtask

  task automatic finish_restore(string what, beat_queue_t beats, int restore_beats, bit timeout_expected, longint bound);
    job_what = what;
    job_beats = beats;
    job_count = restore_beats;
    job_first = timeout_expected;
    job_bound = bound;
    run_job(JOB_FINISH_RESTORE);
  endtask

  task automatic rollback(string what);
    job_what = what;
    run_job(JOB_ROLLBACK);
  endtask

  task automatic expect_fabric(word_t state[PARTITIONS][CHAIN_LENGTH], string what);
    job_state = state;
    job_what = what;
    run_job(JOB_EXPECT_FABRIC);
  endtask

  task automatic save_fabric();
    run_job(JOB_SAVE_FABRIC);
  endtask

  task automatic expect_fabric_unchanged(string what);
    job_what = what;
    run_job(JOB_FABRIC_UNCHANGED);
  endtask

  // runs
  task automatic run_workload();
    int cycles;
    int worst;
    bring_up("workload");
    apply_all(PATTERN_SPARSE, 11, 2, 1'b0);
    snapshot("key 4:1", 1'b1, cycles);
    worst = cycles;
    for (int i = 0; i < 2; i++) begin
      apply_all(PATTERN_SPARSE, 12 + i, 2, 1'b1);
      snapshot($sformatf("delta 4:1 %0d", i), 1'b1, cycles);
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE snap_cycles_4to1 %0d", worst);
    if (worst > 600) fail($sformatf("4:1 snapshot took %0d cycles", worst));
  endtask

  task automatic run_raw();
    int cycles;
    beat_queue_t key_beats;
    word_t state[PARTITIONS][CHAIN_LENGTH];

    bring_up("raw");
    apply_all(PATTERN_RAW, 15, 0, 1'b0);
    snapshot("incompressible", 1'b1, cycles);
    $display("FIGURE snap_cycles_raw %0d", cycles);
    if (cycles > 2400) fail($sformatf("incompressible snapshot took %0d cycles", cycles));

    // incompressible restores: every partition, then partition 0 alone beside seven zero partitions
    key_beats = captured;
    state = prior_state;
    scramble_fabric(16);
    restore("incompressible restore", key_beats);
    expect_fabric(state, "incompressible restore");

    power_off("raw");
    power_on("raw");
    apply_all(PATTERN_ZERO, 0, 0, 1'b0);
    apply_pattern(0, PATTERN_RAW, 17, 0, 1'b0);
    snapshot("partition 0 incompressible", 1'b1, cycles);
    key_beats = captured;
    state = prior_state;
    scramble_fabric(18);
    restore("partition 0 incompressible restore", key_beats);
    expect_fabric(state, "partition 0 incompressible restore");
  endtask

  task automatic run_frames();
    int cycles;
    beat_queue_t key_beats;
    beat_queue_t delta1_beats;
    beat_queue_t delta2_beats;
    word_t state0[PARTITIONS][CHAIN_LENGTH];
    word_t state1[PARTITIONS][CHAIN_LENGTH];
    word_t state2[PARTITIONS][CHAIN_LENGTH];

    bring_up("frames");
    apply_all(PATTERN_MIXED, 21, 0, 1'b0);
    snapshot("key K", 1'b1, cycles);
    key_beats = captured;
    state0 = prior_state;
    apply_all(PATTERN_SPARSE, 22, 3, 1'b1);
    snapshot("delta D1", 1'b0, cycles);
    delta1_beats = captured;
    state1 = prior_state;
    apply_all(PATTERN_MIXED, 23, 0, 1'b1);
    snapshot("delta D2", 1'b1, cycles);
    delta2_beats = captured;
    state2 = prior_state;

    scramble_fabric(24);
    restore("restore K", key_beats);
    expect_fabric(state0, "K gives S0");

    scramble_fabric(25);
    restore("restore K again", key_beats);
    scramble_fabric(26);
    restore("restore D1", delta1_beats);
    scramble_fabric(27);
    restore("restore D2", delta2_beats);
    expect_fabric(state2, "K, D1, D2 give S2");

    scramble_fabric(28);
    rollback("rollback to S2");
    expect_fabric(state2, "rollback gives S2");
    snapshot("after rollback", 1'b1, cycles);

    power_off("power cycle");
    power_on("power cycle");
    expect_register(ADDR_CKPT_VALID, 32'hFF, 32'h00, "checkpoints after power-up");
    scramble_fabric(29);
    restore("K after power-up", key_beats);
    restore("D1 after power-up", delta1_beats);
    expect_fabric(state1, "K, D1 after power-up give S1");

    power_off("second power cycle");
    power_on("second power cycle");
    scramble_fabric(30);
    restore("delta after power-up", delta1_beats);
    expect_register(ADDR_ERR_PART, 32'hFF0000, 32'hFF0000, "delta after power-up refused");
  endtask

  // every figure is printed before a bound is judged
  task automatic run_dense();
    int cycles;
    int one;
    int two;
    bring_up("dense");
    apply_all(PATTERN_ZERO, 0, 0, 1'b0);
    snapshot("zero key", 1'b1, cycles);

    apply_pattern(0, PATTERN_SPARSE, 31, 9, 1'b1);
    snapshot("partition 0 at 9 bytes", 1'b1, one);
    $display("FIGURE snap_cycles_dense_one %0d", one);

    apply_pattern(3, PATTERN_SPARSE, 32, 12, 1'b1);
    apply_pattern(6, PATTERN_SPARSE, 33, 13, 1'b1);
    snapshot("two partitions at 12 and 13 bytes", 1'b1, two);
    $display("FIGURE snap_cycles_dense_two %0d", two);

    apply_all(PATTERN_LATE, 34, 8, 1'b1);
    snapshot("late words", 1'b1, cycles);
    $display("FIGURE snap_cycles_late %0d", cycles);

    // the memory stalls while every partition fills its FIFO
    apply_all(PATTERN_RAW, 35, 0, 1'b1);
    start_snapshot(1'b1, "stalled memory");
    wr_stall_until = cycle + 800;
    wait_freeze_over(20000, "stalled memory");
    check_snapshot("stalled memory", captured, 1'b1, 1'b0, cycles);

    if (one > 600 || two > 600) fail($sformatf("dense snapshots took %0d and %0d cycles", one, two));
  endtask

  // restore cases
  logic [2*WORD_BITS-1:0] case_memory [0:4095];

  task automatic load_case(input string name, output beat_queue_t beats, output int restore_beats,
                           output logic [7:0] expected_flags);
    logic [2*WORD_BITS-1:0] meta;
    for (int i = 0; i < 4096; i++) case_memory[i] = 'x;
    $readmemh({"tests/cases/", name, ".hex"}, case_memory);
    meta = case_memory[0];
    if ($isunknown(meta) || meta[255:240] != 16'hCA5E) fail($sformatf("case %s not readable", name));
    beats = {};
    for (int i = 1; i <= int'(meta[15:0]); i++) begin
      if ($isunknown(case_memory[i])) fail($sformatf("case %s beat %0d missing", name, i - 1));
      beats.push_back(case_memory[i]);
    end
    restore_beats = meta[31:16];
    expected_flags = meta[39:32];
  endtask

  task automatic run_corrupt();
    string names[12] = '{"mask_cleared", "run_flipped", "early_end", "surplus_word", "truncated_frame",
                         "bad_check", "bad_crc", "beats_short", "truncated_stream", "frame_tails", "cut_in_run",
                         "good_key"};
    beat_queue_t beats;
    int restore_beats;
    logic [7:0] expected_flags;
    outcome_t outcome;
    logic [7:0] crc_mask;
    logic [7:0] fmt_mask;
    logic [7:0] refused_mask;
    bit chains_known;
    word_t words[PARTITIONS][CHAIN_LENGTH];
    bit loads[PARTITIONS][CHAIN_LENGTH];
    logic [31:0] status;
    int timeout_cycles;

    bring_up("corrupt");
    engine_stream = 1'b0;
    timeout_cycles = 300;
    apb_write(ADDR_TIMEOUT, 32'(timeout_cycles));
    foreach (names[i]) begin
      load_case(names[i], beats, restore_beats, expected_flags);
      model_restore(beats, restore_beats, 1'b0, outcome, crc_mask, fmt_mask, refused_mask, chains_known, words, loads);
      if ({outcome.aborted, outcome.timeout, outcome.refused, outcome.fmt, outcome.crc} != expected_flags[5:1])
        fail($sformatf("case %s: model gives %b, file states %b", names[i], outcome, expected_flags));
      scramble_fabric(40 + i);
      start_restore(beats, restore_beats);
      finish_restore(names[i], beats, restore_beats, 1'b0, 2 * restore_beats + CHAIN_LENGTH + timeout_cycles + 1500);
      if (beats.size() >= restore_beats) begin
        expect_discard_done(names[i], restore_beats, 2 * restore_beats + 1000);
      end else begin
        read_status(status);
        if (!status[STATUS_DISCARD]) fail($sformatf("case %s: no discard pending after the time-out", names[i]));
        apb_write(ADDR_CMD, CMD_BIT_CANCEL);
        pclk_cycles(REGISTER_LAG);
        read_status(status);
        if (status[STATUS_DISCARD]) fail($sformatf("case %s: discard still pending after CANCEL", names[i]));
      end
      if (names[i] != "good_key") expect_register(ADDR_CKPT_VALID, 32'hFF, 32'h00, {names[i], ": checkpoints cleared"});
      else expect_register(ADDR_CKPT_VALID, 32'hFF, 32'hFF, "good key restore");
      clear_status();
    end
  endtask

  // about 30% of the words differ from the checkpoint, in 1 to 3 bytes
  task automatic apply_short_delta(int pattern_seed);
    word_t word;
    if (frz_ack || frz_req) fail("fabric written while frozen");
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < CHAIN_LENGTH; k++) begin
        word = '0;
        if (hash3(pattern_seed, p, k) % 10 < 3) word = sparse_word(pattern_seed, p, k, 1 + hash3(pattern_seed + 1, p, k) % 3);
        set_fabric_word(p, k, word ^ checkpoint[p][k]);
      end
    end
  endtask

  // power-up timed at the pins instead of polling STATUS, for RESET_CYCLES of 8. ON follows power-good after its
  // synchronizer, the RAMP exit and 8 cycles of RESET, which 16 cycles cover with a margin. STATUS is cleared
  // while SNAP ramps.
  task automatic power_up_fast(string what, bit clear = 1'b1);
    longint start;
    apb_write(ADDR_CMD, CMD_BIT_POWER_ON);
    if (clear) clear_status();
    start = cycle;
    while (pwr_snap_good !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 400) fail($sformatf("%s: power-good did not rise", what));
    end
    @(posedge clk);
    while (cycle - good_rise_cycle < 16) @(posedge clk);
  endtask

  // a refused rollback or restore, with power-good falling while the fabric still holds frz_ack
  task automatic loss_after_refusal(string what, bit by_restore, beat_queue_t beats, int delay);
    logic [31:0] status;
    int ends;
    longint start;
    power_up_fast(what);
    clear_traces();
    if (by_restore) serve_beats(beats);
    ends = freeze_ends;
    ack_hold = 1'b1;
    fork
      apb_write(ADDR_CMD, by_restore ? CMD_BIT_RESTORE : CMD_BIT_ROLLBACK);
      begin
        start = cycle;
        while (freeze_ends == ends) begin
          @(posedge clk);
          if (cycle - start > 400) fail($sformatf("%s: frz_req did not rise and fall", what));
        end
        clk_cycles(delay);
        @(negedge clk);
        regulator_mode = REGULATOR_LOW;
        clk_cycles(8);
        ack_hold = 1'b0;
      end
    join
    wait_freeze_over(RELEASE_BOUND, what);
    start = cycle;
    while (pwr_snap_en !== 1'b0) begin
      @(posedge clk);
      if (cycle - start > 100) fail($sformatf("%s: pwr_snap_en still high", what));
    end
    regulator_mode = REGULATOR_FOLLOW;
    for (int p = 0; p < PARTITIONS; p++)
      if (shift_count[p] != 0) fail($sformatf("%s: partition %0d made %0d shifts", what, p, shift_count[p]));
    if (by_restore && served_count != beats.size())
      fail($sformatf("%s: %0d of %0d beats taken", what, served_count, beats.size()));
    // the engine is busy until frz_ack falls, after the loss, so the first word with BUSY low carries PGOOD_ERR
    wait_done(200, what, status);
    if ((status & 32'h0000FF11) !== 32'h00004900)
      fail($sformatf("%s: STATUS %h, expected DONE, REFUSED and PGOOD_ERR without ABORTED", what, status));
    for (int p = 0; p < PARTITIONS; p++) checkpoint_valid[p] = 1'b0;
  endtask

  // a refused rollback or restore, with power-good falling at the pin fall cycles after frz_req rose, or not at
  // all, while the fabric holds frz_ack until 8 cycles after frz_req fell
  task automatic loss_before_release(string what, bit by_restore, beat_queue_t beats, bit loss, int fall,
                                     output int request_cycles, output int ack_cycles);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] mask;
    int starts;
    int ends;
    longint start;
    longint hold_start;
    bit shifted;
    power_up_fast(what);
    clear_traces();
    if (by_restore) serve_beats(beats);
    starts = freeze_starts;
    ends = freeze_ends;
    ack_hold = 1'b1;
    fork
      apb_write(ADDR_CMD, by_restore ? CMD_BIT_RESTORE : CMD_BIT_ROLLBACK);
      begin
        start = cycle;
        while (freeze_starts == starts) begin
          @(posedge clk);
          if (cycle - start > 400) fail($sformatf("%s: frz_req did not rise", what));
        end
        while (!frz_ack) @(posedge clk);
        ack_cycles = cycle - freeze_start_cycle;
        if (loss) begin
          while (cycle < freeze_start_cycle + fall - 2) @(posedge clk);
          @(negedge clk);
          regulator_mode = REGULATOR_LOW;
        end
      end
      begin
        hold_start = cycle;
        while (freeze_ends == ends) begin
          @(posedge clk);
          if (cycle - hold_start > RELEASE_BOUND) fail($sformatf("%s: frz_req did not fall", what));
        end
        clk_cycles(8);
        ack_hold = 1'b0;
      end
    join
    wait_freeze_over(RELEASE_BOUND, what);
    request_cycles = freeze_end_cycle - freeze_start_cycle;
    if ($test$plusargs("trace"))
      $display("trace %s: frz_req high %0d cycles, power-good fell %0d cycles before frz_req", what, request_cycles,
               freeze_end_cycle - good_fall_cycle);

    // shifts
    shifted = loss && shift_count[0] != 0;
    for (int p = 0; p < PARTITIONS; p++)
      if (shift_count[p] != (shifted ? CHAIN_LENGTH : 0) || load_count[p] != 0)
        fail($sformatf("%s: partition %0d shifted %0d and loaded %0d", what, p, shift_count[p], load_count[p]));
    if (by_restore && served_count != beats.size())
      fail($sformatf("%s: %0d of %0d beats taken", what, served_count, beats.size()));

    // outcome
    mask = 32'h0000FF11;
    if (!loss) expected = 32'h00000900;
    else if (!shifted) expected = 32'h00004900;
    else expected = 32'h00006100;
    // REFUSED is left open for a restore cut while it clears the checkpoints
    if (by_restore && shifted) mask[STATUS_REFUSED] = 1'b0;
    wait_done(200, what, status);
    if ((status & mask) !== expected)
      fail($sformatf("%s: STATUS %h after %0d shifts a partition, expected %h under %h", what, status, shift_count[0],
                     expected, mask));

    if (loss) begin
      start = cycle;
      while (pwr_snap_en !== 1'b0) begin
        @(posedge clk);
        if (cycle - start > 100) fail($sformatf("%s: pwr_snap_en still high", what));
      end
      regulator_mode = REGULATOR_FOLLOW;
    end else begin
      power_off(what);
    end
    for (int p = 0; p < PARTITIONS; p++) checkpoint_valid[p] = 1'b0;
  endtask

  // a snapshot, possibly cut by loss of SNAP: every counted word is the model's word or, once the loss has
  // reached the stream, a filler, and the header after a segment with fillers is the aborted final header
  task automatic check_cut_snapshot(string what, output bit aborted);
    word_queue_t frames[PARTITIONS];
    word_queue_t expected[PARTITIONS];
    word_queue_t stream;
    logic [7:0] key_flags;
    logic [15:0] number;
    string message;
    word_t header;
    int position;
    int sent[PARTITIONS];
    int left[PARTITIONS];
    int first_filler;
    bit more;

    message = parse_stream(captured, 1'b1, frames, key_flags, number, aborted);
    if (message != "") fail($sformatf("%s: stream: %s", what, message));
    expected_frames(expected);
    if (key_flags !== ~valid_mask()) fail($sformatf("%s: key flags %h, expected %h", what, key_flags, ~valid_mask()));
    if (number !== 16'(sequence_number)) fail($sformatf("%s: snapshot number %0d, expected %0d", what, number, sequence_number));

    stream = beats_to_words(captured);
    for (int p = 0; p < PARTITIONS; p++) sent[p] = 0;
    first_filler = -1;
    position = 1;
    forever begin
      header = stream[position];
      if (header[104]) begin
        if (first_filler >= 0 && !header[105])
          fail($sformatf("%s: final header at word %0d after fillers from word %0d is not aborted", what, position, first_filler));
        break;
      end
      if (first_filler >= 0)
        fail($sformatf("%s: frame header at word %0d is not final, after fillers from word %0d", what, position, first_filler));
      position++;
      for (int p = 0; p < PARTITIONS; p++) left[p] = header[8*p +: 8];
      do begin
        more = 1'b0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (left[p] > 0) begin
            if (first_filler < 0 && sent[p] < expected[p].size() && stream[position] === expected[p][sent[p]]) begin
              sent[p]++;
            end else if (stream[position] == '0) begin
              if (first_filler < 0) first_filler = position;
            end else begin
              fail($sformatf("%s: word %0d (partition %0d frame word %0d) is %h, neither the frame's word nor a filler",
                             what, position, p, sent[p], stream[position]));
            end
            position++;
            left[p]--;
            more = 1'b1;
          end
        end
      end while (more);
    end
    if ($test$plusargs("trace"))
      $display("trace %s: %0d words, final header at word %0d, fillers from word %0d, aborted %0d", what, stream.size(),
               position, first_filler, aborted);
    if (!aborted) begin
      for (int p = 0; p < PARTITIONS; p++)
        if (sent[p] != expected[p].size())
          fail($sformatf("%s: partition %0d sent %0d of %0d words under a normal final header", what, p, sent[p], expected[p].size()));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (shift_count[p] != CHAIN_LENGTH) fail($sformatf("%s: partition %0d made %0d shifts", what, p, shift_count[p]));
      if (load_count[p] != 0) fail($sformatf("%s: partition %0d loaded %0d words", what, p, load_count[p]));
    end
    expect_fabric_unchanged(what);
    sequence_number++;
    if (!aborted) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int k = 0; k < CHAIN_LENGTH; k++) checkpoint[p][k] = prior_state[p][k];
        checkpoint_valid[p] = 1'b1;
      end
    end
  endtask

  task automatic run_power();
    int cycles;
    logic [31:0] status;
    longint start;
    bit power_seen_on;

    reset_both();
    expect_register(ADDR_STATUS, 32'h0000FF1F, 32'h0, "after reset");
    expect_true(pwr_snap_en === 1'b0, "pwr_snap_en high after reset");

    // off, on, off
    power_on("off-on-off");
    expect_true(pwr_snap_en === 1'b1, "pwr_snap_en low in ON");
    power_off("off-on-off");
    repeat (50) begin
      @(posedge clk);
      if (pwr_snap_en !== 1'b0 || rb_shift !== '0 || rb_load !== '0 || mem_wr_valid !== 1'b0 || frz_req !== 1'b0)
        fail("outputs not at rest with SNAP off");
    end
    expect_register(ADDR_STATUS, 32'h0000FF1F, 32'h0, "after planned power-off");

    // power-good lost at word 200
    power_on("loss of SNAP");
    apply_all(PATTERN_MIXED, 51, 0, 1'b0);
    start_snapshot(1'b1, "loss of SNAP");
    while (shift_count[0] < 200) @(posedge clk);
    regulator_mode = REGULATOR_LOW;
    start = cycle;
    wait_freeze_over(RELEASE_BOUND, "loss of SNAP");
    check_snapshot("loss of SNAP", captured, 1'b1, 1'b1, cycles);
    wait_power(POWER_OFF, 400, "loss of SNAP");
    expect_isolate_time("loss of SNAP");
    for (int p = 0; p < PARTITIONS; p++) checkpoint_valid[p] = 1'b0;
    regulator_mode = REGULATOR_FOLLOW;
    clear_status();
    power_on("after loss of SNAP");
    snapshot("after loss of SNAP", 1'b1, cycles);

    // power-off command at word 200 waits for the snapshot
    apply_all(PATTERN_SPARSE, 52, 2, 1'b1);
    start_snapshot(1'b1, "power-off during snapshot");
    while (shift_count[0] < 200) @(posedge clk);
    fork
      apb_write(ADDR_CMD, CMD_BIT_POWER_OFF);
      while (frz_req === 1'b1 || frz_ack) begin
        @(posedge clk);
        if (pwr_snap_en !== 1'b1) fail("power-off cut the snapshot");
      end
    join
    wait_freeze_over(20000, "power-off during snapshot");
    power_off_pending = 1'b1;
    check_snapshot("power-off during snapshot", captured, 1'b1, 1'b0, cycles);
    power_off_pending = 1'b0;
    wait_power(POWER_OFF, 400, "power-off after snapshot");
    for (int p = 0; p < PARTITIONS; p++) checkpoint_valid[p] = 1'b0;

    // stale power-good holds OFF until it has been low
    power_on("stale power-good");
    regulator_mode = REGULATOR_STALE;
    power_off("stale power-good");
    clk_cycles(150);
    snap_en_seen_high = 1'b0;
    apb_write(ADDR_CMD, CMD_BIT_POWER_ON);
    clk_cycles(300);
    expect_true(!snap_en_seen_high, "sequencer left OFF on a stale power-good");
    expect_register(ADDR_STATUS, 32'h0000000E, 32'h0, "OFF while power-good is stale");
    regulator_mode = REGULATOR_FOLLOW;
    wait_power(POWER_ON, 400, "power-on after the stale power-good fell");

    // pending power-on dropped after RAMP_TIMEOUT
    regulator_mode = REGULATOR_STALE;
    power_off("stale power-good, time-out");
    apb_write(ADDR_RAMP_TIMEOUT, 32'd100);
    apb_write(ADDR_CMD, CMD_BIT_POWER_ON);
    clk_cycles(400);
    regulator_mode = REGULATOR_FOLLOW;
    snap_en_seen_high = 1'b0;
    clk_cycles(200);
    expect_true(!snap_en_seen_high, "dropped power-on still acted");
    expect_register(ADDR_STATUS, 32'h0000800E, 32'h00008000, "RAMP_ERR after a dropped power-on");
    clear_status();

    // RAMP times out when power-good never rises
    regulator_mode = REGULATOR_DEAD;
    apb_write(ADDR_RAMP_TIMEOUT, 32'd400);
    apb_write(ADDR_CMD, CMD_BIT_POWER_ON);
    clk_cycles(100);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_STATUS, 32'h0000000E, 32'(POWER_RAMP) << 1, "STATUS.POWER in RAMP");
    wait_power(POWER_OFF, 400, "RAMP time-out");
    if (enable_fall_cycle - enable_rise_cycle < 415 || enable_fall_cycle - enable_rise_cycle > 420)
      fail($sformatf("RAMP time-out of 400: pwr_snap_en high for %0d cycles, expected 415 to 420",
                     enable_fall_cycle - enable_rise_cycle));
    expect_register(ADDR_STATUS, 32'h00008000, 32'h00008000, "RAMP_ERR after RAMP time-out");
    regulator_mode = REGULATOR_FOLLOW;
    apb_write(ADDR_RAMP_TIMEOUT, 32'hFFFFF);
    clear_status();

    // power-good falls in RESET
    apb_write(ADDR_RESET_CYCLES, 32'd255);
    apb_write(ADDR_CMD, CMD_BIT_POWER_ON);
    while (pwr_snap_good !== 1'b1) @(posedge clk);
    pclk_cycles(16);
    expect_register(ADDR_STATUS, 32'h0000000E, 32'(POWER_RESET) << 1, "STATUS.POWER in RESET");
    regulator_mode = REGULATOR_LOW;
    power_seen_on = 1'b0;
    start = cycle;
    forever begin
      read_status(status);
      if (status[3:1] == 3'(POWER_ON)) power_seen_on = 1'b1;
      if (status[3:1] == 3'(POWER_OFF) && status[STATUS_PGOOD]) break;
      if (cycle - start > 2000) fail($sformatf("power-good low in RESET: STATUS %h", status));
    end
    expect_true(!power_seen_on, "sequencer reached ON with power-good low in RESET");
    expect_isolate_time("power-good low in RESET");
    regulator_mode = REGULATOR_FOLLOW;
    apb_write(ADDR_RESET_CYCLES, 32'd32);
    clear_status();

    // power-good lost at word 200 of a restore
    power_on("restore cut");
    apply_all(PATTERN_MIXED, 53, 0, 1'b0);
    snapshot("key for the cut restore", 1'b1, cycles);
    begin
      beat_queue_t key_beats;
      key_beats = captured;
      scramble_fabric(54);
      start_restore(key_beats, key_beats.size());
      while (shift_count[0] < 200) @(posedge clk);
      regulator_mode = REGULATOR_LOW;
      start = cycle;
      while (!(frz_req === 1'b0 && !frz_ack)) begin
        @(posedge clk);
        if (cycle - start > RELEASE_BOUND) fail("restore cut: freeze not released");
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (shift_count[p] != CHAIN_LENGTH) fail($sformatf("restore cut: partition %0d made %0d shifts", p, shift_count[p]));
        for (int k = 1; k < CHAIN_LENGTH; k++) begin
          if (load_trace[p][k] && !load_trace[p][k - 1])
            fail($sformatf("restore cut: partition %0d loads word %0d after an unloaded one", p, k));
          if (!load_trace[p][k] && fabric_word(p, k) !== prior_state[p][k])
            fail($sformatf("restore cut: partition %0d word %0d changed without a load", p, k));
        end
      end
      pclk_cycles(REGISTER_LAG);
      expect_register(ADDR_STATUS, 32'h00002000, 32'h00002000, "restore cut: STATUS.ABORTED");
      expect_discard_done("restore cut", key_beats.size(), 4 * key_beats.size() + 1000);
      wait_power(POWER_OFF, 400, "restore cut");
      expect_isolate_time("restore cut");
      for (int p = 0; p < PARTITIONS; p++) checkpoint_valid[p] = 1'b0;
      regulator_mode = REGULATOR_FOLLOW;
      clear_status();
    end

    // commands dropped outside their state
    apb_write(ADDR_CMD, CMD_BIT_POWER_OFF);
    pclk_cycles(REGISTER_LAG);
    power_on("after a dropped power-off");
    clk_cycles(200);
    expect_register(ADDR_STATUS, 32'h0000000E, 32'(POWER_ON) << 1, "a power-off given in OFF was kept");
    apb_write(ADDR_CMD, CMD_BIT_POWER_ON);
    power_off("after a dropped power-on");
    clk_cycles(200);
    expect_register(ADDR_STATUS, 32'h0000000E, 32'(POWER_OFF) << 1, "a power-on given in ON was kept");

    // RESET_CYCLES seen through the first trigger taken after power-good rises
    begin
      int reset_cycles[4] = '{32, 64, 3, 8};
      longint latency[4];
      for (int i = 0; i < 4; i++) begin
        apb_write(ADDR_RESET_CYCLES, 32'(reset_cycles[i]));
        apply_all(PATTERN_ZERO, 0, 0, 1'b0);
        captured = {};
        clear_traces();
        save_fabric();
        fork
          apb_write(ADDR_CMD, CMD_BIT_POWER_ON);
          begin
            int starts;
            starts = freeze_starts;
            @(posedge clk);
            frz_trig <= 1'b1;
            while (freeze_starts == starts) @(posedge clk);
            frz_trig <= 1'b0;
          end
        join
        latency[i] = freeze_start_cycle - good_rise_cycle;
        wait_freeze_over(20000, "trigger held through RESET");
        check_snapshot($sformatf("trigger held through RESET of %0d", reset_cycles[i]), captured, 1'b0, 1'b0, cycles);
        power_off("after RESET_CYCLES");
      end
      if (latency[1] - latency[0] != 32 || latency[2] != latency[3])
        fail($sformatf("power-good to first snapshot: %0d, %0d, %0d, %0d cycles for RESET_CYCLES 32, 64, 3, 8",
                       latency[0], latency[1], latency[2], latency[3]));
      apb_write(ADDR_RESET_CYCLES, 32'd32);
    end

    power_on("final power-on");
    snapshot("final snapshot", 1'b1, cycles);

    // power-good falls around the beat of the final header
    // The final snapshot above is of the zero state right after power-up, so it times the final header from frz_req.
    begin
      longint final_beat;
      bit aborted;
      string what;
      expect_true(captured.size() == 11, "final header timing: the final snapshot is not of an unchanged state");
      final_beat = last_beat_cycle - freeze_start_cycle;
      power_off("final header timing");
      handshake_monitor = 1'b1;
      apb_write(ADDR_RESET_CYCLES, 32'd8);
      regulator_rise = 4;
      for (int lead = 10; lead >= -2; lead--) begin
        what = $sformatf("power-good low %0d cycles before the final header's beat", lead);
        power_up_fast(what);
        start_snapshot(1'b1, what);
        while (cycle < freeze_start_cycle + final_beat - lead - 1) @(posedge clk);
        @(negedge clk);
        regulator_mode = REGULATOR_LOW;
        wait_freeze_over(RELEASE_BOUND, what);
        wait_power(POWER_OFF, 400, what);
        regulator_mode = REGULATOR_FOLLOW;
        if ($test$plusargs("trace"))
          $display("trace %s: power-good fell %0d cycles before the last beat", what, last_beat_cycle - good_fall_cycle + 1);
        check_cut_snapshot(what, aborted);
        wait_done(200, what, status);
        if ((status & 32'h0000FF1F) !== (32'h00004100 | (32'(aborted) << STATUS_ABORTED)))
          fail($sformatf("%s: STATUS %h after a stream with %s final header", what, status, aborted ? "an aborted" : "a normal"));
        for (int p = 0; p < PARTITIONS; p++) checkpoint_valid[p] = 1'b0;
      end
    end

    // power-good falls while a refused rollback or restore waits for frz_ack low, the two taking turns
    begin
      word_queue_t frames[PARTITIONS];
      counts_t segments[$];
      beat_queue_t refused_beats;
      for (int p = 0; p < PARTITIONS; p++) frames[p] = encode_frame(zero_state, zero_state, 1'b0);
      segments_even(frames, 40, segments);
      refused_beats = words_to_beats(build_stream(frames, segments, 8'h00, 16'd0));
      apb_write(ADDR_RESTORE_BEATS, 32'(refused_beats.size()));
      for (int delay = 0; delay < 30; delay++)
        loss_after_refusal($sformatf("refused %s, power-good low %0d cycles after frz_req fell",
                                     delay % 2 == 1 ? "restore" : "rollback", delay), delay % 2 == 1, refused_beats, delay);

      // power-good falls up to 16 cycles before frz_req falls
      // The first loss comes two cycles after frz_ack rose. An earlier one reaches the engine before the freeze and
      // cuts the operation before any partition has it, which this sweep does not judge.
      for (int by_restore = 0; by_restore < 2; by_restore++) begin
        string operation;
        int request_cycles;
        int ack_cycles;
        int measured;
        int first_lead;
        operation = by_restore ? "restore" : "rollback";
        loss_before_release({"refused ", operation, " without a loss"}, by_restore, refused_beats, 1'b0, 0,
                            request_cycles, ack_cycles);
        first_lead = request_cycles - ack_cycles - 2 < 16 ? request_cycles - ack_cycles - 2 : 16;
        for (int lead = first_lead; lead >= 0; lead--)
          loss_before_release($sformatf("refused %s, power-good low %0d cycles before frz_req falls", operation, lead),
                              by_restore, refused_beats, 1'b1, request_cycles - lead, measured, ack_cycles);
      end
    end

    // power-good falls in a delta snapshot of short segments
    begin
      bit aborted;
      string what;
      for (int shifts = 154; shifts <= 320; shifts += 38) begin
        what = $sformatf("power-good low after %0d shifts of a delta snapshot", shifts);
        power_up_fast(what);
        apply_all(PATTERN_ZERO, 0, 0, 1'b0);
        start_snapshot(1'b1, {what, ", key"});
        wait_freeze_over(20000, {what, ", key"});
        check_cut_snapshot({what, ", key"}, aborted);
        expect_true(!aborted, {what, ", key: aborted final header"});
        apply_short_delta(131);
        start_snapshot(1'b1, what);
        wait_shifts(shifts);
        regulator_mode = REGULATOR_LOW;
        wait_freeze_over(RELEASE_BOUND, what);
        wait_power(POWER_OFF, 400, what);
        regulator_mode = REGULATOR_FOLLOW;
        check_cut_snapshot(what, aborted);
        if (!aborted) fail($sformatf("%s: the stream ends with a normal final header", what));
        wait_done(200, what, status);
        if ((status & 32'h0000FF1F) !== 32'h00006100) fail($sformatf("%s: STATUS %h, expected %h", what, status, 32'h6100));
        for (int p = 0; p < PARTITIONS; p++) checkpoint_valid[p] = 1'b0;
      end
    end
    handshake_monitor = 1'b0;
    clear_status();
    apb_write(ADDR_RESET_CYCLES, 32'd32);
    regulator_rise = 20;
  endtask

  task automatic wait_shifts(int count);
    while (shift_count[0] < count) @(posedge clk);
  endtask

  // a register read during or after rst_n gives the word held before it or the reset word, never a mixture
  task automatic expect_held_or_reset(logic [11:0] address, logic [31:0] held, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== held && data !== 32'h0)
      fail($sformatf("%s: register %h reads %h, neither the word held before rst_n (%h) nor 0", what, address, data, held));
  endtask

  task automatic run_resets();
    int cycles;
    int offset;
    logic [31:0] data;
    bit error;
    bit cut;

    // both resets at their minimum lengths from the simulator's start state, which is random
    checks_on = 1'b0;
    fork
      begin
        clk_cycles(32);
        rst_n <= 1'b1;
      end
      begin
        pclk_cycles(4);
        prst_n <= 1'b1;
      end
    join
    model_reset_clk();
    clk_cycles(8);
    checks_on = 1'b1;
    expect_register(ADDR_STATUS, 32'h0000FF1F, 32'h0, "STATUS after the first resets");
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'h0, "REJECTED after the first resets");
    expect_register(ADDR_SEQUENCE, 32'hFFFF, 32'h0, "SEQUENCE after the first resets");
    expect_register(ADDR_CTRL, 32'h3, 32'h1, "CTRL after the first resets");
    power_on("resets");
    apply_all(PATTERN_MIXED, 61 + seed, 0, 1'b0);
    apb_write(ADDR_CTRL, 32'h3);
    apb_write(ADDR_TIMEOUT, 32'd1234);
    apb_write(ADDR_REJECTED, 32'h0);

    // rst_n alone in mid-snapshot, then a trigger in its first cycle
    start_snapshot(1'b1, "rst_n mid-snapshot");
    wait_shifts(1 + random_below(CHAIN_LENGTH - 1));
    checks_on = 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    clk_cycles(4);
    if (frz_req !== 1'b0 || mem_wr_valid !== 1'b0 || mem_rd_ready !== 1'b0) fail("rst_n did not drop frz_req and the memory port within 4 cycles");
    clk_cycles(28);
    rst_n <= 1'b1;
    frz_trig <= 1'b1;
    @(posedge clk);
    frz_trig <= 1'b0;
    model_reset_clk();
    checks_on = 1'b1;
    clk_cycles(40);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd1, "trigger in the first cycle after rst_n");
    expect_register(ADDR_CTRL, 32'h3, 32'h3, "CTRL kept over rst_n");
    expect_register(ADDR_TIMEOUT, 32'hFFFF, 32'd1234, "TIMEOUT kept over rst_n");
    expect_register(ADDR_STATUS, 32'h0000FF1F, 32'h0, "STATUS after rst_n");
    expect_register(ADDR_SEQUENCE, 32'hFFFF, 32'h0, "SEQUENCE after rst_n");
    expect_true(pwr_snap_en === 1'b0 && frz_req === 1'b0, "outputs after rst_n");
    power_on("after rst_n");
    snapshot("after rst_n", 1'b1, cycles);

    // prst_n alone in mid-access during a snapshot, then an access in its first cycle
    apply_all(PATTERN_SPARSE, 71 + seed, 3, 1'b1);
    start_snapshot(1'b1, "prst_n mid-access");
    fork
      begin
        apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, cut);
      end
      begin
        pclk_cycles(1 + random_below(3));
        prst_n <= 1'b0;
        pclk_cycles(4);
        prst_n <= 1'b1;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
        apb_paddr <= ADDR_ID;
        @(posedge pclk);
        apb_penable <= 1'b1;
        forever begin
          @(posedge pclk);
          if (apb_pready === 1'b1) break;
        end
        if (apb_prdata !== ENGINE_ID || apb_pslverr !== 1'b0) fail($sformatf("first access after prst_n reads %h", apb_prdata));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
    join
    wait_freeze_over(20000, "prst_n mid-access");
    check_snapshot("prst_n mid-access", captured, 1'b1, 1'b0, cycles);
    expect_register(ADDR_CTRL, 32'h3, 32'h1, "CTRL after prst_n");
    expect_register(ADDR_TIMEOUT, 32'hFFFF, 32'd4096, "TIMEOUT after prst_n");
    expect_register(ADDR_RAMP_TIMEOUT, 32'hFFFFFF, 32'hFFFFF, "RAMP_TIMEOUT after prst_n");
    expect_register(ADDR_RESET_CYCLES, 32'hFF, 32'd32, "RESET_CYCLES after prst_n");
    expect_register(ADDR_RESTORE_BEATS, 32'hFFFF, 32'd0, "RESTORE_BEATS after prst_n");
    expect_register(ADDR_STATUS, 32'h0000000E, 32'(POWER_ON) << 1, "SNAP stays on over prst_n");

    // a CMD write while the clk domain is in reset
    power_off("before reset crossings");
    checks_on = 1'b0;
    @(posedge clk);
    rst_n <= 1'b0;
    clk_cycles(40);
    snap_en_seen_high = 1'b0;
    apb_write(ADDR_CMD, CMD_BIT_POWER_ON, 1'b1);
    clk_cycles(10);
    rst_n <= 1'b1;
    model_reset_clk();
    clk_cycles(200);
    checks_on = 1'b1;
    expect_true(!snap_en_seen_high, "CMD write during rst_n acted");

    // rst_n at its minimum length in every clk cycle of a CMD write, odd or even by seed
    for (offset = seed % 2; offset < 56; offset += 2) begin
      snap_en_seen_high = 1'b0;
      fork
        begin
          apb_access(1'b1, ADDR_CMD, CMD_BIT_POWER_ON, data, error, cut);
        end
        begin
          @(posedge pclk);
          clk_cycles(offset);
          checks_on = 1'b0;
          rst_n <= 1'b0;
          clk_cycles(32);
          rst_n <= 1'b1;
          snap_en_seen_high = 1'b0;
        end
      join
      model_reset_clk();
      checks_on = 1'b1;
      clk_cycles(300);
      if (error && snap_en_seen_high) fail($sformatf("CMD write answered with pslverr acted after rst_n (offset %0d)", offset));
      read_status(data);
      if (data[3:1] != 3'(POWER_OFF)) power_off("after crossing");
    end

    // prst_n at its minimum length in every pclk cycle of a CMD write: the snapshot runs once or not at all
    power_on("before prst_n crossings");
    apply_all(PATTERN_ZERO, 0, 0, 1'b0);
    for (offset = 0; offset < 8; offset++) begin
      int starts;
      starts = freeze_starts;
      captured = {};
      clear_traces();
      save_fabric();
      fork
        begin
          apb_access(1'b1, ADDR_CMD, CMD_BIT_SNAPSHOT, data, error, cut);
        end
        begin
          pclk_cycles(1 + offset);
          prst_n <= 1'b0;
          pclk_cycles(4);
          prst_n <= 1'b1;
        end
      join
      clk_cycles(100);
      wait_freeze_over(20000, "prst_n across CMD.SNAPSHOT");
      if (freeze_starts > starts + 1) fail($sformatf("prst_n at pclk %0d of a CMD write: %0d snapshots", offset, freeze_starts - starts));
      if (freeze_starts == starts + 1) check_snapshot($sformatf("prst_n at pclk %0d of a CMD write", offset), captured, 1'b0, 1'b0, cycles);
      else clear_status();
    end

    // both resets at their minimum lengths from a random start, across a CMD write
    power_on("before both resets");
    for (int i = 0; i < 3; i++) begin
      apply_all(PATTERN_MIXED, 81 + i + seed, 0, 1'b0);
      offset = random_below(40);
      fork
        begin
          apb_access(1'b1, ADDR_CMD, CMD_BIT_SNAPSHOT, data, error, cut);
        end
        begin
          @(posedge pclk);
          clk_cycles(offset);
          checks_on = 1'b0;
          fork
            begin
              rst_n <= 1'b0;
              clk_cycles(32);
              rst_n <= 1'b1;
            end
            begin
              clk_cycles(random_below(8));
              @(posedge pclk);
              prst_n <= 1'b0;
              pclk_cycles(4);
              prst_n <= 1'b1;
            end
          join
        end
      join
      model_reset_clk();
      clk_cycles(20);
      checks_on = 1'b1;
      wait_freeze_over(100, "both resets");
      pclk_cycles(REGISTER_LAG);
      expect_register(ADDR_CTRL, 32'h3, 32'h1, "CTRL after both resets");
      expect_register(ADDR_STATUS, 32'h0000FF1F, 32'h0, "STATUS after both resets");
      expect_register(ADDR_SEQUENCE, 32'hFFFF, 32'h0, "SEQUENCE after both resets");
      expect_register(ADDR_REJECTED, 32'hFFFF, 32'h0, "REJECTED after both resets");
      expect_true(pwr_snap_en === 1'b0, "pwr_snap_en after both resets");
      power_on("after both resets");
      snapshot($sformatf("after both resets %0d", i), 1'b1, cycles);
    end

    // rst_n cuts a snapshot while the fabric keeps frz_ack high, and the triggers after it wait for frz_ack low
    handshake_monitor = 1'b1;
    begin
      longint trigger_start;
      int held_cycles;
      int starts;
      apply_all(PATTERN_MIXED, 91 + seed, 0, 1'b0);
      start_snapshot(1'b1, "frz_ack held over rst_n");
      wait_shifts(1 + random_below(CHAIN_LENGTH - 1));
      ack_hold = 1'b1;
      checks_on = 1'b0;
      @(posedge clk);
      rst_n <= 1'b0;
      clk_cycles(32);
      rst_n <= 1'b1;
      model_reset_clk();
      clk_cycles(8);
      checks_on = 1'b1;
      expect_true(frz_req === 1'b0 && frz_ack === 1'b1, "frz_ack held over rst_n: frz_req low and frz_ack high");
      apb_write(ADDR_REJECTED, 32'h0);
      starts = freeze_starts;
      fork
        power_on("frz_ack held over rst_n");
        begin
          @(posedge clk);
          frz_trig <= 1'b1;
          trigger_start = cycle;
        end
      join
      clk_cycles(32);
      frz_trig <= 1'b0;
      held_cycles = int'(cycle - trigger_start);
      clk_cycles(8);
      if (freeze_starts != starts || frz_req !== 1'b0)
        fail("frz_ack held over rst_n: a trigger raised frz_req before frz_ack fell");
      pclk_cycles(REGISTER_LAG);
      expect_register(ADDR_REJECTED, 32'hFFFF, 32'(held_cycles), "triggers while frz_ack is held over rst_n");
      ack_hold = 1'b0;
      wait_freeze_over(20, "frz_ack held over rst_n");
      snapshot("first snapshot after frz_ack fell", 1'b1, cycles);
    end

    // the clk registers read as reset inside a long rst_n
    begin
      logic [11:0] held_registers[7] = '{ADDR_STATUS, ADDR_REJECTED, ADDR_SNAP_CYCLES, ADDR_SNAP_BEATS, ADDR_SEQUENCE,
                                          ADDR_ERR_PART, ADDR_CKPT_VALID};
      logic [31:0] status;
      realtime reset_time;
      apb_write(ADDR_REJECTED, 32'h0);
      apb_write(ADDR_CMD, CMD_BIT_ROLLBACK);
      pulse_trigger();
      wait_done(4000, "rollback before a long rst_n", status);
      wait_freeze_over(RELEASE_BOUND, "rollback before a long rst_n");
      pclk_cycles(REGISTER_LAG);
      expect_register(ADDR_STATUS, 32'h0000FF1F, 32'h00000106, "STATUS before a long rst_n");
      expect_register(ADDR_REJECTED, 32'hFFFF, 32'd1, "REJECTED before a long rst_n");
      expect_register(ADDR_SEQUENCE, 32'hFFFF, 32'(sequence_number), "SEQUENCE before a long rst_n");
      expect_register(ADDR_CKPT_VALID, 32'hFF, 32'hFF, "CKPT_VALID before a long rst_n");
      apb_read(ADDR_SNAP_CYCLES, data);
      expect_true(data != 0, "SNAP_CYCLES before a long rst_n");
      apb_read(ADDR_SNAP_BEATS, data);
      expect_true(data != 0, "SNAP_BEATS before a long rst_n");
      checks_on = 1'b0;
      @(posedge clk);
      rst_n <= 1'b0;
      reset_time = $realtime;
      clk_cycles(3);
      pclk_cycles(20);
      foreach (held_registers[i])
        expect_register(held_registers[i], held_registers[i] == ADDR_STATUS ? 32'h0000FF0F : 32'hFFFFFFFF, 32'h0,
                        $sformatf("read %0d ns into a long rst_n", int'($realtime - reset_time)));
      @(posedge clk);
      rst_n <= 1'b1;
      model_reset_clk();
      clk_cycles(8);
      checks_on = 1'b1;
    end

    // rst_n at its minimum length in every clk cycle of a status transfer, odd or even by seed
    apply_all(PATTERN_ZERO, 0, 0, 1'b0);
    apb_write(ADDR_RESET_CYCLES, 32'd8);
    regulator_rise = 4;
    for (offset = seed % 2; offset < 40; offset += 2) begin
      logic [31:0] held_status;
      logic [31:0] held_valid;
      bit aborted;
      string what;
      what = $sformatf("rst_n %0d clk cycles after a pclk edge", offset);
      power_up_fast(what, 1'b0);
      start_snapshot(1'b1, what);
      wait_freeze_over(20000, what);
      check_cut_snapshot(what, aborted);
      wait_done(2000, what, held_status);
      apb_read(ADDR_CKPT_VALID, held_valid);
      expect_true(!aborted && held_valid === 32'hFF && held_status[3:1] == 3'(POWER_ON), {what, ": SNAP on with valid checkpoints"});
      fork
        begin
          @(posedge pclk);
          clk_cycles(offset);
          checks_on = 1'b0;
          rst_n <= 1'b0;
          clk_cycles(32);
          rst_n <= 1'b1;
        end
        begin
          @(negedge rst_n);
          repeat (2) begin
            expect_held_or_reset(ADDR_STATUS, held_status, what);
            expect_held_or_reset(ADDR_CKPT_VALID, held_valid, what);
          end
        end
      join
      model_reset_clk();
      checks_on = 1'b1;
    end
    handshake_monitor = 1'b0;
    apb_write(ADDR_RESET_CYCLES, 32'd32);
    regulator_rise = 20;
  endtask

  task automatic run_backpressure();
    int cycles;
    beat_queue_t key_beats;
    beat_queue_t delta_beats;
    word_t state_delta[PARTITIONS][CHAIN_LENGTH];

    bring_up("backpressure");
    wr_ready_percent = 40;
    rd_valid_percent = 45;
    ack_delay_min = 1;
    ack_delay_max = 12;
    void'($value$plusargs("wr_ready_percent=%d", wr_ready_percent));
    void'($value$plusargs("rd_valid_percent=%d", rd_valid_percent));
    void'($value$plusargs("ack_delay_max=%d", ack_delay_max));
    apply_all(PATTERN_MIXED, 91, 0, 1'b0);
    apply_pattern(1, PATTERN_PACKER, 92, 0, 1'b0);
    snapshot("key under back-pressure", 1'b1, cycles);
    key_beats = captured;
    apply_all(PATTERN_MIXED, 93, 0, 1'b1);
    apply_pattern(2, PATTERN_PACKER, 94, 0, 1'b1);
    snapshot("delta under back-pressure", 1'b1, cycles);
    delta_beats = captured;
    state_delta = prior_state;
    scramble_fabric(95);
    restore("key restore with stalls", key_beats);
    restore("delta restore with stalls", delta_beats);
    expect_fabric(state_delta, "key and delta restored with stalls");
    scramble_fabric(96);
    rollback("rollback with slow acknowledge");
  endtask

  task automatic run_apb();
    int cycles;
    int held;
    int starts;
    logic [31:0] data;
    logic [11:0] unmapped[8] = '{12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h404, 12'h800, 12'hFFC, 12'h006};
    logic [11:0] read_only[6] = '{ADDR_ID, ADDR_SNAP_CYCLES, ADDR_SNAP_BEATS, ADDR_SEQUENCE, ADDR_ERR_PART,
                                  ADDR_CKPT_VALID};
    beat_queue_t first;

    reset_both();
    expect_register(ADDR_ID, 32'hFFFFFFFF, ENGINE_ID, "ID");
    expect_register(ADDR_CTRL, 32'hFFFFFFFF, 32'h1, "CTRL reset");
    expect_register(ADDR_CMD, 32'hFFFFFFFF, 32'h0, "CMD reads 0");
    expect_register(ADDR_STATUS, 32'hFFFFFFFF, 32'h0, "STATUS reset");
    expect_register(ADDR_TIMEOUT, 32'hFFFFFFFF, 32'd4096, "TIMEOUT reset");
    expect_register(ADDR_RAMP_TIMEOUT, 32'hFFFFFFFF, 32'd1048575, "RAMP_TIMEOUT reset");
    expect_register(ADDR_RESET_CYCLES, 32'hFFFFFFFF, 32'd32, "RESET_CYCLES reset");
    expect_register(ADDR_RESTORE_BEATS, 32'hFFFFFFFF, 32'd0, "RESTORE_BEATS reset");
    expect_register(ADDR_REJECTED, 32'hFFFFFFFF, 32'd0, "REJECTED reset");
    expect_register(ADDR_SNAP_CYCLES, 32'hFFFFFFFF, 32'd0, "SNAP_CYCLES reset");
    expect_register(ADDR_SNAP_BEATS, 32'hFFFFFFFF, 32'd0, "SNAP_BEATS reset");
    expect_register(ADDR_SEQUENCE, 32'hFFFFFFFF, 32'd0, "SEQUENCE reset");
    expect_register(ADDR_ERR_PART, 32'hFFFFFFFF, 32'd0, "ERR_PART reset");
    expect_register(ADDR_CKPT_VALID, 32'hFFFFFFFF, 32'd0, "CKPT_VALID reset");
    expect_true(apb_irq === 1'b0, "apb_irq after reset");

    // read-write fields
    apb_write(ADDR_CTRL, 32'hFFFFFFFF);
    expect_register(ADDR_CTRL, 32'hFFFFFFFF, 32'h3, "CTRL ones");
    apb_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL zeros");
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_TIMEOUT, 32'hFFFFFFFF);
    expect_register(ADDR_TIMEOUT, 32'hFFFFFFFF, 32'h0000FFFF, "TIMEOUT ones");
    apb_write(ADDR_RAMP_TIMEOUT, 32'hFFFFFFFF);
    expect_register(ADDR_RAMP_TIMEOUT, 32'hFFFFFFFF, 32'h00FFFFFF, "RAMP_TIMEOUT ones");
    apb_write(ADDR_RESET_CYCLES, 32'hFFFFFFFF);
    expect_register(ADDR_RESET_CYCLES, 32'hFFFFFFFF, 32'h000000FF, "RESET_CYCLES ones");
    apb_write(ADDR_RESTORE_BEATS, 32'hFFFFFFFF);
    expect_register(ADDR_RESTORE_BEATS, 32'hFFFFFFFF, 32'h0000FFFF, "RESTORE_BEATS ones");
    apb_write(ADDR_TIMEOUT, 32'd4096);
    apb_write(ADDR_RAMP_TIMEOUT, 32'd1048575);
    apb_write(ADDR_RESET_CYCLES, 32'd32);
    apb_write(ADDR_RESTORE_BEATS, 32'd0);

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF00FF);
    apb_write(ADDR_SNAP_CYCLES, 32'hFFFFFFFF);
    apb_write(ADDR_SNAP_BEATS, 32'hFFFFFFFF);
    apb_write(ADDR_SEQUENCE, 32'hFFFFFFFF);
    apb_write(ADDR_ERR_PART, 32'hFFFFFFFF);
    apb_write(ADDR_CKPT_VALID, 32'hFFFFFFFF);
    apb_write(ADDR_CMD, 32'h0);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_ID, 32'hFFFFFFFF, ENGINE_ID, "ID after write");
    expect_register(ADDR_STATUS, 32'hFFFFFFFF, 32'h0, "STATUS after write");
    expect_register(ADDR_SNAP_CYCLES, 32'hFFFFFFFF, 32'd0, "SNAP_CYCLES after write");
    expect_register(ADDR_SNAP_BEATS, 32'hFFFFFFFF, 32'd0, "SNAP_BEATS after write");
    expect_register(ADDR_SEQUENCE, 32'hFFFFFFFF, 32'd0, "SEQUENCE after write");
    expect_register(ADDR_ERR_PART, 32'hFFFFFFFF, 32'd0, "ERR_PART after write");
    expect_register(ADDR_CKPT_VALID, 32'hFFFFFFFF, 32'd0, "CKPT_VALID after write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'h0, 1'b1);
      apb_read(unmapped[i], data, 1'b1);
    end
    expect_register(ADDR_CTRL, 32'hFFFFFFFF, 32'h1, "CTRL after unmapped writes");

    // rejected starts: while OFF, with TRIG_EN clear, while busy
    pulse_trigger();
    clk_cycles(10);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd1, "trigger while OFF");
    foreach (read_only[i]) apb_write(read_only[i], 32'hFFFFFFFF);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd1, "REJECTED after writes to read-only registers");
    apb_write(ADDR_REJECTED, 32'h1234);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd0, "REJECTED cleared by a write");

    // REJECTED saturates
    @(posedge clk);
    frz_trig <= 1'b1;
    clk_cycles(65540);
    frz_trig <= 1'b0;
    clk_cycles(10);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'hFFFF, "REJECTED after 65,540 triggers while OFF");
    apb_write(ADDR_REJECTED, 32'h0);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd0, "REJECTED cleared from saturation");

    power_on("apb");
    apb_write(ADDR_CTRL, 32'h0);
    starts = freeze_starts;
    pulse_trigger();
    clk_cycles(100);
    expect_true(freeze_starts == starts, "trigger taken with TRIG_EN clear");
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd1, "trigger with TRIG_EN clear");
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_REJECTED, 32'h0);
    apb_write(ADDR_CMD, CMD_BIT_RESTORE);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd1, "restore with RESTORE_BEATS 0");
    apb_write(ADDR_REJECTED, 32'h0);

    apply_all(PATTERN_SPARSE, 101, 2, 1'b0);
    start_snapshot(1'b1, "triggers while busy");
    @(posedge clk);
    frz_trig <= 1'b1;
    clk_cycles(7);
    frz_trig <= 1'b0;
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_STATUS, 32'h00000001, 32'h00000001, "BUSY during a snapshot");
    wait_freeze_over(20000, "triggers while busy");
    check_snapshot("triggers while busy", captured, 1'b1, 1'b0, cycles);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd7, "triggers while busy");
    apb_write(ADDR_REJECTED, 32'h0);

    // starts that meet in one cycle
    apply_all(PATTERN_SPARSE, 102, 2, 1'b1);
    starts = freeze_starts;
    captured = {};
    clear_traces();
    save_fabric();
    apb_write(ADDR_CMD, CMD_BIT_SNAPSHOT | CMD_BIT_RESTORE | CMD_BIT_ROLLBACK);
    wait_freeze_over(20000, "three starts in one command");
    expect_true(freeze_starts == starts + 1, "three starts in one command give one operation");
    check_snapshot("three starts in one command", captured, 1'b0, 1'b0, cycles);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd2, "three starts in one command");
    apb_write(ADDR_REJECTED, 32'h0);

    apply_all(PATTERN_SPARSE, 103, 2, 1'b1);
    starts = freeze_starts;
    captured = {};
    clear_traces();
    save_fabric();
    held = 0;
    fork
      begin
        @(posedge clk);
        frz_trig <= 1'b1;
        apb_write(ADDR_CMD, CMD_BIT_SNAPSHOT);
        @(posedge clk);
        frz_trig <= 1'b0;
      end
      begin
        @(posedge clk);
        @(posedge clk);
        while (frz_trig) begin
          held++;
          @(posedge clk);
        end
      end
    join
    wait_freeze_over(20000, "trigger with CMD.SNAPSHOT");
    expect_true(freeze_starts == starts + 1, "trigger with CMD.SNAPSHOT gives one snapshot");
    check_snapshot("trigger with CMD.SNAPSHOT", captured, 1'b1, 1'b0, cycles);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'(held), "trigger with CMD.SNAPSHOT");

    // STATUS write one to clear and the interrupt
    apply_all(PATTERN_ZERO, 0, 0, 1'b1);
    start_snapshot(1'b1, "status flags");
    wait_freeze_over(20000, "status flags");
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_STATUS, 32'h0000FF00, 32'h00000100, "DONE after snapshot");
    expect_true(apb_irq === 1'b0, "apb_irq with IRQ_EN clear");
    apb_write(ADDR_CTRL, 32'h3);
    pclk_cycles(REGISTER_LAG);
    expect_true(apb_irq === 1'b1, "apb_irq with DONE and IRQ_EN");
    apb_write(ADDR_STATUS, 32'h0000FEFF);
    expect_register(ADDR_STATUS, 32'h0000FF00, 32'h00000100, "DONE kept by a write of zero to it");
    apb_write(ADDR_STATUS, 32'h00000100);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_STATUS, 32'h0000FF00, 32'h0, "DONE cleared");
    expect_true(apb_irq === 1'b0, "apb_irq after DONE cleared");
    sequence_number++;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < CHAIN_LENGTH; k++) checkpoint[p][k] = prior_state[p][k];
    end
    power_off("refusal");
    power_on("refusal");
    apb_write(ADDR_CMD, CMD_BIT_ROLLBACK);
    pclk_cycles(REGISTER_LAG + 20);
    expect_register(ADDR_STATUS, 32'h0000FF00, 32'h00000900, "DONE and REFUSED after a refused rollback");
    apb_write(ADDR_STATUS, 32'h00000100);
    expect_register(ADDR_STATUS, 32'h0000FF00, 32'h00000800, "REFUSED kept");
    expect_true(apb_irq === 1'b1, "apb_irq with REFUSED");
    apb_write(ADDR_STATUS, 32'h00000800);
    pclk_cycles(REGISTER_LAG);
    expect_true(apb_irq === 1'b0, "apb_irq after REFUSED cleared");
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_REJECTED, 32'h0);

    // a trigger meets the idle cycle with a power-off pending
    apply_all(PATTERN_SPARSE, 104, 2, 1'b0);
    start_snapshot(1'b1, "power-off pending");
    wait_shifts(100);
    apb_write(ADDR_CMD, CMD_BIT_POWER_OFF);
    while (frz_req === 1'b1) @(posedge clk);
    first = captured;
    for (int p = 0; p < PARTITIONS; p++)
      if (shift_count[p] != CHAIN_LENGTH) fail("power-off pending: first snapshot shifts");
    captured = {};
    clear_traces();
    starts = freeze_starts;
    @(posedge clk);
    frz_trig <= 1'b1;
    while (freeze_starts == starts) begin
      @(posedge clk);
      if (pwr_snap_en !== 1'b1) fail("power-off granted before the trigger at idle");
      if (frz_ack === 1'b0 && frz_req !== 1'b1 && cycle - freeze_end_cycle > 200) fail("trigger at idle not served");
    end
    frz_trig <= 1'b0;
    wait_freeze_over(20000, "snapshot after pending power-off");
    begin
      word_queue_t frames[PARTITIONS];
      logic [7:0] key_flags;
      logic [15:0] number;
      bit aborted;
      string message;
      message = parse_stream(first, 1'b0, frames, key_flags, number, aborted);
      if (message != "") fail({"power-off pending, first snapshot: ", message});
      sequence_number++;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int k = 0; k < CHAIN_LENGTH; k++) checkpoint[p][k] = prior_state[p][k];
        checkpoint_valid[p] = 1'b1;
      end
    end
    power_off_pending = 1'b1;
    check_snapshot("trigger at idle with power-off pending", captured, 1'b0, 1'b0, cycles);
    power_off_pending = 1'b0;
    wait_power(POWER_OFF, 400, "power-off after the served trigger");
  endtask

  // key words of up to the given number of nonzero bytes, drawn for each word
  task automatic apply_sparse_key(int pattern_seed, int bytes);
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < CHAIN_LENGTH; k++)
        set_fabric_word(p, k, sparse_word(pattern_seed, p, k, hash3(pattern_seed, p + 300, k) % (bytes + 1)));
  endtask

  // a restore that ends with a stream error or a time-out, which must still shift every partition 512 times,
  // discard the rest of RESTORE_BEATS and leave no checkpoint valid
  task automatic error_restore(string what, beat_queue_t beats, int restore_beats, bit timeout_expected);
    logic [31:0] status;
    logic [31:0] error_bits;
    start_restore(beats, restore_beats);
    wait_done(3000, what, status);
    wait_freeze_over(RELEASE_BOUND, what);
    error_bits = status_expected_errors(1'b0, !timeout_expected, 1'b0, timeout_expected, 1'b0);
    if ((status & 32'h0000FE00) !== error_bits)
      fail($sformatf("%s: STATUS %h, expected error bits %h", what, status, error_bits));
    for (int p = 0; p < PARTITIONS; p++) begin
      if (shift_count[p] != CHAIN_LENGTH) fail($sformatf("%s: partition %0d made %0d shifts", what, p, shift_count[p]));
      checkpoint_valid[p] = 1'b0;
    end
    rd_stall_after = -1;
    rd_pause_at = -1;
    expect_discard_done(what, restore_beats, 2 * restore_beats + 1000);
    expect_register(ADDR_CKPT_VALID, 32'hFF, 32'h00, {what, ": CKPT_VALID"});
    clear_status();
  endtask

  task automatic run_errors();
    int cycles;
    beat_queue_t key_beats;
    beat_queue_t delta_beats;
    beat_queue_t mixed_beats;
    word_t state0[PARTITIONS][CHAIN_LENGTH];
    word_queue_t frames[PARTITIONS];
    word_queue_t rest[PARTITIONS];
    counts_t segments[$];
    counts_t rest_segments[$];
    word_t other[CHAIN_LENGTH];
    word_t base[CHAIN_LENGTH];
    logic [31:0] status;
    int restore_beats;
    beat_queue_t end_beats;
    beat_queue_t stream;
    word_t final_header;
    int last;
    int hold_delays[7] = '{0, 3, 6, 9, 12, 40, 120};
    string end_names[3] = '{"aborted final header", "final header with a count", "final header check wrong"};

    bring_up("errors");
    apply_all(PATTERN_MIXED, 111, 0, 1'b0);
    snapshot("key", 1'b1, cycles);
    key_beats = captured;
    state0 = prior_state;
    apply_all(PATTERN_SPARSE, 112, 2, 1'b1);
    snapshot("delta", 1'b1, cycles);
    delta_beats = captured;
    scramble_fabric(113);
    apb_write(ADDR_TIMEOUT, 32'd300);
    rd_pause_at = 60;
    rd_pause_cycles = 297;
    rd_paused = 0;
    restore("key restore with a pause just under the time-out", key_beats);
    rd_pause_at = -1;

    // delta restore that stalls after beat 100
    apb_write(ADDR_TIMEOUT, 32'd300);
    rd_stall_after = 100;
    start_restore(delta_beats, delta_beats.size());
    finish_restore("stalled delta", delta_beats, delta_beats.size(), 1'b1, 4000);
    expect_true(served_count == 100, "stalled delta: beats before the stall");
    if (first_unloaded_shift - last_read_cycle < 300 || first_unloaded_shift - last_read_cycle > 340)
      fail($sformatf("stalled delta: shifts resumed %0d cycles after the last beat, TIMEOUT is 300",
                     first_unloaded_shift - last_read_cycle));
    read_status(status);
    expect_true(status[STATUS_DISCARD], "stalled delta: discard pending");
    clear_status();
    rollback("rollback after the time-out");
    apb_write(ADDR_REJECTED, 32'h0);
    apb_write(ADDR_CMD, CMD_BIT_RESTORE);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd1, "restore while the discard is pending");
    rd_stall_after = -1;
    expect_discard_done("stalled delta", delta_beats.size(), 4 * delta_beats.size() + 1000);
    clear_status();
    restore("delta retried", delta_beats);

    // a refused delta frame beside key frames
    engine_stream = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < CHAIN_LENGTH; k++) begin
        other[k] = pattern_word(PATTERN_MIXED, 114, p, k, 0);
        base[k] = pattern_word(PATTERN_MIXED, 115, p, k, 0);
      end
      frames[p] = p < 4 ? encode_frame(other, zero_state, 1'b1) : encode_frame(other, base, 1'b0);
    end
    segments_random(frames, 116, segments);
    mixed_beats = words_to_beats(build_stream(frames, segments, 8'h0F, 16'd0));
    scramble_fabric(117);
    restore("key and refused delta frames", mixed_beats);
    expect_register(ADDR_ERR_PART, 32'hFF0000, 32'hF00000, "refused partitions");

    // partition 6 alone in four segments of 64, so that one of their headers is the upper word of an odd beat
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < CHAIN_LENGTH; k++) other[k] = pattern_word(p == 6 ? PATTERN_RAW : PATTERN_MIXED, 119, p, k, 0);
      frames[p] = encode_frame(other, zero_state, 1'b1);
      rest[p] = frames[p];
    end
    segments = {};
    repeat (4) segments.push_back(counts_t'(64) << 48);
    rest[6] = rest[6][256:$];
    segments_even(rest, 40, rest_segments);
    segments = {segments, rest_segments};
    mixed_beats = words_to_beats(build_stream(frames, segments, 8'hFF, 16'd0));
    scramble_fabric(120);
    restore("partition 6 in segments of 64", mixed_beats);

    // CANCEL ends a pending discard
    engine_stream = 1'b1;
    restore_beats = key_beats.size();
    start_restore(key_beats[0:restore_beats / 2], restore_beats);
    finish_restore("truncated key", key_beats[0:restore_beats / 2], restore_beats, 1'b0, 4000);
    read_status(status);
    expect_true(status[STATUS_DISCARD], "truncated key: discard pending");
    apb_write(ADDR_REJECTED, 32'h0);
    apb_write(ADDR_CMD, CMD_BIT_RESTORE);
    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_REJECTED, 32'hFFFF, 32'd1, "restore rejected before CANCEL");
    apb_write(ADDR_CMD, CMD_BIT_CANCEL);
    pclk_cycles(REGISTER_LAG);
    read_status(status);
    expect_true(!status[STATUS_DISCARD], "discard pending after CANCEL");
    clear_status();
    scramble_fabric(118);
    restore("key after CANCEL", key_beats);
    expect_fabric(state0, "key after CANCEL gives S0");

    // errors in the last beat of a key stream, found while partitions end their frames
    power_off("errors at the end of a stream");
    power_on("errors at the end of a stream");
    apb_write(ADDR_TIMEOUT, 32'd300);
    apply_sparse_key(606, 5);
    snapshot("key of up to 5 bytes a word", 1'b1, cycles);
    end_beats = captured;
    last = end_beats.size() - 1;
    expect_true(end_beats[last][255:128] == '0, "key of up to 5 bytes a word: no filler word");

    // a nonzero filler, its beat held back by 0 to 120 cycles
    stream = end_beats;
    stream[last][255:128] = 128'h1;
    foreach (hold_delays[i]) begin
      rd_pause_at = last;
      rd_pause_cycles = hold_delays[i];
      rd_paused = 0;
      error_restore($sformatf("nonzero filler, its beat held back %0d cycles", hold_delays[i]), stream, stream.size(),
                    1'b0);
    end

    error_restore("RESTORE_BEATS a beat short", end_beats[0:last - 1], last, 1'b0);
    stream = end_beats;
    stream.push_back('0);
    error_restore("final header before the last beat", stream, stream.size(), 1'b0);
    for (int timeout = 5; timeout <= 13; timeout += 8) begin
      apb_write(ADDR_TIMEOUT, 32'(timeout));
      rd_stall_after = last;
      error_restore($sformatf("memory stops before the final header, TIMEOUT %0d", timeout), end_beats,
                    end_beats.size(), 1'b1);
    end

    // final header errors in a second key stream, whose snapshot follows the errors above
    apb_write(ADDR_TIMEOUT, 32'd300);
    apply_sparse_key(516, 4);
    snapshot("key of up to 4 bytes a word", 1'b1, cycles);
    end_beats = captured;
    last = end_beats.size() - 1;
    expect_true(end_beats[last][255:128] == '0, "key of up to 4 bytes a word: no filler word");
    foreach (end_names[variant]) begin
      final_header = end_beats[last][127:0];
      if (variant == 0) final_header[105] = 1'b1;
      if (variant == 1) final_header[7:0] = 8'd1;
      final_header[127:112] = header_check(final_header) ^ (variant == 2 ? 16'h0100 : 16'h0000);
      stream = end_beats;
      stream[last][127:0] = final_header;
      error_restore(end_names[variant], stream, stream.size(), 1'b0);
    end
    apb_write(ADDR_TIMEOUT, 32'd2);
    rd_stall_after = last;
    error_restore("memory stops before the final header, TIMEOUT 2", end_beats, end_beats.size(), 1'b1);

    // TIMEOUT 0 times out in the first cycle of the restore, before any word is loaded
    apb_write(ADDR_TIMEOUT, 32'd0);
    error_restore("TIMEOUT 0", end_beats, end_beats.size(), 1'b1);
    for (int p = 0; p < PARTITIONS; p++)
      if (load_count[p] != 0) fail($sformatf("TIMEOUT 0: partition %0d loaded %0d words", p, load_count[p]));
    apb_write(ADDR_TIMEOUT, 32'd300);
    apply_all(PATTERN_ZERO, 0, 0, 1'b0);
    snapshot("key after TIMEOUT 0", 1'b1, cycles);
  endtask

  // operations drawn at random, every one judged by the model
  task automatic run_random();
    int cycles;
    int choice;
    int pick;
    int beat;
    int bit_index;
    beat_queue_t pool[$];
    bit pool_key[$];
    beat_queue_t stream;
    int kinds[14];

    bring_up("random");
    wr_ready_percent = 30 + random_below(71);
    rd_valid_percent = 30 + random_below(71);
    ack_delay_min = 1;
    ack_delay_max = 1 + random_below(10);
    // every kind appears, in an order drawn from the seed
    kinds = '{0, 0, 0, 0, 0, 4, 4, 4, 4, 7, 7, 8, 9, 9};
    for (int i = 13; i > 1; i--) begin
      pick = 1 + random_below(i);
      choice = kinds[i];
      kinds[i] = kinds[pick];
      kinds[pick] = choice;
    end
    for (int step = 0; step < 14; step++) begin
      choice = kinds[step];
      if ($test$plusargs("trace")) $display("trace random step %0d: choice %0d at cycle %0d", step, choice, cycle);
      if (choice < 4) begin
        case (random_below(4))
          0: apply_all(PATTERN_MIXED, seed + step, 0, 1'b0);
          1: apply_all(PATTERN_SPARSE, seed + step, 1 + random_below(16), 1'b1);
          2: apply_pattern(random_below(PARTITIONS), PATTERN_MIXED, seed + step, 0, 1'b1);
          default: apply_all(PATTERN_PACKER, seed + step, 0, 1'b1);
        endcase
        pool_key.push_back(valid_mask() == 8'h00);
        snapshot($sformatf("random step %0d, snapshot", step), random_below(2), cycles);
        pool.push_back(captured);
      end else if (choice < 7) begin
        pick = random_below(pool.size());
        scramble_fabric(seed + 1000 + step);
        restore($sformatf("random step %0d, restore of stream %0d", step, pick), pool[pick]);
      end else if (choice == 7) begin
        scramble_fabric(seed + 2000 + step);
        rollback($sformatf("random step %0d, rollback", step));
      end else if (choice == 8) begin
        power_off($sformatf("random step %0d, power cycle", step));
        power_on($sformatf("random step %0d, power cycle", step));
      end else begin
        pick = -1;
        foreach (pool_key[i]) if (pool_key[i]) pick = i;
        if (pick >= 0) begin
          stream = pool[pick];
          beat = random_below(stream.size());
          bit_index = beat == 0 ? 128 + random_below(128) : random_below(256);
          stream[beat][bit_index] = ~stream[beat][bit_index];
          scramble_fabric(seed + 3000 + step);
          restore($sformatf("random step %0d, stream %0d with beat %0d bit %0d flipped", step, pick, beat, bit_index), stream);
        end
      end
    end
  endtask

  // SEQUENCE past bit 11: unchanged partitions code two-word frames, so each snapshot is its 512 shifts and a
  // few beats, and only the first and the last are read back over APB
  task automatic run_sequence();
    int cycles;
    int starts;
    longint start;
    word_queue_t frames[PARTITIONS];
    word_queue_t expected[PARTITIONS];
    logic [7:0] key_flags;
    logic [15:0] number;
    bit aborted;
    string message;
    string what;

    bring_up("sequence");
    apply_all(PATTERN_ZERO, 0, 0, 1'b0);
    snapshot("key", 1'b1, cycles);
    expected_frames(expected);
    start = cycle;

    while (sequence_number < 2048) begin
      what = $sformatf("snapshot %0d", sequence_number);
      captured = {};
      clear_traces();
      starts = freeze_starts;
      pulse_trigger();
      while (freeze_starts == starts) begin
        @(posedge clk);
        if (cycle - start > 600 * 2048) fail($sformatf("%s: no freeze", what));
      end
      wait_freeze_over(20000, what);
      message = parse_stream(captured, 1'b0, frames, key_flags, number, aborted);
      if (message != "") fail($sformatf("%s: stream: %s", what, message));
      if (number !== 16'(sequence_number)) fail($sformatf("%s: snapshot number %0d", what, number));
      if (key_flags !== 8'h00) fail($sformatf("%s: key flags %h", what, key_flags));
      for (int p = 0; p < PARTITIONS; p++) begin
        if (frames[p].size() != expected[p].size())
          fail($sformatf("%s: partition %0d frame of %0d words", what, p, frames[p].size()));
        foreach (frames[p][i])
          if (frames[p][i] !== expected[p][i])
            fail($sformatf("%s: partition %0d frame word %0d is %h, expected %h", what, p, i, frames[p][i], expected[p][i]));
        if (shift_count[p] != CHAIN_LENGTH || load_count[p] != 0)
          fail($sformatf("%s: partition %0d shifted %0d and loaded %0d", what, p, shift_count[p], load_count[p]));
      end
      sequence_number++;
    end
    $display("sequence: snapshots 1 to 2,047 took %0d cycles", cycle - start);

    pclk_cycles(REGISTER_LAG);
    expect_register(ADDR_SEQUENCE, 32'hFFFFFFFF, 32'd2048, "SEQUENCE after 2,048 snapshots");
    snapshot("snapshot 2,048", 1'b1, cycles);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": begin
        watchdog_cycles = 40000;
        run_workload();
      end
      "raw": begin
        watchdog_cycles = 40000;
        run_raw();
      end
      "frames": begin
        watchdog_cycles = 200000;
        run_frames();
      end
      "dense": begin
        watchdog_cycles = 40000;
        run_dense();
      end
      "corrupt": begin
        watchdog_cycles = 200000;
        run_corrupt();
      end
      "power": begin
        watchdog_cycles = 200000;
        run_power();
      end
      "resets": begin
        watchdog_cycles = 200000;
        run_resets();
      end
      "backpressure": begin
        watchdog_cycles = 200000;
        run_backpressure();
      end
      "apb": begin
        watchdog_cycles = 200000;
        run_apb();
      end
      "errors": begin
        watchdog_cycles = 200000;
        run_errors();
      end
      "random": begin
        watchdog_cycles = 200000;
        run_random();
      end
      "sequence": begin
        watchdog_cycles = 1400000;
        run_sequence();
      end
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask


  initial begin
    int cycles;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ack_state = hash32(seed + 1);
    write_state = hash32(seed + 2);
    read_state = hash32(seed + 3);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      tail[lane] = 0;
      for (int k = 0; k < CHAIN_LENGTH; k++) chain[lane][k] = '0;
    end
    for (int k = 0; k < CHAIN_LENGTH; k++) zero_state[k] = '0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int k = 0; k < CHAIN_LENGTH; k++) checkpoint[p][k] = '0;
    clear_traces();
    run_test(test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
