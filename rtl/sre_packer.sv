module sre_packer
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         grp_valid,
  input  logic [4:0]   grp_len,
  input  logic [175:0] grp_bytes,
  input  logic         grp_end,
  output logic         grp_ready,
  output logic         out_valid,
  output logic [127:0] out_word,
  output logic         out_last,
  input  logic         out_ready,
  output logic         out_word_done
);

  assign grp_ready = 1'b0;
  assign out_valid = 1'b0;
  assign out_word = '0;
  assign out_last = 1'b0;
  assign out_word_done = 1'b0;

endmodule
