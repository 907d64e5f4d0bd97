module sre_cdc #(
  parameter int STATUS_BITS = 109
) (
  // pclk side
  input  logic                   pclk,
  input  logic                   prst_n,
  output logic                   xfer_ready,
  input  logic                   xfer_start,
  input  logic [5:0]             xfer_cmd,
  input  logic [7:0]             xfer_clear,
  input  logic                   xfer_rejected_clear,
  output logic                   xfer_done,
  output logic                   xfer_error,
  input  logic [64:0]            config_pclk,
  output logic [STATUS_BITS-1:0] status_pclk,

  // clk side
  input  logic                   clk,
  input  logic                   rst_n,
  output logic [64:0]            config_clk,
  output logic [5:0]             cmd,
  output logic [7:0]             status_clear,
  output logic                   rejected_clear,
  input  logic [STATUS_BITS-1:0] status_clk
);

  // reset values of TRIG_EN, TIMEOUT, RAMP_TIMEOUT, RESET_CYCLES and RESTORE_BEATS
  localparam logic [64:0] CONFIG_RESET = {1'b1, 16'd4096, 24'd1048575, 8'd32, 16'd0};

  logic       req_q;
  logic       req_sync;
  logic       ack_q;
  logic       ack_sync;
  logic       armed_q;
  logic       clk_ready_q;
  logic       clk_ready_sync;
  logic       clk_ready_seen_q;
  logic       refresh_q;
  logic       sent_q;
  logic [5:0] cmd_hold_q;
  logic [7:0] clear_hold_q;
  logic       rejected_clear_hold_q;

  // transfer request on pclk
  sre_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  sre_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b1)
  ) u_ready_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (clk_ready_q),
    .sync_out (clk_ready_sync)
  );

  // a transfer waits for the previous acknowledge to fall, and a refresh of the configuration follows every reset
  assign xfer_ready = !req_q && !ack_sync && !(refresh_q && clk_ready_sync);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      req_q <= 1'b0;
      sent_q <= 1'b0;
      refresh_q <= 1'b1;
      clk_ready_seen_q <= 1'b0;
      cmd_hold_q <= '0;
      clear_hold_q <= '0;
      rejected_clear_hold_q <= 1'b0;
      xfer_done <= 1'b0;
      xfer_error <= 1'b0;
    end else begin
      xfer_done <= 1'b0;
      xfer_error <= 1'b0;
      clk_ready_seen_q <= clk_ready_sync;
      if (clk_ready_sync && !clk_ready_seen_q) begin
        refresh_q <= 1'b1;
      end
      if (req_q) begin
        if (ack_sync) begin
          req_q <= 1'b0;
          xfer_done <= sent_q;
          sent_q <= 1'b0;
        end else if (!clk_ready_sync) begin
          req_q <= 1'b0;
          xfer_error <= sent_q;
          sent_q <= 1'b0;
        end
      end else if (!ack_sync) begin
        // a transfer that finds the clk domain in reset is refused before it is raised, so that the clk domain
        // can never take a request that the pclk side has already answered with an error
        if (xfer_start && !clk_ready_sync) begin
          xfer_error <= 1'b1;
        end else if (xfer_start) begin
          req_q <= 1'b1;
          sent_q <= 1'b1;
          cmd_hold_q <= xfer_cmd;
          clear_hold_q <= xfer_clear;
          rejected_clear_hold_q <= xfer_rejected_clear;
        end else if (refresh_q && clk_ready_sync) begin
          req_q <= 1'b1;
          refresh_q <= 1'b0;
          cmd_hold_q <= '0;
          clear_hold_q <= '0;
          rejected_clear_hold_q <= 1'b0;
        end
      end
    end
  end

  // each request taken once on clk
  sre_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_q),
    .sync_out (req_sync)
  );

  logic take;

  // armed_q stays low after reset until the request is seen low, so a request left high by the pclk side is never taken twice
  assign take = armed_q && req_sync && !ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ack_q <= 1'b0;
      clk_ready_q <= 1'b0;
      config_clk <= CONFIG_RESET;
      cmd <= '0;
      status_clear <= '0;
      rejected_clear <= 1'b0;
    end else begin
      clk_ready_q <= 1'b1;
      cmd <= '0;
      status_clear <= '0;
      rejected_clear <= 1'b0;
      if (!req_sync) begin
        armed_q <= 1'b1;
        ack_q <= 1'b0;
      end
      if (take) begin
        ack_q <= 1'b1;
        config_clk <= config_pclk;
        cmd <= cmd_hold_q;
        status_clear <= clear_hold_q;
        rejected_clear <= rejected_clear_hold_q;
      end
    end
  end

  // a continuous four-phase loop copies a held snapshot of the clk registers
  logic                   status_req_q;
  logic                   status_req_sync;
  logic                   status_ack_q;
  logic                   status_ack_sync;
  logic [STATUS_BITS-1:0] status_hold_q;

  // The clk side of the loop has no reset. rst_n would drop the acknowledge and clear the held word while the
  // pclk side may still take it, and the loop must go on copying while rst_n holds the clk registers at their
  // reset values. The loop starts from the pclk side's reset.
  sre_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_status_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (status_req_q),
    .sync_out (status_req_sync)
  );

  sre_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b1)
  ) u_status_ack_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .async_in (status_ack_q),
    .sync_out (status_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (status_req_sync && !status_ack_q) begin
      status_ack_q <= 1'b1;
      status_hold_q <= status_clk;
    end else if (!status_req_sync) begin
      status_ack_q <= 1'b0;
    end
  end

  // held word
  logic [STATUS_BITS-1:0] hold_before;
  bit                     ack_before = 1'b0;

  always_ff @(posedge clk) begin
    hold_before <= status_hold_q;
    ack_before <= status_ack_q;
    if (ack_before) begin
      assert (status_hold_q === hold_before)
        else $error("status word changed while its acknowledge was high");
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      status_req_q <= 1'b0;
      status_pclk <= '0;
    end else if (status_req_q && status_ack_sync) begin
      status_req_q <= 1'b0;
      status_pclk <= status_hold_q;
    end else if (!status_req_q && !status_ack_sync) begin
      status_req_q <= 1'b1;
    end
  end

endmodule
