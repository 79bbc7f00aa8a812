  // CONTROL RESET MODEL
  // Two flops in the bench follow the pin as the synchronizer does, so ctrl_in_reset
  // is high exactly at the edges where no AXI4-Lite handshake may complete.
  logic ctrl_sync_first = 1'b0;
  logic ctrl_sync_second = 1'b0;
  int ctrl_edges = 0;

  always @(posedge ctrl_clk) begin
    ctrl_sync_first <= !ctrl_rst_n;
    ctrl_sync_second <= ctrl_sync_first;
    ctrl_edges <= ctrl_edges + 1;
  end

  wire ctrl_in_reset = (ctrl_edges >= 2) && ctrl_sync_second;
  wire ctrl_live = (ctrl_edges >= 2) && !ctrl_sync_second;

  // AXI4-LITE MONITOR
  logic b_stalled = 1'b0;
  logic r_stalled = 1'b0;
  logic [1:0] b_held_resp;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;
  int ctrl_reset_handshakes = 0;

  always @(posedge ctrl_clk) begin
    if (ctrl_in_reset) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
        fail($sformatf("AXI4-Lite ready or valid high during the control reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
      end
      if ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_arvalid && axil_arready)
          || (axil_bvalid && axil_bready) || (axil_rvalid && axil_rready)) begin
        ctrl_reset_handshakes <= ctrl_reset_handshakes + 1;
      end
    end
    if (ctrl_live && b_stalled && (!axil_bvalid || axil_bresp !== b_held_resp)) begin
      fail("bvalid dropped or bresp changed before bready");
    end
    if (ctrl_live && r_stalled && (!axil_rvalid || axil_rresp !== r_held_resp || axil_rdata !== r_held_data)) begin
      fail("rvalid dropped or rdata changed before rready");
    end
    b_stalled <= ctrl_live && axil_bvalid && !axil_bready;
    r_stalled <= ctrl_live && axil_rvalid && !axil_rready;
    b_held_resp <= axil_bresp;
    r_held_resp <= axil_rresp;
    r_held_data <= axil_rdata;
  end

  // AXI4-LITE MASTER
  // Handshake edges of the last access, in control cycles.
  longint axil_edge_aw;
  longint axil_edge_w;
  longint axil_edge_b;
  longint axil_edge_b_first;
  longint axil_edge_ar;
  longint axil_edge_r;
  localparam int AXIL_TIMEOUT = 64;

  // Delays count control edges from the start: aw_delay and w_delay before each valid
  // rises, b_delay after bvalid is first seen before bready rises. Like every task here,
  // it samples the ports at the edge and drives them drive_skew_ps after it.
  task automatic axil_write_timed(input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input int aw_delay, input int w_delay,
                                  input int b_delay, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    int edge_count;
    int b_seen;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    edge_count = 0;
    b_seen = -1;
    response = 2'bxx;
    @(posedge ctrl_clk);
    settle();
    axil_bready = (b_delay == 0);
    axil_awaddr = ~address;
    axil_wdata = ~data;
    axil_wstrb = ~strobe;
    if (aw_delay == 0) begin
      axil_awaddr = address;
      axil_awvalid = 1'b1;
    end
    if (w_delay == 0) begin
      axil_wdata = data;
      axil_wstrb = strobe;
      axil_wvalid = 1'b1;
    end
    while (!b_done) begin
      @(posedge ctrl_clk);
      edge_count++;
      if (axil_bvalid && !(aw_done && w_done)) begin
        fail($sformatf("bvalid before the address and data of the write to 0x%03h were taken", address));
      end
      aw_taken = axil_awvalid && axil_awready;
      w_taken = axil_wvalid && axil_wready;
      b_taken = axil_bvalid && axil_bready;
      if (aw_taken) begin
        aw_done = 1'b1;
        axil_edge_aw = ctrl_cycle;
      end
      if (w_taken) begin
        w_done = 1'b1;
        axil_edge_w = ctrl_cycle;
      end
      if (axil_bvalid && b_seen < 0) begin
        b_seen = edge_count;
        axil_edge_b_first = ctrl_cycle;
      end
      if (b_taken) begin
        b_done = 1'b1;
        axil_edge_b = ctrl_cycle;
        response = axil_bresp;
      end
      settle();
      if (aw_taken) begin
        axil_awvalid = 1'b0;
        axil_awaddr = ~address;
      end
      if (w_taken) begin
        axil_wvalid = 1'b0;
        axil_wdata = ~data;
        axil_wstrb = ~strobe;
      end
      if (b_taken) begin
        axil_bready = 1'b0;
      end else if (!axil_bready && b_seen >= 0 && edge_count - b_seen >= b_delay) begin
        axil_bready = 1'b1;
      end
      if (!aw_done && !axil_awvalid && edge_count >= aw_delay) begin
        axil_awaddr = address;
        axil_awvalid = 1'b1;
      end
      if (!w_done && !axil_wvalid && edge_count >= w_delay) begin
        axil_wdata = data;
        axil_wstrb = strobe;
        axil_wvalid = 1'b1;
      end
      if (!b_done && edge_count > AXIL_TIMEOUT + aw_delay + w_delay + b_delay) begin
        fail($sformatf("write to 0x%03h got no response", address));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axil_read_timed(input logic [11:0] address, input int ar_delay, input int r_delay,
                                 output logic [31:0] data, output logic [1:0] response);
    bit ar_done;
    bit r_done;
    bit ar_taken;
    bit r_taken;
    int edge_count;
    int r_seen;
    ar_done = 1'b0;
    r_done = 1'b0;
    edge_count = 0;
    r_seen = -1;
    data = 'x;
    response = 2'bxx;
    @(posedge ctrl_clk);
    settle();
    axil_rready = (r_delay == 0);
    axil_araddr = ~address;
    if (ar_delay == 0) begin
      axil_araddr = address;
      axil_arvalid = 1'b1;
    end
    while (!r_done) begin
      @(posedge ctrl_clk);
      edge_count++;
      if (axil_rvalid && !ar_done) begin
        fail($sformatf("rvalid before the read address 0x%03h was taken", address));
      end
      ar_taken = axil_arvalid && axil_arready;
      r_taken = axil_rvalid && axil_rready;
      if (ar_taken) begin
        ar_done = 1'b1;
        axil_edge_ar = ctrl_cycle;
      end
      if (axil_rvalid && r_seen < 0) begin
        r_seen = edge_count;
      end
      if (r_taken) begin
        r_done = 1'b1;
        axil_edge_r = ctrl_cycle;
        data = axil_rdata;
        response = axil_rresp;
      end
      settle();
      if (ar_taken) begin
        axil_arvalid = 1'b0;
        axil_araddr = ~address;
      end
      if (r_taken) begin
        axil_rready = 1'b0;
      end else if (!axil_rready && r_seen >= 0 && edge_count - r_seen >= r_delay) begin
        axil_rready = 1'b1;
      end
      if (!ar_done && !axil_arvalid && edge_count >= ar_delay) begin
        axil_araddr = address;
        axil_arvalid = 1'b1;
      end
      if (!r_done && edge_count > AXIL_TIMEOUT + ar_delay + r_delay) begin
        fail($sformatf("read of 0x%03h got no response", address));
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        return;
      end
    end
  endtask

  // Two writes whose address phases overlap: the second address is offered from the
  // edge after the first is taken, while the first data waits three edges. A slave that
  // took the second address before finishing the first write would lose a value.
  task automatic axil_write_overlapped(input logic [11:0] first_address, input logic [31:0] first_data,
                                       input logic [11:0] second_address, input logic [31:0] second_data);
    int aw_sent;
    int w_sent;
    int b_count;
    int edge_count;
    aw_sent = 0;
    w_sent = 0;
    b_count = 0;
    edge_count = 0;
    @(posedge ctrl_clk);
    settle();
    axil_awaddr = first_address;
    axil_awvalid = 1'b1;
    axil_wdata = ~first_data;
    axil_bready = 1'b1;
    while (b_count < 2 && edge_count < AXIL_TIMEOUT) begin
      bit aw_taken;
      bit w_taken;
      bit b_taken;
      @(posedge ctrl_clk);
      edge_count++;
      aw_taken = axil_awvalid && axil_awready;
      w_taken = axil_wvalid && axil_wready;
      b_taken = axil_bvalid && axil_bready;
      if (b_taken && (b_count >= aw_sent || b_count >= w_sent)) begin
        fail("write response before its address and data were taken");
      end
      if (b_taken && axil_bresp !== OKAY) fail($sformatf("overlapped write answered %b", axil_bresp));
      if (aw_taken) aw_sent++;
      if (w_taken) w_sent++;
      if (b_taken) b_count++;
      settle();
      if (aw_taken) begin
        axil_awvalid = (aw_sent == 1);
        axil_awaddr = (aw_sent == 1) ? second_address : ~second_address;
      end
      if (w_sent == 0 && !axil_wvalid && edge_count >= 3) begin
        axil_wdata = first_data;
        axil_wstrb = 4'hF;
        axil_wvalid = 1'b1;
      end else if (w_taken) begin
        axil_wvalid = (w_sent == 1);
        axil_wdata = (w_sent == 1) ? second_data : ~second_data;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    if (b_count < 2) fail($sformatf("overlapped writes got %0d of 2 responses", b_count));
  endtask

  // Two reads whose address phases overlap, with the first response held for three
  // edges: each response must carry its own register's value.
  task automatic axil_read_overlapped(input logic [11:0] first_address, input logic [31:0] first_value,
                                      input logic [11:0] second_address, input logic [31:0] second_value);
    int ar_sent;
    int r_count;
    int r_seen;
    int edge_count;
    ar_sent = 0;
    r_count = 0;
    r_seen = -1;
    edge_count = 0;
    @(posedge ctrl_clk);
    settle();
    axil_araddr = first_address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b0;
    while (r_count < 2 && edge_count < AXIL_TIMEOUT) begin
      bit ar_taken;
      bit r_taken;
      @(posedge ctrl_clk);
      edge_count++;
      ar_taken = axil_arvalid && axil_arready;
      r_taken = axil_rvalid && axil_rready;
      if (axil_rvalid && r_count >= ar_sent) fail("read data before its address was taken");
      if (r_taken) begin
        logic [31:0] expected;
        expected = (r_count == 0) ? first_value : second_value;
        if (axil_rdata !== expected || axil_rresp !== OKAY) begin
          fail($sformatf("overlapped read %0d returned 0x%08h (%b), expected 0x%08h", r_count, axil_rdata,
                         axil_rresp, expected));
        end
      end
      if (axil_rvalid && r_seen < 0) r_seen = edge_count;
      if (ar_taken) ar_sent++;
      if (r_taken) r_count++;
      settle();
      if (ar_taken) begin
        axil_arvalid = (ar_sent == 1);
        axil_araddr = (ar_sent == 1) ? second_address : ~second_address;
      end
      axil_rready = (r_count >= 1) || (r_seen >= 0 && edge_count - r_seen >= 3);
    end
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    if (r_count < 2) fail($sformatf("overlapped reads got %0d of 2 responses", r_count));
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write_timed(address, data, 4'hF, 0, 0, 0, response);
    if (response !== OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%03h answered %b", data, address, response));
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read_timed(address, 0, 0, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of 0x%03h answered %b", address, response));
    end
  endtask

  task automatic axil_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input string what);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, address, data, expected, mask));
    end
  endtask

  task automatic wait_ctrl(int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  // FRAME PROGRAMMING
  task automatic program_frame(int frame);
    axil_write(FRAME_SIZE, cfg_word(frame, 0));
    for (int k = 0; k < 4; k++) begin
      axil_write(COHERENCE_WEIGHTS0 + 12'(4 * k), cfg_word(frame, 1 + k));
    end
    for (int k = 0; k < 4; k++) begin
      axil_write(MASKING_WEIGHTS0 + 12'(4 * k), cfg_word(frame, 5 + k));
    end
  endtask

  task automatic expect_frame_registers(int frame, string what);
    axil_expect(FRAME_SIZE, cfg_word(frame, 0), 32'h00FF_00FF, what);
    for (int k = 0; k < 4; k++) begin
      axil_expect(COHERENCE_WEIGHTS0 + 12'(4 * k), cfg_word(frame, 1 + k), '1, what);
      axil_expect(MASKING_WEIGHTS0 + 12'(4 * k), cfg_word(frame, 5 + k), '1, what);
    end
  endtask

  // A control reset alone keeps FRAME_SIZE and the tables. The write to
  // COHERENCE_WEIGHTS0 that the control reset run leaves without its response has
  // committed by then, so that word is given apart.
  task automatic expect_kept_configuration(int frame, logic [31:0] coherence_word0, string what);
    axil_expect(FRAME_SIZE, cfg_word(frame, 0), '1, what);
    axil_expect(COHERENCE_WEIGHTS0, coherence_word0, '1, what);
    for (int k = 1; k < 4; k++) begin
      axil_expect(COHERENCE_WEIGHTS0 + 12'(4 * k), cfg_word(frame, 1 + k), '1, what);
    end
    for (int k = 0; k < 4; k++) begin
      axil_expect(MASKING_WEIGHTS0 + 12'(4 * k), cfg_word(frame, 5 + k), '1, what);
    end
  endtask

  function automatic logic [31:0] reset_table_word(bit masking, int word);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      int k;
      k = 4 * word + b;
      value[8 * b +: 8] = masking ? 8'(64 - 3 * k) : 8'(64 + 8 * k);
    end
    return value;
  endfunction

  task automatic expect_reset_registers(string what);
    axil_expect(CTRL, 32'h0, '1, what);
    axil_expect(COMMAND, 32'h0, '1, what);
    axil_expect(FRAME_SIZE, RESET_FRAME_SIZE, '1, what);
    for (int k = 0; k < 4; k++) begin
      axil_expect(COHERENCE_WEIGHTS0 + 12'(4 * k), reset_table_word(1'b0, k), '1, what);
      axil_expect(MASKING_WEIGHTS0 + 12'(4 * k), reset_table_word(1'b1, k), '1, what);
    end
  endtask
