module sre_decoder
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic         frame_key,
  input  logic         tok_valid,
  input  logic [1:0]   tok_kind,
  input  logic [15:0]  tok_mask,
  input  logic [127:0] tok_bytes,
  input  logic [15:0]  tok_count,
  output logic         tok_ready,
  input  logic         ck_valid,
  input  logic [127:0] ck_word,
  output logic         ck_ready,
  output logic         out_valid,
  output logic [127:0] out_word,
  output logic         out_load,
  input  logic         out_ready,
  output logic         fmt_err,
  output logic         done,
  input  logic         abort
);

  assign tok_ready = 1'b0;
  assign ck_ready = 1'b0;
  assign out_valid = 1'b0;
  assign out_word = '0;
  assign out_load = 1'b0;
  assign fmt_err = 1'b0;
  assign done = 1'b0;

endmodule
