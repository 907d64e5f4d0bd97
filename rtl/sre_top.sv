module sre_top
  import sre_pkg::*;
(
  input  logic                       clk,
  input  logic                       pclk,
  input  logic                       rst_n,
  input  logic                       prst_n,

  // readback lanes
  input  logic [PARTITIONS*WORD_BITS-1:0] rb_rdata,
  output logic [PARTITIONS*WORD_BITS-1:0] rb_wdata,
  output logic [PARTITIONS*LANES-1:0]     rb_shift,
  output logic [PARTITIONS*LANES-1:0]     rb_load,

  // memory port
  output logic                       mem_wr_valid,
  output logic [2*WORD_BITS-1:0]     mem_wr_data,
  input  logic                       mem_wr_ready,
  input  logic                       mem_rd_valid,
  input  logic [2*WORD_BITS-1:0]     mem_rd_data,
  output logic                       mem_rd_ready,

  // freeze
  input  logic                       frz_trig,
  output logic                       frz_req,
  input  logic                       frz_ack,

  // APB3
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,
  output logic                       apb_irq,

  // power
  output logic                       pwr_snap_en,
  input  logic                       pwr_snap_good,

  // test
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_PORTS-1:0]      scan_in,
  output logic [SCAN_PORTS-1:0]      scan_out
);

  localparam int STATUS_BITS = 109;
  localparam int CLAMP_BITS = PART_SCAN_CHAINS + 2 * WORD_BITS + 2 * LANES + 10;
  localparam int LANE_CLAMP_BITS = PART_SCAN_CHAINS + WORD_BITS + 2 * LANES;

  // resets
  logic clk_rst_n;
  logic pclk_rst_n;

  sre_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_rst_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (clk_rst_n)
  );

  sre_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_prst_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (prst_n),
    .sync_out (pclk_rst_n)
  );

  // partition side of the clamps
  logic [PARTITIONS-1:0][CLAMP_BITS-1:0] part_raw;
  logic [PARTITIONS-1:0][CLAMP_BITS-1:0] part_clamped;
  logic [PARTITIONS-1:0]                part_clk;

  // spine, partition side
  logic [PARTITIONS-1:0]                part_rst_n;
  logic [PARTITIONS-1:0]                part_cmd_valid;
  logic [PARTITIONS-1:0][2:0]           part_cmd;
  logic [PARTITIONS-1:0]                part_out_credit;
  logic [PARTITIONS-1:0]                part_in_valid;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] part_in_data;
  logic [PARTITIONS-1:0]                part_in_first;
  logic [PARTITIONS-1:0]                part_in_key;
  logic [PARTITIONS-1:0]                part_in_last;
  logic [PARTITIONS-1:0]                part_out_valid;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] part_out_data;
  logic [PARTITIONS-1:0]                part_out_word;
  logic [PARTITIONS-1:0]                part_out_last;
  logic [PARTITIONS-1:0]                part_in_credit;
  logic [PARTITIONS-1:0]                part_done;
  logic [PARTITIONS-1:0]                part_ckpt_valid;
  logic [PARTITIONS-1:0]                part_err_crc;
  logic [PARTITIONS-1:0]                part_err_fmt;
  logic [PARTITIONS-1:0]                part_err_refused;
  logic [PARTITIONS-1:0][PART_SCAN_CHAINS-1:0] part_scan_out;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] part_wdata;
  logic [PARTITIONS-1:0][LANES-1:0]     part_shift;
  logic [PARTITIONS-1:0][LANES-1:0]     part_load;

  // spine, top side
  logic [PARTITIONS-1:0]                top_out_valid;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] top_out_data;
  logic [PARTITIONS-1:0]                top_out_word;
  logic [PARTITIONS-1:0]                top_out_last;
  logic [PARTITIONS-1:0]                top_out_credit;
  logic [PARTITIONS-1:0]                top_in_valid;
  logic [PARTITIONS-1:0][WORD_BITS-1:0] top_in_data;
  logic [PARTITIONS-1:0]                top_in_first;
  logic [PARTITIONS-1:0]                top_in_key;
  logic [PARTITIONS-1:0]                top_in_last;
  logic [PARTITIONS-1:0]                top_in_credit;
  logic [PARTITIONS-1:0]                top_done;
  logic [PARTITIONS-1:0]                top_ckpt_valid;
  logic [PARTITIONS-1:0]                top_err_crc;
  logic [PARTITIONS-1:0]                top_err_fmt;
  logic [PARTITIONS-1:0]                top_err_refused;
  logic [PARTITIONS-1:0]                top_cmd_valid;
  logic [2:0]                           top_cmd;

  // sequencer
  logic        seq_snap_en;
  logic        clamp_open;
  logic        clamp_open_next;
  logic        part_rst;
  logic        part_clken_next;
  logic        snap_on;
  logic [2:0]  power_code;
  logic        pgood_err;
  logic        ramp_err;
  logic        power_off_grant;

  // crossings
  logic [64:0] config_pclk;
  logic [64:0] config_clk;
  logic [STATUS_BITS-1:0] status_pclk;
  logic [STATUS_BITS-1:0] status_clk;
  logic [5:0]  cmd;
  logic [7:0]  status_clear;
  logic        rejected_clear;
  logic        xfer_ready;
  logic        xfer_start;
  logic [5:0]  xfer_cmd;
  logic [7:0]  xfer_clear;
  logic        xfer_rejected_clear;
  logic        xfer_done;
  logic        xfer_error;
  logic        trig_en;
  logic [15:0] timeout;
  logic [23:0] ramp_timeout;
  logic [7:0]  reset_cycles;
  logic [15:0] restore_beats;

  assign {trig_en, timeout, ramp_timeout, reset_cycles, restore_beats} = config_clk;

  // engine
  logic                  snapshot_start;
  logic [PARTITIONS-1:0] snapshot_key;
  logic [15:0]           snapshot_number;
  logic                  restore_start;
  logic                  abort;
  logic                  merge_done;
  logic                  merge_aborted;
  logic                  split_end;
  logic                  split_fmt_err;
  logic                  split_timeout;
  logic                  discard;
  logic                  lane_clear;
  logic                  lane_finish;
  logic                  lanes_complete;
  logic [PARTITIONS-1:0] finish_shift;
  logic                  busy;
  logic [7:0]            status_flags;
  logic [15:0]           rejected;
  logic [15:0]           sequence_number;
  logic [23:0]           err_part;
  logic [15:0]           snap_beats;
  logic [15:0]           snap_cycles;
  logic                  merge_wr_valid;
  logic                  split_rd_ready;
  logic                  freeze_req;

  // partitions

  sre_part u_part0 (
    .clk            (part_clk[0]),
    .rst_n          (part_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PART_SCAN_CHAINS*0 +: PART_SCAN_CHAINS]),
    .scan_out       (part_raw[0][PART_SCAN_CHAINS-1:0]),
    .rb_rdata       (rb_rdata[127:0]),
    .rb_wdata       (part_raw[0][PART_SCAN_CHAINS +: WORD_BITS]),
    .rb_shift       (part_raw[0][PART_SCAN_CHAINS + WORD_BITS +: LANES]),
    .rb_load        (part_raw[0][PART_SCAN_CHAINS + WORD_BITS + LANES +: LANES]),
    .sp_cmd_valid   (part_cmd_valid[0]),
    .sp_cmd         (part_cmd[0]),
    .sp_out_valid   (part_raw[0][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES]),
    .sp_out_data    (part_raw[0][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES + 1 +: WORD_BITS]),
    .sp_out_credit  (part_out_credit[0]),
    .sp_out_word    (part_raw[0][CLAMP_BITS - 9]),
    .sp_out_last    (part_raw[0][CLAMP_BITS - 8]),
    .sp_in_valid    (part_in_valid[0]),
    .sp_in_data     (part_in_data[0]),
    .sp_in_first    (part_in_first[0]),
    .sp_in_key      (part_in_key[0]),
    .sp_in_last     (part_in_last[0]),
    .sp_in_credit   (part_raw[0][CLAMP_BITS - 7]),
    .sp_busy        (part_raw[0][CLAMP_BITS - 6]),
    .sp_done        (part_raw[0][CLAMP_BITS - 5]),
    .sp_ckpt_valid  (part_raw[0][CLAMP_BITS - 4]),
    .sp_err_crc     (part_raw[0][CLAMP_BITS - 3]),
    .sp_err_fmt     (part_raw[0][CLAMP_BITS - 2]),
    .sp_err_refused (part_raw[0][CLAMP_BITS - 1])
  );

  sre_part u_part1 (
    .clk            (part_clk[1]),
    .rst_n          (part_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PART_SCAN_CHAINS*1 +: PART_SCAN_CHAINS]),
    .scan_out       (part_raw[1][PART_SCAN_CHAINS-1:0]),
    .rb_rdata       (rb_rdata[255:128]),
    .rb_wdata       (part_raw[1][PART_SCAN_CHAINS +: WORD_BITS]),
    .rb_shift       (part_raw[1][PART_SCAN_CHAINS + WORD_BITS +: LANES]),
    .rb_load        (part_raw[1][PART_SCAN_CHAINS + WORD_BITS + LANES +: LANES]),
    .sp_cmd_valid   (part_cmd_valid[1]),
    .sp_cmd         (part_cmd[1]),
    .sp_out_valid   (part_raw[1][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES]),
    .sp_out_data    (part_raw[1][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES + 1 +: WORD_BITS]),
    .sp_out_credit  (part_out_credit[1]),
    .sp_out_word    (part_raw[1][CLAMP_BITS - 9]),
    .sp_out_last    (part_raw[1][CLAMP_BITS - 8]),
    .sp_in_valid    (part_in_valid[1]),
    .sp_in_data     (part_in_data[1]),
    .sp_in_first    (part_in_first[1]),
    .sp_in_key      (part_in_key[1]),
    .sp_in_last     (part_in_last[1]),
    .sp_in_credit   (part_raw[1][CLAMP_BITS - 7]),
    .sp_busy        (part_raw[1][CLAMP_BITS - 6]),
    .sp_done        (part_raw[1][CLAMP_BITS - 5]),
    .sp_ckpt_valid  (part_raw[1][CLAMP_BITS - 4]),
    .sp_err_crc     (part_raw[1][CLAMP_BITS - 3]),
    .sp_err_fmt     (part_raw[1][CLAMP_BITS - 2]),
    .sp_err_refused (part_raw[1][CLAMP_BITS - 1])
  );

  sre_part u_part2 (
    .clk            (part_clk[2]),
    .rst_n          (part_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PART_SCAN_CHAINS*2 +: PART_SCAN_CHAINS]),
    .scan_out       (part_raw[2][PART_SCAN_CHAINS-1:0]),
    .rb_rdata       (rb_rdata[383:256]),
    .rb_wdata       (part_raw[2][PART_SCAN_CHAINS +: WORD_BITS]),
    .rb_shift       (part_raw[2][PART_SCAN_CHAINS + WORD_BITS +: LANES]),
    .rb_load        (part_raw[2][PART_SCAN_CHAINS + WORD_BITS + LANES +: LANES]),
    .sp_cmd_valid   (part_cmd_valid[2]),
    .sp_cmd         (part_cmd[2]),
    .sp_out_valid   (part_raw[2][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES]),
    .sp_out_data    (part_raw[2][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES + 1 +: WORD_BITS]),
    .sp_out_credit  (part_out_credit[2]),
    .sp_out_word    (part_raw[2][CLAMP_BITS - 9]),
    .sp_out_last    (part_raw[2][CLAMP_BITS - 8]),
    .sp_in_valid    (part_in_valid[2]),
    .sp_in_data     (part_in_data[2]),
    .sp_in_first    (part_in_first[2]),
    .sp_in_key      (part_in_key[2]),
    .sp_in_last     (part_in_last[2]),
    .sp_in_credit   (part_raw[2][CLAMP_BITS - 7]),
    .sp_busy        (part_raw[2][CLAMP_BITS - 6]),
    .sp_done        (part_raw[2][CLAMP_BITS - 5]),
    .sp_ckpt_valid  (part_raw[2][CLAMP_BITS - 4]),
    .sp_err_crc     (part_raw[2][CLAMP_BITS - 3]),
    .sp_err_fmt     (part_raw[2][CLAMP_BITS - 2]),
    .sp_err_refused (part_raw[2][CLAMP_BITS - 1])
  );

  sre_part u_part3 (
    .clk            (part_clk[3]),
    .rst_n          (part_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PART_SCAN_CHAINS*3 +: PART_SCAN_CHAINS]),
    .scan_out       (part_raw[3][PART_SCAN_CHAINS-1:0]),
    .rb_rdata       (rb_rdata[511:384]),
    .rb_wdata       (part_raw[3][PART_SCAN_CHAINS +: WORD_BITS]),
    .rb_shift       (part_raw[3][PART_SCAN_CHAINS + WORD_BITS +: LANES]),
    .rb_load        (part_raw[3][PART_SCAN_CHAINS + WORD_BITS + LANES +: LANES]),
    .sp_cmd_valid   (part_cmd_valid[3]),
    .sp_cmd         (part_cmd[3]),
    .sp_out_valid   (part_raw[3][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES]),
    .sp_out_data    (part_raw[3][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES + 1 +: WORD_BITS]),
    .sp_out_credit  (part_out_credit[3]),
    .sp_out_word    (part_raw[3][CLAMP_BITS - 9]),
    .sp_out_last    (part_raw[3][CLAMP_BITS - 8]),
    .sp_in_valid    (part_in_valid[3]),
    .sp_in_data     (part_in_data[3]),
    .sp_in_first    (part_in_first[3]),
    .sp_in_key      (part_in_key[3]),
    .sp_in_last     (part_in_last[3]),
    .sp_in_credit   (part_raw[3][CLAMP_BITS - 7]),
    .sp_busy        (part_raw[3][CLAMP_BITS - 6]),
    .sp_done        (part_raw[3][CLAMP_BITS - 5]),
    .sp_ckpt_valid  (part_raw[3][CLAMP_BITS - 4]),
    .sp_err_crc     (part_raw[3][CLAMP_BITS - 3]),
    .sp_err_fmt     (part_raw[3][CLAMP_BITS - 2]),
    .sp_err_refused (part_raw[3][CLAMP_BITS - 1])
  );

  sre_part u_part4 (
    .clk            (part_clk[4]),
    .rst_n          (part_rst_n[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PART_SCAN_CHAINS*4 +: PART_SCAN_CHAINS]),
    .scan_out       (part_raw[4][PART_SCAN_CHAINS-1:0]),
    .rb_rdata       (rb_rdata[639:512]),
    .rb_wdata       (part_raw[4][PART_SCAN_CHAINS +: WORD_BITS]),
    .rb_shift       (part_raw[4][PART_SCAN_CHAINS + WORD_BITS +: LANES]),
    .rb_load        (part_raw[4][PART_SCAN_CHAINS + WORD_BITS + LANES +: LANES]),
    .sp_cmd_valid   (part_cmd_valid[4]),
    .sp_cmd         (part_cmd[4]),
    .sp_out_valid   (part_raw[4][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES]),
    .sp_out_data    (part_raw[4][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES + 1 +: WORD_BITS]),
    .sp_out_credit  (part_out_credit[4]),
    .sp_out_word    (part_raw[4][CLAMP_BITS - 9]),
    .sp_out_last    (part_raw[4][CLAMP_BITS - 8]),
    .sp_in_valid    (part_in_valid[4]),
    .sp_in_data     (part_in_data[4]),
    .sp_in_first    (part_in_first[4]),
    .sp_in_key      (part_in_key[4]),
    .sp_in_last     (part_in_last[4]),
    .sp_in_credit   (part_raw[4][CLAMP_BITS - 7]),
    .sp_busy        (part_raw[4][CLAMP_BITS - 6]),
    .sp_done        (part_raw[4][CLAMP_BITS - 5]),
    .sp_ckpt_valid  (part_raw[4][CLAMP_BITS - 4]),
    .sp_err_crc     (part_raw[4][CLAMP_BITS - 3]),
    .sp_err_fmt     (part_raw[4][CLAMP_BITS - 2]),
    .sp_err_refused (part_raw[4][CLAMP_BITS - 1])
  );

  sre_part u_part5 (
    .clk            (part_clk[5]),
    .rst_n          (part_rst_n[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PART_SCAN_CHAINS*5 +: PART_SCAN_CHAINS]),
    .scan_out       (part_raw[5][PART_SCAN_CHAINS-1:0]),
    .rb_rdata       (rb_rdata[767:640]),
    .rb_wdata       (part_raw[5][PART_SCAN_CHAINS +: WORD_BITS]),
    .rb_shift       (part_raw[5][PART_SCAN_CHAINS + WORD_BITS +: LANES]),
    .rb_load        (part_raw[5][PART_SCAN_CHAINS + WORD_BITS + LANES +: LANES]),
    .sp_cmd_valid   (part_cmd_valid[5]),
    .sp_cmd         (part_cmd[5]),
    .sp_out_valid   (part_raw[5][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES]),
    .sp_out_data    (part_raw[5][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES + 1 +: WORD_BITS]),
    .sp_out_credit  (part_out_credit[5]),
    .sp_out_word    (part_raw[5][CLAMP_BITS - 9]),
    .sp_out_last    (part_raw[5][CLAMP_BITS - 8]),
    .sp_in_valid    (part_in_valid[5]),
    .sp_in_data     (part_in_data[5]),
    .sp_in_first    (part_in_first[5]),
    .sp_in_key      (part_in_key[5]),
    .sp_in_last     (part_in_last[5]),
    .sp_in_credit   (part_raw[5][CLAMP_BITS - 7]),
    .sp_busy        (part_raw[5][CLAMP_BITS - 6]),
    .sp_done        (part_raw[5][CLAMP_BITS - 5]),
    .sp_ckpt_valid  (part_raw[5][CLAMP_BITS - 4]),
    .sp_err_crc     (part_raw[5][CLAMP_BITS - 3]),
    .sp_err_fmt     (part_raw[5][CLAMP_BITS - 2]),
    .sp_err_refused (part_raw[5][CLAMP_BITS - 1])
  );

  sre_part u_part6 (
    .clk            (part_clk[6]),
    .rst_n          (part_rst_n[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PART_SCAN_CHAINS*6 +: PART_SCAN_CHAINS]),
    .scan_out       (part_raw[6][PART_SCAN_CHAINS-1:0]),
    .rb_rdata       (rb_rdata[895:768]),
    .rb_wdata       (part_raw[6][PART_SCAN_CHAINS +: WORD_BITS]),
    .rb_shift       (part_raw[6][PART_SCAN_CHAINS + WORD_BITS +: LANES]),
    .rb_load        (part_raw[6][PART_SCAN_CHAINS + WORD_BITS + LANES +: LANES]),
    .sp_cmd_valid   (part_cmd_valid[6]),
    .sp_cmd         (part_cmd[6]),
    .sp_out_valid   (part_raw[6][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES]),
    .sp_out_data    (part_raw[6][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES + 1 +: WORD_BITS]),
    .sp_out_credit  (part_out_credit[6]),
    .sp_out_word    (part_raw[6][CLAMP_BITS - 9]),
    .sp_out_last    (part_raw[6][CLAMP_BITS - 8]),
    .sp_in_valid    (part_in_valid[6]),
    .sp_in_data     (part_in_data[6]),
    .sp_in_first    (part_in_first[6]),
    .sp_in_key      (part_in_key[6]),
    .sp_in_last     (part_in_last[6]),
    .sp_in_credit   (part_raw[6][CLAMP_BITS - 7]),
    .sp_busy        (part_raw[6][CLAMP_BITS - 6]),
    .sp_done        (part_raw[6][CLAMP_BITS - 5]),
    .sp_ckpt_valid  (part_raw[6][CLAMP_BITS - 4]),
    .sp_err_crc     (part_raw[6][CLAMP_BITS - 3]),
    .sp_err_fmt     (part_raw[6][CLAMP_BITS - 2]),
    .sp_err_refused (part_raw[6][CLAMP_BITS - 1])
  );

  sre_part u_part7 (
    .clk            (part_clk[7]),
    .rst_n          (part_rst_n[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[PART_SCAN_CHAINS*7 +: PART_SCAN_CHAINS]),
    .scan_out       (part_raw[7][PART_SCAN_CHAINS-1:0]),
    .rb_rdata       (rb_rdata[1023:896]),
    .rb_wdata       (part_raw[7][PART_SCAN_CHAINS +: WORD_BITS]),
    .rb_shift       (part_raw[7][PART_SCAN_CHAINS + WORD_BITS +: LANES]),
    .rb_load        (part_raw[7][PART_SCAN_CHAINS + WORD_BITS + LANES +: LANES]),
    .sp_cmd_valid   (part_cmd_valid[7]),
    .sp_cmd         (part_cmd[7]),
    .sp_out_valid   (part_raw[7][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES]),
    .sp_out_data    (part_raw[7][PART_SCAN_CHAINS + WORD_BITS + 2 * LANES + 1 +: WORD_BITS]),
    .sp_out_credit  (part_out_credit[7]),
    .sp_out_word    (part_raw[7][CLAMP_BITS - 9]),
    .sp_out_last    (part_raw[7][CLAMP_BITS - 8]),
    .sp_in_valid    (part_in_valid[7]),
    .sp_in_data     (part_in_data[7]),
    .sp_in_first    (part_in_first[7]),
    .sp_in_key      (part_in_key[7]),
    .sp_in_last     (part_in_last[7]),
    .sp_in_credit   (part_raw[7][CLAMP_BITS - 7]),
    .sp_busy        (part_raw[7][CLAMP_BITS - 6]),
    .sp_done        (part_raw[7][CLAMP_BITS - 5]),
    .sp_ckpt_valid  (part_raw[7][CLAMP_BITS - 4]),
    .sp_err_crc     (part_raw[7][CLAMP_BITS - 3]),
    .sp_err_fmt     (part_raw[7][CLAMP_BITS - 2]),
    .sp_err_refused (part_raw[7][CLAMP_BITS - 1])
  );

  // clock gates, clamps and the lane strip
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_lane
    localparam int SHIFT_AT = PART_SCAN_CHAINS + WORD_BITS;
    localparam int LOAD_AT = SHIFT_AT + LANES;
    localparam int OUT_AT = LOAD_AT + LANES;

    assign part_scan_out[p] = part_clamped[p][PART_SCAN_CHAINS-1:0];
    assign part_wdata[p] = part_clamped[p][PART_SCAN_CHAINS +: WORD_BITS];
    assign part_shift[p] = part_clamped[p][SHIFT_AT +: LANES];
    assign part_load[p] = part_clamped[p][LOAD_AT +: LANES];
    assign part_out_valid[p] = part_clamped[p][OUT_AT];
    assign part_out_data[p] = part_clamped[p][OUT_AT + 1 +: WORD_BITS];
    assign part_out_word[p] = part_clamped[p][CLAMP_BITS - 9];
    assign part_out_last[p] = part_clamped[p][CLAMP_BITS - 8];
    assign part_in_credit[p] = part_clamped[p][CLAMP_BITS - 7];
    assign part_done[p] = part_clamped[p][CLAMP_BITS - 5];
    assign part_ckpt_valid[p] = part_clamped[p][CLAMP_BITS - 4];
    assign part_err_crc[p] = part_clamped[p][CLAMP_BITS - 3];
    assign part_err_fmt[p] = part_clamped[p][CLAMP_BITS - 2];
    assign part_err_refused[p] = part_clamped[p][CLAMP_BITS - 1];

    // lane ports go straight from the clamp to the pins, and only rb_shift adds the top's finishing shift
    assign rb_wdata[WORD_BITS*p +: WORD_BITS] = part_wdata[p];
    assign rb_shift[LANES*p +: LANES] = part_shift[p] | {LANES{finish_shift[p]}};
    assign rb_load[LANES*p +: LANES] = part_load[p];
    assign scan_out[PART_SCAN_CHAINS*p +: PART_SCAN_CHAINS] = part_scan_out[p];
  end

  // Each partition clock gate has its own enable copy beside it, so that no enable register must be clocked early
  // to reach the gates across the die. The copies load the sequencer's next part_clken bit and stay out of the
  // scan chains, so each equals u_power_seq.state_q[1] from the first edge on.
  logic [PARTITIONS-1:0] part_clken_q;

  always_ff @(posedge clk) begin
    part_clken_q <= {PARTITIONS{part_clken_next}};
  end

  sre_clock_gate u_clock_gate0 (.clk(clk), .enable(part_clken_q[0]), .test_enable(scan_en), .clk_gated(part_clk[0]));
  sre_clock_gate u_clock_gate1 (.clk(clk), .enable(part_clken_q[1]), .test_enable(scan_en), .clk_gated(part_clk[1]));
  sre_clock_gate u_clock_gate2 (.clk(clk), .enable(part_clken_q[2]), .test_enable(scan_en), .clk_gated(part_clk[2]));
  sre_clock_gate u_clock_gate3 (.clk(clk), .enable(part_clken_q[3]), .test_enable(scan_en), .clk_gated(part_clk[3]));
  sre_clock_gate u_clock_gate4 (.clk(clk), .enable(part_clken_q[4]), .test_enable(scan_en), .clk_gated(part_clk[4]));
  sre_clock_gate u_clock_gate5 (.clk(clk), .enable(part_clken_q[5]), .test_enable(scan_en), .clk_gated(part_clk[5]));
  sre_clock_gate u_clock_gate6 (.clk(clk), .enable(part_clken_q[6]), .test_enable(scan_en), .clk_gated(part_clk[6]));
  sre_clock_gate u_clock_gate7 (.clk(clk), .enable(part_clken_q[7]), .test_enable(scan_en), .clk_gated(part_clk[7]));

  sre_iso #(.WIDTH(CLAMP_BITS), .LANE_BITS(LANE_CLAMP_BITS)) u_iso0 (.clk(clk), .enable_next(clamp_open_next), .data_in(part_raw[0]), .data_out(part_clamped[0]));
  sre_iso #(.WIDTH(CLAMP_BITS), .LANE_BITS(LANE_CLAMP_BITS)) u_iso1 (.clk(clk), .enable_next(clamp_open_next), .data_in(part_raw[1]), .data_out(part_clamped[1]));
  sre_iso #(.WIDTH(CLAMP_BITS), .LANE_BITS(LANE_CLAMP_BITS)) u_iso2 (.clk(clk), .enable_next(clamp_open_next), .data_in(part_raw[2]), .data_out(part_clamped[2]));
  sre_iso #(.WIDTH(CLAMP_BITS), .LANE_BITS(LANE_CLAMP_BITS)) u_iso3 (.clk(clk), .enable_next(clamp_open_next), .data_in(part_raw[3]), .data_out(part_clamped[3]));
  sre_iso #(.WIDTH(CLAMP_BITS), .LANE_BITS(LANE_CLAMP_BITS)) u_iso4 (.clk(clk), .enable_next(clamp_open_next), .data_in(part_raw[4]), .data_out(part_clamped[4]));
  sre_iso #(.WIDTH(CLAMP_BITS), .LANE_BITS(LANE_CLAMP_BITS)) u_iso5 (.clk(clk), .enable_next(clamp_open_next), .data_in(part_raw[5]), .data_out(part_clamped[5]));
  sre_iso #(.WIDTH(CLAMP_BITS), .LANE_BITS(LANE_CLAMP_BITS)) u_iso6 (.clk(clk), .enable_next(clamp_open_next), .data_in(part_raw[6]), .data_out(part_clamped[6]));
  sre_iso #(.WIDTH(CLAMP_BITS), .LANE_BITS(LANE_CLAMP_BITS)) u_iso7 (.clk(clk), .enable_next(clamp_open_next), .data_in(part_raw[7]), .data_out(part_clamped[7]));

  // the flow stitches the top's own chains
  assign scan_out[SCAN_PORTS-1:PARTITIONS*PART_SCAN_CHAINS] = '0;

  logic [PARTITIONS-1:0] part_shift_bit0;

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_shift_bit
    assign part_shift_bit0[p] = part_shift[p][0];
  end

  sre_lane_finish u_lane_finish (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .clear        (lane_clear),
    .finish       (lane_finish),
    .part_shift   (part_shift_bit0),
    .finish_shift (finish_shift),
    .complete     (lanes_complete)
  );

  // spine
  logic [PARTITIONS-1:0][2:0] top_cmd_part;

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_cmd
    assign top_cmd_part[p] = top_cmd;
  end

  sre_spine u_spine (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .top_part_rst_n  ({PARTITIONS{!part_rst}}),
    .top_cmd_valid   (top_cmd_valid),
    .top_cmd         (top_cmd_part),
    .top_out_credit  (top_out_credit),
    .top_in_valid    (top_in_valid),
    .top_in_data     (top_in_data),
    .top_in_first    (top_in_first),
    .top_in_key      (top_in_key),
    .top_in_last     (top_in_last),
    .top_out_valid   (top_out_valid),
    .top_out_data    (top_out_data),
    .top_out_word    (top_out_word),
    .top_out_last    (top_out_last),
    .top_in_credit   (top_in_credit),
    .top_done        (top_done),
    .top_ckpt_valid  (top_ckpt_valid),
    .top_err_crc     (top_err_crc),
    .top_err_fmt     (top_err_fmt),
    .top_err_refused (top_err_refused),
    .part_rst_n      (part_rst_n),
    .part_cmd_valid  (part_cmd_valid),
    .part_cmd        (part_cmd),
    .part_out_credit (part_out_credit),
    .part_in_valid   (part_in_valid),
    .part_in_data    (part_in_data),
    .part_in_first   (part_in_first),
    .part_in_key     (part_in_key),
    .part_in_last    (part_in_last),
    .part_out_valid  (part_out_valid),
    .part_out_data   (part_out_data),
    .part_out_word   (part_out_word),
    .part_out_last   (part_out_last),
    .part_in_credit  (part_in_credit),
    .part_done       (part_done),
    .part_ckpt_valid (part_ckpt_valid),
    .part_err_crc    (part_err_crc),
    .part_err_fmt    (part_err_fmt),
    .part_err_refused(part_err_refused)
  );

  // stream units
  sre_merge u_merge (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .start           (snapshot_start),
    .start_key       (snapshot_key),
    .start_number    (snapshot_number),
    .abort           (abort),
    .done            (merge_done),
    .aborted         (merge_aborted),
    .snap_beats      (snap_beats),
    .snap_cycles     (snap_cycles),
    .part_out_valid  (top_out_valid),
    .part_out_data   (top_out_data),
    .part_out_word   (top_out_word),
    .part_out_last   (top_out_last),
    .part_out_credit (top_out_credit),
    .mem_wr_valid    (merge_wr_valid),
    .mem_wr_data     (mem_wr_data),
    .mem_wr_ready    (mem_wr_ready)
  );

  sre_split u_split (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .start         (restore_start),
    .restore_beats (restore_beats),
    .timeout       (timeout),
    .abort         (abort),
    .cancel        (cmd[5]),
    .finished      (split_end),
    .fmt_err       (split_fmt_err),
    .timeout_err   (split_timeout),
    .discard       (discard),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_data   (mem_rd_data),
    .mem_rd_ready  (split_rd_ready),
    .part_in_valid (top_in_valid),
    .part_in_data  (top_in_data),
    .part_in_first (top_in_first),
    .part_in_key   (top_in_key),
    .part_in_last  (top_in_last),
    .part_in_credit(top_in_credit)
  );

  assign mem_wr_valid = merge_wr_valid;
  assign mem_rd_ready = split_rd_ready;

  // control
  sre_freeze u_freeze (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .frz_trig         (frz_trig),
    .frz_req          (freeze_req),
    .frz_ack          (frz_ack),
    .trig_en          (trig_en),
    .cmd_snapshot     (cmd[0]),
    .cmd_restore      (cmd[1]),
    .cmd_rollback     (cmd[2]),
    .cmd_power_off    (cmd[4]),
    .restore_beats    (restore_beats),
    .snap_on          (snap_on),
    .discard          (discard),
    .power_off_grant  (power_off_grant),
    .part_cmd_valid   (top_cmd_valid),
    .part_cmd         (top_cmd),
    .part_done        (top_done),
    .part_ckpt_valid  (top_ckpt_valid),
    .part_err_crc     (top_err_crc),
    .part_err_fmt     (top_err_fmt),
    .part_err_refused (top_err_refused),
    .snapshot_start   (snapshot_start),
    .snapshot_key     (snapshot_key),
    .snapshot_number  (snapshot_number),
    .restore_start    (restore_start),
    .abort            (abort),
    .merge_done       (merge_done),
    .merge_aborted    (merge_aborted),
    .split_end        (split_end),
    .split_fmt_err    (split_fmt_err),
    .split_timeout    (split_timeout),
    .lane_clear       (lane_clear),
    .lane_finish      (lane_finish),
    .lanes_complete   (lanes_complete),
    .pgood_err        (pgood_err),
    .ramp_err         (ramp_err),
    .status_clear     (status_clear),
    .rejected_clear   (rejected_clear),
    .busy             (busy),
    .status_flags     (status_flags),
    .rejected         (rejected),
    .sequence_number  (sequence_number),
    .err_part         (err_part)
  );

  assign frz_req = freeze_req;

  sre_power_seq u_power_seq (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .test_mode       (test_mode),
    .pwr_snap_good   (pwr_snap_good),
    .power_on        (cmd[3]),
    .power_off_grant (power_off_grant),
    .ramp_timeout    (ramp_timeout),
    .reset_cycles    (reset_cycles),
    .pwr_snap_en     (seq_snap_en),
    .clamp_open      (clamp_open),
    .clamp_open_next (clamp_open_next),
    .part_rst        (part_rst),
    .part_clken_next (part_clken_next),
    .snap_on         (snap_on),
    .power_code      (power_code),
    .pgood_err       (pgood_err),
    .ramp_err        (ramp_err)
  );

  assign pwr_snap_en = seq_snap_en;

  // registers and crossings
  assign status_clk = {top_ckpt_valid, err_part, sequence_number, snap_beats, snap_cycles, rejected, status_flags,
                       discard, power_code, busy};

  sre_cdc #(
    .STATUS_BITS (STATUS_BITS)
  ) u_cdc (
    .pclk                (pclk),
    .prst_n              (pclk_rst_n),
    .xfer_ready          (xfer_ready),
    .xfer_start          (xfer_start),
    .xfer_cmd            (xfer_cmd),
    .xfer_clear          (xfer_clear),
    .xfer_rejected_clear (xfer_rejected_clear),
    .xfer_done           (xfer_done),
    .xfer_error          (xfer_error),
    .config_pclk         (config_pclk),
    .status_pclk         (status_pclk),
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .config_clk          (config_clk),
    .cmd                 (cmd),
    .status_clear        (status_clear),
    .rejected_clear      (rejected_clear),
    .status_clk          (status_clk)
  );

  sre_apb_regs #(
    .STATUS_BITS (STATUS_BITS)
  ) u_apb_regs (
    .pclk                (pclk),
    .prst_n              (pclk_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_irq             (apb_irq),
    .xfer_ready          (xfer_ready),
    .xfer_start          (xfer_start),
    .xfer_cmd            (xfer_cmd),
    .xfer_clear          (xfer_clear),
    .xfer_rejected_clear (xfer_rejected_clear),
    .xfer_done           (xfer_done),
    .xfer_error          (xfer_error),
    .config_pclk         (config_pclk),
    .status_pclk         (status_pclk)
  );

endmodule
