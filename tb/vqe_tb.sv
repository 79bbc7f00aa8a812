`timescale 1ns/1ps

// A metal revision's sign-off sets the revision that ID must read.
`ifndef VQE_METAL_REVISION
`define VQE_METAL_REVISION 0
`endif

`include "vqe_sram_activity.svh"

module vqe_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAME_SIZE = 12'h010;
  localparam logic [11:0] COHERENCE_WEIGHTS0 = 12'h020;
  localparam logic [11:0] MASKING_WEIGHTS0 = 12'h030;
  localparam logic [11:0] FRAME_SCORE = 12'h040;
  localparam logic [11:0] FRAME_COUNT = 12'h044;
  localparam logic [11:0] FRAME_CYCLES = 12'h048;
  localparam logic [11:0] ID = 12'h0FC;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] FRAME_IRQ_EN = 32'h2;
  localparam logic [31:0] ERROR_IRQ_EN = 32'h4;
  localparam logic [31:0] RUNNING = 32'h01;
  localparam logic [31:0] FRAME_DONE = 32'h02;
  localparam logic [31:0] WIN_TLAST_ERR = 32'h10;
  localparam logic [31:0] CUR_TLAST_ERR = 32'h20;
  localparam logic [31:0] WIN_TUSER_ERR = 32'h40;
  localparam logic [31:0] CUR_TUSER_ERR = 32'h80;
  localparam logic [31:0] ERROR_CAUSES = 32'hF0;
  localparam logic [31:0] RESET_FRAME_SIZE = 32'h0086_00EF;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CASE STORAGE SIZES
  localparam int WIN_DEPTH = 32768;
  localparam int CUR_DEPTH = 8192;
  localparam int REC_DEPTH = 1024;
  localparam int MAX_FRAMES = 8;
  localparam int CFG_DEPTH = 1 + 10 * MAX_FRAMES;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  real period_ns = 0.9091;

  // In Verilator a non-blocking assignment made after an event control in an
  // initial block takes effect at once, so a flop clocked by the same edge can take
  // the new value.
  // Sequential code therefore samples the ports at the edge and drives them with
  // blocking assignments drive_skew_ps later, and only always blocks use <=.
  int drive_skew_ps = 100;

  task automatic settle();
    #(drive_skew_ps * 1ps);
  endtask

  // Both clocks come from one process, so every ctrl_clk rising edge falls in the
  // same time step as a core_clk rising edge.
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

  longint cycle = 0;                    // core cycles since time zero
  longint ctrl_cycle = 0;               // control cycles since time zero

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ctrl_clk) ctrl_cycle <= ctrl_cycle + 1;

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
  logic         rec_tready = 1'b0;
  logic         rec_tlast;
  logic [0:0]   rec_tuser;
  logic [11:0]  axil_awaddr = '0;
  logic [2:0]   axil_awprot = '0;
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
  logic [2:0]   axil_arprot = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .axil_awprot  (axil_awprot),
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
    .axil_arprot  (axil_arprot),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHECK BOOKKEEPING
  int errors = 0;

  function automatic string now_text();
    return $sformatf("%0.3f ns, cycle %0d", $realtime, cycle);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 200) begin
      $display("CHECK FAILED at %s: %s", now_text(), message);
    end
    if (errors == 200) begin
      $display("further failures are counted but not printed");
    end
  endfunction

  function automatic void note(string message);
    $display("note at %s: %s", now_text(), message);
  endfunction

  // CASE DATA
  logic [127:0] win_mem [WIN_DEPTH];
  logic [255:0] cur_mem [CUR_DEPTH];
  logic [65:0]  rec_mem [REC_DEPTH];
  logic [31:0]  cfg_mem [CFG_DEPTH];

  string case_name = "";
  int case_frames = 0;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_blocks [MAX_FRAMES];
  int win_base [MAX_FRAMES + 1];
  int cur_base [MAX_FRAMES + 1];
  int rec_base [MAX_FRAMES + 1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [31:0] cfg_word(int frame, int index);
    return cfg_mem[1 + 10 * frame + index];
  endfunction

  function automatic logic [31:0] frame_score_expected(int frame);
    return cfg_word(frame, 9);
  endfunction

  task automatic load_case(string name);
    string stem;
    stem = {"tests/cases/", name};
    case_name = name;
    foreach (cfg_mem[i]) cfg_mem[i] = '0;
    foreach (rec_mem[i]) rec_mem[i] = '0;
    if (!file_exists({stem, ".cfg.mem"}) || !file_exists({stem, ".win.mem"})
        || !file_exists({stem, ".cur.mem"}) || !file_exists({stem, ".rec.mem"})) begin
      fail($sformatf("case %s is incomplete in tests/cases", name));
      finish_bench();
    end
    $readmemh({stem, ".cfg.mem"}, cfg_mem);
    case_frames = cfg_mem[0];
    if (case_frames < 1 || case_frames > MAX_FRAMES) begin
      fail($sformatf("case %s gives %0d frames", name, case_frames));
      finish_bench();
    end
    win_base[0] = 0;
    cur_base[0] = 0;
    rec_base[0] = 0;
    for (int f = 0; f < case_frames; f++) begin
      logic [31:0] size;
      int tiles;
      size = cfg_word(f, 0);
      frame_width[f] = int'(size[7:0]) + 1;
      frame_height[f] = int'(size[23:16]) + 1;
      frame_blocks[f] = frame_width[f] * frame_height[f];
      tiles = ((frame_width[f] + 3) / 4) * ((frame_height[f] + 3) / 4);
      win_base[f + 1] = win_base[f] + frame_height[f] * (frame_width[f] + 1) * 64;
      cur_base[f + 1] = cur_base[f] + frame_blocks[f] * 16;
      rec_base[f + 1] = rec_base[f] + frame_blocks[f] + tiles;
    end
    if (win_base[case_frames] > WIN_DEPTH || cur_base[case_frames] > CUR_DEPTH
        || rec_base[case_frames] > REC_DEPTH) begin
      fail($sformatf("case %s does not fit the bench's arrays", name));
      finish_bench();
    end
    $readmemh({stem, ".win.mem"}, win_mem, 0, win_base[case_frames] - 1);
    $readmemh({stem, ".cur.mem"}, cur_mem, 0, cur_base[case_frames] - 1);
    $readmemh({stem, ".rec.mem"}, rec_mem, 0, rec_base[case_frames] - 1);
    if (rec_mem[rec_base[case_frames] - 1][65] !== 1'b1) begin
      fail($sformatf("case %s: the last expected record carries no tlast", name));
    end
    $display("case %s: %0d frames, %0d window beats, %0d block beats, %0d records",
             name, case_frames, win_base[case_frames], cur_base[case_frames], rec_base[case_frames]);
    for (int f = 0; f < case_frames; f++) begin
      $display("  frame %0d: %0d x %0d blocks, score %0d", f, frame_width[f], frame_height[f],
               frame_score_expected(f));
    end
  endtask

  function automatic bit win_frame_start(int index);
    for (int f = 0; f < case_frames; f++) begin
      if (index == win_base[f]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit cur_frame_start(int index);
    for (int f = 0; f < case_frames; f++) begin
      if (index == cur_base[f]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator keeps each stream's stalls the same on every
  // simulator and netlist, whatever the simulator does to $urandom.
  int seed = 1;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(inout int unsigned state, input int limit);
    int unsigned value;
    value = next_random(state);
    return (limit <= 1) ? 0 : int'(value % limit);
  endfunction

  // SEARCH SCHEDULE
  int lanes = 17;
  int search_cycles = 544;              // both searches of one block

  function automatic int schedule_cycles(int lane_count);
    int passes;
    int total;
    passes = (289 + lane_count - 1) / lane_count;
    total = 0;
    for (int p = 0; p < passes; p++) begin
      int first_row;
      int last_row;
      first_row = (p * lane_count) / 17;
      last_row = ((p * lane_count + lane_count - 1 > 288) ? 288 : p * lane_count + lane_count - 1) / 17;
      total += 16 + last_row - first_row;
    end
    return 2 * total;
  endfunction

  `include "vqe_tb_axil.svh"
  `include "vqe_tb_stream.svh"
  `include "vqe_tb_tests.svh"

  // WATCHDOG
  longint watchdog_cycles = 400000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run took more than %0d core cycles", watchdog_cycles));
      finish_bench();
    end
  end

  task automatic finish_bench();
    if (rec_mismatches > 0) begin
      $display("%0d record mismatches in all", rec_mismatches);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // MAIN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("seed=%d", seed));
    $display("test %s, seed %0d, core period %0.4f ns", test, seed, period_ns);
    seed_streams(seed);

    power_up();

    case (test)
      "workload":   test_workload();
      "idle":       test_idle();
      "stalls":     test_stalls();
      "small":      test_small();
      "core_reset": test_core_reset();
      "ctrl_reset": test_ctrl_reset();
      "ctrl_replay": test_ctrl_replay();
      "axil":       test_axil();
      "midwrite":   test_midwrite();
      "errors":     test_errors();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    repeat (20) @(posedge core_clk);
    finish_bench();
  end

endmodule
