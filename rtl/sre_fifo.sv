module sre_fifo
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         run_out,
  input  logic         run_in,

  input  logic         up_valid,
  input  logic [127:0] up_word,
  output logic         up_ready,
  output logic         taken_valid,
  output logic [127:0] taken_word,

  output logic         sp_out_valid,
  output logic [127:0] sp_out_data,
  input  logic         sp_out_credit,

  input  logic         sp_in_valid,
  input  logic [127:0] sp_in_data,
  input  logic         sp_in_first,
  input  logic         sp_in_key,
  input  logic         sp_in_last,
  output logic         sp_in_credit,
  output logic         arrive_valid,
  output logic [127:0] arrive_word,
  output logic         arrive_first,
  output logic         arrive_key,
  output logic         arrive_last,

  output logic         dn_valid,
  output logic [127:0] dn_word,
  input  logic         dn_ready
);

  localparam int DEPTH = IN_FIFO_WORDS;
  localparam int BUFFER_DEPTH = 4;

  // spine input registers
  logic         credit_in_q;
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic         in_first_q;
  logic         in_key_q;
  logic         in_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      credit_in_q <= sp_out_credit;
      in_valid_q <= sp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= sp_in_data;
    in_first_q <= sp_in_first;
    in_key_q <= sp_in_key;
    in_last_q <= sp_in_last;
  end

  assign arrive_valid = in_valid_q && run_in;
  assign arrive_word = in_data_q;
  assign arrive_first = in_first_q;
  assign arrive_key = in_key_q;
  assign arrive_last = in_last_q;

  // sram state
  logic [8:0] stored;
  logic       stored_empty;
  logic       stored_full;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       access_read;
  logic       data_read;
  logic       held_read;
  logic       read_now;
  logic       write_now;

  // word queue
  // four registers hold the next spine words of a snapshot and the next unpacker words of a restore, and the SRAM
  // holds only what does not fit, so a short stall of the top or the unpacker costs no SRAM access. A slot is
  // reserved in word order when a word is accepted or its SRAM read is issued, so a word can enter its slot while
  // older reads are still in flight
  logic [2:0] queue_reserved;
  logic       queue_ready;
  logic       queue_pop;

  // output direction
  logic [3:0] credits;
  logic       credit_free;
  logic       send_queue;
  logic       out_room;
  logic       cut_ok;
  logic       push_ok;
  logic       read_first;
  logic       store_ok;
  logic       cut_now;
  logic       push_now;
  logic       store_now;
  logic       out_read;

  // words leave in order, so a packer word enters the queue only while the SRAM is empty, and goes straight to
  // the spine only while the queue is empty as well
  assign credit_free = credits != 4'd0;
  assign send_queue = run_out && credit_free && queue_ready;
  assign out_room = queue_reserved != 3'(BUFFER_DEPTH) || send_queue;
  assign cut_ok = run_out && credit_free && queue_reserved == 3'd0 && stored_empty;
  assign push_ok = run_out && stored_empty && out_room;
  assign read_first = run_out && credit_free && !stored_empty && out_room;
  assign store_ok = run_out && !(stored_empty && out_room) && !stored_full && !read_first;

  assign up_ready = cut_ok || push_ok || store_ok;
  assign cut_now = up_valid && cut_ok;
  assign push_now = up_valid && push_ok && !cut_ok;
  assign store_now = up_valid && store_ok;
  assign out_read = run_out && !stored_empty && out_room && !store_now;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      credits <= 4'(OUT_BUFFER_WORDS);
      taken_valid <= 1'b0;
    end else begin
      credits <= credits - 4'(cut_now || send_queue) + 4'(credit_in_q);
      taken_valid <= up_valid && up_ready;
    end
  end

  // input direction
  logic in_room;
  logic bypass_now;
  logic in_store_now;
  logic in_read;

  assign in_room = queue_reserved != 3'(BUFFER_DEPTH);
  assign bypass_now = arrive_valid && stored_empty && in_room;
  assign in_store_now = arrive_valid && !bypass_now;
  assign in_read = run_in && !in_store_now && !stored_empty && in_room;

  // access choice
  // an arriving word has no stall, so its write always wins the next access
  assign write_now = store_now || in_store_now;
  assign read_now = out_read || in_read;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stored <= '0;
      stored_empty <= 1'b1;
      stored_full <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      stored <= stored + 9'(write_now) - 9'(read_now);
      if (write_now && !read_now) begin
        stored_empty <= 1'b0;
        stored_full <= stored == 9'(DEPTH - 1);
      end else if (read_now && !write_now) begin
        stored_empty <= stored == 9'd1;
        stored_full <= 1'b0;
      end
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // stage registers
  // both hold every accepted snapshot word and every arriving restore word for one cycle, one copy for the
  // CRC and one for the SRAM write data, so that the SRAM pins do not load the CRC's input
  logic [127:0] ram_write_data;

  always_ff @(posedge clk) begin
    if (up_valid && up_ready) begin
      taken_word <= up_word;
      ram_write_data <= up_word;
    end else if (arrive_valid) begin
      taken_word <= in_data_q;
      ram_write_data <= in_data_q;
    end
  end

  // sram
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= write_now || read_now;
      ram_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= write_now ? write_pointer : read_pointer;
  end

  sre_sram u_ram_lo (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[63:0]),
    .read_data  (ram_read_data[63:0])
  );

  sre_sram u_ram_hi (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[127:64]),
    .read_data  (ram_read_data[127:64])
  );

  // read pipeline
  logic [127:0] held_word;
  logic [1:0]   queue_tail;
  logic [1:0]   access_slot;
  logic [1:0]   data_slot;
  logic [1:0]   held_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      access_read <= 1'b0;
      data_read <= 1'b0;
      held_read <= 1'b0;
    end else begin
      access_read <= read_now;
      data_read <= access_read;
      held_read <= data_read;
    end
  end

  always_ff @(posedge clk) begin
    access_slot <= queue_tail;
    data_slot <= access_slot;
    held_slot <= data_slot;
    if (data_read) begin
      held_word <= ram_read_data;
    end
  end

  // queue registers
  logic [127:0]            queue_entry [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] queue_valid;
  logic [1:0]              queue_head;
  logic                    queue_direct;
  logic [127:0]            queue_data;

  assign queue_direct = push_now || bypass_now;
  assign queue_data = push_now ? up_word : in_data_q;
  assign queue_ready = queue_valid[queue_head];
  assign queue_pop = send_queue || (dn_valid && dn_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_reserved <= '0;
      queue_valid <= '0;
    end else begin
      if (queue_direct || read_now) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_reserved <= queue_reserved + 3'(queue_direct || read_now) - 3'(queue_pop);
      for (int slot = 0; slot < BUFFER_DEPTH; slot++) begin
        if ((queue_direct && queue_tail == 2'(slot)) || (held_read && held_slot == 2'(slot))) begin
          queue_valid[slot] <= 1'b1;
        end else if (queue_pop && queue_head == 2'(slot)) begin
          queue_valid[slot] <= 1'b0;
        end
      end
    end
  end

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : queue_slots
    always_ff @(posedge clk) begin
      if (queue_direct && queue_tail == 2'(slot)) begin
        queue_entry[slot] <= queue_data;
      end else if (held_read && held_slot == 2'(slot)) begin
        queue_entry[slot] <= held_word;
      end
    end
  end

  assign dn_valid = run_in && queue_ready;
  assign dn_word = queue_entry[queue_head];

  // spine output registers
  logic         out_valid_q;
  logic [127:0] out_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= cut_now || send_queue;
    end
  end

  // the word register resets too, so the top's spine stages never take an unknown word after power-up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else if (cut_now) begin
      out_data_q <= up_word;
    end else if (send_queue) begin
      out_data_q <= queue_entry[queue_head];
    end
  end

  assign sp_out_valid = out_valid_q;
  assign sp_out_data = out_data_q;

  // input credits
  logic in_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit_q <= 1'b0;
    end else begin
      in_credit_q <= run_in && dn_valid && dn_ready;
    end
  end

  assign sp_in_credit = in_credit_q;

  // The checks wait for three clock edges in reset, because gate-level runs start every register at a random
  // value and the first random clock edge can come before the partition's reset stages agree.
  bit [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_edges == 2'd3) begin
      assert (!((queue_direct || read_now) && queue_reserved == 3'(BUFFER_DEPTH) && !queue_pop))
        else $error("word queue overflow");
      assert (!(queue_direct && read_now))
        else $error("two queue slots reserved in one cycle");
      assert (!(queue_direct && held_read && queue_tail == held_slot))
        else $error("two words for one queue slot");
    end
  end

endmodule
