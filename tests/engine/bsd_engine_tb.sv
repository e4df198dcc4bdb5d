// Engine unit testbench

module bsd_engine_tb;

  localparam int MAX_LINES = 200000;
  localparam int MAX_CHUNKS = 512;
  localparam int WATCHDOG_CYCLES = 3000000;

  // hold modes of a chunk
  localparam int HOLD_EARLY = 1;
  localparam int HOLD_LAST_WORD = 2;
  localparam int HOLD_SWITCH_IN = 3;
  localparam int HOLD_SWITCH_OUT = 4;
  localparam int HOLD_PICK_IDLE = 5;
  localparam int HOLD_PICK_STARVED = 6;
  localparam int HOLD_PICK_END = 7;
  localparam int ABORTED = 8;

  // Release the held word of a pick chunk 50 cycles after the fourth word of the owner, by which
  // time the owner has decoded that word and starved, or 3 cycles after the owner's end word,
  // after its starved flag has cleared and before its EOB. Every held word also goes once the
  // other slots have no chunk left.
  localparam int STARVED_WORDS = 4;
  localparam int STARVED_GAP = 50;
  localparam int END_GAP = 3;

  // paths of a slot pick
  localparam int PATH_STARVED = 0;
  localparam int PATH_END = 1;
  localparam int PATH_IDLE = 2;

  // The symbols of each chunk are counted inside the engine, so a build on the ports alone
  // checks only their total.
`ifdef PORTS_ONLY
  localparam bit SYMBOLS_PER_CHUNK = 1'b0;
`else
  localparam bit SYMBOLS_PER_CHUNK = 1'b1;
`endif

  // phases of a slot
  localparam int WAIT_IDLE = 0;
  localparam int SENDING = 1;
  localparam int FINISHING = 2;
  localparam int DONE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic          bs_valid;
  logic [1:0]    bs_slot;
  logic [63:0]   bs_data;
  logic          bs_end;
  logic [3:0]    bs_bytes;
  logic [3:0]    bs_credit;
  logic          tbl_valid;
  logic [1:0]    tbl_slot;
  logic [2:0]    tbl_target;
  logic [7:0]    tbl_addr;
  logic [127:0]  tbl_data;
  logic          tbl_credit;
  logic          out_valid;
  logic [1:0]    out_slot;
  logic [63:0]   out_data;
  logic [3:0]    out_bytes;
  logic          out_last;
  logic          out_error;
  logic [3:0]    out_cause;
  logic          out_credit;
  logic [3:0]    ctl_abort;
  logic [3:0]    sts_busy;
  logic          sts_symbol;
  logic [3:0]    scan_out;

`ifdef MTF_SHADOWS
  bsd_engine #(
    .MTF_SHADOWS (`MTF_SHADOWS)
  ) dut (
`else
  bsd_engine dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .bs_valid   (bs_valid),
    .bs_slot    (bs_slot),
    .bs_data    (bs_data),
    .bs_end     (bs_end),
    .bs_bytes   (bs_bytes),
    .bs_credit  (bs_credit),
    .tbl_valid  (tbl_valid),
    .tbl_slot   (tbl_slot),
    .tbl_target (tbl_target),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .tbl_credit (tbl_credit),
    .out_valid  (out_valid),
    .out_slot   (out_slot),
    .out_data   (out_data),
    .out_bytes  (out_bytes),
    .out_last   (out_last),
    .out_error  (out_error),
    .out_cause  (out_cause),
    .out_credit (out_credit),
    .ctl_abort  (ctl_abort),
    .sts_busy   (sts_busy),
    .sts_symbol (sts_symbol)
  );

  always #5 clk = ~clk;

  // case file and chunk index
  logic [127:0] lines [MAX_LINES];
  string case_file;
  int seed;
  bit burst;
  bit chase;
  int min_shadow_restores;
  int min_switch_aborts;
  int switch_aborts = 0;
  int min_pick_aborts;
  int chunk_count;
  int chunk_slot [MAX_CHUNKS];
  int table_count [MAX_CHUNKS];
  int body_bytes [MAX_CHUNKS];
  int expect_bytes [MAX_CHUNKS];
  int expect_cause [MAX_CHUNKS];
  int expect_symbols [MAX_CHUNKS];
  int pace [MAX_CHUNKS];
  int hold [MAX_CHUNKS];
  int table_line [MAX_CHUNKS];
  int body_line [MAX_CHUNKS];
  int expect_line [MAX_CHUNKS];
  longint symbols_expected = 0;

  // slot progress
  int slot_chunks [4][MAX_CHUNKS];
  int slot_chunk_count [4];
  int slot_position [4];
  int phase [4];
  int tables_sent [4];
  int body_sent [4];
  int words_sent [4];
  int bytes_seen [4];
  int symbols_seen_slot [4];
  int pace_wait [4];
  int abort_timer [4];
  int bs_credits [4];
  int tbl_credits;
  int table_owner = -1;
  int credit_due [$];

  // chunk scoreboard and pick sweeps
  bit chunk_open [4];
  int final_chunk [4];
  longint word_cycle [4];
  int gate_words [4];
  int gate_timer [4];
  bit gate_open [4];
  bit path_in_case [3];
  int pick_aborts [3];
  int picks [3];
  int pick_offset_low [3];
  int pick_offset_high [3];
  int pick_decoded = 0;
  int pick_aborted = 0;
  longint symbols_slack = 0;

  int errors = 0;
  int chunks_done = 0;
  longint cycle = 0;
  longint symbols_seen = 0;

  // switch measurement
  logic   switch_pending = 1'b0;
  int     switch_cycles = 0;
  int     longest_switch = 0;
  int     switch_count = 0;
  int     shadow_restores = 0;
  int     pending_words = 0;
  int     late_shadow_restores = 0;
  int     lists_saved = 0;
  int     restores = 0;

  function automatic logic [7:0] line_byte(int first_line, int offset);
    logic [127:0] value;
    value = lines[first_line + offset / 16];
    return value[8*(offset%16) +: 8];
  endfunction

  function automatic int current_chunk(int slot);
    return slot_chunks[slot][slot_position[slot]];
  endfunction

  // bytes sent before the abort: 16, or all but the last word
  function automatic int hold_point(int chunk);
    return (hold[chunk] == HOLD_EARLY) ? 16 : ((body_bytes[chunk] - 1) / 8) * 8;
  endfunction

  function automatic bit timed_hold(int chunk);
    return hold[chunk] == HOLD_EARLY || hold[chunk] == HOLD_LAST_WORD || hold[chunk] == HOLD_SWITCH_OUT;
  endfunction

  function automatic bit pick_hold(int chunk);
    return hold[chunk] == HOLD_PICK_IDLE || hold[chunk] == HOLD_PICK_STARVED || hold[chunk] == HOLD_PICK_END;
  endfunction

  function automatic bit others_done(int slot);
    for (int s = 0; s < 4; s++) begin
      if (s != slot && phase[s] != DONE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string path_name(int path);
    case (path)
      PATH_STARVED: return "after a starved owner";
      PATH_END: return "at the owner's chunk end";
      default: return "with no owner";
    endcase
  endfunction

  // read the case file
  initial begin
    int line_index;
    if (!$value$plusargs("case=%s", case_file)) begin
      $display("BENCH FAIL no +case=<file>");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    burst = $test$plusargs("burst");
    chase = $test$plusargs("chase");
    if (!$value$plusargs("min_shadow_restores=%d", min_shadow_restores)) begin
      min_shadow_restores = 0;
    end
    if (!$value$plusargs("min_switch_aborts=%d", min_switch_aborts)) begin
      min_switch_aborts = 0;
    end
    if (!$value$plusargs("min_pick_aborts=%d", min_pick_aborts)) begin
      min_pick_aborts = 0;
    end
    $readmemh(case_file, lines);
    line_index = 0;
    chunk_count = 0;
    for (int s = 0; s < 4; s++) begin
      slot_chunk_count[s] = 0;
    end
    while (lines[line_index][127:96] == 32'h43484E4B) begin
      if (chunk_count == MAX_CHUNKS) begin
        $display("BENCH FAIL more than %0d chunks", MAX_CHUNKS);
        $finish;
      end
      chunk_slot[chunk_count] = int'(lines[line_index][95:94]);
      table_count[chunk_count] = int'(lines[line_index][93:80]);
      body_bytes[chunk_count] = int'(lines[line_index][79:60]);
      expect_bytes[chunk_count] = int'(lines[line_index][59:40]);
      expect_cause[chunk_count] = int'(lines[line_index][39:36]);
      expect_symbols[chunk_count] = int'(lines[line_index][35:12]);
      pace[chunk_count] = int'(lines[line_index][11:4]);
      hold[chunk_count] = int'(lines[line_index][3:0]);
      table_line[chunk_count] = line_index + 1;
      body_line[chunk_count] = table_line[chunk_count] + 2 * table_count[chunk_count];
      expect_line[chunk_count] = body_line[chunk_count] + (body_bytes[chunk_count] + 15) / 16;
      line_index = expect_line[chunk_count] + (expect_bytes[chunk_count] + 15) / 16;
      slot_chunks[chunk_slot[chunk_count]][slot_chunk_count[chunk_slot[chunk_count]]] = chunk_count;
      slot_chunk_count[chunk_slot[chunk_count]]++;
      symbols_expected += expect_symbols[chunk_count];
      case (hold[chunk_count])
        HOLD_PICK_STARVED: path_in_case[PATH_STARVED] = 1'b1;
        HOLD_PICK_END: path_in_case[PATH_END] = 1'b1;
        HOLD_PICK_IDLE: path_in_case[PATH_IDLE] = 1'b1;
        default: ;
      endcase
      chunk_count++;
    end
    if (lines[line_index][127:96] != 32'h454E4421 || chunk_count == 0) begin
      $display("BENCH FAIL %s is not a complete case file", case_file);
      $finish;
    end
    $display("bench: %0d chunks from %s", chunk_count, case_file);
  end

  // drive and check once a cycle, just after the clock edge
  initial begin
    bs_valid = 1'b0;
    tbl_valid = 1'b0;
    out_credit = 1'b0;
    ctl_abort = '0;
    bs_slot = '0;
    bs_data = '0;
    bs_end = 1'b0;
    bs_bytes = '0;
    tbl_slot = '0;
    tbl_target = '0;
    tbl_addr = '0;
    tbl_data = '0;
    tbl_credits = 8;
    #1;
    for (int s = 0; s < 4; s++) begin
      slot_position[s] = 0;
      phase[s] = (slot_chunk_count[s] == 0) ? DONE : WAIT_IDLE;
      bs_credits[s] = 32;
      words_sent[s] = 0;
      pace_wait[s] = 0;
      abort_timer[s] = -1;
      chunk_open[s] = 1'b0;
      final_chunk[s] = -1;
      word_cycle[s] = -1;
      gate_timer[s] = -1;
    end
    for (int path = 0; path < 3; path++) begin
      pick_aborts[path] = 0;
      picks[path] = 0;
      pick_offset_low[path] = -1;
      pick_offset_high[path] = -1;
    end
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    forever begin
      @(posedge clk);
      #1;
      cycle++;
      drive_cycle();
      if (phase[0] == DONE && phase[1] == DONE && phase[2] == DONE && phase[3] == DONE) begin
        break;
      end
      if (cycle > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL watchdog: %0d of %0d chunks done", chunks_done, chunk_count);
        $finish;
      end
    end
    repeat (50) @(posedge clk);
    if (symbols_seen > symbols_expected || symbols_seen < symbols_expected - symbols_slack) begin
      if (symbols_slack == 0) begin
        $display("BENCH FAIL sts_symbol counted %0d symbols, expected %0d", symbols_seen, symbols_expected);
      end else begin
        $display("BENCH FAIL sts_symbol counted %0d symbols, expected %0d to %0d", symbols_seen,
                 symbols_expected - symbols_slack, symbols_expected);
      end
      errors++;
    end
    if (path_in_case[PATH_STARVED] || path_in_case[PATH_END] || path_in_case[PATH_IDLE]) begin
      $display("bench: pick chunks ended %0d decoded and %0d aborted", pick_decoded, pick_aborted);
    end
    if (sts_busy != 4'd0) begin
      $display("BENCH FAIL sts_busy %b after the last chunk", sts_busy);
      errors++;
    end
`ifndef PORTS_ONLY
    $display("FIGURE longest_switch_cycles %0d (%0d switches, %0d lists saved, %0d restored from a shadow)",
             longest_switch, switch_count, lists_saved, shadow_restores);
    $display("bench: %0d list restores, %0d from a shadow with %0d words not yet written back", restores,
             shadow_restores, pending_words);
    $display("bench: %0d more restores from a shadow whose write-back ended as the restore began",
             late_shadow_restores);
    $display("bench: %0d aborts placed as the engine left a starved slot", switch_aborts);
    if (switch_aborts < min_switch_aborts) begin
      $display("BENCH FAIL %0d aborts as the engine left a slot, the case needs at least %0d", switch_aborts,
               min_switch_aborts);
      errors++;
    end
    if (shadow_restores < min_shadow_restores) begin
      $display("BENCH FAIL %0d restores from a shadow, the case needs at least %0d", shadow_restores,
               min_shadow_restores);
      errors++;
    end
    for (int path = 0; path < 3; path++) begin
      if (path_in_case[path]) begin
        $display("bench: %0d aborts placed in the pick cycle %s (%0d picks, abort offsets %0d to %0d)",
                 pick_aborts[path], path_name(path), picks[path], pick_offset_low[path], pick_offset_high[path]);
        if (pick_aborts[path] < min_pick_aborts) begin
          $display("BENCH FAIL %0d aborts in the pick cycle %s, the case needs at least %0d", pick_aborts[path],
                   path_name(path), min_pick_aborts);
          errors++;
        end
      end
    end
`else
    if (min_shadow_restores != 0 || min_switch_aborts != 0 || min_pick_aborts != 0) begin
      $display("BENCH FAIL +min_shadow_restores, +min_switch_aborts and +min_pick_aborts need the build %s",
               "without PORTS_ONLY");
      errors++;
    end
`endif
    $display("bench: %0d cycles, %0d symbols", cycle, symbols_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  task automatic drive_cycle();
    int chunk;
    int pick;
    int count;
    logic [63:0] word;

    bs_valid = 1'b0;
    tbl_valid = 1'b0;
    ctl_abort = '0;
    out_credit = 1'b0;

    // no control output is unknown once reset is over
    if ((^{out_valid, bs_credit, tbl_credit, sts_busy, sts_symbol, out_slot, out_bytes, out_last, out_error,
           out_cause, scan_out}) === 1'bx) begin
      $display("BENCH FAIL unknown control output at cycle %0d", cycle);
      errors++;
    end

    // credits and symbols from the engine
    for (int s = 0; s < 4; s++) begin
      if (bs_credit[s]) begin
        bs_credits[s]++;
        if (bs_credits[s] > 32) begin
          $display("BENCH FAIL slot %0d: bs_credit at cycle %0d for a word that was never sent", s, cycle);
          errors++;
          bs_credits[s] = 32;
        end
      end
    end
    if (tbl_credit) begin
      tbl_credits++;
    end
    if (sts_symbol) begin
      symbols_seen++;
    end

    // output beats, and their credits after a random delay
    if (out_valid) begin
      check_beat();
    end
    if (credit_due.size() > 0 && credit_due[0] <= int'(cycle)) begin
      void'(credit_due.pop_front());
      out_credit = 1'b1;
    end

    // slot phases; a chunk that ended early still sends the rest of its body
    for (int s = 0; s < 4; s++) begin
      if (phase[s] == FINISHING && body_sent[s] >= body_bytes[current_chunk(s)]) begin
        slot_position[s]++;
        phase[s] = (slot_position[s] == slot_chunk_count[s]) ? DONE : WAIT_IDLE;
      end
      if (phase[s] == WAIT_IDLE && !sts_busy[s]) begin
        phase[s] = SENDING;
        tables_sent[s] = 0;
        body_sent[s] = 0;
        bytes_seen[s] = 0;
        abort_timer[s] = -1;
        word_cycle[s] = -1;
        gate_timer[s] = -1;
        gate_open[s] = 1'b0;
      end
      if (phase[s] == SENDING || phase[s] == FINISHING) begin
        chunk = current_chunk(s);
        if (timed_hold(chunk) && abort_timer[s] < 0 && tables_sent[s] == table_count[chunk]
            && body_sent[s] >= hold_point(chunk)) begin
          abort_timer[s] = 4000;
        end
        if (abort_timer[s] > 0) begin
          abort_timer[s]--;
          if (abort_timer[s] == 0) begin
            ctl_abort[s] = 1'b1;
          end
        end
      end
    end

`ifndef PORTS_ONLY
    // abort a chunk as the engine switches to it, so the slot ends before its first code
    for (int s = 0; s < 4; s++) begin
      if (phase[s] == SENDING && hold[current_chunk(s)] == HOLD_SWITCH_IN && abort_timer[s] < 0
          && dut.u_slots.sw_start && dut.u_slots.owner == 2'(s)) begin
        ctl_abort[s] = 1'b1;
        abort_timer[s] = 0;
      end
    end

    // Abort a slot held before its last word in the cycle the engine decides to leave it, so
    // the abort is seen while the slot's last tokens are still in E5b and E6.
    for (int s = 0; s < 4; s++) begin
      if ((phase[s] == SENDING) && hold[current_chunk(s)] == HOLD_SWITCH_OUT && abort_timer[s] > 0
          && dut.u_slots.take_switch && dut.u_slots.owner_valid && dut.u_slots.owner == 2'(s)) begin
        ctl_abort[s] = 1'b1;
        abort_timer[s] = 0;
        switch_aborts++;
      end
    end

    // release the next burst of a slot as soon as the engine switches away from it
    if (chase && dut.u_slots.sw_start && dut.u_slots.sw_save) begin
      pace_wait[dut.u_slots.sw_old] = 0;
    end
`endif

    // one table entry a cycle, one header at a time as the table builder sends them
    if (tbl_credits > 0) begin
      pick = -1;
      if (table_owner >= 0 && phase[table_owner] == SENDING
          && tables_sent[table_owner] < table_count[current_chunk(table_owner)]) begin
        pick = table_owner;
      end
      for (int k = 0; k < 4; k++) begin
        int s;
        s = (int'(cycle) + k) % 4;
        if (pick < 0 && phase[s] == SENDING && tables_sent[s] < table_count[current_chunk(s)]) begin
          pick = s;
        end
      end
      table_owner = pick;
      if (pick >= 0) begin
        chunk = current_chunk(pick);
        tbl_valid = 1'b1;
        tbl_slot = 2'(pick);
        tbl_target = lines[table_line[chunk] + 2 * tables_sent[pick]][10:8];
        tbl_addr = lines[table_line[chunk] + 2 * tables_sent[pick]][7:0];
        tbl_data = lines[table_line[chunk] + 2 * tables_sent[pick] + 1];
        tables_sent[pick]++;
        tbl_credits--;
        if (tables_sent[pick] == table_count[chunk]) begin
          chunk_open[pick] = 1'b1;
          gate_words[pick] = 0;
        end
      end
    end

    // open the gates of held pick words
    for (int s = 0; s < 4; s++) begin
      if (gate_timer[s] > 0) begin
        gate_timer[s]--;
      end
      if (gate_timer[s] == 0 || (chunk_open[s] && others_done(s))) begin
        gate_open[s] = 1'b1;
        gate_timer[s] = -1;
      end
    end

    // one body word a cycle, paced per chunk
    for (int s = 0; s < 4; s++) begin
      if (pace_wait[s] > 0) begin
        pace_wait[s]--;
      end
    end
    pick = -1;
    for (int k = 0; k < 4; k++) begin
      int s;
      s = (int'(cycle) + k) % 4;
      if (pick < 0 && (phase[s] == SENDING || phase[s] == FINISHING) && bs_credits[s] > 0 && pace_wait[s] == 0) begin
        chunk = current_chunk(s);
        if (body_sent[s] < body_bytes[chunk]
            && !(timed_hold(chunk) && body_sent[s] >= hold_point(chunk) && abort_timer[s] != 0)
            && !(pick_hold(chunk) && !gate_open[s])) begin
          pick = s;
        end
      end
    end
    if (pick >= 0) begin
      chunk = current_chunk(pick);
      word = '0;
      count = body_bytes[chunk] - body_sent[pick];
      if (count > 8) begin
        count = 8;
      end
      for (int k = 0; k < count; k++) begin
        word[8*k +: 8] = line_byte(body_line[chunk], body_sent[pick] + k);
      end
      bs_valid = 1'b1;
      bs_slot = 2'(pick);
      bs_data = word;
      bs_end = (body_sent[pick] + count == body_bytes[chunk]);
      bs_bytes = 4'(count);
      body_sent[pick] += count;
      bs_credits[pick]--;
      words_sent[pick]++;

      // start the abort countdown of a pick word
      if (pick_hold(chunk)) begin
        word_cycle[pick] = cycle;
        abort_timer[pick] = pace[chunk];
        if (pace[chunk] == 0) begin
          ctl_abort[pick] = 1'b1;
        end
      end

      // count this word towards the gates of other slots
      for (int s = 0; s < 4; s++) begin
        if (s != pick && phase[s] == SENDING && chunk_open[s] && gate_timer[s] < 0 && !gate_open[s]) begin
          if (hold[current_chunk(s)] == HOLD_PICK_STARVED) begin
            gate_words[s]++;
            if (gate_words[s] == STARVED_WORDS) begin
              gate_timer[s] = STARVED_GAP;
            end
          end
          if (hold[current_chunk(s)] == HOLD_PICK_END && bs_end) begin
            gate_timer[s] = END_GAP;
          end
        end
      end
      if (pick_hold(chunk)) begin
        pace_wait[pick] = 0;
      end else if (!burst) begin
        pace_wait[pick] = pace[chunk];
      end else if (words_sent[pick] % 4 == 0) begin
        pace_wait[pick] = pace[chunk] / 2 + int'($urandom_range(0, pace[chunk]));
      end else begin
        pace_wait[pick] = 0;
      end
    end
  endtask

  task automatic check_beat();
    int s;
    int chunk;
    bit own_outcome;
    bit aborted;
    s = int'(out_slot);
    credit_due.push_back(int'(cycle) + 1 + int'($urandom_range(0, 5)));

    // Every beat must belong to a chunk whose START has gone and whose final beat has not.
    if (!chunk_open[s]) begin
      if (final_chunk[s] < 0) begin
        $display("BENCH FAIL slot %0d: beat at cycle %0d before the first START", s, cycle);
      end else if (out_last) begin
        $display("BENCH FAIL slot %0d: second final beat at cycle %0d for chunk %0d (%0d bytes, cause %0d, error %0d)",
                 s, cycle, final_chunk[s], out_bytes, out_cause, out_error);
      end else begin
        $display("BENCH FAIL slot %0d: beat at cycle %0d after the final beat of chunk %0d, before the next START",
                 s, cycle, final_chunk[s]);
      end
      errors++;
      return;
    end

    chunk = current_chunk(s);
    for (int k = 0; k < int'(out_bytes); k++) begin
      if (bytes_seen[s] + k >= expect_bytes[chunk]) begin
        $display("BENCH FAIL slot %0d chunk %0d: byte %0d beyond the %0d expected", s, chunk, bytes_seen[s] + k,
                 expect_bytes[chunk]);
        errors++;
        break;
      end
      if (out_data[8*k +: 8] !== line_byte(expect_line[chunk], bytes_seen[s] + k)) begin
        if (errors < 10) begin
          $display("BENCH FAIL slot %0d chunk %0d byte %0d: %02x, expected %02x", s, chunk, bytes_seen[s] + k,
                   out_data[8*k +: 8], line_byte(expect_line[chunk], bytes_seen[s] + k));
        end
        errors++;
      end
    end
    bytes_seen[s] += int'(out_bytes);
    if (out_last) begin
      own_outcome = bytes_seen[s] == expect_bytes[chunk] && int'(out_cause) == expect_cause[chunk]
                    && out_error == (expect_cause[chunk] != 0)
                    && (!SYMBOLS_PER_CHUNK || symbols_seen_slot[s] == expect_symbols[chunk]);

      // A pick chunk may also end aborted, with a prefix of its bytes.
      aborted = !own_outcome && pick_hold(chunk) && int'(out_cause) == ABORTED && out_error
                && bytes_seen[s] <= expect_bytes[chunk]
                && (!SYMBOLS_PER_CHUNK || symbols_seen_slot[s] <= expect_symbols[chunk]);
      if (!own_outcome && !aborted) begin
        $display("BENCH FAIL slot %0d chunk %0d: %0d bytes, cause %0d, error %0d, %0d symbols; expected %0d, %0d, %0d",
                 s, chunk, bytes_seen[s], out_cause, out_error, symbols_seen_slot[s], expect_bytes[chunk],
                 expect_cause[chunk], expect_symbols[chunk]);
        errors++;
      end else begin
        $display("bench: chunk %0d slot %0d, %0d bytes, cause %0d, cycle %0d", chunk, s, bytes_seen[s], out_cause,
                 cycle);
      end

      // take the symbols of an aborted pick chunk off the total
      if (aborted) begin
        pick_aborted++;
        if (SYMBOLS_PER_CHUNK) begin
          symbols_expected -= expect_symbols[chunk] - symbols_seen_slot[s];
        end else begin
          symbols_slack += expect_symbols[chunk];
        end
      end else if (pick_hold(chunk)) begin
        pick_decoded++;
      end
      symbols_seen_slot[s] = 0;
      chunks_done++;
      chunk_open[s] = 1'b0;
      final_chunk[s] = chunk;
      phase[s] = FINISHING;
    end
  endtask

`ifndef PORTS_ONLY
  // Symbols per chunk are counted at E5b, where the slot of each symbol is known.
  always @(posedge clk) begin
    if (rst_n && dut.u_symbol.e5b_valid && !dut.u_symbol.is_error) begin
      symbols_seen_slot[dut.u_symbol.e5b_slot]++;
    end
  end

  // Switch length: cycles from the switch command to the first Huffman step of the new
  // stream, not counting cycles in which output back-pressure or a pause holds the step.
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_slots.sw_start) begin
        switch_pending <= 1'b1;
        switch_cycles <= 0;
      end else if (switch_pending && dut.u_decode.emit_error && !dut.u_decode.step) begin
        // an error token ends the chunk before its first step, so there is no switch length
        switch_pending <= 1'b0;
      end else if (switch_pending && dut.u_decode.step) begin
        switch_pending <= 1'b0;
        switch_count <= switch_count + 1;
        if (switch_cycles + 1 > longest_switch) begin
          longest_switch <= switch_cycles + 1;
        end
      end else if (switch_pending) begin
        if (dut.u_decode.space_ok && !dut.u_decode.pause) begin
          switch_cycles <= switch_cycles + 1;
        end
        if (switch_cycles >= 12) begin
          $display("BENCH FAIL a switch has not stepped within 12 cycles (cycle %0d)", cycle);
          errors++;
          switch_pending <= 1'b0;
        end
      end
      if (dut.u_mtf.write_valid && dut.u_mtf.e6_mask != '0) begin
        $display("BENCH FAIL a restore write and an E6 update met in cycle %0d", cycle);
        errors++;
      end
      if (dut.u_mtf.copy_now) begin
        lists_saved <= lists_saved + 1;
      end
      if (dut.u_mtf.state == 2'd2 && dut.u_mtf.restore_word == 3'd0) begin
        restores <= restores + 1;
      end
      // Count a restore from a shadow only when words of that list are still waiting for their
      // write-back as the reads start. A write-back that ends in the cycle the restore is chosen
      // leaves the saved-list SRAM up to date, so the bypass makes no difference there.
      if (dut.u_mtf.state == 2'd2 && dut.u_mtf.restore_word == 3'd0 && dut.u_mtf.restore_bypass) begin
        if (dut.u_mtf.shadow_live[dut.u_mtf.restore_source]) begin
          shadow_restores <= shadow_restores + 1;
          pending_words <= pending_words + ((dut.u_mtf.live_index == dut.u_mtf.restore_source)
                                            ? 8 - int'(dut.u_mtf.wb_word) : 8);
        end else begin
          late_shadow_restores <= late_shadow_restores + 1;
        end
      end
    end
  end

  // Count the aborts that reach the slot control in the cycle of a pick of their slot. The
  // candidate is found here without the ABORT input, as the slot control found it before ABORT
  // kept a slot from being picked.
  logic owner_valid_before = 1'b0;
  always @(posedge clk) begin
    if (rst_n) begin
      logic [3:0] open;
      int candidate;
      int path;
      int offset;
      candidate = -1;
      for (int s = 0; s < 4; s++) begin
        open[s] = dut.u_slots.busy[s] && !dut.u_slots.ended[s] && !dut.u_slots.term_pending[s]
                  && !dut.u_slots.abort_pending[s] && !dut.u_slots.owned[s]
                  && (dut.u_slots.end_valid[s] || dut.u_slots.buffered_bits[s] >= 12'd160);
      end
      for (int step = 1; step <= 4; step++) begin
        if (candidate < 0 && open[2'(dut.u_slots.last_owner + 2'(step))]) begin
          candidate = int'(2'(dut.u_slots.last_owner + 2'(step)));
        end
      end
      if (candidate >= 0 && !dut.u_slots.sw_start
          && (!dut.u_slots.owner_valid || (dut.u_slots.running && dut.u_slots.starved))
          && pick_hold(current_chunk(candidate)) && word_cycle[candidate] >= 0) begin
        path = dut.u_slots.owner_valid ? PATH_STARVED : (owner_valid_before ? PATH_END : PATH_IDLE);
        offset = int'(cycle - 1 - word_cycle[candidate]);
        picks[path]++;
        if (pick_offset_low[path] < 0 || offset < pick_offset_low[path]) begin
          pick_offset_low[path] = offset;
        end
        if (offset > pick_offset_high[path]) begin
          pick_offset_high[path] = offset;
        end
        if (dut.u_slots.ctl_abort[candidate]) begin
          pick_aborts[path]++;
          $display("bench: abort of slot %0d in its pick cycle %s, offset %0d, cycle %0d", candidate,
                   path_name(path), offset, cycle);
        end
      end
      owner_valid_before <= dut.u_slots.owner_valid;
    end
  end

`endif

endmodule
