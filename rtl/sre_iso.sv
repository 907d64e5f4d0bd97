module sre_iso #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // each partition has its own copy of clamp_open, placed beside its clamps, because one register cannot reach
  // all 2,440 clamps across the die within a cycle; the copy opens and closes one cycle after the sequencer
  logic open_q;

  always_ff @(posedge clk) begin
    open_q <= enable;
  end

  // kit cells so that the clamps survive synthesis as written
  for (genvar i = 0; i < WIDTH; i++) begin : gen_clamp
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (open_q),
      .Y (data_out[i])
    );
  end

endmodule
