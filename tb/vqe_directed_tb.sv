`timescale 1ns/1ps

`include "vqe_sram_activity.svh"

module vqe_directed_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAME_SIZE = 12'h010;
  localparam logic [11:0] FRAME_COUNT = 12'h044;
  localparam logic [11:0] ID = 12'h0FC;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] RUNNING = 32'h1;
  localparam logic [31:0] ERROR_CAUSES = 32'hF0;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  real period_ns = 0.9091;
  int drive_skew_ps = 100;

  // Every ctrl_clk rising edge falls in the same time step as a core_clk rising edge.
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    drive_skew_ps = high_ps / 4;
    forever begin
      #(low_ps * 1ps);
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // Sequential code samples at the edge and drives drive_skew_ps after it.
  task automatic settle();
    #(drive_skew_ps * 1ps);
  endtask

  // Core edge index: the value of cycle read at an edge, before it counts that edge.
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT PORTS
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic [127:0] win_tdata = '0;
  logic         win_tvalid = 1'b0;
  logic         win_tready;
  logic         win_tlast = 1'b0;
  logic [0:0]   win_tuser = '0;
  logic [255:0] cur_tdata = '0;
  logic         cur_tvalid = 1'b0;
  logic         cur_tready;
  logic         cur_tlast = 1'b0;
  logic [0:0]   cur_tuser = '0;
  logic [63:0]  rec_tdata;
  logic         rec_tvalid;
  logic         rec_tready = 1'b1;
  logic         rec_tlast;
  logic [0:0]   rec_tuser;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic         irq;
  logic [15:0]  scan_out;

  dravite_vqe dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst_n   (ctrl_rst_n),
    .win_tdata    (win_tdata),
    .win_tvalid   (win_tvalid),
    .win_tready   (win_tready),
    .win_tlast    (win_tlast),
    .win_tuser    (win_tuser),
    .cur_tdata    (cur_tdata),
    .cur_tvalid   (cur_tvalid),
    .cur_tready   (cur_tready),
    .cur_tlast    (cur_tlast),
    .cur_tuser    (cur_tuser),
    .rec_tdata    (rec_tdata),
    .rec_tvalid   (rec_tvalid),
    .rec_tready   (rec_tready),
    .rec_tlast    (rec_tlast),
    .rec_tuser    (rec_tuser),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (3'd0),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (3'd0),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // PLANTED TIMINGS
  // Each define changes one timing of the design from the testbench, so that a check
  // can be seen to react. The RTL itself is never changed.
`ifdef VQE_PLANT_START_GATE
  // The proposed repair: the start condition also sees a commit that clears ENABLE
  // and a control reset that is about to clear it. This is ENABLE AND (D OR NOT G)
  // with D the ENABLE flop's input and G the enable of the register bank's gate.
  logic enable_clear_pending;
  assign enable_clear_pending = (dut.u_axil_regs.commit && dut.u_axil_regs.write_ctrl
                                 && dut.u_axil_regs.write_strobe[0] && !dut.u_axil_regs.write_data[0])
                                || dut.ctrl_rst;
  initial force dut.u_scheduler.start_block = (dut.u_scheduler.mode == 2'd0) && dut.u_scheduler.flags_fresh
      && dut.u_scheduler.started && dut.cfg_enable && !enable_clear_pending && dut.u_scheduler.rows_ready
      && dut.u_scheduler.source_ready && dut.u_scheduler.credits_ready;
`endif
`ifdef VQE_PLANT_RUNNING_LATE
  // STATUS.RUNNING one core cycle later than the design gives it.
  logic running_late = 1'b0;
  always @(posedge core_clk) running_late <= dut.u_scheduler.core_running;
  initial force dut.u_axil_regs.core_running = running_late;
`endif
`ifdef VQE_PLANT_RESUME_LOSS
  `define VQE_PLANT_RESUME
`endif
`ifdef VQE_PLANT_RESUME_CORRUPT
  `define VQE_PLANT_RESUME
`endif
`ifdef VQE_PLANT_RESUME
  // The first block record after the sweep's first ENABLE write that resumes a
  // trial is lost in the record queue (LOSS), or leaves with bit 0 inverted (CORRUPT).
  bit resume_plant_armed = 1'b0;

  always @(posedge core_clk) begin
    if (resume_plant_armed && dut.u_record_out.blk_rec_valid) resume_plant_armed <= 1'b0;
  end
`endif
`ifdef VQE_PLANT_RESUME_LOSS
  initial force dut.u_record_out.push = (dut.u_record_out.blk_rec_valid && !resume_plant_armed)
      || dut.u_record_out.tile_rec_valid;
`endif
`ifdef VQE_PLANT_RESUME_CORRUPT
  initial force dut.u_record_out.push_entry = dut.u_record_out.tile_rec_valid
      ? {dut.u_record_out.tile_rec_last, 1'b1, dut.u_record_out.tile_rec}
      : {2'b00, dut.u_record_out.blk_rec ^ {63'd0, resume_plant_armed}};
`endif

  // DESIGN STATE
  // Values the testbench reads inside the design. The netlist keeps the register
  // names, and its scan flops give QN only, so every value there is the inverse of QN.
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_READ = 2'd3;

  logic       design_enable;            // ENABLE in the register bank
  logic [1:0] design_mode;              // scheduler mode
  logic       design_first_search;      // blk_start, high in a block's first search cycle
  logic       design_running;           // scheduler's running flag

`ifdef VQE_DIRECTED_NETLIST
  assign design_enable = !dut.\u_axil_regs.cfg_enable$_DFFE_PP_ .QN;
  assign design_mode = ~{dut.\u_scheduler.mode[1]$_DFF_P_ .QN, dut.\u_scheduler.mode[0]$_DFF_P_ .QN};
  assign design_first_search = !dut.\u_scheduler.blk_start$_DFF_P_ .QN;
  assign design_running = !dut.\u_scheduler.core_running$_DFF_P_ .QN;

  initial $display("NETLIST zero-delay gates and wires, no SDF or timing checks, registers read from their flops");
`else
  assign design_enable = dut.cfg_enable;
  assign design_mode = dut.u_scheduler.mode;
  assign design_first_search = dut.u_scheduler.blk_start;
  assign design_running = dut.u_scheduler.core_running;
`endif

  // CHECK BOOKKEEPING
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 50) $display("CHECK FAILED at %0.3f ns, edge %0d: %s", $realtime, cycle, message);
  endfunction

  longint watchdog_edges = 2000000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_edges) begin
      fail($sformatf("watchdog: more than %0d core edges", watchdog_edges));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("%s", (errors == 0) ? "RUN PASS" : $sformatf("RUN FAIL, %0d checks failed", errors));
    $finish(0);
  endtask

  // FRAME STREAMS
  // Frames of frame_width x frame_height blocks, back to back. The pixels are a hash of
  // the beat index, because only the timing is measured here.
  int frame_width = 2;
  int frame_height = 4;
  int frame_total = 1;
  bit streams_on = 1'b0;

  function automatic int win_beats_per_frame();
    return 64 * frame_height * (frame_width + 1);
  endfunction

  function automatic logic [127:0] pixel_word(int index, int salt);
    logic [127:0] word;
    int unsigned state;
    state = 32'h9E37_79B9 * (index + 1) ^ salt;
    for (int k = 0; k < 4; k++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      word[32 * k +: 32] = state;
    end
    return word;
  endfunction

  int win_next = 0;
  int win_taken = 0;

  always @(posedge core_clk) begin
    int next;
    next = win_next;
    if (win_tvalid && win_tready) begin
      next++;
      win_taken <= win_taken + 1;
    end
    if (!streams_on) begin
      next = 0;
      win_tvalid <= 1'b0;
    end else if (!win_tvalid || win_tready) begin
      if (next < frame_total * win_beats_per_frame()) begin
        win_tvalid <= 1'b1;
        win_tdata <= pixel_word(next, 32'h5A5A_0001);
        win_tlast <= (next % 32) == 31;
        win_tuser <= (next % win_beats_per_frame()) == 0;
      end else begin
        win_tvalid <= 1'b0;
      end
    end
    win_next <= next;
  end

  int cur_next = 0;
  int cur_taken = 0;

  always @(posedge core_clk) begin
    int next;
    int frame_beats;
    next = cur_next;
    frame_beats = 16 * frame_width * frame_height;
    if (cur_tvalid && cur_tready) begin
      next++;
      cur_taken <= cur_taken + 1;
    end
    if (!streams_on) begin
      next = 0;
      cur_tvalid <= 1'b0;
    end else if (!cur_tvalid || cur_tready) begin
      if (next < frame_total * frame_beats) begin
        cur_tvalid <= 1'b1;
        cur_tdata <= {pixel_word(next, 32'h0F0F_0002), pixel_word(next, 32'h3C3C_0003)};
        cur_tlast <= (next % 16) == 15;
        cur_tuser <= (next % frame_beats) == 0;
      end else begin
        cur_tvalid <= 1'b0;
      end
    end
    cur_next <= next;
  end

  // RECORDS
  // First valid edge of each block record, and the frame ends seen.
  localparam int RECORD_DEPTH = 4096;
  longint block_valid_edge [RECORD_DEPTH];
  int block_records = 0;
  int tlast_records = 0;
  bit record_shown = 1'b0;

  // Records of the current enable trial, as {tlast, tuser, tdata}
  logic [65:0] trial_records [$];
  int trial_frame_ends = 0;

  always @(posedge core_clk) begin
    if (rec_tvalid && !record_shown && !rec_tuser[0] && block_records < RECORD_DEPTH) begin
      block_valid_edge[block_records] = cycle;
    end
    record_shown <= rec_tvalid && !rec_tready;
    if (rec_tvalid && rec_tready) begin
      if (!rec_tuser[0]) block_records <= block_records + 1;
      if (rec_tlast) tlast_records <= tlast_records + 1;
      trial_records.push_back({rec_tlast, rec_tuser[0], rec_tdata});
      if (rec_tlast) trial_frame_ends++;
    end
  end

  // AXI4-LITE MASTER
  // Every task starts just after a control edge and returns just after the edge of
  // its last handshake. Edges are recorded as core edge indices.
  localparam int AXIL_TIMEOUT = 64;
  longint write_effect_edge;            // edge at which bvalid rose
  longint write_response_edge;          // edge of the B handshake

  task automatic to_ctrl_edge();
    @(posedge ctrl_clk);
    settle();
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit bvalid_seen;
    int edges;
    aw_done = 1'b0;
    w_done = 1'b0;
    bvalid_seen = 1'b0;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    for (edges = 0; edges < AXIL_TIMEOUT; edges++) begin
      bit b_taken;
      @(posedge ctrl_clk);
      if (axil_awvalid && axil_awready) aw_done = 1'b1;
      if (axil_wvalid && axil_wready) w_done = 1'b1;
      if (axil_bvalid && !bvalid_seen) begin
        bvalid_seen = 1'b1;
        write_effect_edge = cycle - 2;
      end
      b_taken = axil_bvalid && axil_bready;
      if (b_taken) begin
        write_response_edge = cycle;
        if (axil_bresp !== 2'b00) fail($sformatf("write to 0x%03h answered %b", address, axil_bresp));
      end
      settle();
      if (aw_done) axil_awvalid = 1'b0;
      if (w_done) axil_wvalid = 1'b0;
      if (b_taken) begin
        axil_bready = 1'b0;
        return;
      end
    end
    fail($sformatf("write to 0x%03h got no response", address));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    bit ar_done;
    data = 'x;
    ar_done = 1'b0;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    for (int edges = 0; edges < AXIL_TIMEOUT; edges++) begin
      bit r_taken;
      @(posedge ctrl_clk);
      if (axil_arvalid && axil_arready) ar_done = 1'b1;
      r_taken = axil_rvalid && axil_rready;
      if (r_taken) data = axil_rdata;
      settle();
      if (ar_done) axil_arvalid = 1'b0;
      if (r_taken) begin
        axil_rready = 1'b0;
        return;
      end
    end
    fail($sformatf("read of 0x%03h got no response", address));
  endtask

  // CORE RESET AND START
  task automatic core_reset();
    to_ctrl_edge();
    core_rst_n = 1'b0;
    streams_on = 1'b0;
    repeat (2) to_ctrl_edge();
    core_rst_n = 1'b1;
    repeat (2) to_ctrl_edge();
  endtask

  // +lanes=N gives the lane count that a netlist was built with, which ID must report.
  task automatic power_up(output int lanes);
    logic [31:0] id;
    int expected;
    repeat (8) @(posedge core_clk);
    to_ctrl_edge();
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (4) to_ctrl_edge();
    axil_read(ID, id);
    lanes = id[7:0];
    $display("LANES %0d", lanes);
    if ($value$plusargs("lanes=%d", expected) && lanes != expected) begin
      fail($sformatf("ID gives %0d lanes, the build has %0d", lanes, expected));
    end
  endtask

  // ENABLE CLEARED AT A BLOCK START
  // Scheduler events by core edge. A start cycle is a cycle with the scheduler's start
  // condition true, and its block's first search cycle follows it, after one bubble at
  // most. These are read inside the design only to classify the trials and to tell
  // which block was in flight.
  // The netlist has neither the start condition nor the end of cycle L, so they are
  // taken from the mode register one edge late. A start cycle is the IDLE cycle whose
  // next mode is not IDLE, and L is the only READ cycle whose next mode is IDLE.
  longint start_edges [$];
  longint first_search_edges [$];
  longint last_search_edges [$];
  longint handshake_edges [$];

  longint enable_fall_edge = -1;
  logic enable_before = 1'b0;

`ifdef VQE_DIRECTED_NETLIST
  logic [1:0] mode_before = MODE_IDLE;
  logic       reset_released_before = 1'b0;
`endif

  always @(posedge core_clk) begin
    if (enable_before && !design_enable) enable_fall_edge <= cycle - 1;
    enable_before <= design_enable;
    if (core_rst_n) begin
`ifndef VQE_DIRECTED_NETLIST
      if (dut.u_scheduler.start_block) start_edges.push_back(cycle);
`endif
      if (design_first_search) first_search_edges.push_back(cycle);
`ifndef VQE_DIRECTED_NETLIST
      if (dut.u_scheduler.block_end) last_search_edges.push_back(cycle);
`endif
      if ((win_tvalid && win_tready) || (cur_tvalid && cur_tready)) handshake_edges.push_back(cycle);
    end
`ifdef VQE_DIRECTED_NETLIST
    if (reset_released_before) begin
      if (mode_before == MODE_IDLE && design_mode != MODE_IDLE) start_edges.push_back(cycle - 1);
      if (mode_before == MODE_READ && design_mode == MODE_IDLE) last_search_edges.push_back(cycle - 1);
    end
    mode_before <= design_mode;
    reset_released_before <= core_rst_n;
`endif
  end

  function automatic void clear_events();
    start_edges.delete();
    first_search_edges.delete();
    last_search_edges.delete();
    handshake_edges.delete();
    trial_records.delete();
    trial_frame_ends = 0;
  endfunction

  // One trial: a core reset, ENABLE and START, the streams released phase core cycles
  // after START's response, and ENABLE cleared by a write issued clear_offset control
  // edges after that response (none when negative). START's response edge comes back
  // as reference.
  longint trial_reference;

  bit clear_by_reset = 1'b0;

  task automatic enable_trial(input int phase, input int clear_offset, input int settle_edges);
    core_reset();
    clear_events();
    axil_write(FRAME_SIZE, {8'd0, 8'(frame_height - 1), 8'd0, 8'(frame_width - 1)});
    axil_write(CTRL, ENABLE);
    axil_write(COMMAND, START);
    trial_reference = write_response_edge;
    repeat (phase) begin
      @(posedge core_clk);
      settle();
    end
    streams_on = 1'b1;
    if (clear_offset < 0) begin
      repeat (settle_edges) @(posedge core_clk);
      return;
    end
    while (cycle < trial_reference + 2 * clear_offset) begin
      @(posedge ctrl_clk);
    end
    settle();
    if (clear_by_reset) begin
      // The pin is sampled low at edge k, two core edges on, and the registers are
      // cleared at edge k + 2 of the control clock.
      write_effect_edge = cycle - 1 + 6;
      ctrl_rst_n = 1'b0;
      repeat (2) to_ctrl_edge();
      ctrl_rst_n = 1'b1;
    end else begin
      axil_write(CTRL, 32'h0);
    end

    // Run on until the core is idle and has stayed so for 64 edges.
    begin
      int quiet;
      quiet = 0;
      while (quiet < 64 && cycle < write_effect_edge + 4000) begin
        @(posedge core_clk);
        quiet = (design_mode == MODE_IDLE) ? quiet + 1 : 0;
      end
    end
  endtask

  // The trial's verdict against Dravite-VQE interface, section Enable. X is the later of
  // the effect edge and the edge ending L of the block in flight there. No block may
  // start its searches after the effect edge, and no handshake may complete from X + 2.
  typedef struct {
    bit coincident;
    bit bubble_after;
    bit late_start;
    bit late_handshake;
    longint effect;
    longint bound;
    longint first_late;
  } verdict_t;

  // Up to the effect edge a trial runs exactly as its calibration run, whose events
  // therefore classify it, also where a repair keeps the block from starting. Edges
  // are counted from START's response.
  longint calibrated_starts [$];
  longint calibrated_first_searches [$];

  function automatic verdict_t judge_trial();
    verdict_t verdict;
    longint effect;
    longint bound;
    effect = write_effect_edge;
    bound = effect;
    if (enable_fall_edge != effect) begin
      fail($sformatf("ENABLE fell at edge %0d inside the design, the ports give %0d", enable_fall_edge, effect));
    end
    verdict.coincident = 1'b0;
    verdict.bubble_after = 1'b0;
    verdict.late_start = 1'b0;
    verdict.late_handshake = 1'b0;
    verdict.first_late = -1;
    foreach (calibrated_starts[i]) begin
      if (calibrated_starts[i] == effect - trial_reference) verdict.coincident = 1'b1;
    end
    foreach (calibrated_first_searches[i]) begin
      if (calibrated_first_searches[i] == effect + 1 - trial_reference) verdict.bubble_after = !verdict.coincident;
    end
    foreach (first_search_edges[i]) begin
      if (first_search_edges[i] <= effect) begin
        foreach (last_search_edges[j]) begin
          if (last_search_edges[j] >= first_search_edges[i] && last_search_edges[j] > bound
              && (j == 0 || last_search_edges[j - 1] < first_search_edges[i])) begin
            bound = last_search_edges[j];
          end
        end
      end else begin
        verdict.late_start = 1'b1;
        if (verdict.first_late < 0) verdict.first_late = first_search_edges[i];
      end
    end
    foreach (handshake_edges[i]) begin
      if (handshake_edges[i] >= bound + 2) begin
        verdict.late_handshake = 1'b1;
        if (verdict.first_late < 0 || handshake_edges[i] < verdict.first_late) begin
          verdict.first_late = handshake_edges[i];
        end
      end
    end
    verdict.effect = effect;
    verdict.bound = bound;
    return verdict;
  endfunction

  // RESUME AFTER THE CLEAR
  // With +resume, ENABLE is set again after the quiet period of a trial and its frames
  // run to their end. Every record of the trial, before and after the clear, must equal
  // the calibration run's record at the same place, FRAME_COUNT must count each frame
  // once and no framing error may be set.
  localparam longint RESUME_TIMEOUT = 20000;
  logic [65:0] calibrated_records [$];

  task automatic frame_to_end(output bit ended);
    longint deadline;
    deadline = cycle + RESUME_TIMEOUT;
    while (trial_frame_ends < frame_total && cycle < deadline) @(posedge core_clk);
    ended = trial_frame_ends >= frame_total;
    repeat (8) to_ctrl_edge();
  endtask

  // The first difference from the calibration run, or an empty string. Error causes
  // found are cleared, because they are sticky and the next trial would see them.
  task automatic check_frame(input logic [31:0] count_before, input int frames_after, input bit ended,
                             output string difference);
    logic [31:0] count;
    logic [31:0] status;
    int shorter;
    difference = "";
    axil_read(FRAME_COUNT, count);
    axil_read(STATUS, status);
    shorter = (trial_records.size() < calibrated_records.size()) ? trial_records.size() : calibrated_records.size();
    for (int i = 0; i < shorter && difference == ""; i++) begin
      if (trial_records[i] !== calibrated_records[i]) begin
        difference = $sformatf("record %0d has rec_tdata 0x%016h, tuser %b, tlast %b, the calibration run 0x%016h, %b, %b",
                               i, trial_records[i][63:0], trial_records[i][64], trial_records[i][65],
                               calibrated_records[i][63:0], calibrated_records[i][64], calibrated_records[i][65]);
      end
    end
    if (trial_records.size() != calibrated_records.size()) begin
      difference = $sformatf("%0d records, the calibration run has %0d%s", trial_records.size(),
                             calibrated_records.size(), (difference == "") ? "" : {", ", difference});
    end
    if (!ended) begin
      difference = {$sformatf("%0d of %0d frames ended", trial_frame_ends, frame_total),
                    (difference == "") ? "" : {", ", difference}};
    end
    if (difference == "" && count != count_before + frames_after) begin
      difference = $sformatf("FRAME_COUNT went from %0d to %0d", count_before, count);
    end
    if ((status & ERROR_CAUSES) != 0) begin
      if (difference == "") difference = $sformatf("STATUS reads 0x%08h, a framing error", status);
      axil_write(STATUS, status & ERROR_CAUSES);
    end
  endtask

  task automatic resume_trial(input bit plant, output string difference);
    logic [31:0] count;
    int frames_after;
    bit ended;
    // The quiet period ends on a bare core edge. A request raised in the time step
    // of a control edge races the design's sampling there, so step past one first.
    to_ctrl_edge();
    axil_read(FRAME_COUNT, count);
    frames_after = frame_total - trial_frame_ends;
    axil_write(CTRL, ENABLE);
`ifdef VQE_PLANT_RESUME
    if (plant) resume_plant_armed = 1'b1;
`endif
    frame_to_end(ended);
    check_frame(count, frames_after, ended, difference);
  endtask

  task automatic test_enable_edge(int lanes);
    int periods;
    int trials;
    int coincident;
    int violations;
    int coincident_violations;
    int bubbled;
    int bubbled_violations;
    int shown;
    bit resume;
    int resumed_equal;
    int mismatches;
    periods = 2;
    void'($value$plusargs("periods=%d", periods));
    frame_width = 2;
    frame_height = 4;
    frame_total = 1;
    clear_by_reset = $test$plusargs("clear=reset");
    trials = 0;
    coincident = 0;
    violations = 0;
    coincident_violations = 0;
    bubbled = 0;
    bubbled_violations = 0;
    shown = 0;
    watchdog_edges = 50000000;
    resume = $test$plusargs("resume");
    resumed_equal = 0;
    mismatches = 0;

    // A control reset alone keeps FRAME_SIZE, so after a resume by reset a second
    // frame follows, and it latches after the reset.
    if (resume && clear_by_reset) frame_total = 2;

    for (int phase = 0; phase < 2; phase++) begin
      longint starts [$];
      longint latency;
      int first_offset;
      int last_offset;
      int parity [2];

      // Calibration: the block starts without any clear, and the latency from the
      // issue of a write to its effect edge, from a write that changes nothing.
      enable_trial(phase, -1, 4000);
      starts = start_edges;
      calibrated_starts.delete();
      calibrated_first_searches.delete();
      foreach (start_edges[i]) calibrated_starts.push_back(start_edges[i] - trial_reference);
      foreach (first_search_edges[i]) calibrated_first_searches.push_back(first_search_edges[i] - trial_reference);
      begin
        longint issued;
        @(posedge ctrl_clk);
        issued = cycle;
        settle();
        axil_write(CTRL, ENABLE);
        latency = write_effect_edge - issued;
      end
      if (starts.size() < periods + 2) begin
        fail($sformatf("phase %0d: only %0d block starts in the calibration run", phase, starts.size()));
        continue;
      end
      parity = '{0, 0};
      foreach (starts[i]) parity[(starts[i] - trial_reference) % 2]++;
      $display("phase %0d: start cycles end at edges %s from START's response, %0d on control edges, %0d between; write latency %0d core edges",
               phase, edges_text(starts, trial_reference), parity[0], parity[1], latency);

      // Calibration frames to their end
      // At 24 lanes the frame can end before the calibration run's write, so FRAME_COUNT
      // is held to the 0 of the trial's core reset instead of a value read now.
      if (resume) begin
        bit ended;
        string difference;
        frame_to_end(ended);
        calibrated_records = trial_records;
        check_frame(32'd0, frame_total, ended, difference);
        if (difference != "") fail($sformatf("phase %0d: calibration frame: %s", phase, difference));
        $display("phase %0d: calibration run of %0d frames, %0d records", phase, frame_total, calibrated_records.size());
      end

      // Every control edge from 4 before block 1's start edge to 4 after block
      // (1 + periods)'s is made the effect edge of one trial.
      first_offset = int'((starts[1] - 4 - latency - trial_reference) / 2) - 1;
      last_offset = int'((starts[1 + periods] + 4 - latency - trial_reference) / 2) + 1;
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        verdict_t verdict;
        enable_trial(phase, offset, 0);
        verdict = judge_trial();
        trials++;
        if (verdict.coincident) coincident++;
        if (verdict.bubble_after) bubbled++;
        if (verdict.late_start || verdict.late_handshake) begin
          violations++;
          if (verdict.coincident) coincident_violations++;
          if (verdict.bubble_after) bubbled_violations++;
          if (shown < 6) begin
            shown++;
            $display("ENABLE EDGE VIOLATION phase %0d: ENABLE cleared at edge %0d (START + %0d), start edge %s, %s%s, first at edge %0d, bound X + 2 = %0d",
                     phase, verdict.effect, verdict.effect - trial_reference,
                     verdict.coincident ? "equal" : verdict.bubble_after ? "one before, then a bubble" : "not near",
                     verdict.late_start ? "block started after the clear" : "",
                     verdict.late_handshake ? (verdict.late_start ? " and handshakes after X + 2" : "handshakes after X + 2") : "",
                     verdict.first_late, verdict.bound + 2);
          end
        end
        if (resume) begin
          string difference;
          resume_trial(resumed_equal + mismatches == 0, difference);
          if (difference == "") begin
            resumed_equal++;
          end else begin
            mismatches++;
            if (mismatches <= 6) begin
              $display("ENABLE RESUME MISMATCH phase %0d: ENABLE cleared at edge %0d (START + %0d), %s",
                       phase, verdict.effect, verdict.effect - trial_reference, difference);
            end
          end
        end
      end
    end

    $display("ENABLE EDGE SUMMARY LANES %0d, ENABLE cleared by %s: %0d trials, %0d with the clear on the edge ending a start cycle, %0d on the edge after a start cycle and its bubble, %0d violations, %0d and %0d of them on those edges",
             lanes, clear_by_reset ? "a control reset" : "a write", trials, coincident, bubbled, violations, coincident_violations, bubbled_violations);
    if (coincident == 0) begin
      fail("no trial put the clear on the edge ending a start cycle");
    end
    if (violations > 0) begin
      fail($sformatf("%0d trials started a block or completed a handshake after ENABLE was cleared", violations));
    end
    if (resume) begin
      $display("ENABLE RESUME SUMMARY LANES %0d: %0d trials, %0d resumed equal, %0d mismatches",
               lanes, resumed_equal + mismatches, resumed_equal, mismatches);
      if (mismatches > 0) begin
        fail($sformatf("%0d trials resumed unlike the calibration run", mismatches));
      end
    end
  endtask

  function automatic string edges_text(longint edges [$], longint reference);
    string text;
    text = "";
    foreach (edges[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", edges[i] - reference)};
    return text;
  endfunction

  // STATUS.RUNNING AFTER START AND ENABLE
  // A write, and a STATUS read whose AR handshake is aimed at a given control edge
  // counted from the write's issue. Both run in one loop, since the read may complete
  // before the write's response.
  longint read_address_edge;

  task automatic write_and_read(input logic [11:0] address, input logic [31:0] data, input int b_delay,
                                input int read_edge, output logic [31:0] status);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int b_seen;
    status = 'x;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    b_seen = -1;
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = (b_delay == 0);
    axil_araddr = STATUS;
    axil_arvalid = (read_edge == 1);
    axil_rready = 1'b1;
    for (int edges = 1; edges < AXIL_TIMEOUT && !(b_done && r_done); edges++) begin
      bit b_taken;
      bit r_taken;
      @(posedge ctrl_clk);
      if (axil_awvalid && axil_awready) aw_done = 1'b1;
      if (axil_wvalid && axil_wready) w_done = 1'b1;
      if (axil_bvalid && b_seen < 0) begin
        b_seen = edges;
        write_effect_edge = cycle - 2;
      end
      b_taken = axil_bvalid && axil_bready;
      if (b_taken) write_response_edge = cycle;
      if (axil_arvalid && axil_arready) begin
        ar_done = 1'b1;
        read_address_edge = cycle;
      end
      r_taken = axil_rvalid && axil_rready;
      if (r_taken) status = axil_rdata;
      settle();
      if (aw_done) axil_awvalid = 1'b0;
      if (w_done) axil_wvalid = 1'b0;
      if (b_taken) begin
        axil_bready = 1'b0;
        b_done = 1'b1;
      end else if (!b_done && b_seen >= 0 && edges - b_seen + 1 >= b_delay) begin
        axil_bready = 1'b1;
      end
      if (ar_done) axil_arvalid = 1'b0;
      if (!ar_done && edges + 1 == read_edge) axil_arvalid = 1'b1;
      if (r_taken) begin
        axil_rready = 1'b0;
        r_done = 1'b1;
      end
    end
    if (!(b_done && r_done)) fail("write and read got no responses");
  endtask

  // Core edge at which the scheduler's running flag changes, for the cycle count.
  longint running_change_edge = -1;
  logic running_before = 1'b0;

  always @(posedge core_clk) begin
    if (design_running !== running_before) begin
      running_change_edge <= cycle;
      running_before <= design_running;
    end
  end

  // Kinds: 0 START with ENABLE set, 1 ENABLE after START, 2 ENABLE cleared while running.
  // The expected figures are those of Dravite-VQE interface, section Requests that
  // meet: RUNNING changes 2, 1 and 1 core cycles after the effect edge, so a read whose
  // AR handshake completes at the control edge after it returns the old value after
  // START and the new one otherwise.
  task automatic test_running();
    string kind_name [3] = '{"START", "ENABLE set", "ENABLE cleared"};
    int expected_cycles [3] = '{2, 1, 1};
    int expected_first_new [3] = '{2, 1, 1};   // control edges from the effect edge
    for (int kind = 0; kind < 3; kind++) begin
      int cycles_seen [$];
      int first_new;
      int last_old;
      string row;
      first_new = 99;
      last_old = -99;
      row = "";
      for (int b_delay = 0; b_delay <= 2; b_delay += 2) begin
        for (int read_edge = 1; read_edge <= 8; read_edge++) begin
          logic [31:0] status;
          logic new_value;
          int ar_from_effect;
          int ar_from_response;
          core_reset();
          axil_write(CTRL, (kind == 1) ? 32'h0 : ENABLE);
          if (kind != 0) axil_write(COMMAND, START);
          repeat (4) to_ctrl_edge();
          running_change_edge = -1;
          write_and_read((kind == 0) ? COMMAND : CTRL, (kind == 0) ? START : (kind == 1) ? ENABLE : 32'h0,
                         b_delay, read_edge, status);
          repeat (2) to_ctrl_edge();
          new_value = (kind == 2) ? 1'b0 : 1'b1;
          ar_from_effect = int'(read_address_edge - write_effect_edge) / 2;
          ar_from_response = int'(read_address_edge - write_response_edge) / 2;
          if (running_change_edge < 0) begin
            fail($sformatf("%s: RUNNING never changed", kind_name[kind]));
          end else begin
            cycles_seen.push_back(int'(running_change_edge - 1 - write_effect_edge));
          end
          if (status[0] === new_value) begin
            if (ar_from_effect < first_new) first_new = ar_from_effect;
          end else if (status[0] === !new_value) begin
            if (ar_from_effect > last_old) last_old = ar_from_effect;
          end else begin
            fail($sformatf("%s: STATUS read 0x%08h", kind_name[kind], status));
          end
          if (b_delay == 0 || read_edge <= 6) begin
            row = {row, $sformatf(" %0d/%0d:%0d", ar_from_effect, ar_from_response, status[0])};
          end
        end
      end
      foreach (cycles_seen[i]) begin
        if (cycles_seen[i] != expected_cycles[kind]) begin
          fail($sformatf("%s: RUNNING changed %0d core cycles after the effect edge, expected %0d",
                         kind_name[kind], cycles_seen[i], expected_cycles[kind]));
          break;
        end
      end
      $display("RUNNING %s: changes %0d core cycles after the effect edge; reads (AR edge from effect/from B, control edges: RUNNING):%s",
               kind_name[kind], cycles_seen.size() > 0 ? cycles_seen[0] : -1, row);
      $display("RUNNING %s: old value up to effect + %0d control edges, new value from effect + %0d",
               kind_name[kind], last_old, first_new);
      if (first_new != expected_first_new[kind] || last_old != expected_first_new[kind] - 1) begin
        fail($sformatf("%s: the new RUNNING value is read from effect + %0d control edges (old up to + %0d), expected from + %0d",
                       kind_name[kind], first_new, last_old, expected_first_new[kind]));
      end
    end
  endtask

  // SUSTAINED RATE BY FRAME WIDTH
  // Both streams always valid and rec_tready always high, as in the workload run. The
  // figure is the spacing of the first valid edges of the first and last block
  // records, divided by the blocks less one and rounded up.
  task automatic test_rate();
    int blocks;
    int limit;
    longint spread;
    longint per_block;
    logic [31:0] value;
    frame_width = 1;
    frame_height = 0;
    frame_total = 2;
    limit = 640;
    void'($value$plusargs("width=%d", frame_width));
    void'($value$plusargs("height=%d", frame_height));
    void'($value$plusargs("frames=%d", frame_total));
    void'($value$plusargs("limit=%d", limit));
    if (frame_height == 0) frame_height = (60 + frame_width - 1) / frame_width;
    if (frame_height > 256) frame_height = 256;
    blocks = frame_total * frame_width * frame_height;
    watchdog_edges = cycle + 1000 * longint'(blocks) + 20000;

    axil_write(FRAME_SIZE, {8'd0, 8'(frame_height - 1), 8'd0, 8'(frame_width - 1)});
    axil_write(CTRL, ENABLE);
    streams_on = 1'b1;
    axil_write(COMMAND, START);
    while (tlast_records < frame_total) @(posedge core_clk);
    repeat (20) to_ctrl_edge();

    if (block_records != blocks) fail($sformatf("%0d block records for %0d blocks", block_records, blocks));
    axil_read(FRAME_COUNT, value);
    if (value != frame_total) fail($sformatf("FRAME_COUNT reads %0d after %0d frames", value, frame_total));
    axil_read(STATUS, value);
    if ((value & ERROR_CAUSES) != 0) fail($sformatf("STATUS reads 0x%08h, a framing error", value));

    spread = block_valid_edge[blocks - 1] - block_valid_edge[0];
    per_block = (spread + blocks - 2) / (blocks - 1);
    $display("RATE width %0d height %0d frames %0d: %0d blocks, first and last block records %0d edges apart",
             frame_width, frame_height, frame_total, blocks, spread);
    $display("FIGURE cycles_per_block %0d", per_block);
    $display("RATE %s width %0d: %0d cycles per block, limit %0d", (per_block <= limit) ? "within" : "above",
             frame_width, per_block, limit);
  endtask

  // MAIN
  initial begin
    string test;
    int lanes;
    if (!$value$plusargs("test=%s", test)) test = "enable_edge";
    $display("test %s, core period %0.4f ns", test, period_ns);
    power_up(lanes);
    case (test)
      "enable_edge": test_enable_edge(lanes);
      "running":     test_running();
      "rate":        test_rate();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
