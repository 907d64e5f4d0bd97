module sre_iso #(
  parameter int WIDTH = 1,
  parameter int LANE_BITS = 0
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // each partition has its own copies of clamp_open, one beside the lane clamps on its outer edge and one beside
  // the spine clamps on its inner edge, because one register cannot reach all clamps across the die within a
  // cycle. The copies open and close one cycle after the sequencer.
  logic open_q;
  logic open_spine_q;

  always_ff @(posedge clk) begin
    open_q <= enable;
    open_spine_q <= enable;
  end

  // kit cells so that the clamps survive synthesis as written
  for (genvar i = 0; i < WIDTH; i++) begin : gen_clamp
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B ((i < LANE_BITS) ? open_q : open_spine_q),
      .Y (data_out[i])
    );
  end

endmodule
