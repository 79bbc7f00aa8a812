// Block, pass and row sequencing of the searches, fills and scoring handshakes.
module vqe_scheduler #(
  parameter int LANES = 17
) (
  input  logic       clk,
  input  logic       rst,

  // control registers
  input  logic       cfg_enable,
  input  logic       cfg_start_enable,
  input  logic       cfg_start,
  input  logic [7:0] cfg_width_m1,
  input  logic [7:0] cfg_height_m1,
  output logic       core_running,

  // input streams
  input  logic       win_tvalid,
  output logic       win_ready,
  input  logic       win_held_tlast,
  input  logic       win_held_tuser,
  input  logic       cur_tvalid,
  output logic       cur_ready,
  input  logic       cur_held_tlast,
  input  logic       cur_held_tuser,

  // window buffer
  output logic       win_read,
  output logic       win_read_encoded,
  output logic [4:0] win_read_row,
  output logic [3:0] win_left_sequence,
  output logic [2:0] win_right_slot,
  output logic       win_write,
  output logic       win_write_encoded,
  output logic [3:0] win_write_sequence,
  output logic [4:0] win_write_row,

  // block buffer
  output logic       bb_read,
  output logic [1:0] bb_read_slot,
  output logic [3:0] bb_read_row,
  output logic [4:0] bb_read_pass,
  output logic       bb_read_source,
  output logic       bb_write,
  output logic [1:0] bb_write_slot,
  output logic [3:0] bb_write_row,

  // aligner, two cycles after the read
  output logic       row_valid,
  output logic       row_encoded,
  output logic       row_swap,
  output logic       row_first,
  output logic [4:0] row_cycle,
  output logic [4:0] row_pass,

  // best match
  output logic       pass_capture,
  output logic       capture_last,
  output logic       capture_encoded,

  // clock gate enables for the next cycle
  output logic       lane_clock_next,
  output logic       aligner_clock_next,
  output logic       window_source_clock_next,
  output logic       window_encoded_clock_next,
  output logic       block_clock_next,
  output logic       scoring_clock_next,

  // scoring units
  output logic       blk_start,
  output logic [7:0] blk_col,
  output logic [7:0] blk_row,
  output logic       blk_frame_first,
  output logic       blk_frame_last,
  output logic       blk_tile_first,
  output logic       blk_tile_done,
  output logic       blk_left_present,
  output logic       blk_up_present,
  output logic       frame_latch,
  output logic       enc_start,
  output logic       enc_last,
  input  logic [2:0] rec_credit_free,
  output logic [1:0] rec_credit_take,

  // framing errors, two-cycle pulses
  output logic       err_win_tlast,
  output logic       err_cur_tlast,
  output logic       err_win_tuser,
  output logic       err_cur_tuser
);

  localparam int OFFSETS = 289;
  localparam int PASSES = (OFFSETS + LANES - 1) / LANES;
  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);
  localparam logic [5:0] SCORING_TAIL = 6'd48;

  // PASS TABLES
  function automatic logic [31:0][4:0] first_row_table();
    logic [31:0][4:0] table_value;
    table_value = '0;
    for (int p = 0; p < PASSES; p++) begin
      table_value[p] = 5'((p * LANES) / 17);
    end
    return table_value;
  endfunction

  function automatic logic [31:0][4:0] last_cycle_table();
    logic [31:0][4:0] table_value;
    int               last_offset;
    table_value = '0;
    for (int p = 0; p < PASSES; p++) begin
      last_offset = p * LANES + LANES - 1;
      if (last_offset > OFFSETS - 1) begin
        last_offset = OFFSETS - 1;
      end
      table_value[p] = 5'(15 + last_offset / 17 - (p * LANES) / 17);
    end
    return table_value;
  endfunction

  localparam logic [31:0][4:0] FIRST_ROW = first_row_table();
  localparam logic [31:0][4:0] LAST_CYCLE = last_cycle_table();

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    WAIT_ENC = 2'd1,
    BUBBLE   = 2'd2,
    READ     = 2'd3
  } mode_t;

  // STATE
  logic       started;
  mode_t      mode;
  logic       encoded;          // search type, 1 for the encoded search
  logic [4:0] pass;
  logic [4:0] cycle;
  logic [4:0] read_row;

  logic [7:0] col;              // block being searched or waiting
  logic [7:0] row;
  logic       frame_first;
  logic [4:0] left_sequence;    // strip sequence of the block's left strip
  logic [2:0] block_number;     // block count from START, slot = low two bits
  logic [7:0] width_m1;         // frame size latched at the latch point
  logic [7:0] height_m1;

  logic       flags_fresh;
  logic       source_ready;
  logic       encoded_ready;
  logic       rows_ready;
  logic       credits_ready;
  logic [4:0] source_needed;    // oldest source strip still needed
  logic [4:0] encoded_needed;

  logic       win_held;
  logic       fill_encoded;     // position of the held fill beat
  logic [4:0] fill_sequence;
  logic [4:0] fill_row;

  logic       cur_held;
  logic [3:0] accept_row;       // position of the next beat to accept
  logic [2:0] accept_block;
  logic [3:0] write_row;        // position of the held beat
  logic [2:0] write_block;
  logic [3:0] slot_tuser;
  logic [15:0] strip_tuser;

  logic [5:0] scoring_tail;

  // SIZE IN USE
  // The frame's first block is checked and started against the registers, and
  // the size is latched at the same edge as the weight tables.
  logic [7:0] size_width_m1;
  logic [7:0] size_height_m1;
  logic       last_col;
  logic       last_row;
  logic       block_tile_done;
  logic       block_frame_last;

  assign size_width_m1 = frame_first ? cfg_width_m1 : width_m1;
  assign size_height_m1 = frame_first ? cfg_height_m1 : height_m1;
  assign last_col = (col == size_width_m1);
  assign last_row = (row == size_height_m1);
  assign block_tile_done = ((row[1:0] == 2'd3) || last_row) && ((col[1:0] == 2'd3) || last_col);
  assign block_frame_last = last_col && last_row;

  // SEARCH SEQUENCE
  logic       pass_end;
  logic       search_end;
  logic       block_end;
  logic       need_bubble;
  logic       start_block;
  mode_t      mode_next;
  logic       encoded_next;
  logic [4:0] pass_next;
  logic [4:0] cycle_next;

  assign pass_end = (mode == READ) && (cycle == LAST_CYCLE[pass]);
  assign search_end = pass_end && (pass == LAST_PASS);
  assign block_end = search_end && encoded;

  // A beat held at a pass boundary gets one bubble cycle to reach the block
  // buffer. A beat taken in the boundary cycle itself waits for the next one.
  assign need_bubble = cur_held && !bb_write;

  assign start_block = (mode == IDLE) && flags_fresh && started && cfg_start_enable
                       && rows_ready && source_ready && credits_ready;

  always_comb begin
    mode_next = mode;
    encoded_next = encoded;
    pass_next = pass;
    cycle_next = cycle;
    case (mode)
      IDLE: begin
        if (start_block) begin
          mode_next = need_bubble ? BUBBLE : READ;
          encoded_next = 1'b0;
          pass_next = 5'd0;
          cycle_next = 5'd0;
        end
      end
      WAIT_ENC: begin
        if (encoded_ready) begin
          mode_next = need_bubble ? BUBBLE : READ;
        end
      end
      BUBBLE: begin
        mode_next = READ;
      end
      default: begin
        if (!pass_end) begin
          cycle_next = cycle + 5'd1;
        end else if (!search_end) begin
          mode_next = need_bubble ? BUBBLE : READ;
          pass_next = pass + 5'd1;
          cycle_next = 5'd0;
        end else if (!encoded) begin
          mode_next = !encoded_ready ? WAIT_ENC : need_bubble ? BUBBLE : READ;
          encoded_next = 1'b1;
          pass_next = 5'd0;
          cycle_next = 5'd0;
        end else begin
          mode_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= IDLE;
      encoded <= 1'b0;
      pass <= 5'd0;
      cycle <= 5'd0;
      read_row <= 5'd0;
    end else begin
      mode <= mode_next;
      encoded <= encoded_next;
      pass <= pass_next;
      cycle <= cycle_next;
      read_row <= FIRST_ROW[pass_next] + cycle_next;
    end
  end

  // BLOCK POSITION
  // Once a block has started, its frame's size is the latched one, whatever
  // the registers hold by then.
  logic       latched_last_col;
  logic       latched_last_row;
  logic [4:0] next_left_sequence;

  assign latched_last_col = (col == width_m1);
  assign latched_last_row = (row == height_m1);
  assign next_left_sequence = left_sequence + (latched_last_col ? 5'd2 : 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      col <= 8'd0;
      row <= 8'd0;
      frame_first <= 1'b1;
      left_sequence <= 5'd0;
      block_number <= 3'd0;
    end else if (block_end) begin
      col <= latched_last_col ? 8'd0 : col + 8'd1;
      row <= !latched_last_col ? row : latched_last_row ? 8'd0 : row + 8'd1;
      frame_first <= latched_last_col && latched_last_row;
      left_sequence <= next_left_sequence;
      block_number <= block_number + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      width_m1 <= 8'd0;
      height_m1 <= 8'd0;
    end else if (frame_latch) begin
      width_m1 <= cfg_width_m1;
      height_m1 <= cfg_height_m1;
    end
  end

  // START CONDITIONS
  // The flags are registered, so the first IDLE cycle after a block waits for
  // them to cover the new block. They only move towards ready while IDLE.
  logic [4:0] source_strips_done;
  logic [4:0] source_margin;
  logic [4:0] encoded_margin;
  logic [2:0] rows_margin;

  assign source_strips_done = fill_sequence + {4'd0, fill_encoded};
  assign source_margin = source_strips_done - left_sequence;
  assign encoded_margin = fill_sequence - left_sequence;
  assign rows_margin = write_block - block_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_fresh <= 1'b0;
      source_ready <= 1'b0;
      encoded_ready <= 1'b0;
      rows_ready <= 1'b0;
      credits_ready <= 1'b0;
    end else begin
      flags_fresh <= (mode == IDLE);
      source_ready <= (source_margin >= 5'd2);
      encoded_ready <= (encoded_margin >= 5'd2);
      rows_ready <= (rows_margin != 3'd0);
      // A frame's first block asks for two credits whatever its size, so a
      // size write just before the latch point cannot overdraw the queue.
      credits_ready <= (rec_credit_free >= ((block_tile_done || frame_first) ? 3'd2 : 3'd1));
    end
  end

  // STRIP SLOTS
  // Strip s may overwrite strip s-16 once no waiting or running search needs
  // it. After its source search a block needs source strips only from the next
  // block's left strip on.
  always_ff @(posedge clk) begin
    if (rst) begin
      source_needed <= 5'd0;
      encoded_needed <= 5'd0;
    end else begin
      source_needed <= ((mode != IDLE) && encoded) ? next_left_sequence : left_sequence;
      encoded_needed <= left_sequence;
    end
  end

  // RUN CONTROL
  logic started_next;
  logic run_next;

  assign started_next = started || cfg_start;
  assign run_next = started_next && (cfg_enable || (mode_next != IDLE));

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      core_running <= 1'b0;
    end else begin
      started <= started_next;
      core_running <= started && cfg_enable;
    end
  end

  // WINDOW FILL
  logic       win_accept;
  logic       win_held_next;
  logic       fill_encoded_next;
  logic [4:0] fill_sequence_next;
  logic [4:0] fill_row_next;
  logic [4:0] fill_margin;
  logic       fill_bank_busy;
  logic       win_write_next;
  logic       win_ready_next;

  assign win_accept = win_tvalid && win_ready;
  assign win_held_next = win_accept || (win_held && !win_write);

  always_comb begin
    fill_encoded_next = fill_encoded;
    fill_sequence_next = fill_sequence;
    fill_row_next = fill_row;
    if (win_write) begin
      fill_row_next = fill_row + 5'd1;
      if (fill_row == 5'd31) begin
        fill_encoded_next = !fill_encoded;
        if (fill_encoded) begin
          fill_sequence_next = fill_sequence + 5'd1;
        end
      end
    end
  end

  assign fill_margin = fill_sequence_next - (fill_encoded_next ? encoded_needed : source_needed);
  assign fill_bank_busy = (mode_next == READ) && (encoded_next == fill_encoded_next);
  assign win_write_next = win_held_next && (fill_margin < 5'd16) && !fill_bank_busy;
  assign win_ready_next = run_next && (!win_held_next || win_write_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      win_held <= 1'b0;
      win_write <= 1'b0;
      win_ready <= 1'b0;
      fill_encoded <= 1'b0;
      fill_sequence <= 5'd0;
      fill_row <= 5'd0;
    end else begin
      win_held <= win_held_next;
      win_write <= win_write_next;
      win_ready <= win_ready_next;
      fill_encoded <= fill_encoded_next;
      fill_sequence <= fill_sequence_next;
      fill_row <= fill_row_next;
    end
  end

  always_ff @(posedge clk) begin
    if (win_write && !fill_encoded && (fill_row == 5'd0)) begin
      strip_tuser[fill_sequence[3:0]] <= win_held_tuser;
    end
  end

  assign win_write_encoded = fill_encoded;
  assign win_write_sequence = fill_sequence[3:0];
  assign win_write_row = fill_row;

  // CURRENT BLOCKS
  // A block's slot is free from the cycle after its last search cycle, so the
  // ready for that cycle is computed from the block count after it. cur_tvalid
  // arrives late, so both outcomes of the handshake are prepared and it only
  // selects between them.
  logic       cur_accept;
  logic       cur_held_next;
  logic [3:0] accept_row_next;
  logic [2:0] accept_block_next;
  logic [2:0] block_number_next;
  logic [2:0] slots_if_held;
  logic [2:0] slots_if_taken;
  logic       slot_free_if_held;
  logic       slot_free_if_taken;
  logic       cur_write_if_held;
  logic       cur_ready_if_held;
  logic       cur_ready_if_taken;
  logic       cur_ready_next;

  assign block_number_next = block_number + {2'd0, block_end};
  assign slots_if_held = accept_block - block_number_next;
  assign slots_if_taken = accept_block + {2'd0, accept_row == 4'd15} - block_number_next;
  assign slot_free_if_held = (accept_row != 4'd0) || (slots_if_held < 3'd4);
  assign slot_free_if_taken = (accept_row != 4'd15) || (slots_if_taken < 3'd4);
  assign cur_write_if_held = cur_held && !bb_write && (mode_next != READ);
  assign cur_ready_if_held = run_next && (!(cur_held && !bb_write) || cur_write_if_held) && slot_free_if_held;
  assign cur_ready_if_taken = run_next && (mode_next != READ) && slot_free_if_taken;

  assign cur_accept = cur_tvalid && cur_ready;
  assign cur_held_next = cur_accept || (cur_held && !bb_write);
  assign accept_row_next = accept_row + {3'd0, cur_accept};
  assign accept_block_next = accept_block + {2'd0, cur_accept && (accept_row == 4'd15)};
  assign cur_ready_next = cur_accept ? cur_ready_if_taken : cur_ready_if_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_held <= 1'b0;
      bb_write <= 1'b0;
      cur_ready <= 1'b0;
      accept_row <= 4'd0;
      accept_block <= 3'd0;
      write_row <= 4'd0;
      write_block <= 3'd0;
    end else begin
      cur_held <= cur_held_next;
      bb_write <= cur_held_next && (mode_next != READ);
      cur_ready <= cur_ready_next;
      accept_row <= accept_row_next;
      accept_block <= accept_block_next;
      if (bb_write) begin
        write_row <= write_row + 4'd1;
        write_block <= write_block + {2'd0, write_row == 4'd15};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bb_write && (write_row == 4'd0)) begin
      slot_tuser[write_block[1:0]] <= cur_held_tuser;
    end
  end

  assign bb_write_slot = write_block[1:0];
  assign bb_write_row = write_row;

  // READ PORTS
  assign win_read = (mode == READ);
  assign win_read_encoded = encoded;
  assign win_read_row = read_row;
  assign win_left_sequence = left_sequence[3:0];
  assign win_right_slot = 3'((left_sequence[3:0] + 4'd1) >> 1);

  assign bb_read = (mode == READ) && !cycle[4];
  assign bb_read_slot = block_number[1:0];
  assign bb_read_row = cycle[3:0];
  assign bb_read_pass = pass;
  assign bb_read_source = !encoded;

  // READ PIPELINE TAGS
  // Read valid by age in cycles, for the aligner tags and the clock enables.
  localparam int LANE_DEPTH = (LANES == 17) ? 3 : 4;  // lane stages before the sum is final

  logic [LANE_DEPTH+2:1] read_age;
  logic [2:1] encoded_age;
  logic [2:1] swap_age;
  logic [2:1] first_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_age <= '0;
    end else begin
      read_age <= {read_age[LANE_DEPTH+1:1], mode == READ};
    end
  end

  always_ff @(posedge clk) begin
    encoded_age <= {encoded_age[1], encoded};
    swap_age <= {swap_age[1], left_sequence[0]};
    first_age <= {first_age[1], cycle == 5'd0};
  end

  assign row_valid = read_age[2];
  assign row_encoded = encoded_age[2];
  assign row_swap = swap_age[2];
  assign row_first = first_age[2];

  if (LANES == 17) begin : g_fixed_tags
    assign row_cycle = '0;
    assign row_pass = '0;
    assign lane_clock_next = read_age[3] || read_age[4] || read_age[5];
    assign aligner_clock_next = read_age[1] || read_age[2] || read_age[3];
  end else begin : g_mapped_tags
    logic [4:0] cycle_age [2:1];
    logic [4:0] pass_age [2:1];

    always_ff @(posedge clk) begin
      cycle_age[1] <= cycle;
      cycle_age[2] <= cycle_age[1];
      pass_age[1] <= pass;
      pass_age[2] <= pass_age[1];
    end

    assign row_cycle = cycle_age[2];
    assign row_pass = pass_age[2];

    // Mapped lanes load their pass select one cycle before the pass's first
    // row and have one stage more, and the aligner shifts the delayed block
    // rows one cycle longer.
    assign lane_clock_next = read_age[2] || read_age[3] || read_age[4] || read_age[5] || read_age[6];
    assign aligner_clock_next = read_age[1] || read_age[2] || read_age[3] || read_age[4];
  end

  assign window_source_clock_next = (mode == READ) && !encoded;
  assign window_encoded_clock_next = (mode == READ) && encoded;
  assign block_clock_next = bb_read;

  // PASS CAPTURE
  // A pass's lane sums are final after two cycles for the macro and its
  // register, one each for the aligner and the group copy, and the lane's own
  // stages. The pass tags are held until then.
  localparam int CAPTURE_AGE = 4 + LANE_DEPTH;

  logic [CAPTURE_AGE:1] end_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_age <= '0;
    end else begin
      end_age <= {end_age[CAPTURE_AGE-1:1], pass_end};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      capture_last <= (pass == LAST_PASS);
      capture_encoded <= encoded;
    end
  end

  assign pass_capture = end_age[CAPTURE_AGE];

  // BLOCK EVENTS
  logic blk_start_next;
  logic enc_start_next;

  assign blk_start_next = (mode_next == READ) && !encoded_next && (pass_next == 5'd0) && (cycle_next == 5'd0);
  assign enc_start_next = (mode_next == READ) && encoded_next && (pass_next == 5'd0) && (cycle_next == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_start <= 1'b0;
      enc_start <= 1'b0;
      enc_last <= 1'b0;
    end else begin
      blk_start <= blk_start_next;
      enc_start <= enc_start_next;
      enc_last <= (mode_next == READ) && encoded_next && (pass_next == LAST_PASS)
                  && (cycle_next == LAST_CYCLE[LAST_PASS]);
    end
  end

  assign frame_latch = blk_start && frame_first;
  assign rec_credit_take = blk_start ? (block_tile_done ? 2'd2 : 2'd1) : 2'd0;

  assign blk_col = col;
  assign blk_row = row;
  assign blk_frame_first = frame_first;
  assign blk_frame_last = block_frame_last;
  assign blk_tile_first = (col[1:0] == 2'd0) && (row[1:0] == 2'd0);
  assign blk_tile_done = block_tile_done;
  assign blk_left_present = (col != 8'd0);
  assign blk_up_present = (row != 8'd0);

  // SCORING CLOCK WINDOW
  // Open while a block is in flight and for 48 cycles after its last search
  // cycle, which covers the record, tile update and frame end.
  logic [5:0] scoring_tail_next;

  assign scoring_tail_next = block_end ? SCORING_TAIL : (scoring_tail != 6'd0) ? scoring_tail - 6'd1 : 6'd0;
  assign scoring_clock_next = (mode_next != IDLE) || (scoring_tail_next != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      scoring_tail <= 6'd0;
    end else begin
      scoring_tail <= scoring_tail_next;
    end
  end

  // FRAMING CHECKS
  // tlast is checked as each beat is written, tuser at the block's start.
  logic [3:0] error_event;
  logic [3:0] error_pulse;
  logic [3:0] error_pulse_last;

  assign error_event[0] = win_write && (win_held_tlast != (fill_row == 5'd31));
  assign error_event[1] = bb_write && (cur_held_tlast != (write_row == 4'd15));
  assign error_event[2] = blk_start && (strip_tuser[left_sequence[3:0]] != frame_first);
  assign error_event[3] = blk_start && (slot_tuser[block_number[1:0]] != frame_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_pulse <= '0;
      error_pulse_last <= '0;
    end else begin
      error_pulse <= error_event;
      error_pulse_last <= error_pulse;
    end
  end

  assign err_win_tlast = error_pulse[0] || error_pulse_last[0];
  assign err_cur_tlast = error_pulse[1] || error_pulse_last[1];
  assign err_win_tuser = error_pulse[2] || error_pulse_last[2];
  assign err_cur_tuser = error_pulse[3] || error_pulse_last[3];

endmodule
