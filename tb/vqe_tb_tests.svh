  // COMMON SEQUENCES
  int frames_completed = 0;             // frames since the last core reset

  task automatic power_up();
    logic [31:0] id;
    repeat (8) @(posedge core_clk);
    @(posedge ctrl_clk);
    settle();
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_ctrl(4);
    axil_read(ID, id);
    if (id[31:16] !== 16'h5651 || id[15:8] !== 8'(`VQE_METAL_REVISION) || id[7:0] < 17 || id[7:0] > 24) begin
      fail($sformatf("ID reads 0x%08h", id));
    end else begin
      lanes = id[7:0];
    end
    search_cycles = schedule_cycles(lanes);
    $display("LANES %0d, %0d search cycles per block", lanes, search_cycles);
  endtask

  task automatic start_core(logic [31:0] control);
    axil_write(CTRL, control);
    count_from_start();
    start_count++;
    axil_write(COMMAND, 32'h1);
  endtask

  // SRAM ACCESSES
  // Beats, blocks and SRAM accesses are counted from START, with the core stopped.
  int win_origin = 0;

  function automatic void count_from_start();
    cur_origin = cur_accepted;
    block_origin = block_records;
    win_origin = win_accepted;
    vqe_sram_activity::clear();
  endfunction

  // Stream strip k is a source strip for even k and an encoded one for odd k, and
  // its sequence count k div 2 picks the bank. Bank index {encoded, parity}.
  function automatic longint fill_beats_of_bank(int bank);
    longint total;
    longint beats;
    total = win_accepted - win_origin;
    beats = 0;
    for (longint k = 0; 32 * k < total; k++) begin
      if (2 * (k % 2) + (k / 2) % 2 == bank) begin
        beats += (total - 32 * k < 32) ? total - 32 * k : 32;
      end
    end
    return beats;
  endfunction

  // Call once every block since START has passed its last search cycle and every
  // beat taken has been written. A window bank is enabled once in each search cycle
  // of its frame type and once per fill beat written to it, and the block buffer
  // 32P + 16 times a block. The models cannot tell which bank they are, so each
  // bank count must match a different one of the four expected counts.
  function automatic void check_sram_accesses(string what);
    string bank_names [4] = '{"S0", "S1", "E0", "E1"};
    longint blocks;
    longint passes;
    longint bank_enabled [4];
    longint bank_writes [4];
    bit bank_matched [4];
    longint buffer_enabled;
    longint buffer_writes;
    string expected_text;
    int banks;
    int buffers;
    blocks = block_records - block_origin;
    passes = (289 + lanes - 1) / lanes;
    expected_text = "";
    for (int b = 0; b < 4; b++) begin
      bank_writes[b] = fill_beats_of_bank(b);
      bank_enabled[b] = blocks * (search_cycles / 2) + bank_writes[b];
      bank_matched[b] = 1'b0;
      expected_text = {expected_text, $sformatf(" %s %0d (%0d writes)", bank_names[b], bank_enabled[b], bank_writes[b])};
    end
    buffer_writes = cur_accepted - cur_origin;
    buffer_enabled = blocks * 32 * passes + buffer_writes;

    banks = 0;
    buffers = 0;
    foreach (vqe_sram_activity::master[i]) begin
      longint enabled;
      longint writes;
      enabled = vqe_sram_activity::enabled[i];
      writes = vqe_sram_activity::writes[i];
      if (vqe_sram_activity::master[i] == "fakeram_256x128") begin
        int found;
        banks++;
        found = -1;
        for (int b = 0; b < 4; b++) begin
          if (found < 0 && !bank_matched[b] && enabled == bank_enabled[b] && writes == bank_writes[b]) found = b;
        end
        if (found < 0) begin
          fail($sformatf("%s: window bank %s enabled %0d times with %0d writes over %0d blocks, expected one of%s",
                         what, vqe_sram_activity::path[i], enabled, writes, blocks, expected_text));
        end else begin
          bank_matched[found] = 1'b1;
        end
      end else if (vqe_sram_activity::master[i] == "fakeram7_64x256") begin
        buffers++;
        if (enabled != buffer_enabled || writes != buffer_writes) begin
          fail($sformatf("%s: block buffer %s enabled %0d times with %0d writes over %0d blocks, expected %0d with %0d writes",
                         what, vqe_sram_activity::path[i], enabled, writes, blocks, buffer_enabled, buffer_writes));
        end
      end
    end
    if (banks != 4 || buffers != 1) begin
      fail($sformatf("%s: %0d window banks and %0d block buffers count their accesses", what, banks, buffers));
    end
    $display("SRAM accesses over %0d blocks (%s): window banks%s, block buffer %0d (%0d writes)", blocks, what,
             expected_text, buffer_enabled, buffer_writes);
  endfunction

  // No SRAM may be enabled while the core has nothing to do.
  function automatic void check_sram_quiet(string what);
    int enabled;
    if (vqe_sram_activity::master.size() != 7) begin
      fail($sformatf("%s: %0d SRAMs count their accesses, not 7", what, vqe_sram_activity::master.size()));
    end
    enabled = 0;
    foreach (vqe_sram_activity::master[i]) begin
      if (vqe_sram_activity::enabled[i] != 0) begin
        enabled++;
        fail($sformatf("%s: %s %s enabled in %0d cycles", what, vqe_sram_activity::master[i],
                       vqe_sram_activity::path[i], vqe_sram_activity::enabled[i]));
      end
    end
    $display("SRAMs enabled %s: %0d of %0d", what, enabled, vqe_sram_activity::master.size());
  endfunction

  task automatic check_frame_end(int frame, bit irq_check);
    logic [31:0] value;
    longint lower;
    longint upper;
    frames_completed++;
    axil_expect(FRAME_COUNT, frames_completed, '1, $sformatf("FRAME_COUNT after frame %0d", frame));
    axil_expect(FRAME_SCORE, frame_score_expected(frame), '1, $sformatf("FRAME_SCORE of frame %0d", frame));
    axil_read(FRAME_CYCLES, value);
    // From the frame's latch cycle to its first block's last search cycle are at least
    // one block's search cycles, and a block record is valid 1 to 16 cycles after its
    // block's last search cycle when rec_tready has never been low.
    lower = longint'(frame_blocks[frame]) * search_cycles;
    if (!rec_held_ever) begin
      longint spread;
      spread = record_valid_cycle[rec_base[frame + 1] - 2] - record_valid_cycle[rec_base[frame]];
      if (spread + search_cycles - 15 > lower) lower = spread + search_cycles - 15;
    end
    upper = tlast_cycle - frame_release_cycle[frame];
    if (value < lower || value > upper) begin
      fail($sformatf("FRAME_CYCLES of frame %0d is %0d, outside %0d to %0d", frame, value, lower, upper));
    end
    if (irq_check) begin
      int waited;
      waited = 0;
      while (!irq && waited < 64) begin
        @(posedge ctrl_clk);
        waited++;
      end
      if (!irq) fail($sformatf("no irq after frame %0d", frame));
      axil_expect(STATUS, FRAME_DONE, FRAME_DONE, "FRAME_DONE after the frame");
      write_with_strobe(STATUS, FRAME_DONE, 4'b0000);
      axil_expect(STATUS, FRAME_DONE, FRAME_DONE, "FRAME_DONE after a W1C without strobes");
      axil_write(STATUS, FRAME_DONE);
      axil_expect(STATUS, 32'h0, FRAME_DONE, "FRAME_DONE after its W1C");
      wait_ctrl(2);
      if (irq) fail("irq still high after FRAME_DONE was cleared");
    end
  endtask

  // Frame f+1 is programmed once the first record of frame f is out, which is after
  // frame f's latch point, and its beats are held back until that is done.
  task automatic run_frames(int first, int last, bit check_each, bit irq_check, bit mid_frame);
    for (int f = first; f <= last; f++) begin
      wait_records(rec_base[f] + 1, $sformatf("first record of frame %0d", f));
      if (irq_check && f > first && frame_blocks[f] > 1 && irq) begin
        fail($sformatf("irq high at the first record of frame %0d", f));
      end
      if (f < last) begin
        program_frame(f + 1);
        if (mid_frame) begin
          if (rec_next >= rec_base[f + 1]) begin
            fail($sformatf("frame %0d ended before the registers of frame %0d were written", f, f + 1));
          end else begin
            note($sformatf("frame %0d registers written with %0d of frame %0d's %0d records out", f + 1,
                           rec_next - rec_base[f], f, rec_base[f + 1] - rec_base[f]));
          end
        end
        release_frame(f + 1);
      end
      wait_records(rec_base[f + 1], $sformatf("records of frame %0d", f));
      if (check_each) check_frame_end(f, irq_check);
    end
  endtask

  task automatic check_final_frame(int frames, int last);
    axil_expect(FRAME_COUNT, frames, '1, "FRAME_COUNT at the end");
    axil_expect(FRAME_SCORE, frame_score_expected(last), '1, "FRAME_SCORE at the end");
  endtask

  // WORKLOAD
  task automatic test_workload();
    int blocks;
    int measured;
    int worst;
    longint first_cycle;
    longint last_cycle;
    load_case("workload");
    watchdog_cycles = longint'(cur_base[case_frames]) * 80 + 40000;
    position_streams(0);
    program_frame(0);
    foreach (block_last_search[i]) block_last_search[i] = -1;
    start_core(ENABLE);
    release_frame(0);
    run_frames(0, case_frames - 1, 1'b1, 1'b0, 1'b0);

    blocks = block_records - block_origin;
    if (blocks != cur_base[case_frames] / 16 || blocks < 2) begin
      fail($sformatf("%0d block records for %0d blocks", blocks, cur_base[case_frames] / 16));
      return;
    end
    first_cycle = block_valid_cycle[block_origin];
    last_cycle = block_valid_cycle[block_origin + blocks - 1];
    $display("FIGURE cycles_per_block %0d", (last_cycle - first_cycle + blocks - 2) / (blocks - 1));
    $display("FIGURE workload_start_ns %0d", longint'($ceil(block_valid_ns[block_origin])));
    $display("FIGURE workload_end_ns %0d", longint'($floor(block_valid_ns[block_origin + blocks - 1])));

    measured = 0;
    worst = 0;
    for (int n = 0; n < blocks; n++) begin
      longint latency;
      if (block_last_search[n] < 0) continue;
      latency = block_valid_cycle[block_origin + n] - block_last_search[n];
      if (latency < 1) begin
        fail($sformatf("block %0d: record valid %0d cycles after its last search cycle", n, latency));
      end
      if (n > 0 && block_last_search[n - 1] >= 0
          && block_last_search[n] - block_last_search[n - 1] < search_cycles) begin
        fail($sformatf("blocks %0d and %0d: last search cycles %0d apart, less than one block's %0d",
                       n - 1, n, block_last_search[n] - block_last_search[n - 1], search_cycles));
      end
      if (latency > worst) worst = int'(latency);
      measured++;
    end
    $display("record latency measured on %0d blocks, %0d skipped (no cur_tready rise after four held blocks)",
             measured, blocks - measured);
    if (measured == 0) begin
      fail("no block had a measurable last search cycle");
    end else begin
      $display("FIGURE record_latency_cycles %0d", worst);
    end
    check_search_intake(blocks);
    check_sram_accesses("workload");
  endtask

  // Window beat index of a beat of block n's right encoded strip
  function automatic int right_encoded_beat(int frame, int n, int beat);
    int width;
    width = frame_width[frame];
    return win_base[frame] + 64 * ((n / width) * (width + 1) + n % width + 1) + 32 + beat;
  endfunction

  // BLOCK BEATS DURING A SEARCH
  // While searches run, a block beat waits in the input register for the bubble
  // before the next pass, and every pass is at least 16 cycles long, so a third
  // beat comes at least 16 cycles after the first. The search_cycles cycles up
  // to L(n) lie inside block n's searches. Its source search starts after L(n-1)
  // and lasts one search, and a wait before its encoded search can only last
  // until its last encoded strip beat is written. Blocks whose last encoded beat
  // came too late to rule that wait out are skipped.
  task automatic check_search_intake(int blocks);
    int checked;
    int triples;
    longint closest;
    checked = 0;
    triples = 0;
    closest = search_cycles;
    for (int n = 1; n < blocks; n++) begin
      int frame;
      int last_encoded_beat;
      longint window_start;
      longint window_end;
      if (block_last_search[n] < 0 || block_last_search[n - 1] < 0) continue;
      frame = 0;
      while (frame < case_frames - 1 && n >= cur_base[frame + 1] / 16) frame++;
      last_encoded_beat = right_encoded_beat(frame, n - cur_base[frame] / 16, 31);
      if (win_taken_cycle[last_encoded_beat] + 16 > block_last_search[n - 1] + search_cycles / 2) continue;
      window_end = block_last_search[n];
      window_start = window_end - search_cycles + 1;
      checked++;
      for (int b = 0; b + 2 < cur_base[case_frames]; b++) begin
        if (cur_taken_cycle[b] < window_start || cur_taken_cycle[b + 2] > window_end) continue;
        triples++;
        if (cur_taken_cycle[b + 2] - cur_taken_cycle[b] < closest) closest = cur_taken_cycle[b + 2] - cur_taken_cycle[b];
        if (cur_taken_cycle[b + 2] - cur_taken_cycle[b] < 16) begin
          fail($sformatf("block %0d: block beats %0d to %0d taken in cycles %0d to %0d, inside its searches",
                         n, b, b + 2, cur_taken_cycle[b], cur_taken_cycle[b + 2]));
          break;
        end
      end
    end
    $display("block beat spacing checked inside the searches of %0d blocks: %0d beat triples, closest %0d cycles",
             checked, triples, closest);
    if (checked == 0) fail("no block had its searches placed for the beat spacing check");
  endtask

  // IDLE
  task automatic test_idle();
    int idle_cycles;
    int records_before;
    int beats_before;
    real idle_start;
    real idle_end;
    load_case("small");
    position_streams(1);
    program_frame(1);
    count_from_start();
    start_count++;
    axil_write(COMMAND, 32'h1);
    axil_expect(STATUS, 32'h0, RUNNING, "STATUS.RUNNING after START without ENABLE");
    axil_write(CTRL, ENABLE);
    repeat (200) @(posedge core_clk);
    axil_expect(STATUS, RUNNING, RUNNING | FRAME_DONE | ERROR_CAUSES, "STATUS before the idle period");

    records_before = rec_received;
    beats_before = win_accepted + cur_accepted;
    idle_cycles = int'(20000.0 / period_ns);
    idle_start = $realtime;
    repeat (idle_cycles) @(posedge core_clk);
    idle_end = $realtime;
    if (rec_received != records_before || win_accepted + cur_accepted != beats_before) begin
      fail("traffic during the idle period");
    end
    if (irq) fail("irq high during the idle period");
    check_sram_quiet("from START to the end of the idle period");
    $display("FIGURE idle_start_ns %0d", longint'($ceil(idle_start)));
    $display("FIGURE idle_end_ns %0d", longint'($floor(idle_end)));

    release_frame(1);
    run_frames(1, 1, 1'b1, 1'b0, 1'b0);
    check_sram_accesses("1x1 frame after the idle period");

    // Drained after the frame
    // The scoring window closes 48 cycles after L, and the tile record comes at
    // least 13 cycles after L, so 40 cycles after it no access is left.
    while (cycle < tlast_cycle + 40) @(posedge core_clk);
    vqe_sram_activity::clear();
    repeat (1000) @(posedge core_clk);
    check_sram_quiet("1000 cycles from 40 after the frame's last record");
  endtask

  // STALLS
  // Case edge, then the three frames of case small, with every stream stalled at
  // random. The core stays started across the two cases.
  task automatic test_stalls();
    int frames_before;
    load_case("edge");
    watchdog_cycles = 600000;
    position_streams(0);
    program_frame(0);
    win_gap_pct = 20 + 10 * (seed % 2);
    win_gap_max = 12;
    win_long_gap_permille = 1;
    cur_gap_pct = 30 - 10 * (seed % 2);
    cur_gap_max = 40;
    cur_long_gap_permille = 1;
    rec_ready_mode = READY_RANDOM;
    rec_gap_pct = 40;
    rec_long_holds_wanted = 2;
    start_core(ENABLE);
    release_frame(0);
    run_frames(0, case_frames - 1, 1'b0, 1'b0, 1'b0);
    check_final_frame(case_frames, case_frames - 1);
    $display("%0d long rec_tready holds over tile-completing blocks", rec_long_holds);
    if (rec_long_holds == 0) begin
      fail("rec_tready was never held low ahead of a tile record");
    end

    frames_before = case_frames;
    load_case("small");
    position_streams(0);
    program_frame(0);
    rec_long_holds_wanted = rec_long_holds + 2;
    release_frame(0);
    run_frames(0, case_frames - 1, 1'b0, 1'b0, 1'b0);
    check_final_frame(frames_before + case_frames, case_frames - 1);
    $display("%0d long rec_tready holds in all", rec_long_holds);
    check_sram_accesses("cases edge and small with stalls");
  endtask

  // SMALL FRAMES
  task automatic test_small();
    load_case("small");
    position_streams(0);
    program_frame(0);
    start_core(ENABLE | FRAME_IRQ_EN);
    release_frame(0);
    run_frames(0, case_frames - 1, 1'b1, 1'b1, 1'b0);
    axil_expect(STATUS, RUNNING, RUNNING | FRAME_DONE | ERROR_CAUSES, "STATUS at the end");
    fill_waits();
    check_sram_accesses("case small and its first frame with fill waits");
  endtask

  // WRITES IN MID-FRAME
  task automatic test_midwrite();
    load_case("midwrite");
    position_streams(0);
    program_frame(0);
    start_core(ENABLE);
    release_frame(0);
    run_frames(0, case_frames - 1, 1'b1, 1'b0, 1'b1);
  endtask

  // FILL WAITS
  // The first frame runs again with the fill paused before the right encoded
  // strip of each block, 5 cycles longer from block to block, so the strip is
  // complete before, at and after the end of the block's source search. The
  // encoded search cannot start before that strip is written, so the block
  // record is valid at least one search after the strip's last beat was taken.
  task automatic fill_waits();
    int blocks;
    int record;
    longint earliest;
    longint closest;
    position_streams(0);
    program_frame(0);
    blocks = frame_blocks[0];
    for (int n = 0; n < blocks; n++) begin
      win_pause[right_encoded_beat(0, n, 0)] = 340 + 5 * n;
    end
    release_frame(0);
    run_frames(0, 0, 1'b1, 1'b0, 1'b0);

    record = rec_base[0];
    closest = search_cycles;
    for (int n = 0; n < blocks; n++) begin
      while (rec_mem[record][64]) record++;
      earliest = win_taken_cycle[right_encoded_beat(0, n, 31)] + search_cycles / 2 + 1;
      if (record_valid_cycle[record] < earliest) begin
        fail($sformatf("block %0d: record valid in cycle %0d, before its encoded search can end (%0d)", n,
                       record_valid_cycle[record], earliest));
      end
      if (record_valid_cycle[record] - earliest < closest) closest = record_valid_cycle[record] - earliest;
      record++;
    end
    $display("block records valid at least %0d cycles after the earliest end of their encoded search", closest);
  endtask

  // CORE RESET
  // The pin falls at a control edge and rises after an even number of core cycles, so
  // the first cycle after the reset starts at a control edge too.
  bit reset_read_done;

  task automatic core_reset_end(int frame);
    core_rst_n = 1'b1;
    rec_ready_from = -1;
    win_limit = win_base[frame + 1];
    cur_limit = cur_base[frame + 1];
    restart_win_at = win_base[frame];
    restart_cur_at = cur_base[frame];
    restart_rec_at = rec_base[frame];
    rec_end = rec_base[frame + 1];
    restart_request++;
    @(posedge core_clk);
    axil_expect(ID, {16'h5651, 8'(`VQE_METAL_REVISION), 8'(lanes)}, '1, "ID in the first cycle after the core reset");
    frames_completed = 0;
  endtask

  task automatic check_after_core_reset(int programmed_frame);
    repeat (40) @(posedge core_clk);
    axil_expect(STATUS, 32'h0, RUNNING, "STATUS.RUNNING after the core reset");
    axil_expect(FRAME_COUNT, 32'h0, '1, "FRAME_COUNT after the core reset");
    axil_expect(FRAME_SCORE, 32'h0, '1, "FRAME_SCORE after the core reset");
    axil_expect(FRAME_CYCLES, 32'h0, '1, "FRAME_CYCLES after the core reset");
    axil_expect(CTRL, ENABLE, '1, "CTRL over the core reset");
    expect_frame_registers(programmed_frame, "registers over the core reset");
    if (win_tready || cur_tready || rec_tvalid) fail("stream active after the core reset, before START");
  endtask

  task automatic test_core_reset();
    longint busy_limit;
    bit busy;
    load_case("reset");
    watchdog_cycles = longint'(cur_base[case_frames]) * 150 + 40000;
    position_streams(0);
    program_frame(0);
    rec_ready_mode = READY_RANDOM;
    rec_gap_pct = 30;
    start_core(ENABLE);
    release_frame(0);
    wait_records(rec_base[0] + 6, "frame A before the core reset");

    // Reset in mid-traffic
    // The pin falls just after a control edge that leaves a record waiting on rec_, soon
    // after both streams moved, with a register read offered at the same time. The
    // record stays unready for the two edges at which it could still go, and is ready
    // from the first edge at which the reset must hold rec_tvalid low.
    busy_limit = cycle + 6000;
    busy = 1'b0;
    while (!busy && cycle < busy_limit) begin
      @(posedge ctrl_clk);
      settle();
      busy = rec_tvalid && !rec_tready && cycle - win_last_handshake <= 24 && cycle - cur_last_handshake <= 24;
    end
    if (!busy) note("no cycle with all three streams busy, so the reset comes with fewer of them moving");
    $display("core reset at %s with record %0d on rec_ (valid %b), last window beat %0d and block beat %0d cycles ago",
             now_text(), rec_next, rec_tvalid, cycle - win_last_handshake, cycle - cur_last_handshake);
    core_rst_n = 1'b0;
    rec_ready_from = cycle + 1;
    rec_ready_mode = READY_ALWAYS;
    axil_araddr = FRAME_SIZE;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    reset_read_done = 1'b0;
    for (int i = 0; i < 2 || (!reset_read_done && i < 8); i++) begin
      bit ar_taken;
      bit r_taken;
      @(posedge ctrl_clk);
      ar_taken = axil_arvalid && axil_arready;
      r_taken = axil_rvalid && axil_rready;
      if (r_taken) begin
        reset_read_done = 1'b1;
        if (axil_rdata !== cfg_word(0, 0) || axil_rresp !== OKAY) begin
          fail($sformatf("FRAME_SIZE read during the core reset: 0x%08h, response %b", axil_rdata, axil_rresp));
        end
      end
      settle();
      if (ar_taken) axil_arvalid = 1'b0;
      if (r_taken) axil_rready = 1'b0;
    end
    if (!reset_read_done) fail("the register read during the core reset got no response");
    core_reset_end(1);
    check_after_core_reset(0);

    // Frame B whole
    program_frame(1);
    rec_ready_mode = READY_RANDOM;
    start_core(ENABLE);
    frame_release_cycle[1] = cycle;
    run_frames(1, 1, 1'b1, 1'b0, 1'b0);

    // Reset between frames, with register reads inside it
    repeat (100) @(posedge ctrl_clk);
    settle();
    core_rst_n = 1'b0;
    repeat (8) @(posedge ctrl_clk);
    axil_expect(FRAME_SIZE, cfg_word(1, 0), '1, "FRAME_SIZE read during the core reset");
    axil_expect(CTRL, ENABLE, '1, "CTRL read during the core reset");
    axil_expect(STATUS, 32'h0, RUNNING, "STATUS.RUNNING during the core reset");
    @(posedge ctrl_clk);
    $display("core reset released at %s", now_text());
    settle();
    core_reset_end(0);
    check_after_core_reset(1);

    // Frame A whole
    program_frame(0);
    start_core(ENABLE);
    frame_release_cycle[0] = cycle;
    run_frames(0, 0, 1'b1, 1'b0, 1'b0);

    reset_sweep();
  endtask

  // RESET ACROSS THE RECORD TAIL
  // A 1x1 frame released at a control edge has its block record valid a fixed
  // number of cycles later. The pin is pulled low for the shortest legal time at
  // each offset from 28 cycles before that point to 11 after it, so the reset
  // meets the last pass, the scoring tail, both records and the frame end.
  // No record may come out before the next START, and the frame then runs whole.
  localparam int SWEEP_FIRST = -28;
  localparam int SWEEP_LAST = 11;

  task automatic release_small_frame();
    position_streams(1);
    @(posedge ctrl_clk);
    frame_release_cycle[1] = cycle;
    settle();
    win_limit = win_base[2];
    cur_limit = cur_base[2];
    rec_end = rec_base[2];
  endtask

  task automatic reset_sweep();
    longint record_delay;
    int records_out [3] = '{0, 0, 0};
    load_case("small");
    watchdog_cycles = cycle + 4000 * (SWEEP_LAST - SWEEP_FIRST + 2);
    rec_ready_mode = READY_ALWAYS;
    program_frame(1);
    release_small_frame();
    wait_records(rec_base[2], "1x1 frame before the reset sweep");
    record_delay = record_valid_cycle[rec_base[1]] - frame_release_cycle[1];

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      release_small_frame();
      repeat (int'(record_delay) + offset) @(posedge core_clk);
      settle();
      records_out[rec_next - rec_base[1]]++;
      core_rst_n = 1'b0;
      repeat (2) @(posedge core_clk);
      settle();
      core_rst_n = 1'b1;

      // Beats are offered at once, and none may be taken before START.
      restart_win_at = win_base[1];
      restart_cur_at = cur_base[1];
      restart_rec_at = rec_base[1];
      rec_end = rec_base[1];
      restart_request++;
      repeat (40) @(posedge core_clk);
      if (rec_tvalid) fail($sformatf("record valid after the core reset at offset %0d, before START", offset));

      frames_completed = 0;
      start_core(ENABLE);
      frame_release_cycle[1] = cycle;
      rec_end = rec_base[2];
      wait_records(rec_base[2], $sformatf("1x1 frame after the core reset at offset %0d", offset));
      check_frame_end(1, 1'b0);
    end
    $display("core reset swept over offsets %0d to %0d from the block record, %0d cycles after release",
             SWEEP_FIRST, SWEEP_LAST, record_delay);
    $display("records of the frame out when the pin fell: none at %0d offsets, one at %0d, both at %0d",
             records_out[0], records_out[1], records_out[2]);
    if (records_out[0] == 0 || records_out[1] == 0 || records_out[2] == 0) begin
      fail("the reset sweep missed a phase of the record tail");
    end
  endtask

  // CONTROL RESET
  task automatic test_ctrl_reset();
    logic [31:0] value;
    int records_at_reset;
    int blocks_at_reset;
    int blocks_after;
    int beats_before;
    int waited;
    load_case("reset");
    watchdog_cycles = longint'(cur_base[case_frames]) * 150 + 40000;
    position_streams(1);
    program_frame(1);
    start_core(ENABLE | FRAME_IRQ_EN);
    release_frame(1);
    wait_records(rec_base[1] + 6, "frame B before the control reset");

    // Leave a write and a read waiting for their responses
    @(posedge ctrl_clk);
    settle();
    axil_awaddr = COHERENCE_WEIGHTS0;
    axil_awvalid = 1'b1;
    axil_wdata = 32'hA5A5_5A5A;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b0;
    axil_araddr = FRAME_SIZE;
    axil_arvalid = 1'b1;
    axil_rready = 1'b0;
    waited = 0;
    while ((axil_awvalid || axil_wvalid || axil_arvalid) && waited < 16) begin
      bit aw_taken;
      bit w_taken;
      bit ar_taken;
      @(posedge ctrl_clk);
      waited++;
      aw_taken = axil_awvalid && axil_awready;
      w_taken = axil_wvalid && axil_wready;
      ar_taken = axil_arvalid && axil_arready;
      settle();
      if (aw_taken) axil_awvalid = 1'b0;
      if (w_taken) axil_wvalid = 1'b0;
      if (ar_taken) axil_arvalid = 1'b0;
    end

    // Reset, with new requests offered from the second edge on
    @(posedge ctrl_clk);
    $display("control reset at %s, bvalid %b rvalid %b pending", now_text(), axil_bvalid, axil_rvalid);
    settle();
    ctrl_rst_n = 1'b0;
    records_at_reset = rec_received;
    blocks_at_reset = block_records;
    @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    settle();
    axil_awaddr = CTRL;
    axil_awvalid = 1'b1;
    axil_wdata = ENABLE | FRAME_IRQ_EN | ERROR_IRQ_EN;
    axil_wvalid = 1'b1;
    axil_araddr = ID;
    axil_arvalid = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    @(posedge ctrl_clk);
    settle();
    ctrl_rst_n = 1'b1;
    @(posedge ctrl_clk);
    settle();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    axil_expect(ID, {16'h5651, 8'(`VQE_METAL_REVISION), 8'(lanes)}, '1, "ID in the first cycle after the control reset");
    if (ctrl_reset_handshakes != 0) begin
      fail($sformatf("%0d AXI4-Lite handshakes during the control reset", ctrl_reset_handshakes));
    end
    axil_expect(CTRL, 32'h0, '1, "CTRL after the control reset");
    axil_expect(COMMAND, 32'h0, '1, "COMMAND after the control reset");
    expect_kept_configuration(1, 32'hA5A5_5A5A, "frame configuration over the control reset");
    axil_expect(STATUS, 32'h0, '1, "STATUS after the control reset");
    if (irq) fail("irq high after the control reset");

    // The block in flight finishes, then nothing
    repeat (3000) @(posedge core_clk);
    blocks_after = block_records - blocks_at_reset;
    $display("%0d block records and %0d records in all after the control reset", blocks_after,
             rec_received - records_at_reset);
    if (blocks_after > 3) begin
      fail($sformatf("%0d block records after the control reset, the core did not stop", blocks_after));
    end
    blocks_after = block_records;
    beats_before = win_accepted + cur_accepted;
    repeat (1500) @(posedge core_clk);
    if (win_accepted + cur_accepted != beats_before) begin
      fail($sformatf("%0d stream beats taken while ENABLE is low and no block is in flight",
                     win_accepted + cur_accepted - beats_before));
    end
    if (!win_tvalid || !cur_tvalid) note("a stream had no beat left to offer while the core was stopped");
    if (block_records != blocks_after || rec_tvalid) fail("records while ENABLE is low");
    axil_expect(FRAME_COUNT, 32'h0, '1, "FRAME_COUNT while stopped");

    // Resume without START
    axil_write(CTRL, ENABLE);
    axil_expect(STATUS, RUNNING, RUNNING, "STATUS.RUNNING after ENABLE");
    wait_records(rec_base[2], "frame B after the control reset");
    check_frame_end(1, 1'b0);
    axil_expect(STATUS, FRAME_DONE, FRAME_DONE, "FRAME_DONE after the frame");
    if (irq) fail("irq high with FRAME_IRQ_EN back at its reset value");
  endtask

  // CONTROL RESET WITH A WRITE REPLAYED
  // The next frame's size and tables are written once the current frame has latched,
  // and a CTRL write that sets ENABLE is then dropped by a control reset before its
  // response is taken. The master starts it again in the first cycle after the reset,
  // before software writes the configuration again, so the next frame must latch what
  // was written before the reset (Dravite-VQE interface, section Control reset alone).
  task automatic test_ctrl_replay();
    localparam logic [31:0] control = ENABLE | FRAME_IRQ_EN;
    logic [1:0] response;
    longint handshake_edge;
    longint release_edge;
    longint reset_cycle;
    bit aw_taken;
    bit w_taken;
    int waited;
    load_case("midwrite");
    watchdog_cycles = longint'(cur_base[case_frames]) * 150 + 40000;
    position_streams(0);
    program_frame(0);
    start_core(control);
    release_frame(0);
    wait_records(rec_base[0] + 1, "first record of frame 0");
    program_frame(1);
    release_frame(1);

    // Write left without its response
    // Two blocks of frame 0 are still to be searched, so frame 1 latches at least two
    // searches after the reset.
    while (block_records - block_origin < frame_blocks[0] - 2) @(posedge core_clk);
    @(posedge ctrl_clk);
    settle();
    axil_awaddr = CTRL;
    axil_awvalid = 1'b1;
    axil_wdata = control;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    waited = 0;
    while (!aw_taken && !w_taken && waited < AXIL_TIMEOUT) begin
      @(posedge ctrl_clk);
      waited++;
      aw_taken = axil_awvalid && axil_awready;
      w_taken = axil_wvalid && axil_wready;
    end
    handshake_edge = ctrl_cycle;
    settle();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    if (!aw_taken || !w_taken) begin
      fail($sformatf("CTRL write before the control reset: AW taken %b, W taken %b at one edge", aw_taken, w_taken));
    end

    // Reset from the next edge on
    // The pin is sampled low at the three edges after the handshake and high from
    // edge m, so the first cycle after the reset ends at edge m + 2.
    ctrl_rst_n = 1'b0;
    reset_cycle = cycle;
    repeat (3) @(posedge ctrl_clk);
    settle();
    ctrl_rst_n = 1'b1;
    @(posedge ctrl_clk);
    release_edge = ctrl_cycle;
    $display("CTRL write taken at control edge %0d with bready low, control reset sampled from edge %0d, m = %0d",
             handshake_edge, handshake_edge + 1, release_edge);

    // Replay in the first cycle after the reset
    axil_write_timed(CTRL, control, 4'hF, 0, 0, 0, response);
    expect_response(response, OKAY, "CTRL write started again after the control reset");
    if (axil_edge_aw != release_edge + 2 || axil_edge_w != release_edge + 2) begin
      fail($sformatf("CTRL write started again: AW at edge %0d, W at edge %0d, expected m + 2 = %0d",
                     axil_edge_aw, axil_edge_w, release_edge + 2));
    end
    if (ctrl_reset_handshakes != 0) begin
      fail($sformatf("%0d AXI4-Lite handshakes during the control reset", ctrl_reset_handshakes));
    end
    axil_expect(CTRL, control, '1, "CTRL after the write started again");
    expect_frame_registers(1, "frame configuration over the control reset");

    // Both frames whole
    wait_records(rec_base[1], "records of frame 0");
    check_frame_end(0, 1'b1);
    wait_records(rec_base[1] + 1, "first record of frame 1");
    $display("first record of frame 1 at cycle %0d, %0d core cycles after the control reset", cycle,
             cycle - reset_cycle);
    program_frame(1);
    wait_records(rec_base[2], "records of frame 1");
    check_frame_end(1, 1'b1);
  endtask

  // AXI4-LITE
  task automatic expect_response(input logic [1:0] response, input logic [1:0] expected, input string what);
    if (response !== expected) fail($sformatf("%s: response %b, expected %b", what, response, expected));
  endtask

  task automatic write_with_strobe(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    axil_write_timed(address, data, strobe, 0, 0, 0, response);
    expect_response(response, OKAY, $sformatf("write to 0x%03h with strobes %b", address, strobe));
  endtask

  task automatic same_cycle_access(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                   logic [31:0] mask);
    logic [31:0] value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint write_edge;
    axil_write(address, old_value);
    fork
      axil_write_timed(address, new_value, 4'hF, 0, 0, 0, write_response);
      axil_read_timed(address, 0, 0, value, read_response);
    join
    write_edge = (axil_edge_aw > axil_edge_w) ? axil_edge_aw : axil_edge_w;
    if (axil_edge_ar <= write_edge) begin
      if ((value & mask) !== (old_value & mask)) begin
        fail($sformatf("read of 0x%03h taken with the write (edges %0d and %0d) returned 0x%08h, not the old 0x%08h",
                       address, axil_edge_ar, write_edge, value, old_value));
      end
    end else if (axil_edge_ar >= axil_edge_b_first) begin
      if ((value & mask) !== (new_value & mask)) begin
        fail($sformatf("read of 0x%03h after the write response returned 0x%08h", address, value));
      end
    end else begin
      note($sformatf("read of 0x%03h fell between the write's handshake and its response", address));
    end
    if (axil_edge_ar != write_edge) begin
      note($sformatf("read and write of 0x%03h were taken at different edges (%0d, %0d)", address,
                     axil_edge_ar, write_edge));
    end
    axil_expect(address, new_value, mask, "value after the write");
  endtask

  task automatic test_axil();
    logic [31:0] value;
    logic [1:0] response;
    logic [11:0] unmapped [12] = '{12'h00C, 12'h014, 12'h018, 12'h01C, 12'h04C, 12'h050,
                                    12'h080, 12'h0F8, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] read_only [4] = '{FRAME_SCORE, FRAME_COUNT, FRAME_CYCLES, ID};
    logic [31:0] table_value [8];

    // Reset values
    expect_reset_registers("reset value");
    axil_expect(STATUS, 32'h0, '1, "STATUS reset value");
    axil_expect(FRAME_SCORE, 32'h0, '1, "FRAME_SCORE reset value");
    axil_expect(FRAME_COUNT, 32'h0, '1, "FRAME_COUNT reset value");
    axil_expect(FRAME_CYCLES, 32'h0, '1, "FRAME_CYCLES reset value");
    if (irq) fail("irq high after reset");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axil_read_timed(unmapped[i], 0, 0, value, response);
      expect_response(response, SLVERR, $sformatf("read of unmapped 0x%03h", unmapped[i]));
      if (value !== 32'h0) fail($sformatf("read of unmapped 0x%03h returned 0x%08h", unmapped[i], value));
      axil_write_timed(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
      expect_response(response, SLVERR, $sformatf("write to unmapped 0x%03h", unmapped[i]));
    end

    // Read-only registers
    foreach (read_only[i]) begin
      logic [31:0] original;
      axil_read(read_only[i], original);
      axil_write_timed(read_only[i], ~original, 4'hF, 0, 0, 0, response);
      expect_response(response, SLVERR, $sformatf("write to read-only 0x%03h", read_only[i]));
      axil_expect(read_only[i], original, '1, "read-only register after a write");
    end
    expect_reset_registers("register after writes to other addresses");

    // Address bits 1:0 are ignored
    axil_expect(12'h013, RESET_FRAME_SIZE, '1, "FRAME_SIZE at 0x013");
    axil_write(12'h022, 32'h0102_0304);
    axil_expect(COHERENCE_WEIGHTS0, 32'h0102_0304, '1, "COHERENCE_WEIGHTS0 written at 0x022");

    // Read-write fields
    axil_write(CTRL, 32'hFFFF_FFFF);
    axil_expect(CTRL, ENABLE | FRAME_IRQ_EN | ERROR_IRQ_EN, '1, "CTRL after writing ones");
    axil_expect(STATUS, 32'h0, '1, "STATUS with ENABLE set before START");
    axil_write(CTRL, 32'h0);
    axil_expect(CTRL, 32'h0, '1, "CTRL after writing zeros");
    axil_write(FRAME_SIZE, 32'hFFFF_FFFF);
    axil_expect(FRAME_SIZE, 32'h00FF_00FF, '1, "FRAME_SIZE after writing ones");
    axil_write(FRAME_SIZE, 32'h0);
    axil_expect(FRAME_SIZE, 32'h0, '1, "FRAME_SIZE after writing zeros");
    for (int k = 0; k < 8; k++) begin
      table_value[k] = 32'h1F2E_3D4C ^ (32'h1111_1111 * (k + 1)) ^ (32'h8000_0001 << (k % 2));
      axil_write(COHERENCE_WEIGHTS0 + 12'(4 * k), table_value[k]);
    end
    for (int k = 0; k < 8; k++) begin
      axil_expect(COHERENCE_WEIGHTS0 + 12'(4 * k), table_value[k], '1, "weight table word");
    end
    axil_write(COMMAND, 32'h0);
    axil_expect(COMMAND, 32'h0, '1, "COMMAND reads zero");
    axil_write(STATUS, 32'hFFFF_FFFF);
    axil_expect(STATUS, 32'h0, '1, "STATUS after writing ones");

    // Byte strobes
    axil_write(FRAME_SIZE, 32'h0);
    write_with_strobe(FRAME_SIZE, 32'hFFFF_FFFF, 4'b0001);
    axil_expect(FRAME_SIZE, 32'h0000_00FF, '1, "FRAME_SIZE after strobe 0001");
    write_with_strobe(FRAME_SIZE, 32'hFFFF_FFFF, 4'b1010);
    axil_expect(FRAME_SIZE, 32'h0000_00FF, '1, "FRAME_SIZE after strobe 1010");
    write_with_strobe(FRAME_SIZE, 32'hFFFF_FFFF, 4'b0100);
    axil_expect(FRAME_SIZE, 32'h00FF_00FF, '1, "FRAME_SIZE after strobe 0100");
    write_with_strobe(FRAME_SIZE, 32'h0, 4'b0000);
    axil_expect(FRAME_SIZE, 32'h00FF_00FF, '1, "FRAME_SIZE after strobe 0000");
    axil_write(COHERENCE_WEIGHTS0 + 12'h8, 32'h0);
    value = 32'h0;
    for (int b = 0; b < 4; b++) begin
      write_with_strobe(COHERENCE_WEIGHTS0 + 12'h8, 32'h1111_1111 * (b + 1), 4'(1 << b));
      value[8 * b +: 8] = 8'h11 * (b + 1);
      axil_expect(COHERENCE_WEIGHTS0 + 12'h8, value, '1, $sformatf("table word after strobe bit %0d", b));
    end
    write_with_strobe(MASKING_WEIGHTS0 + 12'h4, 32'h0, 4'b0110);
    value = table_value[5];
    value[23:8] = 16'h0;
    axil_expect(MASKING_WEIGHTS0 + 12'h4, value, '1, "table word after strobe 0110");
    write_with_strobe(CTRL, 32'h7, 4'b1110);
    axil_expect(CTRL, 32'h0, '1, "CTRL after a write without byte 0");

    // Address and data in either order, and held responses
    axil_write_timed(MASKING_WEIGHTS0 + 12'h8, 32'h1357_9BDF, 4'hF, 0, 3, 0, response);
    expect_response(response, OKAY, "write with data after address");
    if (axil_edge_w <= axil_edge_aw) fail("data was not taken after the address");
    axil_expect(MASKING_WEIGHTS0 + 12'h8, 32'h1357_9BDF, '1, "write with data after address");
    axil_write_timed(MASKING_WEIGHTS0 + 12'h8, 32'h2468_ACE0, 4'hF, 4, 0, 0, response);
    expect_response(response, OKAY, "write with address after data");
    if (axil_edge_aw <= axil_edge_w) fail("address was not taken after the data");
    axil_expect(MASKING_WEIGHTS0 + 12'h8, 32'h2468_ACE0, '1, "write with address after data");
    axil_write_timed(MASKING_WEIGHTS0 + 12'hC, 32'h0F0F_F0F0, 4'hF, 0, 0, 6, response);
    expect_response(response, OKAY, "write with bready held low");
    axil_read_timed(MASKING_WEIGHTS0 + 12'hC, 0, 6, value, response);
    expect_response(response, OKAY, "read with rready held low");
    if (value !== 32'h0F0F_F0F0) fail($sformatf("read with rready held low returned 0x%08h", value));
    axil_write_timed(ID, 32'h0, 4'hF, 0, 0, 5, response);
    expect_response(response, SLVERR, "held error response");
    axil_read_timed(12'h0F0, 0, 5, value, response);
    expect_response(response, SLVERR, "held error response on read");

    // Overlapping requests
    axil_write_overlapped(COHERENCE_WEIGHTS0 + 12'h4, 32'h0BAD_CAFE, COHERENCE_WEIGHTS0 + 12'hC, 32'h600D_F00D);
    axil_expect(COHERENCE_WEIGHTS0 + 12'h4, 32'h0BAD_CAFE, '1, "first of two overlapped writes");
    axil_expect(COHERENCE_WEIGHTS0 + 12'hC, 32'h600D_F00D, '1, "second of two overlapped writes");
    axil_read_overlapped(COHERENCE_WEIGHTS0 + 12'h4, 32'h0BAD_CAFE, ID, {16'h5651, 8'(`VQE_METAL_REVISION), 8'(lanes)});

    // Read and write of one register in the same cycle
    same_cycle_access(FRAME_SIZE, 32'h0012_0034, 32'h0056_0078, '1);
    same_cycle_access(COHERENCE_WEIGHTS0, 32'hCAFE_F00D, 32'h1234_5678, '1);
    same_cycle_access(CTRL, 32'h6, 32'h2, '1);
    axil_write(CTRL, 32'h0);

    test_w1c_race();
  endtask

  // W1C AGAINST A NEW EVENT
  // The frame-done event and the clear are both seen on irq through the same register,
  // so two calibration frames give the call time that puts the clear on the event's
  // own edge. Identical 1x1 frames released at a control edge end at the same offset.
  longint irq_rise_edge = -1;           // last control edge with irq newly high
  longint irq_fall_edge = -1;           // last control edge with irq newly low
  logic irq_seen = 1'b0;

  always @(posedge ctrl_clk) begin
    if (ctrl_live && irq && !irq_seen) irq_rise_edge <= ctrl_cycle;
    if (ctrl_live && !irq && irq_seen) irq_fall_edge <= ctrl_cycle;
    irq_seen <= ctrl_live && irq;
  end

  longint trial_release;
  longint trial_irq_rise;
  longint trial_irq_fall;
  longint trial_write_edge;
  longint write_call_to_handshake;

  task automatic w1c_trial(input longint write_call_offset, output logic [31:0] status_after);
    logic [1:0] response;
    longint rise_mark;
    longint fall_mark;
    position_streams(1);
    repeat (100) @(posedge core_clk);
    @(posedge ctrl_clk);
    frame_release_cycle[1] = cycle;
    trial_release = ctrl_cycle;
    rise_mark = irq_rise_edge;
    fall_mark = irq_fall_edge;
    settle();
    win_limit = win_base[2];
    cur_limit = cur_base[2];
    rec_end = rec_base[2];
    trial_write_edge = -1;
    if (write_call_offset >= 0) begin
      repeat (write_call_offset) @(posedge ctrl_clk);
      axil_write_timed(STATUS, FRAME_DONE, 4'hF, 0, 0, 0, response);
      trial_write_edge = (axil_edge_aw > axil_edge_w) ? axil_edge_aw : axil_edge_w;
    end
    wait_records(rec_base[2], "1x1 frame of a W1C trial");
    repeat (16) @(posedge ctrl_clk);
    trial_irq_rise = (irq_rise_edge != rise_mark) ? irq_rise_edge : -1;
    trial_irq_fall = (irq_fall_edge != fall_mark) ? irq_fall_edge : -1;
    axil_read(STATUS, status_after);
  endtask

  task automatic clear_frame_done(output longint clear_to_irq);
    longint call_edge;
    longint handshake;
    longint fall_mark;
    @(posedge ctrl_clk);
    call_edge = ctrl_cycle;
    fall_mark = irq_fall_edge;
    axil_write(STATUS, FRAME_DONE);
    handshake = (axil_edge_aw > axil_edge_w) ? axil_edge_aw : axil_edge_w;
    repeat (8) @(posedge ctrl_clk);
    clear_to_irq = (irq_fall_edge != fall_mark) ? irq_fall_edge - handshake : -1;
    write_call_to_handshake = handshake - call_edge;
  endtask

  task automatic test_w1c_race();
    logic [31:0] status;
    longint event_delay [2];
    longint clear_delay [2];
    longint target;
    bit coincided;
    load_case("small");
    program_frame(1);
    axil_write(CTRL, ENABLE | FRAME_IRQ_EN);
    start_count++;
    axil_write(COMMAND, 32'h1);

    for (int i = 0; i < 2; i++) begin
      w1c_trial(-1, status);
      if (trial_irq_rise < 0) begin
        fail("no irq after a 1x1 frame");
        return;
      end
      event_delay[i] = trial_irq_rise - trial_release;
      clear_frame_done(clear_delay[i]);
      if (clear_delay[i] < 0) begin
        fail("irq did not fall after the FRAME_DONE clear");
        return;
      end
    end
    $display("frame-done irq %0d control cycles after release, clear seen on irq %0d after its handshake, handshake %0d after the call",
             event_delay[1], clear_delay[1], write_call_to_handshake);
    if (event_delay[0] != event_delay[1] || clear_delay[0] != clear_delay[1]) begin
      fail("frame-end timing differs between identical 1x1 frames, so the W1C race cannot be placed");
      return;
    end

    coincided = 1'b0;
    for (int delta = -1; delta <= 1; delta++) begin
      longint clear_edge;
      longint event_edge;
      target = event_delay[1] - clear_delay[1] - write_call_to_handshake + delta;
      w1c_trial(target, status);
      event_edge = trial_release + event_delay[1];
      clear_edge = trial_write_edge + clear_delay[1];
      $display("W1C trial %0d: event on irq at %0d, clear at %0d, irq rise %0d fall %0d, STATUS 0x%08h", delta,
               event_edge, clear_edge, trial_irq_rise, trial_irq_fall, status);
      if (clear_edge == event_edge) coincided = 1'b1;
      if (trial_irq_rise != event_edge) begin
        fail($sformatf("W1C trial %0d: irq rose at %0d, expected %0d (a clear at the event's edge must lose)",
                       delta, trial_irq_rise, event_edge));
      end
      if (clear_edge <= event_edge) begin
        if (!status[1]) fail($sformatf("W1C trial %0d: FRAME_DONE lost to a clear at or before the event", delta));
        clear_frame_done(clear_delay[0]);
      end else begin
        if (status[1]) fail($sformatf("W1C trial %0d: FRAME_DONE survived a clear after the event", delta));
        if (trial_irq_fall != clear_edge) begin
          fail($sformatf("W1C trial %0d: irq fell at %0d, expected %0d", delta, trial_irq_fall, clear_edge));
        end
      end
    end
    if (!coincided) fail("no W1C trial put the clear on the event's edge");
  endtask

  // FRAMING ERRORS
  task automatic error_trial(string what, logic [31:0] expected, bit irq_enabled);
    logic [31:0] status;
    position_streams(1);
    repeat (20) @(posedge core_clk);
    release_frame(1);
    wait_records(rec_base[2], what);
    repeat (40) @(posedge core_clk);
    axil_read(STATUS, status);
    if ((status & ERROR_CAUSES) !== expected) begin
      fail($sformatf("%s: STATUS 0x%08h, expected error causes 0x%02h", what, status, expected));
    end
    wait_ctrl(2);
    if (irq !== (irq_enabled && expected != 0)) begin
      fail($sformatf("%s: irq %b with causes 0x%02h", what, irq, expected));
    end
    axil_write(STATUS, FRAME_DONE | expected);
    axil_expect(STATUS, 32'h0, FRAME_DONE | ERROR_CAUSES, {what, ", after W1C"});
    wait_ctrl(2);
    if (irq) fail($sformatf("%s: irq high after W1C", what));
    win_flip_tlast = '{-1, -1};
    win_flip_tuser = -1;
    cur_flip_tlast = '{-1, -1};
    cur_flip_tuser = -1;
  endtask

  task automatic test_errors();
    load_case("small");
    program_frame(1);
    position_streams(1);
    start_core(ENABLE | ERROR_IRQ_EN);
    error_trial("clean frame", 32'h0, 1'b1);

    cur_flip_tuser = cur_base[1];
    error_trial("cur_tuser missing on the first block", CUR_TUSER_ERR, 1'b1);

    cur_flip_tlast = '{cur_base[1] + 14, cur_base[1] + 15};
    error_trial("cur_tlast on beat 15 of 16", CUR_TLAST_ERR, 1'b1);

    win_flip_tuser = win_base[1];
    error_trial("win_tuser missing on the first strip", WIN_TUSER_ERR, 1'b1);

    win_flip_tlast = '{win_base[1] + 30, win_base[1] + 31};
    error_trial("win_tlast on beat 31 of 32", WIN_TLAST_ERR, 1'b1);

    axil_write(CTRL, ENABLE);
    cur_flip_tuser = cur_base[1];
    error_trial("cur_tuser missing, ERROR_IRQ_EN low", CUR_TUSER_ERR, 1'b0);
  endtask
