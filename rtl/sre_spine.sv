module sre_spine
  import sre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // top side
  input  logic [PARTITIONS-1:0]                 top_part_rst_n,
  input  logic [PARTITIONS-1:0]                 top_cmd_valid,
  input  logic [PARTITIONS-1:0][2:0]            top_cmd,
  input  logic [PARTITIONS-1:0]                 top_out_credit,
  input  logic [PARTITIONS-1:0]                 top_in_valid,
  input  logic [PARTITIONS-1:0][WORD_BITS-1:0]  top_in_data,
  input  logic [PARTITIONS-1:0]                 top_in_first,
  input  logic [PARTITIONS-1:0]                 top_in_key,
  input  logic [PARTITIONS-1:0]                 top_in_last,
  output logic [PARTITIONS-1:0]                 top_out_valid,
  output logic [PARTITIONS-1:0][WORD_BITS-1:0]  top_out_data,
  output logic [PARTITIONS-1:0]                 top_out_word,
  output logic [PARTITIONS-1:0]                 top_out_last,
  output logic [PARTITIONS-1:0]                 top_in_credit,
  output logic [PARTITIONS-1:0]                 top_done,
  output logic [PARTITIONS-1:0]                 top_ckpt_valid,
  output logic [PARTITIONS-1:0]                 top_err_crc,
  output logic [PARTITIONS-1:0]                 top_err_fmt,
  output logic [PARTITIONS-1:0]                 top_err_refused,

  // partition side, after the clamps
  output logic [PARTITIONS-1:0]                 part_rst_n,
  output logic [PARTITIONS-1:0]                 part_cmd_valid,
  output logic [PARTITIONS-1:0][2:0]            part_cmd,
  output logic [PARTITIONS-1:0]                 part_out_credit,
  output logic [PARTITIONS-1:0]                 part_in_valid,
  output logic [PARTITIONS-1:0][WORD_BITS-1:0]  part_in_data,
  output logic [PARTITIONS-1:0]                 part_in_first,
  output logic [PARTITIONS-1:0]                 part_in_key,
  output logic [PARTITIONS-1:0]                 part_in_last,
  input  logic [PARTITIONS-1:0]                 part_out_valid,
  input  logic [PARTITIONS-1:0][WORD_BITS-1:0]  part_out_data,
  input  logic [PARTITIONS-1:0]                 part_out_word,
  input  logic [PARTITIONS-1:0]                 part_out_last,
  input  logic [PARTITIONS-1:0]                 part_in_credit,
  input  logic [PARTITIONS-1:0]                 part_done,
  input  logic [PARTITIONS-1:0]                 part_ckpt_valid,
  input  logic [PARTITIONS-1:0]                 part_err_crc,
  input  logic [PARTITIONS-1:0]                 part_err_fmt,
  input  logic [PARTITIONS-1:0]                 part_err_refused
);

  // columns 0 and 1 lie more than 250 um from the east end of the spine
  localparam logic [PARTITIONS-1:0] STAGED = 8'b0011_0011;

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_part
    if (STAGED[p]) begin : gen_stage
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          part_rst_n[p] <= 1'b0;
          part_cmd_valid[p] <= 1'b0;
          part_out_credit[p] <= 1'b0;
          part_in_valid[p] <= 1'b0;
          top_out_valid[p] <= 1'b0;
          top_out_word[p] <= 1'b0;
          top_in_credit[p] <= 1'b0;
          top_done[p] <= 1'b0;
        end else begin
          part_rst_n[p] <= top_part_rst_n[p];
          part_cmd_valid[p] <= top_cmd_valid[p];
          part_out_credit[p] <= top_out_credit[p];
          part_in_valid[p] <= top_in_valid[p];
          top_out_valid[p] <= part_out_valid[p];
          top_out_word[p] <= part_out_word[p];
          top_in_credit[p] <= part_in_credit[p];
          top_done[p] <= part_done[p];
        end
      end

      always_ff @(posedge clk) begin
        part_cmd[p] <= top_cmd[p];
        part_in_data[p] <= top_in_data[p];
        part_in_first[p] <= top_in_first[p];
        part_in_key[p] <= top_in_key[p];
        part_in_last[p] <= top_in_last[p];
        top_out_data[p] <= part_out_data[p];
        top_out_last[p] <= part_out_last[p];
        top_ckpt_valid[p] <= part_ckpt_valid[p];
        top_err_crc[p] <= part_err_crc[p];
        top_err_fmt[p] <= part_err_fmt[p];
        top_err_refused[p] <= part_err_refused[p];
      end
    end else begin : gen_direct
      assign part_rst_n[p] = top_part_rst_n[p];
      assign part_cmd_valid[p] = top_cmd_valid[p];
      assign part_cmd[p] = top_cmd[p];
      assign part_out_credit[p] = top_out_credit[p];
      assign part_in_valid[p] = top_in_valid[p];
      assign part_in_data[p] = top_in_data[p];
      assign part_in_first[p] = top_in_first[p];
      assign part_in_key[p] = top_in_key[p];
      assign part_in_last[p] = top_in_last[p];
      assign top_out_valid[p] = part_out_valid[p];
      assign top_out_data[p] = part_out_data[p];
      assign top_out_word[p] = part_out_word[p];
      assign top_out_last[p] = part_out_last[p];

      // status and input credits are registered at the inner edge, because the control that reads them sits
      // at the east end of the spine
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          top_in_credit[p] <= 1'b0;
          top_done[p] <= 1'b0;
        end else begin
          top_in_credit[p] <= part_in_credit[p];
          top_done[p] <= part_done[p];
        end
      end

      always_ff @(posedge clk) begin
        top_ckpt_valid[p] <= part_ckpt_valid[p];
        top_err_crc[p] <= part_err_crc[p];
        top_err_fmt[p] <= part_err_fmt[p];
        top_err_refused[p] <= part_err_refused[p];
      end
    end
  end

endmodule
