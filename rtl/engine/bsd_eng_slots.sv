// Engine slot control

module bsd_eng_slots (
  input  logic              clk,
  input  logic              rst_n,

  // bitstream words from the port flops
  input  logic              bs_valid,
  input  logic [1:0]        bs_slot,
  input  logic [63:0]       bs_data,
  input  logic              bs_end,
  input  logic [3:0]        bs_bytes,
  output logic              fifo_wen,
  output logic [6:0]        fifo_waddr,
  output logic [63:0]       fifo_wdata,
  output logic [3:0]        bs_credit,

  // chunk start from the table receiver
  input  logic              start_valid,
  input  logic [1:0]        start_slot,
  input  logic [10:0]       start_nsel,
  input  logic [8:0]        start_ninuse,
  input  logic              start_drop,
  input  logic              start_now,
  input  logic [1:0]        start_now_slot,

  input  logic [3:0]        ctl_abort,

  // decoder
  input  logic              consume,
  input  logic [1:0]         consume_slot,
  input  logic              starved,
  input  logic              running,
  input  logic [3:0][5:0]   ctx_bitoff,
  input  logic              abort_taken,
  output logic              abort_owner,

  // pipeline
  input  logic              chunk_end,
  input  logic [1:0]        chunk_end_slot,
  input  logic [3:0]        slot_inflight,
  input  logic              final_sent,
  input  logic [1:0]        final_slot,

  // termination of a slot that is not decoding
  output logic              term_valid,
  output logic [1:0]        term_slot,
  output logic [3:0]        term_cause,
  input  logic              term_ack,
  output logic              term_any,

  // owner and switch
  output logic [1:0]        owner,
  output logic              sw_start,
  output logic              sw_save,
  output logic [1:0]        sw_old,

  // per-slot state for the pipeline
  output logic [3:0][5:0]   wr_ptr,
  output logic [3:0][5:0]   fp,
  output logic [3:0]        end_valid,
  output logic [3:0]        end_done,
  output logic [3:0][5:0]   end_ptr,
  output logic [3:0][3:0]   end_bytes,
  output logic [3:0][10:0]  nsel,
  output logic [3:0][8:0]   eob_sym,

  output logic [3:0]        sts_busy
);

  logic [3:0]       busy;
  logic [3:0]       ended;
  logic [3:0]       final_done;
  logic [3:0]       term_pending;
  logic [3:0][3:0]  term_code;
  logic [3:0]       abort_pending;
  logic [1:0]       last_owner;
  logic             owner_valid;

  logic [3:0]       freed;
  logic [4:0]       write_word;
  logic [3:0]       owned;
  logic [3:0]       eligible;
  logic [3:0][11:0] buffered_bits;
  logic [1:0]       candidate;
  logic             candidate_valid;
  logic             take_switch;

  // Swap the bytes so that the first bitstream bit is bit 63, and clear the bytes past the
  // end mark, because the window relies on zeros there.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (!bs_end || (4'(k) < bs_bytes)) begin
        fifo_wdata[63-8*k -: 8] = bs_data[8*k +: 8];
      end else begin
        fifo_wdata[63-8*k -: 8] = 8'h00;
      end
    end
  end

  assign fifo_wen = bs_valid;
  assign write_word = 5'(wr_ptr[bs_slot]);
  assign fifo_waddr = {bs_slot, write_word};

  // word release by the decoder or by the drain
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      owned[s] = owner_valid && (owner == 2'(s));
      freed[s] = (consume && (consume_slot == 2'(s)))
                 || (ended[s] && !end_done[s] && !owned[s] && (fp[s] != wr_ptr[s])
                     && !(consume && (consume_slot == 2'(s))));
    end
  end

  // FIFO pointers and end marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      fp <= '0;
      end_valid <= '0;
      end_done <= '0;
      end_ptr <= '0;
      end_bytes <= '0;
      bs_credit <= '0;
    end else begin
      if (bs_valid) begin
        wr_ptr[bs_slot] <= wr_ptr[bs_slot] + 6'd1;
        if (bs_end) begin
          end_valid[bs_slot] <= 1'b1;
          end_ptr[bs_slot] <= wr_ptr[bs_slot];
          end_bytes[bs_slot] <= bs_bytes;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (freed[s]) begin
          fp[s] <= fp[s] + 6'd1;
          if (end_valid[s] && (fp[s] == end_ptr[s])) begin
            end_valid[s] <= 1'b0;
            end_done[s] <= 1'b1;
          end
        end
        if (start_valid && (start_slot == 2'(s))) begin
          end_done[s] <= 1'b0;
        end
      end
      bs_credit <= freed;
    end
  end

  // chunk state per slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      ended <= '0;
      final_done <= '0;
      term_pending <= '0;
      term_code <= '0;
      abort_pending <= '0;
      nsel <= '0;
      eob_sym <= '0;
      sts_busy <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (start_valid && (start_slot == 2'(s))) begin
          busy[s] <= 1'b1;
          ended[s] <= start_drop;
          final_done[s] <= 1'b0;
          term_pending[s] <= start_drop;
          term_code[s] <= 4'd7;
          abort_pending[s] <= 1'b0;
          nsel[s] <= start_nsel;
          eob_sym[s] <= start_ninuse + 9'd1;
        end else begin
          // abort a decoding slot through the decoder, any other slot at once
          if (ctl_abort[s] && busy[s] && !ended[s]) begin
            if (owned[s]) begin
              abort_pending[s] <= 1'b1;
            end else begin
              ended[s] <= 1'b1;
              term_pending[s] <= 1'b1;
              term_code[s] <= 4'd8;
            end
          end
          if (abort_pending[s] && !owned[s] && !ended[s]) begin
            abort_pending[s] <= 1'b0;
            ended[s] <= 1'b1;
            term_pending[s] <= 1'b1;
            term_code[s] <= 4'd8;
          end
          if (abort_taken && owned[s]) begin
            abort_pending[s] <= 1'b0;
          end

          // A final token already in the pipeline replaces a pending termination.
          if (chunk_end && (chunk_end_slot == 2'(s))) begin
            ended[s] <= 1'b1;
            term_pending[s] <= 1'b0;
            abort_pending[s] <= 1'b0;
          end
          if (term_ack && (term_slot == 2'(s))) begin
            term_pending[s] <= 1'b0;
          end
          if (final_sent && (final_slot == 2'(s))) begin
            final_done[s] <= 1'b1;
          end
          if (busy[s] && ended[s] && final_done[s] && end_done[s]) begin
            busy[s] <= 1'b0;
          end
        end
      end
      // Report busy from the cycle the START credit leaves, ahead of the slot state.
      for (int s = 0; s < 4; s++) begin
        sts_busy[s] <= busy[s] || (start_now && (start_now_slot == 2'(s))) || (start_valid && (start_slot == 2'(s)));
      end
    end
  end

  assign abort_owner = owner_valid && abort_pending[owner];
  assign term_any = |term_pending;

  // pick a termination whose slot has no token left in the pipeline
  always_comb begin
    term_valid = 1'b0;
    term_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (term_pending[s] && !slot_inflight[s]) begin
        term_valid = 1'b1;
        term_slot = 2'(s);
      end
    end
    term_cause = term_code[term_slot];
  end

  // Find slots with tables and 160 bits buffered or the end mark. A slot whose ABORT arrives in this cycle
  // is ended by the chunk state block at this edge, so it must not become the owner at the same edge.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      buffered_bits[s] = {6'(wr_ptr[s] - fp[s]), 6'd0} - {6'd0, ctx_bitoff[s]};
      eligible[s] = busy[s] && !ended[s] && !term_pending[s] && !abort_pending[s] && !owned[s] && !ctl_abort[s]
                    && (end_valid[s] || (buffered_bits[s] >= 12'd160));
    end
  end

  // round robin after the last owner
  always_comb begin
    candidate = 2'd0;
    candidate_valid = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (eligible[2'(last_owner + 2'(step) + 2'd1)]) begin
        candidate = 2'(last_owner + 2'(step) + 2'd1);
        candidate_valid = 1'b1;
      end
    end
  end

  assign take_switch = candidate_valid && !sw_start && (!owner_valid || (running && starved));

  // owner and switch command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 2'd0;
      owner_valid <= 1'b0;
      last_owner <= 2'd3;
      sw_start <= 1'b0;
      sw_save <= 1'b0;
      sw_old <= 2'd0;
    end else begin
      sw_start <= take_switch;
      if (take_switch) begin
        owner <= candidate;
        owner_valid <= 1'b1;
        last_owner <= candidate;
        sw_save <= owner_valid;
        sw_old <= owner;
      end else if (chunk_end && owner_valid && (chunk_end_slot == owner)) begin
        owner_valid <= 1'b0;
      end
    end
  end

endmodule
