// Cluster testbench

`timescale 1ns/1ps

module bsd_cluster_tb;

  localparam int STIM_LINES = 1 << 17;
  localparam int EXPECT_LINES = 4096;
  localparam int BYTES_LINES = 1 << 17;
  localparam int MAX_CHUNKS = 2048;
  localparam int MAX_ENTRIES = 512;
  localparam int MAX_FAILURES = 10;

  localparam logic [31:0] CHUNK_MARK = 32'h43484E4B;
  localparam logic [31:0] END_MARK = 32'h454E4421;
  localparam logic [15:0] EXPECT_MARK = 16'h4558;
  localparam logic [31:0] BYTES_MARK = 32'h42595445;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_SNS_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_OT_THRESH = 16'h000C;
  localparam logic [15:0] ADDR_TEMP = 16'h0010;
  localparam logic [15:0] ADDR_OT_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_ERR_STATUS = 16'h0100;
  localparam logic [15:0] ADDR_ERR_CAUSE = 16'h0104;
  localparam logic [15:0] ADDR_CHUNKS = 16'h0108;
  localparam logic [15:0] ADDR_ERRORS = 16'h010C;
  localparam logic [15:0] ADDR_SYMBOLS = 16'h0110;
  localparam logic [15:0] ADDR_ABORT = 16'h0114;
  localparam logic [15:0] ADDR_SLOT_BUSY = 16'h0118;
  localparam logic [15:0] ADDR_TEST_CTRL = 16'h0120;

  localparam logic [31:0] ID_VALUE = 32'h42534401;
  localparam logic [31:0] ERROR_RESPONSE = 32'hFFFF_FFFF;
  localparam int CAUSE_ABORTED = 8;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int REG_RESET_CYCLES = 4;

  // Ports of the design
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  logic seg_valid = 1'b0;
  wire seg_ready;
  logic [127:0] seg_data = '0;
  logic [3:0] seg_stream = '0;
  logic seg_header = 1'b0;
  logic seg_last = 1'b0;
  logic seg_end = 1'b0;
  logic [3:0] seg_bytes = '0;
  wire [15:0] seg_space;
  wire [15:0] seg_hdr_space;

  wire wr_valid;
  logic wr_ready = 1'b0;
  wire [255:0] wr_data;
  wire [31:0] wr_strb;
  wire [3:0] wr_stream;
  wire [15:0] wr_offset;
  wire wr_last;
  wire [31:0] wr_crc;
  wire wr_error;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wire ot_alarm;

  bsd_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .seg_stream(seg_stream),
    .seg_header(seg_header),
    .seg_last(seg_last),
    .seg_end(seg_end),
    .seg_bytes(seg_bytes),
    .seg_space(seg_space),
    .seg_hdr_space(seg_hdr_space),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_strb(wr_strb),
    .wr_stream(wr_stream),
    .wr_offset(wr_offset),
    .wr_last(wr_last),
    .wr_crc(wr_crc),
    .wr_error(wr_error),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .ot_alarm(ot_alarm)
  );

  // Run settings
  real period_ns = 1.111;
  string test_name = "basic";
  string case_name = "basic";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  int failures = 0;
  longint unsigned cycle = 0;
  longint unsigned reg_cycle = 0;
  longint unsigned run_limit_cycles = 400000;

  // Case contents
  logic [127:0] stim_mem [STIM_LINES];
  logic [127:0] expect_mem [EXPECT_LINES];
  logic [127:0] bytes_mem [BYTES_LINES];
  int chunk_count = 0;
  int chunk_stream [MAX_CHUNKS];
  int chunk_header_bytes [MAX_CHUNKS];
  int chunk_body_bytes [MAX_CHUNKS];
  int chunk_header_line [MAX_CHUNKS];
  int chunk_body_line [MAX_CHUNKS];
  int expect_cause [MAX_CHUNKS];
  bit expect_error [MAX_CHUNKS];
  int expect_bytes [MAX_CHUNKS];
  int expect_symbols [MAX_CHUNKS];
  logic [31:0] expect_crc [MAX_CHUNKS];
  int expect_first_line [MAX_CHUNKS];

  // Per-stream schedule: chunk index and mode of each entry (0 normal, 1 aborted by the bench)
  int sched_chunk [16][MAX_ENTRIES];
  int sched_mode [16][MAX_ENTRIES];
  int sched_count [16];

  // Parser settings
  bit traffic_on = 1'b0;
  bit seg_gaps = 1'b0;
  int seg_gap_percent = 0;
  int seg_max_beats = 4;
  bit seg_random_size = 1'b0;
  bit seg_pairs = 1'b0;
  bit wr_backpressure = 1'b0;
  int wr_stall_percent = 0;
  int body_pause_min = 0;
  int body_pause_max = 0;

  // Parser state
  int send_pos [16];
  int send_phase [16];
  int body_sent [16];
  longint unsigned body_next_cycle [16];
  bit hdr_gate [16];
  bit hold_body [16];
  bit hold_active [16];
  int par_stream = -1;
  bit par_header = 1'b0;
  int par_line = 0;
  int par_beats_left = 0;
  int par_last_bytes = 16;
  bit par_end = 1'b0;
  bit seg_xfer_pending = 1'b0;
  int par_gap_left = 0;
  int rr_next = 0;
  int pair_stream = -1;
  int pairs_sent = 0;
  longint unsigned seg_beats_moved = 0;
  longint unsigned first_seg_cycle = 0;
  bit first_seg_seen = 1'b0;
  longint unsigned last_progress_cycle = 0;
  int seg_ready_low_run = 0;
  int seg_ready_low_max = 0;
  int header_cycles = 0;
  int header_low_cycles = 0;
  int header_worst_bytes = 0;
  int header_worst_cycles = 0;
  int header_worst_low = 0;

  // Write checker state
  int check_pos [16];
  int bytes_done [16];
  logic [31:0] crc_state [16];
  bit wr_hold_pending = 1'b0;
  logic [255:0] held_data = '0;
  logic [31:0] held_strb = '0;
  logic [3:0] held_stream = '0;
  logic [15:0] held_offset = '0;
  logic held_last = 1'b0;
  logic [31:0] held_crc = '0;
  logic held_error = 1'b0;
  int wr_stall_left = 0;
  longint unsigned last_wr_last_cycle = 0;
  longint unsigned wr_beats_moved = 0;

  // Totals since the last core reset
  int chunks_ended = 0;
  int errors_ended = 0;
  longint unsigned symbols_good = 0;
  longint unsigned symbols_error = 0;
  longint unsigned symbols_aborted = 0;
  int aborted_ended = 0;
  logic [15:0] error_streams = '0;
  int chunks_lost = 0;

  // Error log at the write port, read back through ERR_CAUSE
  int err_log_stream [$];
  int err_log_cause [$];
  longint unsigned err_log_cycle [$];
  bit err_readback = 1'b0;
  bit cause_report = 1'b0;

  // Reset state
  bit core_reset_active = 1'b1;
  bit outputs_settled = 1'b0;
  bit reg_reset_active = 1'b1;
  bit flags_check_armed = 1'b0;
  int flags_wait = 0;

  // Register master state
  bit reg_lock = 1'b0;
  bit reg_outstanding = 1'b0;
  bit reg_acked = 1'b0;
  logic [31:0] reg_ack_data = '0;
  bit prev_reg_ack = 1'b0;
  bit access_error_seen = 1'b0;
  int reg_access_cycles = 0;

  // Sensor expectations
  bit alarm_check_on = 1'b0;
  logic [11:0] alarm_code = 12'h400;
  logic [11:0] alarm_threshold = 12'hFFF;
  longint unsigned alarm_settle_cycle = 0;

  // CRC-32C table
  logic [31:0] crc_table [256];

  // Failures
  function automatic void fail(string message);
    $display("BENCH FAIL t=%0t cycle=%0d %s", $time, cycle, message);
    failures++;
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $error("%0d mismatches", failures);
      $finish;
    end
  endfunction

  function automatic void build_crc_table();
    for (int i = 0; i < 256; i++) begin
      logic [31:0] value;
      value = 32'(i);
      for (int b = 0; b < 8; b++) begin
        value = value[0] ? ((value >> 1) ^ 32'h82F63B78) : (value >> 1);
      end
      crc_table[i] = value;
    end
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    return crc_table[(crc[7:0] ^ data)] ^ (crc >> 8);
  endfunction

  // Compare every strobed lane of the beat with the model's byte at wr_offset plus the lane
  function automatic void check_bytes(int s, int chunk);
    int line;
    int wrong;
    int first_wrong;
    logic [255:0] model_beat;
    logic [255:0] difference;
    if (int'(wr_offset) >= expect_bytes[chunk]) begin
      return;
    end
    line = expect_first_line[chunk] + int'(wr_offset) / 16;
    model_beat = {bytes_mem[line + 1], bytes_mem[line]};
    difference = wr_data ^ model_beat;
    wrong = 0;
    first_wrong = 0;
    for (int k = 0; k < 32; k++) begin
      if (wr_strb[k] && difference[8 * k +: 8] != 8'd0 && int'(wr_offset) + k < expect_bytes[chunk]) begin
        if (wrong == 0) begin
          first_wrong = k;
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("stream %0d chunk %0d: byte %0d (offset %0d lane %0d) is %h, model %h, %0d of %0d lanes wrong",
                     s, chunk, int'(wr_offset) + first_wrong, wr_offset, first_wrong, wr_data[8 * first_wrong +: 8],
                     model_beat[8 * first_wrong +: 8], wrong, $countones(wr_strb)));
    end
  endfunction

  // Clocks
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ns = period_ns / 2.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0 reg_clk = 1'b1;
      #5.0 reg_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  // Case loading
  function automatic void load_case(string name);
    string stim_path;
    string expect_path;
    string bytes_path;
    int line;
    int index;
    int position;
    stim_path = $sformatf("%s/%s/stim.hex", case_dir, name);
    expect_path = $sformatf("%s/%s/expect.hex", case_dir, name);
    bytes_path = $sformatf("%s/%s/bytes.hex", case_dir, name);
    stim_mem[0] = '0;
    expect_mem[0] = '0;
    bytes_mem[0] = '0;
    $readmemh(stim_path, stim_mem);
    $readmemh(expect_path, expect_mem);
    $readmemh(bytes_path, bytes_mem);
    line = 0;
    chunk_count = 0;
    while (1) begin
      logic [127:0] word;
      if (line >= STIM_LINES) begin
        fail($sformatf("%s has no end line", stim_path));
        return;
      end
      word = stim_mem[line];
      if (word[127:96] == END_MARK) begin
        break;
      end
      if (word[127:96] != CHUNK_MARK) begin
        fail($sformatf("%s line %0d is neither a chunk descriptor nor the end line", stim_path, line));
        return;
      end
      if (chunk_count >= MAX_CHUNKS) begin
        fail("too many chunks in the case");
        return;
      end
      chunk_stream[chunk_count] = int'(word[95:92]);
      chunk_header_bytes[chunk_count] = int'(word[91:76]);
      chunk_body_bytes[chunk_count] = int'(word[75:56]);
      chunk_header_line[chunk_count] = line + 1;
      chunk_body_line[chunk_count] = line + 1 + (chunk_header_bytes[chunk_count] + 15) / 16;
      if (chunk_header_bytes[chunk_count] == 0 || chunk_body_bytes[chunk_count] == 0) begin
        fail($sformatf("%s chunk %0d has an empty header or body", stim_path, chunk_count));
      end
      line = chunk_body_line[chunk_count] + (chunk_body_bytes[chunk_count] + 15) / 16;
      chunk_count++;
    end
    for (index = 0; index <= chunk_count; index++) begin
      logic [127:0] word;
      word = expect_mem[index];
      if (index == chunk_count) begin
        if (word[127:96] != END_MARK) begin
          fail($sformatf("%s has %0d chunks but %s does not end after as many lines", stim_path, chunk_count, expect_path));
        end
        break;
      end
      if (word[127:112] != EXPECT_MARK || int'(word[111:108]) != chunk_stream[index]) begin
        fail($sformatf("%s line %0d does not match chunk %0d", expect_path, index, index));
      end
      expect_cause[index] = int'(word[107:104]);
      expect_error[index] = word[103];
      expect_bytes[index] = int'(word[102:86]);
      expect_symbols[index] = int'(word[85:64]);
      expect_crc[index] = word[63:32];
    end

    // Find each chunk's bytes and check them against its expect line
    position = 0;
    for (index = 0; index < chunk_count; index++) begin
      logic [127:0] word;
      if (position >= BYTES_LINES) begin
        fail($sformatf("%s ends before chunk %0d", bytes_path, index));
        return;
      end
      word = bytes_mem[position];
      if (word[127:96] != BYTES_MARK || int'(word[95:92]) != chunk_stream[index] ||
          int'(word[91:75]) != expect_bytes[index]) begin
        fail($sformatf("%s line %0d does not match chunk %0d of %0d bytes on stream %0d", bytes_path, position, index,
                       expect_bytes[index], chunk_stream[index]));
        return;
      end
      expect_first_line[index] = position + 1;
      position += 1 + (expect_bytes[index] + 15) / 16;
    end
    if (position >= BYTES_LINES || bytes_mem[position][127:96] != END_MARK) begin
      fail($sformatf("%s has no end line after chunk %0d", bytes_path, chunk_count - 1));
    end
    $display("case %s: %0d chunks, %0d stimulus lines, from %s", name, chunk_count, line + 1, case_dir);
  endfunction

  // Schedules
  function automatic void clear_schedule();
    for (int s = 0; s < 16; s++) begin
      sched_count[s] = 0;
      send_pos[s] = 0;
      send_phase[s] = 0;
      body_sent[s] = 0;
      body_next_cycle[s] = 0;
      hdr_gate[s] = 1'b1;
      hold_body[s] = 1'b0;
      hold_active[s] = 1'b0;
      check_pos[s] = 0;
      bytes_done[s] = 0;
      crc_state[s] = 32'hFFFF_FFFF;
    end
  endfunction

  function automatic void add_entry(int stream, int chunk, int mode);
    if (sched_count[stream] >= MAX_ENTRIES) begin
      fail("schedule full");
      return;
    end
    sched_chunk[stream][sched_count[stream]] = chunk;
    sched_mode[stream][sched_count[stream]] = mode;
    sched_count[stream]++;
  endfunction

  function automatic void schedule_case(int rounds);
    int only;
    logic [15:0] mask;
    if ($value$plusargs("only_chunk=%d", only)) begin
      add_entry(chunk_stream[only], only, 0);
      return;
    end
    if (!$value$plusargs("stream_mask=%h", mask)) begin
      mask = 16'hFFFF;
    end
    for (int round = 0; round < rounds; round++) begin
      for (int c = 0; c < chunk_count; c++) begin
        if (mask[chunk_stream[c]]) begin
          add_entry(chunk_stream[c], c, 0);
        end
      end
    end
  endfunction

  function automatic bit traffic_done();
    for (int s = 0; s < 16; s++) begin
      if (check_pos[s] < sched_count[s] || send_pos[s] < sched_count[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic longint unsigned scheduled_symbols();
    longint unsigned total;
    total = 0;
    for (int s = 0; s < 16; s++) begin
      for (int k = 0; k < sched_count[s]; k++) begin
        total += longint'(expect_symbols[sched_chunk[s][k]]);
      end
    end
    return total;
  endfunction

  // Parser: segment choice
  function automatic bit header_eligible(int s);
    return traffic_on && !core_reset_active && send_pos[s] < sched_count[s] && send_phase[s] == 0 &&
           hdr_gate[s] && seg_hdr_space[s];
  endfunction

  function automatic bit body_eligible(int s);
    return traffic_on && !core_reset_active && send_pos[s] < sched_count[s] && send_phase[s] == 1 &&
           !hold_active[s] && seg_space[s] && cycle >= body_next_cycle[s];
  endfunction

  function automatic void start_segment(int s, int beats_wanted);
    int chunk;
    int remaining;
    int size;
    chunk = sched_chunk[s][send_pos[s]];
    par_stream = s;
    if (send_phase[s] == 0) begin
      par_header = 1'b1;
      par_line = chunk_header_line[chunk];
      size = chunk_header_bytes[chunk];
      par_end = 1'b0;
      send_phase[s] = 1;
      body_sent[s] = 0;
      hdr_gate[s] = 1'b0;
    end else begin
      par_header = 1'b0;
      remaining = chunk_body_bytes[chunk] - body_sent[s];
      par_line = chunk_body_line[chunk] + body_sent[s] / 16;
      size = 16 * beats_wanted;
      if (size >= remaining) begin
        size = remaining;
        par_end = 1'b1;
      end else begin
        par_end = 1'b0;
      end
      body_sent[s] += size;
      if (body_pause_max > 0) begin
        body_next_cycle[s] = cycle + longint'($urandom_range(body_pause_min, body_pause_max));
      end
      if (par_end) begin
        send_phase[s] = 2;
      end else if (hold_body[s]) begin
        hold_active[s] = 1'b1;
        hold_body[s] = 1'b0;
      end
    end
    par_beats_left = (size + 15) / 16;
    par_last_bytes = size - 16 * (par_beats_left - 1);
  endfunction

  function automatic int body_beats_choice();
    if (seg_random_size) begin
      return 1 + int'($urandom_range(0, 3));
    end
    return seg_max_beats;
  endfunction

  function automatic void choose_segment();
    if (pair_stream >= 0) begin
      int s;
      s = pair_stream;
      pair_stream = -1;
      if (body_eligible(s)) begin
        pairs_sent++;
        start_segment(s, 4);
        return;
      end
    end
    for (int i = 0; i < 16; i++) begin
      int s;
      s = (rr_next + i) % 16;
      if (header_eligible(s)) begin
        start_segment(s, 0);
        rr_next = (s + 1) % 16;
        return;
      end
      if (body_eligible(s)) begin
        int beats;
        beats = body_beats_choice();
        if (seg_pairs && int'($urandom_range(0, 3)) == 0) begin
          beats = 1;
          pair_stream = s;
        end
        start_segment(s, beats);
        rr_next = (s + 1) % 16;
        return;
      end
    end
  endfunction

  function automatic void drive_beat();
    logic [127:0] data;
    data = stim_mem[par_line];
    if (par_beats_left == 1) begin
      for (int k = par_last_bytes; k < 16; k++) begin
        data[8 * k +: 8] = 8'($urandom);
      end
    end
    seg_valid = 1'b1;
    seg_data = data;
    seg_stream = 4'(par_stream);
    seg_header = par_header;
    seg_last = (par_beats_left == 1);
    seg_end = par_end && (par_beats_left == 1);
    seg_bytes = (par_beats_left == 1) ? 4'(par_last_bytes % 16) : 4'd0;
  endfunction

  function automatic void drive_idle();
    seg_valid = 1'b0;
    seg_data = {$urandom, $urandom, $urandom, $urandom};
    seg_stream = 4'($urandom);
    seg_header = 1'($urandom);
    seg_last = 1'($urandom);
    seg_end = 1'b0;
    seg_bytes = 4'($urandom);
  endfunction

  // Parser: one decision per cycle at the falling edge
  always @(negedge clk) begin
    if (seg_xfer_pending) begin
      seg_beats_moved++;
      last_progress_cycle = cycle;
      if (!first_seg_seen) begin
        first_seg_seen = 1'b1;
        first_seg_cycle = cycle;
      end
      par_line++;
      par_beats_left--;
      if (par_beats_left == 0) begin
        if (par_header) begin
          int bytes;
          bytes = chunk_header_bytes[sched_chunk[par_stream][send_pos[par_stream]]];
          if (bytes > header_worst_bytes) begin
            header_worst_bytes = bytes;
            header_worst_cycles = header_cycles;
            header_worst_low = header_low_cycles;
          end
          header_cycles = 0;
          header_low_cycles = 0;
        end
        if (send_phase[par_stream] == 2) begin
          send_pos[par_stream]++;
          send_phase[par_stream] = 0;
        end
        par_stream = -1;
      end
    end

    for (int s = 0; s < 16; s++) begin
      if (!seg_hdr_space[s] && !core_reset_active) begin
        hdr_gate[s] = 1'b1;
      end
    end

    if (core_reset_active) begin
      par_stream = -1;
      par_gap_left = 0;
      pair_stream = -1;
      drive_idle();
    end else if (par_gap_left > 0) begin
      par_gap_left--;
      drive_idle();
    end else if (seg_gaps && pair_stream < 0 && int'($urandom_range(0, 99)) < seg_gap_percent) begin
      par_gap_left = int'($urandom_range(0, 3));
      drive_idle();
    end else begin
      if (par_stream < 0) begin
        choose_segment();
      end
      if (par_stream >= 0) begin
        drive_beat();
      end else begin
        drive_idle();
      end
    end

    seg_xfer_pending = seg_valid && seg_ready;
    if (seg_valid && seg_header) begin
      header_cycles++;
      if (!seg_ready) begin
        header_low_cycles++;
      end
    end

    if (!core_reset_active && traffic_on) begin
      if (!seg_ready) begin
        seg_ready_low_run++;
        if (seg_ready_low_run > seg_ready_low_max) begin
          seg_ready_low_max = seg_ready_low_run;
        end
      end else begin
        seg_ready_low_run = 0;
      end
    end
  end

  // Write checker
  function automatic void check_beat();
    int s;
    int entry;
    int chunk;
    int first_lane;
    int lanes;
    logic [31:0] final_crc;
    s = int'(wr_stream);
    wr_beats_moved++;
    last_progress_cycle = cycle;
    if (check_pos[s] >= sched_count[s] || check_pos[s] > send_pos[s] ||
        (check_pos[s] == send_pos[s] && send_phase[s] == 0)) begin
      fail($sformatf("write beat for stream %0d, which has no chunk in flight (offset %0d strobes %h last %0d)",
                     s, wr_offset, wr_strb, wr_last));
      return;
    end
    entry = check_pos[s];
    chunk = sched_chunk[s][entry];
    if (wr_offset[4:0] != 5'd0) begin
      fail($sformatf("stream %0d: offset %0d is not a multiple of 32", s, wr_offset));
    end
    if (wr_strb != 32'd0) begin
      first_lane = 0;
      while (!wr_strb[first_lane]) begin
        first_lane++;
      end
      lanes = $countones(wr_strb);
      if (first_lane + lanes > 32 || {1'b0, wr_strb} != (((33'd1 << lanes) - 33'd1) << first_lane)) begin
        fail($sformatf("stream %0d: strobes %h are not one contiguous group", s, wr_strb));
      end
      if (int'(wr_offset) + first_lane != bytes_done[s]) begin
        fail($sformatf("stream %0d chunk %0d: beat starts at byte %0d (offset %0d lane %0d), expected byte %0d",
                       s, chunk, int'(wr_offset) + first_lane, wr_offset, first_lane, bytes_done[s]));
      end
      if (bytes_done[s] + lanes > expect_bytes[chunk]) begin
        fail($sformatf("stream %0d chunk %0d: %0d bytes written, more than the expected %0d",
                       s, chunk, bytes_done[s] + lanes, expect_bytes[chunk]));
      end
      check_bytes(s, chunk);
      for (int k = first_lane; k < first_lane + lanes && k < 32; k++) begin
        crc_state[s] = crc_byte(crc_state[s], wr_data[8 * k +: 8]);
      end
      bytes_done[s] += lanes;
    end else if (!wr_last) begin
      fail($sformatf("stream %0d: beat with no strobes and no wr_last", s));
    end

    if (wr_last) begin
      final_crc = crc_state[s] ^ 32'hFFFF_FFFF;
      if (wr_crc != final_crc) begin
        fail($sformatf("stream %0d chunk %0d: wr_crc %h, CRC-32C of the written bytes %h", s, chunk, wr_crc, final_crc));
      end
      if (sched_mode[s][entry] == 1) begin
        if (!wr_error) begin
          fail($sformatf("stream %0d chunk %0d: aborted chunk ended without wr_error", s, chunk));
        end
        err_log_stream.push_back(s);
        err_log_cause.push_back(CAUSE_ABORTED);
        err_log_cycle.push_back(cycle);
        aborted_ended++;
        symbols_aborted += longint'(expect_symbols[chunk]);
        errors_ended++;
        error_streams[s] = 1'b1;
        $display("t=%0t stream %0d chunk %0d aborted after %0d of %0d bytes", $time, s, chunk, bytes_done[s],
                 expect_bytes[chunk]);
      end else begin
        if (bytes_done[s] != expect_bytes[chunk]) begin
          fail($sformatf("stream %0d chunk %0d: chunk ended after %0d bytes, expected %0d", s, chunk, bytes_done[s],
                         expect_bytes[chunk]));
        end
        if (final_crc != expect_crc[chunk]) begin
          fail($sformatf("stream %0d chunk %0d: CRC-32C %h, expected %h", s, chunk, final_crc, expect_crc[chunk]));
        end
        if (wr_error != expect_error[chunk]) begin
          fail($sformatf("stream %0d chunk %0d: wr_error %0d, expected %0d (cause %0d)", s, chunk, wr_error,
                         expect_error[chunk], expect_cause[chunk]));
          cause_report = 1'b1;
        end
        if (expect_error[chunk]) begin
          err_log_stream.push_back(s);
          err_log_cause.push_back(expect_cause[chunk]);
          err_log_cycle.push_back(cycle);
          errors_ended++;
          error_streams[s] = 1'b1;
          symbols_error += longint'(expect_symbols[chunk]);
        end else begin
          symbols_good += longint'(expect_symbols[chunk]);
        end
        $display("t=%0t stream %0d chunk %0d ended: %0d bytes crc %h error %0d cause %0d", $time, s, chunk,
                 bytes_done[s], final_crc, wr_error, expect_cause[chunk]);
      end
      chunks_ended++;
      last_wr_last_cycle = cycle;
      check_pos[s]++;
      bytes_done[s] = 0;
      crc_state[s] = 32'hFFFF_FFFF;
    end
  endfunction

  always @(negedge clk) begin
    if (wr_hold_pending && outputs_settled) begin
      if (!wr_valid || wr_data != held_data || wr_strb != held_strb || wr_stream != held_stream ||
          wr_offset != held_offset || wr_last != held_last || wr_crc != held_crc || wr_error != held_error) begin
        if (!core_reset_active) begin
          fail("write beat changed or dropped while wr_ready was low");
        end
      end
    end

    if (wr_backpressure && !core_reset_active) begin
      if (wr_stall_left > 0) begin
        wr_stall_left--;
        wr_ready = 1'b0;
      end else if (int'($urandom_range(0, 99)) < wr_stall_percent) begin
        wr_stall_left = int'($urandom_range(0, 9));
        wr_ready = 1'b0;
      end else begin
        wr_ready = 1'b1;
      end
    end else begin
      wr_ready = 1'b1;
    end

    if (wr_valid && wr_ready && outputs_settled) begin
      check_beat();
    end

    wr_hold_pending = wr_valid && !wr_ready;
    held_data = wr_data;
    held_strb = wr_strb;
    held_stream = wr_stream;
    held_offset = wr_offset;
    held_last = wr_last;
    held_crc = wr_crc;
    held_error = wr_error;
  end

  // Flags after a core reset
  always @(negedge clk) begin
    if (flags_check_armed) begin
      flags_wait++;
      if (seg_hdr_space != 16'd0 || seg_space != 16'd0) begin
        flags_check_armed = 1'b0;
        if (seg_hdr_space != 16'hFFFF || seg_space != 16'hFFFF) begin
          fail($sformatf("after core reset the flags rose as seg_space %h seg_hdr_space %h, not all ones", seg_space,
                         seg_hdr_space));
        end else begin
          $display("t=%0t seg_space and seg_hdr_space all high %0d cycles after rst_n rose", $time, flags_wait);
        end
      end else if (flags_wait > 64) begin
        flags_check_armed = 1'b0;
        fail("seg_space and seg_hdr_space still low 64 cycles after rst_n rose");
      end
    end
  end

  // Progress watchdog
  always @(negedge clk) begin
    if (cycle > run_limit_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", run_limit_cycles));
      dump_state();
      $error("watchdog");
      $finish;
    end
    if (traffic_on && !traffic_done() && !core_reset_active && cycle > last_progress_cycle + 50000) begin
      fail("watchdog: no segment beat and no write beat for 50000 cycles");
      dump_state();
      $error("watchdog");
      $finish;
    end
  end

  function automatic void dump_state();
    for (int s = 0; s < 16; s++) begin
      if (sched_count[s] != 0) begin
        $display("  stream %0d: entries %0d sent %0d phase %0d body sent %0d written %0d bytes done %0d hold %0d",
                 s, sched_count[s], send_pos[s], send_phase[s], body_sent[s], check_pos[s], bytes_done[s],
                 hold_active[s]);
      end
    end
    $display("  seg_space %h seg_hdr_space %h seg_ready %0d wr_valid %0d", seg_space, seg_hdr_space, seg_ready,
             wr_valid);
  endfunction

  // Register port monitor
  bit req_at_edge = 1'b0;
  bit outstanding_at_edge = 1'b0;

  always @(posedge reg_clk) begin
    req_at_edge = reg_req;
    outstanding_at_edge = reg_outstanding;
  end

  always @(negedge reg_clk) begin
    if (!reg_reset_active) begin
      if (reg_ack && !prev_reg_ack) begin
        if (!req_at_edge || !outstanding_at_edge || reg_acked) begin
          fail($sformatf("reg_ack rose with no access waiting (reg_req %0d)", req_at_edge));
        end
        reg_acked = 1'b1;
        reg_ack_data = reg_rdata;
      end else if (reg_ack && prev_reg_ack && req_at_edge) begin
        if (reg_rdata != reg_ack_data) begin
          fail("reg_rdata changed while reg_ack was high");
        end
      end else if (!reg_ack && prev_reg_ack && req_at_edge) begin
        fail("reg_ack fell while reg_req was still high");
      end
    end
    prev_reg_ack = reg_ack;
  end

  // Register master
  task automatic reg_access(input bit we, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    while (reg_lock) begin
      @(negedge reg_clk);
    end
    reg_lock = 1'b1;
    done = 1'b0;
    rdata = '0;
    waited = 0;
    while (reg_ack || reg_reset_active) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail("register port: reg_ack did not return low before a new access");
        reg_lock = 1'b0;
        return;
      end
    end
    reg_we = we;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_outstanding = 1'b1;
    reg_acked = 1'b0;
    reg_access_cycles = 0;
    while (1) begin
      @(negedge reg_clk);
      reg_access_cycles++;
      if (reg_reset_active) begin
        break;
      end
      if (reg_acked) begin
        done = 1'b1;
        rdata = reg_ack_data;
        break;
      end
      if (reg_access_cycles > 400) begin
        fail($sformatf("register port: no reg_ack for %s of %h", we ? "write" : "read", address));
        break;
      end
    end
    reg_req = 1'b0;
    reg_outstanding = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    if (done) begin
      while (reg_ack && !reg_reset_active) begin
        @(negedge reg_clk);
        reg_access_cycles++;
        if (reg_access_cycles > 800) begin
          fail("register port: reg_ack stayed high after reg_req fell");
          break;
        end
      end
    end
    if (done && ((address >= 16'h0100 && address <= 16'h0118 && address[1:0] == 2'b00) || address == ADDR_TEST_CTRL)
        && rdata == ERROR_RESPONSE) begin
      access_error_seen = 1'b1;
    end
    reg_lock = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    bit done;
    reg_access(1'b0, address, 32'd0, rdata, done);
    if (!done) begin
      fail($sformatf("read of %h did not complete", address));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] wdata);
    bit done;
    logic [31:0] rdata;
    reg_access(1'b1, address, wdata, rdata, done);
    if (!done) begin
      fail($sformatf("write of %h did not complete", address));
    end else if (rdata != 32'd0) begin
      fail($sformatf("write of %h returned rdata %h, not 0", address, rdata));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s (%h) read %h, expected %h", name, address, rdata, expected));
    end
  endtask

  // Check STATUS against what the bench has seen
  task automatic check_status(input bit alarm_expected);
    logic [31:0] rdata;
    reg_read(ADDR_STATUS, rdata);
    if (rdata[0] != 1'b0 || rdata[1] != alarm_expected || rdata[2] != access_error_seen || rdata[31:3] != '0) begin
      fail($sformatf("STATUS read %h, expected in reset 0, alarm %0d, access error %0d", rdata, alarm_expected,
                     access_error_seen));
    end
  endtask

  // ERR_CAUSE must name an error that ended recently at the write port
  task automatic check_err_cause(input int log_start);
    logic [31:0] rdata;
    bit matched;
    int lo;
    reg_read(ADDR_ERR_CAUSE, rdata);
    matched = 1'b0;
    lo = (log_start > 0) ? log_start - 1 : 0;
    if (err_log_stream.size() == 0) begin
      matched = (rdata == 32'd0);
    end
    for (int j = lo; j < err_log_stream.size(); j++) begin
      if (rdata == {24'd0, 4'(err_log_stream[j]), 4'(err_log_cause[j])}) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      if (err_log_stream.size() == 0) begin
        fail($sformatf("ERR_CAUSE read %h with no error seen", rdata));
      end else begin
        fail($sformatf("ERR_CAUSE read %h, last error at the write port was stream %0d cause %0d", rdata,
                       err_log_stream[err_log_stream.size() - 1], err_log_cause[err_log_stream.size() - 1]));
      end
    end
  endtask

  // Read back each error's register state
  initial begin : error_readback
    int next_error;
    next_error = 0;
    forever begin
      @(negedge clk);
      if (err_readback && next_error < err_log_stream.size() && cycle > err_log_cycle[next_error] + 64) begin
        logic [31:0] rdata;
        int stream;
        int log_start;
        stream = err_log_stream[next_error];
        log_start = next_error + 1;
        next_error = err_log_stream.size();
        reg_read(ADDR_ERR_STATUS, rdata);
        if (!rdata[stream] || rdata[31:16] != '0) begin
          fail($sformatf("ERR_STATUS read %h after an error on stream %0d", rdata, stream));
        end
        check_err_cause(log_start);
      end
    end
  end

  // Report the cause of an unexpected error
  initial begin : cause_readback
    forever begin
      @(negedge clk);
      if (cause_report) begin
        logic [31:0] rdata;
        cause_report = 1'b0;
        wait_clk(64);
        reg_read(ADDR_ERR_CAUSE, rdata);
        $display("t=%0t ERR_CAUSE after the unexpected error: stream %0d cause %0d", $time, rdata[7:4], rdata[3:0]);
      end
    end
  end

  // Sensor alarm monitor
  always @(negedge reg_clk) begin
    if (alarm_check_on && !reg_reset_active && cycle > alarm_settle_cycle) begin
      if (ot_alarm != (alarm_code > alarm_threshold)) begin
        fail($sformatf("ot_alarm %0d with code %h and threshold %h", ot_alarm, alarm_code, alarm_threshold));
        alarm_settle_cycle = cycle + 100000;
      end
    end
  end

  // Sensor conversions against SNS_CTRL
  // The sensor's pins are not ports of the cluster. The sensor model publishes its CLK phases and the EN and TRIM
  // it sampled at each CLK rise in thermal_sensor_pkg.
  bit conversion_check_on = 1'b0;
  logic [7:0] conversion_ctrl = 8'h81;
  int foreign_conversions = 0;
  logic [4:0] first_foreign = '0;

  always @(thermal_sensor_pkg::clock_rises) begin
    if (conversion_check_on && thermal_sensor_pkg::en_at_rise
        && (!conversion_ctrl[0] || thermal_sensor_pkg::trim_at_rise != conversion_ctrl[7:4])) begin
      if (foreign_conversions == 0) begin
        first_foreign = {thermal_sensor_pkg::en_at_rise, thermal_sensor_pkg::trim_at_rise};
      end
      foreign_conversions++;
    end
  end

  // Sensor code for each TRIM value
  function automatic logic [11:0] trim_code(logic [3:0] trim);
    return 12'h280 + 12'(trim) * 12'h050;
  endfunction

  // Set the model's code to follow TRIM, 0x50 per step around 0x500 at TRIM 8
  task automatic set_trim_codes(input bit on);
    thermal_sensor_pkg::temperature_code = on ? trim_code(4'h8) : 12'h400;
    thermal_sensor_pkg::trim_step = on ? 32'h50 : 0;
  endtask

  // Resets
  task automatic hold_core_reset(input int length);
    for (int count = 1; count <= length; count++) begin
      @(negedge clk);
      if (count == 12) begin
        outputs_settled = 1'b1;
      end
      if (count > 12 && (seg_ready || seg_space != 16'd0 || seg_hdr_space != 16'd0 || wr_valid)) begin
        fail($sformatf("core reset cycle %0d: seg_ready %0d seg_space %h seg_hdr_space %h wr_valid %0d", count,
                       seg_ready, seg_space, seg_hdr_space, wr_valid));
      end
    end
  endtask

  task automatic hold_reg_reset(input int length);
    for (int count = 1; count <= length; count++) begin
      @(negedge reg_clk);
      if (count >= 3 && reg_ack) begin
        fail($sformatf("reg_ack high in register reset cycle %0d", count));
      end
    end
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    $display("t=%0t rst_n low for %0d cycles", $time, length);
    hold_core_reset(length);
    rst_n = 1'b1;
    restart_streams();
    core_reset_active = 1'b0;
    flags_check_armed = 1'b1;
    flags_wait = 0;
  endtask

  task automatic reg_reset(input int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_reset_active = 1'b1;
    reg_req = 1'b0;
    $display("t=%0t reg_rst_n low for %0d cycles", $time, length);
    hold_reg_reset(length);
    reg_rst_n = 1'b1;
    reg_reset_active = 1'b0;
    access_error_seen = 1'b0;
    prev_reg_ack = 1'b0;
  endtask

  // Drop the chunks that a core reset lost and restart every stream at its next chunk
  function automatic void restart_streams();
    for (int s = 0; s < 16; s++) begin
      int next;
      next = send_pos[s] + ((send_phase[s] != 0) ? 1 : 0);
      if (next > sched_count[s]) begin
        next = sched_count[s];
      end
      if (next > check_pos[s]) begin
        chunks_lost += next - check_pos[s];
        $display("t=%0t stream %0d: %0d chunk(s) lost in the core reset", $time, s, next - check_pos[s]);
      end
      send_pos[s] = next;
      check_pos[s] = next;
      send_phase[s] = 0;
      body_sent[s] = 0;
      hdr_gate[s] = 1'b1;
      hold_active[s] = 1'b0;
      hold_body[s] = 1'b0;
      bytes_done[s] = 0;
      crc_state[s] = 32'hFFFF_FFFF;
    end
    chunks_ended = 0;
    errors_ended = 0;
    symbols_good = 0;
    symbols_error = 0;
    symbols_aborted = 0;
    aborted_ended = 0;
    error_streams = '0;
    wr_hold_pending = 1'b0;
    seg_xfer_pending = 1'b0;
  endfunction

  // Register side of power_on, in a process of its own
  bit reg_power_on_request = 1'b0;
  bit reg_power_on_done = 1'b0;
  int reg_power_on_cycles = 0;
  bit reg_power_on_access = 1'b0;

  initial begin
    forever begin
      wait (reg_power_on_request);
      hold_reg_reset(reg_power_on_cycles);
      reg_rst_n = 1'b1;
      reg_reset_active = 1'b0;
      if (reg_power_on_access) begin
        reg_expect(ADDR_ID, ID_VALUE, "ID in the first cycle after reg_rst_n");
        reg_expect(ADDR_OT_THRESH, 32'h0000_0FFF, "OT_THRESH after reg_rst_n");
      end
      reg_power_on_done = 1'b1;
      wait (!reg_power_on_request);
      reg_power_on_done = 1'b0;
    end
  end

  task automatic power_on(input int core_cycles, input int reg_cycles, input bit first_access);
    reg_power_on_cycles = reg_cycles;
    reg_power_on_access = first_access;
    reg_power_on_request = 1'b1;
    hold_core_reset(core_cycles);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    flags_check_armed = 1'b1;
    flags_wait = 0;
    wait (reg_power_on_done);
    reg_power_on_request = 1'b0;
    $display("t=%0t power-on resets released", $time);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_reg(input int count);
    repeat (count) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic wait_traffic(input longint unsigned limit);
    longint unsigned start;
    start = cycle;
    while (!traffic_done()) begin
      @(negedge clk);
      if (cycle > start + limit) begin
        fail($sformatf("traffic not finished after %0d cycles", limit));
        dump_state();
        return;
      end
    end
  endtask

  // Counters against the write port once traffic is quiet
  task automatic check_counters();
    logic [31:0] rdata;
    longint unsigned low;
    longint unsigned high;
    wait_clk(200);
    reg_expect(ADDR_CHUNKS, 32'(chunks_ended), "CHUNKS");
    reg_expect(ADDR_ERRORS, 32'(errors_ended), "ERRORS");
    reg_expect(ADDR_ERR_STATUS, {16'd0, error_streams}, "ERR_STATUS");
    reg_expect(ADDR_SLOT_BUSY, 32'd0, "SLOT_BUSY");
    reg_read(ADDR_SYMBOLS, rdata);
    if (aborted_ended == 0) begin
      if (rdata != 32'(symbols_good + symbols_error)) begin
        fail($sformatf("SYMBOLS read %0d, expected %0d", rdata, symbols_good + symbols_error));
      end
    end else begin
      low = symbols_good;
      high = symbols_good + symbols_error + symbols_aborted;
      if (longint'(rdata) < low || longint'(rdata) > high) begin
        fail($sformatf("SYMBOLS read %0d, expected %0d to %0d", rdata, low, high));
      end
    end
    if (errors_ended != 0) begin
      check_err_cause(err_log_stream.size());
    end else begin
      reg_expect(ADDR_ERR_CAUSE, 32'd0, "ERR_CAUSE");
    end
    $display("t=%0t counters: CHUNKS %0d ERRORS %0d SYMBOLS %0d", $time, chunks_ended, errors_ended, rdata);
  endtask

  // Pacing overrides for reproducing a failure
  function automatic void apply_overrides();
    int value;
    if ($value$plusargs("seg_gap_percent=%d", value)) begin
      seg_gap_percent = value;
      seg_gaps = (value != 0);
    end
    if ($value$plusargs("wr_stall_percent=%d", value)) begin
      wr_stall_percent = value;
      wr_backpressure = (value != 0);
    end
    if ($value$plusargs("body_pause_min=%d", value)) begin
      body_pause_min = value;
    end
    if ($value$plusargs("body_pause_max=%d", value)) begin
      body_pause_max = value;
    end
    if ($value$plusargs("seg_max_beats=%d", value)) begin
      seg_max_beats = value;
      seg_random_size = 1'b0;
      seg_pairs = 1'b0;
    end
  endfunction

  // Traffic run over the loaded case
  task automatic run_traffic(input string label);
    longint unsigned symbols;
    longint unsigned span;
    apply_overrides();
    symbols = scheduled_symbols();
    traffic_on = 1'b1;
    wait_traffic(run_limit_cycles);
    wait_clk(100);
    span = last_wr_last_cycle - first_seg_cycle + 1;
    $display("%s: %0d chunks, %0d symbols, %0d cycles from the first segment beat to the last final write", label,
             chunks_ended, symbols, span);
    $display("INFO symbols_per_cycle %0.3f", real'(symbols) / real'(span));
    $display("INFO longest seg_ready low %0d cycles", seg_ready_low_max);
    if (seg_pairs) begin
      $display("INFO %0d one-beat segments followed at once by a four-beat segment of the same stream", pairs_sent);
    end
  endtask

  function automatic void settle_run_limit(longint unsigned factor, longint unsigned floor);
    longint unsigned symbols;
    symbols = scheduled_symbols();
    run_limit_cycles = floor + factor * symbols;
  endfunction

  // Runs
  task automatic test_workload();
    schedule_case(1);
    settle_run_limit(4, 100000);
    run_traffic("workload");
    $display("FIGURE symbols_per_cycle %0.3f",
             real'(scheduled_symbols()) / real'(last_wr_last_cycle - first_seg_cycle + 1));
    check_counters();
  endtask

  task automatic test_basic();
    seg_gaps = 1'b1;
    seg_gap_percent = 20;
    seg_random_size = 1'b1;
    seg_pairs = 1'b1;
    wr_backpressure = 1'b1;
    wr_stall_percent = 15;
    schedule_case(1);
    settle_run_limit(20, 100000);
    run_traffic("basic");
    check_counters();
  endtask

  task automatic test_errors(input string label);
    seg_gaps = 1'b1;
    seg_gap_percent = 5;
    err_readback = 1'b1;
    schedule_case(1);
    settle_run_limit(10, 200000);
    run_traffic(label);
    check_counters();
  endtask

  task automatic test_big_header();
    schedule_case(1);
    settle_run_limit(10, 200000);
    run_traffic("big_header");
    $display("INFO largest header %0d bytes: %0d cycles to send, seg_ready low in %0d of them", header_worst_bytes,
             header_worst_cycles, header_worst_low);
    check_counters();
  endtask

  task automatic test_switches();
    seg_gaps = 1'b1;
    seg_gap_percent = 30;
    seg_max_beats = 1;
    schedule_case(1);
    settle_run_limit(20, 200000);
    run_traffic("switches");
    check_counters();
  endtask

  // A body segment starts 60 to 90 cycles after the one before it on the same stream, so slot 0
  // of each engine runs dry between its 64-byte segments. On engine 0, slot 1 has chunks that
  // end at their first code, and a segment that lands during one of them brings the engine back
  // to slot 0 while its saved list is still marked in the shadow.
  task automatic test_returns();
    body_pause_min = 60;
    body_pause_max = 90;
    err_readback = 1'b1;
    schedule_case(1);
    settle_run_limit(40, 100000);
    run_traffic("returns");
    check_counters();
  endtask

  task automatic test_runs();
    wr_backpressure = 1'b1;
    wr_stall_percent = 25;
    schedule_case(1);
    settle_run_limit(10, 200000);
    run_traffic("runs");
    check_counters();
  endtask

  // Register port against traffic, counters, W1C and ABORT
  task automatic test_regs();
    logic [31:0] rdata;
    logic [31:0] chunks_before;
    longint unsigned symbols_before;
    int big_chunk;
    int stream;
    int idle_stream;
    int waited;

    // Check reset values and one access
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    $display("t=%0t one access done", $time);

    // Issue three accesses back to back
    reg_expect(ADDR_SNS_CTRL, 32'h0000_0081, "SNS_CTRL");
    reg_expect(ADDR_OT_THRESH, 32'h0000_0FFF, "OT_THRESH");
    reg_expect(ADDR_ERR_STATUS, 32'd0, "ERR_STATUS");
    $display("t=%0t three accesses done", $time);

    check_status(1'b0);
    reg_expect(ADDR_OT_STATUS, 32'd0, "OT_STATUS");
    reg_expect(ADDR_ERR_CAUSE, 32'd0, "ERR_CAUSE");
    reg_expect(ADDR_CHUNKS, 32'd0, "CHUNKS");
    reg_expect(ADDR_ERRORS, 32'd0, "ERRORS");
    reg_expect(ADDR_SYMBOLS, 32'd0, "SYMBOLS");
    reg_expect(ADDR_SLOT_BUSY, 32'd0, "SLOT_BUSY");
    reg_expect(ADDR_ABORT, 32'd0, "ABORT");

    // Check unmapped and read-only addresses
    reg_expect(16'h0018, 32'd0, "unmapped 0x0018");
    reg_expect(16'h011C, 32'd0, "unmapped 0x011C");
    reg_expect(16'h8000, 32'd0, "unmapped 0x8000");
    reg_write(16'h0018, 32'hFFFF_FFFF);
    reg_expect(16'h0018, 32'd0, "unmapped 0x0018 after a write");
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_CHUNKS, 32'h0000_0055);
    reg_expect(ADDR_CHUNKS, 32'd0, "CHUNKS after a write");

    // Write the register-domain fields
    reg_write(ADDR_OT_THRESH, 32'hFFFF_F123);
    reg_expect(ADDR_OT_THRESH, 32'h0000_0123, "OT_THRESH");
    reg_write(ADDR_OT_THRESH, 32'h0000_0FFF);
    reg_write(ADDR_SNS_CTRL, 32'hFFFF_FF5E);
    reg_expect(ADDR_SNS_CTRL, 32'h0000_0050, "SNS_CTRL");
    reg_write(ADDR_SNS_CTRL, 32'h0000_0081);
    reg_expect(ADDR_SNS_CTRL, 32'h0000_0081, "SNS_CTRL");

    // Set and clear TEST_CTRL around other core writes
    // ERR_STATUS is 0 here, so its writes clear nothing. Each of them carries bit 0 low or high, to show
    // that only a write to 0x0120 moves the bit.
    reg_expect(ADDR_TEST_CTRL, 32'd0, "TEST_CTRL after reset");
    reg_write(ADDR_TEST_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_TEST_CTRL, 32'h0000_0001, "TEST_CTRL after writing all ones");
    reg_write(ADDR_ERR_STATUS, 32'h0000_FFFE);
    reg_expect(ADDR_TEST_CTRL, 32'h0000_0001, "TEST_CTRL after a core write with bit 0 low");
    reg_write(ADDR_ERR_STATUS, 32'h0000_0001);
    reg_expect(ADDR_TEST_CTRL, 32'h0000_0001, "TEST_CTRL after a core write with bit 0 high");
    reg_expect(ADDR_ERR_STATUS, 32'd0, "ERR_STATUS with TEST_CTRL set");
    reg_expect(ADDR_CHUNKS, 32'd0, "CHUNKS with TEST_CTRL set");
    reg_expect(ADDR_TEST_CTRL, 32'h0000_0001, "TEST_CTRL after core reads");
    reg_write(ADDR_TEST_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_TEST_CTRL, 32'd0, "TEST_CTRL after writing bit 0 low");
    reg_write(ADDR_ERR_STATUS, 32'h0000_0001);
    reg_expect(ADDR_TEST_CTRL, 32'd0, "TEST_CTRL cleared, after a core write with bit 0 high");
    $display("t=%0t TEST_CTRL set, held and cleared", $time);

    // Access registers against traffic
    schedule_case(1);
    settle_run_limit(20, 200000);
    seg_gaps = 1'b1;
    seg_gap_percent = 10;
    traffic_on = 1'b1;
    chunks_before = 0;
    while (!traffic_done()) begin
      int seen_before;
      seen_before = chunks_ended;
      reg_read(ADDR_CHUNKS, rdata);
      if (rdata < chunks_before || int'(rdata) < seen_before - 1 || int'(rdata) > chunks_ended + 4) begin
        fail($sformatf("CHUNKS read %0d against traffic, %0d to %0d chunks seen at the write port", rdata,
                       seen_before, chunks_ended));
      end
      chunks_before = rdata;
      reg_expect(ADDR_ID, ID_VALUE, "ID against traffic");
      reg_read(ADDR_SLOT_BUSY, rdata);
      for (int s = 0; s < 16; s++) begin
        if (rdata[s] && sched_count[s] == 0) begin
          fail($sformatf("SLOT_BUSY read %h, stream %0d never had a chunk", rdata, s));
        end
      end
      if (rdata[31:16] != '0) begin
        fail($sformatf("SLOT_BUSY read %h", rdata));
      end
      reg_expect(ADDR_ERRORS, 32'd0, "ERRORS against traffic");
      if (cycle > run_limit_cycles) begin
        break;
      end
    end
    wait_clk(100);
    check_counters();

    // Abort an active stream whose body is held back
    big_chunk = 0;
    for (int c = 0; c < chunk_count; c++) begin
      if (chunk_body_bytes[c] > chunk_body_bytes[big_chunk]) begin
        big_chunk = c;
      end
    end
    stream = chunk_stream[big_chunk];
    idle_stream = (stream + 3) % 16;
    while (sched_count[idle_stream] != 0) begin
      idle_stream = (idle_stream + 1) % 16;
    end
    reg_read(ADDR_CHUNKS, chunks_before);
    reg_read(ADDR_SYMBOLS, rdata);
    symbols_before = longint'(rdata);
    hold_body[stream] = 1'b1;
    add_entry(stream, big_chunk, 1);
    $display("t=%0t abort test: stream %0d chunk %0d held after its first body segment", $time, stream, big_chunk);
    waited = 0;
    while (1) begin
      reg_read(ADDR_SLOT_BUSY, rdata);
      if (rdata[stream]) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail($sformatf("SLOT_BUSY bit %0d never rose for the held chunk", stream));
        break;
      end
    end
    if (rdata != (32'd1 << stream)) begin
      fail($sformatf("SLOT_BUSY read %h with only stream %0d active", rdata, stream));
    end
    reg_write(ADDR_ABORT, 32'd1 << idle_stream);
    reg_write(ADDR_ABORT, 32'd1 << stream);
    hold_active[stream] = 1'b0;
    wait_traffic(200000);
    wait_clk(100);
    reg_expect(ADDR_ERR_STATUS, 32'd1 << stream, "ERR_STATUS after ABORT");
    reg_expect(ADDR_ERR_CAUSE, {24'd0, 4'(stream), 4'(CAUSE_ABORTED)}, "ERR_CAUSE after ABORT");
    reg_expect(ADDR_ERRORS, 32'd1, "ERRORS after ABORT");
    reg_expect(ADDR_CHUNKS, chunks_before + 32'd1, "CHUNKS after ABORT");
    reg_expect(ADDR_SLOT_BUSY, 32'd0, "SLOT_BUSY after ABORT");
    reg_read(ADDR_SYMBOLS, rdata);
    if (longint'(rdata) < symbols_before || longint'(rdata) > symbols_before + longint'(expect_symbols[big_chunk])) begin
      fail($sformatf("SYMBOLS read %0d after the aborted chunk, expected %0d to %0d", rdata, symbols_before,
                     symbols_before + longint'(expect_symbols[big_chunk])));
    end
    symbols_before = longint'(rdata);

    // Clear ERR_STATUS one bit at a time
    reg_write(ADDR_ERR_STATUS, 32'd1 << idle_stream);
    reg_expect(ADDR_ERR_STATUS, 32'd1 << stream, "ERR_STATUS after clearing another bit");
    reg_write(ADDR_ERR_STATUS, 32'd1 << stream);
    reg_expect(ADDR_ERR_STATUS, 32'd0, "ERR_STATUS after write-1-to-clear");
    reg_expect(ADDR_ERRORS, 32'd1, "ERRORS after write-1-to-clear");

    // Send the same chunk again on the aborted stream
    add_entry(stream, big_chunk, 0);
    wait_traffic(200000);
    wait_clk(200);
    reg_expect(ADDR_CHUNKS, chunks_before + 32'd2, "CHUNKS after the repeated chunk");
    reg_expect(ADDR_SYMBOLS, 32'(symbols_before + longint'(expect_symbols[big_chunk])), "SYMBOLS after the repeated chunk");
    reg_expect(ADDR_ERR_STATUS, 32'd0, "ERR_STATUS after the repeated chunk");
    check_status(1'b0);
  endtask

  // Resets alone, together, and across a core register access
  task automatic core_access_outcome(input logic [31:0] rdata, input bit done, input string when);
    if (done && rdata != ERROR_RESPONSE && rdata[31:16] != '0) begin
      fail($sformatf("%s: SLOT_BUSY access returned %h, neither data nor the error response", when, rdata));
    end
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    bit done;
    int access_length;
    int chunks_mark;

    schedule_case(6);
    settle_run_limit(20, 400000);
    seg_gaps = 1'b1;
    seg_gap_percent = 10;

    // Power-on resets from a random start
    wait_clk(80);
    reg_expect(ADDR_CHUNKS, 32'd0, "CHUNKS after power-on");
    traffic_on = 1'b1;

    // Register reset alone in mid-traffic
    reg_write(ADDR_OT_THRESH, 32'h0000_0ABC);
    reg_write(ADDR_SNS_CTRL, 32'h0000_0051);
    reg_write(ADDR_TEST_CTRL, 32'h0000_0001);
    wait (chunks_ended >= 2);
    chunks_mark = chunks_ended;
    reg_reset(REG_RESET_CYCLES);
    reg_expect(ADDR_OT_THRESH, 32'h0000_0FFF, "OT_THRESH in the first cycle after reg_rst_n");
    reg_expect(ADDR_SNS_CTRL, 32'h0000_0081, "SNS_CTRL after reg_rst_n");
    reg_expect(ADDR_TEST_CTRL, 32'h0000_0001, "TEST_CTRL kept over reg_rst_n");
    reg_read(ADDR_CHUNKS, rdata);
    if (int'(rdata) < chunks_mark || int'(rdata) > chunks_ended + 4) begin
      fail($sformatf("CHUNKS read %0d after reg_rst_n, %0d to %0d seen at the write port", rdata, chunks_mark,
                     chunks_ended));
    end
    check_status(1'b0);

    // Core reset alone in mid-traffic, with a core access in flight
    reg_write(ADDR_OT_THRESH, 32'h0000_0DEF);
    wait (chunks_ended >= chunks_mark + 2);
    fork
      begin
        reg_access(1'b0, ADDR_SLOT_BUSY, 32'd0, rdata, done);
        core_access_outcome(rdata, done, "core reset in flight");
      end
      begin
        wait (reg_req);
        wait_reg(1);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    reg_read(ADDR_CHUNKS, rdata);
    if (rdata != ERROR_RESPONSE && int'(rdata) > chunks_ended) begin
      fail($sformatf("CHUNKS read %0d in the first access after rst_n", rdata));
    end
    reg_expect(ADDR_OT_THRESH, 32'h0000_0DEF, "OT_THRESH kept over rst_n");
    wait_clk(100);
    reg_read(ADDR_CHUNKS, rdata);
    if (int'(rdata) > chunks_ended + 4 || int'(rdata) < 0) begin
      fail($sformatf("CHUNKS read %0d after rst_n, %0d chunks seen since", rdata, chunks_ended));
    end
    reg_expect(ADDR_TEST_CTRL, 32'd0, "TEST_CTRL after rst_n");
    check_status(1'b0);
    if (access_error_seen) begin
      reg_write(ADDR_STATUS, 32'h0000_0004);
      access_error_seen = 1'b0;
      check_status(1'b0);
    end

    // Both resets together in mid-traffic
    wait (chunks_ended >= 2);
    fork
      begin
        core_reset(CORE_RESET_CYCLES);
      end
      begin
        reg_reset(REG_RESET_CYCLES);
      end
    join
    reg_expect(ADDR_ID, ID_VALUE, "ID after both resets");
    reg_expect(ADDR_OT_THRESH, 32'h0000_0FFF, "OT_THRESH after both resets");
    wait_clk(100);
    check_status(1'b0);

    // Measure one core access
    reg_read(ADDR_SLOT_BUSY, rdata);
    access_length = reg_access_cycles;
    $display("t=%0t a core register access takes %0d reg_clk cycles", $time, access_length);

    // Place reg_rst_n in each cycle of a core access
    for (int k = 0; k <= access_length; k++) begin
      fork
        begin
          reg_access(1'b0, ADDR_SLOT_BUSY, 32'd0, rdata, done);
          core_access_outcome(rdata, done, $sformatf("reg_rst_n at access cycle %0d", k));
        end
        begin
          wait (reg_req);
          wait_reg(k);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      reg_expect(ADDR_ID, ID_VALUE, $sformatf("ID after reg_rst_n at access cycle %0d", k));
      reg_read(ADDR_SLOT_BUSY, rdata);
      if (rdata == ERROR_RESPONSE || rdata[31:16] != '0) begin
        fail($sformatf("SLOT_BUSY read %h after reg_rst_n at access cycle %0d", rdata, k));
      end
      reg_expect(ADDR_OT_THRESH, 32'h0000_0FFF, $sformatf("OT_THRESH after reg_rst_n at access cycle %0d", k));
      check_status(1'b0);
    end

    // Place rst_n in each cycle of a core access, with the streams paused
    traffic_on = 1'b0;
    for (int k = 0; k <= access_length; k++) begin
      fork
        begin
          reg_access(1'b0, ADDR_SLOT_BUSY, 32'd0, rdata, done);
          if (!done) begin
            fail($sformatf("access with rst_n at its cycle %0d did not complete", k));
          end
          core_access_outcome(rdata, done, $sformatf("rst_n at access cycle %0d", k));
        end
        begin
          wait (reg_req);
          wait_reg(k);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      wait_clk(100);
      reg_expect(ADDR_SLOT_BUSY, 32'd0, $sformatf("SLOT_BUSY after rst_n at access cycle %0d", k));
      check_status(1'b0);
      if (access_error_seen) begin
        reg_write(ADDR_STATUS, 32'h0000_0004);
        access_error_seen = 1'b0;
      end
    end

    // Restart the streams and let the rest decode
    traffic_on = 1'b1;
    wait_traffic(400000);
    wait_clk(100);
    $display("t=%0t resets: %0d chunks lost in core resets, %0d decoded since the last one", $time, chunks_lost,
             chunks_ended);
    check_counters();
  endtask

  // Sensor readout and alarm
  task automatic wait_temp(input logic [11:0] code);
    logic [31:0] rdata;
    int waited;
    waited = 0;
    while (1) begin
      reg_read(ADDR_TEMP, rdata);
      if (rdata[16] && rdata[11:0] == code) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("TEMP read %h, expected valid code %h", rdata, code));
        break;
      end
    end
    if (rdata[31:17] != '0 || rdata[15:12] != '0) begin
      fail($sformatf("TEMP read %h", rdata));
    end
  endtask

  task automatic set_threshold(input logic [11:0] threshold);
    alarm_settle_cycle = cycle + 100000;
    reg_write(ADDR_OT_THRESH, {20'd0, threshold});
    alarm_threshold = threshold;
    alarm_settle_cycle = cycle + 3000;
  endtask

  task automatic set_code(input logic [11:0] code);
    alarm_settle_cycle = cycle + 3000;
    thermal_sensor_pkg::temperature_code = code;
    alarm_code = code;
    alarm_settle_cycle = cycle + 3000;
  endtask

  task automatic test_sensor();
    logic [31:0] rdata;
    wait_temp(12'h400);
    alarm_settle_cycle = cycle + 3000;
    alarm_check_on = 1'b1;
    check_status(1'b0);
    reg_expect(ADDR_OT_STATUS, 32'd0, "OT_STATUS");

    // Threshold equal to the code raises nothing
    set_threshold(12'h400);
    wait_clk(5000);
    check_status(1'b0);
    reg_expect(ADDR_OT_STATUS, 32'd0, "OT_STATUS with the threshold at the code");

    // One below the code raises the alarm
    set_threshold(12'h3FF);
    wait_clk(4000);
    check_status(1'b1);
    reg_expect(ADDR_OT_STATUS, 32'd1, "OT_STATUS with the code over the threshold");

    // Cooler code drops the alarm and keeps the sticky bit
    set_code(12'h2A5);
    wait_temp(12'h2A5);
    wait_clk(4000);
    check_status(1'b0);
    reg_expect(ADDR_OT_STATUS, 32'd1, "OT_STATUS kept after the alarm fell");
    reg_write(ADDR_OT_STATUS, 32'd1);
    reg_expect(ADDR_OT_STATUS, 32'd0, "OT_STATUS after write-1-to-clear");

    // Hottest code against the top thresholds
    set_code(12'hFFF);
    wait_temp(12'hFFF);
    wait_clk(4000);
    check_status(1'b1);
    reg_expect(ADDR_OT_STATUS, 32'd1, "OT_STATUS at code FFF over threshold 3FF");
    set_threshold(12'hFFE);
    wait_clk(4000);
    check_status(1'b1);
    set_threshold(12'hFFF);
    wait_clk(4000);
    check_status(1'b0);
    reg_write(ADDR_OT_STATUS, 32'd1);
    reg_expect(ADDR_OT_STATUS, 32'd0, "OT_STATUS cleared with the code at the top threshold");

    // Control register fields
    reg_write(ADDR_SNS_CTRL, 32'h0000_0031);
    reg_expect(ADDR_SNS_CTRL, 32'h0000_0031, "SNS_CTRL");
    reg_write(ADDR_SNS_CTRL, 32'h0000_0081);
    reg_expect(ADDR_SNS_CTRL, 32'h0000_0081, "SNS_CTRL");
    set_code(12'h123);
    wait_temp(12'h123);

    // Register reset returns the threshold to FFF in the sensor domain
    set_threshold(12'h100);
    wait_clk(4000);
    check_status(1'b1);
    alarm_settle_cycle = cycle + 100000;
    reg_reset(REG_RESET_CYCLES);
    alarm_threshold = 12'hFFF;
    alarm_settle_cycle = cycle + 3000;
    reg_expect(ADDR_OT_THRESH, 32'h0000_0FFF, "OT_THRESH after reg_rst_n");
    reg_expect(ADDR_SNS_CTRL, 32'h0000_0081, "SNS_CTRL after reg_rst_n");
    wait_clk(4000);
    check_status(1'b0);
    wait_temp(12'h123);

    // Clear whatever the alarm set while the old threshold drained
    reg_write(ADDR_OT_STATUS, 32'd1);
    reg_expect(ADDR_OT_STATUS, 32'd0, "OT_STATUS after reg_rst_n and write-1-to-clear");
    wait_clk(2000);
    reg_expect(ADDR_OT_STATUS, 32'd0, "OT_STATUS with the code under the reset threshold");
  endtask

  // Watch TEMP after a core reset
  int temp_reads = 0;
  int temp_captured_reads = 0;
  int temp_first_capture = 0;
  int temp_wrong_reads = 0;
  int temp_lost_reads = 0;
  int temp_alarm_errors = 0;
  logic [31:0] temp_first_wrong = '0;

  task automatic watch_temp(input bit enabled, input logic [11:0] code, input logic [11:0] threshold);
    longint unsigned window_end;
    longint unsigned alarm_from;
    bit alarm_armed;
    bit window_open;
    temp_reads = 0;
    temp_captured_reads = 0;
    temp_first_capture = 0;
    temp_wrong_reads = 0;
    temp_lost_reads = 0;
    temp_alarm_errors = 0;
    temp_first_wrong = '0;
    window_end = reg_cycle + 200;
    alarm_from = 0;
    alarm_armed = !(enabled && code > threshold);
    window_open = 1'b1;
    fork
      begin
        logic [31:0] rdata;
        while (reg_cycle < window_end) begin
          reg_read(ADDR_TEMP, rdata);
          temp_reads++;
          if (rdata[16]) begin
            if (!enabled || rdata[11:0] != code || rdata[31:17] != '0 || rdata[15:12] != '0) begin
              if (temp_wrong_reads == 0) begin
                temp_first_wrong = rdata;
              end
              temp_wrong_reads++;
            end
            if (temp_captured_reads == 0) begin
              temp_first_capture = temp_reads;
              if (!alarm_armed) begin
                alarm_from = reg_cycle + 8;
                alarm_armed = 1'b1;
              end
            end
            temp_captured_reads++;
          end else if (temp_captured_reads != 0) begin
            temp_lost_reads++;
          end
        end
        window_open = 1'b0;
      end
      begin
        // An alarm that must rise gets 2 sns_clk and 3 reg_clk cycles past the read that first showed the
        // code. One that must stay low is checked from the release of rst_n on.
        while (window_open) begin
          @(negedge reg_clk);
          if (alarm_armed && reg_cycle >= alarm_from && ot_alarm != (enabled && code > threshold)) begin
            temp_alarm_errors++;
          end
        end
      end
    join
  endtask

  // Wait for a low phase of the sensor CLK
  // The core reset that follows falls 10 to 12 clk cycles after a rising edge of CLK. It reaches the divider
  // five clk cycles later, through the reset synchronizer and the reset pipeline, before CLK rises again at
  // cycle 18. The sensor settings are then checked apart from the divider's handling of a high phase.
  task automatic wait_clock_low();
    int start;
    start = thermal_sensor_pkg::clock_rises;
    wait (thermal_sensor_pkg::clock_rises != start);
    repeat ($urandom_range(10, 12)) @(posedge clk);
    if (thermal_sensor_pkg::clock_high) begin
      fail("sensor CLK high where a low phase was expected");
    end
  endtask

  // Sensor settings and codes across core resets
  task automatic test_sensor_resets();
    logic [3:0] trims [8] = '{4'h3, 4'h0, 4'hC, 4'h5, 4'hF, 4'h1, 4'h9, 4'h6};
    int length;
    int foreign_resets;
    int captured_resets;
    int wrong_resets;
    int trim8_resets;
    int silent_resets;
    int lost_resets;
    int alarm_resets;

    // Leave the alarm to this part's own checks
    alarm_check_on = 1'b0;
    thermal_sensor_pkg::temperature_code = 12'h400;
    wait_temp(12'h400);

    // Reset the core with the sensor disabled
    reg_write(ADDR_SNS_CTRL, 32'h0000_0080);
    wait_reg(50);
    conversion_ctrl = 8'h80;
    conversion_check_on = 1'b1;
    captured_resets = 0;
    foreign_resets = 0;
    for (int index = 0; index < 8; index++) begin
      wait_clock_low();
      foreign_conversions = 0;
      first_foreign = '0;
      length = $urandom_range(64, 104);
      core_reset(length);
      watch_temp(1'b0, 12'h000, 12'hFFF);
      $display("t=%0t EN 0, core reset %0d: %0d TEMP reads, %0d with TEMP[16] set (first %h), ot_alarm wrong in %0d cycles, %0d conversions with EN 1",
               $time, index, temp_reads, temp_captured_reads, temp_first_wrong, temp_alarm_errors, foreign_conversions);
      if (temp_captured_reads != 0 || temp_alarm_errors != 0) begin
        captured_resets++;
      end
      if (foreign_conversions != 0) begin
        foreign_resets++;
      end
    end
    if (captured_resets != 0) begin
      fail($sformatf("TEMP[16] or ot_alarm rose after %0d of 8 core resets with SNS_CTRL.EN 0: codes converted with EN low were captured",
                     captured_resets));
    end
    if (foreign_resets != 0) begin
      fail($sformatf("the sensor converted with EN 1 after %0d of 8 core resets with SNS_CTRL.EN 0", foreign_resets));
    end

    // Reset the core with other TRIM values and thresholds
    set_trim_codes(1'b1);
    foreign_resets = 0;
    wrong_resets = 0;
    trim8_resets = 0;
    silent_resets = 0;
    lost_resets = 0;
    alarm_resets = 0;
    for (int index = 0; index < 8; index++) begin
      logic [11:0] code;
      logic [11:0] threshold;
      code = trim_code(trims[index]);
      threshold = (index % 2 == 0) ? code - 12'd1 : code;
      reg_write(ADDR_OT_THRESH, {20'd0, threshold});
      reg_write(ADDR_SNS_CTRL, {24'd0, trims[index], 4'h1});
      conversion_ctrl = {trims[index], 4'h1};
      wait_temp(code);
      wait_reg(20);
      if (ot_alarm != (code > threshold)) begin
        fail($sformatf("ot_alarm %0d before core reset %0d with code %h and threshold %h", ot_alarm, index, code,
                       threshold));
      end

      wait_clock_low();
      foreign_conversions = 0;
      first_foreign = '0;
      length = $urandom_range(64, 104);
      core_reset(length);
      watch_temp(1'b1, code, threshold);
      $display("t=%0t TRIM %0d, OT_THRESH %h, core reset %0d: %0d TEMP reads, first code at read %0d, %0d wrong (first %h), %0d invalid after a code, ot_alarm wrong in %0d cycles, %0d conversions with other settings%s",
               $time, trims[index], threshold, index, temp_reads, temp_first_capture, temp_wrong_reads,
               temp_first_wrong, temp_lost_reads, temp_alarm_errors, foreign_conversions,
               (foreign_conversions != 0) ? $sformatf(" (first EN %0d TRIM %0d)", first_foreign[4], first_foreign[3:0])
                                          : "");
      if (foreign_conversions != 0) begin
        foreign_resets++;
      end
      if (temp_wrong_reads != 0) begin
        wrong_resets++;
        if (temp_first_wrong[11:0] == trim_code(4'h8)) begin
          trim8_resets++;
        end
      end
      if (temp_captured_reads == 0) begin
        silent_resets++;
      end
      if (temp_lost_reads != 0) begin
        lost_resets++;
      end
      if (temp_alarm_errors != 0) begin
        alarm_resets++;
      end
    end
    conversion_check_on = 1'b0;
    set_trim_codes(1'b0);

    if (wrong_resets != 0) begin
      fail($sformatf("TEMP showed a code other than the one for SNS_CTRL's TRIM after %0d of 8 core resets, %0d of them first the code for TRIM 8",
                     wrong_resets, trim8_resets));
    end
    if (silent_resets != 0) begin
      fail($sformatf("TEMP showed no code within 200 reg_clk cycles of %0d of 8 core resets", silent_resets));
    end
    if (lost_resets != 0) begin
      fail($sformatf("TEMP[16] fell again after the first code of %0d of 8 core resets", lost_resets));
    end
    if (alarm_resets != 0) begin
      fail($sformatf("ot_alarm did not follow the code for SNS_CTRL's TRIM and OT_THRESH after %0d of 8 core resets",
                     alarm_resets));
    end
    if (foreign_resets != 0) begin
      fail($sformatf("the sensor converted with other settings than SNS_CTRL's after %0d of 8 core resets",
                     foreign_resets));
    end
  endtask

  // Core resets at every clk offset within the sensor clock period
  localparam int SENSOR_CLOCK_ROUNDS = 4;

  task automatic wait_sensor_rises(input int count, input string when, output bit running);
    int start;
    int waited;
    start = thermal_sensor_pkg::clock_rises;
    waited = 0;
    running = 1'b1;
    while (thermal_sensor_pkg::clock_rises < start + count) begin
      @(negedge clk);
      waited++;
      if (waited > 20 * count + 20) begin
        fail($sformatf("sensor CLK rose %0d of %0d times in %0d clk cycles %s", thermal_sensor_pkg::clock_rises - start,
                       count, waited,
                       when));
        running = 1'b0;
        return;
      end
    end
  endtask

  task automatic test_sensor_clock();
    realtime positions [2];
    bit running;
    bit high;
    int length;
    int placed;
    int high_resets;
    int high_needed;

    positions[0] = 0.1;
    positions[1] = 0.1 + period_ns / 2.0;
    placed = 0;
    high_resets = 0;
    high_needed = SENSOR_CLOCK_ROUNDS * 2 * 8;

    // Check every conversion against a TRIM other than the reset value
    set_trim_codes(1'b1);
    reg_write(ADDR_SNS_CTRL, 32'h0000_0031);
    wait_temp(trim_code(4'h3));
    conversion_ctrl = 8'h31;
    foreign_conversions = 0;
    first_foreign = '0;
    conversion_check_on = 1'b1;
    wait_sensor_rises(2, "after power-on", running);

    // Drop rst_n k clk cycles after a rising edge of CLK, at two points in the clk cycle
    for (int round = 0; round < SENSOR_CLOCK_ROUNDS && running; round++) begin
      for (int position = 0; position < 2 && running; position++) begin
        for (int offset = 0; offset < 18 && running; offset++) begin
          @(thermal_sensor_pkg::clock_rises);
          repeat (offset) @(posedge clk);
          #(positions[position]);
          high = thermal_sensor_pkg::clock_high;
          length = $urandom_range(64, 104);
          rst_n = 1'b0;
          core_reset_active = 1'b1;
          $display("t=%0t rst_n low for %0d cycles, %0d clk cycles and %0.3f ns after a rising edge of the sensor CLK (%s)",
                   $time, length, offset, positions[position], high ? "high" : "low");
          repeat (length) @(posedge clk);
          #(positions[position]);
          rst_n = 1'b1;
          restart_streams();
          core_reset_active = 1'b0;
          flags_check_armed = 1'b1;
          flags_wait = 0;
          placed++;
          if (high) begin
            high_resets++;
          end
          wait_sensor_rises(2, "after rst_n rose", running);
        end
      end
    end

    conversion_check_on = 1'b0;
    set_trim_codes(1'b0);
    $display("t=%0t sensor clock: %0d core resets, %0d of them with CLK high, %0d CLK phases, shortest high %0.3f ns, shortest low %0.3f ns, %0d conversions with other settings",
             $time, placed, high_resets, thermal_sensor_pkg::clock_phases, thermal_sensor_pkg::shortest_high_ns,
             thermal_sensor_pkg::shortest_low_ns, foreign_conversions);
    if (foreign_conversions != 0) begin
      fail($sformatf("the sensor converted %0d times with other settings than SNS_CTRL's across the core resets, first with EN %0d TRIM %0d",
                     foreign_conversions, first_foreign[4], first_foreign[3:0]));
    end
    if (high_resets < high_needed) begin
      fail($sformatf("only %0d core resets fell in a high phase of the sensor CLK, %0d needed", high_resets,
                     high_needed));
    end
  endtask

  // Main sequence
  initial begin
    int reset_length;
    build_crc_table();
    clear_schedule();
    if ($value$plusargs("test=%s", test_name)) begin
      case_name = test_name;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($urandom(seed));
    thermal_sensor_pkg::temperature_code = 12'h400;
    thermal_sensor_pkg::pulse_width_check = 1'b1;
    $display("bsd_cluster_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "regs", "resets": case_name = "basic";
      default: ;
    endcase
    if (test_name != "sensor" && test_name != "sensor_resets" && test_name != "sensor_clock") begin
      load_case(case_name);
    end

    reset_length = (test_name == "resets") ? CORE_RESET_CYCLES : 100;
    power_on(reset_length, (test_name == "resets") ? REG_RESET_CYCLES : 10, test_name == "resets");

    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "body_ends": test_errors("body_ends");
      "bad_headers": test_errors("bad_headers");
      "big_header": test_big_header();
      "switches": test_switches();
      "runs": test_runs();
      "returns": test_returns();
      "regs": test_regs();
      "resets": test_resets();
      "sensor": begin
        test_sensor();
        test_sensor_resets();
        test_sensor_clock();
      end
      "sensor_resets": test_sensor_resets();
      "sensor_clock": test_sensor_clock();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(50);

    // Report the sensor CLK phases of the run
    if (thermal_sensor_pkg::clock_phases == 0) begin
      fail("the sensor model timed no phase of CLK");
    end else begin
      $display("sensor CLK: %0d phases, shortest high %0.3f ns, shortest low %0.3f ns", thermal_sensor_pkg::clock_phases,
               thermal_sensor_pkg::shortest_high_ns, thermal_sensor_pkg::shortest_low_ns);
    end
    if (thermal_sensor_pkg::clock_short_phases != 0) begin
      fail($sformatf("%0d of %0d sensor CLK phases were under the minimum pulse width",
                     thermal_sensor_pkg::clock_short_phases, thermal_sensor_pkg::clock_phases));
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", failures);
      $error("%0d mismatches", failures);
    end
    $finish;
  end

endmodule
