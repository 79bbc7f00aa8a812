// Tile SRAM cut out of the proof: both copies read the harness's shared word.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic unused_pins;

  assign rd_out = pooling_reset_proof.tile_read_data;
  assign unused_pins = &{1'b0, addr_in, we_in, wd_in, clk, ce_in};

endmodule
