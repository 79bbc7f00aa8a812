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
  logic [255:0] last_read;

  // ONE-CYCLE ACCESS
  // A write replaces the whole word, unlike the kit model that ORs into it.
  // A write also reads the old word. After an edge with ce_in low the read data
  // is undefined, so the model drives the inverse of the last word read, which
  // a two-state simulator cannot mistake for data still held from that read.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      last_read <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= ~last_read;
    end
  end

endmodule
