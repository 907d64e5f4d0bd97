module sre_iso
  import sre_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter int LANE_BITS = 0
) (
  input  logic             clk,
  input  logic             enable_next,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // the lane clamps are in bit order scan_out, rb_wdata (8 bits a lane), rb_shift, rb_load
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = LANES / GROUPS;

  function automatic int group_of(input int bit_index);
    int lane;
    if (bit_index < PART_SCAN_CHAINS) begin
      lane = 0;
    end else if (bit_index < PART_SCAN_CHAINS + WORD_BITS) begin
      lane = (bit_index - PART_SCAN_CHAINS) / 8;
    end else if (bit_index < PART_SCAN_CHAINS + WORD_BITS + LANES) begin
      lane = bit_index - PART_SCAN_CHAINS - WORD_BITS;
    end else begin
      lane = bit_index - PART_SCAN_CHAINS - WORD_BITS - LANES;
    end
    return lane / GROUP_LANES;
  endfunction

  // each partition has its own copies of clamp_open, four along the lane clamps of its outer edge and one beside
  // the spine clamps of its inner edge, because one register cannot reach all clamps across the die within a
  // cycle. The copies load the sequencer's next clamp bit, so they switch at the same edge as its state register
  // and no partition output passes in the cycle after SNAP leaves ON.
  logic [GROUPS-1:0] open_q;
  logic              open_spine_q;

  always_ff @(posedge clk) begin
    open_q <= {GROUPS{enable_next}};
    open_spine_q <= enable_next;
  end

  // kit cells so that the clamps survive synthesis as written
  for (genvar i = 0; i < WIDTH; i++) begin : gen_clamp
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B ((i < LANE_BITS) ? open_q[group_of(i)] : open_spine_q),
      .Y (data_out[i])
    );
  end

endmodule
