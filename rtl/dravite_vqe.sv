// Motion-compensated video quality engine, top level.
`include "vqe_defines.svh"

module dravite_vqe #(
  parameter int LANES = `VQE_LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_clk,
  input  logic         ctrl_rst_n,
  input  logic [127:0] win_tdata,
  input  logic         win_tvalid,
  output logic         win_tready,
  input  logic         win_tlast,
  input  logic [0:0]   win_tuser,
  input  logic [255:0] cur_tdata,
  input  logic         cur_tvalid,
  output logic         cur_tready,
  input  logic         cur_tlast,
  input  logic [0:0]   cur_tuser,
  output logic [63:0]  rec_tdata,
  output logic         rec_tvalid,
  input  logic         rec_tready,
  output logic         rec_tlast,
  output logic [0:0]   rec_tuser,
  input  logic [11:0]  axil_awaddr,
  input  logic [2:0]   axil_awprot,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic [2:0]   axil_arprot,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int GROUPS = (LANES + 4) / 5;

  // Lane i is fed by group copy g when group_first_lane(g) <= i < group_first_lane(g+1).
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

  legal_lanes : assert property (@(posedge core_clk) (LANES >= 17) && (LANES <= 24));

  // RESETS
  logic core_rst;
  logic ctrl_rst;

  vqe_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  vqe_reset_sync u_ctrl_reset_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .rst   (ctrl_rst)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL only carries the ports.
  assign scan_out = 16'd0;

  logic unused_ports;
  assign unused_ports = &{1'b0, scan_in, axil_awprot, axil_arprot};

  // CONTROL REGISTERS
  logic         cfg_enable;
  logic         cfg_start_enable;
  logic         cfg_start;
  logic [7:0]   cfg_width_m1;
  logic [7:0]   cfg_height_m1;
  logic [127:0] cfg_coh;
  logic [127:0] cfg_mask;
  logic         core_running;
  logic         frame_done;
  logic [31:0]  frame_score;
  logic [31:0]  frame_count;
  logic [31:0]  frame_cycles;
  logic         err_win_tlast;
  logic         err_cur_tlast;
  logic         err_win_tuser;
  logic         err_cur_tuser;

  vqe_axil_regs #(
    .LANES (LANES)
  ) u_axil_regs (
    .clk           (ctrl_clk),
    .rst           (ctrl_rst),
    .core_rst      (core_rst),
    .test_enable   (scan_en),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .irq           (irq),
    .cfg_enable    (cfg_enable),
    .cfg_start_enable (cfg_start_enable),
    .cfg_start     (cfg_start),
    .cfg_width_m1  (cfg_width_m1),
    .cfg_height_m1 (cfg_height_m1),
    .cfg_coh       (cfg_coh),
    .cfg_mask      (cfg_mask),
    .core_running  (core_running),
    .frame_done    (frame_done),
    .frame_score   (frame_score),
    .frame_count   (frame_count),
    .frame_cycles  (frame_cycles),
    .err_win_tlast (err_win_tlast),
    .err_cur_tlast (err_cur_tlast),
    .err_win_tuser (err_win_tuser),
    .err_cur_tuser (err_cur_tuser)
  );

  // SCHEDULER
  logic       win_ready;
  logic       cur_ready;
  logic       win_held_tlast;
  logic       win_held_tuser;
  logic       cur_held_tlast;
  logic       cur_held_tuser;
  logic       win_read;
  logic       win_read_encoded;
  logic [4:0] win_read_row;
  logic [3:0] win_left_sequence;
  logic [2:0] win_right_slot;
  logic       win_write;
  logic       win_write_encoded;
  logic [3:0] win_write_sequence;
  logic [4:0] win_write_row;
  logic       bb_read;
  logic [1:0] bb_read_slot;
  logic [3:0] bb_read_row;
  logic [4:0] bb_read_pass;
  logic       bb_read_source;
  logic       bb_write;
  logic [1:0] bb_write_slot;
  logic [3:0] bb_write_row;
  logic       row_valid;
  logic       row_encoded;
  logic       row_swap;
  logic       row_first;
  logic [4:0] row_cycle;
  logic [4:0] row_pass;
  logic       pass_capture;
  logic       capture_last;
  logic       capture_encoded;
  logic       lane_clock_next;
  logic       aligner_clock_next;
  logic       window_source_clock_next;
  logic       window_encoded_clock_next;
  logic       block_clock_next;
  logic       scoring_clock_next;
  logic       blk_start;
  logic [7:0] blk_col;
  logic [7:0] blk_row;
  logic       blk_frame_first;
  logic       blk_frame_last;
  logic       blk_tile_first;
  logic       blk_tile_done;
  logic       blk_left_present;
  logic       blk_up_present;
  logic       frame_latch;
  logic       enc_start;
  logic       enc_last;
  logic [2:0] rec_credit_free;
  logic [1:0] rec_credit_take;

  vqe_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                       (core_clk),
    .rst                       (core_rst),
    .cfg_enable                (cfg_enable),
    .cfg_start_enable          (cfg_start_enable),
    .cfg_start                 (cfg_start),
    .cfg_width_m1              (cfg_width_m1),
    .cfg_height_m1             (cfg_height_m1),
    .core_running              (core_running),
    .win_tvalid                (win_tvalid),
    .win_ready                 (win_ready),
    .win_held_tlast            (win_held_tlast),
    .win_held_tuser            (win_held_tuser),
    .cur_tvalid                (cur_tvalid),
    .cur_ready                 (cur_ready),
    .cur_held_tlast            (cur_held_tlast),
    .cur_held_tuser            (cur_held_tuser),
    .win_read                  (win_read),
    .win_read_encoded          (win_read_encoded),
    .win_read_row              (win_read_row),
    .win_left_sequence         (win_left_sequence),
    .win_right_slot            (win_right_slot),
    .win_write                 (win_write),
    .win_write_encoded         (win_write_encoded),
    .win_write_sequence        (win_write_sequence),
    .win_write_row             (win_write_row),
    .bb_read                   (bb_read),
    .bb_read_slot              (bb_read_slot),
    .bb_read_row               (bb_read_row),
    .bb_read_pass              (bb_read_pass),
    .bb_read_source            (bb_read_source),
    .bb_write                  (bb_write),
    .bb_write_slot             (bb_write_slot),
    .bb_write_row              (bb_write_row),
    .row_valid                 (row_valid),
    .row_encoded               (row_encoded),
    .row_swap                  (row_swap),
    .row_first                 (row_first),
    .row_cycle                 (row_cycle),
    .row_pass                  (row_pass),
    .pass_capture              (pass_capture),
    .capture_last              (capture_last),
    .capture_encoded           (capture_encoded),
    .lane_clock_next           (lane_clock_next),
    .aligner_clock_next        (aligner_clock_next),
    .window_source_clock_next  (window_source_clock_next),
    .window_encoded_clock_next (window_encoded_clock_next),
    .block_clock_next          (block_clock_next),
    .scoring_clock_next        (scoring_clock_next),
    .blk_start                 (blk_start),
    .blk_col                   (blk_col),
    .blk_row                   (blk_row),
    .blk_frame_first           (blk_frame_first),
    .blk_frame_last            (blk_frame_last),
    .blk_tile_first            (blk_tile_first),
    .blk_tile_done             (blk_tile_done),
    .blk_left_present          (blk_left_present),
    .blk_up_present            (blk_up_present),
    .frame_latch               (frame_latch),
    .enc_start                 (enc_start),
    .enc_last                  (enc_last),
    .rec_credit_free           (rec_credit_free),
    .rec_credit_take           (rec_credit_take),
    .err_win_tlast             (err_win_tlast),
    .err_cur_tlast             (err_cur_tlast),
    .err_win_tuser             (err_win_tuser),
    .err_cur_tuser             (err_cur_tuser)
  );

  // The stream readies drop in the same cycle as the core reset, before the
  // flops behind them are cleared. The record unit gates rec_tvalid alike.
  assign win_tready = win_ready && !core_rst;
  assign cur_tready = cur_ready && !core_rst;

  // CLOCK GATE ENABLES
  // Each enable is a flop beside its gate, set one cycle ahead, and every
  // gate is forced open by the reset so the gated flops see it.
  logic window_source_clock_enable;
  logic window_encoded_clock_enable;
  logic block_clock_enable;
  logic aligner_clock_enable;
  logic structural_clock_enable;
  logic weighting_clock_enable;
  logic pooling_clock_enable;

  always_ff @(posedge core_clk) begin
    window_source_clock_enable <= window_source_clock_next;
    window_encoded_clock_enable <= window_encoded_clock_next;
    block_clock_enable <= block_clock_next;
    aligner_clock_enable <= aligner_clock_next;
    structural_clock_enable <= scoring_clock_next;
    weighting_clock_enable <= scoring_clock_next;
    pooling_clock_enable <= scoring_clock_next;
  end

  // INPUT REGISTERS
  // Clocked whenever the stream is ready, so a beat is taken exactly when the
  // handshake completes and the register holds while ready is low.
  logic         win_input_clk;
  logic         cur_input_clk;
  logic [127:0] win_held_data;
  logic [255:0] cur_held_data;

  vqe_clock_gate u_cg_win_input (
    .clk         (core_clk),
    .enable      (win_ready || core_rst),
    .test_enable (scan_en),
    .gated_clk   (win_input_clk)
  );

  vqe_input_register #(
    .WIDTH (130)
  ) u_win_input (
    .clk (win_input_clk),
    .d   ({win_tuser[0], win_tlast, win_tdata}),
    .q   ({win_held_tuser, win_held_tlast, win_held_data})
  );

  vqe_clock_gate u_cg_cur_input (
    .clk         (core_clk),
    .enable      (cur_ready || core_rst),
    .test_enable (scan_en),
    .gated_clk   (cur_input_clk)
  );

  vqe_input_register #(
    .WIDTH (258)
  ) u_cur_input (
    .clk (cur_input_clk),
    .d   ({cur_tuser[0], cur_tlast, cur_tdata}),
    .q   ({cur_held_tuser, cur_held_tlast, cur_held_data})
  );

  // WINDOW BUFFER
  logic         window_source_clk;
  logic         window_encoded_clk;
  logic [127:0] source_even_word;
  logic [127:0] source_odd_word;
  logic [127:0] encoded_even_word;
  logic [127:0] encoded_odd_word;

  vqe_clock_gate u_cg_window_source (
    .clk         (core_clk),
    .enable      (window_source_clock_enable || core_rst),
    .test_enable (scan_en),
    .gated_clk   (window_source_clk)
  );

  vqe_clock_gate u_cg_window_encoded (
    .clk         (core_clk),
    .enable      (window_encoded_clock_enable || core_rst),
    .test_enable (scan_en),
    .gated_clk   (window_encoded_clk)
  );

  vqe_window_buffer u_window_buffer (
    .clk               (core_clk),
    .test_enable       (scan_en),
    .source_read_clk   (window_source_clk),
    .encoded_read_clk  (window_encoded_clk),
    .read              (win_read),
    .read_encoded      (win_read_encoded),
    .read_row          (win_read_row),
    .left_sequence     (win_left_sequence),
    .right_slot        (win_right_slot),
    .write             (win_write),
    .write_encoded     (win_write_encoded),
    .write_sequence    (win_write_sequence),
    .write_row         (win_write_row),
    .write_data        (win_held_data),
    .source_even_word  (source_even_word),
    .source_odd_word   (source_odd_word),
    .encoded_even_word (encoded_even_word),
    .encoded_odd_word  (encoded_odd_word)
  );

  // BLOCK BUFFER
  logic         block_read_clk;
  logic [255:0] block_word;
  logic         sw_valid;
  logic [4:0]   sw_pass;
  logic [3:0]   sw_row;

  vqe_clock_gate u_cg_block_buffer (
    .clk         (core_clk),
    .enable      (block_clock_enable || core_rst),
    .test_enable (scan_en),
    .gated_clk   (block_read_clk)
  );

  vqe_block_buffer u_block_buffer (
    .clk         (core_clk),
    .test_enable (scan_en),
    .read_clk    (block_read_clk),
    .rst         (core_rst),
    .read        (bb_read),
    .read_slot   (bb_read_slot),
    .read_row    (bb_read_row),
    .read_pass   (bb_read_pass),
    .read_source (bb_read_source),
    .write       (bb_write),
    .write_slot  (bb_write_slot),
    .write_row   (bb_write_row),
    .write_data  (cur_held_data),
    .block_word  (block_word),
    .sw_valid    (sw_valid),
    .sw_pass     (sw_pass),
    .sw_row      (sw_row)
  );

  // ALIGNER
  logic                     aligner_clk;
  logic [GROUPS-1:0][255:0] group_window_row;
  logic [GROUPS-1:0][127:0] group_block_row;
  logic [GROUPS-1:0][127:0] group_block_row_1;
  logic [GROUPS-1:0][127:0] group_block_row_2;
  logic [GROUPS-1:0]        group_row_valid;
  logic [GROUPS-1:0]        group_row_first;
  logic [GROUPS-1:0][4:0]   group_row_cycle;
  logic                     pass_load;
  logic [4:0]               pass_index;

  vqe_clock_gate u_cg_aligner (
    .clk         (core_clk),
    .enable      (aligner_clock_enable || core_rst),
    .test_enable (scan_en),
    .gated_clk   (aligner_clk)
  );

  vqe_aligner #(
    .LANES  (LANES),
    .GROUPS (GROUPS)
  ) u_aligner (
    .clk               (aligner_clk),
    .rst               (core_rst),
    .source_even_word  (source_even_word),
    .source_odd_word   (source_odd_word),
    .encoded_even_word (encoded_even_word),
    .encoded_odd_word  (encoded_odd_word),
    .block_word        (block_word),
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

  // SAD LANES
  logic [LANES-1:0][15:0] lane_sad;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int GROUP = lane_group(i);

    logic lane_clock_enable;
    logic lane_clk;

    always_ff @(posedge core_clk) begin
      lane_clock_enable <= lane_clock_next;
    end

    vqe_clock_gate u_cg_lane (
      .clk         (core_clk),
      .enable      (lane_clock_enable || core_rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    vqe_sad_lane #(
      .LANES (LANES),
      .INDEX (i)
    ) u_lane (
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
      .sad         (lane_sad[i])
    );
  end

  // BEST MATCH
  logic        src_done;
  logic        enc_done;
  logic [15:0] match_sad;
  logic [4:0]  match_x;
  logic [4:0]  match_y;

  vqe_best_match #(
    .LANES (LANES)
  ) u_best_match (
    .clk             (core_clk),
    .rst             (core_rst),
    .lane_sad        (lane_sad),
    .capture         (pass_capture),
    .capture_last    (capture_last),
    .capture_encoded (capture_encoded),
    .src_done        (src_done),
    .enc_done        (enc_done),
    .match_sad       (match_sad),
    .match_x         (match_x),
    .match_y         (match_y)
  );

  // STRUCTURAL ERROR
  logic        structural_clk;
  logic        se_done;
  logic [15:0] se_n;

  vqe_clock_gate u_cg_structural_error (
    .clk         (core_clk),
    .enable      (structural_clock_enable || core_rst),
    .test_enable (scan_en),
    .gated_clk   (structural_clk)
  );

  vqe_structural_error u_structural_error (
    .clk      (structural_clk),
    .rst      (core_rst),
    .sw_valid (sw_valid),
    .sw_pass  (sw_pass),
    .sw_row   (sw_row),
    .sw_word  (block_word),
    .se_done  (se_done),
    .se_n     (se_n)
  );

  // WEIGHTING
  logic        weighting_clk;
  logic        weighting_clock_open;
  logic        blk_rec_valid;
  logic [63:0] blk_rec;
  logic        blk_rec_frame_first;
  logic        blk_rec_frame_last;
  logic        blk_rec_tile_first;
  logic        blk_rec_tile_done;

  assign weighting_clock_open = weighting_clock_enable || core_rst;

  vqe_clock_gate u_cg_weighting (
    .clk         (core_clk),
    .enable      (weighting_clock_open),
    .test_enable (scan_en),
    .gated_clk   (weighting_clk)
  );

  vqe_weighting u_weighting (
    .clk                 (weighting_clk),
    .core_clk            (core_clk),
    .clock_open          (weighting_clock_open),
    .test_enable         (scan_en),
    .rst                 (core_rst),
    .frame_latch         (frame_latch),
    .cfg_coh             (cfg_coh),
    .cfg_mask            (cfg_mask),
    .blk_start           (blk_start),
    .blk_col             (blk_col),
    .blk_row             (blk_row),
    .blk_left_present    (blk_left_present),
    .blk_up_present      (blk_up_present),
    .blk_frame_first     (blk_frame_first),
    .blk_frame_last      (blk_frame_last),
    .blk_tile_first      (blk_tile_first),
    .blk_tile_done       (blk_tile_done),
    .se_done             (se_done),
    .se_n                (se_n),
    .src_done            (src_done),
    .src_sad_high        (match_sad[15:12]),
    .src_x               (match_x),
    .src_y               (match_y),
    .enc_done            (enc_done),
    .enc_x               (match_x),
    .enc_y               (match_y),
    .blk_rec_valid       (blk_rec_valid),
    .blk_rec             (blk_rec),
    .blk_rec_frame_first (blk_rec_frame_first),
    .blk_rec_frame_last  (blk_rec_frame_last),
    .blk_rec_tile_first  (blk_rec_tile_first),
    .blk_rec_tile_done   (blk_rec_tile_done)
  );

  // POOLING
  logic        pooling_clk;
  logic        pooling_clock_open;
  logic        tile_rec_valid;
  logic [63:0] tile_rec;
  logic        tile_rec_last;

  assign pooling_clock_open = pooling_clock_enable || core_rst;

  vqe_clock_gate u_cg_pooling (
    .clk         (core_clk),
    .enable      (pooling_clock_open),
    .test_enable (scan_en),
    .gated_clk   (pooling_clk)
  );

  vqe_pooling u_pooling (
    .clk                 (pooling_clk),
    .core_clk            (core_clk),
    .clock_open          (pooling_clock_open),
    .test_enable         (scan_en),
    .rst                 (core_rst),
    .blk_rec_valid       (blk_rec_valid),
    .blk_rec             (blk_rec),
    .blk_rec_frame_first (blk_rec_frame_first),
    .blk_rec_frame_last  (blk_rec_frame_last),
    .blk_rec_tile_first  (blk_rec_tile_first),
    .blk_rec_tile_done   (blk_rec_tile_done),
    .tile_rec_valid      (tile_rec_valid),
    .tile_rec            (tile_rec),
    .tile_rec_last       (tile_rec_last),
    .frame_done          (frame_done),
    .frame_score         (frame_score)
  );

  // FRAME STATISTICS
  vqe_frame_stats u_frame_stats (
    .clk          (core_clk),
    .rst          (core_rst),
    .frame_latch  (frame_latch),
    .frame_done   (frame_done),
    .frame_count  (frame_count),
    .frame_cycles (frame_cycles)
  );

  // RECORD OUT
  vqe_record_out u_record_out (
    .clk             (core_clk),
    .rst             (core_rst),
    .blk_rec_valid   (blk_rec_valid),
    .blk_rec         (blk_rec),
    .tile_rec_valid  (tile_rec_valid),
    .tile_rec        (tile_rec),
    .tile_rec_last   (tile_rec_last),
    .rec_credit_take (rec_credit_take),
    .rec_credit_free (rec_credit_free),
    .rec_tdata       (rec_tdata),
    .rec_tvalid      (rec_tvalid),
    .rec_tready      (rec_tready),
    .rec_tlast       (rec_tlast),
    .rec_tuser       (rec_tuser)
  );

  logic unused_search;
  assign unused_search = &{1'b0, match_sad[11:0], enc_start, enc_last};

endmodule
