// Behavioural model of the fakeram7_64x256 macro for simulation.
module fakeram7_64x256 (
  output logic [255:0]   rd_out,
  input  logic [5:0]     addr_in,
  input  logic           we_in,
  input  logic [255:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [255:0] mem [64];

  // ONE-CYCLE ACCESS
  // A write replaces the whole word, unlike the kit model that ORs into it.
  // Read data holds while ce_in is low and shows the old word during a write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
