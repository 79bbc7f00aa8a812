// After a core reset, lane 2 gets no row while its gate is closed, and its sum is loaded before the first capture.
module lane_gate_context_proof #(
  parameter int LANES = 18,
  parameter int LANE = 2
) (
  input  logic         core_clk,
  input  logic         reset_request,     // stretched to a legal reset below
  input  logic         scan_en,
  input  logic         cfg_enable,
  input  logic         cfg_start,
  input  logic [7:0]   cfg_width_m1,
  input  logic [7:0]   cfg_height_m1,
  input  logic         win_tvalid,
  input  logic         win_held_tlast,
  input  logic         win_held_tuser,
  input  logic         cur_tvalid,
  input  logic         cur_held_tlast,
  input  logic         cur_held_tuser,
  input  logic [2:0]   rec_credit_free
);

  localparam int GROUPS = (LANES + 4) / 5;

  function automatic int group_first_lane(int group);
    return (group * LANES + GROUPS - 1) / GROUPS;
  endfunction

  function automatic int lane_group(int lane);
    int group;
    group = 0;
    for (int g = 1; g < GROUPS; g++) begin
      if (lane >= group_first_lane(g)) begin
        group = g;
      end
    end
    return group;
  endfunction

  localparam int GROUP = lane_group(LANE);

  // CORE RESET
  // A request held at one edge keeps the pin low at two, so every low run of
  // the pin is a legal reset, and every legal reset can be made this way.
  logic request_last;
  logic core_rst_n;
  logic core_rst;

  always_ff @(posedge core_clk) begin
    request_last <= reset_request;
  end

  assign core_rst_n = !(reset_request || request_last);

  vqe_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  // SCHEDULER
  // All other inputs are free, which covers every behaviour of the units that
  // drive them. Pixel data reaches no assertion, so it is tied to 0.
  logic       row_valid;
  logic       row_encoded;
  logic       row_swap;
  logic       row_first;
  logic [4:0] row_cycle;
  logic [4:0] row_pass;
  logic       pass_capture;
  logic       lane_clock_next;
  logic       aligner_clock_next;

  vqe_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                       (core_clk),
    .rst                       (core_rst),
    .cfg_enable                (cfg_enable),
    .cfg_start                 (cfg_start),
    .cfg_width_m1              (cfg_width_m1),
    .cfg_height_m1             (cfg_height_m1),
    .core_running              (),
    .win_tvalid                (win_tvalid),
    .win_ready                 (),
    .win_held_tlast            (win_held_tlast),
    .win_held_tuser            (win_held_tuser),
    .cur_tvalid                (cur_tvalid),
    .cur_ready                 (),
    .cur_held_tlast            (cur_held_tlast),
    .cur_held_tuser            (cur_held_tuser),
    .win_read                  (),
    .win_read_encoded          (),
    .win_read_row              (),
    .win_left_sequence         (),
    .win_right_slot            (),
    .win_write                 (),
    .win_write_encoded         (),
    .win_write_sequence        (),
    .win_write_row             (),
    .bb_read                   (),
    .bb_read_slot              (),
    .bb_read_row               (),
    .bb_read_pass              (),
    .bb_read_source            (),
    .bb_write                  (),
    .bb_write_slot             (),
    .bb_write_row              (),
    .row_valid                 (row_valid),
    .row_encoded               (row_encoded),
    .row_swap                  (row_swap),
    .row_first                 (row_first),
    .row_cycle                 (row_cycle),
    .row_pass                  (row_pass),
    .pass_capture              (pass_capture),
    .capture_last              (),
    .capture_encoded           (),
    .lane_clock_next           (lane_clock_next),
    .aligner_clock_next        (aligner_clock_next),
    .window_source_clock_next  (),
    .window_encoded_clock_next (),
    .block_clock_next          (),
    .scoring_clock_next        (),
    .blk_start                 (),
    .blk_col                   (),
    .blk_row                   (),
    .blk_frame_first           (),
    .blk_frame_last            (),
    .blk_tile_first            (),
    .blk_tile_done             (),
    .blk_left_present          (),
    .blk_up_present            (),
    .frame_latch               (),
    .enc_start                 (),
    .enc_last                  (),
    .rec_credit_free           (rec_credit_free),
    .rec_credit_take           (),
    .err_win_tlast             (),
    .err_cur_tlast             (),
    .err_win_tuser             (),
    .err_cur_tuser             ()
  );

  // CLOCK GATES
  // The enable flops and gate inputs repeat the top level's.
  logic aligner_clock_enable;
  logic lane_clock_enable;
  logic aligner_clk;
  logic lane_clk;

  always_ff @(posedge core_clk) begin
    aligner_clock_enable <= aligner_clock_next;
    lane_clock_enable <= lane_clock_next;
  end

  vqe_clock_gate u_cg_aligner (
    .clk         (core_clk),
    .enable      (aligner_clock_enable || core_rst),
    .test_enable (scan_en),
    .gated_clk   (aligner_clk)
  );

  vqe_clock_gate u_cg_lane (
    .clk         (core_clk),
    .enable      (lane_clock_enable || core_rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ALIGNER
  logic [GROUPS-1:0][255:0] group_window_row;
  logic [GROUPS-1:0][127:0] group_block_row;
  logic [GROUPS-1:0][127:0] group_block_row_1;
  logic [GROUPS-1:0][127:0] group_block_row_2;
  logic [GROUPS-1:0]        group_row_valid;
  logic [GROUPS-1:0]        group_row_first;
  logic [GROUPS-1:0][4:0]   group_row_cycle;
  logic                     pass_load;
  logic [4:0]               pass_index;

  vqe_aligner #(
    .LANES  (LANES),
    .GROUPS (GROUPS)
  ) u_aligner (
    .clk               (aligner_clk),
    .rst               (core_rst),
    .source_even_word  ('0),
    .source_odd_word   ('0),
    .encoded_even_word ('0),
    .encoded_odd_word  ('0),
    .block_word        ('0),
    .row_valid         (row_valid),
    .row_encoded       (row_encoded),
    .row_swap          (row_swap),
    .row_first         (row_first),
    .row_cycle         (row_cycle),
    .row_pass          (row_pass),
    .group_window_row  (group_window_row),
    .group_block_row   (group_block_row),
    .group_block_row_1 (group_block_row_1),
    .group_block_row_2 (group_block_row_2),
    .group_row_valid   (group_row_valid),
    .group_row_first   (group_row_first),
    .group_row_cycle   (group_row_cycle),
    .pass_load         (pass_load),
    .pass_index        (pass_index)
  );

  // LANE
  // Only the lane's control flops reach the assertions.
  logic [15:0] sad;

  vqe_sad_lane #(
    .LANES (LANES),
    .INDEX (LANE)
  ) u_gold (
    .clk         (lane_clk),
    .rst         (core_rst),
    .window_row  (group_window_row[GROUP]),
    .block_row   (group_block_row[GROUP]),
    .block_row_1 (group_block_row_1[GROUP]),
    .block_row_2 (group_block_row_2[GROUP]),
    .row_valid   (group_row_valid[GROUP]),
    .row_first   (group_row_first[GROUP]),
    .row_cycle   (group_row_cycle[GROUP]),
    .pass_load   (pass_load),
    .pass_index  (pass_index),
    .sad         (sad)
  );

  // LANE PROOF TERMS
  // Defined exactly as in lane_gate_proof.sv, on the lane's inputs, its reset
  // and its gate enable.
  logic       reset_seen = 1'b0;
  logic [2:0] row_history;      // row_valid at the last three edges since the reset
  logic       loaded;           // a pass's first row has reached sad since the reset

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset_seen <= 1'b1;
      row_history <= 3'd0;
    end else begin
      row_history <= {row_history[1:0], group_row_valid[GROUP]};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (core_rst) begin
      loaded <= 1'b0;
    end else if (u_gold.valid_b && u_gold.first_b) begin
      loaded <= 1'b1;
    end
  end

  // CLOSED GATE
  // The lane proof's assumption: while the enable is low, no row is offered or
  // was at the last three edges, and no pass is loaded.
  always_comb begin
    if (reset_seen && !lane_clock_enable && !core_rst) begin
      assert (!group_row_valid[GROUP]);
      assert (!pass_load);
      assert (row_history == 3'd0);
    end
  end

  // CAPTURE AFTER LOAD
  // The best match takes sad only in the cycle of pass_capture.
  always_comb begin
    if (reset_seen && pass_capture) begin
      assert (loaded);
    end
  end

endmodule
