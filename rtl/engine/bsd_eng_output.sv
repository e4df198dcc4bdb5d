// Engine byte queue, run expansion and packing

module bsd_eng_output (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // entries from E6
  input  logic          push,
  input  logic [1:0]    push_slot,
  input  logic [7:0]    push_run_byte,
  input  logic [16:0]   push_run,
  input  logic          push_literal,
  input  logic [7:0]    push_literal_byte,
  input  logic          push_last,
  input  logic [3:0]    push_cause,

  // final entry for a slot that is not decoding
  input  logic          term_valid,
  input  logic [1:0]    term_slot,
  input  logic [3:0]    term_cause,
  output logic          term_ack,

  output logic [4:0]    queue_count,

  // output port
  output logic          out_valid,
  output logic [1:0]    out_slot,
  output logic [63:0]   out_data,
  output logic [3:0]    out_bytes,
  output logic          out_last,
  output logic          out_error,
  output logic [3:0]    out_cause,
  input  logic          out_credit,

  output logic          final_sent,
  output logic [1:0]    final_slot
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic [1:0]  slot;
    logic [7:0]  run_byte;
    logic [16:0] run;
    logic        literal;
    logic [7:0]  literal_byte;
    logic        last;
    logic [3:0]  cause;
  } entry_t;

  entry_t [DEPTH-1:0]  entries;
  logic [DEPTH-1:0]    entry_gclk;
  logic [3:0]          write_ptr;
  logic [3:0]          read_ptr;
  entry_t              incoming;
  logic                write;
  logic                pop;

  // item being expanded
  logic                item_valid;
  entry_t              item;

  // packed bytes not yet sent
  logic [7:0][7:0]     pack;
  logic [3:0]          pack_count;
  logic [1:0]          pack_slot;
  logic                pack_gclk;

  logic [3:0]          credits;

  // expansion of the item into the free lanes
  logic                can_send;
  logic                flush_other;
  logic [3:0]          run_lanes;
  logic [3:0]          item_bytes;
  logic [3:0]          free_lanes;
  logic [3:0]          take;
  logic [3:0]          filled;
  logic [7:0][7:0]     pack_next;
  logic [16:0]         run_left;
  logic                literal_left;
  logic                item_done;
  logic                send;
  logic                send_last;
  // The pack gate enable also feeds the latch of the clock-gate cell model.
  /* verilator lint_off SYNCASYNCNET */
  logic                expand;
  /* verilator lint_on SYNCASYNCNET */
  logic                load_pack;

  // queue write from E6 or a termination
  assign term_ack = term_valid && !push && (queue_count < 5'(DEPTH));
  assign write = push || term_ack;

  always_comb begin
    if (push) begin
      incoming.slot = push_slot;
      incoming.run_byte = push_run_byte;
      incoming.run = push_run;
      incoming.literal = push_literal;
      incoming.literal_byte = push_literal_byte;
      incoming.last = push_last;
      incoming.cause = push_cause;
    end else begin
      incoming.slot = term_slot;
      incoming.run_byte = 8'd0;
      incoming.run = 17'd0;
      incoming.literal = 1'b0;
      incoming.literal_byte = 8'd0;
      incoming.last = 1'b1;
      incoming.cause = term_cause;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    bsd_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && (write_ptr == 4'(e))),
      .scan_en (scan_en),
      .gclk    (entry_gclk[e])
    );

    entry_t entry_q;

    always_ff @(posedge entry_gclk[e]) begin
      entry_q <= incoming;
    end

    assign entries[e] = entry_q;
  end

  // lanes the item fills this cycle
  assign can_send = (credits != 4'd0);
  assign flush_other = item_valid && (pack_count != 4'd0) && (pack_slot != item.slot);
  assign run_lanes = (item.run > 17'd8) ? 4'd8 : item.run[3:0];
  assign item_bytes = run_lanes + {3'd0, item.literal};
  assign free_lanes = 4'd8 - pack_count;
  assign take = (item_bytes < free_lanes) ? item_bytes : free_lanes;
  assign filled = pack_count + take;
  assign run_left = (item.run > {13'd0, take}) ? (item.run - {13'd0, take}) : 17'd0;
  assign literal_left = item.literal && ({13'd0, take} <= item.run);
  assign item_done = (run_left == 17'd0) && !literal_left;
  assign expand = item_valid && can_send && !flush_other;

  always_comb begin
    pack_next = pack;
    for (int lane = 0; lane < 8; lane++) begin
      if ((4'(lane) >= pack_count) && (4'(lane) < filled)) begin
        if ((4'(lane) - pack_count) < run_lanes) begin
          pack_next[lane] = item.run_byte;
        end else begin
          pack_next[lane] = item.literal_byte;
        end
      end
    end
  end

  always_comb begin
    send = 1'b0;
    send_last = 1'b0;
    if (item_valid && can_send) begin
      if (flush_other) begin
        send = 1'b1;
      end else if ((filled == 4'd8) || (item_done && item.last)) begin
        send = 1'b1;
        send_last = item_done && item.last;
      end
    end
  end

  assign pop = (queue_count != 5'd0) && (!item_valid || (expand && item_done));
  assign load_pack = expand;

  // queue pointers, item and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
      item_valid <= 1'b0;
      pack_count <= '0;
      pack_slot <= '0;
      credits <= 4'd8;
      out_valid <= 1'b0;
      final_sent <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      queue_count <= queue_count + {4'd0, write} - {4'd0, pop};

      if (pop) begin
        item_valid <= 1'b1;
      end else if (expand && item_done) begin
        item_valid <= 1'b0;
      end

      if (flush_other && can_send) begin
        pack_count <= 4'd0;
      end else if (expand) begin
        pack_count <= send ? 4'd0 : filled;
        pack_slot <= item.slot;
      end

      credits <= credits + {3'd0, out_credit} - {3'd0, send};
      out_valid <= send;
      final_sent <= send_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      item <= entries[read_ptr];
    end else if (expand) begin
      item.run <= run_left;
      item.literal <= literal_left;
    end
  end

  // pack lanes on a gated clock
  bsd_clock_gate u_pack_gate (
    .clk     (clk),
    .enable  (load_pack),
    .scan_en (scan_en),
    .gclk    (pack_gclk)
  );

  always_ff @(posedge pack_gclk) begin
    pack <= pack_next;
  end

  // Reset the control fields of the beat, so that no port is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_slot <= '0;
      out_bytes <= '0;
      out_last <= 1'b0;
      out_error <= 1'b0;
      out_cause <= '0;
    end else if (send) begin
      out_slot <= flush_other ? pack_slot : item.slot;
      out_bytes <= flush_other ? pack_count : filled;
      out_last <= send_last;
      out_error <= send_last && (item.cause != 4'd0);
      out_cause <= send_last ? item.cause : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data <= flush_other ? pack : pack_next;
      final_slot <= item.slot;
    end
  end

endmodule
