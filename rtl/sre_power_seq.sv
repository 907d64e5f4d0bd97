module sre_power_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pwr_snap_good,
  input  logic        power_on,
  input  logic        power_off_grant,
  input  logic [23:0] ramp_timeout,
  input  logic [7:0]  reset_cycles,
  output logic        pwr_snap_en,
  output logic        clamp_open,
  output logic        clamp_open_next,
  output logic        part_rst,
  output logic        part_clken_next,
  output logic        snap_on,
  output logic [2:0]  power_code,
  output logic        pgood_err,
  output logic        ramp_err
);

  // state codes: pwr_snap_en, clamp_open, part_rst, part_clken, tag
  localparam logic [4:0] OFF     = 5'b00100;
  localparam logic [4:0] RAMP    = 5'b10100;
  localparam logic [4:0] RESET   = 5'b10110;
  localparam logic [4:0] ON      = 5'b11010;
  localparam logic [4:0] ISOLATE = 5'b10101;

  logic        pgood;
  logic [4:0]  state_q;
  logic [4:0]  state_next;
  logic [23:0] count_q;
  logic [23:0] count_next;
  logic        expired_q;
  logic        load;
  logic [23:0] load_value;
  logic        on_pending_q;
  logic        on_pending_next;
  logic        seen_low_q;
  logic        seen_low_next;
  logic        pgood_err_next;
  logic        ramp_err_next;
  logic        pgood_err_q;
  logic        ramp_err_q;
  logic [7:0]  reset_length;
  // The power-off grant is registered, so that the arbiter's decision stays off the paths of the enable copies
  // across the die. SNAP leaves ON in the cycle after the grant, in which every start is already rejected.
  logic        off_grant_q;

  sre_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_pgood_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (pwr_snap_good),
    .sync_out (pgood)
  );

  assign reset_length = (reset_cycles < 8'd8) ? 8'd8 : reset_cycles;

  // one down-counter times every state, and its expiry is registered a cycle ahead
  always_comb begin
    state_next = state_q;
    load = 1'b0;
    load_value = '0;
    on_pending_next = on_pending_q;
    seen_low_next = seen_low_q;
    pgood_err_next = 1'b0;
    ramp_err_next = 1'b0;

    case (state_q)
      OFF: begin
        if (!pgood) begin
          seen_low_next = 1'b1;
        end
        if (power_on && !on_pending_q) begin
          on_pending_next = 1'b1;
          load = 1'b1;
          load_value = ramp_timeout;
        end
        if (on_pending_q && (seen_low_q || !pgood)) begin
          state_next = RAMP;
          on_pending_next = 1'b0;
          load = 1'b1;
          load_value = ramp_timeout;
        end else if (on_pending_q && expired_q) begin
          on_pending_next = 1'b0;
          ramp_err_next = 1'b1;
        end
      end

      RAMP: begin
        if (pgood) begin
          state_next = RESET;
          load = 1'b1;
          load_value = 24'(reset_length - 8'd1);
        end else if (expired_q) begin
          state_next = ISOLATE;
          load = 1'b1;
          load_value = 24'd15;
          ramp_err_next = 1'b1;
        end
      end

      RESET: begin
        if (!pgood) begin
          state_next = ISOLATE;
          load = 1'b1;
          load_value = 24'd15;
          pgood_err_next = 1'b1;
        end else if (expired_q) begin
          state_next = ON;
        end
      end

      ON: begin
        if (!pgood) begin
          state_next = ISOLATE;
          load = 1'b1;
          load_value = 24'd15;
          pgood_err_next = 1'b1;
        end else if (off_grant_q) begin
          state_next = ISOLATE;
          load = 1'b1;
          load_value = 24'd15;
        end
      end

      ISOLATE: begin
        if (expired_q) begin
          state_next = OFF;
          seen_low_next = 1'b0;
          on_pending_next = 1'b0;
        end
      end

      // illegal codes, "VHDL State Machines", section 5.5
      default: begin
        state_next = ISOLATE;
        load = 1'b1;
        load_value = 24'd15;
      end
    endcase

    count_next = load ? load_value : (count_q != '0) ? count_q - 24'd1 : count_q;
  end

  // the whole sequencer holds in test mode, reset included, so that scan capture never moves the rail
  always_ff @(posedge clk) begin
    if (test_mode) begin
      state_q <= state_q;
      count_q <= count_q;
      expired_q <= expired_q;
      on_pending_q <= on_pending_q;
      seen_low_q <= seen_low_q;
      pgood_err_q <= 1'b0;
      ramp_err_q <= 1'b0;
      off_grant_q <= off_grant_q;
    end else if (!rst_n) begin
      state_q <= OFF;
      count_q <= '0;
      expired_q <= 1'b1;
      on_pending_q <= 1'b0;
      seen_low_q <= 1'b0;
      pgood_err_q <= 1'b0;
      ramp_err_q <= 1'b0;
      off_grant_q <= 1'b0;
    end else begin
      state_q <= state_next;
      count_q <= count_next;
      expired_q <= load ? (load_value == '0) : (count_q <= 24'd1);
      on_pending_q <= on_pending_next;
      seen_low_q <= seen_low_next;
      pgood_err_q <= pgood_err_next;
      ramp_err_q <= ramp_err_next;
      off_grant_q <= power_off_grant;
    end
  end

  assign pwr_snap_en = state_q[4];
  assign clamp_open = state_q[3];

  // the bits that state_q takes at the next edge, for the enable copies beside the clamps and clock gates
  assign clamp_open_next = test_mode ? state_q[3] : !rst_n ? OFF[3] : state_next[3];
  assign part_rst = state_q[2];
  assign part_clken_next = test_mode ? state_q[1] : !rst_n ? OFF[1] : state_next[1];
  assign snap_on = (state_q == ON);
  assign pgood_err = pgood_err_q;
  assign ramp_err = ramp_err_q;

  always_comb begin
    case (state_q)
      OFF:     power_code = 3'd0;
      RAMP:    power_code = 3'd1;
      RESET:   power_code = 3'd2;
      ON:      power_code = 3'd3;
      default: power_code = 3'd4;
    endcase
  end

endmodule
