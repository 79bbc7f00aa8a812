// Single-port 256 x 64 SRAM wrapper with its own clock gate, read data unregistered.
module vqe_sram_256x64 (
  input  logic           clk,           // free-running core clock
  input  logic           test_enable,   // scan_en
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [63:0]    wdata,
  output logic [63:0]    rdata          // valid in the cycle after a read
);

  // CLOCK GATE
  // The macro sees a clock edge only where ce is high. Its read data then holds
  // after a read until the next access, but it is taken only in the cycle after
  // the read, as with an ungated clock.
  logic sram_clk;

  vqe_clock_gate u_cg_sram (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  // MACRO
  fakeram_256x64 u_sram (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
