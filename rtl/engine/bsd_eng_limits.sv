// Engine limit banks and table fetch

module bsd_eng_limits (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // control from the decoder
  input  logic               load,
  input  logic [1:0]         load_slot,
  input  logic [2:0]         load_table,
  input  logic [10:0]        load_group,
  input  logic [5:0]         load_word,
  input  logic [4:0]         load_field,
  input  logic [10:0]        load_nsel,
  input  logic [2:0]         load_next_table,
  input  logic               load_next_known,
  input  logic               advance,
  input  logic               halt,

  // limit and selector SRAM reads
  output logic               lim_rd,
  output logic [7:0]         lim_raddr,
  // The two pad bits of each (base, limit) pair are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        lim_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               sel_rd,
  output logic [7:0]         sel_raddr,
  input  logic [63:0]        sel_rdata,

  // both banks and the one in use
  output logic [1:0][20:1][20:0] limit_bank,
  output logic [1:0][20:1][8:0]  base_bank,
  output logic               bank_current,
  output logic               ready_cur,
  output logic [2:0]         table_cur,
  output logic [2:0]         table_next,
  output logic               known_next
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_SELECT,
    FETCH_SELECT_WAIT,
    FETCH_LIMITS
  } fetch_state_t;

  // bank registers, word k of a bank holds lengths 2k+1 and 2k+2
  logic [1:0][9:0][1:0][20:0] bank_limit;
  logic [1:0][9:0][1:0][8:0]  bank_base;
  logic [1:0][9:0]            bank_gclk;

  logic [1:0]       ready;
  logic [1:0]       filling;
  logic [1:0]       known;
  logic             advanced;
  logic [1:0][2:0]  bank_table;
  logic             current;

  fetch_state_t     state;
  logic [1:0]       slot;
  logic [10:0]      nsel;
  logic [10:0]      fetch_group;
  logic [5:0]       fetch_word;
  logic [4:0]       fetch_field;
  logic [2:0]       fetch_table;
  logic             fetch_bank;
  logic [3:0]       fetch_index;

  logic             capture;
  logic             capture_bank;
  logic [3:0]       capture_index;
  logic             capture_last;

  logic [6:0]       table_base;

  // start the fetch of the following group into the free bank
  logic             next_wanted;

  assign next_wanted = (fetch_group < nsel) && !filling[~current];

  logic [2:0]       read_table;
  logic [1:0]       read_slot;

  // The first word of a switched-in table is read in the cycle of the load command.
  assign read_table = load ? load_table : fetch_table;
  assign read_slot = load ? load_slot : slot;

  always_comb begin
    case (read_table)
      3'd0: table_base = 7'd0;
      3'd1: table_base = 7'd10;
      3'd2: table_base = 7'd20;
      3'd3: table_base = 7'd30;
      3'd4: table_base = 7'd40;
      default: table_base = 7'd50;
    endcase
  end

  assign lim_rd = (state == FETCH_LIMITS) || (load && !halt);
  assign lim_raddr = {read_slot, 6'(table_base + 7'(load ? 4'd0 : fetch_index))};
  assign sel_rd = (state == FETCH_SELECT);
  assign sel_raddr = {slot, fetch_word};

  // fetch sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FETCH_IDLE;
      ready <= '0;
      filling <= '0;
      known <= '0;
      advanced <= 1'b0;
      current <= 1'b0;
      capture <= 1'b0;
      slot <= '0;
      nsel <= '0;
      fetch_group <= '0;
      fetch_word <= '0;
      fetch_field <= '0;
      fetch_table <= '0;
      fetch_bank <= 1'b0;
      fetch_index <= '0;
      bank_table <= '0;
      capture_bank <= 1'b0;
      capture_index <= '0;
      capture_last <= 1'b0;
    end else if (halt) begin
      state <= FETCH_IDLE;
      ready <= '0;
      filling <= '0;
      known <= '0;
      advanced <= 1'b0;
      capture <= 1'b0;
    end else if (load) begin
      state <= FETCH_LIMITS;
      ready <= '0;
      filling <= 2'b01;
      known <= {load_next_known, 1'b1};
      advanced <= 1'b0;
      current <= 1'b0;
      capture <= 1'b1;
      capture_bank <= 1'b0;
      capture_index <= '0;
      capture_last <= 1'b0;
      slot <= load_slot;
      nsel <= load_nsel;
      fetch_group <= load_group;
      fetch_word <= load_word;
      fetch_field <= load_field;
      fetch_table <= load_table;
      fetch_bank <= 1'b0;
      fetch_index <= 4'd1;
      bank_table[0] <= load_table;
      bank_table[1] <= load_next_table;
    end else begin
      // capture one limit word a cycle after its read
      capture <= lim_rd;
      capture_bank <= fetch_bank;
      capture_index <= fetch_index;
      capture_last <= lim_rd && (fetch_index == 4'd9);
      if (capture && capture_last) begin
        ready[capture_bank] <= 1'b1;
      end

      // The bank in use turns at once; the bank left behind is released a cycle later, so
      // the Huffman step drives only the one flop.
      advanced <= advance;
      if (advance) begin
        current <= ~current;
      end
      if (advanced) begin
        ready[~current] <= 1'b0;
        filling[~current] <= 1'b0;
        known[~current] <= 1'b0;
      end

      case (state)
        FETCH_IDLE: begin
          if (next_wanted && !advanced) begin
            fetch_bank <= ~current;
            filling[~current] <= 1'b1;
            // A table number saved with the slot context needs no selector read.
            if (known[~current]) begin
              state <= FETCH_LIMITS;
              fetch_index <= '0;
              fetch_table <= bank_table[~current];
              fetch_group <= fetch_group + 11'd1;
              if (fetch_field == 5'd20) begin
                fetch_field <= '0;
                fetch_word <= fetch_word + 6'd1;
              end else begin
                fetch_field <= fetch_field + 5'd1;
              end
            end else begin
              state <= FETCH_SELECT;
            end
          end
        end
        FETCH_SELECT: begin
          state <= FETCH_SELECT_WAIT;
        end
        FETCH_SELECT_WAIT: begin
          state <= FETCH_LIMITS;
          fetch_index <= '0;
          fetch_table <= sel_rdata[3*fetch_field +: 3];
          bank_table[fetch_bank] <= sel_rdata[3*fetch_field +: 3];
          known[fetch_bank] <= 1'b1;
          fetch_group <= fetch_group + 11'd1;
          if (fetch_field == 5'd20) begin
            fetch_field <= '0;
            fetch_word <= fetch_word + 6'd1;
          end else begin
            fetch_field <= fetch_field + 5'd1;
          end
        end
        FETCH_LIMITS: begin
          fetch_index <= fetch_index + 4'd1;
          if (fetch_index == 4'd9) begin
            state <= FETCH_IDLE;
          end
        end
        default: begin
          state <= FETCH_IDLE;
        end
      endcase
    end
  end

  // bank words on gated clocks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 10; k++) begin : g_word
      bsd_clock_gate u_gate (
        .clk     (clk),
        .enable  (capture && (capture_bank == 1'(b)) && (capture_index == 4'(k))),
        .scan_en (scan_en),
        .gclk    (bank_gclk[b][k])
      );

      logic [1:0][20:0] limit_q;
      logic [1:0][8:0]  base_q;

      always_ff @(posedge bank_gclk[b][k]) begin
        limit_q[0] <= lim_rdata[20:0];
        base_q[0] <= lim_rdata[29:21];
        limit_q[1] <= lim_rdata[52:32];
        base_q[1] <= lim_rdata[61:53];
      end

      assign bank_limit[b][k] = limit_q;
      assign bank_base[b][k] = base_q;
    end
  end

  // Both banks go to the Huffman step, which compares with each and picks the hits
  // afterwards, so the bank select is not in front of the comparators.
  for (genvar b = 0; b < 2; b++) begin : g_present
    for (genvar length = 1; length <= 20; length++) begin : g_length
      assign limit_bank[b][length] = bank_limit[b][(length-1)/2][(length-1)%2];
      assign base_bank[b][length] = bank_base[b][(length-1)/2][(length-1)%2];
    end
  end

  assign bank_current = current;

  assign ready_cur = ready[current];
  assign table_cur = bank_table[current];
  assign table_next = bank_table[~current];
  assign known_next = known[~current] && !advanced;

endmodule
