// Frame counter and frame cycle count for the status registers.
module vqe_frame_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_latch,
  input  logic        frame_done,
  output logic [31:0] frame_count,
  output logic [31:0] frame_cycles
);

  // FRAME END
  logic frame_done_seen;
  logic frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done_seen <= 1'b0;
    end else begin
      frame_done_seen <= frame_done;
    end
  end

  assign frame_end = frame_done && !frame_done_seen;

  // CYCLE COUNTS
  // The next frame is latched when its first block starts, which can be before
  // the last records of the previous frame leave, so two counts run at once.
  logic        open_active;
  logic [31:0] open_cycles;
  logic        next_active;
  logic [31:0] next_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_active <= 1'b0;
      open_cycles <= 32'd0;
      next_active <= 1'b0;
      next_cycles <= 32'd0;
      frame_count <= 32'd0;
      frame_cycles <= 32'd0;
    end else if (frame_end) begin
      frame_count <= frame_count + 32'd1;
      frame_cycles <= open_cycles;
      if (next_active) begin
        open_cycles <= next_cycles + 32'd1;
        next_active <= frame_latch;
        next_cycles <= 32'd1;
      end else begin
        open_active <= frame_latch;
        open_cycles <= 32'd1;
      end
    end else begin
      if (open_active) begin
        open_cycles <= open_cycles + 32'd1;
      end
      if (next_active) begin
        next_cycles <= next_cycles + 32'd1;
      end
      if (frame_latch && !open_active) begin
        open_active <= 1'b1;
        open_cycles <= 32'd1;
      end else if (frame_latch) begin
        next_active <= 1'b1;
        next_cycles <= 32'd1;
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst) begin
      assert (!frame_end || open_active);
      assert (!(frame_latch && next_active) || frame_end);
    end
  end

endmodule
