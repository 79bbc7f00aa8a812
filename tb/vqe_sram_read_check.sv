// SRAM read data is taken only in the cycle after an enabled read edge of its macro.
module vqe_sram_read_check #(
  parameter string NAME = "",
  parameter string MACRO = ""
) (
  input logic         core_clk,
  input logic         rst,         // synchronized core reset
  input logic         macro_clk,   // the macro's own clock pin
  input logic         ce,
  input logic         we,
  input logic         take_clk,    // clock of the register that takes the read data
  input logic         take,        // the register loads the read data at this edge
  input logic         discard,     // that load is not used, so it needs no read
  input logic [255:0] held         // the register's contents, or 0 where it loads at every edge
);

  // MACRO EDGES
  // The gated clock and the taking register's clock rise in the time step of
  // their core_clk edge, so both processes below read the counters as they
  // were before that edge.
  longint cycle = 0;
  longint edge_cycle = -2;
  logic   edge_read = 1'b0;
  longint reads = 0;
  longint takes = 0;
  longint discarded = 0;
  longint reset_edges = 0;
  longint late = 0;
  longint stray = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge macro_clk) begin
    edge_cycle <= cycle;
    edge_read <= ce && !we;
    if ((ce === 1'b1) && (we === 1'b0)) begin
      reads <= reads + 1;
    end
  end

  // TAKES
  // Edges forced open by the core reset, or before it has settled, load
  // whatever the macro drives, and nothing uses it, so they are counted apart
  // and not checked.
  always @(posedge take_clk) begin
    if (rst !== 1'b0) begin
      if (take !== 1'b0) begin
        reset_edges <= reset_edges + 1;
      end
    end else if ((take !== 1'b0) && (discard === 1'b1)) begin
      discarded <= discarded + 1;
    end else if (take !== 1'b0) begin
      takes <= takes + 1;
      if ((edge_read !== 1'b1) || (edge_cycle != cycle - 1)) begin
        late <= late + 1;
        if (edge_cycle < 0) begin
          $error("SRAM READ LATE %s (%s): read data taken in cycle %0d before any edge of the macro",
                 NAME, MACRO, cycle);
        end else if (edge_read === 1'b1) begin
          $error("SRAM READ LATE %s (%s): read data taken in cycle %0d, last macro edge in cycle %0d was a read",
                 NAME, MACRO, cycle, edge_cycle);
        end else begin
          $error("SRAM READ LATE %s (%s): read data taken in cycle %0d, last macro edge in cycle %0d was a write",
                 NAME, MACRO, cycle, edge_cycle);
        end
      end
    end
  end

  // STRAY LOADS
  // The register must not change at an edge without its load condition, or the
  // take condition above misses a load. A change at an edge shows at the next
  // one, where the register is sampled before its update.
  logic [255:0] held_before;
  logic         take_before = 1'b1;
  longint       take_cycle = 0;

  always @(posedge take_clk) begin
    if ((take_before === 1'b0) && (held !== held_before)) begin
      stray <= stray + 1;
      $error("SRAM READ STRAY %s (%s): register loaded in cycle %0d without its load condition",
             NAME, MACRO, take_cycle);
    end
    held_before <= held;
    take_before <= (rst === 1'b0) ? take : 1'bx;
    take_cycle <= cycle;
  end

  // SUMMARY
  // A checker that saw reads but no take has checked nothing, so it fails.
  final begin
    $display("SRAM READ CHECK %s (%s): %0d reads, %0d takes, %0d late, %0d stray, %0d discarded, %0d reset edges",
             NAME, MACRO, reads, takes, late, stray, discarded, reset_edges);
    if ((reads > 0) && (takes == 0)) begin
      $error("SRAM READ UNCHECKED %s (%s): %0d reads and no take", NAME, MACRO, reads);
    end
  end

endmodule

// WINDOW BANKS
// Each read register is clocked only after a read of its frame.
bind dravite_vqe vqe_sram_read_check #(.NAME("window bank S0"), .MACRO("fakeram_256x128")) u_sram_read_check_s0 (
  .core_clk  (core_clk),
  .rst       (core_rst),
  .macro_clk (u_window_buffer.u_bank_s0.sram_clk),
  .ce        (u_window_buffer.u_bank_s0.ce),
  .we        (u_window_buffer.u_bank_s0.we),
  .take_clk  (u_window_buffer.source_read_clk),
  .take      (1'b1),
  .discard   (1'b0),
  .held      ('0)
);

bind dravite_vqe vqe_sram_read_check #(.NAME("window bank S1"), .MACRO("fakeram_256x128")) u_sram_read_check_s1 (
  .core_clk  (core_clk),
  .rst       (core_rst),
  .macro_clk (u_window_buffer.u_bank_s1.sram_clk),
  .ce        (u_window_buffer.u_bank_s1.ce),
  .we        (u_window_buffer.u_bank_s1.we),
  .take_clk  (u_window_buffer.source_read_clk),
  .take      (1'b1),
  .discard   (1'b0),
  .held      ('0)
);

bind dravite_vqe vqe_sram_read_check #(.NAME("window bank E0"), .MACRO("fakeram_256x128")) u_sram_read_check_e0 (
  .core_clk  (core_clk),
  .rst       (core_rst),
  .macro_clk (u_window_buffer.u_bank_e0.sram_clk),
  .ce        (u_window_buffer.u_bank_e0.ce),
  .we        (u_window_buffer.u_bank_e0.we),
  .take_clk  (u_window_buffer.encoded_read_clk),
  .take      (1'b1),
  .discard   (1'b0),
  .held      ('0)
);

bind dravite_vqe vqe_sram_read_check #(.NAME("window bank E1"), .MACRO("fakeram_256x128")) u_sram_read_check_e1 (
  .core_clk  (core_clk),
  .rst       (core_rst),
  .macro_clk (u_window_buffer.u_bank_e1.sram_clk),
  .ce        (u_window_buffer.u_bank_e1.ce),
  .we        (u_window_buffer.u_bank_e1.we),
  .take_clk  (u_window_buffer.encoded_read_clk),
  .take      (1'b1),
  .discard   (1'b0),
  .held      ('0)
);

// BLOCK BUFFER
bind dravite_vqe vqe_sram_read_check #(.NAME("block buffer"), .MACRO("fakeram7_64x256")) u_sram_read_check_block (
  .core_clk  (core_clk),
  .rst       (core_rst),
  .macro_clk (u_block_buffer.u_sram.sram_clk),
  .ce        (u_block_buffer.u_sram.ce),
  .we        (u_block_buffer.u_sram.we),
  .take_clk  (u_block_buffer.read_clk),
  .take      (1'b1),
  .discard   (1'b0),
  .held      ('0)
);

// ROW-ABOVE BUFFER
// The upper neighbour's vector is loaded at the unit's edges with up_read_pending.
bind dravite_vqe vqe_sram_read_check #(.NAME("row-above buffer"), .MACRO("fakeram_256x64")) u_sram_read_check_row_above (
  .core_clk  (core_clk),
  .rst       (core_rst),
  .macro_clk (u_weighting.u_row_above.sram_clk),
  .ce        (u_weighting.u_row_above.ce),
  .we        (u_weighting.u_row_above.we),
  .take_clk  (u_weighting.clk),
  .take      (u_weighting.up_read_pending),
  .discard   (1'b0),
  .held      (256'({u_weighting.up_y, u_weighting.up_x}))
);

// TILE BUFFER
// The read stage loads the entry with every block record, but the first block
// of a tile reads nothing and its update starts from 0, so that load is
// discarded.
bind dravite_vqe vqe_sram_read_check #(.NAME("tile buffer"), .MACRO("fakeram7_128x64")) u_sram_read_check_tile (
  .core_clk  (core_clk),
  .rst       (core_rst),
  .macro_clk (u_pooling.u_tile.sram_clk),
  .ce        (u_pooling.u_tile.ce),
  .we        (u_pooling.u_tile.we),
  .take_clk  (u_pooling.clk),
  .take      (u_pooling.read_valid),
  .discard   (u_pooling.read_first),
  .held      (256'({u_pooling.previous_count, u_pooling.previous_sum}))
);
