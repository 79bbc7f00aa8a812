// Minimum SAD and its vector over the lanes and passes of one search.
module vqe_best_match #(
  parameter int LANES = 17
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LANES-1:0][15:0] lane_sad,
  input  logic                  capture,           // lane sums of a pass are final
  input  logic                  capture_last,      // last pass of the search
  input  logic                  capture_encoded,
  output logic                  src_done,
  output logic                  enc_done,
  output logic [15:0]           match_sad,
  output logic [4:0]            match_x,           // offset form, vector + 8
  output logic [4:0]            match_y
);

  localparam int OFFSETS = 289;
  localparam int PASSES = (OFFSETS + LANES - 1) / LANES;
  localparam int LEVEL_1 = (LANES + 1) / 2;
  localparam int CANDIDATES = (LEVEL_1 + 1) / 2;

  // A key is {idle, SAD}. Within a pass the lane order is the offset order and
  // every earlier pass has smaller offsets, so a tie goes to the earlier entry
  // and the key never needs the offset itself.
  typedef struct packed {
    logic [16:0] key;
    logic [4:0]  x;
    logic [4:0]  y;
  } entry_t;

  function automatic entry_t pick(entry_t earlier, entry_t later);
    return (earlier.key <= later.key) ? earlier : later;
  endfunction

  // VECTOR TABLE
  // Per pass of a mapped lane: bit 10 idle, bits 9:5 y, bits 4:0 x.
  function automatic logic [31:0][10:0] vector_table(int lane);
    logic [31:0][10:0] table_value;
    int                offset;
    table_value = '0;
    for (int p = 0; p < 32; p++) begin
      offset = p * LANES + lane;
      if (p >= PASSES || offset >= OFFSETS) begin
        table_value[p][10] = 1'b1;
      end else begin
        table_value[p][9:5] = 5'(offset / 17);
        table_value[p][4:0] = 5'(offset % 17);
      end
    end
    return table_value;
  endfunction

  // LANE VECTORS
  logic [4:0] pass_count;
  entry_t     lane_entry [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_count <= 5'd0;
    end else if (capture) begin
      pass_count <= capture_last ? 5'd0 : pass_count + 5'd1;
    end
  end

  if (LANES == 17) begin : g_fixed
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign lane_entry[i] = '{key: {1'b0, lane_sad[i]}, x: 5'(i), y: pass_count};
    end
  end else begin : g_mapped
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      localparam logic [31:0][10:0] VECTORS = vector_table(i);
      logic [10:0] vector;
      assign vector = VECTORS[pass_count];
      assign lane_entry[i] = '{key: {vector[10], lane_sad[i]}, x: vector[4:0], y: vector[9:5]};
    end
  end

  // LANE MINIMUM, TWO TREE LEVELS
  entry_t level_1 [LEVEL_1];
  entry_t level_2 [CANDIDATES];

  always_comb begin
    for (int k = 0; k < LEVEL_1; k++) begin
      if (2*k + 1 < LANES) begin
        level_1[k] = pick(lane_entry[2*k], lane_entry[2*k + 1]);
      end else begin
        level_1[k] = lane_entry[2*k];
      end
    end
    for (int k = 0; k < CANDIDATES; k++) begin
      if (2*k + 1 < LEVEL_1) begin
        level_2[k] = pick(level_1[2*k], level_1[2*k + 1]);
      end else begin
        level_2[k] = level_1[2*k];
      end
    end
  end

  entry_t candidate [CANDIDATES];
  logic   candidate_valid;
  logic   candidate_last;
  logic   candidate_encoded;

  always_ff @(posedge clk) begin
    candidate <= level_2;
    candidate_last <= capture_last;
    candidate_encoded <= capture_encoded;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= capture;
    end
  end

  // RUNNING MINIMUM
  // The running entry and the candidates are compared all against all, so the
  // update is one comparator deep. Entry 0 is the running minimum. Its key is
  // set to all ones in reset and in the cycle after each search's result, so
  // a search's first pass needs no special case.
  localparam int ENTRIES = CANDIDATES + 1;

  logic [16:0]        running_key;
  logic [4:0]         running_x;
  logic [4:0]         running_y;
  entry_t             contender [ENTRIES];
  logic [ENTRIES-1:0] wins;
  entry_t             winner;

  always_comb begin
    contender[0] = '{key: running_key, x: running_x, y: running_y};
    for (int k = 0; k < CANDIDATES; k++) begin
      contender[k + 1] = candidate[k];
    end
    for (int k = 0; k < ENTRIES; k++) begin
      wins[k] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < k && contender[k].key >= contender[j].key) begin
          wins[k] = 1'b0;
        end
        if (j > k && contender[k].key > contender[j].key) begin
          wins[k] = 1'b0;
        end
      end
    end
    winner = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      winner = winner | (wins[k] ? contender[k] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || src_done || enc_done) begin
      running_key <= '1;
    end else if (candidate_valid) begin
      running_key <= winner.key;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      running_x <= winner.x;
      running_y <= winner.y;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      src_done <= 1'b0;
      enc_done <= 1'b0;
    end else begin
      src_done <= candidate_valid && candidate_last && !candidate_encoded;
      enc_done <= candidate_valid && candidate_last && candidate_encoded;
    end
  end

  assign match_sad = running_key[15:0];
  assign match_x = running_x;
  assign match_y = running_y;

endmodule
