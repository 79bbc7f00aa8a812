`timescale 1ns/1ps

`include "vqe_sram_activity.svh"

module vqe_uhd_tb;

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
  localparam logic [31:0] ERROR_CAUSES = 32'hF0;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int E_MAX = 65535;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  real period_ns = 0.9091;
  int drive_skew_ps = 100;

  task automatic settle();
    #(drive_skew_ps * 1ps);
  endtask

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
  typedef enum int {ORDER, VECTORS, COHERENCE, ERROR, TILES, TLAST, SCORE, BENCH} check_t;
  localparam int CHECKS = 8;
  localparam int MAX_FRAMES = 4;
  localparam int FAILURES_SHOWN = 100;

  string check_name [CHECKS] = '{"order", "vectors", "coherence", "block error", "tile records", "tlast",
                                 "frame score", "bench"};
  int errors = 0;
  int frame_errors [MAX_FRAMES][CHECKS];
  longint frame_checked [MAX_FRAMES][CHECKS];

  function automatic void fail(check_t check, int frame, string message);
    errors++;
    if (frame >= 0 && frame < MAX_FRAMES) frame_errors[frame][check]++;
    if (errors <= FAILURES_SHOWN) begin
      $display("CHECK FAILED at %0.3f ns, cycle %0d: %s: %s", $realtime, cycle, check_name[check], message);
    end
    if (errors == FAILURES_SHOWN) $display("further failures are counted but not printed");
  endfunction

  function automatic void count_check(check_t check, int frame);
    frame_checked[frame][check]++;
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // FRAMES
  typedef enum int {MOTION, EXTREME} content_t;

  int frame_total = 0;
  content_t frame_content [MAX_FRAMES];
  string frame_label [MAX_FRAMES];
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_source_sad [MAX_FRAMES];    // minimum source SAD of every block, known from the content
  logic [31:0] coherence_words [MAX_FRAMES][4];
  logic [31:0] masking_words [MAX_FRAMES][4];
  longint win_base [MAX_FRAMES + 1];
  longint cur_base [MAX_FRAMES + 1];

  function automatic int blocks_of(int frame);
    return frame_width[frame] * frame_height[frame];
  endfunction

  function automatic int tiles_of(int frame);
    return ((frame_width[frame] + 3) / 4) * ((frame_height[frame] + 3) / 4);
  endfunction

  function automatic logic [31:0] table_word(int first, int step, int word);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) value[8 * b +: 8] = 8'(first + step * (4 * word + b));
    return value;
  endfunction

  function automatic void add_frame(string name, int width, int height);
    int f;
    f = frame_total;
    if (f == MAX_FRAMES) begin
      fail(BENCH, -1, $sformatf("more than %0d frames asked for", MAX_FRAMES));
      return;
    end
    frame_label[f] = name;
    frame_width[f] = width;
    frame_height[f] = height;
    if (name == "extreme") begin
      frame_content[f] = EXTREME;
      frame_source_sad[f] = 255 * 256;
      for (int k = 0; k < 4; k++) begin
        coherence_words[f][k] = 32'hFFFF_FFFF;
        masking_words[f][k] = 32'hFFFF_FFFF;
      end
    end else if (name == "motion") begin
      frame_content[f] = MOTION;
      frame_source_sad[f] = 0;
      for (int k = 0; k < 4; k++) begin
        coherence_words[f][k] = table_word(64, 8, k);
        masking_words[f][k] = table_word(64, -3, k);
      end
    end else begin
      fail(BENCH, -1, $sformatf("unknown frame content %s", name));
      return;
    end
    win_base[f + 1] = win_base[f] + 64 * longint'(height) * (width + 1);
    cur_base[f + 1] = cur_base[f] + 16 * longint'(width) * height;
    frame_total++;
  endfunction

  // CONTENT
  // The motion frame's previous pictures are hashed textures, edge-replicated as the
  // DMA pads them. Every current block is its own planted displacement of them, so
  // both searches find SAD 0 at exactly the planted vectors and nowhere else.
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash(int a, int b, int salt);
    return mix(mix(mix(salt) + a) + b);
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic logic [7:0] previous_pixel(int frame, bit encoded, int x, int y);
    int unsigned value;
    int noise;
    if (frame_content[frame] == EXTREME) return encoded ? 8'h00 : 8'hFF;
    x = clamp(x, 0, 16 * frame_width[frame] - 1);
    y = clamp(y, 0, 16 * frame_height[frame] - 1);
    value = hash(x, y, 1 + 16 * frame);
    if (!encoded) return value[7:0];
    noise = int'(hash(x, y, 2 + 16 * frame) % 15) - 7;
    return 8'(clamp(int'(value[7:0]) + noise, 0, 255));
  endfunction

  // Regions of 6 x 4 blocks share a vector, and one block in eight has its own.
  function automatic int region_vector(int frame, int c, int r, int salt);
    int unsigned own;
    own = hash(c, r, salt + 1 + 64 * frame);
    if (own % 8 == 0) return int'((own >> 3) % 17) - 8;
    return int'(hash(c / 6, r / 4, salt + 64 * frame) % 17) - 8;
  endfunction

  // Five encoded vectors in eight follow the source vector, two stray by up to 3
  // and one is drawn anew.
  function automatic int encoded_vector(int frame, int c, int r, int source, int salt);
    int unsigned choice;
    choice = hash(c, r, salt + 64 * frame);
    case (choice % 8)
      5, 6: return clamp(source + int'((choice >> 3) % 7) - 3, -8, 8);
      7: return int'((choice >> 3) % 17) - 8;
      default: return source;
    endcase
  endfunction

  function automatic void planted_vectors(input int frame, input int c, input int r,
                                          output int sx, output int sy, output int ex, output int ey);
    if (frame_content[frame] == EXTREME) begin
      // Every offset ties in both searches, so the tie rule gives offset 0.
      sx = -8;
      sy = -8;
      ex = -8;
      ey = -8;
      return;
    end
    sx = region_vector(frame, c, r, 3);
    sy = region_vector(frame, c, r, 5);
    ex = encoded_vector(frame, c, r, sx, 7);
    ey = encoded_vector(frame, c, r, sy, 11);
  endfunction

  function automatic logic [127:0] window_beat(int frame, longint beat);
    longint strip;
    int row;
    int block_row;
    int index;
    bit encoded;
    logic [127:0] data;
    strip = beat / 32;
    row = int'(beat % 32);
    block_row = int'(strip / (2 * (frame_width[frame] + 1)));
    index = int'(strip % (2 * (frame_width[frame] + 1))) / 2;
    encoded = strip % 2;
    for (int j = 0; j < 16; j++) begin
      data[8 * j +: 8] = previous_pixel(frame, encoded, 16 * index - 8 + j, 16 * block_row - 8 + row);
    end
    return data;
  endfunction

  // The extreme block has a black source and an encoded checkerboard of 0 and 255,
  // which gives the largest structural error with P = 0.
  function automatic logic [255:0] current_beat(int frame, longint beat);
    int block;
    int row;
    int c;
    int r;
    int sx;
    int sy;
    int ex;
    int ey;
    logic [255:0] data;
    block = int'(beat / 16);
    row = int'(beat % 16);
    c = block % frame_width[frame];
    r = block / frame_width[frame];
    if (frame_content[frame] == EXTREME) begin
      for (int j = 0; j < 16; j++) begin
        data[8 * j +: 8] = 8'h00;
        data[128 + 8 * j +: 8] = ((j + row) % 2 == 1) ? 8'hFF : 8'h00;
      end
      return data;
    end
    planted_vectors(frame, c, r, sx, sy, ex, ey);
    for (int j = 0; j < 16; j++) begin
      data[8 * j +: 8] = previous_pixel(frame, 1'b0, 16 * c + j + sx, 16 * r + row + sy);
      data[128 + 8 * j +: 8] = previous_pixel(frame, 1'b1, 16 * c + j + ex, 16 * r + row + ey);
    end
    return data;
  endfunction

  function automatic int frame_of(longint beat, bit window);
    for (int f = 0; f < frame_total; f++) begin
      if (beat < (window ? win_base[f + 1] : cur_base[f + 1])) return f;
    end
    return frame_total - 1;
  endfunction

  // WINDOW FILL MASTER
  longint win_next = 0;
  longint win_limit = 0;

  always @(posedge core_clk) begin
    longint next;
    int frame;
    next = win_next;
    if (win_tvalid && win_tready) next++;
    win_next <= next;
    if (!win_tvalid || win_tready) begin
      if (next < win_limit) begin
        frame = frame_of(next, 1'b1);
        win_tvalid <= 1'b1;
        win_tdata <= window_beat(frame, next - win_base[frame]);
        win_tlast <= (next % 32) == 31;
        win_tuser <= next == win_base[frame];
      end else begin
        win_tvalid <= 1'b0;
      end
    end
  end

  // CURRENT BLOCK MASTER
  longint cur_next = 0;
  longint cur_limit = 0;

  always @(posedge core_clk) begin
    longint next;
    int frame;
    next = cur_next;
    if (cur_tvalid && cur_tready) next++;
    cur_next <= next;
    if (!cur_tvalid || cur_tready) begin
      if (next < cur_limit) begin
        frame = frame_of(next, 1'b0);
        cur_tvalid <= 1'b1;
        cur_tdata <= current_beat(frame, next - cur_base[frame]);
        cur_tlast <= (next % 16) == 15;
        cur_tuser <= next == cur_base[frame];
      end else begin
        cur_tvalid <= 1'b0;
      end
    end
  end

  // RECORD CHECKER STATE
  int record_frame = 0;                 // frame of the next record
  int record_block = 0;                 // next block record within that frame
  int frames_ended = 0;
  bit tile_pending = 1'b0;              // the next record must be a tile record
  int pending_u;
  int pending_t;
  bit pending_last;
  longint tile_sum [64];
  int tile_count [64];
  int left_x;
  int left_y;
  int left_source_x;
  int left_source_y;
  int upper_x [256];
  int upper_y [256];
  longint frame_sum [MAX_FRAMES];
  longint first_block_cycle [MAX_FRAMES];
  longint last_block_cycle [MAX_FRAMES];
  int tile_records [MAX_FRAMES];
  int full_tiles [MAX_FRAMES];
  int bottom_tiles [MAX_FRAMES];
  int full_tile_blocks [MAX_FRAMES];
  int bottom_tile_blocks [MAX_FRAMES];
  longint full_tile_sum [MAX_FRAMES];
  longint bottom_tile_sum [MAX_FRAMES];
  int saturated_blocks [MAX_FRAMES];
  int coherence_seen [MAX_FRAMES][16];
  int masking_seen [MAX_FRAMES][16];
  int vector_changes [MAX_FRAMES];      // blocks whose source vector differs from the left one's
  int stray_records = 0;

`ifdef VQE_UHD_PLANTED_FAULT
  // PLANTED FAULT
  // The record is changed as the checker receives it, never on the ports, so the
  // design runs exactly as in a clean run.
  string plant = "none";
  int plant_hits = 0;

  function automatic void plant_fault(inout logic [63:0] data, inout logic last, input logic tile);
    int target;
    if (record_frame != 0) return;
    target = 2 * frame_width[0] + 5;
    case (plant)
      "column": if (!tile && record_block == target) data[23:16] = data[23:16] + 8'd1;
      "coherence": if (!tile && record_block == target) data[55:52] = data[55:52] ^ 4'h1;
      "error": if (!tile && record_block == target) data[15:0] = data[15:0] ^ 16'h0001;
      "tile": if (tile && pending_u == 1 && pending_t == 0) data[31:0] = data[31:0] + 32'd1;
      "tlast": if (tile && pending_u == 0 && pending_t == 0) last = 1'b1;
      default: return;
    endcase
    plant_hits++;
  endfunction
`endif

  function automatic bit tile_complete(int frame, int c, int r);
    return (r % 4 == 3 || r == frame_height[frame] - 1) && (c % 4 == 3 || c == frame_width[frame] - 1);
  endfunction

  function automatic void end_frame();
    frames_ended++;
    record_frame++;
    record_block = 0;
  endfunction

  // BLOCK RECORD
  function automatic void check_block(logic [63:0] data, logic last, longint valid_cycle);
    int f;
    int width;
    int c;
    int r;
    int error;
    int sx;
    int sy;
    int ex;
    int ey;
    int planted_sx;
    int planted_sy;
    int planted_ex;
    int planted_ey;
    int masking;
    int coherence;
    int expected_masking;
    int expected_coherence;
    int self_distance;
    int near_distance;
    int u;
    f = record_frame;
    width = frame_width[f];
    c = record_block % width;
    r = record_block / width;

    count_check(ORDER, f);
    if (data[23:16] != 8'(c) || data[31:24] != 8'(r)) begin
      fail(ORDER, f, $sformatf("%s frame block record %0d: column %0d row %0d, expected column %0d row %0d",
                               frame_label[f], record_block, data[23:16], data[31:24], c, r));
    end

    count_check(TLAST, f);
    if (last) fail(TLAST, f, $sformatf("%s frame: rec_tlast set on the block record of (%0d, %0d)",
                                       frame_label[f], c, r));

    // Vectors and masking index
    error = int'(data[15:0]);
    sx = int'(data[36:32]) - 8;
    sy = int'(data[41:37]) - 8;
    ex = int'(data[46:42]) - 8;
    ey = int'(data[51:47]) - 8;
    coherence = int'(data[55:52]);
    masking = int'(data[59:56]);
    planted_vectors(f, c, r, planted_sx, planted_sy, planted_ex, planted_ey);
    count_check(VECTORS, f);
    if (sx != planted_sx || sy != planted_sy || ex != planted_ex || ey != planted_ey) begin
      fail(VECTORS, f, $sformatf("%s frame block (%0d, %0d): source (%0d, %0d) encoded (%0d, %0d), planted source (%0d, %0d) encoded (%0d, %0d)",
                                 frame_label[f], c, r, sx, sy, ex, ey, planted_sx, planted_sy, planted_ex, planted_ey));
    end
    expected_masking = (magnitude(planted_sx) + magnitude(planted_sy)) / 2 + frame_source_sad[f] / 4096;
    if (expected_masking > 15) expected_masking = 15;
    if (masking != expected_masking) begin
      fail(VECTORS, f, $sformatf("%s frame block (%0d, %0d): masking index %0d, expected %0d",
                                 frame_label[f], c, r, masking, expected_masking));
    end
    if (data[63:60] != 4'h0) begin
      fail(VECTORS, f, $sformatf("%s frame block (%0d, %0d): bits 63:60 are %h", frame_label[f], c, r, data[63:60]));
    end

    // Coherence index from the record's own vectors and its neighbours' records
    count_check(COHERENCE, f);
    self_distance = magnitude(ex - sx) + magnitude(ey - sy);
    near_distance = 0;
    if (c > 0) near_distance = magnitude(ex - left_x) + magnitude(ey - left_y);
    if (r > 0) begin
      int upper_distance;
      upper_distance = magnitude(ex - upper_x[c]) + magnitude(ey - upper_y[c]);
      if (c == 0 || upper_distance < near_distance) near_distance = upper_distance;
    end
    expected_coherence = (self_distance + near_distance) / 2;
    if (expected_coherence > 15) expected_coherence = 15;
    if (coherence != expected_coherence) begin
      fail(COHERENCE, f, $sformatf("%s frame block (%0d, %0d): coherence index %0d, expected %0d (self %0d, nearest neighbour %0d)",
                                   frame_label[f], c, r, coherence, expected_coherence, self_distance, near_distance));
    end
    if (c > 0 && (sx != left_source_x || sy != left_source_y)) vector_changes[f]++;
    left_x = ex;
    left_y = ey;
    left_source_x = sx;
    left_source_y = sy;
    upper_x[c] = ex;
    upper_y[c] = ey;
    coherence_seen[f][coherence]++;
    masking_seen[f][masking]++;

    // Block error
    if (frame_content[f] == EXTREME) begin
      count_check(ERROR, f);
      if (error != E_MAX) begin
        fail(ERROR, f, $sformatf("%s frame block (%0d, %0d): E %0d, expected the saturated %0d",
                                 frame_label[f], c, r, error, E_MAX));
      end
    end
    if (error == E_MAX) saturated_blocks[f]++;

    // Pooling
    u = c / 4;
    if (c % 4 == 0 && r % 4 == 0) begin
      tile_sum[u] = 0;
      tile_count[u] = 0;
    end
    tile_sum[u] += error;
    tile_count[u]++;
    frame_sum[f] += error;

    if (record_block == 0) first_block_cycle[f] = valid_cycle;
    last_block_cycle[f] = valid_cycle;
    if (tile_complete(f, c, r)) begin
      tile_pending = 1'b1;
      pending_u = u;
      pending_t = r / 4;
      pending_last = (record_block == blocks_of(f) - 1);
    end
    if (c == width - 1 && (r % 15 == 14 || r == frame_height[f] - 1)) begin
      $display("%s frame: block row %0d of %0d done at cycle %0d", frame_label[f], r + 1, frame_height[f], cycle);
    end
    record_block++;
  endfunction

  // TILE RECORD
  function automatic void check_tile(logic [63:0] data, logic last);
    int f;
    int columns;
    int rows;
    int expected_count;
    f = record_frame;
    columns = frame_width[f] - 4 * pending_u;
    rows = frame_height[f] - 4 * pending_t;
    if (columns > 4) columns = 4;
    if (rows > 4) rows = 4;
    expected_count = columns * rows;
    tile_records[f]++;

    count_check(TILES, f);
    if (data[39:32] != 8'(pending_u) || data[47:40] != 8'(pending_t)) begin
      fail(TILES, f, $sformatf("%s frame tile record: tile (%0d, %0d), expected (%0d, %0d)",
                               frame_label[f], data[39:32], data[47:40], pending_u, pending_t));
    end
    if (int'(data[52:48]) != expected_count || tile_count[pending_u] != expected_count) begin
      fail(TILES, f, $sformatf("%s frame tile (%0d, %0d): count %0d, %0d block records seen, expected %0d",
                               frame_label[f], pending_u, pending_t, data[52:48], tile_count[pending_u],
                               expected_count));
    end
    if (longint'(data[31:0]) != tile_sum[pending_u]) begin
      fail(TILES, f, $sformatf("%s frame tile (%0d, %0d): sum %0d, the block records give %0d",
                               frame_label[f], pending_u, pending_t, data[31:0], tile_sum[pending_u]));
    end
    if (frame_content[f] == EXTREME && longint'(data[31:0]) != longint'(E_MAX) * expected_count) begin
      fail(TILES, f, $sformatf("%s frame tile (%0d, %0d): sum %0d, expected %0d saturated blocks",
                               frame_label[f], pending_u, pending_t, data[31:0], expected_count));
    end
    if (data[63:53] != 11'h0) begin
      fail(TILES, f, $sformatf("%s frame tile (%0d, %0d): bits 63:53 are %h",
                               frame_label[f], pending_u, pending_t, data[63:53]));
    end
    if (rows == 4 && columns == 4) begin
      full_tiles[f]++;
      full_tile_blocks[f] += int'(data[52:48]);
      full_tile_sum[f] += data[31:0];
    end else if (rows < 4 && columns == 4) begin
      bottom_tiles[f]++;
      bottom_tile_blocks[f] += int'(data[52:48]);
      bottom_tile_sum[f] += data[31:0];
    end

    count_check(TLAST, f);
    if (last != pending_last) begin
      fail(TLAST, f, $sformatf("%s frame tile (%0d, %0d): rec_tlast %b, expected %b",
                               frame_label[f], pending_u, pending_t, last, pending_last));
    end
  endfunction

  // RECORD CHECKER
  longint rec_valid_since = 0;
  bit rec_waiting = 1'b0;

  function automatic void take_record(logic [63:0] data, logic last, logic tile, longint valid_cycle);
    if (record_frame >= frame_total) begin
      stray_records++;
      fail(ORDER, -1, $sformatf("record %h (tuser %b, tlast %b) after the last frame", data, tile, last));
      return;
    end
    if (tile) begin
      if (!tile_pending) begin
        fail(ORDER, record_frame, $sformatf("%s frame: tile record %h where block record %0d was expected",
                                            frame_label[record_frame], data, record_block));
        return;
      end
      check_tile(data, last);
      tile_pending = 1'b0;
      if (pending_last) end_frame();
      return;
    end
    if (tile_pending) begin
      fail(ORDER, record_frame, $sformatf("%s frame: block record %h where the tile record of (%0d, %0d) was expected",
                                          frame_label[record_frame], data, pending_u, pending_t));
      tile_pending = 1'b0;
      if (pending_last) end_frame();
      if (record_frame >= frame_total) return;
    end
    check_block(data, last, valid_cycle);
  endfunction

  always @(posedge core_clk) begin
    logic [63:0] data;
    logic last;
    logic tile;
    if (rec_tvalid === 1'b1) begin
      if (!rec_waiting) rec_valid_since = cycle;
      if (rec_tready) begin
        data = rec_tdata;
        last = rec_tlast;
        tile = rec_tuser[0];
`ifdef VQE_UHD_PLANTED_FAULT
        plant_fault(data, last, tile);
`endif
        take_record(data, last, tile, rec_valid_since);
      end
      rec_waiting <= !rec_tready;
    end else begin
      rec_waiting <= 1'b0;
    end
  end

  // WATCHDOG
  longint watchdog_cycles = 100000;

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail(BENCH, record_frame, $sformatf("watchdog: no end after %0d core cycles, frame %0d at block record %0d",
                                          watchdog_cycles, record_frame, record_block));
      finish_bench();
    end
  end

  // AXI4-LITE MASTER
  localparam int AXIL_TIMEOUT = 64;

  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    int edges;
    @(posedge ctrl_clk);
    settle();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    edges = 0;
    while (!response_done && edges < AXIL_TIMEOUT) begin
      bit address_taken;
      bit data_taken;
      @(posedge ctrl_clk);
      edges++;
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      if (axil_bvalid && axil_bready) begin
        response_done = 1'b1;
        if (axil_bresp !== OKAY) fail(BENCH, -1, $sformatf("write to 0x%03h answered %b", address, axil_bresp));
      end
      settle();
      if (address_taken) axil_awvalid = 1'b0;
      if (data_taken) axil_wvalid = 1'b0;
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    if (!response_done) fail(BENCH, -1, $sformatf("write to 0x%03h got no response", address));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    bit response_done;
    int edges;
    @(posedge ctrl_clk);
    settle();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    response_done = 1'b0;
    edges = 0;
    data = 'x;
    while (!response_done && edges < AXIL_TIMEOUT) begin
      bit address_taken;
      @(posedge ctrl_clk);
      edges++;
      address_taken = axil_arvalid && axil_arready;
      if (axil_rvalid && axil_rready) begin
        response_done = 1'b1;
        data = axil_rdata;
        if (axil_rresp !== OKAY) fail(BENCH, -1, $sformatf("read of 0x%03h answered %b", address, axil_rresp));
      end
      settle();
      if (address_taken) axil_arvalid = 1'b0;
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    if (!response_done) fail(BENCH, -1, $sformatf("read of 0x%03h got no response", address));
  endtask

  // FRAME SEQUENCE
  task automatic program_frame(int frame);
    axil_write(FRAME_SIZE, 32'((frame_height[frame] - 1) << 16 | (frame_width[frame] - 1)));
    for (int k = 0; k < 4; k++) begin
      axil_write(COHERENCE_WEIGHTS0 + 12'(4 * k), coherence_words[frame][k]);
      axil_write(MASKING_WEIGHTS0 + 12'(4 * k), masking_words[frame][k]);
    end
  endtask

  task automatic release_frame(int frame);
    @(posedge core_clk);
    settle();
    win_limit = win_base[frame + 1];
    cur_limit = cur_base[frame + 1];
  endtask

  function automatic void report_check(int frame, check_t check, string detail);
    string verdict;
    verdict = (frame_errors[frame][check] == 0 && frame_checked[frame][check] > 0) ? "PASS" : "FAIL";
    if (frame_checked[frame][check] == 0) detail = "nothing was checked";
    if (frame_errors[frame][check] > 0) detail = $sformatf("%0d failures in %0d checks", frame_errors[frame][check],
                                                            frame_checked[frame][check]);
    $display("%s %s %s: %s", verdict, frame_label[frame], check_name[check], detail);
    if (verdict == "FAIL" && frame_errors[frame][check] == 0) fail(check, frame, $sformatf("%s frame: %s",
                                                                                          frame_label[frame], detail));
  endfunction

  function automatic string histogram(int frame, bit masking);
    string text;
    text = "";
    for (int k = 0; k < 16; k++) begin
      text = {text, $sformatf(" %0d", masking ? masking_seen[frame][k] : coherence_seen[frame][k])};
    end
    return text;
  endfunction

  task automatic finish_frame(int frame);
    logic [31:0] score;
    logic [31:0] count;
    logic [31:0] frame_cycles;
    int blocks;
    longint spacing;
    blocks = blocks_of(frame);
    axil_read(FRAME_SCORE, score);
    axil_read(FRAME_COUNT, count);
    axil_read(FRAME_CYCLES, frame_cycles);

    count_check(SCORE, frame);
    if (count !== 32'(frame + 1)) begin
      fail(SCORE, frame, $sformatf("%s frame: FRAME_COUNT reads %0d, expected %0d, so FRAME_SCORE was not read in time",
                                   frame_label[frame], count, frame + 1));
    end
    if (frame_sum[frame] >= 64'h1_0000_0000) begin
      fail(SCORE, frame, $sformatf("%s frame: the block errors sum to %0d, beyond the 32 bits of FRAME_SCORE",
                                   frame_label[frame], frame_sum[frame]));
    end else if (score !== 32'(frame_sum[frame])) begin
      fail(SCORE, frame, $sformatf("%s frame: FRAME_SCORE reads %0d, the block records sum to %0d",
                                   frame_label[frame], score, frame_sum[frame]));
    end

    $display("%s frame: %0d x %0d blocks, %0d block records, %0d tile records, score %0d",
             frame_label[frame], frame_width[frame], frame_height[frame], blocks, tile_records[frame], frame_sum[frame]);
    $display("%s frame: full tiles %0d with %0d blocks and sum %0d, bottom tiles %0d with %0d blocks and sum %0d",
             frame_label[frame], full_tiles[frame], full_tile_blocks[frame], full_tile_sum[frame],
             bottom_tiles[frame], bottom_tile_blocks[frame], bottom_tile_sum[frame]);
    $display("%s frame: %0d saturated block errors, %0d source vector changes along the rows",
             frame_label[frame], saturated_blocks[frame], vector_changes[frame]);
    $display("%s frame: coherence index histogram%s", frame_label[frame], histogram(frame, 1'b0));
    $display("%s frame: masking index histogram%s", frame_label[frame], histogram(frame, 1'b1));

    count_check(ORDER, frame);
    if (tile_records[frame] != tiles_of(frame)) begin
      fail(ORDER, frame, $sformatf("%s frame: %0d tile records, expected %0d", frame_label[frame],
                                   tile_records[frame], tiles_of(frame)));
    end
    report_check(frame, ORDER, $sformatf("%0d block and %0d tile records in raster order", blocks, tile_records[frame]));
    report_check(frame, VECTORS, "planted vectors, masking index and reserved bits of every block record");
    report_check(frame, COHERENCE, "coherence index from each block's vectors and its neighbours' records");
    if (frame_content[frame] == EXTREME) begin
      report_check(frame, ERROR, $sformatf("%0d block errors saturated at %0d", saturated_blocks[frame], E_MAX));
    end
    report_check(frame, TILES, $sformatf("%0d tile sums, counts and fields", tile_records[frame]));
    report_check(frame, TLAST, "rec_tlast on the frame's last record only");
    report_check(frame, SCORE, $sformatf("FRAME_SCORE %0d equals the sum of the block errors", score));

    if (blocks > 1) begin
      spacing = last_block_cycle[frame] - first_block_cycle[frame];
      $display("FIGURE %s cycles_per_block %0d", frame_label[frame], (spacing + blocks - 2) / (blocks - 1));
      $display("FIGURE %s cycles_per_block_exact %0.2f", frame_label[frame], real'(spacing) / (blocks - 1));
    end
    $display("FIGURE %s frame_cycles %0d (%0.2f per block)", frame_label[frame], frame_cycles,
             real'(frame_cycles) / blocks);
    $display("FIGURE %s frame_score %0d", frame_label[frame], score);
  endtask

  // MAIN
  initial begin
    string list;
    string name;
    int columns;
    int rows;
    logic [31:0] value;
    longint budget;

    columns = 240;
    rows = 135;
    list = "extreme,motion";
    void'($value$plusargs("frames=%s", list));
    void'($value$plusargs("columns=%d", columns));
    void'($value$plusargs("rows=%d", rows));
    if (columns < 1 || columns > 256 || rows < 1 || rows > 256) begin
      fail(BENCH, -1, $sformatf("frame of %0d x %0d blocks is outside 1 to 256", columns, rows));
      finish_bench();
    end
    win_base[0] = 0;
    cur_base[0] = 0;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        add_frame(name, columns, rows);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    if (frame_total == 0 || errors > 0) finish_bench();
`ifdef VQE_UHD_PLANTED_FAULT
    void'($value$plusargs("plant=%s", plant));
    $display("planted fault: %s", plant);
`endif
    budget = 100000;
    for (int f = 0; f < frame_total; f++) budget += 800 * longint'(blocks_of(f)) + 20000;
    watchdog_cycles = budget;
    $display("frames %s, %0d x %0d blocks each, core period %0.4f ns", list, columns, rows, period_ns);

    // Power-up
    repeat (8) @(posedge core_clk);
    @(posedge ctrl_clk);
    settle();
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (4) @(posedge ctrl_clk);
    axil_read(ID, value);
    if (value[31:16] !== 16'h5651) fail(BENCH, -1, $sformatf("ID reads 0x%08h", value));
    $display("LANES %0d", value[7:0]);

    // Frames back to back
    program_frame(0);
    axil_write(CTRL, ENABLE);
    axil_write(COMMAND, 32'h1);
    release_frame(0);
    for (int f = 0; f < frame_total; f++) begin
      while (record_frame == f && record_block == 0) @(posedge core_clk);
      if (f + 1 < frame_total) begin
        program_frame(f + 1);
        if (record_frame != f || cur_next >= cur_base[f + 1]) begin
          fail(BENCH, f, $sformatf("frame %0d was programmed after the end of frame %0d's blocks", f + 1, f));
        end
        release_frame(f + 1);
      end
      while (frames_ended <= f) @(posedge core_clk);
      finish_frame(f);
    end

    // Nothing more may come
    repeat (400) @(posedge core_clk);
    if (win_next != win_limit || cur_next != cur_limit) begin
      fail(BENCH, -1, $sformatf("%0d of %0d window beats and %0d of %0d block beats taken",
                                win_next, win_limit, cur_next, cur_limit));
    end
    axil_read(STATUS, value);
    if ((value & ERROR_CAUSES) != 0) fail(BENCH, -1, $sformatf("STATUS reads 0x%08h with an error cause set", value));
    if (stray_records > 0) fail(BENCH, -1, $sformatf("%0d records after the last frame", stray_records));
`ifdef VQE_UHD_PLANTED_FAULT
    $display("planted fault %s applied to %0d records", plant, plant_hits);
`endif
    $display("%0d core cycles in all", cycle);
    finish_bench();
  end

endmodule
