module sre_encoder
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic         frame_key,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  input  logic [127:0] in_ckpt,
  output logic         in_afull,
  output logic         grp_valid,
  output logic [4:0]   grp_len,
  output logic [175:0] grp_bytes,
  output logic         grp_end,
  input  logic         grp_ready
);

  assign in_afull = 1'b0;
  assign grp_valid = 1'b0;
  assign grp_len = '0;
  assign grp_bytes = '0;
  assign grp_end = 1'b0;

endmodule
