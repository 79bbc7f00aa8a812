// SAD lane against its mutated copy, from one power-up state through a legal reset.
module lane_reset_proof #(
  parameter int LANES = 18,
  parameter int INDEX = 7,
  parameter bit ROWS_AFTER_LOAD = 1'b0  // rows only after a pass load since the reset
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] window_row,
  input  logic [127:0] block_row,
  input  logic [127:0] block_row_1,
  input  logic [127:0] block_row_2,
  input  logic         row_valid,
  input  logic         row_first,
  input  logic [4:0]   row_cycle,
  input  logic         pass_load,
  input  logic [4:0]   pass_index
);

  logic [15:0] gold_sad;
  logic [15:0] mutant_sad;

  vqe_sad_lane #(
    .LANES (LANES),
    .INDEX (INDEX)
  ) u_gold (
    .clk         (clk),
    .rst         (rst),
    .window_row  (window_row),
    .block_row   (block_row),
    .block_row_1 (block_row_1),
    .block_row_2 (block_row_2),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_cycle   (row_cycle),
    .pass_load   (pass_load),
    .pass_index  (pass_index),
    .sad         (gold_sad)
  );

  vqe_sad_lane_mutant #(
    .LANES (LANES),
    .INDEX (INDEX)
  ) u_mutant (
    .clk         (clk),
    .rst         (rst),
    .window_row  (window_row),
    .block_row   (block_row),
    .block_row_1 (block_row_1),
    .block_row_2 (block_row_2),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_cycle   (row_cycle),
    .pass_load   (pass_load),
    .pass_index  (pass_index),
    .sad         (mutant_sad)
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
  always_comb begin
    if (power_up) begin
      assume (u_gold.g_mapped.column == u_mutant.g_mapped.column);
      assume (u_gold.g_mapped.tap == u_mutant.g_mapped.tap);
      assume (u_gold.g_mapped.active == u_mutant.g_mapped.active);
      assume (u_gold.row_take == u_mutant.row_take);
      assume (u_gold.row_take_first == u_mutant.row_take_first);
      assume (u_gold.window_pixels == u_mutant.window_pixels);
      assume (u_gold.block_pixels == u_mutant.block_pixels);
      for (int x = 0; x < 16; x++) begin
        assume (u_gold.difference[x] == u_mutant.difference[x]);
      end
      assume (u_gold.valid_a == u_mutant.valid_a);
      assume (u_gold.first_a == u_mutant.first_a);
      assume (u_gold.row_sum == u_mutant.row_sum);
      assume (u_gold.valid_b == u_mutant.valid_b);
      assume (u_gold.first_b == u_mutant.first_b);
      assume (u_gold.sad == u_mutant.sad);
    end
  end

  // ROWS AFTER A PASS LOAD
  // After a reset edge the aligner gives a lane no row before it has raised
  // pass_load, one lane edge ahead of the first row of a pass. Before the first
  // reset edge loaded powers up free, so any row may come.
  logic loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (pass_load) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    if (ROWS_AFTER_LOAD && row_valid && !rst) begin
      assume (loaded);
    end
  end

  // OUTPUT
  // Checked from power-up on, which covers every cycle after the reset. A reset
  // value is the only change, so the copies agree until the first reset edge.
  always_comb begin
    assert (gold_sad == mutant_sad);
  end

  // INDUCTION HELPERS
  // These hold in every reachable state and let the proof close by induction.
  // The copies may differ in active only before the first pass load after a
  // reset, where rows wait for that load, and in the tap only while both are
  // inactive, so a row never meets a difference.
  always_comb begin
    assert (u_gold.g_mapped.column == u_mutant.g_mapped.column);
    assert (u_gold.window_pixels == u_mutant.window_pixels);
    assert ((u_gold.g_mapped.active == u_mutant.g_mapped.active) || (ROWS_AFTER_LOAD && !loaded));
    assert ((u_gold.g_mapped.tap == u_mutant.g_mapped.tap)
            || (!u_gold.g_mapped.active && !u_mutant.g_mapped.active));
    assert (u_gold.row_take == u_mutant.row_take);
    assert (u_gold.row_take_first == u_mutant.row_take_first);
    assert (!u_gold.row_take || (u_gold.block_pixels == u_mutant.block_pixels));
    assert (u_gold.valid_a == u_mutant.valid_a);
    assert (u_gold.first_a == u_mutant.first_a);
    for (int x = 0; x < 16; x++) begin
      assert (!u_gold.valid_a || (u_gold.difference[x] == u_mutant.difference[x]));
    end
    assert (u_gold.valid_b == u_mutant.valid_b);
    assert (u_gold.first_b == u_mutant.first_b);
    assert (!u_gold.valid_b || (u_gold.row_sum == u_mutant.row_sum));
  end

endmodule
