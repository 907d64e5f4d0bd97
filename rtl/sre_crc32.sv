module sre_crc32 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // reflected CRC-32 over 128 bits, bit 0 of byte 0 first
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 128; i++) begin
      next = (next[0] ^ data[i]) ? (next >> 1) ^ POLYNOMIAL : next >> 1;
    end
    return next;
  endfunction

  // the bits that feed each CRC bit, so that every bit is a balanced XOR tree
  function automatic logic [31:0][127:0] data_taps();
    logic [31:0] column;
    for (int i = 0; i < 128; i++) begin
      column = advance(32'd0, 128'd1 << i);
      for (int j = 0; j < 32; j++) begin
        data_taps[j][i] = column[j];
      end
    end
  endfunction

  function automatic logic [31:0][31:0] state_taps();
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = advance(32'd1 << i, 128'd0);
      for (int j = 0; j < 32; j++) begin
        state_taps[j][i] = column[j];
      end
    end
  endfunction

  localparam logic [31:0][127:0] DATA_TAPS = data_taps();
  localparam logic [31:0][31:0] STATE_TAPS = state_taps();

  logic [31:0] data_term;
  logic [31:0] state_term;

  // data term, a stage ahead of the state loop
  logic        term_valid;
  logic [31:0] term;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      term <= data_term;
    end
  end

  // state loop
  logic [31:0] state;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      data_term[j] = ^(in_word & DATA_TAPS[j]);
      state_term[j] = ^(state & STATE_TAPS[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= 32'hFFFFFFFF;
    end else if (term_valid) begin
      state <= state_term ^ term;
    end
  end

  assign crc = ~state;

endmodule
