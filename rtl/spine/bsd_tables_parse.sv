// Header field parser

module bsd_tables_parse (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [29:0] view,
  input  logic [6:0]  avail,
  input  logic        at_end,
  input  logic [3:0]  stream,
  input  logic        window_loaded,
  output logic [4:0]  take,
  output logic        flush,

  output logic [3:0]  header_stream,
  output logic        header_clear,
  output logic        abort,
  output logic        map_valid,
  output logic [3:0]  map_group,
  output logic [15:0] map_bits,
  output logic        map_done,
  output logic [8:0]  nsym,

  output logic        length_valid,
  output logic [8:0]  length_symbol,
  output logic [4:0]  length_value,
  output logic        table_done,
  output logic [2:0]  table_index,
  input  logic        order_busy,
  input  logic        order_fail,
  input  logic        list_busy,

  output logic        select_request,
  output logic [5:0]  select_address,
  output logic [62:0] select_data,
  input  logic        select_grant,
  output logic        start_request,
  output logic [20:0] start_data,
  input  logic        start_grant,

  output logic        idle
);

  typedef enum logic [3:0] {
    IDLE,
    MAP_TOP,
    MAP_GROUP,
    GROUPS,
    COUNT,
    SELECT,
    CURRENT,
    LENGTH,
    FINISH,
    FAIL,
    START
  } state_t;

  localparam int MAX_SELECTORS = 1311;
  localparam int STEPS         = 15;

  state_t      state;
  logic [15:0] in_use16;
  logic [8:0]  n_in_use;
  logic [2:0]  groups;
  logic [10:0] n_selectors;
  logic [10:0] select_index;
  logic [4:0]  select_slot;
  logic [5:0]  select_word_address;
  logic [62:0] select_word;
  logic [2:0]  mtf [6];
  logic [4:0]  current;
  logic [8:0]  symbol;
  logic [2:0]  table_count;
  logic        drop;

  logic [4:0]  need;
  logic        fits;
  logic        stall;
  logic        fail;
  logic [4:0]  group_count;
  logic [14:0] count_field;
  logic [2:0]  groups_field;
  logic [4:0]  current_field;

  logic [2:0]  ones;
  logic [2:0]  selected;
  logic        select_last;
  logic        select_push;
  logic [62:0] select_next;

  logic signed [6:0] step_value [STEPS + 1];
  logic [3:0]  step_downs [STEPS + 1];
  logic [STEPS:0] step_ok;
  logic [3:0]  step_end;
  logic        step_bad;

  assign header_stream = stream;
  assign nsym          = n_in_use + 9'd2;
  assign idle          = (state == IDLE);
  assign map_bits      = view[29:14];
  assign groups_field  = view[29:27];
  assign count_field   = view[29:15];
  assign current_field = view[29:25];
  assign length_symbol = symbol;
  assign table_index   = table_count;
  assign abort         = (state == FAIL);
  assign start_request = (state == START);
  assign start_data    = drop ? 21'h100000 : {1'b0, n_in_use, n_selectors};

  // count used bytes in a map group
  always_comb begin
    group_count = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      group_count = group_count + 5'(view[14 + bit_index]);
    end
  end

  // unary selector prefix
  always_comb begin
    ones = 3'd6;
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      if (!view[29 - bit_index]) begin
        ones = 3'(bit_index);
      end
    end
    selected = mtf[ones < 3'd6 ? ones : 3'd0];
  end

  // step one code length up to 15 times
  // Each value comes from the count of down steps before it, and the value after the last step is checked
  // in the same cycle, so the start value register never holds a wrapped negative value.
  always_comb begin
    for (int step = 0; step <= STEPS; step++) begin
      step_downs[step] = 4'd0;
      for (int earlier = 0; earlier < step; earlier++) begin
        step_downs[step] = step_downs[step] + 4'(view[28 - 2 * earlier]);
      end
      step_value[step] = 7'(signed'({2'b00, current})) + 7'(step) - 7'(signed'({2'b00, step_downs[step], 1'b0}));
    end
    for (int step = 0; step <= STEPS; step++) begin
      step_ok[step] = (step_value[step] >= 7'sd1) && (step_value[step] <= 7'sd20);
    end
    step_end = 4'(STEPS);
    for (int step = STEPS - 1; step >= 0; step--) begin
      if (!view[29 - 2 * step]) begin
        step_end = 4'(step);
      end
    end
    step_bad = 1'b0;
    for (int step = 0; step <= STEPS; step++) begin
      if (4'(step) <= step_end && !step_ok[step]) begin
        step_bad = 1'b1;
      end
    end
  end

  // bits needed by the field in front of the window
  always_comb begin
    need = 5'd0;
    case (state)
      MAP_TOP:   need = 5'd16;
      MAP_GROUP: need = in_use16[15 - map_group] ? 5'd16 : 5'd0;
      GROUPS:    need = 5'd3;
      COUNT:     need = 5'd15;
      SELECT:    need = (ones < groups) ? 5'(ones) + 5'd1 : 5'(groups);
      CURRENT:   need = 5'd5;
      LENGTH:    need = (step_end == 4'(STEPS)) ? 5'(2 * STEPS) : {step_end, 1'b1};
      default:   need = 5'd0;
    endcase
  end

  assign fits = {2'b00, need} <= avail;

  // decide stall, failure and consumption
  assign select_last = (select_index == n_selectors - 11'd1);
  assign select_push = (select_slot == 5'd20) || select_last;

  always_comb begin
    stall = 1'b0;
    fail  = 1'b0;
    case (state)
      MAP_TOP, MAP_GROUP, GROUPS, COUNT: begin
        stall = !fits && !at_end;
        fail  = !fits && at_end;
        if (fits && state == GROUPS && (groups_field < 3'd2 || groups_field > 3'd6)) begin
          fail = 1'b1;
        end
        if (fits && state == COUNT && (count_field == 15'd0 || count_field > 15'(MAX_SELECTORS))) begin
          fail = 1'b1;
        end
        if (fits && state == MAP_GROUP && map_group == 4'd15 && n_in_use + 9'(need == 5'd16 ? group_count : 5'd0) == 9'd0) begin
          fail = 1'b1;
        end
      end
      SELECT: begin
        stall = (!fits && !at_end) || (select_push && select_request);
        fail  = (!fits && at_end) || (fits && ones >= groups);
      end
      CURRENT: begin
        stall = order_busy || (!fits && !at_end);
        fail  = order_fail || (!order_busy && !fits && at_end) || (!order_busy && fits && (current_field == 5'd0 || current_field > 5'd20));
      end
      LENGTH: begin
        stall = !fits && !at_end;
        fail  = order_fail || (!fits && at_end) || (fits && step_bad);
      end
      FINISH: begin
        fail  = order_fail;
      end
      default: begin
      end
    endcase
  end

  assign take = (stall || fail) ? 5'd0 : need;

  // field outputs
  assign map_valid    = (state == MAP_GROUP) && !stall && !fail && (need == 5'd16);
  assign map_done     = (state == MAP_GROUP) && !stall && !fail && (map_group == 4'd15);
  assign header_clear = (state == IDLE) && window_loaded;
  assign length_valid = (state == LENGTH) && !stall && !fail && (step_end != 4'(STEPS));
  assign length_value = 5'(step_value[step_end]);
  assign table_done   = length_valid && (symbol == nsym - 9'd1);
  assign flush        = (state == START) && start_grant;

  always_comb begin
    select_next = (select_slot == 5'd0) ? 63'd0 : select_word;
    for (int slot = 0; slot < 21; slot++) begin
      if (select_slot == 5'(slot)) begin
        select_next[3*slot +: 3] = selected;
      end
    end
  end

  // walk the header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      select_request <= 1'b0;
      drop           <= 1'b0;
    end else begin
      if (select_grant) begin
        select_request <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (window_loaded) begin
            state       <= MAP_TOP;
            n_in_use    <= 9'd0;
            map_group   <= 4'd0;
            drop        <= 1'b0;
          end
        end
        MAP_TOP: begin
          if (fail) begin
            state <= FAIL;
          end else if (!stall) begin
            in_use16 <= view[29:14];
            state    <= MAP_GROUP;
          end
        end
        MAP_GROUP: begin
          if (fail) begin
            state <= FAIL;
          end else if (!stall) begin
            if (need == 5'd16) begin
              n_in_use <= n_in_use + 9'(group_count);
            end
            map_group <= map_group + 4'd1;
            if (map_group == 4'd15) begin
              state <= GROUPS;
            end
          end
        end
        GROUPS: begin
          if (fail) begin
            state <= FAIL;
          end else if (!stall) begin
            groups <= groups_field;
            state  <= COUNT;
          end
        end
        COUNT: begin
          if (fail) begin
            state <= FAIL;
          end else if (!stall) begin
            n_selectors         <= count_field[10:0];
            select_index        <= 11'd0;
            select_slot         <= 5'd0;
            select_word_address <= 6'd0;
            for (int entry = 0; entry < 6; entry++) begin
              mtf[entry] <= 3'(entry);
            end
            state <= SELECT;
          end
        end
        SELECT: begin
          if (fail) begin
            state <= FAIL;
          end else if (!stall) begin
            for (int entry = 1; entry < 6; entry++) begin
              if (3'(entry) <= ones) begin
                mtf[entry] <= mtf[entry - 1];
              end
            end
            mtf[0]       <= selected;
            select_index <= select_index + 11'd1;
            select_word  <= select_next;
            select_slot  <= (select_slot == 5'd20) ? 5'd0 : select_slot + 5'd1;
            if (select_push) begin
              select_request      <= 1'b1;
              select_data         <= select_next;
              select_address      <= select_word_address;
              select_word_address <= select_word_address + 6'd1;
            end
            if (select_last) begin
              table_count <= 3'd0;
              state       <= CURRENT;
            end
          end
        end
        CURRENT: begin
          if (fail) begin
            state <= FAIL;
          end else if (!stall) begin
            current <= current_field;
            symbol  <= 9'd0;
            state   <= LENGTH;
          end
        end
        LENGTH: begin
          if (fail) begin
            state <= FAIL;
          end else if (!stall) begin
            current <= 5'(step_value[step_end]);
            if (length_valid) begin
              symbol <= symbol + 9'd1;
            end
            if (table_done) begin
              table_count <= table_count + 3'd1;
              state       <= (table_count == groups - 3'd1) ? FINISH : CURRENT;
            end
          end
        end
        FINISH: begin
          if (fail) begin
            state <= FAIL;
          end else if (!order_busy && !list_busy && !select_request) begin
            state <= START;
          end
        end
        FAIL: begin
          select_request <= 1'b0;
          drop           <= 1'b1;
          state          <= START;
        end
        START: begin
          if (start_grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
