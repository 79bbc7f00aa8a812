// SAD lane on its clock gate against a copy on the mutated gate, from power-up through a reset.
module lane_gate_proof #(
  parameter int LANES = 18,
  parameter int LANE = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         lane_clock_enable,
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

  // CLOCK GATES
  // The gate inputs repeat the top level's. Only the copy under test gets the
  // mutated gate.
  logic gold_clk;
  logic mutant_clk;

  vqe_clock_gate u_cg_gold (
    .clk         (clk),
    .enable      (lane_clock_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (gold_clk)
  );

  vqe_clock_gate_mutant u_cg_mutant (
    .clk         (clk),
    .enable      (lane_clock_enable || rst),
    .test_enable (scan_en),
    .gated_clk   (mutant_clk)
  );

  // LANES
  logic [15:0] gold_sad;
  logic [15:0] mutant_sad;

  vqe_sad_lane #(
    .LANES (LANES),
    .INDEX (LANE)
  ) u_gold (
    .clk         (gold_clk),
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

  vqe_sad_lane #(
    .LANES (LANES),
    .INDEX (LANE)
  ) u_mutant (
    .clk         (mutant_clk),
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

  // CONTEXT TERMS
  // Defined exactly as in lane_gate_context_proof.sv.
  logic       reset_seen = 1'b0;
  logic [2:0] row_history;      // row_valid at the last three edges since the reset
  logic       loaded;           // a pass's first row has reached sad since the reset

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      row_history <= 3'd0;
    end else begin
      row_history <= {row_history[1:0], row_valid};
    end
  end

  always_ff @(posedge gold_clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else if (u_gold.valid_b && u_gold.first_b) begin
      loaded <= 1'b1;
    end
  end

  // CLOSED GATE
  // Proved on the scheduler and aligner by the context proof. The enable is
  // free here and may change between edges, so the assumption holds at every
  // step in which it is low.
  always_comb begin
    if (reset_seen && !lane_clock_enable && !rst) begin
      assume (!row_valid);
      assume (!pass_load);
      assume (row_history == 3'd0);
    end
  end

  // OUTPUT
  // The context proof shows that the best match takes sad only once it is
  // loaded. The copies power up in states of their own, and sad has no reset.
  always_comb begin
    if (reset_seen && loaded) begin
      assert (gold_sad == mutant_sad);
    end
  end

  // INDUCTION HELPERS
  // The mutated copy is clocked at every edge, so its row flags follow the
  // history. Data registers matter only under their flags.
  always_comb begin
    if (reset_seen) begin
      assert (u_gold.g_mapped.active == u_mutant.g_mapped.active);
      assert (u_gold.g_mapped.tap == u_mutant.g_mapped.tap);
      assert (u_gold.g_mapped.column == u_mutant.g_mapped.column);
      assert (u_gold.row_take == u_mutant.row_take);
      assert (u_gold.row_take_first == u_mutant.row_take_first);
      assert (u_gold.valid_a == u_mutant.valid_a);
      assert (u_gold.first_a == u_mutant.first_a);
      assert (u_gold.valid_b == u_mutant.valid_b);
      assert (u_gold.first_b == u_mutant.first_b);
      assert (!u_mutant.row_take || row_history[0]);
      assert (!u_mutant.valid_a || row_history[1]);
      assert (!u_mutant.valid_b || row_history[2]);
      assert (!u_gold.row_take || (u_gold.window_pixels == u_mutant.window_pixels));
      assert (!u_gold.row_take || (u_gold.block_pixels == u_mutant.block_pixels));
      for (int x = 0; x < 16; x++) begin
        assert (!u_gold.valid_a || (u_gold.difference[x] == u_mutant.difference[x]));
      end
      assert (!u_gold.valid_b || (u_gold.row_sum == u_mutant.row_sum));
    end
  end

endmodule
