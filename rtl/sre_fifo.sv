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

  // output direction
  logic [3:0] credits;
  logic       credit_free;
  logic       cut_now;
  logic       store_now;

  assign credit_free = credits != 4'd0;

  // a cut-through word goes to the spine register in the cycle it is accepted, so it waits until no read is
  // in flight and can never overtake a word from the SRAM
  always_comb begin
    up_ready = 1'b0;
    cut_now = 1'b0;
    store_now = 1'b0;
    if (run_out) begin
      if (credit_free && !stored_empty) begin
        up_ready = 1'b0;
      end else if (credit_free) begin
        up_ready = !access_read && !data_read && !held_read;
        cut_now = up_valid && up_ready;
      end else begin
        up_ready = !stored_full;
        store_now = up_valid && up_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      credits <= 4'(OUT_BUFFER_WORDS);
      taken_valid <= 1'b0;
    end else begin
      credits <= credits - 4'(cut_now || (read_now && run_out)) + 4'(credit_in_q);
      taken_valid <= up_valid && up_ready;
    end
  end

  // input direction
  logic [2:0] buffer_reserved;
  logic       buffer_room;
  logic       bypass_now;
  logic       in_store_now;

  assign buffer_room = buffer_reserved != 3'(BUFFER_DEPTH);
  assign bypass_now = arrive_valid && stored_empty && buffer_room
                      && !access_read && !data_read && !held_read;
  assign in_store_now = arrive_valid && !bypass_now;

  // access choice
  // an arriving word has no stall, so its write always wins the next access
  assign write_now = store_now || in_store_now;
  assign read_now = !write_now && !stored_empty
                    && ((run_out && credit_free) || (run_in && buffer_room));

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
    if (data_read) begin
      held_word <= ram_read_data;
    end
  end

  // spine output registers
  logic         out_valid_q;
  logic [127:0] out_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= run_out && (held_read || cut_now);
    end
  end

  always_ff @(posedge clk) begin
    if (cut_now) begin
      out_data_q <= up_word;
    end else if (held_read) begin
      out_data_q <= held_word;
    end
  end

  assign sp_out_valid = out_valid_q;
  assign sp_out_data = out_data_q;

  // input buffer
  logic [127:0] buffer_entry [BUFFER_DEPTH];
  logic [1:0]   buffer_head;
  logic [1:0]   buffer_tail;
  logic [2:0]   buffer_count;
  logic         buffer_push;
  logic         buffer_pop;
  logic [127:0] buffer_data;

  assign buffer_push = run_in && (bypass_now || held_read);
  assign buffer_data = bypass_now ? in_data_q : held_word;
  assign buffer_pop = dn_valid && dn_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      buffer_reserved <= '0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
      buffer_reserved <= buffer_reserved + 3'(bypass_now || (read_now && run_in)) - 3'(buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_entry[buffer_tail] <= buffer_data;
    end
  end

  assign dn_valid = buffer_count != 3'd0;
  assign dn_word = buffer_entry[buffer_head];

  // input credits
  logic in_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit_q <= 1'b0;
    end else begin
      in_credit_q <= buffer_pop;
    end
  end

  assign sp_in_credit = in_credit_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(held_read && cut_now))
        else $error("cut-through word met a word from the SRAM");
    end
  end

endmodule
