// One SAD lane: sixteen absolute differences, an adder tree and an accumulator.
module vqe_sad_lane #(
  parameter int LANES = 17,
  parameter int INDEX = 0
) (
  input  logic         clk,            // gated lane clock
  input  logic         rst,
  input  logic [255:0] window_row,     // group copy, pixel j at [8j+7:8j]
  input  logic [127:0] block_row,      // group copy, tap 0
  input  logic [127:0] block_row_1,    // tap 1, mapped lanes only
  input  logic [127:0] block_row_2,    // tap 2, mapped lanes only
  input  logic         row_valid,
  input  logic         row_first,
  input  logic [4:0]   row_cycle,      // pass cycle of the row, mapped lanes only
  input  logic         pass_load,      // next pass begins one stage ahead, mapped lanes only
  input  logic [4:0]   pass_index,
  output logic [15:0]  sad
);

  localparam int OFFSETS = 289;
  localparam int PASSES = (OFFSETS + LANES - 1) / LANES;

  // OFFSET TABLE
  // Per pass of a mapped lane: bit 7 active, bits 6:5 row tap, bits 4:0 window column.
  function automatic logic [31:0][7:0] mapping_table();
    logic [31:0][7:0] table_value;
    int               offset;
    int               first_row;
    table_value = '0;
    for (int p = 0; p < PASSES; p++) begin
      offset = p * LANES + INDEX;
      first_row = (p * LANES) / 17;
      if (offset < OFFSETS) begin
        table_value[p][7] = 1'b1;
        table_value[p][6:5] = 2'(offset / 17 - first_row);
        table_value[p][4:0] = 5'(offset % 17);
      end
    end
    return table_value;
  endfunction

  // PIXEL SELECT
  logic [127:0] window_pixels;
  logic [127:0] block_pixels;
  logic         row_take;
  logic         row_take_first;

  if (LANES == 17) begin : g_fixed
    // Lane i owns horizontal offset i and every pass is one vertical offset, so
    // the columns are wired and no select is built.
    assign window_pixels = window_row[8*INDEX +: 128];
    assign block_pixels = block_row;
    assign row_take = row_valid;
    assign row_take_first = row_first;

    logic unused_mapping;
    assign unused_mapping = &{1'b0, window_row, block_row_1, block_row_2, row_cycle, pass_load, pass_index};
  end else begin : g_mapped
    // The column and tap select fill a stage of their own, which puts one more
    // cycle into these lanes.
    localparam logic [31:0][7:0] MAPPING = mapping_table();

    logic [4:0]   column;
    logic [1:0]   tap;
    logic         active;
    logic [127:0] tap_row;
    logic [5:0]   cycle_from_tap;

    always_ff @(posedge clk) begin
      if (rst) begin
        active <= 1'b0;
        tap <= 2'd0;
        column <= 5'd0;
      end else if (pass_load) begin
        active <= MAPPING[pass_index][7];
        tap <= MAPPING[pass_index][6:5];
        column <= MAPPING[pass_index][4:0];
      end
    end

    always_comb begin
      case (tap)
        2'd1:    tap_row = block_row_1;
        2'd2:    tap_row = block_row_2;
        default: tap_row = block_row;
      endcase
    end

    always_ff @(posedge clk) begin
      window_pixels <= 128'(window_row >> {column, 3'b000});
      block_pixels <= tap_row;
    end

    // A lane with tap j takes pass cycles j to j+15.
    assign cycle_from_tap = {1'b0, row_cycle} - {4'd0, tap};

    always_ff @(posedge clk) begin
      if (rst) begin
        row_take <= 1'b0;
        row_take_first <= 1'b0;
      end else begin
        row_take <= row_valid && active && !cycle_from_tap[5] && !cycle_from_tap[4];
        row_take_first <= row_valid && active && (cycle_from_tap == 6'd0);
      end
    end

    logic unused_first;
    assign unused_first = &{1'b0, row_first};
  end

  // ABSOLUTE DIFFERENCES
  logic [7:0] difference [16];
  logic       valid_a;
  logic       first_a;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 16; x++) begin
      if (block_pixels[8*x +: 8] >= window_pixels[8*x +: 8]) begin
        difference[x] <= block_pixels[8*x +: 8] - window_pixels[8*x +: 8];
      end else begin
        difference[x] <= window_pixels[8*x +: 8] - block_pixels[8*x +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
      first_a <= 1'b0;
    end else begin
      valid_a <= row_take;
      first_a <= row_take_first;
    end
  end

  // ADDER TREE
  logic [11:0] row_total;
  logic [11:0] row_sum;
  logic        valid_b;
  logic        first_b;

  always_comb begin
    row_total = '0;
    for (int x = 0; x < 16; x++) begin
      row_total = row_total + 12'(difference[x]);
    end
  end

  always_ff @(posedge clk) begin
    row_sum <= row_total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_b <= 1'b0;
      first_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
      first_b <= first_a;
    end
  end

  // ACCUMULATOR
  // The sum holds after the pass's last row until the next pass's first row
  // loads it, which gives the best match one cycle to take it.
  always_ff @(posedge clk) begin
    if (valid_b) begin
      if (first_b) begin
        sad <= 16'(row_sum);
      end else begin
        sad <= sad + 16'(row_sum);
      end
    end
  end

endmodule
