// Stream input register on its own gated clock.
module vqe_input_register #(
  parameter int WIDTH = 128
) (
  input  logic             clk,     // gated, open while the stream is ready
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
