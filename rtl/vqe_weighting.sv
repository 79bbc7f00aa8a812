// Masking and coherence weighting of the block error, and the block record.
module vqe_weighting (
  input  logic         clk,
  input  logic         core_clk,       // free-running, for the SRAM's own gate
  input  logic         clock_open,     // the unit's clock runs at the coming edge
  input  logic         test_enable,    // scan_en
  input  logic         rst,
  input  logic         frame_latch,
  input  logic [127:0] cfg_coh,
  input  logic [127:0] cfg_mask,
  input  logic         blk_start,
  input  logic [7:0]   blk_col,
  input  logic [7:0]   blk_row,
  input  logic         blk_left_present,
  input  logic         blk_up_present,
  input  logic         blk_frame_first,
  input  logic         blk_frame_last,
  input  logic         blk_tile_first,
  input  logic         blk_tile_done,
  input  logic         se_done,
  input  logic [15:0]  se_n,
  input  logic         src_done,
  input  logic [3:0]   src_sad_high,   // src_sad[15:12]
  input  logic [4:0]   src_x,
  input  logic [4:0]   src_y,
  input  logic         enc_done,
  input  logic [4:0]   enc_x,
  input  logic [4:0]   enc_y,
  output logic         blk_rec_valid,
  output logic [63:0]  blk_rec,
  output logic         blk_rec_frame_first,
  output logic         blk_rec_frame_last,
  output logic         blk_rec_tile_first,
  output logic         blk_rec_tile_done
);

  // SHADOW TABLES
  logic [7:0] coh_table [16];
  logic [7:0] mask_table [16];

  always_ff @(posedge clk) begin
    if (frame_latch) begin
      for (int k = 0; k < 16; k++) begin
        coh_table[k] <= cfg_coh[8*k +: 8];
        mask_table[k] <= cfg_mask[8*k +: 8];
      end
    end
  end

  // BLOCK INFO
  // The next block may start while this one's record is still being formed, so
  // its info moves from the start copy to the block copy at src_done.
  logic [7:0] start_col;
  logic [7:0] start_row;
  logic       start_left;
  logic       start_up;
  logic       start_frame_first;
  logic       start_frame_last;
  logic       start_tile_first;
  logic       start_tile_done;

  always_ff @(posedge clk) begin
    if (blk_start) begin
      start_col <= blk_col;
      start_row <= blk_row;
      start_left <= blk_left_present;
      start_up <= blk_up_present;
      start_frame_first <= blk_frame_first;
      start_frame_last <= blk_frame_last;
      start_tile_first <= blk_tile_first;
      start_tile_done <= blk_tile_done;
    end
  end

  logic [7:0]  block_col;
  logic [7:0]  block_row;
  logic        block_left;
  logic        block_up;
  logic        block_frame_first;
  logic        block_frame_last;
  logic        block_tile_first;
  logic        block_tile_done;
  logic [4:0]  source_x;
  logic [4:0]  source_y;
  logic [3:0]  mask_index;

  // Vectors are in offset form (0..16), so |x - 8| is the vector size.
  logic [3:0]  source_size_x;
  logic [3:0]  source_size_y;
  logic [4:0]  motion_term;
  logic [4:0]  mask_sum;

  assign source_size_x = (src_x >= 5'd8) ? 4'(src_x - 5'd8) : 4'(5'd8 - src_x);
  assign source_size_y = (src_y >= 5'd8) ? 4'(src_y - 5'd8) : 4'(5'd8 - src_y);
  assign motion_term = 5'((5'(source_size_x) + 5'(source_size_y)) >> 1);
  assign mask_sum = motion_term + {1'b0, src_sad_high};

  always_ff @(posedge clk) begin
    if (src_done) begin
      block_col <= start_col;
      block_row <= start_row;
      block_left <= start_left;
      block_up <= start_up;
      block_frame_first <= start_frame_first;
      block_frame_last <= start_frame_last;
      block_tile_first <= start_tile_first;
      block_tile_done <= start_tile_done;
      source_x <= src_x;
      source_y <= src_y;
      mask_index <= (mask_sum > 5'd15) ? 4'd15 : mask_sum[3:0];
    end
  end

  // ROW-ABOVE BUFFER
  // Entry c holds the encoded vector of block (c, r-1). The upper neighbour is
  // read at src_done, long after the previous block's write, and this block's
  // own vector is written the cycle after enc_done.
  logic        row_above_ce;
  logic        row_above_we;
  logic [7:0]  row_above_addr;
  logic [63:0] row_above_wdata;
  logic [9:0]  row_above_vector;
  logic [53:0] row_above_unused;
  logic        up_read_pending;
  logic [4:0]  up_x;
  logic [4:0]  up_y;
  logic        tail_distances;   // enc_done seen, distances registered
  logic [4:0]  encoded_x;
  logic [4:0]  encoded_y;

  // The macro is accessed only at edges where the unit's own clock runs, as it
  // was when it shared that clock.
  assign row_above_ce = clock_open && ((src_done && start_up) || tail_distances);
  assign row_above_we = tail_distances;
  assign row_above_addr = tail_distances ? block_col : start_col;
  assign row_above_wdata = {54'd0, encoded_y, encoded_x};

  vqe_sram_256x64 u_row_above (
    .clk         (core_clk),
    .test_enable (test_enable),
    .ce          (row_above_ce),
    .we          (row_above_we),
    .addr        (row_above_addr),
    .wdata       (row_above_wdata),
    .rdata       ({row_above_unused, row_above_vector})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      up_read_pending <= 1'b0;
    end else begin
      up_read_pending <= src_done && start_up;
    end
  end

  always_ff @(posedge clk) begin
    if (up_read_pending) begin
      up_x <= row_above_vector[4:0];
      up_y <= row_above_vector[9:5];
    end
  end

  // MASKING PRODUCT AND CANDIDATES
  // One 24x8 multiplier forms X = N * Wm[m], then E_k = min(65535, X * Wc[k] >> 12)
  // for k = 0..15, all during the encoded search. Tag 16 marks X.
  logic        have_source;
  logic        have_n;
  logic [15:0] n_value;
  logic        issue_x;

  assign issue_x = have_source && have_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      have_source <= 1'b0;
      have_n <= 1'b0;
    end else begin
      if (src_done) begin
        have_source <= 1'b1;
      end else if (issue_x) begin
        have_source <= 1'b0;
      end
      if (se_done) begin
        have_n <= 1'b1;
      end else if (issue_x) begin
        have_n <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (se_done) begin
      n_value <= se_n;
    end
  end

  logic        candidate_active;
  logic [3:0]  candidate_index;
  logic [23:0] masked_error;       // X
  logic        op_valid;
  logic [4:0]  op_tag;
  logic [23:0] op_multiplicand;
  logic [7:0]  op_weight;
  logic        partial_valid;
  logic [4:0]  partial_tag;
  logic [27:0] partial_low;
  logic [27:0] partial_high;
  logic        product_valid;
  logic [4:0]  product_tag;
  logic [31:0] product;
  logic [15:0] candidate [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      candidate_active <= 1'b0;
      candidate_index <= 4'd0;
    end else begin
      op_valid <= issue_x || candidate_active;
      partial_valid <= op_valid;
      product_valid <= partial_valid;
      if (product_valid && product_tag[4]) begin
        candidate_active <= 1'b1;
        candidate_index <= 4'd0;
      end else if (candidate_active) begin
        candidate_index <= candidate_index + 4'd1;
        if (candidate_index == 4'd15) begin
          candidate_active <= 1'b0;
        end
      end
    end
  end

  // Operands
  always_ff @(posedge clk) begin
    if (issue_x) begin
      op_tag <= 5'd16;
      op_multiplicand <= {8'd0, n_value};
      op_weight <= mask_table[mask_index];
    end else begin
      op_tag <= {1'b0, candidate_index};
      op_multiplicand <= masked_error;
      op_weight <= coh_table[candidate_index];
    end
  end

  // Two 24x4 partial products, then their sum
  always_ff @(posedge clk) begin
    partial_tag <= op_tag;
    partial_low <= op_multiplicand * op_weight[3:0];
    partial_high <= op_multiplicand * op_weight[7:4];
    product_tag <= partial_tag;
    product <= {4'd0, partial_low} + {partial_high, 4'd0};
  end

  // Write back
  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_tag[4]) begin
        masked_error <= product[23:0];
      end else if (product[31:28] != 4'd0) begin
        candidate[product_tag[3:0]] <= 16'hffff;
      end else begin
        candidate[product_tag[3:0]] <= product[27:12];
      end
    end
  end

  // DISTANCES
  logic [4:0] left_x;
  logic [4:0] left_y;
  logic [5:0] distance_self;
  logic [5:0] distance_left;
  logic [5:0] distance_up;

  function automatic logic [5:0] vector_distance(
    input logic [4:0] ax,
    input logic [4:0] ay,
    input logic [4:0] bx,
    input logic [4:0] by
  );
    logic [4:0] dx;
    logic [4:0] dy;
    dx = (ax >= bx) ? (ax - bx) : (bx - ax);
    dy = (ay >= by) ? (ay - by) : (by - ay);
    return {1'b0, dx} + {1'b0, dy};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_distances <= 1'b0;
    end else begin
      tail_distances <= enc_done;
    end
  end

  always_ff @(posedge clk) begin
    if (enc_done) begin
      encoded_x <= enc_x;
      encoded_y <= enc_y;
      distance_self <= vector_distance(enc_x, enc_y, source_x, source_y);
      distance_left <= vector_distance(enc_x, enc_y, left_x, left_y);
      distance_up <= vector_distance(enc_x, enc_y, up_x, up_y);
    end
  end

  // This block becomes the left neighbour of the next one.
  always_ff @(posedge clk) begin
    if (tail_distances) begin
      left_x <= encoded_x;
      left_y <= encoded_y;
    end
  end

  // COHERENCE INDEX
  logic       tail_index;
  logic [3:0] coherence_index;
  logic [5:0] distance_neighbour;
  logic [5:0] coherence_half;

  always_comb begin
    if (block_left && block_up) begin
      distance_neighbour = (distance_left < distance_up) ? distance_left : distance_up;
    end else if (block_left) begin
      distance_neighbour = distance_left;
    end else if (block_up) begin
      distance_neighbour = distance_up;
    end else begin
      distance_neighbour = 6'd0;
    end
  end

  assign coherence_half = 6'(({1'b0, distance_self} + {1'b0, distance_neighbour}) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_index <= 1'b0;
    end else begin
      tail_index <= tail_distances;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_distances) begin
      coherence_index <= (coherence_half > 6'd15) ? 4'd15 : coherence_half[3:0];
    end
  end

  // BLOCK RECORD
  logic [59:0] record_fields;

  assign blk_rec = {4'd0, record_fields};

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_rec_valid <= 1'b0;
    end else begin
      blk_rec_valid <= tail_index;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_index) begin
      record_fields <= {mask_index, coherence_index, encoded_y, encoded_x, source_y, source_x,
                        block_row, block_col, candidate[coherence_index]};
      blk_rec_frame_first <= block_frame_first;
      blk_rec_frame_last <= block_frame_last;
      blk_rec_tile_first <= block_tile_first;
      blk_rec_tile_done <= block_tile_done;
    end
  end

  // CHECKS
  // The candidates must be complete when enc_done arrives, and the upper
  // neighbour read never meets the previous block's write.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!enc_done || !(have_source || have_n || candidate_active || op_valid || partial_valid || product_valid));
      assert (!(src_done && start_up && tail_distances));
    end
  end

endmodule
