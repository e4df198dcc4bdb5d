// Header staging ring

module bsd_tables_ring (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,
  input  logic [3:0]   hdr_stream,
  input  logic         hdr_last,
  input  logic [3:0]   hdr_bytes,

  output logic         open_valid,
  output logic [3:0]   open_stream,

  output logic         word_valid,
  input  logic         word_pop,
  output logic [31:0]  word_data,
  output logic         word_last,
  output logic [2:0]   word_bytes,
  output logic [3:0]   word_stream,

  output logic         idle
);

  localparam int DESCRIPTORS = 4;
  localparam int PREFETCH    = 3;

  // beat buffer
  logic         beat_full;
  logic [127:0] beat_data;
  logic [1:0]   beat_word;
  logic [1:0]   beat_final_word;
  logic [2:0]   beat_tail_bytes;
  logic         beat_last;
  logic         expect_first;

  // ring pointers
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   used;

  // header descriptors, oldest at head
  logic [3:0]   desc_stream [DESCRIPTORS];
  logic         desc_closed [DESCRIPTORS];
  logic [7:0]   desc_end    [DESCRIPTORS];
  logic [2:0]   desc_tail   [DESCRIPTORS];
  logic [1:0]   desc_head;
  logic [1:0]   desc_tail_index;
  logic [1:0]   desc_open;
  logic [2:0]   desc_count;

  // prefetch queue
  logic [31:0]  prefetch_data   [PREFETCH];
  logic         prefetch_last   [PREFETCH];
  logic [2:0]   prefetch_bytes  [PREFETCH];
  logic [3:0]   prefetch_stream [PREFETCH];
  logic [1:0]   prefetch_read;
  logic [1:0]   prefetch_write;
  logic [1:0]   prefetch_count;
  logic         read_pending;
  logic         pending_last;
  logic [2:0]   pending_bytes;
  logic [3:0]   pending_stream;

  logic         accept;
  logic         do_read;
  logic         do_write;
  logic         read_is_last;
  logic         beat_done;
  logic [4:0]   beat_byte_count;
  logic [2:0]   beat_word_count;
  logic [127:0] beat_masked;
  logic [31:0]  write_word;
  logic [31:0]  ram_rdata;
  logic [2:0]   desc_count_next;
  logic         expect_first_next;
  logic         beat_full_next;

  assign accept      = hdr_valid && hdr_ready;
  assign open_valid  = accept && expect_first;
  assign open_stream = hdr_stream;

  // size the incoming beat
  always_comb begin
    beat_byte_count = 5'd16;
    if (hdr_last && hdr_bytes != 4'd0) begin
      beat_byte_count = {1'b0, hdr_bytes};
    end
    beat_word_count = 3'((beat_byte_count + 5'd3) >> 2);
    for (int index = 0; index < 16; index++) begin
      beat_masked[8*index +: 8] = (5'(index) < beat_byte_count) ? hdr_data[8*index +: 8] : 8'h00;
    end
  end

  // pick the SRAM operation, reads first
  assign read_is_last = desc_closed[desc_head] && (read_pointer == desc_end[desc_head]);
  assign do_read      = (used != 9'd0) && ({1'b0, prefetch_count} + {2'b0, read_pending} < 3'(PREFETCH));
  assign do_write     = beat_full && !do_read && (used != 9'd256);
  assign beat_done    = do_write && (beat_word == beat_final_word);

  // reorder bytes so the first stream bit is bit 31
  always_comb begin
    write_word = beat_data[32*beat_word +: 32];
    write_word = {write_word[7:0], write_word[15:8], write_word[23:16], write_word[31:24]};
  end

  bsd_ram_256x32 u_staging (
    .clk   (clk),
    .ce    (do_read || do_write),
    .we    (do_write),
    .addr  (do_write ? write_pointer : read_pointer),
    .wdata (write_word),
    .rdata (ram_rdata)
  );

  // accept beats into the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full    <= 1'b0;
      beat_word    <= 2'd0;
      expect_first <= 1'b1;
    end else if (accept) begin
      beat_full    <= 1'b1;
      beat_word    <= 2'd0;
      expect_first <= hdr_last;
    end else if (beat_done) begin
      beat_full    <= 1'b0;
    end else if (do_write) begin
      beat_word    <= beat_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data       <= beat_masked;
      beat_last       <= hdr_last;
      beat_final_word <= 2'(beat_word_count - 3'd1);
      beat_tail_bytes <= 3'(beat_byte_count - {beat_word_count - 3'd1, 2'b00});
    end
  end

  // predict buffer and descriptor room for the registered ready
  assign beat_full_next    = accept || (beat_full && !beat_done);
  assign expect_first_next = accept ? hdr_last : expect_first;
  assign desc_count_next   = desc_count + 3'(open_valid) - 3'(do_read && read_is_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= !beat_full_next && (!expect_first_next || desc_count_next < 3'(DESCRIPTORS));
    end
  end

  // move ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      used          <= 9'd0;
    end else begin
      if (do_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (do_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      used <= used + 9'(do_write) - 9'(do_read);
    end
  end

  // open, close and retire descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_head       <= 2'd0;
      desc_tail_index <= 2'd0;
      desc_open       <= 2'd0;
      desc_count      <= 3'd0;
      for (int index = 0; index < DESCRIPTORS; index++) begin
        desc_closed[index] <= 1'b0;
      end
    end else begin
      desc_count <= desc_count_next;
      if (open_valid) begin
        desc_stream[desc_tail_index] <= hdr_stream;
        desc_closed[desc_tail_index] <= 1'b0;
        desc_open                    <= desc_tail_index;
        desc_tail_index              <= desc_tail_index + 2'd1;
      end
      if (beat_done && beat_last) begin
        desc_closed[desc_open] <= 1'b1;
        desc_end[desc_open]    <= write_pointer;
        desc_tail[desc_open]   <= beat_tail_bytes;
      end
      if (do_read && read_is_last) begin
        desc_head <= desc_head + 2'd1;
      end
    end
  end

  // tag the word in flight from the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= do_read;
    end
  end

  always_ff @(posedge clk) begin
    if (do_read) begin
      pending_last   <= read_is_last;
      pending_bytes  <= read_is_last ? desc_tail[desc_head] : 3'd4;
      pending_stream <= desc_stream[desc_head];
    end
  end

  // capture read data in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_read  <= 2'd0;
      prefetch_write <= 2'd0;
      prefetch_count <= 2'd0;
    end else begin
      if (read_pending) begin
        prefetch_write <= (prefetch_write == 2'(PREFETCH - 1)) ? 2'd0 : prefetch_write + 2'd1;
      end
      if (word_pop) begin
        prefetch_read <= (prefetch_read == 2'(PREFETCH - 1)) ? 2'd0 : prefetch_read + 2'd1;
      end
      prefetch_count <= prefetch_count + 2'(read_pending) - 2'(word_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      prefetch_data[prefetch_write]   <= ram_rdata;
      prefetch_last[prefetch_write]   <= pending_last;
      prefetch_bytes[prefetch_write]  <= pending_bytes;
      prefetch_stream[prefetch_write] <= pending_stream;
    end
  end

  assign word_valid  = prefetch_count != 2'd0;
  assign word_data   = prefetch_data[prefetch_read];
  assign word_last   = prefetch_last[prefetch_read];
  assign word_bytes  = prefetch_bytes[prefetch_read];
  assign word_stream = prefetch_stream[prefetch_read];

  assign idle = !beat_full && (used == 9'd0) && (desc_count == 3'd0) && !read_pending && (prefetch_count == 2'd0);

endmodule
