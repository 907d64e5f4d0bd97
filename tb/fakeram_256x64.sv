module fakeram_256x64 (
  output logic [63:0] rd_out,
  input logic [7:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [63:0] mem [0:255];

  // read before write, as the macro does; no read leaves rd_out unknown
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++) mem[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in) mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
