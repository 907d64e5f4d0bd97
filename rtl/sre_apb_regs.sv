module sre_apb_regs
  import sre_pkg::*;
#(
  parameter int STATUS_BITS = 109
) (
  input  logic                   pclk,
  input  logic                   prst_n,

  // APB3 port
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  // crossing
  input  logic                   xfer_ready,
  output logic                   xfer_start,
  output logic [5:0]             xfer_cmd,
  output logic [7:0]             xfer_clear,
  output logic                   xfer_rejected_clear,
  input  logic                   xfer_done,
  input  logic                   xfer_error,
  output logic [64:0]            config_pclk,
  input  logic [STATUS_BITS-1:0] status_pclk
);

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_CMD           = 10'h002;
  localparam logic [9:0] ADDR_STATUS        = 10'h003;
  localparam logic [9:0] ADDR_TIMEOUT       = 10'h004;
  localparam logic [9:0] ADDR_RAMP_TIMEOUT  = 10'h005;
  localparam logic [9:0] ADDR_RESET_CYCLES  = 10'h006;
  localparam logic [9:0] ADDR_RESTORE_BEATS = 10'h007;
  localparam logic [9:0] ADDR_REJECTED      = 10'h008;
  localparam logic [9:0] ADDR_SNAP_CYCLES   = 10'h009;
  localparam logic [9:0] ADDR_SNAP_BEATS    = 10'h00A;
  localparam logic [9:0] ADDR_SEQUENCE      = 10'h00B;
  localparam logic [9:0] ADDR_ERR_PART      = 10'h00C;
  localparam logic [9:0] ADDR_CKPT_VALID    = 10'h00D;

  typedef enum logic [1:0] {
    IDLE,
    CROSS,
    RESPOND,
    GAP
  } phase_t;

  phase_t      phase_q;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        irq_q;
  logic        pending_cmd_q;

  logic        trig_en_q;
  logic        irq_en_q;
  logic [15:0] timeout_q;
  logic [23:0] ramp_timeout_q;
  logic [7:0]  reset_cycles_q;
  logic [15:0] restore_beats_q;

  // status fields from the clk domain
  logic        status_busy;
  logic [2:0]  status_power;
  logic        status_discard;
  logic [7:0]  status_flags;
  logic [15:0] status_rejected;
  logic [15:0] status_snap_cycles;
  logic [15:0] status_snap_beats;
  logic [15:0] status_sequence;
  logic [23:0] status_err_part;
  logic [7:0]  status_ckpt_valid;

  assign {status_ckpt_valid, status_err_part, status_sequence, status_snap_beats, status_snap_cycles,
          status_rejected, status_flags, status_discard, status_power, status_busy} = status_pclk;

  // port registers
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // decode
  logic [9:0]  word_address;
  logic        address_valid;
  logic        crosses;
  logic [31:0] read_data;

  assign word_address = paddr_q[11:2];
  assign address_valid = (paddr_q[1:0] == 2'b00) && (word_address <= ADDR_CKPT_VALID);
  assign crosses = pwrite_q && (word_address inside {ADDR_CTRL, ADDR_CMD, ADDR_STATUS, ADDR_TIMEOUT,
                   ADDR_RAMP_TIMEOUT, ADDR_RESET_CYCLES, ADDR_RESTORE_BEATS, ADDR_REJECTED});

  always_comb begin
    read_data = '0;
    case (word_address)
      ADDR_ID:            read_data = ENGINE_ID;
      ADDR_CTRL:          read_data = {30'd0, irq_en_q, trig_en_q};
      ADDR_STATUS:        read_data = {16'd0, status_flags, 3'd0, status_discard, status_power, status_busy};
      ADDR_TIMEOUT:       read_data = {16'd0, timeout_q};
      ADDR_RAMP_TIMEOUT:  read_data = {8'd0, ramp_timeout_q};
      ADDR_RESET_CYCLES:  read_data = {24'd0, reset_cycles_q};
      ADDR_RESTORE_BEATS: read_data = {16'd0, restore_beats_q};
      ADDR_REJECTED:      read_data = {16'd0, status_rejected};
      ADDR_SNAP_CYCLES:   read_data = {16'd0, status_snap_cycles};
      ADDR_SNAP_BEATS:    read_data = {16'd0, status_snap_beats};
      ADDR_SEQUENCE:      read_data = {16'd0, status_sequence};
      ADDR_ERR_PART:      read_data = {8'd0, status_err_part};
      ADDR_CKPT_VALID:    read_data = {24'd0, status_ckpt_valid};
      default:            read_data = '0;
    endcase
  end

  // the cycle after a response is skipped, because the port registers still hold that access
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      phase_q <= IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      xfer_start <= 1'b0;
      xfer_cmd <= '0;
      xfer_clear <= '0;
      xfer_rejected_clear <= 1'b0;
      pending_cmd_q <= 1'b0;
      trig_en_q <= 1'b1;
      irq_en_q <= 1'b0;
      timeout_q <= 16'd4096;
      ramp_timeout_q <= 24'd1048575;
      reset_cycles_q <= 8'd32;
      restore_beats_q <= 16'd0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      xfer_start <= 1'b0;
      case (phase_q)
        IDLE: begin
          if (psel_q && penable_q) begin
            if (!address_valid) begin
              phase_q <= RESPOND;
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q <= '0;
            end else if (!crosses) begin
              phase_q <= RESPOND;
              pready_q <= 1'b1;
              prdata_q <= pwrite_q ? 32'd0 : read_data;
            end else if (xfer_ready) begin
              phase_q <= CROSS;
              prdata_q <= '0;
              xfer_start <= 1'b1;
              xfer_cmd <= '0;
              xfer_clear <= '0;
              xfer_rejected_clear <= 1'b0;
              pending_cmd_q <= (word_address == ADDR_CMD);
              case (word_address)
                ADDR_CTRL: begin
                  trig_en_q <= pwdata_q[0];
                  irq_en_q <= pwdata_q[1];
                end
                ADDR_CMD:           xfer_cmd <= pwdata_q[5:0];
                ADDR_STATUS:        xfer_clear <= pwdata_q[15:8];
                ADDR_TIMEOUT:       timeout_q <= pwdata_q[15:0];
                ADDR_RAMP_TIMEOUT:  ramp_timeout_q <= pwdata_q[23:0];
                ADDR_RESET_CYCLES:  reset_cycles_q <= pwdata_q[7:0];
                ADDR_RESTORE_BEATS: restore_beats_q <= pwdata_q[15:0];
                default:            xfer_rejected_clear <= 1'b1;
              endcase
            end
          end
        end

        CROSS: begin
          if (xfer_done || xfer_error) begin
            phase_q <= RESPOND;
            pready_q <= 1'b1;
            pslverr_q <= xfer_error && pending_cmd_q;
          end
        end

        RESPOND: begin
          phase_q <= GAP;
        end

        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_en_q && (|status_flags);
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;
  assign apb_irq = irq_q;
  assign config_pclk = {trig_en_q, timeout_q, ramp_timeout_q, reset_cycles_q, restore_beats_q};

endmodule
