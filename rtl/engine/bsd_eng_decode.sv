// Engine bit window and Huffman step

module bsd_eng_decode (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // owner and switch
  input  logic               sw_start,
  input  logic               sw_save,
  input  logic [1:0]         owner,
  output logic               running,
  output logic               starved,
  output logic [3:0][5:0]    ctx_bitoff,

  // chunk start
  input  logic               start_valid,
  input  logic [1:0]         start_slot,
  input  logic [2:0]         start_table,

  // bitstream FIFO
  output logic               fifo_ren,
  output logic [6:0]         fifo_raddr,
  input  logic [63:0]        fifo_rdata,
  input  logic [3:0][5:0]    wr_ptr,
  input  logic [3:0][5:0]    fp,
  input  logic [3:0]         end_valid,
  input  logic [3:0][5:0]    end_ptr,
  input  logic [3:0][3:0]    end_bytes,
  input  logic [3:0][10:0]   nsel,
  output logic               consume,
  output logic [1:0]         consume_slot,

  // limit banks
  output logic               lim_load,
  output logic [2:0]         lim_load_table,
  output logic [10:0]        lim_load_group,
  output logic [5:0]         lim_load_word,
  output logic [4:0]         lim_load_field,
  output logic [10:0]        lim_load_nsel,
  output logic [2:0]         lim_load_next_table,
  output logic               lim_load_next_known,
  output logic               lim_advance,
  output logic               lim_halt,
  input  logic [1:0][20:1][20:0] limit_bank,
  input  logic [1:0][20:1][8:0]  base_bank,
  input  logic               bank_current,
  input  logic               ready_cur,
  input  logic [2:0]         table_cur,
  input  logic [2:0]         table_next,
  input  logic               known_next,

  // flow control
  input  logic               restore_ok,
  input  logic [4:0]         queue_count,
  input  logic [2:0]         inflight,
  input  logic               pause,
  input  logic               abort_owner,
  output logic               abort_taken,
  input  logic               squash,
  input  logic [1:0]         squash_slot,
  input  logic               chunk_end,
  input  logic [1:0]         chunk_end_slot,

  // token to the index stage
  output logic               e3_valid,
  output logic [1:0]         e3_slot,
  output logic [3:0]         e3_cause,
  output logic [4:0]         e3_length,
  output logic [19:0]        e3_window,
  output logic [20:0]        e3_limit,
  output logic [8:0]         e3_base,
  output logic [2:0]         e3_table,
  output logic [11:0]        e3_position
);

  localparam logic [3:0] CAUSE_BAD_CODE    = 4'd1;
  localparam logic [3:0] CAUSE_NO_SELECTOR = 4'd3;
  localparam logic [3:0] CAUSE_TRUNCATED   = 4'd4;
  localparam logic [3:0] CAUSE_ABORTED     = 4'd8;

  typedef enum logic [1:0] {
    DECODE_IDLE,
    DECODE_RUN,
    DECODE_STOP
  } decode_state_t;

  decode_state_t state;
  logic [1:0]    own;

  // window and prefetch
  logic [103:0]  window;
  logic [6:0]    count;
  logic          end_in_window;
  logic [63:0]   prefetch;
  logic          prefetch_valid;
  logic [6:0]    prefetch_bits;
  logic          prefetch_end;
  logic          read_inflight;
  logic [6:0]    read_bits;
  logic          read_end;
  logic          read_done;
  logic [5:0]    read_ptr;
  logic [5:0]    bit_offset;
  logic [5:0]    skip;

  // group position
  logic [10:0]   group;
  logic [5:0]    group_word;
  logic [4:0]    group_field;
  logic [5:0]    group_symbol;

  // saved contexts
  logic [3:0]        ctx_gclk;
  logic [3:0][10:0]  ctx_group;
  logic [3:0][5:0]   ctx_word;
  logic [3:0][4:0]   ctx_field;
  logic [3:0][5:0]   ctx_symbol;
  logic [3:0][2:0]   ctx_table;
  logic [3:0][2:0]   ctx_next_table;
  logic [3:0]        ctx_next_known;

  // combinational step
  logic          merge;
  logic [103:0]  prefetch_aligned;
  logic [103:0]  merged;
  logic [6:0]    merged_count;
  logic [1:0][20:0] below;
  logic [1:0][20:1] bank_hit;
  logic [20:1]   hit;
  logic [1:0][20:0] bank_limit_hit;
  logic [1:0][8:0]  bank_base_hit;
  logic [19:0]   top;
  logic [19:0]   top_next;
  logic [4:0]    lag;
  logic [103:0]  aligned;
  logic [20:1]   fits;
  logic          no_code;
  logic          code_fits;
  logic [4:0]    length;
  logic [20:0]   hit_limit;
  logic [8:0]    hit_base;
  logic          active;
  logic          space_ok;
  logic          bank_ok;
  logic          last_group;
  logic          last_group_q;
  logic          selectors_done;
  logic          space_ok_q;
  logic          emit_error;
  logic          step;
  logic [3:0]    error_cause;
  logic          skipping;
  logic [4:0]    skip_amount;
  logic [20:0]   shift_select;
  logic [20:1]   step_select;
  logic [20:1]   skip_select;
  logic          go;
  logic [4:0]    shift_amount;
  logic [6:0]    bit_sum;
  logic [6:0]    count_next;
  logic          crossing;
  logic [5:0]    word_position;
  logic          word_available;
  logic          read_issue;
  logic          blocked_bits;
  logic          own_end;
  logic [5:0]    next_word;
  logic [4:0]    next_field;

  // Compare as a balanced tree of (less, equal) pairs, so the compare stays log-depth
  // inside the one-cycle Huffman loop.
  function automatic logic below_limit(input logic [19:0] value, input logic [20:0] limit);
    logic [31:0] less;
    logic [31:0] equal;
    less = '0;
    equal = '1;
    for (int i = 0; i <= 20; i++) begin
      less[i] = ((i < 20) ? !value[i] : 1'b1) && limit[i];
      equal[i] = ((i < 20) ? value[i] : 1'b0) == limit[i];
    end
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        less[i] = less[i+width] || (equal[i+width] && less[i]);
        equal[i] = equal[i+width] && equal[i];
      end
    end
    return less[0];
  endfunction

  assign own_end = chunk_end && (chunk_end_slot == own) && !sw_start;

  // The window register lags the decoded position by the last shift, so the wide shift
  // starts from registers at the cycle start and only the 20-bit top waits for the compare.
  assign aligned = window << lag;

  // merge the prefetched word below the valid bits
  assign merge = prefetch_valid && (count <= 7'd40);
  assign prefetch_aligned = {prefetch, 40'd0} >> count;
  assign merged = merge ? (aligned | prefetch_aligned) : aligned;
  assign merged_count = merge ? (count + prefetch_bits) : count;

  // compare the top bits with every limit of both banks at once
  for (genvar b = 0; b < 2; b++) begin : g_compare
    for (genvar l = 1; l <= 20; l++) begin : g_length
      assign below[b][l] = below_limit(top, limit_bank[b][l]);
      assign bank_hit[b][l] = below[b][l] && !below[b][l-1];
    end

    assign below[b][0] = 1'b0;
  end

  for (genvar l = 1; l <= 20; l++) begin : g_fits
    assign fits[l] = (7'(l) <= count);
  end

  assign hit = bank_current ? bank_hit[1] : bank_hit[0];

  assign no_code = !(bank_current ? below[1][20] : below[0][20]);
  assign code_fits = |(hit & fits);

  // length, and the limit below and base of the hit, taken from each bank before the bank
  // select so that the select drives few loads
  always_comb begin
    length = 5'd0;
    for (int l = 1; l <= 20; l++) begin
      if (hit[l]) begin
        length = length | 5'(l);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_hit_values
    always_comb begin
      bank_limit_hit[b] = 21'd0;
      bank_base_hit[b] = 9'd0;
      for (int l = 1; l <= 20; l++) begin
        if (bank_hit[b][l]) begin
          bank_base_hit[b] = bank_base_hit[b] | base_bank[b][l];
        end
      end
      for (int l = 2; l <= 20; l++) begin
        if (bank_hit[b][l]) begin
          bank_limit_hit[b] = bank_limit_hit[b] | limit_bank[b][l-1];
        end
      end
    end
  end

  assign hit_limit = bank_current ? bank_limit_hit[1] : bank_limit_hit[0];
  assign hit_base = bank_current ? bank_base_hit[1] : bank_base_hit[0];

  // Group limits and queue room come from flops, so the step conditions are ready early.
  // The room check is one entry stricter because it is a cycle old.
  assign last_group = last_group_q;

  // The last symbol of a group waits only for the next table number, so a switch landing
  // there still steps once the current bank is loaded.
  assign bank_ok = ready_cur && ((group_symbol != 6'd49) || known_next || last_group);
  assign space_ok = space_ok_q;
  assign active = (state == DECODE_RUN) && !sw_start && restore_ok && (skip == 6'd0) && space_ok && !pause;

  // Qualify each hit with the early conditions, so no OR of the hits lies before the shift select.
  assign go = active && !abort_owner && !selectors_done && bank_ok;
  assign step_select = {20{go}} & hit & fits;
  assign step = |step_select;

  always_comb begin
    emit_error = 1'b0;
    error_cause = 4'd0;
    abort_taken = 1'b0;
    if (active) begin
      if (abort_owner) begin
        emit_error = 1'b1;
        error_cause = CAUSE_ABORTED;
        abort_taken = 1'b1;
      end else if (selectors_done) begin
        emit_error = 1'b1;
        error_cause = CAUSE_NO_SELECTOR;
      end else if (bank_ok) begin
        if (no_code && ((count >= 7'd20) || end_in_window)) begin
          emit_error = 1'b1;
          error_cause = CAUSE_BAD_CODE;
        end else if (!code_fits && end_in_window) begin
          emit_error = 1'b1;
          error_cause = CAUSE_TRUNCATED;
        end
      end
    end
  end

  // skip the bits already consumed before the slot was switched out
  assign skip_amount = (skip > 6'd20) ? 5'd20 : skip[4:0];
  assign skipping = (state == DECODE_RUN) && !sw_start && (skip != 6'd0) && (merged_count >= 7'(skip_amount));

  always_comb begin
    for (int k = 1; k <= 20; k++) begin
      skip_select[k] = skipping && (skip_amount == 5'(k));
    end
  end

  assign shift_select[20:1] = step_select | skip_select;
  assign shift_select[0] = !step && !skipping;
  assign shift_amount = (step ? length : 5'd0) | (skipping ? skip_amount : 5'd0);

  // next top bits by the selected shift
  always_comb begin
    top_next = '0;
    for (int k = 0; k <= 20; k++) begin
      top_next = top_next | ({20{shift_select[k]}} & merged[103-k -: 20]);
    end
  end

  // Position and count after each possible shift come from registers, and the shift
  // select picks one, so no adder follows the compare.
  always_comb begin
    bit_sum = '0;
    count_next = '0;
    for (int k = 0; k <= 20; k++) begin
      bit_sum = bit_sum | ({7{shift_select[k]}} & ({1'b0, bit_offset} + 7'(k)));
      count_next = count_next | ({7{shift_select[k]}} & (merged_count - 7'(k)));
    end
  end

  // Report a freed word from a flop, and keep the decoder's own word position, so the carry
  // of the step only reaches local flops.
  assign crossing = bit_sum[6];

  // FIFO read into the prefetch register
  assign word_available = (read_ptr != wr_ptr[own]) && !read_done;
  assign read_issue = (state == DECODE_RUN) && !sw_start && word_available && !read_inflight && (!prefetch_valid || merge);
  assign fifo_ren = read_issue;
  assign fifo_raddr = {own, read_ptr[4:0]};

  assign blocked_bits = !end_in_window && ((no_code && (count < 7'd20)) || (!no_code && !code_fits));

  assign running = (state == DECODE_RUN);

  // group position after the group being switched in
  always_comb begin
    if (ctx_field[owner] == 5'd20) begin
      next_word = ctx_word[owner] + 6'd1;
      next_field = 5'd0;
    end else begin
      next_word = ctx_word[owner];
      next_field = ctx_field[owner] + 5'd1;
    end
  end

  assign lim_load = sw_start;
  assign lim_load_table = ctx_table[owner];
  assign lim_load_group = ctx_group[owner] + 11'd1;
  assign lim_load_word = next_word;
  assign lim_load_field = next_field;
  assign lim_load_nsel = nsel[owner];
  assign lim_load_next_table = ctx_next_table[owner];
  assign lim_load_next_known = ctx_next_known[owner];
  assign lim_advance = step && (group_symbol == 6'd49);
  assign lim_halt = own_end;

  // window, prefetch and group state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DECODE_IDLE;
      own <= 2'd0;
      count <= '0;
      end_in_window <= 1'b0;
      prefetch_valid <= 1'b0;
      prefetch_bits <= '0;
      prefetch_end <= 1'b0;
      read_inflight <= 1'b0;
      read_bits <= '0;
      read_end <= 1'b0;
      read_done <= 1'b0;
      read_ptr <= '0;
      bit_offset <= '0;
      skip <= '0;
      group <= '0;
      group_word <= '0;
      group_field <= '0;
      group_symbol <= '0;
      starved <= 1'b0;
      word_position <= '0;
      consume <= 1'b0;
      consume_slot <= '0;
    end else if (sw_start) begin
      consume <= 1'b0;
      state <= DECODE_RUN;
      own <= owner;
      count <= '0;
      end_in_window <= 1'b0;
      prefetch_valid <= 1'b0;
      read_inflight <= 1'b0;
      read_done <= 1'b0;
      read_ptr <= fp[owner];
      word_position <= fp[owner];
      bit_offset <= '0;
      skip <= ctx_bitoff[owner];
      group <= ctx_group[owner];
      group_word <= ctx_word[owner];
      group_field <= ctx_field[owner];
      group_symbol <= ctx_symbol[owner];
      starved <= 1'b0;
    end else begin
      starved <= (state == DECODE_RUN) && (skip == 6'd0) && blocked_bits && !prefetch_valid
                 && !read_inflight && !word_available && !abort_owner && !selectors_done;

      if (own_end) begin
        state <= DECODE_IDLE;
      end else if (emit_error) begin
        state <= DECODE_STOP;
      end

      // prefetch
      if (read_issue) begin
        read_ptr <= read_ptr + 6'd1;
        read_inflight <= 1'b1;
        read_end <= end_valid[own] && (read_ptr == end_ptr[own]);
        read_bits <= (end_valid[own] && (read_ptr == end_ptr[own])) ? {end_bytes[own], 3'd0} : 7'd64;
        if (end_valid[own] && (read_ptr == end_ptr[own])) begin
          read_done <= 1'b1;
        end
      end else begin
        read_inflight <= 1'b0;
      end
      if (read_inflight) begin
        prefetch_valid <= 1'b1;
        prefetch_bits <= read_bits;
        prefetch_end <= read_end;
      end else if (merge) begin
        prefetch_valid <= 1'b0;
      end

      // window
      count <= count_next;
      if (merge && prefetch_end) begin
        end_in_window <= 1'b1;
      end
      bit_offset <= bit_sum[5:0];
      if (crossing) begin
        word_position <= word_position + 6'd1;
      end
      consume <= crossing;
      consume_slot <= own;
      if (skipping) begin
        skip <= skip - {1'b0, skip_amount};
      end

      // symbols of a group and its selector position
      if (step) begin
        if (group_symbol == 6'd49) begin
          group_symbol <= '0;
          group <= group + 11'd1;
          if (group_field == 5'd20) begin
            group_field <= '0;
            group_word <= group_word + 6'd1;
          end else begin
            group_field <= group_field + 5'd1;
          end
        end else begin
          group_symbol <= group_symbol + 6'd1;
        end
      end
    end
  end

  // group limits of the owner and queue room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selectors_done <= 1'b0;
      last_group_q <= 1'b0;
      space_ok_q <= 1'b0;
    end else begin
      space_ok_q <= ({1'b0, queue_count} + {3'd0, inflight}) <= 6'd14;
      if (sw_start) begin
        selectors_done <= (ctx_group[owner] == nsel[owner]);
        last_group_q <= (ctx_group[owner] + 11'd1 == nsel[owner]);
      end else if (lim_advance) begin
        selectors_done <= (group + 11'd1 == nsel[own]);
        last_group_q <= (group + 11'd2 == nsel[own]);
      end
    end
  end

  // window bits and prefetched word carry no reset
  always_ff @(posedge clk) begin
    if (sw_start) begin
      window <= '0;
      top <= '0;
      lag <= '0;
    end else begin
      window <= merged;
      top <= top_next;
      lag <= shift_amount;
    end
    if (read_inflight) begin
      prefetch <= fifo_rdata;
    end
  end

  // token to the index stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= (step || emit_error) && !(squash && (squash_slot == own)) && !(chunk_end && (chunk_end_slot == own));
    end
  end

  always_ff @(posedge clk) begin
    e3_slot <= own;
    e3_cause <= error_cause;
    e3_length <= length;
    e3_window <= top;
    e3_limit <= hit_limit;
    e3_base <= hit_base;
    e3_table <= table_cur;
    e3_position <= {crossing ? (word_position + 6'd1) : word_position, bit_sum[5:0]};
  end

  // slot contexts on gated clocks
  for (genvar s = 0; s < 4; s++) begin : g_context
    logic save_here;
    logic start_here;

    assign save_here = sw_start && sw_save && (own == 2'(s));
    assign start_here = start_valid && (start_slot == 2'(s));

    bsd_clock_gate u_gate (
      .clk     (clk),
      .enable  (save_here || start_here || !rst_n),
      .scan_en (scan_en),
      .gclk    (ctx_gclk[s])
    );

    logic [10:0] group_q;
    logic [5:0]  word_q;
    logic [4:0]  field_q;
    logic [5:0]  symbol_q;
    logic [5:0]  bitoff_q;
    logic [2:0]  table_q;
    logic [2:0]  next_table_q;
    logic        next_known_q;

    always_ff @(posedge ctx_gclk[s]) begin
      if (!rst_n || start_here) begin
        group_q <= '0;
        word_q <= '0;
        field_q <= '0;
        symbol_q <= '0;
        bitoff_q <= '0;
        table_q <= start_here ? start_table : 3'd0;
        next_table_q <= 3'd0;
        next_known_q <= 1'b0;
      end else begin
        group_q <= group;
        word_q <= group_word;
        field_q <= group_field;
        symbol_q <= group_symbol;
        bitoff_q <= bit_offset;
        table_q <= table_cur;
        next_table_q <= table_next;
        next_known_q <= known_next;
      end
    end

    assign ctx_group[s] = group_q;
    assign ctx_word[s] = word_q;
    assign ctx_field[s] = field_q;
    assign ctx_symbol[s] = symbol_q;
    assign ctx_bitoff[s] = bitoff_q;
    assign ctx_table[s] = table_q;
    assign ctx_next_table[s] = next_table_q;
    assign ctx_next_known[s] = next_known_q;
  end

endmodule
