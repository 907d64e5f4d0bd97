module sre_ckpt
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         phase_align,
  output logic         read_bank,

  input  logic         lock_read,
  input  logic [8:0]   lock_index,
  input  logic         lock_bank,
  output logic [127:0] lock_data,

  input  logic         stream_start,
  input  logic         stream_enable,
  output logic         ck_valid,
  output logic [127:0] ck_word,
  input  logic         ck_ready,

  input  logic         write,
  input  logic [8:0]   write_index,
  input  logic [127:0] write_data,
  output logic         write_busy,

  input  logic         set_valid,
  input  logic         clear_valid,
  output logic         valid
);

  // six entries cover the five cycles from a read decision until its entry can be freed, so a rollback
  // streams one word a cycle
  localparam int STREAM_DEPTH = 6;

  // access phase
  // bank A reads only in cycles with phase low and bank B only with phase high, and each bank is written
  // only in the other phase, so no bank is ever read and written in one cycle
  logic phase;

  // a command aligns the phase so that its first read, of word 0, needs no wait
  always_ff @(posedge clk) begin
    if (!rst_n || phase_align) begin
      phase <= 1'b1;
    end else begin
      phase <= ~phase;
    end
  end

  assign read_bank = ~phase;

  // stream reads
  logic [9:0] stream_index;
  logic [2:0] stream_slots;
  logic       stream_more;
  logic       stream_room;
  logic       stream_issue;
  logic       stream_pop;

  assign stream_pop = ck_valid && ck_ready;
  assign stream_issue = stream_enable && stream_more && stream_room && stream_index[0] == read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || stream_start) begin
      stream_index <= '0;
      stream_slots <= 3'(STREAM_DEPTH);
      stream_more <= 1'b1;
      stream_room <= 1'b1;
    end else begin
      if (stream_issue) begin
        stream_index <= stream_index + 10'd1;
      end
      if (stream_issue && stream_index == 10'(CHAIN_LENGTH - 1)) begin
        stream_more <= 1'b0;
      end
      stream_slots <= stream_slots - 3'(stream_issue) + 3'(stream_pop);
      if (stream_issue && !stream_pop) begin
        stream_room <= stream_slots != 3'd1;
      end else if (stream_pop && !stream_issue) begin
        stream_room <= 1'b1;
      end
    end
  end

  // sram input registers
  logic         read_request;
  logic [8:0]   read_index;
  logic         a_enable;
  logic         a_write;
  logic [7:0]   a_address;
  logic         b_enable;
  logic         b_write;
  logic [7:0]   b_address;
  logic [127:0] ram_write_data;

  assign read_request = lock_read || stream_issue;
  assign read_index = stream_issue ? stream_index[8:0] : lock_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
      b_enable <= 1'b0;
      b_write <= 1'b0;
    end else begin
      a_enable <= (read_request && !read_index[0]) || (write && !write_index[0]);
      a_write <= write && !write_index[0];
      b_enable <= (read_request && read_index[0]) || (write && write_index[0]);
      b_write <= write && write_index[0];
    end
  end

  always_ff @(posedge clk) begin
    a_address <= (write && !write_index[0]) ? write_index[8:1] : read_index[8:1];
    b_address <= (write && write_index[0]) ? write_index[8:1] : read_index[8:1];
    if (write) begin
      ram_write_data <= write_data;
    end
  end

  assign write_busy = a_write || b_write;

  // banks
  logic [127:0] a_read_data;
  logic [127:0] b_read_data;

  sre_sram u_bank_a_lo (
    .clk        (clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (ram_write_data[63:0]),
    .read_data  (a_read_data[63:0])
  );

  sre_sram u_bank_a_hi (
    .clk        (clk),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (ram_write_data[127:64]),
    .read_data  (a_read_data[127:64])
  );

  sre_sram u_bank_b_lo (
    .clk        (clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (ram_write_data[63:0]),
    .read_data  (b_read_data[63:0])
  );

  sre_sram u_bank_b_hi (
    .clk        (clk),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (ram_write_data[127:64]),
    .read_data  (b_read_data[127:64])
  );

  // read pipeline
  logic         access_read;
  logic         access_stream;
  logic         access_bank;
  logic         data_read;
  logic         data_stream;
  logic         data_bank;
  logic         held_read;
  logic         held_stream;
  logic         held_bank;
  logic [127:0] a_held;
  logic [127:0] b_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      data_read <= 1'b0;
      held_read <= 1'b0;
    end else begin
      access_read <= read_request;
      data_read <= access_read;
      held_read <= data_read;
    end
  end

  always_ff @(posedge clk) begin
    access_stream <= stream_issue;
    access_bank <= read_index[0];
    data_stream <= access_stream;
    data_bank <= access_bank;
    held_stream <= data_stream;
    held_bank <= data_bank;
  end

  always_ff @(posedge clk) begin
    if (data_read && !data_bank) begin
      a_held <= a_read_data;
    end
    if (data_read && data_bank) begin
      b_held <= b_read_data;
    end
  end

  // a snapshot reads one word ahead and picks its word by parity, the stream by the bank it read
  assign lock_data = lock_bank ? b_held : a_held;

  // stream buffer
  logic [127:0] stream_entry [STREAM_DEPTH];
  logic [2:0]   stream_head;
  logic [2:0]   stream_tail;
  logic [2:0]   stream_count;
  logic         stream_push;

  assign stream_push = held_read && held_stream;

  always_ff @(posedge clk) begin
    if (!rst_n || stream_start) begin
      stream_head <= '0;
      stream_tail <= '0;
      stream_count <= '0;
    end else begin
      if (stream_push) begin
        stream_tail <= stream_tail == 3'(STREAM_DEPTH - 1) ? 3'd0 : stream_tail + 3'd1;
      end
      if (stream_pop) begin
        stream_head <= stream_head == 3'(STREAM_DEPTH - 1) ? 3'd0 : stream_head + 3'd1;
      end
      stream_count <= stream_count + 3'(stream_push) - 3'(stream_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (stream_push) begin
      stream_entry[stream_tail] <= held_bank ? b_held : a_held;
    end
  end

  assign ck_valid = stream_count != 3'd0;
  assign ck_word = stream_entry[stream_head];

  // checkpoint-valid flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (clear_valid) begin
      valid <= 1'b0;
    end else if (set_valid) begin
      valid <= 1'b1;
    end
  end

  // The checks wait for three clock edges in reset, because gate-level runs start every register at a random
  // value and the first random clock edge can come before the partition's reset stages agree.
  bit [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // bank schedule
  always_ff @(posedge clk) begin
    if (rst_n && reset_edges == 2'd3) begin
      assert (!(read_request && read_index[0] != read_bank))
        else $error("checkpoint read of word parity %0d outside its phase", read_index[0]);
      assert (!(write && write_index[0] == read_bank))
        else $error("checkpoint write of word parity %0d in its read phase", write_index[0]);
      assert (!(lock_read && stream_issue))
        else $error("checkpoint lock read and stream read together");
    end
  end

endmodule
