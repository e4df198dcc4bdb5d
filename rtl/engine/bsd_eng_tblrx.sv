// Engine table receive buffer

module bsd_eng_tblrx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          tbl_valid,
  input  logic [1:0]    tbl_slot,
  input  logic [2:0]    tbl_target,
  input  logic [7:0]    tbl_addr,
  input  logic [127:0]  tbl_data,
  output logic          tbl_credit,

  // symbol-order writes
  input  logic [1:0]    so_free,
  output logic [1:0]    so_wr,
  output logic [7:0]    so_waddr,
  output logic [127:0]  so_wdata,
  output logic          so_wait,

  // limit and selector writes
  input  logic          lim_free,
  output logic          lim_wr,
  output logic [7:0]    lim_waddr,
  output logic [63:0]   lim_wdata,
  input  logic          sel_free,
  output logic          sel_wr,
  output logic [7:0]    sel_waddr,
  output logic [63:0]   sel_wdata,

  // saved-list writes
  input  logic          lst_free,
  output logic          lst_wr,
  output logic [5:0]    lst_waddr,
  output logic [255:0]  lst_wdata,

  // chunk start
  output logic          start_valid,
  output logic [1:0]    start_slot,
  output logic [10:0]   start_nsel,
  output logic [8:0]    start_ninuse,
  output logic          start_drop,
  output logic [2:0]    start_table,
  output logic          start_now,
  output logic [1:0]    start_now_slot
);

  localparam int DEPTH = 8;

  localparam logic [2:0] TARGET_SYMORDER  = 3'd0;
  localparam logic [2:0] TARGET_LIMITS    = 3'd1;
  localparam logic [2:0] TARGET_SELECTORS = 3'd2;
  localparam logic [2:0] TARGET_LIST      = 3'd3;
  localparam logic [2:0] TARGET_START     = 3'd4;

  logic [DEPTH-1:0][1:0]   entry_slot;
  logic [DEPTH-1:0][2:0]   entry_target;
  logic [DEPTH-1:0][7:0]   entry_addr;
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0]        entry_gclk;

  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [3:0]   count;

  logic [1:0]   head_slot;
  logic [2:0]   head_target;
  logic [7:0]   head_addr;
  logic [127:0] head_data;
  logic         head_valid;
  logic         pop;

  logic [127:0]    list_low;
  logic [3:0][2:0] first_table;

  // buffer entries, each on its own gated clock
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    bsd_clock_gate u_gate (
      .clk     (clk),
      .enable  (tbl_valid && (write_ptr == 3'(e))),
      .scan_en (scan_en),
      .gclk    (entry_gclk[e])
    );

    logic [1:0]   slot_q;
    logic [2:0]   target_q;
    logic [7:0]   addr_q;
    logic [127:0] data_q;

    always_ff @(posedge entry_gclk[e]) begin
      slot_q <= tbl_slot;
      target_q <= tbl_target;
      addr_q <= tbl_addr;
      data_q <= tbl_data;
    end

    assign entry_slot[e] = slot_q;
    assign entry_target[e] = target_q;
    assign entry_addr[e] = addr_q;
    assign entry_data[e] = data_q;
  end

  assign head_valid = (count != 4'd0);
  assign head_slot = entry_slot[read_ptr];
  assign head_target = entry_target[read_ptr];
  assign head_addr = entry_addr[read_ptr];
  assign head_data = entry_data[read_ptr];

  // write the head entry when its memory has a free cycle
  always_comb begin
    so_wr = 2'b00;
    lim_wr = 1'b0;
    sel_wr = 1'b0;
    lst_wr = 1'b0;
    pop = 1'b0;
    if (head_valid) begin
      case (head_target)
        TARGET_SYMORDER: begin
          if (so_free[head_slot[0]]) begin
            so_wr[head_slot[0]] = 1'b1;
            pop = 1'b1;
          end
        end
        TARGET_LIMITS: begin
          lim_wr = lim_free;
          pop = lim_free;
        end
        TARGET_SELECTORS: begin
          sel_wr = sel_free;
          pop = sel_free;
        end
        TARGET_LIST: begin
          if (!head_addr[0]) begin
            pop = 1'b1;
          end else begin
            lst_wr = lst_free;
            pop = lst_free;
          end
        end
        default: begin
          pop = 1'b1;
        end
      endcase
    end
  end

  assign so_waddr = {head_slot[1], head_addr[6:0]};
  assign so_wdata = head_data;
  assign lim_waddr = {head_slot, head_addr[5:0]};
  assign lim_wdata = head_data[63:0];
  assign sel_waddr = {head_slot, head_addr[5:0]};
  assign sel_wdata = head_data[63:0];
  assign lst_waddr = {1'b0, head_slot, head_addr[3:1]};
  assign lst_wdata = {head_data, list_low};

  // pointers, credits and the held list half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      tbl_credit <= 1'b0;
      so_wait <= 1'b0;
      first_table <= '0;
    end else begin
      if (tbl_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, tbl_valid} - {3'd0, pop};
      tbl_credit <= pop;
      so_wait <= head_valid && (head_target == TARGET_SYMORDER) && !pop;
      if (pop && (head_target == TARGET_SELECTORS) && (head_addr == 8'd0)) begin
        first_table[head_slot] <= head_data[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && (head_target == TARGET_LIST) && !head_addr[0]) begin
      list_low <= head_data;
    end
  end

  // START leaves the buffer after every earlier entry of its slot
  assign start_now = pop && (head_target == TARGET_START);
  assign start_now_slot = head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= start_now;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      start_slot <= head_slot;
      start_nsel <= head_data[10:0];
      start_ninuse <= head_data[19:11];
      start_drop <= head_data[20];
      start_table <= first_table[head_slot];
    end
  end

endmodule
