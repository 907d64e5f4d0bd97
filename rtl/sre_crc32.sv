module sre_crc32
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  output logic [31:0]  crc
);

  assign crc = '0;

endmodule
