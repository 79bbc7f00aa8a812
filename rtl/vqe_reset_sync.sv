// Two-flop synchronizer that turns a reset pin into the domain reset.
module vqe_reset_sync (
  input  logic clk,
  input  logic rst_n,   // reset pin, active low, sampled as data
  output logic rst      // domain reset, active high
);

  logic sync_first;
  logic sync_second;

  // PIN SAMPLING
  // The pin is plain data to both flops, so assertion and release are both
  // clocked and the logic behind sees rst change only at an edge.
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_second <= sync_first;
  end

  assign rst = ~sync_second;

endmodule
