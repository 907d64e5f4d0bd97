module sre_iso #(
  parameter int WIDTH = 1
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // kit cells so that the clamps survive synthesis as written
  for (genvar i = 0; i < WIDTH; i++) begin : gen_clamp
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (enable),
      .Y (data_out[i])
    );
  end

endmodule
