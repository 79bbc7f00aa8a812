// Behavioural model of the fakeram_256x128 macro for simulation.
`include "tb/vqe_sram_activity.svh"  // path from the project's root, where every build runs

module fakeram_256x128 (
  output logic [127:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [127:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [127:0] mem [256];
  logic [127:0] last_read;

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

  // ACCESS COUNT
  // Each enabled edge is counted for the testbench's checks of the SRAM schedule.
  int activity_index;

  initial begin
    activity_index = vqe_sram_activity::add("fakeram_256x128", $sformatf("%m"));
  end

  always @(posedge clk) begin
    if (ce_in) begin
      vqe_sram_activity::access(activity_index, we_in);
    end
  end

endmodule
