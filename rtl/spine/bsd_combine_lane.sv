// Combiner lane for one engine

module bsd_combine_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         out_valid,
  input  logic [1:0]   out_slot,
  input  logic [63:0]  out_data,
  input  logic [3:0]   out_bytes,
  input  logic         out_last,
  input  logic         out_error,
  input  logic [3:0]   out_cause,
  output logic         out_credit,
  output logic         beat_valid,
  input  logic         beat_taken,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_strb,
  output logic [1:0]   beat_slot,
  output logic [15:0]  beat_offset,
  output logic         beat_last,
  output logic [31:0]  beat_crc,
  output logic         beat_error,
  output logic [3:0]   beat_cause
);

  localparam int ENTRY_BITS = 76;
  localparam int DEPTH = 8;

  // engine beat as received
  logic                  in_valid;
  logic [ENTRY_BITS-1:0] in_entry;

  // receive buffer
  logic [ENTRY_BITS-1:0] entry_q [DEPTH];
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            fill_count;

  // head of the buffer
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [1:0]            head_slot;
  logic [3:0]            head_bytes;
  logic                  head_last;
  logic                  head_error;
  logic [3:0]            head_cause;
  logic [63:0]           head_data;

  // per-slot stream state
  logic [15:0]           slot_position [4];
  logic [31:0]           slot_crc [4];

  // beat being assembled
  logic [255:0]          acc_data;
  logic [31:0]           acc_strb;
  logic [1:0]            acc_slot;
  logic [15:0]           acc_offset;
  logic                  final_pending;
  logic                  final_error;
  logic [3:0]            final_cause;

  // placement of the head bytes
  logic [15:0]           head_position;
  logic [4:0]            start_lane;
  logic                  crossing;
  logic [15:0]           beat_base;
  logic [255:0]          placed_data;
  logic [31:0]           placed_mask;
  logic [31:0]           upper_lanes;
  logic [31:0]           current_mask;
  logic [31:0]           wrap_mask;
  logic [31:0]           merge_mask;
  logic [31:0]           crc_next;

  // actions
  logic                  flush_needed;
  logic                  consume_ready;
  logic                  consume;
  logic                  flush;
  logic                  finish;
  logic                  emit_ok;

  // The beat gate's enable also sets beat_valid. Lint takes the gate's
  // enable latch for an asynchronous load.
  /* verilator lint_off SYNCASYNCNET */
  logic                  emit;
  /* verilator lint_on SYNCASYNCNET */
  logic                  beat_clk;
  logic [31:0]           merged_strb;
  logic [255:0]          merged_data;

  // Register the engine outputs. Data flops have no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_entry <= {out_slot, out_bytes, out_last, out_error, out_cause, out_data};
  end

  // Write each buffer entry through its own clock gate.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    bsd_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && (write_pointer == 3'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_entry;
    end

    assign entry_q[index] = stored;
  end

  // track buffer pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill_count <= '0;
      out_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'b00, in_valid};
      read_pointer <= read_pointer + {2'b00, consume};
      fill_count <= fill_count + {3'b000, in_valid} - {3'b000, consume};
      out_credit <= consume;
    end
  end

  // unpack the head entry
  assign head_valid = (fill_count != 4'd0);
  assign head_entry = entry_q[read_pointer];
  assign head_slot = head_entry[75:74];
  assign head_bytes = head_entry[73:70];
  assign head_last = head_entry[69];
  assign head_error = head_entry[68];
  assign head_cause = head_entry[67:64];
  assign head_data = head_entry[63:0];

  // locate the head bytes in the stream
  assign head_position = slot_position[head_slot];
  assign start_lane = head_position[4:0];
  assign crossing = ({1'b0, start_lane} + {2'b00, head_bytes}) > 6'd31;
  assign beat_base = {head_position[15:5], 5'b00000};

  // Rotate the bytes onto lanes start_lane onward, wrapping at lane 31.
  always_comb begin
    placed_data = {192'h0, head_data};
    placed_mask = '0;
    for (int k = 0; k < 8; k++) begin
      placed_mask[k] = (k < head_bytes);
    end
    for (int stage = 0; stage < 5; stage++) begin
      if (start_lane[stage]) begin
        placed_data = (placed_data << (8 << stage)) | (placed_data >> (256 - (8 << stage)));
        placed_mask = (placed_mask << (1 << stage)) | (placed_mask >> (32 - (1 << stage)));
      end
    end
  end

  // split the lanes between this beat and the next
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      upper_lanes[lane] = (lane >= start_lane);
    end
  end

  assign current_mask = placed_mask & upper_lanes;
  assign wrap_mask = placed_mask & ~upper_lanes;

  // Choose the action for this cycle. A beat may leave only while the beat
  // register is free or being taken, and the arbiter sees only flops.
  assign emit_ok = !beat_valid || beat_taken;
  assign flush_needed = head_valid && (acc_strb != '0) && (head_slot != acc_slot);
  assign consume_ready = head_valid && !final_pending && !flush_needed;
  assign consume = consume_ready && (!crossing || emit_ok);
  assign flush = !final_pending && flush_needed && emit_ok;
  assign finish = final_pending && emit_ok;
  assign emit = finish || flush || (consume && crossing);

  // merge the head bytes into the beat
  assign merge_mask = consume_ready ? current_mask : '0;
  assign merged_strb = acc_strb | merge_mask;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merged_data[8*lane +: 8] = merge_mask[lane] ? placed_data[8*lane +: 8] : acc_data[8*lane +: 8];
    end
  end

  // hold the beat for the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit || (beat_valid && !beat_taken);
    end
  end

  bsd_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= merged_data;
    beat_strb <= merged_strb;
    beat_slot <= consume_ready ? head_slot : acc_slot;
    beat_offset <= consume_ready ? beat_base : acc_offset;
    beat_last <= final_pending;
    beat_crc <= ~slot_crc[acc_slot];
    beat_error <= final_error;
    beat_cause <= final_cause;
  end

  // update the beat being assembled
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      if (consume && placed_mask[lane]) begin
        acc_data[8*lane +: 8] <= placed_data[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_strb <= '0;
      acc_slot <= '0;
      acc_offset <= '0;
      final_pending <= 1'b0;
      final_error <= 1'b0;
      final_cause <= '0;
    end else if (consume) begin
      acc_strb <= crossing ? wrap_mask : (acc_strb | current_mask);
      acc_slot <= head_slot;
      acc_offset <= crossing ? (beat_base + 16'd32) : beat_base;
      final_pending <= head_last;
      final_error <= head_error;
      final_cause <= head_cause;
    end else if (flush || finish) begin
      acc_strb <= '0;
      final_pending <= 1'b0;
    end
  end

  // advance the stream position
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!rst_n) begin
        slot_position[slot] <= '0;
      end else if (consume && (head_slot == 2'(slot))) begin
        slot_position[slot] <= head_position + {12'h000, head_bytes};
      end else if (finish && (acc_slot == 2'(slot))) begin
        slot_position[slot] <= '0;
      end
    end
  end

  // step the CRC of the head slot
  bsd_crc32c u_crc (
    .state (slot_crc[head_slot]),
    .data  (head_data),
    .count (head_bytes),
    .next  (crc_next)
  );

  // Hold each slot's CRC behind its own clock gate. Reset needs the clock.
  for (genvar slot = 0; slot < 4; slot++) begin : g_crc
    logic        crc_clk;
    logic        crc_enable;
    logic [31:0] register;

    assign crc_enable = !rst_n || (consume && (head_slot == 2'(slot))) || (finish && (acc_slot == 2'(slot)));

    bsd_clock_gate u_gate (
      .clk     (clk),
      .enable  (crc_enable),
      .scan_en (scan_en),
      .gclk    (crc_clk)
    );

    always_ff @(posedge crc_clk) begin
      if (!rst_n) begin
        register <= '1;
      end else if (finish) begin
        register <= '1;
      end else begin
        register <= crc_next;
      end
    end

    assign slot_crc[slot] = register;
  end

endmodule
