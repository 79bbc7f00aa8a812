// Pooling unit against its mutated copy, from one power-up state through a legal reset.
module pooling_reset_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        clock_open,         // free, as the unit's gate enable
  input  logic        blk_rec_valid,
  input  logic [63:0] blk_rec,
  input  logic        blk_rec_frame_first,
  input  logic        blk_rec_frame_last,
  input  logic        blk_rec_tile_first,
  input  logic        blk_rec_tile_done,
  input  logic [63:0] tile_read_data      // read data of both tile SRAMs
);

  logic        gold_tile_rec_valid;
  logic [63:0] gold_tile_rec;
  logic        gold_tile_rec_last;
  logic        gold_frame_done;
  logic [31:0] gold_frame_score;
  logic        mutant_tile_rec_valid;
  logic [63:0] mutant_tile_rec;
  logic        mutant_tile_rec_last;
  logic        mutant_frame_done;
  logic [31:0] mutant_frame_score;

  vqe_pooling u_gold (
    .clk                 (clk),
    .core_clk            (clk),
    .clock_open          (clock_open),
    .test_enable         (1'b0),
    .rst                 (rst),
    .blk_rec_valid       (blk_rec_valid),
    .blk_rec             (blk_rec),
    .blk_rec_frame_first (blk_rec_frame_first),
    .blk_rec_frame_last  (blk_rec_frame_last),
    .blk_rec_tile_first  (blk_rec_tile_first),
    .blk_rec_tile_done   (blk_rec_tile_done),
    .tile_rec_valid      (gold_tile_rec_valid),
    .tile_rec            (gold_tile_rec),
    .tile_rec_last       (gold_tile_rec_last),
    .frame_done          (gold_frame_done),
    .frame_score         (gold_frame_score)
  );

  vqe_pooling_mutant u_mutant (
    .clk                 (clk),
    .core_clk            (clk),
    .clock_open          (clock_open),
    .test_enable         (1'b0),
    .rst                 (rst),
    .blk_rec_valid       (blk_rec_valid),
    .blk_rec             (blk_rec),
    .blk_rec_frame_first (blk_rec_frame_first),
    .blk_rec_frame_last  (blk_rec_frame_last),
    .blk_rec_tile_first  (blk_rec_tile_first),
    .blk_rec_tile_done   (blk_rec_tile_done),
    .tile_rec_valid      (mutant_tile_rec_valid),
    .tile_rec            (mutant_tile_rec),
    .tile_rec_last       (mutant_tile_rec_last),
    .frame_done          (mutant_frame_done),
    .frame_score         (mutant_frame_score)
  );

  // RESET SEQUENCE
  // Up to two edges take any reset value, as the synchronizer's own power-up
  // state gives them, so step powers up as 0, 1 or 2. Steps 2 and 3 are the two
  // reset edges of the shortest legal reset, and every later reset also lasts
  // two edges at least.
  logic       power_up = 1'b1;
  logic [2:0] step;
  logic       rst_last;
  logic       rst_single;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    if (step < 3'd4) begin
      step <= step + 3'd1;
    end
    rst_last <= rst;
    rst_single <= rst && !rst_last;
  end

  always_comb begin
    if (power_up) begin
      assume (step <= 3'd2);
    end
    if ((step == 3'd2) || (step == 3'd3)) begin
      assume (rst);
    end
    if ((step == 3'd4) && rst_single) begin
      assume (rst);
    end
  end

  // COMMON POWER-UP STATE
  // The tile SRAM holds the same words in both copies, so one read data input
  // serves both (the cut-out macro model reads it).
  always_comb begin
    if (power_up) begin
      assume (u_gold.read_valid == u_mutant.read_valid);
      assume (u_gold.read_first == u_mutant.read_first);
      assume (u_gold.read_done == u_mutant.read_done);
      assume (u_gold.read_last == u_mutant.read_last);
      assume (u_gold.read_error == u_mutant.read_error);
      assume (u_gold.read_col == u_mutant.read_col);
      assume (u_gold.read_row == u_mutant.read_row);
      assume (u_gold.sum_valid == u_mutant.sum_valid);
      assume (u_gold.sum_first == u_mutant.sum_first);
      assume (u_gold.sum_done == u_mutant.sum_done);
      assume (u_gold.sum_last == u_mutant.sum_last);
      assume (u_gold.sum_error == u_mutant.sum_error);
      assume (u_gold.sum_col == u_mutant.sum_col);
      assume (u_gold.sum_row == u_mutant.sum_row);
      assume (u_gold.previous_sum == u_mutant.previous_sum);
      assume (u_gold.previous_count == u_mutant.previous_count);
      assume (u_gold.tile_write == u_mutant.tile_write);
      assume (u_gold.tile_rec_valid == u_mutant.tile_rec_valid);
      assume (u_gold.tile_sum == u_mutant.tile_sum);
      assume (u_gold.tile_count == u_mutant.tile_count);
      assume (u_gold.tile_col == u_mutant.tile_col);
      assume (u_gold.tile_row == u_mutant.tile_row);
      assume (u_gold.tile_rec_last == u_mutant.tile_rec_last);
      assume (u_gold.frame_sum == u_mutant.frame_sum);
      assume (u_gold.frame_score == u_mutant.frame_score);
      assume (u_gold.frame_done == u_mutant.frame_done);
      assume (u_gold.frame_done_hold == u_mutant.frame_done_hold);
    end
  end

  // OUTPUTS
  // The record queue takes tile_rec and tile_rec_last only with tile_rec_valid,
  // and the SRAM ignores the address without ce and the data without we.
  always_comb begin
    if (step == 3'd4) begin
      assert (gold_tile_rec_valid == mutant_tile_rec_valid);
      assert (!gold_tile_rec_valid || (gold_tile_rec == mutant_tile_rec));
      assert (!gold_tile_rec_valid || (gold_tile_rec_last == mutant_tile_rec_last));
      assert (gold_frame_done == mutant_frame_done);
      assert (gold_frame_score == mutant_frame_score);
      assert (u_gold.tile_ce == u_mutant.tile_ce);
      assert (!u_gold.tile_ce || (u_gold.tile_we == u_mutant.tile_we));
      assert (!u_gold.tile_ce || (u_gold.tile_addr == u_mutant.tile_addr));
      assert (!(u_gold.tile_ce && u_gold.tile_we) || (u_gold.tile_wdata == u_mutant.tile_wdata));
    end
  end

  // INDUCTION HELPERS
  // These hold in every reachable state and let the proof close by induction.
  // sum_valid may differ only after the first edge of a reset, and the tile
  // registers only where no write or record takes them.
  always_comb begin
    if (step == 3'd4) begin
      assert (u_gold.read_valid == u_mutant.read_valid);
      assert (u_gold.sum_valid == u_mutant.sum_valid || rst_single);
      assert (u_gold.sum_first == u_mutant.sum_first);
      assert (u_gold.sum_done == u_mutant.sum_done);
      assert (u_gold.sum_last == u_mutant.sum_last);
      assert (u_gold.sum_error == u_mutant.sum_error);
      assert (u_gold.sum_col == u_mutant.sum_col);
      assert (u_gold.sum_row == u_mutant.sum_row);
      assert (u_gold.previous_sum == u_mutant.previous_sum);
      assert (u_gold.previous_count == u_mutant.previous_count);
      assert (u_gold.tile_write == u_mutant.tile_write);
      assert (!u_gold.tile_write || (u_gold.tile_sum == u_mutant.tile_sum));
      assert (!u_gold.tile_write || (u_gold.tile_count == u_mutant.tile_count));
      assert (!u_gold.tile_write || (u_gold.tile_col == u_mutant.tile_col));
      assert (u_gold.frame_sum == u_mutant.frame_sum);
      assert (u_gold.frame_done_hold == u_mutant.frame_done_hold);
    end
  end

endmodule

