// Tile and frame pooling of the weighted block errors.
module vqe_pooling (
  input  logic        clk,
  input  logic        core_clk,        // free-running, for the SRAM's own gate
  input  logic        clock_open,      // the unit's clock runs at the coming edge
  input  logic        test_enable,     // scan_en
  input  logic        rst,
  input  logic        blk_rec_valid,
  input  logic [63:0] blk_rec,
  input  logic        blk_rec_frame_first,
  input  logic        blk_rec_frame_last,
  input  logic        blk_rec_tile_first,
  input  logic        blk_rec_tile_done,
  output logic        tile_rec_valid,
  output logic [63:0] tile_rec,
  output logic        tile_rec_last,
  output logic        frame_done,      // two cycles
  output logic [31:0] frame_score
);

  logic [15:0] block_error;
  logic [5:0]  block_tile_col;
  logic [5:0]  block_tile_row;
  logic [35:0] unused_record_bits;

  assign block_error = blk_rec[15:0];
  assign block_tile_col = blk_rec[23:18];
  assign block_tile_row = blk_rec[31:26];
  assign unused_record_bits = {blk_rec[63:32], blk_rec[25:24], blk_rec[17:16]};

  // TILE BUFFER
  // Entry u holds the running sum and count of tile u in the current tile row.
  // The first block of a tile writes its entry without reading it.
  logic        tile_ce;
  logic        tile_we;
  logic [6:0]  tile_addr;
  logic [63:0] tile_wdata;
  logic [19:0] tile_read_sum;
  logic [4:0]  tile_read_count;
  logic [38:0] tile_unused;
  logic        tile_write;
  logic [19:0] tile_sum;
  logic [4:0]  tile_count;
  logic [5:0]  tile_col;
  logic [5:0]  tile_row;

  // The macro is accessed only at edges where the unit's own clock runs, as it
  // was when it shared that clock.
  assign tile_ce = clock_open && ((blk_rec_valid && !blk_rec_tile_first) || tile_write);
  assign tile_we = tile_write;
  assign tile_addr = tile_write ? {1'b0, tile_col} : {1'b0, block_tile_col};
  assign tile_wdata = {39'd0, tile_count, tile_sum};

  vqe_sram_128x64 u_tile (
    .clk         (core_clk),
    .test_enable (test_enable),
    .ce          (tile_ce),
    .we          (tile_we),
    .addr        (tile_addr),
    .wdata       (tile_wdata),
    .rdata       ({tile_unused, tile_read_count, tile_read_sum})
  );

  // READ STAGE
  logic        read_valid;
  logic        read_first;
  logic        read_done;
  logic        read_last;
  logic [15:0] read_error;
  logic [5:0]  read_col;
  logic [5:0]  read_row;
  logic        sum_valid;
  logic        sum_first;
  logic        sum_done;
  logic        sum_last;
  logic [15:0] sum_error;
  logic [5:0]  sum_col;
  logic [5:0]  sum_row;
  logic [19:0] previous_sum;
  logic [4:0]  previous_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      read_valid <= blk_rec_valid;
      sum_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= blk_rec_tile_first;
    read_done <= blk_rec_tile_done;
    read_last <= blk_rec_frame_last;
    read_error <= block_error;
    read_col <= block_tile_col;
    read_row <= block_tile_row;
    sum_first <= read_first;
    sum_done <= read_done;
    sum_last <= read_last;
    sum_error <= read_error;
    sum_col <= read_col;
    sum_row <= read_row;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      previous_sum <= tile_read_sum;
      previous_count <= tile_read_count;
    end
  end

  // TILE UPDATE
  logic [19:0] base_sum;
  logic [4:0]  base_count;

  assign base_sum = sum_first ? 20'd0 : previous_sum;
  assign base_count = sum_first ? 5'd0 : previous_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_write <= 1'b0;
      tile_rec_valid <= 1'b0;
    end else begin
      tile_write <= sum_valid && !sum_done;
      tile_rec_valid <= sum_valid && sum_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      tile_sum <= base_sum + 20'(sum_error);
      tile_count <= base_count + 5'd1;
      tile_col <= sum_col;
      tile_row <= sum_row;
      tile_rec_last <= sum_last;
    end
  end

  assign tile_rec = {11'd0, tile_count, 2'd0, tile_row, 2'd0, tile_col, 12'd0, tile_sum};

  // FRAME SCORE
  logic [31:0] frame_sum;
  logic        frame_done_hold;
  logic        frame_end;

  always_ff @(posedge clk) begin
    if (blk_rec_valid) begin
      if (blk_rec_frame_first) begin
        frame_sum <= 32'(block_error);
      end else begin
        frame_sum <= frame_sum + 32'(block_error);
      end
    end
  end

  assign frame_end = sum_valid && sum_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_score <= 32'd0;
      frame_done <= 1'b0;
      frame_done_hold <= 1'b0;
    end else begin
      frame_done <= frame_end || frame_done_hold;
      frame_done_hold <= frame_end;
      if (frame_end) begin
        frame_score <= frame_sum;
      end
    end
  end

  // The frame's last block always completes a tile.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(sum_valid && sum_last) || sum_done);
    end
  end

endmodule
