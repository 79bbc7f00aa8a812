// Chip-side top with one dravite_vqe block, for reading back its hand-off views.
module readback_top (
  core_clk,
  core_rst_n,
  ctrl_clk,
  ctrl_rst_n,
  win_tdata,
  win_tvalid,
  win_tready,
  win_tlast,
  win_tuser,
  cur_tdata,
  cur_tvalid,
  cur_tready,
  cur_tlast,
  cur_tuser,
  rec_tdata,
  rec_tvalid,
  rec_tready,
  rec_tlast,
  rec_tuser,
  axil_awaddr,
  axil_awprot,
  axil_awvalid,
  axil_awready,
  axil_wdata,
  axil_wstrb,
  axil_wvalid,
  axil_wready,
  axil_bresp,
  axil_bvalid,
  axil_bready,
  axil_araddr,
  axil_arprot,
  axil_arvalid,
  axil_arready,
  axil_rdata,
  axil_rresp,
  axil_rvalid,
  axil_rready,
  irq,
  scan_en,
  scan_in,
  scan_out
);

  // CLOCKS AND RESETS
  input          core_clk;
  input          core_rst_n;
  input          ctrl_clk;
  input          ctrl_rst_n;

  // WINDOW FILL
  input  [127:0] win_tdata;
  input          win_tvalid;
  output         win_tready;
  input          win_tlast;
  input  [0:0]   win_tuser;

  // CURRENT BLOCKS
  input  [255:0] cur_tdata;
  input          cur_tvalid;
  output         cur_tready;
  input          cur_tlast;
  input  [0:0]   cur_tuser;

  // BLOCK RECORDS
  output [63:0]  rec_tdata;
  output         rec_tvalid;
  input          rec_tready;
  output         rec_tlast;
  output [0:0]   rec_tuser;

  // REGISTERS
  input  [11:0]  axil_awaddr;
  input  [2:0]   axil_awprot;
  input          axil_awvalid;
  output         axil_awready;
  input  [31:0]  axil_wdata;
  input  [3:0]   axil_wstrb;
  input          axil_wvalid;
  output         axil_wready;
  output [1:0]   axil_bresp;
  output         axil_bvalid;
  input          axil_bready;
  input  [11:0]  axil_araddr;
  input  [2:0]   axil_arprot;
  input          axil_arvalid;
  output         axil_arready;
  output [31:0]  axil_rdata;
  output [1:0]   axil_rresp;
  output         axil_rvalid;
  input          axil_rready;
  output         irq;

  // SCAN
  input          scan_en;
  input  [15:0]  scan_in;
  output [15:0]  scan_out;

  dravite_vqe u_engine (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .win_tdata(win_tdata),
    .win_tvalid(win_tvalid),
    .win_tready(win_tready),
    .win_tlast(win_tlast),
    .win_tuser(win_tuser),
    .cur_tdata(cur_tdata),
    .cur_tvalid(cur_tvalid),
    .cur_tready(cur_tready),
    .cur_tlast(cur_tlast),
    .cur_tuser(cur_tuser),
    .rec_tdata(rec_tdata),
    .rec_tvalid(rec_tvalid),
    .rec_tready(rec_tready),
    .rec_tlast(rec_tlast),
    .rec_tuser(rec_tuser),
    .axil_awaddr(axil_awaddr),
    .axil_awprot(axil_awprot),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arprot(axil_arprot),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
