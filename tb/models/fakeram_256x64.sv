// Behavioural model of the fakeram_256x64 macro for simulation.
module fakeram_256x64 (
  output logic [63:0]    rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [63:0]    wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [63:0] mem [256];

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
