module sre_lane_finish
  import sre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  finish,
  input  logic [PARTITIONS-1:0] part_shift,
  output logic [PARTITIONS-1:0] finish_shift,
  output logic                  complete
);

  localparam int COUNT_BITS = $clog2(CHAIN_LENGTH) + 1;

  logic [COUNT_BITS-1:0] count_q [PARTITIONS];
  logic [PARTITIONS-1:0] finish_q;
  logic [PARTITIONS-1:0] full;

  // the partition's shift is registered beside its clamp before it is counted, so that the clamp and the
  // increment are not in one cycle. The top's own finishing shift is counted in the cycle it is made.
  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_lane
    logic                  shift_q;
    logic [COUNT_BITS-1:0] count_next;

    assign count_next = count_q[p] + COUNT_BITS'(shift_q | finish_q[p]);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        shift_q <= 1'b0;
        count_q[p] <= '0;
        finish_q[p] <= 1'b0;
      end else begin
        shift_q <= part_shift[p];
        if (!count_q[p][COUNT_BITS-1]) begin
          count_q[p] <= count_next;
        end
        finish_q[p] <= finish && !part_shift[p] && !count_next[COUNT_BITS-1];
      end
    end

    assign full[p] = count_q[p][COUNT_BITS-1];
  end

  // the counts lie along the lane strips, so their reduction is registered before it travels to the spine
  logic complete_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      complete_q <= 1'b0;
    end else begin
      complete_q <= &full;
    end
  end

  assign finish_shift = finish_q;
  assign complete = complete_q;

endmodule
