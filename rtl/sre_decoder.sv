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

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_RUN = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // frame state
  logic       active;
  logic       key_held;
  logic [9:0] pushed;
  logic [9:0] run_left;
  logic       drain;
  logic       ended;
  logic       final_out;
  logic       all_pushed;

  assign all_pushed = pushed == 10'(CHAIN_LENGTH);

  // pipeline handshakes
  logic         expand_load;
  logic         expand_final;
  logic [15:0]  expand_mask;
  logic [127:0] expand_bytes;
  logic         expand_valid;
  logic         expand_ready;
  logic         expand_advance;
  logic         output_ready;

  assign output_ready = !out_valid || out_ready;
  assign expand_advance = expand_valid && ck_valid && output_ready;
  assign expand_ready = !expand_valid || expand_advance;
  assign ck_ready = expand_valid && output_ready;

  // token intake
  logic decoding;
  logic take;
  logic push;
  logic push_data;
  logic [9:0] words_left;

  assign decoding = active && !all_pushed && !drain && run_left == 10'd0;
  assign words_left = 10'(CHAIN_LENGTH) - pushed;

  always_comb begin
    if (!active) begin
      tok_ready = 1'b0;
    end else if (decoding) begin
      tok_ready = expand_ready;
    end else if (all_pushed || drain) begin
      tok_ready = 1'b1;
    end else begin
      tok_ready = 1'b0;
    end
  end

  assign take = tok_valid && tok_ready;
  assign push_data = decoding && tok_valid && tok_kind == KIND_DATA;
  assign push = expand_ready && active && !all_pushed && (drain || run_left != 10'd0 || (tok_valid && (tok_kind == KIND_DATA || tok_kind == KIND_RUN)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      key_held <= 1'b0;
      pushed <= 10'd0;
      run_left <= 10'd0;
      drain <= 1'b0;
      ended <= 1'b0;
      fmt_err <= 1'b0;
      final_out <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
      key_held <= frame_key;
      pushed <= 10'd0;
      run_left <= 10'd0;
      drain <= 1'b0;
      ended <= 1'b0;
      fmt_err <= 1'b0;
      final_out <= 1'b0;
    end else if (active) begin
      if (push) begin
        pushed <= pushed + 10'd1;
      end
      if (push && run_left != 10'd0 && !drain) begin
        run_left <= run_left - 10'd1;
      end
      if (take && decoding) begin
        case (tok_kind)
          KIND_DATA: begin
          end
          KIND_RUN: begin
            if (tok_count > 16'(words_left)) begin
              fmt_err <= 1'b1;
              run_left <= words_left - 10'd1;
            end else begin
              run_left <= 10'(tok_count - 16'd1);
            end
          end
          default: begin
            fmt_err <= 1'b1;
            drain <= 1'b1;
            ended <= 1'b1;
          end
        endcase
      end
      if (take && all_pushed && !drain && !ended) begin
        if (tok_kind == KIND_END) begin
          ended <= 1'b1;
        end else begin
          fmt_err <= 1'b1;
          if (tok_kind != KIND_RUN && tok_kind != KIND_DATA) begin
            ended <= 1'b1;
          end
        end
      end
      if (abort) begin
        drain <= 1'b1;
        ended <= 1'b1;
      end
      if (expand_advance && expand_final) begin
        final_out <= 1'b1;
      end
      if (done) begin
        active <= 1'b0;
      end
    end
  end

  assign done = active && final_out && ended && !out_valid;

  // first split of the byte expansion, the upper half starts after the bytes of the lower
  logic [3:0]   low_ones;
  logic [127:0] split_bytes;

  always_comb begin
    low_ones = 4'($countones(tok_mask[7:0]));
    split_bytes[63:0] = tok_bytes[63:0];
    split_bytes[127:64] = '0;
    for (int s = 0; s <= 8; s++) begin
      if (low_ones == 4'(s)) begin
        split_bytes[127:64] = 64'(tok_bytes >> (8*s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      expand_valid <= 1'b0;
    end else if (expand_ready) begin
      expand_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (expand_ready) begin
      expand_load <= !drain;
      expand_final <= pushed == 10'(CHAIN_LENGTH - 1);
      expand_mask <= push_data ? tok_mask : 16'd0;
      expand_bytes <= split_bytes;
    end
  end

  // rest of the expansion
  logic [127:0] expanded;

  always_comb begin
    logic [127:0] quads;
    logic [127:0] pairs;
    for (int g = 0; g < 2; g++) begin
      logic [2:0] ones;
      ones = 3'($countones(expand_mask[8*g +: 4]));
      quads[64*g +: 32] = expand_bytes[64*g +: 32];
      quads[64*g+32 +: 32] = '0;
      for (int s = 0; s <= 4; s++) begin
        if (ones == 3'(s)) begin
          quads[64*g+32 +: 32] = 32'(expand_bytes[64*g +: 64] >> (8*s));
        end
      end
    end
    for (int g = 0; g < 4; g++) begin
      logic [1:0] ones;
      ones = 2'($countones(expand_mask[4*g +: 2]));
      pairs[32*g +: 16] = quads[32*g +: 16];
      pairs[32*g+16 +: 16] = '0;
      for (int s = 0; s <= 2; s++) begin
        if (ones == 2'(s)) begin
          pairs[32*g+16 +: 16] = 16'(quads[32*g +: 32] >> (8*s));
        end
      end
    end
    for (int g = 0; g < 8; g++) begin
      expanded[16*g +: 8] = expand_mask[2*g] ? pairs[16*g +: 8] : 8'd0;
      expanded[16*g+8 +: 8] = expand_mask[2*g+1] ? (expand_mask[2*g] ? pairs[16*g+8 +: 8] : pairs[16*g +: 8]) : 8'd0;
    end
  end

  // output word
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      out_valid <= 1'b0;
    end else if (output_ready) begin
      out_valid <= expand_valid && ck_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_ready) begin
      out_word <= key_held ? expanded : expanded ^ ck_word;
      out_load <= expand_load;
    end
  end

endmodule
