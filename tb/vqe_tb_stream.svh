  // CORE RESET MODEL
  // core_in_reset is high at the edges from the second one after the pin is sampled
  // low until the synchronizer output falls, where no stream handshake may complete.
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  int core_edges = 0;

  always @(posedge core_clk) begin
    core_sync_first <= !core_rst_n;
    core_sync_second <= core_sync_first;
    core_edges <= core_edges + 1;
  end

  wire core_in_reset = (core_edges >= 2) && core_sync_second;
  wire core_live = (core_edges >= 2) && !core_sync_second;

  // Stream beats may be taken only after START and until the next core reset.
  int start_count = 0;                  // START writes issued by the bench
  int start_count_at_reset = 0;

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      start_count_at_reset <= start_count;
      if (win_tready || cur_tready || rec_tvalid) begin
        fail($sformatf("stream ready or valid high during the core reset (win_tready %b cur_tready %b rec_tvalid %b)",
                       win_tready, cur_tready, rec_tvalid));
      end
    end
    if (core_edges >= 2 && scan_out !== 16'h0) begin
      fail($sformatf("scan_out is 0x%04h with scan_en low", scan_out));
    end
    if (core_live && start_count == start_count_at_reset) begin
      if (win_tvalid && win_tready) fail("window beat taken before START");
      if (cur_tvalid && cur_tready) fail("block beat taken before START");
    end
  end

  // STREAM POSITIONS
  // The main thread moves all three streams at once through restart_request, so the
  // stream processes stay the only writers of their own positions.
  int rec_next = 0;                     // index of the next expected record
  int rec_end = 0;                      // records below this index are expected
  int restart_request = 0;
  int restart_win_at = 0;
  int restart_cur_at = 0;
  int restart_rec_at = 0;

  // WINDOW FILL MASTER
  int win_next = 0;                     // beat on the bus, or the next one to offer
  int win_limit = 0;                    // beats below this index may be offered
  int win_restart_done = 0;
  int win_gap_pct = 0;
  int win_gap_max = 1;
  int win_long_gap_permille = 0;
  int win_flip_tlast [2] = '{-1, -1};
  int win_flip_tuser = -1;
  int unsigned win_random = 32'h1234_5678;
  int win_gap_left = 0;
  int win_pause [int];                  // gap in cycles before a given beat, used once
  int win_pause_left = 0;
  int win_accepted = 0;
  longint win_last_handshake = -1000;
  longint win_taken_cycle [WIN_DEPTH];  // by beat index of the case

  always @(posedge core_clk) begin
    int next;
    bit present;
    int unsigned random_state;
    int gap_left;
    int pause_left;
    next = win_next;
    random_state = win_random;
    gap_left = win_gap_left;
    pause_left = win_pause_left;
    present = !win_tvalid || win_tready;
    if (win_tvalid && win_tready) begin
      if (next < WIN_DEPTH) win_taken_cycle[next] = cycle;
      next++;
      win_accepted <= win_accepted + 1;
      win_last_handshake <= cycle;
    end
    if (restart_request != win_restart_done) begin
      next = restart_win_at;
      win_restart_done <= restart_request;
      present = 1'b1;
    end
    win_next <= next;
    if (present) begin
      if (next < win_limit && win_pause.exists(next)) begin
        pause_left = win_pause[next];
        win_pause.delete(next);
      end
      if (pause_left > 0) begin
        pause_left--;
        win_tvalid <= 1'b0;
      end else if (next < win_limit && !take_gap(random_state, gap_left, win_gap_pct, win_gap_max, win_long_gap_permille)) begin
        win_tvalid <= 1'b1;
        win_tdata <= win_mem[next];
        win_tlast <= ((next % 32) == 31) ^ (next == win_flip_tlast[0] || next == win_flip_tlast[1]);
        win_tuser <= win_frame_start(next) ^ (next == win_flip_tuser);
      end else begin
        win_tvalid <= 1'b0;
      end
    end
    win_random <= random_state;
    win_gap_left <= gap_left;
    win_pause_left <= pause_left;
  end

  // CURRENT BLOCK MASTER
  int cur_next = 0;
  int cur_limit = 0;
  int cur_restart_done = 0;
  int cur_gap_pct = 0;
  int cur_gap_max = 1;
  int cur_long_gap_permille = 0;
  int cur_flip_tlast [2] = '{-1, -1};
  int cur_flip_tuser = -1;
  int unsigned cur_random = 32'h8765_4321;
  int cur_gap_left = 0;
  int cur_accepted = 0;
  longint cur_last_handshake = -1000;
  longint cur_taken_cycle [CUR_DEPTH];  // by beat index of the case

  always @(posedge core_clk) begin
    int next;
    bit present;
    int unsigned random_state;
    int gap_left;
    next = cur_next;
    random_state = cur_random;
    gap_left = cur_gap_left;
    present = !cur_tvalid || cur_tready;
    if (cur_tvalid && cur_tready) begin
      if (next < CUR_DEPTH) cur_taken_cycle[next] = cycle;
      next++;
      cur_accepted <= cur_accepted + 1;
      cur_last_handshake <= cycle;
    end
    if (restart_request != cur_restart_done) begin
      next = restart_cur_at;
      cur_restart_done <= restart_request;
      present = 1'b1;
    end
    cur_next <= next;
    if (present) begin
      if (next < cur_limit && !take_gap(random_state, gap_left, cur_gap_pct, cur_gap_max, cur_long_gap_permille)) begin
        cur_tvalid <= 1'b1;
        cur_tdata <= cur_mem[next];
        cur_tlast <= ((next % 16) == 15) ^ (next == cur_flip_tlast[0] || next == cur_flip_tlast[1]);
        cur_tuser <= cur_frame_start(next) ^ (next == cur_flip_tuser);
      end else begin
        cur_tvalid <= 1'b0;
      end
    end
    cur_random <= random_state;
    cur_gap_left <= gap_left;
  end

  // GAPS
  // Callers pass copies of their generator state and gap count and write them
  // back themselves. Verilator 5.046 can drop the copy-out of an inout argument
  // that names a module variable, which would leave every gap one cycle long.
  function automatic bit take_gap(inout int unsigned state, inout int left, input int pct,
                                  input int max_length, input int long_permille);
    if (left > 0) begin
      left--;
      return 1'b1;
    end
    if (long_permille > 0 && random_below(state, 1000) < long_permille) begin
      left = 300 + random_below(state, 500);
      return 1'b1;
    end
    if (pct > 0 && random_below(state, 100) < pct) begin
      left = random_below(state, max_length);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // RECORD SINK
  typedef enum int {READY_ALWAYS, READY_RANDOM} ready_mode_t;
  ready_mode_t rec_ready_mode = READY_ALWAYS;
  int rec_gap_pct = 0;
  int rec_long_holds_wanted = 0;        // long holds over tile-completing blocks
  int rec_long_holds = 0;
  int unsigned rec_random = 32'h0BAD_F00D;
  int rec_hold_left = 0;
  longint rec_hold_end = 0;
  bit rec_held_ever = 1'b0;             // rec_tready has been low since power-up
  longint rec_ready_from = -1;          // when set, rec_tready is low before this cycle

  always @(posedge core_clk) begin
    int unsigned random_state;
    random_state = rec_random;
    if (core_live && !rec_tready) rec_held_ever <= 1'b1;
    if (rec_ready_from >= 0) begin
      rec_tready <= (cycle >= rec_ready_from);
    end else case (rec_ready_mode)
      READY_ALWAYS: rec_tready <= 1'b1;
      default: begin
        if (rec_hold_left > 0) begin
          rec_hold_left <= rec_hold_left - 1;
          rec_tready <= 1'b0;
          if (rec_hold_left == 1) begin
            rec_hold_end <= cycle;
            $display("hold on rec_tready ends at cycle %0d, the last block beat was taken %0d cycles before",
                     cycle, cycle - cur_last_handshake);
          end
        end else if (rec_long_holds < rec_long_holds_wanted && cycle - rec_hold_end > 3000
                     && tile_record_ahead()) begin
          rec_hold_left <= 3000 + random_below(random_state, 1000);
          rec_long_holds <= rec_long_holds + 1;
          rec_tready <= 1'b0;
          note($sformatf("rec_tready held low from record %0d, ahead of a tile record", rec_next));
        end else begin
          rec_tready <= !(random_below(random_state, 100) < rec_gap_pct);
        end
      end
    endcase
    rec_random <= random_state;
  end

  // True when the next expected record is a block record and a tile record follows
  // within four, so a hold from here fills the record queue across a tile-completing block.
  function automatic bit tile_record_ahead();
    if (rec_next >= rec_end || rec_mem[rec_next][64]) return 1'b0;
    for (int i = rec_next + 1; i < rec_next + 5 && i < rec_end; i++) begin
      if (rec_mem[i][64]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // RECORD CHECKER
  int rec_restart_done = 0;
  int rec_mismatches = 0;
  int rec_received = 0;
  int block_records = 0;                // block records since time zero
  longint tlast_cycle = 0;

  // Cycle and time at which each block record was first valid, indexed by block
  // records since time zero.
  longint block_valid_cycle [REC_DEPTH];
  real block_valid_ns [REC_DEPTH];
  longint record_valid_cycle [REC_DEPTH];  // by expected record index
  bit rec_shown = 1'b0;

  // Record stability
  logic rec_stalled = 1'b0;
  logic [65:0] rec_held;

  function automatic string record_text(logic [65:0] word);
    if (word[64]) begin
      return $sformatf("tile tlast %b: error %0d u %0d t %0d blocks %0d top %h", word[65], word[31:0],
                       word[39:32], word[47:40], word[52:48], word[63:53]);
    end
    return $sformatf("block tlast %b: E %0d c %0d r %0d src (%0d,%0d) enc (%0d,%0d) h %0d m %0d top %h",
                     word[65], word[15:0], word[23:16], word[31:24], int'(word[36:32]) - 8,
                     int'(word[41:37]) - 8, int'(word[46:42]) - 8, int'(word[51:47]) - 8,
                     word[55:52], word[59:56], word[63:60]);
  endfunction

  always @(posedge core_clk) begin
    logic [65:0] received;
    int next;
    received = {rec_tlast, rec_tuser, rec_tdata};
    next = rec_next;
    if (core_live) begin
      if (rec_stalled && (!rec_tvalid || received !== rec_held)) begin
        fail($sformatf("rec_ changed while stalled: held %h, now valid %b %h", rec_held, rec_tvalid, received));
      end
      if (rec_tvalid && !rec_shown && !rec_tuser[0] && block_records < REC_DEPTH) begin
        block_valid_cycle[block_records] = cycle;
        block_valid_ns[block_records] = $realtime;
      end
      if (rec_tvalid && !rec_shown && next < REC_DEPTH) begin
        record_valid_cycle[next] = cycle;
      end
      if (rec_tvalid) begin
        rec_shown <= !rec_tready;
      end
      if (rec_tvalid && rec_tready) begin
        rec_received <= rec_received + 1;
        if (!rec_tuser[0]) block_records <= block_records + 1;
        if (rec_tlast) tlast_cycle <= cycle;
        if (next >= rec_end) begin
          fail($sformatf("unexpected record %h (%s)", received, record_text(received)));
        end else if (received !== rec_mem[next]) begin
          rec_mismatches <= rec_mismatches + 1;
          errors++;
          $display("CHECK FAILED at %s: record %0d of case %s: expected %h, received %h\n    expected %s\n    received %s",
                   now_text(), next, case_name, rec_mem[next], received, record_text(rec_mem[next]),
                   record_text(received));
        end
        next++;
      end
    end else begin
      rec_shown <= 1'b0;
    end
    if (restart_request != rec_restart_done) begin
      next = restart_rec_at;
      rec_restart_done <= restart_request;
    end
    rec_next <= next;
    rec_stalled <= core_live && rec_tvalid && !rec_tready;
    rec_held <= received;
  end

  // LAST SEARCH CYCLE OF EACH BLOCK
  // With four blocks held and the first beat of the fifth on the bus, cur_tready rises
  // in the cycle after the oldest block's last search cycle. The last beat of the fourth
  // block must have been taken well before, so it is no longer in the input register.
  localparam int INPUT_REGISTER_MARGIN = 40;
  int cur_origin = 0;                   // cur_accepted at START
  int block_origin = 0;                 // block_records at START
  longint block_last_search [REC_DEPTH];
  int cur_low_beat = -1;
  longint cur_block_end_cycle = 0;

  always @(posedge core_clk) begin
    int beat;
    beat = cur_accepted - cur_origin;
    if (core_live && cur_tvalid && beat >= 64 && beat % 16 == 0) begin
      if (cur_tready) begin
        if (cur_low_beat == beat && cur_block_end_cycle <= cycle - INPUT_REGISTER_MARGIN
            && beat / 16 - 4 < REC_DEPTH) begin
          block_last_search[beat / 16 - 4] = cycle - 1;
        end
        cur_low_beat <= -1;
      end else begin
        cur_low_beat <= beat;
      end
    end else begin
      cur_low_beat <= -1;
    end
    if (core_live && cur_tvalid && cur_tready && beat % 16 == 15) begin
      cur_block_end_cycle <= cycle;
    end
  end

  // STREAM CONTROL FROM THE MAIN THREAD
  task automatic seed_streams(int value);
    int unsigned base;
    base = 32'h9E37_79B9 * (value + 1);
    win_random = base ^ 32'h1357_9BDF;
    cur_random = base ^ 32'h2468_ACE0;
    rec_random = base ^ 32'h0F1E_2D3C;
    if (win_random == 0) win_random = 1;
    if (cur_random == 0) cur_random = 1;
    if (rec_random == 0) rec_random = 1;
  endtask

  // Put all three streams at the start of a frame, with nothing released. Call it only
  // while the streams are idle or the core is in reset.
  task automatic position_streams(int frame);
    @(posedge core_clk);
    settle();
    win_limit = win_base[frame];
    cur_limit = cur_base[frame];
    restart_win_at = win_base[frame];
    restart_cur_at = cur_base[frame];
    restart_rec_at = rec_base[frame];
    rec_end = rec_base[frame];
    restart_request++;
    repeat (2) @(posedge core_clk);
    settle();
  endtask

  longint frame_release_cycle [MAX_FRAMES];

  task automatic release_frame(int frame);
    @(posedge core_clk);
    frame_release_cycle[frame] = cycle;
    settle();
    win_limit = win_base[frame + 1];
    cur_limit = cur_base[frame + 1];
    rec_end = rec_base[frame + 1];
  endtask

  task automatic wait_records(int target, string what);
    longint limit;
    limit = cycle + 4000 * longint'(target - rec_next + 1) + 20000;
    while (rec_next < target) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s: only %0d of %0d records by the time limit (win beat %0d of %0d, cur beat %0d of %0d, win_tready %b cur_tready %b rec_tvalid %b)",
                       what, rec_next, target, win_next, win_limit, cur_next, cur_limit,
                       win_tready, cur_tready, rec_tvalid));
        finish_bench();
      end
    end
  endtask
