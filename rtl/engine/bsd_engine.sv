// Block-sort decode engine

module bsd_engine #(
  parameter int MTF_SHADOWS = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // Scan chains are stitched in layout, so test_mode and scan_in have no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out,

  input  logic          bs_valid,
  input  logic [1:0]    bs_slot,
  input  logic [63:0]   bs_data,
  input  logic          bs_end,
  input  logic [3:0]    bs_bytes,
  output logic [3:0]    bs_credit,

  input  logic          tbl_valid,
  input  logic [1:0]    tbl_slot,
  input  logic [2:0]    tbl_target,
  input  logic [7:0]    tbl_addr,
  input  logic [127:0]  tbl_data,
  output logic          tbl_credit,

  output logic          out_valid,
  output logic [1:0]    out_slot,
  output logic [63:0]   out_data,
  output logic [3:0]    out_bytes,
  output logic          out_last,
  output logic          out_error,
  output logic [3:0]    out_cause,
  input  logic          out_credit,

  input  logic [3:0]    ctl_abort,
  output logic [3:0]    sts_busy,
  output logic          sts_symbol
);

  assign scan_out = 4'd0;

  // port registers
  logic          reset_n;
  logic          bs_valid_q;
  logic [1:0]    bs_slot_q;
  logic [63:0]   bs_data_q;
  logic          bs_end_q;
  logic [3:0]    bs_bytes_q;
  logic          tbl_valid_q;
  logic [1:0]    tbl_slot_q;
  logic [2:0]    tbl_target_q;
  logic [7:0]    tbl_addr_q;
  logic [127:0]  tbl_data_q;
  logic          out_credit_q;
  logic [3:0]    ctl_abort_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bs_valid_q <= 1'b0;
      tbl_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
      ctl_abort_q <= '0;
    end else begin
      bs_valid_q <= bs_valid;
      tbl_valid_q <= tbl_valid;
      out_credit_q <= out_credit;
      ctl_abort_q <= ctl_abort;
    end
  end

  always_ff @(posedge clk) begin
    bs_slot_q <= bs_slot;
    bs_data_q <= bs_data;
    bs_end_q <= bs_end;
    bs_bytes_q <= bs_bytes;
    tbl_slot_q <= tbl_slot;
    tbl_target_q <= tbl_target;
    tbl_addr_q <= tbl_addr;
    tbl_data_q <= tbl_data;
  end

  // unit connections
  logic               fifo_wen;
  logic [6:0]         fifo_waddr;
  logic [63:0]        fifo_wdata;
  logic               fifo_ren;
  logic [6:0]         fifo_raddr;
  logic [63:0]        fifo_rdata;

  logic               start_valid;
  logic [1:0]         start_slot;
  logic [10:0]        start_nsel;
  logic [8:0]         start_ninuse;
  logic               start_drop;
  logic [2:0]         start_table;
  logic               start_now;
  logic [1:0]         start_now_slot;

  logic [1:0]         so_free;
  logic [1:0]         so_wr;
  logic [7:0]         so_waddr;
  logic [127:0]       so_wdata;
  logic               so_wait;
  logic [1:0]         so_rd;
  logic [7:0]         so_raddr;
  logic [127:0]       so_rdata0;
  logic [127:0]       so_rdata1;

  logic               lim_wr;
  logic [7:0]         lim_waddr;
  logic [63:0]        lim_wdata;
  logic               lim_rd;
  logic [7:0]         lim_raddr;
  logic [63:0]        lim_rdata;
  logic               sel_wr;
  logic [7:0]         sel_waddr;
  logic [63:0]        sel_wdata;
  logic               sel_rd;
  logic [7:0]         sel_raddr;
  logic [63:0]        sel_rdata;

  logic               tbl_lst_wr;
  logic [5:0]         tbl_lst_waddr;
  logic [255:0]       tbl_lst_wdata;
  logic               tbl_lst_free;
  logic               lst_ce;
  logic               lst_we;
  logic [5:0]         lst_addr;
  logic [255:0]       lst_wdata;
  logic [255:0]       lst_rdata;

  logic               consume;
  logic [1:0]         consume_slot;
  logic               starved;
  logic               running;
  logic [3:0][5:0]    ctx_bitoff;
  logic               abort_taken;
  logic               abort_owner;
  logic               chunk_end;
  logic [1:0]         chunk_end_slot;
  logic               squash;
  logic [1:0]         squash_slot;
  logic [3:0]         slot_inflight;
  logic               final_sent;
  logic [1:0]         final_slot;
  logic               term_valid;
  logic [1:0]         term_slot;
  logic [3:0]         term_cause;
  logic               term_ack;
  logic               term_any;
  logic [1:0]         owner;
  logic               sw_start;
  logic               sw_save;
  logic [1:0]         sw_old;
  logic [3:0][5:0]    wr_ptr;
  logic [3:0][5:0]    fp;
  logic [3:0]         end_valid;
  logic [3:0]         end_done;
  logic [3:0][5:0]    end_ptr;
  logic [3:0][3:0]    end_bytes;
  logic [3:0][10:0]   nsel;
  logic [3:0][8:0]    eob_sym;

  logic               lim_load;
  logic [2:0]         lim_load_table;
  logic [10:0]        lim_load_group;
  logic [5:0]         lim_load_word;
  logic [4:0]         lim_load_field;
  logic [10:0]        lim_load_nsel;
  logic               lim_advance;
  logic               lim_halt;
  logic [1:0][20:1][20:0] limit_bank;
  logic [1:0][20:1][8:0]  base_bank;
  logic               bank_current;
  logic               ready_cur;
  logic [2:0]         table_cur;
  logic [2:0]         table_next;
  logic               known_next;
  logic [2:0]         lim_load_next_table;
  logic               lim_load_next_known;

  logic               restore_ok;
  logic [4:0]         queue_count;
  logic [2:0]         inflight;
  logic               pipe_empty;
  logic               pause;

  logic               e3_valid;
  logic [1:0]         e3_slot;
  logic [3:0]         e3_cause;
  logic [4:0]         e3_length;
  logic [19:0]        e3_window;
  logic [20:0]        e3_limit;
  logic [8:0]         e3_base;
  logic [2:0]         e3_table;
  logic [11:0]        e3_position;
  logic               e4_valid;
  logic               e5a_valid;
  logic               e5b_valid;

  logic               e6_valid;
  logic [1:0]         e6_slot;
  logic [16:0]        e6_run;
  logic               e6_literal;
  logic [255:0]       e6_mask;
  logic               e6_last;
  logic [3:0]         e6_cause;

  logic               push;
  logic [1:0]         push_slot;
  logic [7:0]         push_run_byte;
  logic [16:0]        push_run;
  logic               push_literal;
  logic [7:0]         push_literal_byte;
  logic               push_last;
  logic [3:0]         push_cause;

  // memories
  bsd_rf_128x64 u_fifo (
    .clk   (clk),
    .wen   (fifo_wen),
    .waddr (fifo_waddr),
    .wdata (fifo_wdata),
    .ren   (fifo_ren),
    .raddr (fifo_raddr),
    .rdata (fifo_rdata)
  );

  // Decode reads win; a table write waits for a cycle without one.
  assign so_free = ~so_rd;

  bsd_ram_256x128 u_symorder0 (
    .clk   (clk),
    .ce    (so_rd[0] || so_wr[0]),
    .we    (so_wr[0]),
    .addr  (so_wr[0] ? so_waddr : so_raddr),
    .wdata (so_wdata),
    .rdata (so_rdata0)
  );

  bsd_ram_256x128 u_symorder1 (
    .clk   (clk),
    .ce    (so_rd[1] || so_wr[1]),
    .we    (so_wr[1]),
    .addr  (so_wr[1] ? so_waddr : so_raddr),
    .wdata (so_wdata),
    .rdata (so_rdata1)
  );

  bsd_ram_256x64 u_limits (
    .clk   (clk),
    .ce    (lim_rd || lim_wr),
    .we    (lim_wr),
    .addr  (lim_wr ? lim_waddr : lim_raddr),
    .wdata (lim_wdata),
    .rdata (lim_rdata)
  );

  bsd_ram_256x64 u_selectors (
    .clk   (clk),
    .ce    (sel_rd || sel_wr),
    .we    (sel_wr),
    .addr  (sel_wr ? sel_waddr : sel_raddr),
    .wdata (sel_wdata),
    .rdata (sel_rdata)
  );

  bsd_ram_64x256 u_lists (
    .clk   (clk),
    .ce    (lst_ce),
    .we    (lst_we),
    .addr  (lst_addr),
    .wdata (lst_wdata),
    .rdata (lst_rdata)
  );

  // slot control and scheduling
  bsd_eng_slots u_slots (
    .clk            (clk),
    .rst_n          (reset_n),
    .bs_valid       (bs_valid_q),
    .bs_slot        (bs_slot_q),
    .bs_data        (bs_data_q),
    .bs_end         (bs_end_q),
    .bs_bytes       (bs_bytes_q),
    .fifo_wen       (fifo_wen),
    .fifo_waddr     (fifo_waddr),
    .fifo_wdata     (fifo_wdata),
    .bs_credit      (bs_credit),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_nsel     (start_nsel),
    .start_ninuse   (start_ninuse),
    .start_drop     (start_drop),
    .start_now      (start_now),
    .start_now_slot (start_now_slot),
    .ctl_abort      (ctl_abort_q),
    .consume        (consume),
    .consume_slot   (consume_slot),
    .starved        (starved),
    .running        (running),
    .ctx_bitoff     (ctx_bitoff),
    .abort_taken    (abort_taken),
    .abort_owner    (abort_owner),
    .chunk_end      (chunk_end),
    .chunk_end_slot (chunk_end_slot),
    .slot_inflight  (slot_inflight),
    .final_sent     (final_sent),
    .final_slot     (final_slot),
    .term_valid     (term_valid),
    .term_slot      (term_slot),
    .term_cause     (term_cause),
    .term_ack       (term_ack),
    .term_any       (term_any),
    .owner          (owner),
    .sw_start       (sw_start),
    .sw_save        (sw_save),
    .sw_old         (sw_old),
    .wr_ptr         (wr_ptr),
    .fp             (fp),
    .end_valid      (end_valid),
    .end_done       (end_done),
    .end_ptr        (end_ptr),
    .end_bytes      (end_bytes),
    .nsel           (nsel),
    .eob_sym        (eob_sym),
    .sts_busy       (sts_busy)
  );

  // table receive buffer
  bsd_eng_tblrx u_tblrx (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .tbl_valid      (tbl_valid_q),
    .tbl_slot       (tbl_slot_q),
    .tbl_target     (tbl_target_q),
    .tbl_addr       (tbl_addr_q),
    .tbl_data       (tbl_data_q),
    .tbl_credit     (tbl_credit),
    .so_free        (so_free),
    .so_wr          (so_wr),
    .so_waddr       (so_waddr),
    .so_wdata       (so_wdata),
    .so_wait        (so_wait),
    .lim_free       (!lim_rd),
    .lim_wr         (lim_wr),
    .lim_waddr      (lim_waddr),
    .lim_wdata      (lim_wdata),
    .sel_free       (!sel_rd),
    .sel_wr         (sel_wr),
    .sel_waddr      (sel_waddr),
    .sel_wdata      (sel_wdata),
    .lst_free       (tbl_lst_free),
    .lst_wr         (tbl_lst_wr),
    .lst_waddr      (tbl_lst_waddr),
    .lst_wdata      (tbl_lst_wdata),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_nsel     (start_nsel),
    .start_ninuse   (start_ninuse),
    .start_drop     (start_drop),
    .start_table    (start_table),
    .start_now      (start_now),
    .start_now_slot (start_now_slot)
  );

  // E1 and E2
  assign inflight = 3'(e3_valid) + 3'(e4_valid) + 3'(e5a_valid) + 3'(e5b_valid) + 3'(e6_valid);
  assign pipe_empty = !(e3_valid || e4_valid || e5a_valid || e5b_valid);
  assign pause = so_wait || term_any;

  bsd_eng_decode u_decode (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .sw_start       (sw_start),
    .sw_save        (sw_save),
    .owner          (owner),
    .running        (running),
    .starved        (starved),
    .ctx_bitoff     (ctx_bitoff),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .start_table    (start_table),
    .fifo_ren       (fifo_ren),
    .fifo_raddr     (fifo_raddr),
    .fifo_rdata     (fifo_rdata),
    .wr_ptr         (wr_ptr),
    .fp             (fp),
    .end_valid      (end_valid),
    .end_ptr        (end_ptr),
    .end_bytes      (end_bytes),
    .nsel           (nsel),
    .consume        (consume),
    .consume_slot   (consume_slot),
    .lim_load       (lim_load),
    .lim_load_table (lim_load_table),
    .lim_load_group (lim_load_group),
    .lim_load_word  (lim_load_word),
    .lim_load_field (lim_load_field),
    .lim_load_nsel  (lim_load_nsel),
    .lim_load_next_table (lim_load_next_table),
    .lim_load_next_known (lim_load_next_known),
    .lim_advance    (lim_advance),
    .lim_halt       (lim_halt),
    .limit_bank     (limit_bank),
    .base_bank      (base_bank),
    .bank_current   (bank_current),
    .ready_cur      (ready_cur),
    .table_cur      (table_cur),
    .table_next     (table_next),
    .known_next     (known_next),
    .restore_ok     (restore_ok),
    .queue_count    (queue_count),
    .inflight       (inflight),
    .pause          (pause),
    .abort_owner    (abort_owner),
    .abort_taken    (abort_taken),
    .squash         (squash),
    .squash_slot    (squash_slot),
    .chunk_end      (chunk_end),
    .chunk_end_slot (chunk_end_slot),
    .e3_valid       (e3_valid),
    .e3_slot        (e3_slot),
    .e3_cause       (e3_cause),
    .e3_length      (e3_length),
    .e3_window      (e3_window),
    .e3_limit       (e3_limit),
    .e3_base        (e3_base),
    .e3_table       (e3_table),
    .e3_position    (e3_position)
  );

  bsd_eng_limits u_banks (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .load       (lim_load),
    .load_slot  (owner),
    .load_table (lim_load_table),
    .load_group (lim_load_group),
    .load_word  (lim_load_word),
    .load_field (lim_load_field),
    .load_nsel  (lim_load_nsel),
    .load_next_table (lim_load_next_table),
    .load_next_known (lim_load_next_known),
    .advance    (lim_advance),
    .halt       (lim_halt),
    .lim_rd     (lim_rd),
    .lim_raddr  (lim_raddr),
    .lim_rdata  (lim_rdata),
    .sel_rd     (sel_rd),
    .sel_raddr  (sel_raddr),
    .sel_rdata  (sel_rdata),
    .limit_bank   (limit_bank),
    .base_bank    (base_bank),
    .bank_current (bank_current),
    .ready_cur  (ready_cur),
    .table_cur  (table_cur),
    .table_next (table_next),
    .known_next (known_next)
  );

  // E3 to E5
  bsd_eng_symbol u_symbol (
    .clk            (clk),
    .rst_n          (reset_n),
    .e3_valid       (e3_valid),
    .e3_slot        (e3_slot),
    .e3_cause       (e3_cause),
    .e3_length      (e3_length),
    .e3_window      (e3_window),
    .e3_limit       (e3_limit),
    .e3_base        (e3_base),
    .e3_table       (e3_table),
    .e3_position    (e3_position),
    .so_rd          (so_rd),
    .so_raddr       (so_raddr),
    .so_rdata0      (so_rdata0),
    .so_rdata1      (so_rdata1),
    .start_valid    (start_valid),
    .start_slot     (start_slot),
    .eob_sym        (eob_sym),
    .end_valid      (end_valid),
    .end_done       (end_done),
    .end_ptr        (end_ptr),
    .end_bytes      (end_bytes),
    .e6_valid       (e6_valid),
    .e6_slot        (e6_slot),
    .e6_run         (e6_run),
    .e6_literal     (e6_literal),
    .e6_mask        (e6_mask),
    .e6_last        (e6_last),
    .e6_cause       (e6_cause),
    .squash         (squash),
    .squash_slot    (squash_slot),
    .chunk_end      (chunk_end),
    .chunk_end_slot (chunk_end_slot),
    .e4_valid_out   (e4_valid),
    .e5a_valid_out  (e5a_valid),
    .e5b_valid_out  (e5b_valid),
    .slot_inflight  (slot_inflight),
    .sts_symbol     (sts_symbol)
  );

  // E6
  bsd_eng_mtf #(
    .MTF_SHADOWS (MTF_SHADOWS)
  ) u_mtf (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .e6_valid          (e6_valid),
    .e6_slot           (e6_slot),
    .e6_run            (e6_run),
    .e6_literal        (e6_literal),
    .e6_mask           (e6_mask),
    .e6_last           (e6_last),
    .e6_cause          (e6_cause),
    .push              (push),
    .push_slot         (push_slot),
    .push_run_byte     (push_run_byte),
    .push_run          (push_run),
    .push_literal      (push_literal),
    .push_literal_byte (push_literal_byte),
    .push_last         (push_last),
    .push_cause        (push_cause),
    .sw_start          (sw_start),
    .sw_save           (sw_save),
    .sw_slot           (owner),
    .sw_old            (sw_old),
    .pipe_empty        (pipe_empty),
    .restore_ok        (restore_ok),
    .lst_ce            (lst_ce),
    .lst_we            (lst_we),
    .lst_addr          (lst_addr),
    .lst_wdata         (lst_wdata),
    .lst_rdata         (lst_rdata),
    .tbl_lst_wr        (tbl_lst_wr),
    .tbl_lst_waddr     (tbl_lst_waddr),
    .tbl_lst_wdata     (tbl_lst_wdata),
    .tbl_lst_free      (tbl_lst_free)
  );

  // E7 and the output port
  bsd_eng_output u_output (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .push              (push),
    .push_slot         (push_slot),
    .push_run_byte     (push_run_byte),
    .push_run          (push_run),
    .push_literal      (push_literal),
    .push_literal_byte (push_literal_byte),
    .push_last         (push_last),
    .push_cause        (push_cause),
    .term_valid        (term_valid),
    .term_slot         (term_slot),
    .term_cause        (term_cause),
    .term_ack          (term_ack),
    .queue_count       (queue_count),
    .out_valid         (out_valid),
    .out_slot          (out_slot),
    .out_data          (out_data),
    .out_bytes         (out_bytes),
    .out_last          (out_last),
    .out_error         (out_error),
    .out_cause         (out_cause),
    .out_credit        (out_credit_q),
    .final_sent        (final_sent),
    .final_slot        (final_slot)
  );

endmodule
