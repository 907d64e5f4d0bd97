module sre_packer (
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

  // place of the next group
  logic [1:0] place_slot;
  logic [3:0] place_byte;

  logic [5:0] group_top;
  logic [1:0] group_words;
  logic [1:0] group_carry;
  logic [5:0] group_span;
  logic [1:0] group_next_slot;
  logic [1:0] group_last_slot;

  assign group_top = {2'b00, place_byte} + {1'b0, grp_len};
  assign group_words = group_top[5:4];

  // an end group is padded up to the next word boundary
  assign group_carry = (grp_end && group_top[3:0] != 4'd0) ? group_words + 2'd1 : group_words;
  assign group_span = grp_end ? {group_carry, 4'b0000} - {2'b00, place_byte} : {1'b0, grp_len};

  always_comb begin
    case ({place_slot, group_carry})
      4'b00_00: group_next_slot = 2'd0;
      4'b00_01: group_next_slot = 2'd1;
      4'b00_10: group_next_slot = 2'd2;
      4'b00_11: group_next_slot = 2'd0;
      4'b01_00: group_next_slot = 2'd1;
      4'b01_01: group_next_slot = 2'd2;
      4'b01_10: group_next_slot = 2'd0;
      4'b01_11: group_next_slot = 2'd1;
      4'b10_00: group_next_slot = 2'd2;
      4'b10_01: group_next_slot = 2'd0;
      4'b10_10: group_next_slot = 2'd1;
      4'b10_11: group_next_slot = 2'd2;
      default:  group_next_slot = 2'd0;
    endcase
  end

  // slot of the last padded byte, one before the next place
  assign group_last_slot = (group_next_slot == 2'd0) ? 2'd2 : group_next_slot - 2'd1;

  // group stage
  logic         stage_valid;
  logic [175:0] stage_bytes;
  logic [2:0]   stage_slot [4];
  logic [15:0]  stage_shift [4];
  logic [3:0]   stage_start;
  logic [5:0]   stage_stop;
  logic [5:0]   stage_span;
  logic         stage_end;
  logic [1:0]   stage_last_slot;

  // rotated stage
  logic         rot_valid;
  logic [383:0] rot_bytes;
  logic [47:0]  rot_write;
  logic [5:0]   rot_span;
  logic         rot_end;
  logic [1:0]   rot_last_slot;

  // assembly register
  logic [383:0] assembly;
  logic [5:0]   held;
  logic [2:0]   read_slot;
  logic [2:0]   read_copy [4];
  logic [2:0]   last_flags;

  logic accept;
  logic emit;
  logic rot_ready;
  logic stage_ready;

  assign accept = rot_valid && ({1'b0, held} + {1'b0, rot_span} <= 7'd48);
  assign rot_ready = !rot_valid || accept;
  assign stage_ready = !stage_valid || rot_ready;
  assign grp_ready = stage_ready;

  assign out_valid = held >= 6'd16;
  assign emit = out_valid && out_ready;
  assign out_word_done = emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_slot <= 2'd0;
      place_byte <= 4'd0;
      stage_valid <= 1'b0;
    end else if (stage_ready) begin
      stage_valid <= grp_valid;
      if (grp_valid) begin
        place_slot <= group_next_slot;
        place_byte <= grp_end ? 4'd0 : group_top[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_ready && grp_valid) begin
      stage_bytes <= grp_bytes;
      for (int c = 0; c < 4; c++) begin
        stage_slot[c] <= 3'b001 << place_slot;
        stage_shift[c] <= 16'd1 << place_byte;
      end
      stage_start <= place_byte;
      stage_stop <= grp_end ? {group_carry, 4'b0000} : group_top;
      stage_span <= group_span;
      stage_end <= grp_end;
      stage_last_slot <= group_last_slot;
    end
  end

  // rotate the group and its write mask into place, each copy of the selects serving a quarter of the bytes
  logic [303:0] shifted_bytes;
  logic [47:0]  shifted_write;
  logic [383:0] placed_bytes;
  logic [47:0]  placed_write;

  always_comb begin
    shifted_bytes = '0;
    for (int t = 0; t < 38; t++) begin
      for (int b = 0; b < 16; b++) begin
        if (t - b >= 0 && t - b < 22 && stage_shift[t / 10][b]) begin
          shifted_bytes[8*t +: 8] = shifted_bytes[8*t +: 8] | stage_bytes[8*(t-b) +: 8];
        end
      end
    end
    for (int t = 0; t < 48; t++) begin
      shifted_write[t] = 6'(t) >= {2'b00, stage_start} && 6'(t) < stage_stop;
    end
  end

  always_comb begin
    for (int q = 0; q < 48; q++) begin
      placed_bytes[8*q +: 8] = '0;
      placed_write[q] = 1'b0;
      for (int a = 0; a < 3; a++) begin
        if ((q - 16*a + 48) % 48 < 38 && stage_slot[q / 12][a]) begin
          placed_bytes[8*q +: 8] = placed_bytes[8*q +: 8] | shifted_bytes[8*((q - 16*a + 48) % 48) +: 8];
        end
        if (stage_slot[q / 12][a]) begin
          placed_write[q] = placed_write[q] | shifted_write[(q - 16*a + 48) % 48];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
    end else if (rot_ready) begin
      rot_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rot_ready && stage_valid) begin
      rot_bytes <= placed_bytes;
      rot_write <= placed_write;
      rot_span <= stage_span;
      rot_end <= stage_end;
      rot_last_slot <= stage_last_slot;
    end
  end

  // byte assembly
  always_ff @(posedge clk) begin
    for (int i = 0; i < 48; i++) begin
      if (accept && rot_write[i]) begin
        assembly[8*i +: 8] <= rot_bytes[8*i +: 8];
      end
    end
  end

  logic [5:0] held_added;
  assign held_added = accept ? held + rot_span : held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 6'd0;
      read_slot <= 3'b001;
      read_copy <= '{default: 3'b001};
      last_flags <= 3'b000;
    end else begin
      held <= emit ? held_added - 6'd16 : held_added;
      if (emit) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
        for (int c = 0; c < 4; c++) begin
          read_copy[c] <= {read_slot[1:0], read_slot[2]};
        end
      end
      for (int s = 0; s < 3; s++) begin
        if (accept && rot_end && rot_last_slot == 2'(s)) begin
          last_flags[s] <= 1'b1;
        end else if (emit && read_slot[s]) begin
          last_flags[s] <= 1'b0;
        end
      end
    end
  end

  // word output
  always_comb begin
    out_word = '0;
    for (int i = 0; i < 128; i++) begin
      for (int s = 0; s < 3; s++) begin
        if (read_copy[i / 32][s]) begin
          out_word[i] = out_word[i] | assembly[128*s + i];
        end
      end
    end
  end

  assign out_last = |(last_flags & read_slot);

endmodule
