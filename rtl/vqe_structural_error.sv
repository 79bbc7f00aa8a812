// Structural error of a block from its source and encoded pixels.
module vqe_structural_error (
  input  logic         clk,
  input  logic         rst,
  input  logic         sw_valid,
  input  logic [4:0]   sw_pass,
  input  logic [3:0]   sw_row,
  input  logic [255:0] sw_word,
  output logic         se_done,     // one-cycle pulse, se_n valid from here
  output logic [15:0]  se_n         // held until the next block's result
);

  // COLUMN PAIR SELECT AND DIFFERENCES
  logic [2:0]        column_pair;
  logic [7:0]        source_even;
  logic [7:0]        source_odd;
  logic [7:0]        encoded_even;
  logic [7:0]        encoded_odd;
  logic signed [8:0] diff_even;
  logic signed [8:0] diff_odd;
  logic [9:0]        pair_source_sum;
  logic [9:0]        pair_encoded_sum;

  assign column_pair = sw_pass[2:0];
  assign source_even = sw_word[16*column_pair +: 8];
  assign source_odd = sw_word[16*column_pair + 8 +: 8];
  assign encoded_even = sw_word[128 + 16*column_pair +: 8];
  assign encoded_odd = sw_word[128 + 16*column_pair + 8 +: 8];
  assign diff_even = $signed({1'b0, source_even}) - $signed({1'b0, encoded_even});
  assign diff_odd = $signed({1'b0, source_odd}) - $signed({1'b0, encoded_odd});
  assign pair_source_sum = {2'b00, source_even} + {2'b00, source_odd};
  assign pair_encoded_sum = {2'b00, encoded_even} + {2'b00, encoded_odd};

  logic              a_valid;
  logic              a_first;
  logic              a_last;
  logic [1:0]        a_sub;
  logic [7:0]        a_source_even;
  logic [7:0]        a_source_odd;
  logic [7:0]        a_magnitude_even;
  logic [7:0]        a_magnitude_odd;
  logic signed [10:0] a_diff_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= sw_valid && (sw_pass < 5'd8);
    end
  end

  // Sub-block k = 2*(row >= 8) + (column >= 8). Its first word comes in pass 0 or
  // 4 at row 0 or 8, which restarts its sums.
  always_ff @(posedge clk) begin
    a_first <= (sw_pass[1:0] == 2'd0) && (sw_row[2:0] == 3'd0);
    a_last <= (sw_pass == 5'd7) && (sw_row == 4'd15);
    a_sub <= {sw_row[3], sw_pass[2]};
    a_source_even <= source_even;
    a_source_odd <= source_odd;
    a_magnitude_even <= diff_even[8] ? 8'(-diff_even) : diff_even[7:0];
    a_magnitude_odd <= diff_odd[8] ? 8'(-diff_odd) : diff_odd[7:0];
    a_diff_sum <= $signed({1'b0, pair_source_sum}) - $signed({1'b0, pair_encoded_sum});
  end

  // SQUARES
  logic              b_valid;
  logic              b_first;
  logic              b_last;
  logic [1:0]        b_sub;
  logic [16:0]       b_diff_squares;
  logic [16:0]       b_source_squares;
  logic signed [10:0] b_diff_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_first <= a_first;
    b_last <= a_last;
    b_sub <= a_sub;
    b_diff_squares <= 17'(a_magnitude_even * a_magnitude_even) + 17'(a_magnitude_odd * a_magnitude_odd);
    b_source_squares <= 17'(a_source_even * a_source_even) + 17'(a_source_odd * a_source_odd);
    b_diff_sum <= a_diff_sum;
  end

  // SUB-BLOCK SUMS
  logic signed [15:0] diff_sum [4];      // D_k
  logic [21:0]        diff_square_sum [4];   // Q_k
  logic [21:0]        source_square_sum [4]; // P_k
  logic               sums_complete;

  always_ff @(posedge clk) begin
    if (b_valid) begin
      if (b_first) begin
        diff_sum[b_sub] <= 16'(b_diff_sum);
        diff_square_sum[b_sub] <= 22'(b_diff_squares);
        source_square_sum[b_sub] <= 22'(b_source_squares);
      end else begin
        diff_sum[b_sub] <= diff_sum[b_sub] + 16'(b_diff_sum);
        diff_square_sum[b_sub] <= diff_square_sum[b_sub] + 22'(b_diff_squares);
        source_square_sum[b_sub] <= source_square_sum[b_sub] + 22'(b_source_squares);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_complete <= 1'b0;
    end else begin
      sums_complete <= b_valid && b_last;
    end
  end

  // SUB-BLOCK SEQUENCE
  // The four sub-blocks share one squarer for D_k^2, one per cycle.
  logic       finish_active;
  logic [1:0] finish_sub;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_active <= 1'b0;
      finish_sub <= 2'd0;
    end else if (sums_complete) begin
      finish_active <= 1'b1;
      finish_sub <= 2'd0;
    end else if (finish_active) begin
      finish_sub <= finish_sub + 2'd1;
      if (finish_sub == 2'd3) begin
        finish_active <= 1'b0;
      end
    end
  end

  // MEAN CORRECTION
  // |D_k| < 2^14 is squared as two 7-bit halves over two stages.
  logic        c_valid;
  logic        c_first;
  logic        c_last;
  logic [13:0] c_magnitude;
  logic [21:0] c_diff_square_sum;
  logic [21:0] c_source_square_sum;
  logic signed [15:0] selected_diff_sum;

  assign selected_diff_sum = diff_sum[finish_sub];

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= finish_active;
    end
  end

  always_ff @(posedge clk) begin
    c_first <= (finish_sub == 2'd0);
    c_last <= (finish_sub == 2'd3);
    c_magnitude <= selected_diff_sum[15] ? 14'(-selected_diff_sum) : selected_diff_sum[13:0];
    c_diff_square_sum <= diff_square_sum[finish_sub];
    c_source_square_sum <= source_square_sum[finish_sub];
  end

  logic [13:0] high_square;

  assign high_square = c_magnitude[13:7] * c_magnitude[13:7];

  logic        d_valid;
  logic        d_first;
  logic        d_last;
  logic [11:0] d_high_square;    // H^2 >> 2
  logic        d_high_odd;       // bit 0 of H^2; bit 1 of a square is always 0
  logic [13:0] d_cross;
  logic [7:0]  d_low_square_scaled;
  logic [21:0] d_diff_square_sum;
  logic [21:0] d_source_square_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_first <= c_first;
    d_last <= c_last;
    d_high_square <= 12'(high_square >> 2);
    d_high_odd <= c_magnitude[7];
    d_cross <= c_magnitude[13:7] * c_magnitude[6:0];
    d_low_square_scaled <= 8'(({7'd0, c_magnitude[6:0]} * {7'd0, c_magnitude[6:0]}) >> 6);
    d_diff_square_sum <= c_diff_square_sum;
    d_source_square_sum <= c_source_square_sum;
  end

  logic        e_valid;
  logic        e_first;
  logic        e_last;
  logic [21:0] e_mean_square;    // floor(D_k^2 / 64)
  logic [21:0] e_diff_square_sum;
  logic [21:0] e_source_square_sum;
  logic [21:0] scaled_square;

  // D^2 / 64 with D = 128H + L is 256H^2 + 4HL + floor(L^2 / 64).
  assign scaled_square = {d_high_square, 1'b0, d_high_odd, 8'd0} + {6'd0, d_cross, 2'd0} +
                         {14'd0, d_low_square_scaled};

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_first <= d_first;
    e_last <= d_last;
    e_mean_square <= scaled_square;
    e_diff_square_sum <= d_diff_square_sum;
    e_source_square_sum <= d_source_square_sum;
  end

  // BLOCK TOTALS
  logic        f_valid;
  logic        f_first;
  logic        f_last;
  logic [21:0] f_activity;       // A_k
  logic [21:0] f_source_square_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    f_first <= e_first;
    f_last <= e_last;
    f_activity <= e_diff_square_sum - e_mean_square;
    f_source_square_sum <= e_source_square_sum;
  end

  logic [23:0] activity_total;       // A
  logic [23:0] source_energy_total;  // P
  logic        totals_complete;

  always_ff @(posedge clk) begin
    if (f_valid) begin
      if (f_first) begin
        activity_total <= 24'(f_activity);
        source_energy_total <= 24'(f_source_square_sum);
      end else begin
        activity_total <= activity_total + 24'(f_activity);
        source_energy_total <= source_energy_total + 24'(f_source_square_sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      totals_complete <= 1'b0;
    end else begin
      totals_complete <= f_valid && f_last;
    end
  end

  // NORMALIZATION
  logic        divide_start;
  logic [23:0] divide_numerator;
  logic [25:0] divide_denominator;

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= totals_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (totals_complete) begin
      divide_numerator <= activity_total;
      divide_denominator <= 26'(activity_total) + 26'(source_energy_total) + 26'd1024;
    end
  end

  vqe_divider #(
    .WIDTH          (26),
    .QUOTIENT_WIDTH (16)
  ) u_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (divide_start),
    .numerator   ({2'd0, divide_numerator}),
    .denominator (divide_denominator),
    .done        (se_done),
    .quotient    (se_n)
  );

endmodule
