// AXI4-Lite register bank of the control domain.
module vqe_axil_regs #(
  parameter int LANES = 17
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst,     // the core domain's reset, read at control edges
  input  logic         test_enable,
  input  logic [11:0]  axil_awaddr,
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
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic         irq,
  output logic         cfg_enable,
  output logic         cfg_start_enable,
  output logic         cfg_start,
  output logic [7:0]   cfg_width_m1,
  output logic [7:0]   cfg_height_m1,
  output logic [127:0] cfg_coh,
  output logic [127:0] cfg_mask,
  input  logic         core_running,
  input  logic         frame_done,
  input  logic [31:0]  frame_score,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  frame_cycles,
  input  logic         err_win_tlast,
  input  logic         err_cur_tlast,
  input  logic         err_win_tuser,
  input  logic         err_cur_tuser
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_COMMAND = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_FRAME_SIZE = 10'h004;
  localparam logic [9:0] ADDR_FRAME_SCORE = 10'h010;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h011;
  localparam logic [9:0] ADDR_FRAME_CYCLES = 10'h012;
  localparam logic [9:0] ADDR_ID = 10'h03f;

  // WRITE ADDRESS AND DATA
  // AW and W are taken independently and held. The write commits one cycle
  // after both are held, which lets the commit flop open the clock gate of the
  // configuration registers one cycle early.
  logic       aw_full;
  logic [9:0] write_word;
  logic       w_full;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic       commit;
  logic       b_valid;
  logic       b_error;
  logic [1:0] unused_write_byte;
  logic [1:0] unused_read_byte;

  assign unused_write_byte = axil_awaddr[1:0];
  assign unused_read_byte = axil_araddr[1:0];

  assign axil_awready = !aw_full && !rst;
  assign axil_wready = !w_full && !rst;
  assign axil_bvalid = b_valid && !rst;
  assign axil_bresp = b_error ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge clk) begin
    if (axil_awvalid && axil_awready) begin
      write_word <= axil_awaddr[11:2];
    end
    if (axil_wvalid && axil_wready) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // WRITE DECODE
  logic write_ctrl;
  logic write_command;
  logic write_status;
  logic write_frame_size;
  logic write_coh;
  logic write_mask;
  logic write_mapped;

  assign write_ctrl = (write_word == ADDR_CTRL);
  assign write_command = (write_word == ADDR_COMMAND);
  assign write_status = (write_word == ADDR_STATUS);
  assign write_frame_size = (write_word == ADDR_FRAME_SIZE);
  assign write_coh = (write_word[9:2] == 8'h02);     // 0x020..0x02C
  assign write_mask = (write_word[9:2] == 8'h03);    // 0x030..0x03C
  assign write_mapped = write_ctrl || write_command || write_status || write_frame_size ||
                        write_coh || write_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      commit <= 1'b0;
      b_valid <= 1'b0;
      b_error <= 1'b0;
    end else begin
      commit <= aw_full && w_full && !commit && !b_valid;
      if (commit) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
        b_valid <= 1'b1;
        b_error <= !write_mapped;
      end else begin
        if (axil_awvalid && axil_awready) begin
          aw_full <= 1'b1;
        end
        if (axil_wvalid && axil_wready) begin
          w_full <= 1'b1;
        end
        if (axil_bvalid && axil_bready) begin
          b_valid <= 1'b0;
        end
      end
    end
  end

  // CONFIGURATION REGISTERS
  // These change only at a commit or in reset, so they sit behind their own
  // clock gate, open in exactly those cycles.
  logic config_clk;

  vqe_clock_gate u_cg_config (
    .clk         (clk),
    .enable      (commit || rst),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  // ENABLE CLEARED AT THE NEXT CONTROL EDGE
  // The scheduler's start condition must see a clear of ENABLE in the commit's own
  // cycle, so that no block starts at the edge where ENABLE falls. A commit is known
  // one cycle ahead, so the clear is registered then. Taken from the commit and the
  // write registers directly, it would miss the core edge in mid control cycle.
  logic enable_clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_clearing <= 1'b0;
    end else begin
      enable_clearing <= aw_full && w_full && !commit && !b_valid && write_ctrl && write_strobe[0]
                         && !write_data[0];
    end
  end

  assign cfg_start_enable = cfg_enable && !enable_clearing && !rst;

  logic       frame_irq_enable;
  logic       error_irq_enable;
  logic [7:0] coh_table [16];
  logic [7:0] mask_table [16];

  // CTRL is cleared by the control reset. FRAME_SIZE and the weight tables are
  // cleared only at an edge where both domains are in reset, as at power-up, so a
  // control reset alone leaves the frame configuration that software set in force
  // at the next latch point. At power-up both resets are asserted together at one
  // control edge at least (Dravite-VQE interface, section Power-up).
  logic power_up_rst;

  assign power_up_rst = rst && core_rst;

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      frame_irq_enable <= 1'b0;
      error_irq_enable <= 1'b0;
    end else if (commit && write_ctrl && write_strobe[0]) begin
      cfg_enable <= write_data[0];
      frame_irq_enable <= write_data[1];
      error_irq_enable <= write_data[2];
    end
  end

  always_ff @(posedge config_clk) begin
    if (power_up_rst) begin
      cfg_width_m1 <= 8'd239;
      cfg_height_m1 <= 8'd134;
      for (int k = 0; k < 16; k++) begin
        coh_table[k] <= 8'(64 + 8 * k);
        mask_table[k] <= 8'(64 - 3 * k);
      end
    end else if (commit) begin
      if (write_frame_size && write_strobe[0]) begin
        cfg_width_m1 <= write_data[7:0];
      end
      if (write_frame_size && write_strobe[2]) begin
        cfg_height_m1 <= write_data[23:16];
      end
      for (int b = 0; b < 4; b++) begin
        if (write_coh && write_strobe[b]) begin
          coh_table[{write_word[1:0], 2'(b)}] <= write_data[8*b +: 8];
        end
        if (write_mask && write_strobe[b]) begin
          mask_table[{write_word[1:0], 2'(b)}] <= write_data[8*b +: 8];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      cfg_coh[8*k +: 8] = coh_table[k];
      cfg_mask[8*k +: 8] = mask_table[k];
    end
  end

  // COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_start <= 1'b0;
    end else begin
      cfg_start <= commit && write_command && write_strobe[0] && write_data[0];
    end
  end

  // STATUS
  // Core pulses last two core cycles and so span exactly one control edge. A
  // new event wins over a write-one-to-clear in the same cycle.
  logic       frame_done_flag;
  logic [3:0] error_flags;    // cur_tuser, win_tuser, cur_tlast, win_tlast
  logic       clear_frame_done;
  logic [3:0] clear_errors;

  assign clear_frame_done = commit && write_status && write_strobe[0] && write_data[1];
  assign clear_errors = (commit && write_status && write_strobe[0]) ? write_data[7:4] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done_flag <= 1'b0;
      error_flags <= 4'd0;
    end else begin
      frame_done_flag <= (frame_done_flag && !clear_frame_done) || frame_done;
      error_flags <= (error_flags & ~clear_errors) |
                     {err_cur_tuser, err_win_tuser, err_cur_tlast, err_win_tlast};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= (frame_done_flag && frame_irq_enable) || ((error_flags != 4'd0) && error_irq_enable);
    end
  end

  // METAL REVISION
  logic [7:0] metal_revision;

  vqe_metal_revision u_metal_revision (
    .revision (metal_revision)
  );

  // READ
  // Read data is taken at the AR handshake edge, so a write committing at the
  // same edge is not yet visible.
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        r_valid;
  logic [31:0] r_data;
  logic        r_error;

  assign read_word = axil_araddr[11:2];
  assign axil_arready = !r_valid && !rst;
  assign axil_rvalid = r_valid && !rst;
  assign axil_rdata = r_data;
  assign axil_rresp = r_error ? RESP_SLVERR : RESP_OKAY;

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    if (read_word[9:2] == 8'h02) begin
      read_value = {coh_table[{read_word[1:0], 2'd3}], coh_table[{read_word[1:0], 2'd2}],
                    coh_table[{read_word[1:0], 2'd1}], coh_table[{read_word[1:0], 2'd0}]};
    end else if (read_word[9:2] == 8'h03) begin
      read_value = {mask_table[{read_word[1:0], 2'd3}], mask_table[{read_word[1:0], 2'd2}],
                    mask_table[{read_word[1:0], 2'd1}], mask_table[{read_word[1:0], 2'd0}]};
    end else begin
      case (read_word)
        ADDR_CTRL: read_value = {29'd0, error_irq_enable, frame_irq_enable, cfg_enable};
        ADDR_COMMAND: read_value = 32'd0;
        ADDR_STATUS: read_value = {24'd0, error_flags, 2'd0, frame_done_flag, core_running};
        ADDR_FRAME_SIZE: read_value = {8'd0, cfg_height_m1, 8'd0, cfg_width_m1};
        ADDR_FRAME_SCORE: read_value = frame_score;
        ADDR_FRAME_COUNT: read_value = frame_count;
        ADDR_FRAME_CYCLES: read_value = frame_cycles;
        ADDR_ID: read_value = {16'h5651, metal_revision, 8'(LANES)};
        default: read_mapped = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      r_error <= 1'b0;
      r_data <= 32'd0;
    end else if (axil_arvalid && axil_arready) begin
      r_valid <= 1'b1;
      r_error <= !read_mapped;
      r_data <= read_value;
    end else if (axil_rvalid && axil_rready) begin
      r_valid <= 1'b0;
    end
  end

endmodule
