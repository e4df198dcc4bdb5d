// Canonical code builder

module bsd_tables_order (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         length_in_valid,
  input  logic [8:0]   length_in_symbol,
  input  logic [4:0]   length_in_value,
  input  logic         table_in_done,
  input  logic [2:0]   table_in_index,
  input  logic [8:0]   nsym,
  input  logic         abort,

  output logic         busy,
  output logic         fail,

  output logic         limit_request,
  output logic [5:0]   limit_address,
  output logic [63:0]  limit_data,
  input  logic         limit_grant,

  output logic         order_request,
  output logic [6:0]   order_address,
  output logic [125:0] order_data,
  input  logic         order_grant
);

  localparam int SYMBOLS = 258;
  localparam int GROUPS  = 17;

  logic        length_valid;
  logic [8:0]  length_symbol;
  logic [4:0]  length_value;
  logic        table_done;
  logic [2:0]  table_index;

  // lengths of the table being built
  logic [4:0]  lengths [SYMBOLS];
  logic [SYMBOLS-1:0] present;
  logic [8:0]  count [1:20];
  logic [2:0]  table_number;
  logic        pass_open;

  // limits pass
  logic        limit_active;
  logic [4:0]  limit_length;
  logic [28:0] kraft;
  logic [8:0]  first_index;
  logic [31:0] low_pair;
  logic [8:0]  limit_count;
  logic [28:0] kraft_next;
  logic [31:0] pair;
  logic        limit_stall;

  // symbol order pass
  logic        emit_active;
  logic        emit_loading;
  logic [4:0]  emit_length;
  logic [16*GROUPS-1:0] candidates;
  logic [8:0]  remaining;
  logic [8:0]  emitted;
  logic [3:0]  order_slot;
  logic [4:0]  order_word_index;
  logic [125:0] order_word;
  logic [125:0] order_next;
  logic        emit_push;
  logic        emit_stall;
  logic        emit_last;

  logic [GROUPS-1:0] group_any;
  logic [3:0]  group_first [GROUPS];
  logic [4:0]  first_group;
  logic [8:0]  chosen;
  logic [16*GROUPS-1:0] chosen_mask;
  logic [SYMBOLS-1:0] class_mask;
  logic [8:0]  load_count;
  logic [15:0] symbol_low;
  logic [GROUPS-1:0] symbol_high;
  logic [SYMBOLS-1:0] symbol_write;
  logic        group_seen;
  logic        bit_seen;

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    first_of_16 = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index]) begin
        first_of_16 = 4'(index);
      end
    end
  endfunction

  function automatic logic [4:0] first_of_32(input logic [31:0] bits);
    first_of_32[4] = ~|bits[15:0];
    first_of_32[3:0] = first_of_16(first_of_32[4] ? bits[31:16] : bits[15:0]);
  endfunction

  // register the length stream
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      length_valid <= 1'b0;
      table_done   <= 1'b0;
    end else begin
      length_valid <= length_in_valid;
      table_done   <= table_in_done;
    end
  end

  always_ff @(posedge clk) begin
    length_symbol <= length_in_symbol;
    length_value  <= length_in_value;
    table_index   <= table_in_index;
  end

  // decode the symbol number in two halves
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      symbol_low[index] = (length_symbol[3:0] == 4'(index));
    end
    for (int group = 0; group < GROUPS; group++) begin
      symbol_high[group] = length_valid && (length_symbol[8:4] == 5'(group));
    end
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      symbol_write[symbol] = symbol_high[symbol / 16] && symbol_low[symbol % 16];
    end
  end

  // record each decoded length and count it
  always_ff @(posedge clk) begin
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      if (symbol_write[symbol]) begin
        lengths[symbol] <= length_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      present <= '0;
      for (int length = 1; length <= 20; length++) begin
        count[length] <= 9'd0;
      end
    end else if (pass_open && !limit_active && !emit_active) begin
      present <= '0;
      for (int length = 1; length <= 20; length++) begin
        count[length] <= 9'd0;
      end
    end else if (length_valid) begin
      present             <= present | symbol_write;
      count[length_value] <= count[length_value] + 9'd1;
    end
  end

  // limits and first indices, one length a cycle
  assign limit_count = count[limit_length];
  assign kraft_next  = kraft + (29'(limit_count) << (5'd20 - limit_length));
  assign pair        = {2'b00, first_index, kraft_next[20:0]};
  assign limit_stall = !limit_length[0] && limit_request;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      limit_active  <= 1'b0;
      limit_request <= 1'b0;
      fail          <= 1'b0;
      pass_open     <= 1'b0;
    end else begin
      if (limit_grant) begin
        limit_request <= 1'b0;
      end
      if (table_done) begin
        pass_open    <= 1'b1;
        limit_active <= 1'b1;
        limit_length <= 5'd1;
        kraft        <= 29'd0;
        first_index  <= 9'd0;
        table_number <= table_index;
      end else if (pass_open && !limit_active && !emit_active) begin
        pass_open <= 1'b0;
      end
      if (limit_active && !limit_stall) begin
        kraft        <= kraft_next;
        first_index  <= first_index + limit_count;
        limit_length <= limit_length + 5'd1;
        if (limit_length[0]) begin
          low_pair <= pair;
        end else begin
          limit_request <= 1'b1;
          limit_data    <= {pair, low_pair};
          limit_address <= 6'd10 * 6'(table_number) + 6'((limit_length - 5'd1) >> 1);
        end
        if (limit_length == 5'd20) begin
          limit_active <= 1'b0;
          fail         <= kraft_next > 29'h100000;
        end
      end
    end
  end

  // pick the lowest remaining symbol of the current length
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group]   = |candidates[16*group +: 16];
      group_first[group] = first_of_16(candidates[16*group +: 16]);
    end
    first_group = first_of_32({{(32-GROUPS){1'b0}}, group_any});
    chosen      = {first_group[4:0], group_first[first_group]};
  end

  // isolate the same symbol as a mask, lowest group then lowest bit
  always_comb begin
    group_seen = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      bit_seen = 1'b0;
      for (int index = 0; index < 16; index++) begin
        chosen_mask[16*group + index] = candidates[16*group + index] && !bit_seen && !group_seen;
        bit_seen = bit_seen || candidates[16*group + index];
      end
      group_seen = group_seen || group_any[group];
    end
  end

  // mark the symbols of the next length
  always_comb begin
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      class_mask[symbol] = present[symbol] && (lengths[symbol] == emit_length);
    end
    load_count = count[emit_length];
  end

  // pack 14 symbols a word
  always_comb begin
    order_next = (order_slot == 4'd0) ? 126'd0 : order_word;
    for (int slot = 0; slot < 14; slot++) begin
      if (order_slot == 4'(slot)) begin
        order_next[9*slot +: 9] = chosen;
      end
    end
  end

  assign emit_last  = (emitted == nsym - 9'd1);
  assign emit_push  = (order_slot == 4'd13) || emit_last;
  assign emit_stall = emit_push && order_request;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      emit_active   <= 1'b0;
      emit_loading  <= 1'b0;
      order_request <= 1'b0;
    end else begin
      if (order_grant) begin
        order_request <= 1'b0;
      end
      if (table_done) begin
        emit_active      <= 1'b1;
        emit_loading     <= 1'b1;
        emit_length      <= 5'd1;
        emitted          <= 9'd0;
        order_slot       <= 4'd0;
        order_word_index <= 5'd0;
      end else if (emit_active && emit_loading) begin
        candidates <= {{(16*GROUPS-SYMBOLS){1'b0}}, class_mask};
        remaining  <= load_count;
        if (load_count == 9'd0) begin
          emit_length <= emit_length + 5'd1;
        end else begin
          emit_loading <= 1'b0;
        end
      end else if (emit_active && !emit_stall) begin
        candidates <= candidates & ~chosen_mask;
        order_word <= order_next;
        order_slot <= (order_slot == 4'd13) ? 4'd0 : order_slot + 4'd1;
        emitted    <= emitted + 9'd1;
        remaining  <= remaining - 9'd1;
        if (remaining == 9'd1) begin
          emit_length  <= emit_length + 5'd1;
          emit_loading <= 1'b1;
        end
        if (emit_push) begin
          order_request    <= 1'b1;
          order_data       <= order_next;
          order_address    <= 7'd19 * 7'(table_number) + 7'(order_word_index);
          order_word_index <= order_word_index + 5'd1;
        end
        if (emit_last) begin
          emit_active <= 1'b0;
        end
      end
    end
  end

  assign busy = table_done || pass_open || limit_request || order_request;

endmodule
