// Engine symbol index, lookup and zero runs

module bsd_eng_symbol (
  input  logic               clk,
  input  logic               rst_n,

  // token from the Huffman step
  input  logic               e3_valid,
  input  logic [1:0]         e3_slot,
  input  logic [3:0]         e3_cause,
  input  logic [4:0]         e3_length,
  input  logic [19:0]        e3_window,
  input  logic [20:0]        e3_limit,
  input  logic [8:0]         e3_base,
  input  logic [2:0]         e3_table,
  input  logic [11:0]        e3_position,

  // symbol-order reads
  output logic [1:0]         so_rd,
  output logic [7:0]         so_raddr,
  input  logic [127:0]       so_rdata0,
  input  logic [127:0]       so_rdata1,

  // slot state
  input  logic               start_valid,
  input  logic [1:0]         start_slot,
  input  logic [3:0][8:0]    eob_sym,
  input  logic [3:0]         end_valid,
  input  logic [3:0]         end_done,
  input  logic [3:0][5:0]    end_ptr,
  input  logic [3:0][3:0]    end_bytes,

  // token to the move-to-front stage
  output logic               e6_valid,
  output logic [1:0]         e6_slot,
  output logic [16:0]        e6_run,
  output logic               e6_literal,
  output logic [255:0]       e6_mask,
  output logic               e6_last,
  output logic [3:0]         e6_cause,

  output logic               squash,
  output logic [1:0]         squash_slot,
  output logic               chunk_end,
  output logic [1:0]         chunk_end_slot,
  output logic               e4_valid_out,
  output logic               e5a_valid_out,
  output logic               e5b_valid_out,
  output logic [3:0]         slot_inflight,
  output logic               sts_symbol
);

  localparam logic [3:0] CAUSE_EXTRA_DATA = 4'd5;
  localparam logic [3:0] CAUSE_OVERSIZE   = 4'd6;
  localparam logic [16:0] CHUNK_BYTES     = 17'd65536;

  // E4 registers
  logic          e4_valid;
  logic [1:0]    e4_slot;
  logic [3:0]    e4_cause;
  logic [8:0]    e4_index;
  logic [2:0]    e4_table;
  logic [11:0]   e4_position;

  // E5a registers
  logic          e5a_valid;
  logic [1:0]    e5a_slot;
  logic [3:0]    e5a_cause;
  logic [3:0]    e5a_lane;
  logic [11:0]   e5a_position;

  // E5b registers
  logic          e5b_valid;
  logic [1:0]    e5b_slot;
  logic [3:0]    e5b_cause;
  logic [8:0]    e5b_symbol;
  logic [11:0]   e5b_position;

  // Each slot keeps its pending run, the run weight and the slack, which is 65,536 less the
  // bytes written and the pending run. The state of the next E5b token's slot is read a
  // cycle early into E5b registers, so E5b starts from flops.
  logic [3:0][16:0] run_value;
  logic [3:0][4:0]  run_weight;
  logic [3:0][16:0] run_slack;
  logic [16:0]      new_run;
  logic [4:0]       new_weight;
  logic [16:0]      new_slack;
  logic [16:0]      e5b_run;
  logic [4:0]       e5b_weight;
  logic [16:0]      e5b_slack;
  logic [8:0]       e5b_eob;

  logic [20:0]   offset_full;
  logic [8:0]    offset_shifted;
  logic [8:0]    index;

  logic [4:0]    quotient;
  logic [3:0]    remainder;
  logic [6:0]    table_start;

  logic [127:0]  order_word;
  logic [8:0]    symbol;

  logic          is_error;
  logic          is_run;
  logic          is_eob;
  logic          is_literal;
  logic [16:0]   room;
  logic          run_over;
  logic          literal_over;
  logic [16:0]   run_add;
  logic [16:0]   slack_above;
  logic [11:0]   end_position;
  logic [11:0]   bits_left;
  logic          extra;
  logic          final_token;
  logic          emit;
  logic [16:0]   emit_run;
  logic          emit_literal;
  logic [3:0]    emit_cause;

  // E3: index in the table's symbol order
  assign offset_full = {1'b0, e3_window} - e3_limit;
  assign offset_shifted = 9'(offset_full >> (5'd20 - e3_length));
  assign index = e3_base + offset_shifted;

  // E4: word and lane of the symbol, fourteen symbols a word
  // count the multiples of 14 not above the index, then take the remainder
  always_comb begin
    quotient = 5'd0;
    for (int k = 1; k <= 18; k++) begin
      quotient = quotient + 5'(e4_index >= 9'(14 * k));
    end
  end

  assign remainder = 4'(e4_index - ({4'd0, quotient} * 9'd14));

  always_comb begin
    case (e4_table)
      3'd0: table_start = 7'd0;
      3'd1: table_start = 7'd19;
      3'd2: table_start = 7'd38;
      3'd3: table_start = 7'd57;
      3'd4: table_start = 7'd76;
      default: table_start = 7'd95;
    endcase
  end

  always_comb begin
    so_rd = 2'b00;
    so_rd[e4_slot[0]] = e4_valid && (e4_cause == 4'd0);
  end

  assign so_raddr = {e4_slot[1], table_start + {2'd0, quotient}};

  // E5a: pick the symbol out of the word read
  assign order_word = e5a_slot[0] ? so_rdata1 : so_rdata0;
  assign symbol = order_word[9*e5a_lane +: 9];

  // E5b: classify the symbol
  assign is_error = e5b_valid && (e5b_cause != 4'd0);
  assign is_run = e5b_valid && !is_error && (e5b_symbol[8:1] == 8'd0);
  assign is_eob = e5b_valid && !is_error && (e5b_symbol == e5b_eob);
  assign is_literal = e5b_valid && !is_error && !is_run && !is_eob;

  // add the run weight, twice for RUNB
  assign run_add = (e5b_weight > 5'd15) ? 17'd0 : (e5b_symbol[0] ? (17'd2 << e5b_weight) : (17'd1 << e5b_weight));
  assign room = e5b_slack + e5b_run;

  // bits between the end of the symbol and the end mark
  assign end_position = {end_ptr[e5b_slot], 6'd0} + {5'd0, end_bytes[e5b_slot], 3'd0};
  assign bits_left = end_position - e5b_position;
  assign extra = !(end_valid[e5b_slot] || end_done[e5b_slot]) || (bits_left >= 12'd8);

  // A run symbol that takes the chunk past 65,536 bytes ends it at once, so a pending run
  // always fits and only a literal can overflow after it. The run overflows when the slack
  // has no bit at or above the weight added.
  assign slack_above = e5b_slack >> (e5b_weight + {4'd0, e5b_symbol[0]});
  assign run_over = (e5b_weight > 5'd15) || (slack_above == 17'd0);
  assign literal_over = (e5b_slack == 17'd0);

  always_comb begin
    emit = 1'b0;
    emit_run = e5b_run;
    emit_literal = 1'b0;
    emit_cause = 4'd0;
    final_token = 1'b0;
    if (is_error) begin
      emit = 1'b1;
      emit_run = 17'd0;
      emit_cause = e5b_cause;
      final_token = 1'b1;
    end else if (is_run) begin
      if (run_over) begin
        emit = 1'b1;
        emit_run = room;
        emit_cause = CAUSE_OVERSIZE;
        final_token = 1'b1;
      end
    end else if (is_eob) begin
      emit = 1'b1;
      final_token = 1'b1;
      if (extra) begin
        emit_cause = CAUSE_EXTRA_DATA;
      end
    end else if (is_literal) begin
      emit = 1'b1;
      if (literal_over) begin
        emit_cause = CAUSE_OVERSIZE;
        final_token = 1'b1;
      end else begin
        emit_literal = 1'b1;
      end
    end
  end

  // The final token clears the stages behind it at once. The rest of the engine sees the
  // chunk end a cycle later, from a flop.
  assign squash = final_token;
  assign squash_slot = e5b_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_end <= 1'b0;
      chunk_end_slot <= '0;
    end else begin
      chunk_end <= final_token;
      chunk_end_slot <= e5b_slot;
    end
  end

  // stage valids, cleared behind a chunk end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e5a_valid <= 1'b0;
      e5b_valid <= 1'b0;
      e6_valid <= 1'b0;
      sts_symbol <= 1'b0;
    end else begin
      e4_valid <= e3_valid && !final_token;
      e5a_valid <= e4_valid && !final_token;
      e5b_valid <= e5a_valid && !final_token;
      e6_valid <= emit;
      sts_symbol <= e5b_valid && !is_error;
    end
  end

  // Entries 0 to i of the list move for MTF index i = symbol - 1. The mask is registered
  // here, zero unless a literal goes out, so E6 starts from one flop per entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_mask <= '0;
    end else begin
      for (int k = 0; k < 256; k++) begin
        e6_mask[k] <= emit_literal && (9'(k) < e5b_symbol);
      end
    end
  end

  // stage data
  always_ff @(posedge clk) begin
    e4_slot <= e3_slot;
    e4_cause <= e3_cause;
    e4_index <= index;
    e4_table <= e3_table;
    e4_position <= e3_position;

    e5a_slot <= e4_slot;
    e5a_cause <= e4_cause;
    e5a_lane <= remainder;
    e5a_position <= e4_position;

    e5b_slot <= e5a_slot;
    e5b_cause <= e5a_cause;
    e5b_symbol <= symbol;
    e5b_position <= e5a_position;

    e6_slot <= e5b_slot;
    e6_run <= emit_run;
    e6_literal <= emit_literal;
    e6_last <= final_token;
    e6_cause <= emit_cause;
  end

  // run state of the E5b slot after this token
  always_comb begin
    new_run = e5b_run;
    new_weight = e5b_weight;
    new_slack = e5b_slack;
    if (final_token) begin
      new_run = '0;
      new_weight = '0;
      new_slack = CHUNK_BYTES;
    end else if (is_run) begin
      new_run = e5b_run + run_add;
      new_weight = e5b_weight + 5'd1;
      new_slack = e5b_slack - run_add;
    end else if (is_literal) begin
      new_run = '0;
      new_weight = '0;
      new_slack = e5b_slack - 17'd1;
    end
  end

  // per-slot run state, cleared at START too because a slot ended by a termination never
  // passes a final token through here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_value <= '0;
      run_weight <= '0;
      run_slack <= {4{CHUNK_BYTES}};
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (start_valid && (start_slot == 2'(s))) begin
          run_value[s] <= '0;
          run_weight[s] <= '0;
          run_slack[s] <= CHUNK_BYTES;
        end else if (e5b_valid && (e5b_slot == 2'(s))) begin
          run_value[s] <= new_run;
          run_weight[s] <= new_weight;
          run_slack[s] <= new_slack;
        end
      end
    end
  end

  // read the next token's slot ahead, forwarding the state this token leaves
  always_ff @(posedge clk) begin
    if (e5b_valid && (e5a_slot == e5b_slot)) begin
      e5b_run <= new_run;
      e5b_weight <= new_weight;
      e5b_slack <= new_slack;
    end else begin
      e5b_run <= run_value[e5a_slot];
      e5b_weight <= run_weight[e5a_slot];
      e5b_slack <= run_slack[e5a_slot];
    end
    e5b_eob <= eob_sym[e5a_slot];
  end

  assign e4_valid_out = e4_valid;
  assign e5a_valid_out = e5a_valid;
  assign e5b_valid_out = e5b_valid;

  always_comb begin
    slot_inflight = '0;
    if (e3_valid) begin
      slot_inflight[e3_slot] = 1'b1;
    end
    if (e4_valid) begin
      slot_inflight[e4_slot] = 1'b1;
    end
    if (e5a_valid) begin
      slot_inflight[e5a_slot] = 1'b1;
    end
    if (e5b_valid) begin
      slot_inflight[e5b_slot] = 1'b1;
    end
    if (e6_valid) begin
      slot_inflight[e6_slot] = 1'b1;
    end
  end

endmodule
