`timescale 1ns/10fs

module xcheck_tb;

  localparam realtime CORE_PERIOD = 0.9091ns;
  localparam int RESET_CTRL_CYCLES = 6;
  localparam int CHECK_FROM_CTRL_CYCLE = 4;   // synchronizer and reset have acted by then

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_FRAME_SIZE = 12'h010;
  localparam logic [11:0] ADDR_ID = 12'h0fc;

  // PORTS
  logic         core_clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic [127:0] win_tdata = '0;
  logic         win_tvalid = 1'b0;
  logic         win_tready;
  logic         win_tlast = 1'b0;
  logic [0:0]   win_tuser = '0;
  logic [255:0] cur_tdata = '0;
  logic         cur_tvalid = 1'b0;
  logic         cur_tready;
  logic         cur_tlast = 1'b0;
  logic [0:0]   cur_tuser = '0;
  logic [63:0]  rec_tdata;
  logic         rec_tvalid;
  logic         rec_tready = 1'b1;
  logic         rec_tlast;
  logic [0:0]   rec_tuser;
  logic [11:0]  axil_awaddr = '0;
  logic [2:0]   axil_awprot = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [11:0]  axil_araddr = '0;
  logic [2:0]   axil_arprot = '0;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dravite_vqe dut (.*);

  // CLOCKS
  // One process makes both clocks, so every ctrl_clk rising edge is a core_clk
  // rising edge in the same time step.
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // UNKNOWN OUTPUT MONITOR
  bit    checking;
  int    checked_cycles;
  int    unknown_cycles;
  int    errors;
  int    records;
  int    unknown_count [string];
  string phase = "reset";
  string last_unknown = "";

  function automatic void note(inout string names, input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count[name]++;
      names = {names, " ", name};
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      string names;
      names = "";
      note(names, "win_tready", win_tready);
      note(names, "cur_tready", cur_tready);
      note(names, "rec_tvalid", rec_tvalid);
      note(names, "rec_tlast", rec_tlast);
      note(names, "rec_tuser", rec_tuser);
      note(names, "axil_awready", axil_awready);
      note(names, "axil_wready", axil_wready);
      note(names, "axil_bvalid", axil_bvalid);
      note(names, "axil_bresp", axil_bresp);
      note(names, "axil_arready", axil_arready);
      note(names, "axil_rvalid", axil_rvalid);
      note(names, "axil_rresp", axil_rresp);
      note(names, "irq", irq);
      note(names, "scan_out", scan_out);
      if (rec_tvalid === 1'b1) note(names, "rec_tdata", rec_tdata);
      if (axil_rvalid === 1'b1) note(names, "axil_rdata", axil_rdata);
      checked_cycles++;
      if (names != "") unknown_cycles++;
      if (names != last_unknown) begin
        $display("%t (%s): unknown:%s", $realtime, phase, names == "" ? " none" : names);
        last_unknown = names;
      end
    end
  end

  always @(posedge core_clk) begin
    if (checking && rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
      records++;
      $display("record %0d at %t: tuser %b tlast %b tdata %h", records, $realtime, rec_tuser, rec_tlast, rec_tdata);
    end
  end

  task automatic finish_run(string failure);
    $display("%0d cycles checked, %0d with an unknown output, %0d records", checked_cycles, unknown_cycles, records);
    foreach (unknown_count[name]) begin
      $display("  %s unknown in %0d cycles", name, unknown_count[name]);
    end
    if (failure == "" && errors != 0) failure = $sformatf("%0d errors", errors);
    if (failure == "" && unknown_cycles != 0) failure = $sformatf("an output was unknown in %0d cycles", unknown_cycles);
    if (failure != "") begin
      $error("%s", failure);
      $display("FAIL %s", failure);
    end else begin
      $display("PASS");
    end
    $finish;
  endtask

  // REGISTER ACCESS
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    @(posedge ctrl_clk);
    axil_awaddr <= address;
    axil_awvalid <= 1'b1;
    axil_wdata <= data;
    axil_wstrb <= 4'hf;
    axil_wvalid <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge ctrl_clk);
      if (!address_done && axil_awready === 1'b1) begin
        address_done = 1'b1;
        axil_awvalid <= 1'b0;
      end
      if (!data_done && axil_wready === 1'b1) begin
        data_done = 1'b1;
        axil_wvalid <= 1'b0;
      end
    end
    do @(posedge ctrl_clk); while (axil_bvalid !== 1'b1);
    if (axil_bresp !== 2'b00) begin
      errors++;
      $display("write of %h to %h answered %b", data, address, axil_bresp);
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    @(posedge ctrl_clk);
    axil_araddr <= address;
    axil_arvalid <= 1'b1;
    do @(posedge ctrl_clk); while (axil_arready !== 1'b1);
    axil_arvalid <= 1'b0;
    while (axil_rvalid !== 1'b1) @(posedge ctrl_clk);
    data = axil_rdata;
    @(posedge ctrl_clk);
  endtask

  // STREAM BEATS
  task automatic window_beat(logic [127:0] data, bit first, bit last);
    win_tdata <= data;
    win_tuser <= first;
    win_tlast <= last;
    win_tvalid <= 1'b1;
    do @(posedge core_clk); while (win_tready !== 1'b1);
    win_tvalid <= 1'b0;
  endtask

  task automatic block_beat(logic [255:0] data, bit first, bit last);
    cur_tdata <= data;
    cur_tuser <= first;
    cur_tlast <= last;
    cur_tvalid <= 1'b1;
    do @(posedge core_clk); while (cur_tready !== 1'b1);
    cur_tvalid <= 1'b0;
  endtask

  function automatic logic [127:0] random_row();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // SEQUENCE
  initial begin
    int unsigned seed;
    int idle_cycles;
    int record_timeout;
    logic [31:0] value;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 400;
    if (!$value$plusargs("record_timeout=%d", record_timeout)) record_timeout = 3000;
    void'($urandom(seed));

    // RESET
    // Both pins are low from time zero, with every flop and memory word unknown.
    repeat (CHECK_FROM_CTRL_CYCLE) @(posedge ctrl_clk);
    @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CTRL_CYCLES - CHECK_FROM_CTRL_CYCLE) @(posedge ctrl_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;

    // IDLE
    phase = "idle";
    repeat (idle_cycles) @(negedge core_clk);

    // REGISTERS AND START
    // A frame of one block, so the block completes its tile and the frame, and
    // rec_tlast, the frame-done status and irq all get a turn.
    phase = "start";
    register_read(ADDR_ID, value);
    $display("ID %h", value);
    register_write(ADDR_FRAME_SIZE, 32'h0000_0000);
    register_write(ADDR_CTRL, 32'h0000_0003);
    register_write(ADDR_COMMAND, 32'h0000_0001);

    // STREAMS
    // Source and encoded strips of columns 0 and 1 in stream order, and the
    // block's 16 rows.
    phase = "streams";
    fork
      for (int strip = 0; strip < 4; strip++) begin
        for (int row = 0; row < 32; row++) begin
          window_beat(random_row(), strip == 0 && row == 0, row == 31);
        end
      end
      for (int row = 0; row < 16; row++) begin
        block_beat({random_row(), random_row()}, row == 0, row == 15);
      end
    join

    // RECORDS
    phase = "search";
    for (int cycle = 0; cycle < record_timeout && records < 2; cycle++) begin
      @(posedge core_clk);
    end
    if (records < 2) begin
      errors++;
      $display("only %0d of 2 records within %0d cycles of the last beat", records, record_timeout);
    end

    // STATUS AND INTERRUPT
    phase = "frame end";
    repeat (8) @(posedge ctrl_clk);
    register_read(ADDR_STATUS, value);
    $display("STATUS %h, irq %b", value, irq);
    register_write(ADDR_STATUS, 32'h0000_0002);
    repeat (100) @(negedge core_clk);

    // SUMMARY
    checking = 1'b0;
    finish_run("");
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD * 8000);
    finish_run($sformatf("watchdog in phase %s", phase));
  end

endmodule
