// Serial restoring divider giving the fraction numerator / denominator.
module vqe_divider #(
  parameter int WIDTH = 26,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [WIDTH-1:0]          numerator,     // must be below denominator
  input  logic [WIDTH-1:0]          denominator,
  output logic                      done,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic                   busy;
  logic [COUNT_WIDTH-1:0] remaining;
  logic [WIDTH-1:0]       remainder;
  logic [WIDTH-1:0]       divisor;
  logic [WIDTH:0]         shifted;
  logic [WIDTH+1:0]       trial;
  logic                   fits;

  // ONE QUOTIENT BIT PER CYCLE
  assign shifted = {remainder, 1'b0};
  assign trial = {1'b0, shifted} - {2'b00, divisor};
  assign fits = ~trial[WIDTH+1];

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      remaining <= '0;
      done <= 1'b0;
    end else begin
      done <= busy && (remaining == COUNT_WIDTH'(1));
      if (start) begin
        busy <= 1'b1;
        remaining <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      end else if (busy) begin
        remaining <= remaining - 1'b1;
        if (remaining == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator;
      divisor <= denominator;
    end else if (busy) begin
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
      if (fits) begin
        remainder <= trial[WIDTH-1:0];
      end else begin
        remainder <= shifted[WIDTH-1:0];
      end
    end
  end

  // The quotient stays exact only while each partial remainder is below the
  // divisor, which holds from the first step when numerator < denominator.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!start || (numerator < denominator));
    end
  end

endmodule
