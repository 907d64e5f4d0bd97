module sre_unpacker
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  output logic         in_ready,
  input  logic         in_end,
  output logic         tok_valid,
  input  logic         tok_ready,
  output logic [1:0]   tok_kind,
  output logic [15:0]  tok_mask,
  output logic [127:0] tok_bytes,
  output logic [15:0]  tok_count,
  output logic         pad_err
);

  assign in_ready = 1'b0;
  assign tok_valid = 1'b0;
  assign tok_kind = '0;
  assign tok_mask = '0;
  assign tok_bytes = '0;
  assign tok_count = '0;
  assign pad_err = 1'b0;

endmodule
