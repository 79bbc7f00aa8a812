// Window row alignment and per-group distribution registers for the SAD lanes.
module vqe_aligner #(
  parameter int LANES = 17,
  parameter int GROUPS = 4
) (
  input  logic                     clk,                 // gated aligner clock
  input  logic                     rst,
  input  logic [127:0]             source_even_word,    // bank read registers
  input  logic [127:0]             source_odd_word,
  input  logic [127:0]             encoded_even_word,
  input  logic [127:0]             encoded_odd_word,
  input  logic [255:0]             block_word,          // block buffer read register
  input  logic                     row_valid,
  input  logic                     row_encoded,
  input  logic                     row_swap,            // left strip in the odd bank
  input  logic                     row_first,
  input  logic [4:0]               row_cycle,
  input  logic [4:0]               row_pass,
  output logic [GROUPS-1:0][255:0] group_window_row,
  output logic [GROUPS-1:0][127:0] group_block_row,
  output logic [GROUPS-1:0][127:0] group_block_row_1,
  output logic [GROUPS-1:0][127:0] group_block_row_2,
  output logic [GROUPS-1:0]        group_row_valid,
  output logic [GROUPS-1:0]        group_row_first,
  output logic [GROUPS-1:0][4:0]   group_row_cycle,
  output logic                     pass_load,
  output logic [4:0]               pass_index
);

  // LANE GROUPS
  function automatic int first_lane(int group);
    return (group * LANES + GROUPS - 1) / GROUPS;
  endfunction

  // With fixed offsets, group g reads window columns from its first lane's
  // offset to its last lane's offset plus 15; mapped lanes read all 32.
  function automatic bit column_used(int group, int column);
    if (LANES != 17) begin
      return 1'b1;
    end
    return (column >= first_lane(group)) && (column <= first_lane(group + 1) + 14);
  endfunction

  // STRIP ORDER AND FRAME SELECT
  logic [127:0] left_strip;
  logic [127:0] right_strip;
  logic [127:0] block_pixels;

  always_comb begin
    case ({row_encoded, row_swap})
      2'b00: begin
        left_strip = source_even_word;
        right_strip = source_odd_word;
      end
      2'b01: begin
        left_strip = source_odd_word;
        right_strip = source_even_word;
      end
      2'b10: begin
        left_strip = encoded_even_word;
        right_strip = encoded_odd_word;
      end
      default: begin
        left_strip = encoded_odd_word;
        right_strip = encoded_even_word;
      end
    endcase
  end

  assign block_pixels = row_encoded ? block_word[255:128] : block_word[127:0];

  // ALIGNED ROW
  logic [255:0] window_row;
  logic [127:0] block_row;
  logic         aligned_valid;
  logic         aligned_first;
  logic [4:0]   aligned_pass;

  always_ff @(posedge clk) begin
    window_row <= {right_strip, left_strip};
    block_row <= block_pixels;
  end

  if (LANES == 17) begin : g_fixed_pass
    assign aligned_pass = '0;

    logic unused_pass;
    assign unused_pass = &{1'b0, row_cycle, row_pass};
  end else begin : g_mapped_pass
    logic [4:0] aligned_cycle;

    always_ff @(posedge clk) begin
      aligned_cycle <= row_cycle;
      aligned_pass <= row_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
      aligned_first <= 1'b0;
    end else begin
      aligned_valid <= row_valid;
      aligned_first <= row_valid && row_first;
    end
  end

  assign pass_load = aligned_first;
  assign pass_index = aligned_pass;

  // GROUP COPIES
  // Each group gets its own registers so that no single net drives every lane.
  // They are equal by construction and must not be merged by synthesis.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar j = 0; j < 32; j++) begin : g_column
      if (column_used(g, j)) begin : g_copy
        always_ff @(posedge clk) begin
          group_window_row[g][8*j +: 8] <= window_row[8*j +: 8];
        end
      end else begin : g_unused
        assign group_window_row[g][8*j +: 8] = 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      group_block_row[g] <= block_row;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        group_row_valid[g] <= 1'b0;
        group_row_first[g] <= 1'b0;
      end else begin
        group_row_valid[g] <= aligned_valid;
        group_row_first[g] <= aligned_first;
      end
    end

    if (LANES == 17) begin : g_fixed
      assign group_block_row_1[g] = '0;
      assign group_block_row_2[g] = '0;
      assign group_row_cycle[g] = '0;
    end else begin : g_mapped
      // Lanes whose offset lies one or two window rows below the pass's
      // first row take the block row one or two cycles late.
      always_ff @(posedge clk) begin
        group_block_row_1[g] <= group_block_row[g];
        group_block_row_2[g] <= group_block_row_1[g];
        group_row_cycle[g] <= g_mapped_pass.aligned_cycle;
      end
    end
  end

endmodule
